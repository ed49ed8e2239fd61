Constraints
===========

The block is timed in three modes, and each has its own top file in
``constraints/``. A mode file sets the two clock periods, reads
``vox_clocks.sdc`` for the clocks and the BIST select pin, sets its case
analysis and its port budgets, and then reads ``vox_ports.sdc`` for drivers,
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
     - ``scan_en`` = 0, BIST select = 1
     - March C- through the wrappers' BIST port, and the compares
   * - ``shift``
     - ``vox_shift.sdc``
     - 10,000 ps
     - 10,000 ps
     - ``scan_en`` = 1
     - the scan chains at 100 MHz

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
     - 1
     - The wrappers pass the BIST controller's requests, so the March paths
       into the macros and the compare behind each read register are timed
       at 1.0 GHz.
   * - ``shift``
     - ``scan_en``
     - 1
     - Every scan flop takes its scan input, and every clock gate is held
       open, since ``scan_en`` is also the gates' test enable. The chains
       are timed through the scan inputs.

The BIST select is the output pin of one instantiated buffer
(``u_mbist/u_bist_sel_buf``), so that the constraints can name a pin that
survives synthesis and layout. ``vox_clocks.sdc`` looks for it under both
forms of its name, with a dot in the flat layout and with a slash across the
unit's border in the synthesized netlist, and every layout stage keeps the
cell. The ``shift`` mode leaves the select free, so both sides of every
wrapper's input mux are timed there, at 10,000 ps.

A pin held constant hides its own transitions, and two signals are held in
every mode that sign-off times:

- ``scan_en`` is 0 in ``func`` and ``bist`` and 1 in ``shift``, so no mode
  times a change of ``scan_en`` itself into the scan flops and clock gates.
- The BIST select is 0 in ``func`` and 1 in ``bist``, so its change at the
  start and at the end of a BIST run is timed only in ``shift``, at
  10,000 ps. In signoff-4 the select register (``u_mbist.select``) starts
  the worst setup path of 1,827 macro pins in the ``shift`` mode at SS, and
  reaches no macro pin in the other two.

The clock tree and routing stages remove both case analyses and time the
functional clocks with every path of every mode, so these transitions were
timed and repaired at 1.0 GHz there (``scan_en`` with its 500 ps input
budget). That is the flow's analysis, not sign-off's. For ``scan_en``, the
test program should change it with the clocks stopped or at least one
shift period before the next edge (see Integration notes, section Scan).

For the BIST select, the RTL makes the change harmless in the cycle in which
it happens. At the start, the select rises at the edge at which the
controller enters March, and the BIST port's chip enable follows one cycle
later, because it is registered from the controller's state. In that first
cycle a macro sees the datapath's last request or no request, and any word
that it writes is written again by March's first element before any read.
At the end, the select falls four cycles after the last BIST request, at
the same edge as the controller's running flag. The register block can load
a memory request at the next edge at the earliest, and the unit that owns
the macro registers it one edge later, so the chip enable is low on both
sides of the mux for at least two cycles while the select settles.
This argument has no formal proof and no testbench assertion. The
testbench's BIST run moves a window read across the end of a run, one cycle
earlier at each try, until it is carried out between two runs (Verification,
section Runs). That exercises the end of a run, but in simulation without
delays only.

Exceptions
----------

The constraints hold no ``set_false_path``, ``set_multicycle_path``,
``set_clock_groups``, ``set_max_delay``, ``set_min_delay`` or
``set_disable_timing``. Every path inside a clock and between the two
clocks is timed as a one-cycle path, so no false or multicycle path needs a
proof. Sign-off counts the five case analysis lines above as the block's
exceptions, each with its comment, and no endpoint is excepted (signoff-4:
5 exceptions, 0 excepted endpoints).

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
``axi_clk`` flops (chain 9). In ``shift`` the two clocks are the same, and in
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
