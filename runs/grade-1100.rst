Closure of the 1.1 GHz grade (grade-1100)
=========================================

The 1.1 GHz grade, ``vox-1100``, is the released function (the frozen RTL
with both patches of ``eco/``) synthesized and laid out afresh at 0.909 ns,
with the 1.2 pins at their exact positions (Specification, section Speed
grade). This record gives the gap that set the plan, the runs that closed
it, and the same tables after the last run.

Timing tables are written by ``flow/gap.tcl`` in OpenROAD's timer, one mode
and one corner a session as sign-off times them, with sign-off's parasitics
where the layout is routed and estimated ones with ideal clocks where it is
placed; ``scripts/gap_table.py`` turns them into tables by class. On the
routed 1.2 base at 1.0 GHz they give the same worst path as sign-off's
``slack`` check (``u_scat.h_data[77]``, +35.8 ps), and on the first routed
grade the same worst setup and hold (+13.3 ps, +7.5 ps). The router's own
timer reads some paths into gated registers up to 13 ps worse, so the
flow's summaries serve only to compare runs of the flow with each other.

Each cell gives failing endpoints / worst slack / total negative slack in
ps, for setup at SS in ``func``. ``bist`` gives the same on routed layouts;
``shift`` has no endpoint within 100 ps of failing at setup. The generated
tables with every mode and corner are in ``runs/grade-1100/``.

The gap
-------

Tables ``base.rst`` (``make gap-base``: the routed 1.2 base, built from
8667939 and from this release's commits to the same final DEF, with the
parasitics of its sign-off) and ``first.rst`` (``make gap-grade-first``: the
grade's synthesis at 0.909 ns placed with the 1.0 GHz settings and the 1.2
pins).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Class
     - 1.2 base, routed
     - grade synthesis, placed with 1.0 GHz settings
   * - macro read data to registers
     - none within 100 ps
     - none within 100 ps
   * - into macro inputs (``bist``: BIST muxing)
     - 0 / +35.1 (``bist``)
     - see below
   * - register to register, ``u_regs``
     - 1 / -2.6 / -2.6
     - 12 / -40.4 / -272.4
   * - register to register, ``u_bin``
     - 7 / -30.1 / -78.0
     - 0 / +47.3
   * - register to register, ``u_win``
     - 32 / -37.5 / -466.5
     - 0 / +11.6
   * - register to register, ``u_enc``
     - 165 / -50.5 / -3,531.2
     - 40 / -64.4 / -1,351.1
   * - register to register, ``u_scat``
     - 63 / -55.2 / -1,313.9
     - 0 / +8.9
   * - register to register, ``u_axi``, ``u_mbist``
     - none failing (``u_mbist`` +30.6)
     - none within 100 ps
   * - ``pt_`` inputs
     - none within 100 ps
     - 0 / +40.3
   * - ``bev_ready`` into the skid buffer
     - 37 / -55.1 / -685.6
     - 1 / -24.9 / -24.9
   * - ``bev_`` outputs
     - 0 / +29.7
     - 0 / +74.0
   * - ``s_axi_`` ports
     - none within 100 ps
     - none within 100 ps
   * - other ports (resets, BIST, scan)
     - 0 / +33.0
     - 0 / +29.1
   * - all
     - 305 / -55.2 / -6,077.8
     - 53 / -64.4 / -1,648.4
   * - hold, worst at FF (any mode)
     - +10.1, no miss
     - +8.2, no miss

At placement the flow repairs the functional mode only and buffers the BIST
select's fanout after the clock tree, so the placed grade's ``bist`` column
(2,454 failing macro inputs, worst -1,149.5 ps, all from the select) shows
that stage's state and not a class to close; the routed grade passes
``bist`` with the same figures as ``func``.

``bev_ready`` in the 1.2 base uses 284.7 ps of the 229 ps that the grade
leaves after uncertainty: 2.6 ps from the pin, 47.0 ps in the RVT input
buffer, 140.0 ps in six gates of the skid buffer's read index, a 25.9 ps
hold buffer at the register, 30.3 ps of setup, and a capture clock 38.9 ps
ahead of the reference register from which the budget counts. The same
port into the scatter unit's clock gates meets the gate's 40 ps enable
setup at a clock pin 82 ps ahead of that reference.

The RTL's paths bind in the encoder (``u_enc.g_lane[*].u_lane.acc``,
``u_feature.mean``, ``g_requant.u_requant.product_*``), in the scatter unit's
read of the pool memory register (``u_enc.u_pool_mem2.rdata`` into
``u_scat.h_data``) and its multiplier, and in the window's sum data. Each is
a path of the 1.0 GHz netlist; the grade's own synthesis shortens all but
the encoder's and the register bank's at placement.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Settings
     - Result
   * - first
     - 1.0 GHz settings, placed
     - ``func`` 53 failing, worst -64.4 ps (table above)
   * - try0
     - 1.0 GHz settings, routed, sign-off (stopped in ``drc``)
     - every class met: setup SS +13.3 ps (``bev_ready`` into
       ``u_scat.clockgate$_24/ENA``), encoder +24.5, scatter +32.6; hold FF
       +7.5 ps (``u_scat``); 711 hold buffers, 70,185 cells, SLVT 20.24%.
       Sign-off passed the 23 checks that ended, ``slack``, ``clocks``,
       ``ir``, ``lvs``, ``equiv`` and ``rtl`` among them; it was stopped in
       ``drc`` to free the machine for the release run, so ``drc``,
       ``routing``, ``gatesim``, ``mutants`` and the last checks did not run
       on this layout
   * - a1
     - grade settings: repair margin 20 ps setup, 13 ps hold; placed
     - ``func`` 0 failing: encoder +29.2, scatter +24.7, window +35.5,
       register bank +51.0, ``bev_ready`` +41.7 ps (ideal clocks)
   * - a1
     - the same, routed
     - the flow's own extraction: setup SS +22.6 ps, hold FF +12.3 ps
       (try0 in the same terms: +13.9, +7.9); 1,237 hold buffers (418 on
       scan links), 69,588 cells, cell area 11,113.6 um2, SLVT 19.84%;
       the grade's own checks, views and the LEF comparison passed

try0 shows that the 1.0 GHz settings meet the grade once synthesis runs at
its clock, with ``bev_ready`` into the scatter unit's clock gates left
with 13.3 ps and hold at FF with 7.5 ps, under the 10 ps that the 1.0 GHz
block hands to the top. a1 is the plan's second and fourth steps (the
specification, section Speed grade), judged at placement: the ``func``
misses of the first placement closed there, and it was routed. Its
settings are ``flow/grade_1100.tcl``, and the release run builds them.

No class missed after routing, so no ECO stage ran on the grade's routed
database and ``tb/pending`` holds no row.

After the last run
------------------

Table ``final.rst`` (``make gap-grade-final``: the grade's routed layout of
the release run signoff-7, final DEF ``868b627a...``, the same as a1's, with
its sign-off's parasitics), against the 1.2 base at the grade's
constraints. No endpoint fails in any mode or corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class (setup at SS, ``func``)
     - 1.2 base at 0.909 ns
     - grade, try0
     - grade, signoff-7
   * - macro read data to registers
     - none within 100 ps
     - none within 100 ps
     - none within 100 ps
   * - into macro inputs
     - +35.1 (``bist``)
     - none within 100 ps
     - none within 100 ps
   * - register to register, ``u_regs``
     - 1 / -2.6 / -2.6
     - +65.3
     - +63.0
   * - register to register, ``u_bin``
     - 7 / -30.1 / -78.0
     - +78.8
     - +71.6
   * - register to register, ``u_win``
     - 32 / -37.5 / -466.5
     - +54.8
     - +57.2
   * - register to register, ``u_enc``
     - 165 / -50.5 / -3,531.2
     - +24.5
     - +32.2
   * - register to register, ``u_scat``
     - 63 / -55.2 / -1,313.9
     - +32.6
     - +45.7
   * - ``bev_ready`` into the skid buffer and clock gates
     - 37 / -55.1 / -685.6
     - +13.3
     - +28.3
   * - ``bev_`` outputs
     - +29.7
     - +90.9
     - +75.3
   * - ``pt_`` inputs
     - none within 100 ps
     - +96.4
     - none within 100 ps
   * - other ports
     - +33.0
     - +49.0
     - +56.0
   * - worst hold at FF (any mode)
     - +10.1
     - +7.5 (``u_scat``)
     - +11.7 (``bev_ready``, ``u_enc``, ``u_scat``)

The grade's settings gained 15.0 ps on ``bev_ready`` (its tightest class,
still the worst path), 7.7 ps on the encoder, 13.1 ps on the scatter unit,
and 4.2 ps of hold at FF, against try0.

Release 1.2 base and ECO: the order of the worst paths
------------------------------------------------------

In signoff-6 the base's worst setup path was the pool memory register into
``u_scat.h_data`` (+35.8 ps) and the ECO's was ``bev_ready`` (+35.4 ps),
although the ECO rewired only register-bank and BIST nets. Timed in the
same way (OpenROAD, sign-off's parasitics of each layout, ``func`` at SS):

.. list-table::
   :header-rows: 1

   * - Path
     - base
     - ECO
   * - ``u_enc.u_pool_mem2.rdata[34]`` to ``u_scat.h_data[77]``
     - +35.77 ps
     - +35.77 ps
   * - ``bev_ready`` to ``u_scat.u_out.read_index``
     - +35.87 ps
     - +35.41 ps
   * - mean ``clk`` arrival at the registers (SS)
     - 291.32 ps
     - 291.36 ps
   * - reference register of the ``clk`` port budgets
     - ``u_regs.g_bank[0].u_bank.g_ring_edge[43].u_word.q_n[8]``
     - ``u_regs.g_bank[1].u_bank.g_ring_edge[17].u_word.q_n[8]``
   * - its clock arrival, early : late
     - 270.68 : 311.97 ps
     - 270.27 : 312.45 ps

The register-to-register path does not change. A port path counts from the
register whose clock arrives nearest the mean of all registers
(``at_mean_arrival``, midway between early and late), and that choice moves
with any change in the clock tree's wiring or loads. The ECO's reroute of 23
nets moved the mean by 0.04 ps, and a different register became the
nearest. Its late arrival is 0.48 ps later, so every ``clk`` input budget
starts 0.48 ps later, and ``bev_ready``, 0.10 ps ahead of the memory path in
the base, fell 0.36 ps behind it in the ECO. The two slacks match
sign-off's of signoff-6 (+35.8 ps and +35.4 ps).
