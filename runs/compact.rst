Closure of the compact derivative
=================================

``vox-compact`` takes the 1.0 GHz block's synthesized scan netlist (RTL of
8029ff7, 59,193 cells) into a die of 306.60 x 193.86 um. Each run below is
the flow from the shared netlist to the final DEF at the flow's eight
threads unless it says four; figures are the flow's own (``place/``,
``route/`` and ``final/summary.rpt``), and the tables by class and by cause
come from ``make gap`` and ``make hold-causes`` on the same layout. Two
layouts went through sign-off without ``--record``, as development runs:
compact-1 and compact-2, the second from commit 3ac61e6, whose final DEF
has the SHA-256 ``00262283...``; the runs before it were working changes of
the settings on the flow of commit e08b6f7, as the run table says. Sign-off passed every item on both except
``record``, which a run without ``--record`` fails. The release run of 2.1,
signoff-10 of commit 376b46e (``runs/signoff-10.rst``), rebuilt compact-2's
final DEF exactly and signed it off with ``--record``, with the same figures
and SIGNOFF PASS; its tables are in ``runs/release-2.1/``.

Channel plan
------------

The first plan kept the centre gap at the centre (pins 38.40 um west) and
sized the openings from release 2.0's cells by opening (run record of the
channels): west edge 3, channel 1 9, channel 2 35.52, gap 40, channel 3 28,
channel 4 16.56, east edge 3 um. Placement missed setup by 52.0 ps, all in
the encoder (26 endpoints, from ``u_enc.weights`` into the lanes'
``channel_sum``) and four ``u_regs`` endpoints (-11.0 ps). Channel 3 holds
the encoder, and at 28 um its lanes spread along the channel, from 50 to
143 um in y against 51 to 93 um in release 2.0, so the weight register's
fan-out to the 16 lanes lengthened.

Two plans moved the gap and its pins west to widen channel 3, at four
threads, through global and detailed route:

.. list-table::
   :header-rows: 1

   * - Run
     - Gap moved from the centre
     - Channels 2 / 3 / 4 (um)
     - Setup at placement
     - Setup after the tree
     - Overflow
     - Least macro clock advance
   * - first plan
     - 0
     - 35.52 / 28 / 16.56
     - -52.0 ps
     - not run
     - not run
     - not run
   * - try 1
     - 5.376 um west (28 steps)
     - 30.144 / 34 / 15.936
     - +19.9 ps
     - +28.1 ps
     - none
     - 34.3 ps
   * - try 2
     - 9.6 um west (50 steps)
     - 25.92 / 37 / 17.16
     - +21.2 ps
     - +37.4 ps
     - none
     - 0.0 ps

Both met setup, and neither overflowed. Try 1 keeps 30 um for channel 2's
2,284 um2 of window, bin and register cells, where try 2 left 26 um, and
its macro clocks all came ahead of the registers' mean. It became the
plan. On the congestion map the middle band stays the most congested
region, as in 2.0, and no channel shows a hot spot
(``doc/vox_compact_congestion.png``). By opening, at the route stage's
global route of compact-2 (``make channels``):

.. list-table::
   :header-rows: 1

   * - Opening
     - Width (um)
     - Density
     - 2.0 density
     - Vertical use
     - 2.0 vertical use
   * - West edge
     - 3.0
     - 15%
     - 1%
     - 7%
     - 4%
   * - Channel 1
     - 9.0
     - 35%
     - 6%
     - 26%
     - 10%
   * - Channel 2
     - 30.1
     - 48%
     - 38%
     - 31%
     - 27%
   * - Centre gap
     - 40.0
     - 49%
     - 55%
     - 30%
     - 31%
   * - Channel 3
     - 34.0
     - 42%
     - 35%
     - 25%
     - 17%
   * - Channel 4
     - 15.9
     - 32%
     - 16%
     - 26%
     - 20%
   * - East edge
     - 3.0
     - 39%
     - 13%
     - 11%
     - 5%
   * - Middle band
     - under the macros
     - 60%
     - 55%
     - \-
     - \-

The cells and taps fill 37.2% of the 30,240 um2 of core that the macros
leave (2.0: 25.7% of 44,805 um2), and no gcell is over capacity.

Hold margin, macro clocks and grid
----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, SS (flow)
     - Hold, FF (flow)
     - Hold buffers (macro inputs)
     - Macro clock advance at the tree
   * - compact-1
     - the plan of try 1, hold margin 15 ps, tap reach 60 um
     - +26.1 ps
     - +15.1 ps
     - 851 (0)
     - 34.3 to 84.4 ps
   * - try 3
     - hold margins 17 and 15 ps (scan links), tap reach 90 um
     - +20.5 ps
     - +15.0 ps
     - 1,014 (0)
     - 55.8 to 101.1 ps
   * - try 5
     - try 3 with the mesh at 10.8 um
     - +27.5 ps
     - +15.1 ps
     - 984 (3)
     - 21.9 to 77.4 ps
   * - compact-2
     - try 5 with a tap reach of 120 um
     - +33.2 ps
     - +15.0 ps
     - 842 (0)
     - 50.1 to 85.3 ps

Compact-1 signed off at setup +20.3 ps and hold +10.1 ps at FF, on
``u_wgt_mem``'s write data inputs, whose macro clock came only 44.6 ps
ahead of the registers (the plan aims at 80 ps). Its workload drop was
1.19% on VDD, beside ``u_beam_mem`` in the south-west corner, and 1.26% on
VSS, in channel 3. ``make hold-offset`` on compact-1 found the hold stage
reading hold at FF better than sign-off by up to 5.9 ps at macro inputs,
4.0 ps at other register inputs and 3.5 ps at scan links, almost all of it
in the extraction (the extraction part alone: +6.0 ps on the worst end). We
raised the stage's margin to 17 ps and the scan links' to 15 ps, and the
tap reach to 90 um, since the north row's clock pins, at the macros' north
ends, had no early tap within 60 um.

Release 2.0's BIST run drew up to 0.2% more drop than its workload, which
would have put compact-1 near the 1.5% aim, so the M8 and M9 mesh went to
half the pitch (try 5), with its M8 straps midway between the M6 straps. The
first attempt kept the mesh's offset at a quarter pitch, which put the M8
straps over the M6 straps: the grid check failed with the whole grid cut
off from its pins, and the offset became a setting of its own (5.4 um on
every level, the old value). The new grid moved the tree, and three
north-row macros came only 22 to 25 ps ahead and took three hold buffers
at their inputs. With a reach of 120 um every macro came at least 50 ps
ahead, and no macro input took a buffer (compact-2).

Compact-2 at sign-off
---------------------

Sign-off of compact-2 (``build/signoff-dev/compact2``) against release
2.0's ``vox`` (signoff-9):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vox-compact`` (compact-2)
     - ``vox`` (2.0)
   * - Die
     - 306.60 x 193.86 um, 59,437 um2
     - 383.40 x 193.86 um, 74,326 um2
   * - Setup at SS, every mode
     - +37.1 ps (``bev_ready``); shift +4,704.0 ps
     - +33.1 ps; shift +4,736.4 ps
   * - Hold at FF, every mode
     - +14.1 ps (a scan link in ``u_enc``)
     - +5.4 ps
   * - Clock latency at SS, skew, port register spread
     - 305 ps, 34 ps, 16.8 ps
     - 315 ps, 39 ps, 21.2 ps
   * - Power on the workload
     - 98.0 mW
     - 99.3 mW
   * - Static drop on the workload, VDD / VSS
     - 0.70% / 0.61%
     - 1.08% / 1.42%
   * - Utilization, placed and final (fill left out)
     - 66.2%, 66.9%
     - 52.9%, 53.7%
   * - SLVT share
     - 13.91%
     - 16.58%
   * - Hold buffers
     - 842 (0 at macro inputs)
     - 293
   * - Macro clock advance at SS, sign-off's parasitics
     - 62.5 to 106.8 ps
     - 17.2 to 85.4 ps
   * - Spares, reach
     - 684 in 36 clusters, 53.8 um
     - 703, 65.9 um
   * - Scan chains
     - 16 of 860 to 861 flops
     - 16 of 861 to 862

In BIST (``make bist-power``), compact-2 draws 118.5 mW against 90.4 mW
before the start (+28.0 mW; 2.0: 119.4 mW, +28.3 mW). The static drop of
the BIST run (``make bist-ir``) is 0.89% on VDD and 0.65% on VSS, against
0.70% and 0.61% on the workload, so the larger drop leaves the top 2.11%
on VDD and 2.35% on VSS of the 3% (2.0: 1.72% and 1.58%).

Every endpoint meets its class's timing with at least 37 ps of setup at SS
and 14 ps of hold at FF (``runs/compact/timing.rst``); the encoder's
register paths, which limit setup in 2.0, end at +47.9 ps. The own checks
of ``make own-checks-compact`` pass on compact-2, and so do the LEF
comparison (``north and south offset -43.776 um, -228 steps of 0.192 um``,
LEF COMPARE PASS) and the views' read-back.

Power by group, against 2.0 (``make power-groups``):

.. list-table::
   :header-rows: 1

   * - Group
     - ``vox-compact`` (mW)
     - ``vox`` 2.0 (mW)
   * - Macros, Liberty
     - 4.90
     - 4.93
   * - Macros, fixed loads
     - 78.0
     - 78.0
   * - Clock network
     - 8.62
     - 9.76
   * - Registers
     - 3.20
     - 3.23
   * - Combinational cells
     - 3.06
     - 3.05
   * - Standard-cell leakage
     - 0.21
     - 0.28
   * - Total
     - 98.0
     - 99.3

The clock network by part (``make clock-power``, sign-off's split, which
counts the register gates' leakage in as well) is 8.71 mW against 9.89 mW
in 2.0 and 7.96 mW in release 1.4 (run record of the clock power): the
``clk`` tree ahead of the register gates holds 548 cells and draws
6.11 mW (2.0: 625 cells, 6.82 mW; 1.4: 311 cells, 5.20 mW), and the
buffers behind the register gates number 653 (2.0: 1,364; 1.4: 639). The
macro gates and branches draw 0.57 mW (2.0: 0.46 mW), since the north
row's branches reach further. The derivative's tree is thus between 1.4's
and 2.0's in size, on a smaller die.

Hold buffers by cause (``make hold-causes``), before the margins changed
(compact-1, rebuilt exactly from its settings, 851 buffers: scan links 39
clock skew, 133 short path, 8 port budget, 252 not needed on extracted
wires, 432 in all; registers 159, 3, 235, 17, 414 in all; 5 at ports; none
at macro inputs) and after, compact-2:

.. list-table::
   :header-rows: 1

   * - Class
     - Clock skew
     - Short path
     - Input port budget
     - Not needed on extracted wires
     - Total
   * - Scan link
     - 68
     - 228
     - 11
     - 68
     - 375
   * - Register to register
     - 193
     - 0
     - 215
     - 36
     - 444
   * - Port
     - 0
     - 0
     - 23
     - 0
     - 23
   * - Macro input
     - 0
     - 0
     - 0
     - 0
     - 0

The derivative has 842 hold buffers against 2.0's 293, the price of
meeting +10 ps at FF as sign-off reads it with margins of 17 and 15 ps
where 2.0 used 10. Against compact-1 the total barely moved (851), but the
mix did: fewer scan-link buffers that extracted wires do not need (252 to
68), since the larger tap reach changed the tree, and more short paths
padded to the higher margin. ``make hold-offset`` on compact-2 reads the offset at
+4.4 ps at most (a scan link) and +2.7 ps at other register inputs, and no
macro input comes within 20 ps of the margin.

A third sign-off of the same layout at the release run's six cores, alone on
the machine (compact-3), gave the same figures (goals included, 4 of 4),
took 67 minutes and used at most 19.9 GB of the machine's 47 GB. With the
1.0 GHz block's and the grade's sign-offs of about the same length, ``make
signoff`` on all three levels should take about four hours.

What failed or was not checked
------------------------------

The first grid attempt failed its grid check, as above. No setup or hold
miss was left after routing, so the scripted ECO stage had nothing to do.
The dynamic drop and the step at BIST start were not analysed. The
development sign-offs ran without ``--record``.
