Integration notes
=================

The SoC top receives ``vox`` as one flat hard block, 383.40 x 193.86 um,
with its own supply mesh on M8 and M9 and every signal pin on M4 to M7. It
faces the waveform processor with its west edge and the NPU with its east
edge, takes its AXI4-Lite port on the north edge, and has clocks, resets,
scan and BIST on the south edge. Inside, 20 SRAM macros stand in two rows
along the north and south edges, and the logic fills the channels between
them (see the specification, section Floorplan, power and clock).

Every figure below names the run it comes from, as listed in the run
records. A later run replaces a figure by replacing its row. Figures named
signoff-4 come from the release run of 1.0, the whole sign-off (``make
signoff``) from a clean checkout of commit 4441657. They hold for release
1.1 as well, because its ECO keeps the ports, pins, outline, placement and
clock tree of that layout, as the frozen check of signoff-5 shows. Figures
that 1.1 changed name signoff-5, its release run from a clean checkout of
commit 4d8bb7b. Figures of the 1.1 GHz grade of release 1.3 name signoff-7,
the release run of 1.3, and those of release 1.4 name signoff-8, its
release run, which measured the unchanged 1.0 GHz block again. Figures of
release 2.0 name signoff-9, its release run from a clean checkout of
commit 03b4d3c. Figures of the compact derivative name the run that made
them. Figures of the three layouts of release 2.1 name its release run
signoff-10, or the run record crossings-2.1, which measured the same
layouts again for the paths between the domains and the scan chains.

Compact derivative (release 2.1)
--------------------------------

``vox-compact`` is the 1.0 GHz block in a die a fifth smaller, for a top
that needs the area. Its function, netlist, SDC and modes, clocks, port
budgets, register map, scan and BIST are those of ``vox``, so the top
changes only its floorplan, its supply hookup and the block's views.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - What the top gets
     - ``vox-compact``
   * - Outline and LEF
     - A die of 306.60 x 193.86 um (59,437 um2; ``vox``: 383.40 x
       193.86 um), its own LEF (``build/vox-compact/views/vox.lef``).
       ``make lef-compare-compact`` holds it to release 1.4's LEF by the
       derivative's rule (section Hand-off views of the views document).
   * - Pin positions
     - Every signal pin keeps its name, edge, layer and shape. The west
       pins (``pt_*``) stand where they stand on ``vox``, the east pins
       (``bev_*``) at the same heights on the east edge, 76.80 um further
       west. The north (``s_axi_*``) and south (clocks, resets, scan,
       BIST) pins keep their spacing and order and move together by
       43.776 um west, a whole number of M5 and M7 tracks; they run from
       128.0 to 167.7 um along the edge (``vox``: 171.8 to 211.5 um).
   * - Power hookup
     - The supply pins are the block's M8 and M9 mesh straps, 1.6 um wide,
       at a pitch of 10.8 um for each rail (``vox``: 21.6 um), so the top
       lands twice as many vias per um. Its own M9 straps and bumps feed
       them as on ``vox``.
   * - IR share
     - The larger of the workload's and the BIST run's static drops is
       0.89% on VDD and 0.65% on VSS (``vox``: 1.28% and 1.42%), which
       leaves the top 2.11% and 2.35% of the 3% per rail (release run
       signoff-10 of commit 376b46e; ``runs/release-2.1/ir-vox-compact.rst``).
   * - Timing views
     - The derivative's own Liberty, SDC, netlist and SPEF
       (``build/vox-compact/views/``). The clock latency at SS is 305 ps
       (``vox``: 315 ps), and hold at FF inside the block ends at +14.1 ps
       in sign-off's timing (``vox``: +5.4 ps), so a top whose flat timing
       reads hold a few ps worse than the block alone keeps room. Setup
       ends at +37.1 ps at SS. The port budgets are ``vox``'s.
   * - Power
     - 98.0 mW on the workload run (``vox``: 99.3 mW), and 118.5 mW in BIST
       with a step of +28.0 mW at its start (``vox``: 119.4 mW,
       +28.3 mW).
   * - What stays
     - The function, ports and register map, the SDC's modes (``func``,
       ``shift``, ``bist``), clocks, port budgets and case analysis, the
       BIST (two groups, 5,126 cycles) and the 16 scan chains, whose
       order is the layout's own, as on every layout.

Release 2.0
-----------

Release 2.0 is a new revision of every layer of both grades, built from one
RTL. Each macro of the 1.0 GHz block is now clocked through its own gate,
as the 1.1 GHz grade's have been since release 1.4, so the 1.0 GHz block
draws 99.3 mW on the workload run (1.4: 149.0 mW). BIST runs March C-
on two groups of ten macros, one after the other. The function, the ports,
the register map (save ``BIST_CYCLES``'s value) and scan are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - What the top changes
     - For release 2.0, both grades
   * - Timing views
     - The new Liberty, SDC, netlist and SPEF of each grade (``make
       signoff`` writes them into ``build/views/`` and
       ``build/vox-1100/views/``). The clock latency at SS is
       315 ps at 1.0 GHz (1.4: 302 ps) and 302 ps at 1.1 GHz
       (1.4: 325 ps), so the top balances its tree to those figures. Hold
       at FF inside the block ends at +5.4 ps at 1.0 GHz and
       +5.9 ps at 1.1 GHz (1.4: 10.1 and 9.9 ps), which a top whose
       flat timing reads hold a few ps worse than the block alone must
       allow for. The scan chains hold 861 or 862 flops each in a new
       order, so the scan patterns are each layout's own.
   * - Power
     - 99.3 mW at 1.0 GHz and 108.6 mW at 1.1 GHz on the
       workload run (section Power).
   * - BIST length and peak
     - A run takes 5,126 ``clk`` cycles (1.4: 2,566), within the
       specification's 8,000, and ``BIST_CYCLES`` reads 5,126. The BIST
       run draws 119.4 mW at 1.0 GHz with a step of +28.3 mW at
       its start, and 130.7 mW at 1.1 GHz with +31.8 mW (section
       Peak power in BIST).
   * - IR share
     - The top's share of the 3% per rail now comes from the larger of the
       workload's and the BIST run's drops (section Power): at 1.0 GHz
       1.72% on VDD and 1.58% on VSS, at 1.1 GHz
       1.58% and 1.03%.
   * - What stays
     - The outline, every pin at its exact position and layer (both grades
       take release 1.4's pins), the supply pins on M8 and M9 and the
       power hookup, and so the LEF: ``make lef-compare`` finds each
       grade's LEF equal to release 1.4's 1.0 GHz LEF (signoff-9). The
       SDC's modes (``func``, ``shift``, ``bist``), clocks, port budgets
       and case analysis are those of 1.4.

Speed grade 1.1 GHz with gated macro clocks (release 1.4)
---------------------------------------------------------

Release 1.4 replaces the grade of release 1.3. Each of its 20 macros is now
clocked through its own clock gate, which opens only in a cycle in which
the macro has a request, so the grade draws 108.4 mW on the workload
run, within the 149.0 mW at which the top budgets the block (1.3:
164.6 mW). The function, the ports and their timing, BIST and scan are
those of 1.3. The 1.0 GHz block, base and ECO, is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - What the top changes
     - For the 1.4 grade
   * - Power figure
     - 108.4 mW on the workload run (section Power), and a BIST peak
       of 161.9 mW.
   * - Liberty, SDC, netlist, SPEF, GDS
     - The grade's new views from ``make grade-views``. The clock latency
       at SS is 325 ps (1.3: 299 ps), so the top balances its tree to
       that figure. The scan chains hold 860 or 861 flops each in a new
       order, so the scan patterns are this layout's own.
   * - What stays
     - The outline, every pin at its exact position and layer, the supply
       pins on M8 and M9 and the power hookup, and so the LEF: ``make
       grade-lef-compare`` finds the grade's LEF equal to the 1.0 GHz LEF
       (signoff-8). The port budgets and the clocks' periods are those of 1.3.

Scan shift runs every macro clock (the gates' test enable is ``scan_en``),
and BIST opens all 20 gates, as section Power describes.

Speed grade 1.1 GHz (release 1.3)
---------------------------------

Release 1.3 adds a second grade of the block, ``vox-1100``, with ``clk`` at
1.1 GHz (0.909 ns) and ``axi_clk`` at half of it (1.818 ns). It has the
function of the 1.2 ECO (the frozen RTL with both patches), laid out afresh,
and the 1.0 GHz block's outline, pins, LEF and power hookup, so the top can
take either grade into the same place. Its views come from ``make
grade-views`` (Hand-off views, section The 1.1 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - What the top changes
     - For the 1.1 GHz grade
   * - Clocks
     - ``clk`` 909 ps and ``axi_clk`` 1,818 ps, from one root with
       ``axi_clk`` rising on every second edge of ``clk``, as at 1.0 GHz.
       The block's clock latency at SS is 299 ps (1.0 GHz: 302 ps),
       so the top balances its tree to that figure.
   * - Port budgets
     - ``pt_`` 409 ps, ``s_axi_`` 727 ps, the other at-speed pins 455 ps
       outside the block; ``bev_`` keeps 650 ps, since its route across the
       die does not shrink with the clock. The block meets all of them
       (Port timing).
   * - Liberty and SDC
     - ``vox_SS.lib``, ``vox_FF.lib`` and the three SDC files of the grade,
       written from the grade's constraints; the 1.0 GHz ones do not serve.
   * - GDS, netlist, SPEF
     - the grade's own: a new synthesis and layout, with 59,363 at synthesis of the patched RTL at 0.909 ns; 69,588 placed with the tree, repair and the spares placed
       cells against 69,291 at 1.0 GHz; the scan chains hold 860 or 861
       flops each, but in another order, so the scan patterns are the
       grade's own.
   * - Power
     - 164.6 mW (macros 147.5 mW, clock 9.8 mW) mW on the workload run at 1.1 GHz (149.0 mW at 1.0 GHz),
       estimates with the macros at 4.4 and 2.2 mW each.
   * - What stays
     - the outline (383.40 x 193.86 um), every pin at its exact position
       and layer, the supply pins on M8 and M9, and so the LEF: ``make
       grade-lef-compare`` finds the grade's LEF equal to the 1.0 GHz LEF in
       outline, 355 signal pins and both supply pins (signoff-7).

The block's static IR drop at 1.1 GHz, with each active macro loaded at 4.4
or 2.2 mW, and what remains of the 3% for the top's own grid, since the
drops add and the hookup is unchanged:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop, 1.1 GHz
     - Left for the top, 1.1 GHz
     - Left for the top, 1.0 GHz
     - Run
   * - VDD
     - 2.39% (16.7 mV)
     - 0.61% (4.3 mV)
     - 0.82%
     - signoff-7
   * - VSS
     - 1.88% (13.1 mV)
     - 1.12% (7.9 mV)
     - 1.29%
     - signoff-7

Release 1.2
-----------

Release 1.2 rebuilds the base layout from the frozen RTL with spare cells
beside the control logic, and carries both fixes, the reset count of 1.1
and the BIST start of 1.2, onto it as one metal-only ECO. For the top, these
views are new and must replace 1.1's: the GDS, the netlist, the SPEF at both
corners and the Liberty models, all written from the ECO's database. The
LEF abstract is written again, but its pins, outline and obstructions are
those of 1.1, since the pin placement is unchanged (every pin shape of the
final DEF equals 1.1's), and so is the power hookup. The SDC of the three
modes is unchanged. The top's floorplan, pin assignment, power grid and the
wires to the block therefore stay as they are, and only its timing and its
simulation netlist take the new views.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - What the top sees
   * - Spare cells
     - 703 cells in 37 clusters beside the register block, the AXI4-Lite
       slave, the BIST controller and the window control (the
       specification, section Spare cells). Gate outputs are open and their
       inputs tied low. The 74 spare flip-flops are in the scan chains,
       which now hold 860 or 861 flops each, and on the clock of their
       neighbours, so the chain order, the scan pattern files and the clock
       tree's latency change.
   * - BIST start ECO
     - A rise of ``bist_start`` that the block samples at the last edge of
       ``rst_n`` no longer starts BIST after the reset. A pin held high
       through the reset starts nothing. A rise seen at the first edge after
       the reset, or later, starts a run as before (see Memory BIST).
   * - Reset count ECO
     - As in 1.1, now wired onto spare cells.
   * - ``pt_ready`` at the first edge of ``rst_n``
     - Unchanged, and now stated: a point that the block takes at the first
       edge that samples ``rst_n`` low is lost (see Resets).

Release 1.1
-----------

Release 1.1 is the 1.0 layout with one functional ECO and two changed mode
constraints. For the top, these views are new and must replace 1.0's: the
GDS, the netlist, the SPEF at both corners and the Liberty models, all
written from the ECO's database, and the SDC of the ``shift`` and ``bist``
modes. The LEF abstract is written again as well, but the pins, the outline
and the power hookup are unchanged, so the top's floorplan, pin
assignment, power grid and the wires to the block stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - What the top sees
   * - Reset count ECO
     - Six gates added and eight removed next to the register block, no cell
       moved, 21 nets rerouted. No port, pin, flop, scan chain or clock tree
       cell changed. From any known state the block behaves exactly as in
       1.0. From an unknown start, as in a chip-level four-state
       simulation, it now answers every access after the resets in any
       order of release, where 1.0 hung when ``axi_rst_n`` ended first or in
       the same cycle as ``rst_n`` (see Resets).
   * - ``shift`` constraints
     - ``scan_en`` is free, so its change is timed as an input with the
       shift budget of 4,000 ps (see Scan).
   * - ``bist`` constraints
     - The BIST select is free, so its change at the start and end of a
       BIST run is timed at 1.0 GHz. The block's ports are timed as before.

Pins
----

Signal pins sit on M4 or M6 on the west and east edges and on M5 or M7 on
the north and south edges. Each interface keeps to a band of its edge. The
point and scatter pins face the channel between the macro rows (y 86.2 to
107.6 um), and the AXI4-Lite pins and the south edge's clock, reset, scan
and BIST pins keep to the 40 um gap at the centre of their macro row
(x 171.7 to 211.6 um). The pin placer chooses each position inside the
band, at every build, to shorten the wires behind it. The bits of a bus are
therefore not in bit order. Since release 2.0 both grades take every pin
from release 1.4's final DEF, which the repository keeps, so the positions
no longer move between builds. The table gives the span of each interface,
measured along its edge from the die's south-west corner in the final DEF
of signoff-4. The exact shapes are in the LEF (see Hand-off views).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layers (pins)
     - Span (um)
   * - Point input
     - ``pt_*``, 50 pins
     - west
     - M4 (27), M6 (23)
     - y 86.2 to 107.5
   * - Scatter output
     - ``bev_*``, 155 pins
     - east
     - M4 (93), M6 (62)
     - y 86.2 to 107.5
   * - AXI4-Lite
     - ``s_axi_*``, 110 pins
     - north
     - M5 (64), M7 (46)
     - x 171.8 to 205.6
   * - Clocks and resets
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south
     - M5 (2), M7 (2)
     - x 173.8 to 203.2
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5 (20), M7 (13)
     - x 171.8 to 211.5
   * - BIST
     - ``bist_start``, ``bist_done``, ``bist_fail``
     - south
     - M5 (2), M7 (1)
     - x 189.5 to 200.0

Along the south edge, from west to east, signoff-4 has ``scan_in[0]``,
``scan_in[15:10]``, ``scan_in[1]`` and ``scan_in[2]`` (x 171.8 to 172.2),
``rst_n`` (173.8), ``scan_en`` (179.3), ``bist_done`` (189.5) and
``bist_fail`` (190.1), the sixteen ``scan_out`` pins (190.4 to 192.9),
``axi_rst_n`` (193.6), ``axi_clk`` (195.9), ``bist_start`` (200.0),
``clk`` (203.2) and ``scan_in[9:3]`` (210.8 to 211.5).

Inside the block, signals use M1 to M7 and the supplies M8 and M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Waveform at the pin
     - Domain
   * - ``clk``
     - 1.0 GHz
     - rises at 0, falls at 500 ps
     - everything but the AXI4-Lite slave
   * - ``axi_clk``
     - 500 MHz
     - rises at 0, falls at 1,000 ps
     - AXI4-Lite slave

Both clocks must come from one root. ``clk`` is the receiver ADC's sample
clock, and ``axi_clk`` is that clock divided by two, with its rising edge on
every second rising edge of ``clk``. The block crosses between the domains
without synchronizers, and its constraints time every crossing as a
synchronous path with the nearest pair of edges (see Constraints, section
Clocks). The top must guarantee:

- One root for both clocks, a ratio of exactly two and a duty cycle of 50%.
- Rising edges that reach the two pins together. The constraints take no
  offset between them, so any offset comes out of the slack of the paths
  between the domains, given below with the offset that it allows. The
  top's own flat timing must show it.
- Jitter that fits the 30 ps setup and 8 ps hold uncertainty the block was
  timed with.
- Edges at the pins no slower than a ``BUFx2_ASAP7_75t_R`` gives, which the
  constraints assume at every input.
- Both clocks running during either reset, because each reset is registered
  into the other domain.
- In scan shift, both pins driven with the same 100 MHz clock, in phase.

The figures below come from the layouts of release 2.1, whose final DEFs
the release run signoff-10 built and which were built again, to the same
digests, for the record of the paths between the domains (run record
crossings-2.1). Sign-off's timing of those layouts gave the same slack and
the same timed endpoints as in signoff-10. The mean arrivals, the skew and
the transition are sign-off's figures. The distances of the port registers
from the mean and the slacks come from ``make crossings``, which times each
layout on sign-off's parasitics, one corner a session.

The block's own tree adds the latency below: the mean clock arrival at the
registers, macros aside, as sign-off measures it for the port budgets. The
port budgets count from that mean (see Constraints, section Port budgets),
so the top's registers that face the block should see the edge at about the
same time.

.. list-table::
   :header-rows: 1

   * - Mean arrival at SS, TT, FF
     - ``vox``
     - ``vox-1100``
     - ``vox-compact``
   * - ``clk`` registers
     - 314.8, 242.4, 203.1 ps
     - 302.2, 232.9, 194.9 ps
     - 305.4, 232.5, 193.7 ps
   * - ``axi_clk`` registers
     - 321.4, 245.8, 202.0 ps
     - 301.4, 229.0, 187.1 ps
     - 297.3, 227.0, 186.1 ps
   * - Skew between the registers; largest transition at a register's
       clock pin, TT
     - 38.8 ps; 30.4 ps
     - 37.4 ps; 25.2 ps
     - 34.4 ps; 35.5 ps
   * - Port registers from the mean, ``clk`` and ``axi_clk``, SS
     - 21.2 ps, 4.1 ps
     - 23.2 ps, 2.1 ps
     - 15.8 ps, 2.8 ps
   * - The same at FF
     - 16.4 ps, 2.6 ps
     - 12.0 ps, 2.1 ps
     - 10.2 ps, 3.0 ps

Sign-off's clock latency figure is the larger of the two means at SS.
Its own port register figure is 21.2, 23.2 and 16.8 ps on the three
layouts; ``make crossings`` measures the last two rows at SS and FF only.

Slack of the paths between the domains in the functional mode: the worst
path from a register of the register block ``u_regs`` (``clk``) to one of
the AXI4-Lite slave ``u_axi`` (``axi_clk``) and back, setup at SS and hold
at FF, and the scan path through the lockup latch into a ``clk`` flop's
scan input, which the functional mode times although the flop does not
take its scan input there:

.. list-table::
   :header-rows: 1

   * - Path
     - ``vox``
     - ``vox-1100``
     - ``vox-compact``
   * - ``u_regs`` to ``u_axi``, setup at SS
     - +352.8 ps
     - +295.4 ps
     - +337.7 ps
   * - ``u_regs`` to ``u_axi``, hold at FF
     - +62.1 ps
     - +60.2 ps
     - +48.7 ps
   * - ``u_axi`` to ``u_regs``, setup at SS
     - +211.2 ps
     - +239.4 ps
     - +230.6 ps
   * - ``u_axi`` to ``u_regs``, hold at FF
     - +32.8 ps
     - +24.0 ps
     - +28.5 ps
   * - Lockup latch to a ``clk`` flop, hold at FF
     - +15.3 ps
     - +10.3 ps
     - +28.1 ps

No other pair of registers between the domains has less slack: from any
``clk`` register to any ``axi_clk`` register the worst paths are those of
the first two rows, and from any ``axi_clk`` register to any ``clk``
register they are those of the third row at SS and of the last row at FF.

If ``axi_clk`` reaches its pin later than ``clk``, the hold slack from
``clk`` to ``axi_clk`` shrinks by the offset; if it comes earlier, the hold
slack from ``axi_clk`` to ``clk`` shrinks. Setup has at least 211 ps either
way. So the top may let ``axi_clk`` arrive at most 15.3 ps before ``clk``
and 62.1 ps after it on ``vox``, 10.3 ps before and 60.2 ps after on
``vox-1100``, and 28.1 ps before and 48.7 ps after on ``vox-compact``,
less the margin that it keeps for itself.

Port timing
-----------

Every functional port is registered at the edge of the block, on ``clk``
or ``axi_clk`` as the interface specification lists them. The AXI4-Lite port
is timed on ``axi_clk``, so the interconnect must drive it from registers on
``axi_clk`` or on ``clk`` edges that coincide with its rising edges. The
budgets, drivers and loads the block was timed with are given in Constraints,
sections Port budgets and Drivers and loads. A top that drives a pin more
weakly or loads it more heavily than those assumptions, or spends more than
its share of a cycle, must time the block flat with the real values.

Resets
------

Both resets are synchronous and active low, and each is timed on its own
clock with a 500 ps input budget. The top must therefore drive ``rst_n``
from a register on ``clk`` and ``axi_rst_n`` from a register on
``axi_clk``, and assert and release each in step with its clock. The block
has no power-on reset, so its registers start unknown. ``rst_n`` and
``axi_rst_n`` must both be asserted after power-up, with both clocks
running, before the first transfer. They may be released in either order
or together. Up to release 1.0, a four-state simulation that started with
every register unknown and released ``axi_rst_n`` first or in the same
cycle as ``rst_n`` left no ``clk``-side access answered. Release 1.1 fixes
that, and real silicon was never affected.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every control register of the ``clk`` domain and every
       ``clk``-side register of the register map except ``DBG_DATA0`` to
       ``DBG_DATA3``, which it leaves as they are: datapath control,
       settings banks (bank 0 active), ``CTRL``, counters, ``DBG_ADDR`` and
       BIST state. ``pt_ready`` and ``bev_valid`` are
       low from the first edge that samples it. The AXI4-Lite slave keeps
       answering. ``ID`` and ``AXI_STATUS`` answer normally, with
       ``AXI_STATUS.CLK_RESET`` set, and every ``clk``-side register answers
       SLVERR, including an access already in flight, which may or may not
       have taken effect.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Clears the AXI4-Lite slave. Every AXI ready and valid output is low
       from the first edge that samples it. A request that has already
       reached the ``clk`` domain is carried out there, and its response is
       lost. The datapath keeps running on its committed settings, which
       this reset does not touch.

A point offered at the first edge that samples ``rst_n`` low meets
``pt_ready`` still high, since that output comes from a register, and is
lost with the datapath's reset. The point source should therefore stop
offering points one cycle before it asserts ``rst_n``, or accept that the
last point is dropped. A gate from ``rst_n`` to ``pt_ready`` would leave
20 ps for its path after the port budgets (Design review, R17).

The minimum lengths let the toggle handshake between the domains clear on
both sides before either leaves reset. An access may start in the first
cycle after either reset ends. The SRAM contents survive both resets, but
are undefined after power-up and after BIST, so software loads the tables
and weights before it sets ``CTRL.ENABLE``. The outcome of each request in
flight is given in the interface specification, section Resets.

Scan
----

Scan has 16 chains, of 861 or 862 flops each on ``vox`` and ``vox-1100``
and of 860 or 861 on ``vox-compact``. The chains start
at ``scan_in[i]`` and end at ``scan_out[i]``, each behind a buffer at its
pin. Every flop in a chain is a scan flop with an inverting output, so a
bit is inverted once for every flop it passes. The lockup latch is not
inverting.

The chains are stitched by location after the first placement, and
stitched again once the clock tree is built, in the tree's order, so that
neighbours in a chain mostly hang on one leaf of the tree (11,589 of
13,767 links on ``vox``, 11,406 of 13,769 on ``vox-1100`` and 11,574 of
13,753 on ``vox-compact``). The order of the flops in a chain is therefore set at
the clock tree stage and can change with every build. The listing that the
scan stage writes after placement no longer gives the final order. The
pattern generator must take the order from the final netlist, by tracing
each chain from ``scan_out[i]`` back through the scan inputs, as
``scripts/check_scan.py`` does for the scan shift simulation.

One chain holds every ``axi_clk`` flop first, then the lockup latch, then
``clk`` flops. On ``vox`` it is chain 7, with the 93 flops of the AXI4-Lite
slave, ``scan_lockup_7`` and 769 ``clk`` flops. On ``vox-1100`` and
``vox-compact`` it is chain 9, with those 93 and two spare flops on
``axi_clk``, ``scan_lockup_9``, and 767 and 765 ``clk`` flops. Which chain
it is can change with the build, as the order does. The latch is
transparent while ``axi_clk`` is low, so the ``clk`` flop behind it can't
catch a bit early, provided the two clocks run in phase during shift.

To shift, ``scan_en`` is raised. Every scan flop then takes its scan input,
and every clock gate is held open, because ``scan_en`` is also the gates'
test enable. No other test pin exists. Both clocks are driven with the same
clock, in phase, at up to 100 MHz, which is the only shift rate the
constraints time. The resets act through the flops' data inputs, so they
don't disturb the shift. Capture is a functional cycle with ``scan_en``
low, and the functional mode's timing covers it.

``scan_en`` drives the scan enable of every flop and the test enable of
every clock gate through a tree of buffers and inverters (``vox``: 2,445,
at most 15 between the pin and a load; ``vox-1100``: 725, 14;
``vox-compact``: 1,628, 14). Sign-off times its change in the ``shift`` mode, as an input
with a 4,000 ps budget (see Constraints, section Case analysis). The test
program must therefore change it within 4,000 ps after a clock edge and
leave at least one shift period, 10,000 ps, from that edge to the next
shift or capture edge. The SRAM contents are undefined after a scan test.

Memory BIST
-----------

BIST runs March C- on two groups of ten macros, one group after the other,
on ``clk`` at full speed (the groups are listed in the interface
specification, section Memory BIST). It
starts on a rising edge of ``bist_start`` or on a write of 1 to
``BIST_CTRL.START`` over AXI4-Lite. The pin is registered twice on ``clk``
and its edge is found from the two copies, so it must be seen low at one
edge of ``clk`` and high at the next. A top that doesn't use the pin ties it
low. A start first drains the datapath, then clears it and clears
``CTRL.ENABLE``.

The second copy reads 1 while ``rst_n`` is low, so a rise at the last edge
of the reset is ignored, and so is a level held through it. A pin sampled
low at the last edge of ``rst_n`` and high at the first edge after it starts
a run at the second edge after the reset (interface specification, section
Memory BIST).

``bist_done`` rises at the end of the run and stays high until the next
start or ``rst_n``. ``bist_fail`` is valid while ``bist_done`` is high and
shows whether any macro failed. The per-macro result (``BIST_FAIL``) and the
run's length (``BIST_CYCLES``) are read over AXI4-Lite. The run took 5,126
``clk`` cycles in the testbench (run ``bist`` in signoff-9; 2,566 with one
group before release 2.0), against the specification's limit of 8,000. The register map and the sequence are in
the interface specification, section Memory BIST.

Power
-----

The block's supply pins are the straps of its M8 and M9 mesh, 1.6 um wide.
Each strap reaches the die edge, and VDD and VSS alternate every 10.8 um, so
each net repeats every 21.6 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Centre lines (um)
   * - VDD
     - M9
     - north-south, full height
     - 17
     - x = 18.36 + 21.6 k, k = 0 to 16
   * - VSS
     - M9
     - north-south, full height
     - 18
     - x = 7.56 + 21.6 k, k = 0 to 17
   * - VDD
     - M8
     - east-west, full width
     - 9
     - y = 18.36 + 21.6 k, k = 0 to 8
   * - VSS
     - M8
     - east-west, full width
     - 9
     - y = 7.56 + 21.6 k, k = 0 to 8

Below the mesh, M5 straps (0.12 um wide, 5.4 um pitch) and M6 straps
(0.288 um, 10.8 um) feed the rows and the macros' M4 supply pins, and the
M1 and M2 rails follow the rows. These are internal to the block.

Each grade's power on the workload run and in BIST, its static IR drop at
each, and what remains of the specification's 3% per rail for the top's own
grid, since the drops add and the hookup is the same for both. Sign-off's
``ir`` takes the drop at the workload's power and stays the check of
record. With every macro gated, BIST draws more than the workload, so the
drop is also analysed on the BIST run's activity with sign-off's grid,
corner, sources and macro loads (``make bist-ir``), and the top's share
comes from the larger of the two on each rail:

.. list-table::
   :header-rows: 1

   * - Grade, release 2.0
     - Workload: power, VDD, VSS drop
     - BIST: power, VDD, VSS drop
     - Left for the top, VDD / VSS
     - Run
   * - ``vox``, 1.0 GHz
     - 99.3 mW, 1.08%, 1.42%
     - 119.4 mW, 1.28%, 1.10%
     - 1.72% / 1.58%
     - signoff-9
   * - ``vox-1100``, 1.1 GHz
     - 108.6 mW, 1.36%, 1.97%
     - 130.7 mW, 1.42%, 1.72%
     - 1.58% / 1.03%
     - signoff-9

The drop in the BIST run is its mean over the run, not its peak, and the
macros are black boxes whose current is spread over their supply pins.
Release 1.4's configurations, at the workload's power alone:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Workload power
     - VDD drop
     - VSS drop
     - Left for the top, VDD / VSS
     - Run
   * - ``vox``, 1.0 GHz base
     - 149.0 mW
     - 2.18% (15.3 mV)
     - 1.71% (12.0 mV)
     - 0.82% / 1.29%
     - signoff-8
   * - ``vox-eco``, 1.0 GHz ECO (the 1.0 GHz release)
     - 149.0 mW
     - 2.18% (15.3 mV)
     - 1.71% (12.0 mV)
     - 0.82% / 1.29%
     - signoff-8
   * - ``vox-1100``, 1.1 GHz grade, release 1.4
     - 108.4 mW
     - 1.37% (9.6 mV)
     - 1.34% (9.4 mV)
     - 1.63% / 1.66%
     - signoff-8
   * - ``vox-1100``, 1.1 GHz grade, release 1.3
     - 164.6 mW
     - 2.39% (16.7 mV)
     - 1.88% (13.1 mV)
     - 0.61% / 1.12%
     - signoff-7

The power is an estimate at the typical corner (0.70 V): the macros carry
their Liberty power and a fixed load of 4 and 2 mW each at 1.0 GHz, 4.4 and
2.2 mW at 1.1 GHz, which the specification gives for the IR analysis. In
release 2.0 the 1.0 GHz macros take 82.9 mW (4.9 mW of it
their own Liberty power, against 56.4 mW in 1.4) and the clock network
9.8 mW; the grade's macros take 91.0 mW and its clock
network 9.9 mW (specification, section Power).

Sign-off's static IR analysis feeds each net at every one of its M9 pin
shapes as an ideal supply. The top must therefore connect every M9 strap,
best with its own mesh on the same tracks, and whatever its grid drops up
to these straps adds to the block's drop.

Peak power in BIST
~~~~~~~~~~~~~~~~~~

The workload budget is the top's thermal figure. BIST is the block's peak,
since March C- requests a macro in nearly every cycle of its run. With two
groups, ten macros are clocked at a time, and ten gates open in the cycle
that BIST starts. The BIST run of the locked testbench on each final
netlist, with sign-off's corner, parasitics, port loads and macro loads
(``make bist-power``), from the rise of ``bist_start`` to ``bist_done``
(5,127 cycles), against the 200 cycles before it:

.. list-table::
   :header-rows: 1

   * - Grade
     - Before BIST
     - During BIST
     - Step at BIST start
     - Run
   * - ``vox``, 1.0 GHz, release 2.0
     - 91.1 mW
     - 119.4 mW
     - +28.3 mW (+40.5 mA at 0.70 V)
     - signoff-9
   * - ``vox-1100``, release 2.0
     - 98.9 mW
     - 130.7 mW
     - +31.8 mW (+45.4 mA at 0.70 V)
     - signoff-9
   * - ``vox-eco``, 1.0 GHz, release 1.4
     - 143.4 mW
     - 146.5 mW
     - +3.0 mW (+4.3 mA at 0.70 V)
     - signoff-8
   * - ``vox-1100``, release 1.4, one group
     - 98.9 mW
     - 161.9 mW
     - +62.9 mW (+89.9 mA at 0.70 V)
     - signoff-8

The step is almost all the macros' own clock power, which the gates hold
back while the block is idle and release for one group at BIST start. At
the change from the first group to the second, ten gates close in the cycle
in which ten others open, so the change adds no step of its own; the
window's power was not resolved cycle by cycle. The fixed macro loads are counted in both windows, as
sign-off counts them. A run is about 5.1 us at 1.0 GHz, once after reset.

Views
-----

The top gets the GDS, the LEF abstract, the Liberty timing views, the
scan- and BIST-inserted netlist, the parasitics and the constraints.
What each view holds, and what it can't show, is described in Hand-off
views. Note that ``constraints/vox_ports.sdc`` sources a procedure of the
sign-off installation to place its port delays, so the files in
``constraints/`` read only where that is installed. Every timing view
inherits the SRAMs' typical-only model, so a path through a macro is an
estimate at SS and FF.

Figures and how far they hold
-----------------------------

The figures of the layouts delivered in release 2.1, from its release run
signoff-10 (the die and core are fixed by each level's floorplan):

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 20 12

   * - Figure
     - ``vox``
     - ``vox-1100``
     - ``vox-compact``
     - Basis
   * - Die; core
     - 383.40 x 193.86 um; 379.08 x 189.54 um
     - the same
     - 306.60 x 193.86 um; 302.24 x 189.54 um
     - floorplan
   * - Cells after synthesis
     - 59,193
     - 59,263
     - 59,193, ``vox``'s netlist
     - counted, changes a little with each synthesis
   * - Spare cells
     - 703
     - 703
     - 684
     - counted
   * - Standard-cell area; utilization of the core, macros included and
       fill left out
     - 11,191.7 um2, 53.66%
     - 11,265.9 um2, 53.76%
     - 10,964.6 um2, 66.9%
     - measured on the final layout
   * - Worst setup slack at SS, ``func`` and ``bist``; ``shift``
     - +33.1 ps; +4,736.4 ps
     - +22.6 ps; +4,613.1 ps
     - +37.1 ps; +4,704.0 ps
     - paths through the SRAMs are estimates
   * - Worst hold slack at FF, every mode
     - +5.4 ps
     - +5.9 ps
     - +14.1 ps
     - as above

The power and IR figures under Power are estimates. The macros' power
is only what their typical-only view and the specification's 4 mW and 2 mW
per active macro give. The activity comes from the workload run without cell
delays, so glitch power is left out. The analysis runs at the typical
corner with ideal supplies at the M9 pins, as above. The synthesized cell
counts stand against the specification's planned 50,000, and the layout
adds hold, clock and scan buffers to them, and taps and fill.

Each of the three layouts is signed off: signoff-10 rebuilt them from a
clean checkout of commit 376b46e and gave SIGNOFF PASS for each, with the
project's own checks passing on each (run record signoff-10).
