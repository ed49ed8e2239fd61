Power of the 1.1 GHz grade (grade-1100-power)
=============================================

Release 1.3's grade drew 164.6 mW on the workload run, where the top
budgets the block at the 1.0 GHz block's 149.0 mW. This record gives the
power by group that set the plan, the runs that gated each macro's clock by
its own request, and the grade's figures after them against release 1.3.
The plan and its reasons are in the specification, section Power of the
grade.

Power by group, release 1.3
---------------------------

``make power-groups`` on the sign-off folders of the release run signoff-7
(33b536e) splits ``power_mw`` by group, and the groups add up to every group
figure of sign-off's report (``workload-1.3.rst``, ``workload-eco.rst`` in
``runs/grade-1100-power/``). Macro rows are Liberty power plus the
``[power]`` adder; the other rows are internal and switching power, with
standard-cell leakage in its own row.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 GHz grade (mW)
     - 1.0 GHz ECO (mW)
   * - 20 macros, Liberty
     - 61.7
     - 56.4
   * - 20 macros, adders (4.4 and 2.2 mW; 4 and 2 mW)
     - 85.8
     - 78.0
   * - clock network
     - 9.6
     - 7.9
   * - registers
     - 3.6
     - 3.2
   * - combinational cells
     - 3.5
     - 3.4
   * - standard-cell leakage
     - 0.3
     - 0.2
   * - total
     - 164.6
     - 149.0

Each macro's Liberty power is 3.09 mW at 1.1 GHz whatever its use, 2.96 mW
of it clock-pin energy. The request rates on the workload run (cycles with
``ce_in`` high over all cycles, from the same activity) are 44.09% for the
weight memory, 5.51% for each pool memory, 2.97% and 2.94% for the azimuth
and beam tables, 2.29% and 1.96% for the sum memories, 0.49% to 0.67% for
the ring memories and 0.06% for the centre memory, 0.844 of one macro's
requests a cycle over all 20.

The BIST run's power (``bist-1.3.rst``, ``bist-eco.rst``), from the rise of
``bist_start`` to the rise of ``bist_done`` (2,567 cycles), against the 200
cycles before it:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Idle (mW)
     - BIST (mW)
     - Step at BIST start
   * - 1.1 GHz grade, release 1.3
     - 158.1
     - 161.8
     - +3.7 mW (+5.3 mA at 0.70 V)
   * - 1.0 GHz ECO
     - 143.4
     - 146.5
     - +3.0 mW (+4.3 mA)

Without gates the macros are clocked in every cycle, idle or not, so the
step at BIST start is only the registers' and the tree's share.

Runs
----

Each run is the grade's flow from synthesis of the grade's source (the
patched copy with ``grade/macro_clock_gate.patch``), judged at placement
and after the tree in the router's timer, which reads gated registers up to
13 ps worse than sign-off, so its figures serve only between runs.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - What it showed
   * - g1
     - The gated source with release 1.3's flow; the gates placed by
       global placement, the RTL's ICGx1.
     - Placement -109.1 ps (encoder accumulators), against +24.1 ps in 1.3.
       Each macro's clock came 120 to 170 ps after the registers: the ICGx1
       took 190 ps into the macro's 25 fF clock pin, with a 390 ps slew.
       Stopped at global route (-111.1 ps).
   * - g2
     - The two units' unused test-enable lines left as in the patched copy.
     - The same placement (-109.1 ps); the smaller patch was kept.
   * - g3
     - Each gate held beside its macro's clock pin through global placement
       (FIRM), legalized afterwards.
     - Placement -36.2 ps, 39 failing ends (encoder, register bank read
       mux).
   * - g4
     - g3 through the tree stage.
     - Macros still 75 to 170 ps late behind the ICGx1; 2,116 hold buffers,
       519 of them on macro inputs. Not routed.
   * - g5, g6
     - The gates in the kit's strongest size (ICGx8DC, 26 ps and a 30 ps
       slew into the pin), kept from repair; scan stitching then needed the
       test enables free until the tree stage.
     - Placement -56.0 ps; after the tree -28.0 ps, every miss from
       ``scan_en`` into a clock gate's test enable, at the functional
       period. The macros 13 to 96 ps ahead.
   * - g7
     - The flow leaves ``scan_en``'s setup to shift mode, where sign-off
       times it (0 in ``func`` and ``bist``).
     - After the tree +9.9 ps, global route -0.9 ps with no overflow,
       detailed route +2.7 ps and hold +10.0 ps at FF, no router
       violation.
   * - g8
     - g7 to GDS; sign-off's ``slack``, ``electrical``, ``clocks`` and
       ``power`` on it.
     - Setup +16.8 ps at SS, hold +9.9 ps at FF, 108.4 mW, port registers
       within 16.2 ps of the mean; the release run rebuilt this layout.

The scan links' own hold margin (10 ps, the others 13 ps) was in every run
from g1; hold buffers fell from 1,237 in 1.3 to 927. No violation was left
after routing, so the grade needed no ECO stage, and tb/pending holds no
row.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz base
     - Grade, 1.3
     - Grade, 1.4
   * - scan link
     - 89
     - 418
     - 141
   * - register to register
     - 660
     - 819
     - 667
   * - port
     - 0
     - 0
     - 119
   * - macro input
     - 0
     - 0
     - 0
   * - total
     - 749
     - 1,237
     - 927

The scan links' buffers fell to 141, near the 1.0 GHz base's 89. The port
class is new: all 119 sit on the ``bev_data`` and ``bev_tag`` outputs,
whose hold at FF counts from the register nearest the registers' mean clock
arrival with no outside delay. In this layout those paths came under the
13 ps margin after the tree, where 1.3's did not. The tree itself grew (the
clock latency rose from 299 to 325 ps, with 2,273 buffers in 10 levels
against 1,803 in 9). Neither cause was analysed further, and both stay
listed among the weaknesses. Register to register fell from 819 to 667;
that was not analysed by path.

Tables by class, before and after
---------------------------------

Worst slack by class at the grade's constraints in ``func``, in OpenROAD's
timer with each layout's sign-off parasitics (``make gap-grade-final``). No
endpoint fails in any mode before or after; ``bist`` gives the same figures
as ``func``, and ``shift`` has no setup endpoint within 100 ps of failing.
The full tables are ``runs/grade-1100/final.rst`` (1.3) and
``runs/grade-1100-power/timing-1.4.rst`` (1.4).

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS, 1.3
     - Setup SS, 1.4
     - Hold FF, 1.3
     - Hold FF, 1.4
   * - into macros
     - over +100
     - over +100
     - +41.1
     - +28.1
   * - reg-to-reg u_regs
     - +63.0
     - +66.6
     - +13.5
     - +11.5
   * - reg-to-reg u_bin
     - +71.6
     - +69.6
     - +12.5
     - +9.9
   * - reg-to-reg u_win
     - +57.2
     - +38.6
     - +12.9
     - +9.9
   * - reg-to-reg u_enc
     - +32.2
     - +25.7
     - +11.8
     - +9.9
   * - reg-to-reg u_scat
     - +45.7
     - +47.8
     - +11.8
     - +10.7
   * - port ``bev_ready`` in
     - +28.3
     - +16.8
     - +11.7
     - +15.8
   * - port ``bev`` out
     - +75.3
     - +70.3
     - +39.4
     - +48.3
   * - port other in
     - +56.0
     - +49.2
     - +17.4
     - +19.3

The macro clock gates' enables are timed as register-to-register ends of
their units and keep over 260 ps (``make macro-gates``,
``runs/grade-1100-power/gates.rst``). Setup lost 11.5 ps on ``bev_ready``
into the scatter unit's clock gates, still the worst path, and 6.5 ps on
the encoder's accumulators; hold at FF now ends at the scan links' 10 ps
margin in the units where links are the nearest ends.

Power before and after
----------------------

From the sign-offs' power analysis on the workload run (``workload-1.3.rst``
and ``workload-1.4.rst``) and the BIST run (``bist-1.3.rst``,
``bist-1.4.rst``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Grade, 1.3
     - Grade, 1.4
     - Expected
   * - 20 macros, Liberty
     - 61.7
     - 5.1
     - about 5.1
   * - 20 macros, adders
     - 85.8
     - 85.8
     - 85.8
   * - clock network (with the 20 gates)
     - 9.6
     - 10.0
     - about 9.6
   * - registers
     - 3.6
     - 3.6
     -
   * - combinational cells
     - 3.5
     - 3.7
     -
   * - standard-cell leakage
     - 0.3
     - 0.3
     -
   * - total on the workload (goal at most 149.0)
     - 164.6
     - 108.4
     - about 108
   * - before BIST (200 cycles)
     - 158.1
     - 98.9
     -
   * - during BIST
     - 161.8
     - 161.9
     -
   * - step at BIST start
     - +3.7 (+5.3 mA)
     - +62.9 (+89.9 mA)
     -

The weight memory, requested in 44% of cycles, now takes 1.45 mW of the
macros' 5.1 mW, and the centre memory 0.13 mW, its leakage. The clock
network grew by 0.3 mW with the larger tree. In BIST the gates are open in
97% of cycles, so the BIST power is that of 1.3, and the step at its start
is the macros' clock power that the gates held back.

The grade against release 1.3
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, 1.3 (signoff-7)
     - Grade, 1.4 (signoff-8)
   * - Setup at SS, func and bist
     - +28.3 ps
     - +16.8 ps
   * - Setup at SS, shift
     - +4,742.6 ps
     - +4,541.1 ps
   * - Hold at FF, every mode
     - +11.7 ps
     - +9.9 ps
   * - Power on the workload
     - 164.6 mW
     - 108.4 mW
   * - Static IR drop, VDD and VSS
     - 2.39%, 1.88%
     - 1.37%, 1.34%
   * - Clock latency at SS, skew, port register spread
     - 299 ps, 40 ps, 21.2 ps
     - 325 ps, 36 ps, 16.2 ps
   * - Hold buffers
     - 1,237
     - 927
   * - SLVT share
     - 19.84%
     - 20.39%
   * - Utilization, fill left out
     - 53.55%
     - 53.76%
   * - Cells placed
     - 69,588
     - 70,442
   * - Spare reach
     - 36.9 um
     - 71.4 um (the macros' gates, now control cells, up to 70.2 um)

Every target of the grade is met, the power goal included, and none is
open. The setup margin fell by 11.5 ps on ``bev_ready``; hold at FF is set
by the scan links' 10 ps margin.
