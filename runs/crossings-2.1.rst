Paths between the clock domains on release 2.1's layouts (crossings-2.1)
========================================================================

The integration notes gave the slack of the paths between ``clk`` and
``axi_clk``, the clock arrival at the registers and the scan chains' make-up
from the layout of release 1.0 (signoff-4). This run measured them on the
three layouts of release 2.1.

What ran, on a machine with an empty ``build/``:

#. ``make gds``, ``make grade-gds`` and ``make compact-gds`` from commit
   251046f (signoff-10 ran on 376b46e). The final DEFs came out with the
   digests of signoff-10: ``0d6226eb...`` (``vox``) and ``2291a677...``
   (``vox-1100``), which ``make release-2.0-defs`` confirmed, and
   ``00262283d692d6bf123fbfdb989b6cedc1db04385732afac854e316f2aaff8ad``
   (``vox-compact``). So the layouts are those of the release.
#. Sign-off's timing group on each: ``signoff run signoff/LEVEL.toml
   --only timing -j 4 --out build/signoff-timing/LEVEL``. Each gave
   SIGNOFF PARTIAL with all eight timing checks passed (parasitics,
   electrical, slack, corners, exceptions, constrained, clocks, sdc) in
   1,528 s, 1,544 s and 1,446 s, and the figures that signoff-10 recorded
   for it: worst setup at SS +33.1, +22.6 and +37.1 ps, worst hold at FF
   +5.4, +5.9 and +14.1 ps, 112,887, 112,895 and 112,831 timed endpoints.
   The clock arrivals, skew and clock-pin transition of the integration
   notes are the figures of these reports.
#. ``make crossings-vox``, ``crossings-vox-1100`` and
   ``crossings-vox-compact`` with ``CROSS_SIGNOFF_ROOT=build/signoff-timing``,
   on commit c4100f4, which adds the report: one OpenROAD session a corner
   on sign-off's SPEF, about three minutes each at two threads. Each
   session's worst slack of any path equals sign-off's (the first line of
   each table). The tables are in ``runs/release-2.1/crossings-*.tsv``,
   and a second run of all six sessions wrote them again byte for byte.
   ``make crossings-bad`` failed as it must, on a unit without registers.
#. ``python3 scripts/check_scan.py`` on each final DEF (the scan figures),
   and the clock tree stage's line on scan links in each build's log.

Slack of the paths in the functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - ``vox``
     - ``vox-1100``
     - ``vox-compact``
   * - ``u_regs`` to ``u_axi``, setup SS; hold FF
     - +352.8; +62.1
     - +295.4; +60.2
     - +337.7; +48.7
   * - ``u_axi`` to ``u_regs``, setup SS; hold FF
     - +211.2; +32.8
     - +239.4; +24.0
     - +230.6; +28.5
   * - any ``clk`` register to any ``axi_clk`` register, setup SS; hold FF
     - the first row
     - the first row
     - the first row
   * - any ``axi_clk`` register to any ``clk`` register, setup SS; hold FF
     - +211.2; +15.3
     - +239.4; +10.3
     - +230.6; +28.1
   * - lockup latch to a ``clk`` flop's scan input, hold FF
     - +15.3
     - +10.3
     - +28.1

The worst hold path from ``axi_clk`` to ``clk`` is the lockup latch's, into
a scan input that the functional mode times although the flop takes its
data input there. It sets how much earlier than ``clk`` the top may let
``axi_clk`` arrive.

Clock arrival at the registers, macros aside, in ps (sign-off's means at
SS, TT and FF; the port registers' largest distance from the mean from the
report, at SS and FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vox``
     - ``vox-1100``
     - ``vox-compact``
   * - ``clk`` mean, SS / TT / FF
     - 314.8 / 242.4 / 203.1
     - 302.2 / 232.9 / 194.9
     - 305.4 / 232.5 / 193.7
   * - ``axi_clk`` mean, SS / TT / FF
     - 321.4 / 245.8 / 202.0
     - 301.4 / 229.0 / 187.1
     - 297.3 / 227.0 / 186.1
   * - sign-off's latency, skew, port registers, clock-pin transition (TT)
     - 321.4, 38.8, 21.2, 30.4
     - 302.2, 37.4, 23.2, 25.2
     - 305.4, 34.4, 16.8, 35.5
   * - port registers from the mean, ``clk`` / ``axi_clk``, SS
     - 21.2 / 4.1
     - 23.2 / 2.1
     - 15.8 / 2.8
   * - the same, FF
     - 16.4 / 2.6
     - 12.0 / 2.1
     - 10.2 / 3.0

Scan, from the scan check on the final DEFs::

    vox:         chain  7: scan_lockup_7 after 93 flops from scan_in[7] (93 of u_axi), before 769 (0 of u_axi)
                 13784 of 13784 scan flops on 16 chains of 861 to 862, spread 0.12% of the shortest (limit 2%)
                 scan_en: 2445 buffers and inverters, at most 15 between the port and a load
    vox-1100:    chain  9: scan_lockup_9 after 95 flops from scan_in[9] (93 of u_axi), before 767 (0 of u_axi)
                 13786 of 13786 scan flops on 16 chains of 861 to 862, spread 0.12% of the shortest (limit 2%)
                 scan_en: 725 buffers and inverters, at most 14 between the port and a load
    vox-compact: chain  9: scan_lockup_9 after 95 flops from scan_in[9] (93 of u_axi), before 765 (0 of u_axi)
                 13770 of 13770 scan flops on 16 chains of 860 to 861, spread 0.12% of the shortest (limit 2%)
                 scan_en: 1628 buffers and inverters, at most 14 between the port and a load

The two flops ahead of the latch on ``vox-1100`` and ``vox-compact`` that
are not the slave's are spare flops on ``axi_clk`` leaves
(``spare_32_flop_0`` and ``_1``, ``spare_21_flop_0`` and ``_1``). The
report counts 94 and 96 ``axi_clk`` registers, the latch included, so
every ``axi_clk`` flop lies ahead of the latch. Scan links within one leaf
of the ``clk`` tree (clock tree stage's log): 11,589 of 13,767, 11,406 of
13,769 and 11,574 of 13,753.

At the scan stage, before the clock tree, the ``scan_en`` tree of ``vox``
has 293 buffers in four levels, the figure that the notes gave for
signoff-4. The repair stages after it add to the tree, so the final
figures above are those that a test program sees.
