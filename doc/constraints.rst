Constraints
===========

The block is timed in three modes, and each has its own top file in
``constraints/``. A mode file sets the two clock periods and its port
budgets (at speed from ``vox_grades.sdc``, see Speed grades), reads
``vox_clocks.sdc`` for the clocks and the BIST select pin, sets any case
analysis, and then reads ``vox_ports.sdc`` for drivers,
loads, derates and port delays. Times are in ps and loads in fF, as the
ASAP7 libraries give them. Synthesis and the layout stages that time the
design read ``vox_func.sdc``, and sign-off reads all three, one mode at a
time.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 22 26

   * - Mode
     - File
     - ``clk``
     - ``axi_clk``
     - Case analysis
     - Times
   * - ``func``
     - ``vox_func.sdc``
     - 1,000 ps
     - 2,000 ps
     - ``scan_en`` = 0, BIST select = 0
     - operation, and scan capture
   * - ``bist``
     - ``vox_bist.sdc``
     - 1,000 ps
     - 2,000 ps
     - ``scan_en`` = 0
     - March C- through the wrappers' BIST port, the compares, and the
       change of the BIST select
   * - ``shift``
     - ``vox_shift.sdc``
     - 10,000 ps
     - 10,000 ps
     - none
     - the scan chains at 100 MHz, and the change of ``scan_en``

A scan capture is a functional cycle with ``scan_en`` low, so the ``func``
mode covers it at any capture rate up to the functional clocks.

Clocks
------

Both clocks are created on their ports. ``axi_clk`` has twice the period of
``clk`` and a waveform that starts with ``clk``'s, so its rising edges fall
on every second rising edge of ``clk``, as the SoC delivers it. In shift
both run at 10,000 ps, in phase. Every clock gets 30 ps of setup and 8 ps of
hold uncertainty, which are the specification's figures.

There are no clock groups and no exception of any kind between ``clk`` and
``axi_clk``. The two share a root and keep a fixed phase, so every path
between them is a synchronous path, and the timer checks it with the
nearest pair of edges. A path from ``clk`` to ``axi_clk`` launched at 1,000 ps
is captured at 2,000 ps, and a path from ``axi_clk`` to ``clk`` launched at 0
is captured at 1,000 ps, so either way a crossing has one ``clk`` cycle.
Hold is checked on coinciding edges. The toggle handshake keeps its
request and answer registers still for longer than that, but we take no
multicycle credit for it. The slack of these paths, and what it means for
the clocks at the block's pins, is given in Integration notes, section
Clocks.

Case analysis
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Mode
     - Pin
     - Value
     - Reason
   * - ``func``
     - ``scan_en``
     - 0
     - Normal operation. Every scan flop takes its data input, and every
       clock gate follows its enable.
   * - ``func``
     - BIST select
     - 0
     - The SRAM wrappers pass the datapath's requests. The BIST port's
       paths are timed in the ``bist`` mode instead.
   * - ``bist``
     - ``scan_en``
     - 0
     - As in ``func``, since BIST runs with scan off.
   * - ``bist``
     - BIST select
     - free
     - Both sides of every wrapper's input mux are timed at 1.0 GHz, the
       BIST port's March paths as well as the datapath's, and so is the
       select's own change at the start and end of a run.
   * - ``shift``
     - ``scan_en``
     - free
     - The chains are timed through the scan inputs, and the change of
       ``scan_en`` into the scan enable of every flop and the test enable
       of every clock gate is timed with the port budget of the mode.

The BIST select is the output pin of one instantiated buffer
(``u_mbist/u_bist_sel_buf``), so that the constraints can name a pin that
survives synthesis and layout. ``vox_clocks.sdc`` looks for it under both
forms of its name, with a dot in the flat layout and with a slash across the
unit's border in the synthesized netlist, and every layout stage keeps the
cell. Only ``func`` holds it, and ``shift`` and ``bist`` leave it free.

Sign-off therefore times both transitions that a held pin would hide. A
change of ``scan_en`` is timed in ``shift`` as an input with the mode's
4,000 ps budget, into 13,693 scan enables of flops and 1,964 test enables
of clock gates. A change of the BIST select is timed in ``bist`` at
1.0 GHz, as a one-cycle path from the select register
(``u_mbist.select``) through the buffer into every wrapper's input mux and
compare. It reaches all 2,695 input pins of the 20 macros and starts the
worst setup path of 1,827 of them at SS. The trial timing run on the 1.0
layout gave these slacks, in ps:

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 12 58

   * - Paths
     - Corner
     - Check
     - Slack
     - Endpoint
   * - ``scan_en``, ``shift``
     - SS
     - setup
     - +5,576.6
     - ``u_bin.clockgate$_6/SE``
   * - ``scan_en``, ``shift``
     - SS
     - hold
     - +70.5
     - ``u_enc.mem_rdata[66]$_SDFFE_PN0P_/SE``
   * - ``scan_en``, ``shift``
     - FF
     - setup
     - +5,731.0
     - ``u_scat.clockgate$_62/SE``
   * - ``scan_en``, ``shift``
     - FF
     - hold
     - +36.9
     - ``u_win.u_ring_mem4.rdata[26]$_DFFE_PP_/SE``
   * - BIST select, ``bist``
     - SS
     - setup
     - +149.0
     - ``u_win.u_ring_mem4.u_macro/addr_in[5]``
   * - BIST select, ``bist``
     - SS
     - hold
     - +212.0
     - ``u_win.u_sum_mem2.u_macro/wd_in[65]``
   * - BIST select, ``bist``
     - FF
     - setup
     - +502.7
     - ``u_win.u_ring_mem7.u_macro/addr_in[5]``
   * - BIST select, ``bist``
     - FF
     - hold
     - +95.4
     - ``u_win.u_sum_mem2.u_macro/wd_in[65]``

The worst hold of ``scan_en`` into a clock gate is +78.6 ps at FF
(``u_enc.clockgate$_731/SE``). No pin of the enable's buffer tree is over
its slew or capacitance limit. The select's paths meet 1.0 GHz with margin,
so no multicycle path is needed. Its slacks into the macros are estimates,
as for every path that touches them (see Derates).

The test program must change ``scan_en`` within 4,000 ps after a clock
edge, never before it, and must leave at least 10,000 ps from that edge to
the next one, whether that is a shift or a capture edge. That is the window
that sign-off proves. The clock tree and routing stages drop both case
analyses and repair these paths at 1.0 GHz as well (``scan_en`` with its
500 ps budget). For ``scan_en`` that is the flow's analysis only, and a
change at that rate is not signed off.

Exceptions
----------

The constraints hold no ``set_false_path``, ``set_multicycle_path``,
``set_clock_groups``, ``set_max_delay``, ``set_min_delay`` or
``set_disable_timing``. Every path inside a clock and between the two
clocks is timed as a one-cycle path, so no false or multicycle path needs a
proof. Sign-off counts the three rows of the case analysis table that hold
a pin as the block's exceptions, each with its comment, and no endpoint is
excepted (the trial timing run on the 1.0 layout: 3 exceptions, 0 excepted
endpoints).

Derates
-------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 30 30

   * - Derate
     - Early
     - Late
     - Applies to
     - Reason
   * - On-chip variation
     - 0.95
     - 1.05
     - every cell and net delay, clock and data, at every corner
     - the specification's 5%
   * - SRAM macros
     - 0.90
     - 1.10
     - cell delays of ``fakeram_256x128`` and ``fakeram7_128x64``
     - the macros have one typical timing view, which stands in at SS and FF

The macro derate replaces the 5% for those cells, as the more specific
setting. It scales the delays through a macro, such as clock to read data,
but not its setup and hold checks, which stay at the typical view's values,
50 ps of input hold among them. The paths that touch the macros are
therefore estimates at SS and FF.

Drivers and loads
-----------------

Every input, the two clocks included, is driven by a ``BUFx2_ASAP7_75t_R``,
and every output drives 5 fF. These are the driver and load of the
specification's sign-off limits, which bind every port. The specification's
text gives neither, so they stand for a small buffer at the top's end of each wire and a short wire to
the next cell. In signoff-4 the driver gives a rising edge of up to 17.7 ps
at the ``clk`` pin and 12.4 ps at the ``axi_clk`` pin at the slow corner.

Port budgets
------------

A budget is the share of a cycle that the logic outside the block may
spend. A ``clk`` input with 450 ps of input delay may arrive up to 450 ps
after the clock edge, and the block's own path then has what is left of
the cycle after the uncertainty and its register's setup. An output with
650 ps of output delay must be valid 650 ps before the next edge. Every
minimum delay is 0, so the top must hold an input until the edge, and the
block holds an output until after it.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 12 12 10

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
     - Variable
   * - Point input, west
     - ``pt_valid``, ``pt_data`` in, ``pt_ready`` out
     - ``clk``
     - 450 ps
     - 450 ps
     - ``pt_budget``
   * - Scatter output, east
     - ``bev_ready`` in, ``bev_valid``, ``bev_data``, ``bev_tag``,
       ``bev_last`` out
     - ``clk``
     - 650 ps
     - 650 ps
     - ``bev_budget``
   * - AXI4-Lite, north
     - every ``s_axi_*`` port
     - ``axi_clk``
     - 800 ps
     - 800 ps
     - ``axi_budget``
   * - AXI reset, south
     - ``axi_rst_n``
     - ``axi_clk``
     - 500 ps
     -
     - ``misc_budget``
   * - Reset, scan and BIST, south
     - ``rst_n``, ``bist_start``, ``scan_en``, ``scan_in`` in,
       ``bist_done``, ``bist_fail``, ``scan_out`` out
     - ``clk``
     - 500 ps
     - 500 ps
     - ``misc_budget``

These figures hold in ``func`` and ``bist``. The first three rows are the
specification's budgets. Its text gives none for the south-edge pins, and
the 500 ps, half a ``clk`` cycle, comes from the specification's sign-off
limits without a stated reason. In ``shift`` every budget is 4,000 ps of the
10,000 ps period, inputs and outputs alike, from the same limits. Note that
``scan_in`` is timed on ``clk`` even where its chain starts with
``axi_clk`` flops (the chain with the lockup latch). In ``shift`` the two clocks are the same, and in
``func`` that path is timed as a crossing.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. ``vox_ports.sdc`` takes the clock of every port delay
from the sign-off command's procedure ``at_mean_arrival``. Before the clock
tree is built it gives the ideal clock. Once a stage has set
``clock_tree_built``, it refers the delay to a register of the domain whose
clock arrives nearest the domain's mean, at each corner. The tree's latency
(290.9 ps at SS in signoff-4) then appears on both sides of the boundary
and cancels. The clock tree stage, routing and the final stage read the
constraints again with that variable set, so repair and the final report
use the same references as sign-off.

This only works while the port registers stay near the mean. The
specification asks for 30 ps, which the flow's clock tree report shows but
no check enforces, and sign-off's own bar is 5% of the period. signoff-4
measured 22.3 ps on ``clk`` and 2.3 ps on ``axi_clk`` at SS.

Speed grades
------------

The block has two speed grades, 1.0 GHz and 1.1 GHz, with the same mode
files. ``vox_grades.sdc`` holds each grade's clock periods and works out its
at-speed port budgets, and ``vox_func.sdc`` and ``vox_bist.sdc`` take them
from there; ``vox_shift.sdc`` sets its own 10,000 ps periods and 4,000 ps
budgets, which no grade changes. The grade is named by the variable
``VOX_GRADE``, as a Tcl or an environment variable, and is 1,000 unless it
is set, so the 1.0 GHz block's constraints are those of 1.0 and 1.1 unchanged:
its final DEF came out byte for byte the same after the move (SHA-256
``fd0799df...`` before and after). The ``vox-1100`` sign-off configuration
sets ``VOX_GRADE = 1100`` in each mode's ``vars``, and the make targets of
the grade set it for synthesis, every layout stage and the views. The case
analysis, the derates, the drivers and loads, and so the three exceptions
and their reasons, are the same at both grades.

A budget whose outside is a neighbour's logic on the same clock keeps its
share of that clock's period, rounded to the ps. The NPU stream is a route
across the die, whose wire does not shrink with the clock, so ``bev_``
keeps 650 ps outside at both grades, and the block's share of that cycle
falls from 350 to 259 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 14 24

   * - Figure (``func`` and ``bist``)
     - Variable
     - 1.0 GHz
     - 1.1 GHz
     - Rule
   * - ``clk`` period
     - ``core_period``
     - 1,000 ps
     - 909 ps
     -
   * - ``axi_clk`` period
     - ``axi_period``
     - 2,000 ps
     - 1,818 ps
     - twice ``clk``
   * - Point input and ``pt_ready``
     - ``pt_budget``
     - 450 ps
     - 409 ps
     - 45% of ``clk``
   * - Scatter output and ``bev_ready``
     - ``bev_budget``
     - 650 ps
     - 650 ps
     - fixed: the wire across the die
   * - AXI4-Lite
     - ``axi_budget``
     - 800 ps
     - 727 ps
     - 40% of ``axi_clk``
   * - Resets, scan and BIST pins
     - ``misc_budget``
     - 500 ps
     - 455 ps
     - 50% of ``clk``

Uncertainty stays at 30 ps for setup and 8 ps for hold at both grades, and
every port has 4,000 ps in ``shift``. The port registers must stay within
30 ps of the mean clock arrival at the 1.1 GHz grade too, since the budgets
count from it.

Sign-off configuration
----------------------

These entries of ``signoff/vox.toml`` excuse a finding or tell a check how
to read the design. Each carries its reason in the file.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Entry
     - Names
     - Reason
   * - ``related_clocks``
     - ``clk``, ``axi_clk``
     - Both are divided from one root, and ``axi_clk`` rises on every
       second rising edge of ``clk``, so the paths between them are timed
       as synchronous paths, not taken as asynchronous crossings. Without
       the entry, signoff-2 found 205 such crossings. With it, signoff-4
       reports none that lacks an entry. The configuration has no
       ``[[crossing]]`` entry.
   * - ``[[inserted]]``, stage ``layout``
     - ``scan_in*``, ``scan_out*``, with ``scan_en`` held at 0
     - The chains and their ports are stitched by location after the first
       placement and again in the clock tree's order once the tree is
       built, and the RTL ties ``scan_out`` low. Equivalence compares
       the functional mode, and the scan outputs are not compared. The
       shift is covered by the scan shift simulation of the netlist.
   * - ``[[allow]]`` latch
     - ``scan_lockup_*``
     - The lockup latch where a chain passes from ``axi_clk`` to ``clk``
       flops (one, ``scan_lockup_9``, in signoff-4).
   * - ``[[allow]]`` constant output
     - ``bev_tag[2:0]``
     - A beat's first channel is a multiple of 8, so the low three tag bits
       are always zero.
   * - ``[[allow]]`` unread input
     - ``pt_data[47:43]``
     - The return flag is not used by the datapath, and bits 47:44 of a
       point are reserved.
   * - ``[[allow]]`` unread input
     - ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
     - Registers are 32-bit words, so the two low address bits are ignored.

The ``[[macro]]`` entries name our simulation models of the two SRAMs, and
``[power]`` names the workload run. Neither excuses anything. The
configuration has no ``[[crossing]]``, ``[[retimed]]``, ``[[timing.offset]]``
or ``[[timing.macro_pin]]`` entry, and there is no pending list. Run
signoff-2 predates ``related_clocks`` and the ``[[allow]]`` entries and
failed structure and crossings for their lack. With them, both checks pass
in the release run signoff-4.
