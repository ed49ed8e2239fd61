Clock network power of release 2.0 (clock-power-2.0)
====================================================

Release 2.0's 1.0 GHz block draws 9.89 mW in its clock network on the
workload run, where release 1.4's 1.0 GHz ECO drew 7.96 mW (``make
power-groups``). We split that group by part with ``make clock-power``
(``scripts/clock_power.py`` and the timer session ``flow/clock_power.tcl``)
on three sign-off folders: release 2.0's 1.0 GHz layout and its 1.1 GHz
grade, both from the release run signoff-9 of commit 03b4d3c, and release
1.4's 1.0 GHz ECO from the release run signoff-8 of commit 9240f8f. That
last folder is still on the build machine. Its report lists the ECO's final
DEF ``c4525778...`` among its inputs and gives 7.9638 mW of clock power,
the figure of ``runs/grade-1100-power/workload-eco.rst``.

::

    make clock-power CLOCK_POWER_SIGNOFF_DIR=<sign-off folder> \
        CLOCK_POWER_DEF=<final DEF> CLOCK_POWER_OUTPUT=<file>.rst

A clock cell is one that drives a clock in sign-off's power mode, as in
``power-groups``. Cells whose clock reaches macro clock pins alone form the
macro branches (the ``ICGx8DC`` gates and the ``_clk_buf`` and
``_clk_feed`` buffers). The other buffers are the tree, split into those
ahead of the register clock gates, which switch on every cycle, and those
behind the 1,964 ``ICGx1`` gates from synthesis. Power is sign-off's own
per-instance figure. Each part owns the nets that its cells drive, with
the extracted TT wire capacitance and the Liberty pin capacitance of their
loads. In every run the parts add up to sign-off's ``clock_power_mw``
within 0.01 mW, and each part's switching power equals 0.5 C V\ :sup:`2`
times its nets' annotated activity within 2%.

Split by part
-------------

Total power per part in mW, with the cells and the switched capacitance
(wire and pins, pF) of the nets each part drives.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.4, 1.0 GHz ECO
     - 2.0, 1.0 GHz
     - 2.0, 1.1 GHz grade
   * - Tree ahead of the gates, ``clk``
     - 5.196 (311 cells, 7.23 pF)
     - 6.821 (625, 7.67 pF)
     - 6.299 (419, 7.37 pF)
   * - Tree, ``axi_clk``
     - 0.051 (14, 0.11 pF)
     - 0.144 (38, 0.14 pF)
     - 0.130 (31, 0.14 pF)
   * - Buffers behind register clock gates
     - 0.433 (639, 4.46 pF)
     - 1.164 (1,364, 6.90 pF)
     - 1.582 (2,094, 9.85 pF)
   * - Register clock gates (``ICGx1``)
     - 1.711 (1,964, 5.45 pF)
     - 1.296 (1,964, 3.92 pF)
     - 1.570 (1,964, 3.10 pF)
   * - Macro clock gates (``ICGx8DC``)
     - none
     - 0.039 (20, 0.51 pF)
     - 0.043 (20, 0.51 pF)
   * - Macro branch buffers
     - 0.573 (31, 0.66 pF)
     - 0.424 (31, 0.34 pF)
     - 0.481 (31, 0.35 pF)
   * - Clock network
     - 7.964 (2,959, 17.91 pF)
     - 9.888 (4,042, 19.48 pF)
     - 10.105 (4,559, 21.32 pF)
   * - Register clock pins (estimate, in the registers' group)
     - 2.425
     - 2.458
     - 2.703

The ungated tree's nets switch on every cycle, so their switching power is
C V\ :sup:`2` f: 7.67 pF at 0.70 V and 1.0 GHz gives 3.76 mW in 2.0. The
nets behind the gates switch in 4% to 7% of the cycles. The internal and
switching power of the ``clk`` tree ahead of the gates, from the three
reports:

.. list-table::
   :header-rows: 1

   * - ``clk`` tree ahead of the gates
     - 1.4, 1.0 GHz ECO
     - 2.0, 1.0 GHz
   * - Cells (BUFx8, BUFx12, BUFx4)
     - 311 (186, 87, 38)
     - 625 (455, 78, 92)
   * - Internal power
     - 1.647 mW
     - 3.050 mW
   * - Switching power
     - 3.541 mW
     - 3.756 mW
   * - Wire and pin capacitance
     - 1.75 and 5.47 pF
     - 1.97 and 5.69 pF

Cause
-----

The extra 1.92 mW comes from the size of the tree, not from the macro
gates. The ungated ``clk`` tree has twice the cells of 1.4's (625 against
311) and adds 1.63 mW, of which 1.40 mW is the buffers' own internal
power. Its switched capacitance rose by only 0.44 pF (6%), worth 0.22 mW.
The buffers behind the register gates grew from 639 to 1,364 and add
0.73 mW, and the ``axi_clk`` tree adds 0.09 mW. Against that, the register
gates lose 0.42 mW, since the new buffers behind them take over part of
their load (5.45 to 3.92 pF). The macro branches fell by 0.11 mW: each
macro's 25 fF pin now sits on a gated net, and the 20 ``ICGx8DC`` gates
draw 0.04 mW. The tree stage's log shows the same growth: 1,980 clock
buffers created for ``clk`` against 941 in 1.4, with 1,812 leaf buffers
against 884 and a path depth of 8 to 11 levels against 7 to 8. The tree
settings and the tree builder's call in ``flow/cts.tcl`` are the same in
both releases, so the change follows the builder's own choice on 2.0's
placement. In its 2.0 log the builder reports that it judged the tree deep
and joined distant cells in twos to fours. The section Why the tree doubled
traces that choice to the skew limit.

The registers' clock pins are not part of the 9.89 mW. With every other
pin held still, the registers' internal power is 2.46 mW in 2.0 against
2.43 mW in 1.4, so the register count and cells did not move the figure.

Why the tree doubled
--------------------

``make tree-trial`` (``flow/tree_trial.tcl``) builds the tree stage's tree
alone on a scan stage's database, with the flow's tree settings and a skew
limit of choice, takes the macros' clock entries off as the tree stage
does, writes nothing back, and counts the ``clk`` buffers ahead of the
register gates and behind them. It also gives the registers' clock arrival
at SS on the placement's wire estimate. The trials ran on 2026-12-25 with
the flow's 8 threads, on release 2.0's scan database (the current flow,
which rebuilds 2.0's final DEF exactly), on release 1.4's (the rebuild of
1.4 at 9240f8f, ``runs/rebuild-1.4.rst``, whose tree settings equal 2.0's)
and on the derivative's (commit 376b46e). At the flow's limit of 15 ps each
trial gave the tree stage's own count, 1,980 and 941 buffers::

    make tree-trial [TREE_TRIAL_DB=<scan database>] [TREE_TRIAL_SKEW=60]

.. list-table::
   :header-rows: 1

   * - Placement, skew limit
     - Buffers ahead of the gates
     - Buffers behind the gates (gates with one or more)
     - Register arrival at SS, spread
   * - 2.0, 15 ps (the flow's)
     - 625
     - 1,355 (1,211)
     - 327.8 to 343.2 ps, 15.4 ps
   * - 2.0, 60 ps
     - 416
     - 622 (503)
     - 261.6 to 289.1 ps, 27.5 ps
   * - 1.4, 15 ps (the flow's)
     - 311
     - 630 (522)
     - 303.1 to 323.4 ps, 20.3 ps
   * - 1.4, 60 ps
     - 346
     - 631 (522)
     - 294.7 to 324.0 ps, 29.3 ps
   * - ``vox-compact``, 15 ps (the flow's)
     - 548
     - 649 (498)
     - 300.0 to 319.5 ps, 19.5 ps

On 2.0's placement the builder met the 15 ps limit, and it did so by a
buffer behind 1,211 of the 1,955 register gates on ``clk`` (about 700 more
than on the other placements) and two or three more levels ahead of them:
its registers' mean arrival is 337.6 ps, against 278.1 ps with the 60 ps
limit. With a limit of
60 ps the same placement gets a tree of 1.4's size (1,038 buffers) and a
spread of 27.5 ps. On 1.4's placement and on the derivative's, the builder
stopped near 20 ps at the 15 ps limit, with about 630 to 650 buffers behind
the gates. 2.0's extra tree is therefore the price of reaching the skew
limit, paid only where the builder found a way to reach it. It bought
nothing at sign-off: routing and hold repair leave 2.0's ``vox`` at 39 ps
of skew, the same as 1.4's (release runs signoff-9 and signoff-8). Why the
builder reached the limit on 2.0's placement and not on the others is its
own choice and was not traced further.

Release 2.0's layouts stay as they are. A later layout that wants 1.4's
tree would give the builder a limit it stops at; the derivative's tree is
already near 1.4's in its gated part.

Judging the derivative's tree
-----------------------------

The derivative has 2.0's RTL, gates and sinks, so its split should be read
row by row against 2.0's 1.0 GHz column. The register gates (1,964, from
synthesis) and the macro branches (about 0.46 mW) should stay as they are.
The tree rows are where 2.0 lost power. 1.4's tree shows what the builder
reached on nearly the same sinks: 311 cells and 5.2 mW ahead of the gates
and 639 cells and 0.43 mW behind them. A derivative tree nearer those
counts would recover most of the 1.9 mW. A smaller outline shortens the
wires, but wire is only 2.0 pF of the ungated tree's 7.7 pF, so the cell
count matters more than the area. The derivative should be judged by its
tree's cell count and internal power, not only by its capacitance.

Checks and what was not checked
-------------------------------

``make clock-power-bad`` takes the 20 ``_clk_buf`` rows out of a copy of
sign-off's instance table and passes only when the script fails on them::

    clock_power: .../bad/power/instances.tsv: no power for 20 clock cells, first u_bin_u_az_mem_u_macro_clk_buf
    clock-power-bad: PASS, the script fails on the missing macro branch buffers

The script also failed, as it should, when given the 1.1 GHz grade's DEF
with the 1.0 GHz sign-off folder and on a cut-off net table. Its first run
stopped on an unreadable line of its own session output, which was fixed
before the figures above.

The register clock-pin figures are an estimate of the timer on sign-off's
netlist, parasitics and activity, since sign-off's table gives one total
per instance. The macros' own clock-pin power is in the macros' group and
is not split here. The bad-input target was run on the 1.0 GHz folder
only, and release 1.4's base layout was not run, since its clock power
(7.9637 mW) equals the ECO's to 0.1 uW. The tree trials count cells on
the placement's wire estimate only; no trial was routed or signed off.
