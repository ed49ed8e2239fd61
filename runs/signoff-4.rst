Release run (signoff-4)
=======================

``make signoff`` ran once from a clean checkout of commit 4441657 with an
empty ``build/``: synthesis and the whole flow to the merged GDS, the whole
sign-off with ``--record``, the project's own checks, and the hand-off views
with their read-back. The layout has the pin bands, the scan chains stitched
again in the clock tree's order, and the SLVT clock tree and macro clock
buffers (see the run record "Closure of hold, clock latency, IR and pins").
The RTL is frozen at bcb0e6d. It took 83 minutes. The verdict:

::

    figures: bench_cycles_per_point=32.162 bench_bist_cycles=2566 synth_cells=59437 die_area_um2=74326 core_area_um2=71851 cell_area_um2=10972 wire_length_um=9.4558e+05 power_mw=149.48 period_ns=1 setup_slack_ns=0.02656 hold_slack_ns=0.009481 timed_endpoints=96771 exceptions=5 excepted_endpoints=0
    SIGNOFF PASS vox: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    XCHECK PASS: control outputs known for 64 clk cycles after reset
    SCAN SIM PASS: 16 chains shifted 1112 cycles
    BIST ACCEPT PASS                      (RTL)
    BIST ACCEPT PASS                      (final netlist build/flow/final/vox.v)
    SCAN CHECK PASS
    SLVT share 16.26% (limit 25%)
    utilization 52.69% (target 52.0% +/- 2.0%)
    PINS CHECK PASS
    LEF PINS CHECK PASS

The lock check passed here, since the checkout stood beside the locked
files. ``record`` wrote the run's 14 figures into ``runs/signoff.csv``,
which is committed with this record. The worst setup path at SS still
starts at the NPU's ``bev_ready``, which arrives 650 ps into the cycle:

::

    Startpoint: bev_ready (input port clocked by clk)
    Endpoint: u_scat.u_out.occupied[0]$_SDFF_PN0_
                                            0.0266   slack (MET)

The views' read-back, Liberty models against flat timing of the netlist
with its SPEF, in ps (SS):

::

    interface  check        flat      model difference
    point      setup      152.61     152.60      -0.01
    scatter    setup       28.67      28.68      +0.01
    axi        hold        48.03      47.87      -0.16
    control    hold        65.92      65.73      -0.19

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (c31ed8d)
     - signoff-4 (4441657)
   * - worst setup slack, SS (func, bist)
     - +30.2 ps
     - +26.6 ps
   * - worst hold slack, FF (func, shift, bist)
     - +6.5 ps
     - +9.5 ps
   * - clock latency; clk mean arrival SS / FF
     - 367 ps; 349 / 203 ps
     - 291 ps; 288 / 182 ps
   * - skew, port register spread, clock-pin slew
     - 45 ps, 20.5 ps, 32 ps
     - 38 ps, 22.3 ps, 34 ps
   * - power on the workload; clock, leakage
     - 148.7 mW; 7.76 mW, 2.74 mW
     - 149.5 mW; 8.40 mW, 2.81 mW
   * - static IR drop VDD / VSS
     - 2.18% / 1.71%
     - 2.18% (15.3 mV) / 1.71%
   * - placed cells, cell area
     - 70,959, 11,100 um2
     - 69,741, 10,972 um2
   * - hold buffers (final stage)
     - 3,256
     - 757
   * - SLVT share
     - 11.9%
     - 16.3%
   * - wire length
     - 924,138 um
     - 945,579 um
   * - lines, branches covered; mutants (all, control)
     - 99.5%, 99.3%; 100%, 90%
     - 99.7%, 99.4%; 100%, 90%

Clock power rose by 0.64 mW although the tree is faster. The tree has 92
more cells (1,131 against 1,039 in the tree stage's database), and leakage
rose by 0.07 mW in all; the rest of the rise was not broken down further. Setup lost 3.6 ps on
the ``bev_ready`` path, whose budget counts from the mean clock arrival, so
a shorter tree gives it no more time. Hold gained 3 ps.
