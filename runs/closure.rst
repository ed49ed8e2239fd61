Closure of hold, clock latency, IR and pins
===========================================

This record starts from the signed-off baseline (run signoff-3, commit
c31ed8d) and ends with the layout of commit 4441657, which the release run
signoff-4 signed off. The RTL stayed frozen at bcb0e6d. Flow figures come
from the stage reports (``hold_buffers.rpt``, ``summary.rpt``, ``cts.log``)
of the runs named in each table; the probes of the clock tree and of the
router's IR analysis were one-off scripts, and their results are quoted
here.

Hold buffers
------------

On the baseline layout the final stage counted 3,256 hold buffers. We
classed each one by the ends that its chain of hold buffers feeds:

.. list-table::
   :header-rows: 1

   * - Class
     - baseline (c31ed8d)
     - restitched (172ed3b)
     - SLVT tree, pin bands (c5733fc)
     - final (4441657)
   * - scan link
     - 2,607
     - 89
     - 63
     - 67
   * - register to register
     - 646
     - 673
     - 608
     - 689
   * - port
     - 1
     - 2
     - 0
     - 1
   * - macro input
     - 2
     - 0
     - 9
     - 0
   * - total
     - 3,256
     - 764
     - 680
     - 757
   * - cells (no fill, taps or macros)
     - 70,959
     - 69,103
     - 68,447
     - 69,741
   * - cell area
     - 11,099.5 um2
     - 10,911.9 um2
     - 10,879.8 um2
     - 10,972.4 um2

The chains were stitched by location after placement, before the clock
tree existed. A probe of the tree stage before hold repair showed where the
scan-link hold misses came from. Of the 13,509 links between two flops,
5,307 joined flops on one leaf of the tree, and only 4 of those were under
the 10 ps hold margin at FF. Of the 8,202 links between flops on different
leaves, 1,155 were under it, because each such link sees the skew between
two leaves and the 5% on-chip variation on both unshared branches. The
leaves are small (2,104 leaves, median 6 flops), because synthesis gives
every enable its own clock gate (1,964 gates).

So the chains are now stitched again right after the tree is built
(``flow/scan_restitch.tcl``). The flops follow the clk tree depth first, and
each branch is taken nearest first from the last flop placed, which puts
neighbours on one leaf or on sibling leaves. The order is cut into the same
16 pieces of 855 to 856 flops; the 93 ``axi_clk`` flops stay first in chain
9, followed by the lockup latch, which moves beside the first ``clk`` flop;
and no chain ends on a register that takes ``axi_clk`` signals. Now 11,559
of 13,676 links stay within one leaf, the tree stage needs 173 to 285 hold
buffers instead of 1,494, and scan-link buffers fall from 2,607 to 67.
``make check-scan`` (16 chains, 0.12%) and ``make scan-sim`` (every chain
shifted 1,112 cycles) pass on the final netlist.

Sign-off's hold slack at FF went from +6.5 ps to +9.5 ps in both func and
shift, and power on the workload from 148.7 to 149.5 mW (signoff-3 and
signoff-4; the clock tree's change is part of the difference, see below).

The register-to-register class did not move. Those paths run between flops
of different units, and their hold margin depends on the skew between
distant leaves rather than on the chain order.

Clock latency
-------------

Sign-off measured 367 ps of clock latency on the baseline (the ``axi_clk``
registers at SS, with ``clk``'s at 349 ps). The tree stage's own report and
a probe of every register's clock path give this breakdown:

.. list-table::
   :header-rows: 1

   * - Part
     - baseline (c31ed8d)
     - final (4441657)
   * - clock pin
     - south edge, x 202.9 um
     - south edge, x 203.2 um (system pin band)
   * - root and tree cells
     - LVT: 796 BUFx12, 121 BUFx8, 122 BUFx4
     - SLVT: 624 BUFx12, 333 BUFx8, 168 BUFx4
   * - levels to every register
     - 7 (up to 12)
     - 7 (up to 9)
   * - tree path over the direct distance, median
     - 1.98
     - 1.62
   * - clock gates on the way
     - 12,503 of 13,693 registers, behind 1,964 gates of 26 ps
     - the same
   * - ``clk`` tree latency (tree stage report)
     - 346.6 to 362.0 ps
     - 270.0 to 288.1 ps
   * - ``axi_clk`` tree, then delay cells at its root
     - 176.6 to 181.7 ps, 8 cells
     - 150.0 to 153.7 ps, 6 cells
   * - macro clocks ahead of the registers' mean (tree stage)
     - 28.7 to 96.4 ps
     - 36.9 to 91.3 ps

Every register sits behind seven levels wherever it is, because the tree is
balanced to the latest one. The wire of the longest path is set by the
distance from the south pin to the far corners (up to 318 um), and the gates
add 26 ps. What the structure did not need was the LVT cells' delay on
those seven levels. The tree is now built from SLVT buffers, in sink
clusters of up to 20 within 60 um. The ``axi_clk`` delay chain that joins
its registers to ``clk``'s mean then shrank by itself from eight to six
cells.

Four tree-stage trials on the restitched layout led there, each judged by
the registers' mean arrival at SS in the tree stage's report (353.7 ps with
the LVT tree and the builder's own clusters). Clusters of up to 20 sinks
within 60 um gave 344.3 ps and 495 hold buffers; adding a longest way of
100 um between tree cells gave 350.8 ps, so it was left out; the clusters
with SLVT cells gave 315.8 ps and 191 hold buffers. With the pin bands
added, the same tree gave 277.1 ps.

The macro clocks kept their advance only once their buffers were SLVT too.
With LVT buffers and a 30 um reach to the tree's taps, the two macros at
the west corners and the first bin-sum macro were clocked 5 to 12 ps after
the registers, since no tap near them came early enough. SLVT buffers and a
60 um reach put every macro 37 to 91 ps ahead.

Before and after, from the whole sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (c31ed8d)
     - signoff-4 (4441657)
   * - clock latency (signoff's ``clock_latency``)
     - 367 ps
     - 291 ps
   * - ``clk`` mean arrival SS / FF
     - 349 / 203 ps
     - 288 / 182 ps
   * - skew
     - 45 ps
     - 38 ps
   * - port register spread
     - 20.5 ps
     - 22.3 ps
   * - worst setup slack, SS
     - +30.2 ps
     - +26.6 ps
   * - worst hold slack, FF (func and shift)
     - +6.5 ps
     - +9.5 ps
   * - clock power, total power on the workload
     - 7.76 mW, 148.7 mW
     - 8.40 mW, 149.5 mW
   * - SLVT share of the cells (``make check-slvt``)
     - 11.9%
     - 16.3%

Static IR drop
--------------

The router's own analysis of the placed design had read 16.5 to 17.6%
worst drop, and sign-off 2.18%. We ran the router's analysis again on the
layout of commit 172ed3b (the baseline with its chains stitched again), at the slow corner (0.63 V), in three ways:

.. list-table::
   :header-rows: 1

   * - Sources and load
     - VDD
     - VSS
   * - router's default: bumps on a 140 um pitch, one in three feeding;
       cell power from default activity, macros from Liberty
     - 16.51%
     - 10.80%
   * - the same, each macro at the specification's 4 or 2 mW
     - 16.60%
     - 10.83%
   * - feed along every M9 strap (a point each 4 um); macros at 4 or 2 mW,
       cells from default activity (87 mW in all)
     - 3.01% (19.0 mV)
     - 2.61% (16.4 mV)

The difference is where the supply enters. With the default bump model,
this 383 x 194 um die gets one or two feeding bumps, and the whole current
runs sideways through M9 and M8 to them. A hard block is fed by its parent
over its M9 pins, which is what sign-off models: each net is fed over its
pin shapes on M9 (51 for VDD, 54 for VSS), with ideal supplies. Macro
power, activity and the M8 and M9 resistance move the figure by far less.

Sign-off is the analysis that models the specification's load. It takes
the cells' power from the workload's activity at the typical corner, and
adds the specification's 4 mW to each 256 x 128 macro and 2 mW to the
128 x 64 (``macro_mw`` of the locked limits) on top of the macros' Liberty
power, so it counts the macros high. Under that load the block drops 2.18%
(15.3 mV) of the 3% the specification allows, worst at the beam-table macro
in the south-west corner (x 25.5, y 13.0 um). The grid is not weak for the block's share,
so it was left as it is. The top's own drop on its M9 adds to the block's
figure, which leaves the top 0.8% of the limit; the integration notes say
so. Sign-off's figure remains the figure of record (2.18%, 15.3 mV, in signoff-4 on the final
layout).

Pins
----

The routed picture showed two west pins far from the point bus. They were
five pins, ``pt_data[44:43]`` at y 188.7 um and ``pt_data[47:45]`` at
y 5.1 um: reserved and return-flag bits that nothing reads, so nothing
pulled them from the corners of a region that spanned the whole edge. Each
interface now keeps to a band beside its bus, set in ``flow/settings.tcl``:
the point and scatter pins in the channel between the macro rows (y 86.2 to
107.6 um), and the AXI4-Lite and system pins in the centre gaps of their
macro rows (x 171.7 to 211.6 um). ``flow/pins.tcl`` stops the floorplan if a
band leaves its edge or faces a macro. ``scripts/check_floorplan.py`` now
fails any port outside its band (seen once on a DEF with ``pt_data[0]``
moved to y 60 um), and its chain trace follows buffers, inverters and the
lockup latch (seen failing once on an inverter with its input cut, and
passing on the tree-ordered chains that an older version could not trace).

Not done here
-------------

The register-to-register hold buffers were not reduced. The SLVT clock
tree costs leakage in about 1,100 cells, which the power figure includes.
The clock gates' count (1,964, about six registers each) comes from
synthesis and was left alone, since the RTL and the netlist stay frozen.
