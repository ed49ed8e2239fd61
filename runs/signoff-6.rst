Release run (signoff-6)
=======================

``make signoff`` ran once from a clean checkout of commit 939433e with an
empty ``build/``: the base with its spares to GDS and its sign-off, then the
ECO to GDS and its sign-off beside the project's own checks on the ECO's
layout, both sign-offs with ``--record``, then the views of the ECO's
database with their read-back. It took 137 minutes (8,233 s) on 15 cores. The two
sign-offs ran one after the other, and the memory in use peaked at 24.4 GB
of the machine's 47 GB (sampled every 10 s), against 42 GB with the two side
by side in signoff-5. The base's final DEF equals the one of the trial in
``runs/eco-2.rst``.

::

    SIGNOFF PASS vox: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vox-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    XCHECK PASS: 11 cases, control outputs known for 64 clk cycles after reset, both reads answered in time
    BIST START PASS                       (patched copy)
    BIST START FAIL: pulse at reset edge 8, rise at reset edge 8, held    (1.1 RTL, as it must)
    SCAN SIM PASS: 16 chains shifted 1117 cycles
    BIST ACCEPT PASS                      (patched RTL)
    BIST ACCEPT PASS                      (ECO netlist build/eco/final/vox.v)
    13767 of 13767 scan flops on 16 chains of 860 to 861, spread 0.12% of the shortest (limit 2%)
    SLVT share 12.68% (limit 25%)
    utilization 53.36% (target 52.0% +/- 2.0%)   (ECO final layout, fill left out)
    PINS CHECK PASS
    LEF PINS CHECK PASS

``record`` wrote the figures of both configurations into
``runs/signoff.csv``, which is committed with this record.

The ECO
-------

The proof left 135 points open, of which 4 are the patches' registers
(``u_mbist.start_pin_qq``, ``u_regs.reset_cycles[2:0]``) and 131 lie in the
unchanged scatter unit (``runs/eco-2.rst``). Seven spares took the new
gates, at most 19.3 um from the registers that they feed, and the eight
dead gates of the old count stayed in place. The frozen check's lines:

::

    PASS  frozen       6 of 6 items passed
      ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
      base_layers 0 changes, clock_tree 0 changes
    PASS  goals        8 of 8 items passed
      cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
      cells_moved 0 (at most 0), nets_rerouted 23 (at most 23)

Before and after
----------------

Base against the base of signoff-5 (release 1.1), and the ECO against the
base it starts from. Slacks are sign-off's worst in each mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 base
     - signoff-6 base (spares)
     - signoff-6 ECO
   * - Setup at SS, func and bist
     - +26.6 ps
     - +35.8 ps
     - +35.4 ps
   * - Setup at SS, shift (10 ns)
     - +4,692.2 ps
     - +4,687.9 ps
     - +4,687.9 ps
   * - Hold at FF, func, shift and bist
     - +9.5 ps
     - +10.1 ps
     - +10.1 ps
   * - Hold buffers (scan link, register to register)
     - 757 (67, 689)
     - 749 (89, 660)
     - no change
   * - Static IR drop, VDD and VSS
     - 2.18%, 1.71%
     - 2.18%, 1.71%
     - 2.18%, 1.71%
   * - Power on the workload (clock)
     - 149.5 mW (8.4 mW)
     - 149.0 mW (8.0 mW)
     - 149.0 mW (8.0 mW)
   * - Utilization, fill left out
     - 53.35%
     - 53.36%
     - 53.36%
   * - Placed cells (with spares)
     - 69,741
     - 69,291 (703)
     - 69,291
   * - Cell area
     - 10,972.4 um2
     - 10,975.2 um2
     - 10,975.2 um2
   * - Clock latency at SS, skew
     - 291 ps, 38 ps
     - 302 ps, 39 ps
     - 302 ps, 39 ps
   * - SLVT share
     - 16.26%
     - 12.68%
     - 12.68%
   * - Nets rerouted against the base
     - 21 (1.1 ECO)
     -
     - 23

The spares cost 84.2 um2 and 11 ps of clock latency, the latter from the 74
more flip-flops on the tree. Setup at SS rose by 9.2 ps and hold at FF by
0.6 ps: placement, repair and the tree drew differently around the spares,
with 1,025 fewer rebuffering cells and 198 fewer remapped ones than in
1.1, so the placed cells fell by
450 although 703 spares came in. The worst setup path moved from
``bev_ready`` into the scatter output to a pool memory's read data into
``u_scat.h_data``. The ECO moved the worst setup path back to ``bev_ready`` (+35.4 ps), and left
every other figure as the base's. No figure is worse than its limit.
