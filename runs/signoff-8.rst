Release run (signoff-8)
=======================

``make signoff`` ran once from a clean checkout of commit 9240f8f with an
empty ``build/``: the 1.0 GHz base to GDS and its sign-off, the ECO to GDS
and its sign-off beside the project's own checks on the ECO's layout, the
ECO's power by group and BIST power, the views of the ECO's database with
their read-back; then the gated 1.1 GHz grade to GDS, its sign-off beside
its own checks, its power by group and BIST power, its views with their
read-back and the LEF comparison, and the three tables by class. Every
sign-off ran with ``--record``. It took 249 minutes (14,920 s) on 15
cores. The memory in use on the machine peaked at 24.6 GB of its 47 GB
(sampled every 10 s), which leaves 47.9% free; the run's own processes
peaked at 24.2 GB. A CI run of the same commit (``.ci/run``, 872 s) shared the machine
from minute 17 to 32; both peaks fell at minute 84, after it ended. The sign-offs ran one at a time.

::

    SIGNOFF PASS vox: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vox-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vox-1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    LEF COMPARE PASS                      (the grade's LEF against the 1.0 GHz LEF)

Own checks on the ECO's layout (as in signoff-7)::

    XCHECK PASS: 11 cases, control outputs known for 64 clk cycles after reset, both reads answered in time
    BIST START PASS                       (patched copy)
    BIST START FAIL: pulse at reset edge 8, rise at reset edge 8, held    (1.1 RTL, as it must)
    SCAN SIM PASS: 16 chains shifted 1117 cycles
    BIST ACCEPT PASS                      (patched RTL, and the ECO's netlist)
    13767 of 13767 scan flops on 16 chains of 860 to 861, spread 0.12% of the shortest (limit 2%)
    SLVT share 12.68% (limit 25%)
    utilization 53.36% (target 52.0% +/- 2.0%)   (ECO final layout, fill left out)
    PINS CHECK PASS

Own checks on the grade's layout::

    XCHECK PASS: 11 cases, control outputs known for 64 clk cycles after reset, both reads answered in time   (grade's source)
    BIST START PASS                       (grade's source)
    SCAN SIM PASS: 16 chains shifted 1117 cycles
    BIST ACCEPT PASS                      (the grade's RTL, and its final netlist, clk period 0.909 ns)
    GATE CHECK PASS: 20 macros in the workload and bist runs, every clock edge in a request cycle   (RTL)
    GATE CHECK PASS: 20 macros in the workload and bist runs, every clock edge in a request cycle   (final netlist)
    GATE CHECK FAIL: 1 macro (u_enc.u_pool_mem0): workload: u_enc.u_pool_mem0 457525 clock edges for 25208 request cycles; ...
    gate check of a faulty gate: PASS, the check fails on u_enc.u_pool_mem0 alone
    13773 of 13773 scan flops on 16 chains of 860 to 861, spread 0.12% of the shortest (limit 2%)
    SLVT share 20.39% (limit 25%)
    utilization 53.76% (target 52.0% +/- 2.0%)   (final layout, fill left out)
    PINS CHECK PASS
    FLOORPLAN CHECK PASS                  (placed layout 52.90%, spares: reach at most 71.4 um)

The 1.0 GHz block
-----------------

The base's final DEF keeps the SHA-256 ``fd0799df...`` and the ECO's
``c4525778...`` of signoff-7, and every figure of both equals signoff-7's:
setup at SS +35.8 ps (base) and +35.4 ps (ECO), hold at FF +10.1 ps, IR
drop 2.18% and 1.71%, power 149.0 mW (macros 134.4 mW, clock 8.0 mW),
latency 302 ps, skew 39 ps, port registers within 24.5 ps of the mean,
69,291 placed cells. The ECO's BIST run draws 146.5 mW against 143.4 mW in
the 200 cycles before it (+3.0 mW), the same as on signoff-7's netlist.

The 1.1 GHz grade
-----------------

The grade's final DEF has the SHA-256 ``3621c478...``, the same as run g8
of the record of the grade's power (``runs/grade-1100-power.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz ECO
     - 1.1 GHz grade, 1.4
     - 1.1 GHz grade, 1.3 (signoff-7)
   * - Setup at SS, func and bist
     - +35.4 ps
     - +16.8 ps
     - +28.3 ps
   * - Setup at SS, shift (10 ns)
     - +4,687.9 ps
     - +4,541.1 ps
     - +4,742.6 ps
   * - Hold at FF, func, shift and bist
     - +10.1 ps
     - +9.9 ps
     - +11.7 ps
   * - Hold buffers (scan link, register to register, port)
     - 749 (89, 660, 0)
     - 927 (141, 667, 119)
     - 1,237 (418, 819, 0)
   * - Static IR drop, VDD and VSS
     - 2.18%, 1.71% (macros 4 and 2 mW)
     - 1.37%, 1.34% (macros 4.4 and 2.2 mW)
     - 2.39%, 1.88%
   * - Power on the workload (macros, clock)
     - 149.0 mW (134.4, 8.0)
     - 108.4 mW (90.9, 10.1); goal at most 149.0 mW
     - 164.6 mW (147.5, 9.8)
   * - Power in the BIST run, step at its start
     - 146.5 mW, +3.0 mW
     - 161.9 mW, +62.9 mW
     - 161.8 mW, +3.7 mW
   * - Utilization, fill left out
     - 53.36%
     - 53.76%
     - 53.55%
   * - Cells placed
     - 69,291
     - 70,442
     - 69,588
   * - Clock latency at SS, skew, port register spread
     - 302 ps, 39 ps, 24.5 ps
     - 325 ps, 36 ps, 16.2 ps
     - 299 ps, 40 ps, 21.2 ps
   * - SLVT share
     - 12.68%
     - 20.39%
     - 19.84%
   * - Bench: cycles a point, BIST cycles
     - 32.162, 2,566
     - 32.162, 2,566
     - 32.162, 2,566

The grade's power by group, its BIST power, the table of its macro gates
and its tables by class are in ``runs/grade-1100-power/`` with the
closure record. The run also writes the tables of the routed 1.0 GHz base
and of the grade's synthesis placed with the 1.0 GHz settings in
``build/``; those that set the 1.3 plan stay in ``runs/grade-1100/``. No
endpoint of the grade fails in any mode or corner.
