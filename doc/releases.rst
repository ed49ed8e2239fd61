Builds and releases
===================

Every result of the block is built by make from a checkout of the
repository and the installed tools, into ``build/``. Each stage reruns only when the content of
its inputs changes.

Builds
------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make model``
     - regenerates the testbench cases in ``tests/cases/`` from the reference model
   * - ``make sim``
     - runs every testbench run on the RTL
   * - ``make synth``, ``floorplan``, ``pdn``, ``place``
     - synthesis and layout through placement in ``build/flow/``
   * - ``make scan``, ``cts``, ``route``, ``final``, ``gds``
     - scan chains, clock trees with the chains stitched again in tree
       order, routing, fill and the merged GDS
   * - ``make lec``
     - equivalence of the placed netlist with the RTL
   * - ``make bist-accept``, with ``BIST_NETLIST=build/flow/final/vox.v``
     - the BIST acceptance run on the RTL, or on the final netlist
   * - ``make fold-lec``
     - the fold of release 2.0: the 1.4 grade's source rebuilt from commit
       9240f8f and its patches, and its synthesized netlist proved equal to
       that of ``rtl/`` (run record ``runs/fold.rst``); it holds only for
       the commit that folded the patches, dcce8b2
   * - ``make hold``, ``make hold-causes``
     - hold repair on the routed layout's extracted wires (``build/flow/hold/``),
       and each hold buffer of a routed layout by class and by cause
       (``HOLD_CAUSES_FLOW`` names the flow folder)
   * - ``make xcheck``, ``bist-start``, ``bist-group``, ``bist-mutants``
     - the extended four-state reset check in eleven reset orders, the BIST
       start bench, the BIST group bench, and 23 mutants of the grouping,
       each of which must be killed, all on ``rtl/``
   * - ``make eco``, ``eco-gds``
     - the ECO stage: the patches in ``eco/`` applied in name order to a
       copy of the RTL, the registers they change found by proof, their
       cones mapped onto spare cells of a routed base (``ECO_BASE``, a flow
       folder, with ``ECO_BASE_GRADE`` for the grade), the edit on the
       routed database and its GDS in ``build/eco/``. With no patch in
       ``eco/`` each target does nothing.
   * - ``make views``, ``make lef-compare``
     - the hand-off views of the 1.0 GHz layout in ``build/views/`` (GDS,
       LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC for each
       mode), each read back once; ``VIEWS_BUILD`` and ``VIEWS_DIR`` take
       another layout. ``lef-compare`` compares a LEF (``LEF_COMPARE``)
       with release 1.4's 1.0 GHz LEF in ``flow/reference/``.
   * - ``make grade-place``, ``grade-gds`` (any stage as ``grade-STAGE``)
     - the 1.1 GHz grade: ``rtl/`` synthesized and laid out at 0.909 ns in
       ``build/vox-1100/``, with a design description that differs from
       ``design.json`` only in its clock periods
   * - ``make grade-lec``
     - equivalence of the grade's placed netlist with ``rtl/``
   * - ``make compact-place``, ``compact-gds`` (any stage as ``compact-STAGE``)
     - the compact derivative ``vox-compact``: the 1.0 GHz block's
       synthesized netlist (make copies it, never synthesizes it again) laid
       out in ``build/vox-compact/`` with ``flow/compact.tcl`` over the
       common settings
   * - ``make channels``, ``channels-plan``
     - area, cell density and global-route demand by macro-row opening of a
       layout (``CHANNELS_DEF``), and the expected table for candidate
       opening widths
   * - ``make lef-compare-compact``
     - the derivative's LEF against release 1.4's: names, edges, layers,
       order and shapes equal, west pins in place, east pins at their
       heights, and the north and south pins moved by one offset on the
       0.192 um grid
   * - ``make clock-power``, ``make hold-offset``
     - a sign-off run's clock network power by part (tree, register gates
       and the buffers behind them, macro gates and branches, register
       clock pins), and hold at FF per endpoint from the hold stage's view
       to sign-off's, with the offset split by its causes
   * - ``make tree-trial``
     - the clock tree stage's tree alone on a scan stage's database
       (``TREE_TRIAL_DB``) at a skew limit of choice (``TREE_TRIAL_SKEW``),
       counted by part; it writes no database
   * - ``make own-checks``, ``own-checks-base``, ``own-checks-grade``, ``own-checks-compact``
     - the project's own checks of a grade: the four-state check, the BIST
       start and group benches, scan shift through every chain, the BIST
       acceptance on the RTL and the final netlist at the grade's period,
       the gate check on both with its two failing cases, and the chain,
       SLVT, utilization, pin and floorplan checks
   * - ``make gate-check``, ``gate-check-bad``, ``gate-check-bad-test``
     - each macro's clock edges in the workload, BIST and scan shift runs,
       on the RTL or a netlist (``GATE_NETLIST``) at ``GATE_PERIOD``; the
       same with one enable tied high, or one test enable tied low, which
       must fail on that macro alone
   * - ``make power-groups``, ``bist-power``, ``bist-ir``
     - a sign-off run's workload power by group with each macro's request
       rate, the BIST run's power of a final netlist with the step at BIST
       start, and the static drop of the BIST run beside the workload's
       (``build/power/``)
   * - ``make macro-gates``
     - each macro's clock gate on a routed layout at SS: distance from the
       macro's clock pin, clock advance and enable slack
   * - ``make tables``
     - endpoints near failing by class, every mode at SS and FF, on the
       three routed layouts with their sign-off's parasitics, the paths
       between the clock domains and the clock arrival of each (``make
       crossings-LEVEL``, with the report's failing case), and the hold
       buffers of each by class and cause
   * - ``make signoff``
     - the three levels to GDS, the 1.0 GHz sign-off beside the own checks
       of the 1.0 GHz and grade layouts, the grade's sign-off beside the
       1.0 GHz block's power tables, BIST power and drop, gate table, views
       and LEF comparison and the derivative's own checks, the derivative's
       sign-off beside the same for the grade, then the same for the
       derivative with its clock power and hold offset, and the tables of
       all three. The sign-offs run one at a time, each with ``--record``.

The test command
~~~~~~~~~~~~~~~~

``make test`` runs the model's own tests and the function checks of
sign-off (lock, design, bench, coverage, mutants), the four-state reset
check, the BIST start bench and the grouping's mutants (with the group
bench), and the ECO stage with an empty ``eco/``. It then runs the flow
through placement with equivalence of the placed netlist, early sign-off of
the placed layout, the floorplan check with the spare plan, the
utilization, pin and SLVT checks, and scan stitching with its balance
check. For the 1.1 GHz grade it runs the lock, design and bench checks (the
testbench at 0.909 ns), the grade's placement with its early sign-off and
the equivalence of its placed netlist. Then come the gate check on the RTL
and its two failing cases. Last, it places the compact derivative from the
1.0 GHz netlist and runs its floorplan, utilization and pin checks with its
own settings, each level's floorplan check on the other level's placed
layout, which must fail, and the derivative's LEF comparison on a
synthetic variant of release 1.4's LEF, which must pass, and on a pin
moved along the west edge and an offset off the grid, which must fail.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The locked limits move with the current release: from release 2.0 the
``vox`` limits carry a 105.0 mW goal that release 1.4's 1.0 GHz block
(149.0 mW) does not meet, and its configurations, ``vox-eco`` among them,
fail the lock check against today's lock. A rebuild of 1.4 is therefore
judged by its final DEFs, not by a new sign-off. In a clean checkout of the
release commit with an empty ``build/``::

    git checkout 9240f8f
    make gds eco-gds grade-gds
    sha256sum build/flow/final/vox.def build/eco/final/vox.def build/vox-1100/flow/final/vox.def

The three digests must equal those of the release run signoff-8:
``fd0799df...`` for the base, ``c4525778...`` for the ECO and
``3621c478...`` for the grade (``runs/signoff-8.rst``). Every layout stage
runs at the flow's fixed thread count, so a rebuild repeats the release's
layouts exactly. Release 1.3 is rebuilt the same way from b4cccb9
(``868b627a...`` for its grade).

Rebuilding release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds the derivative's limits to the lock, so release 2.0's
commit fails the lock check against today's lock, as 1.4's does. A rebuild
of 2.0 is judged by its final DEFs. In a clean checkout of the release
commit with an empty ``build/``::

    git checkout 03b4d3c
    make gds grade-gds
    sha256sum build/flow/final/vox.def build/vox-1100/flow/final/vox.def

The two digests must equal those of the release run signoff-9:
``0d6226eb...`` for ``vox`` and ``2291a677...`` for ``vox-1100``
(``runs/signoff-9.rst``). Release 2.1 changes no flow code that either
layout runs through, so ``make gds grade-gds`` on release 2.1 gives the same
two DEFs, as its release run signoff-10 showed.

Releases
--------

Main carries no release tags, so each release is named by its commit.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 5d3cc8f. Its layout, views and figures are those of
the release run signoff-4, built from a clean checkout of commit 4441657.
The commits after it up to 5d3cc8f change only the documents, the run
records and the header comment of one read-back script.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 0249d57, which records the release run signoff-5 on
commit 4d8bb7b. The commits between the two change only documents and run
records.
Against 1.0 it changes:

- the reset count of the register block, by the ECO
  ``eco/reset_thermometer.patch`` on the routed 1.0 database (six gates
  added, eight removed, nothing else moved), with its own sign-off
  configuration. From any known state the block behaves exactly as before.
  From an unknown start it now answers every access after the resets, in
  any order of release (run record eco-1, ``runs/eco-1.rst``).
- the constraints of the ``shift`` and ``bist`` modes, which leave
  ``scan_en`` and the BIST select free, so sign-off times both changes. The
  base layout rebuilt from them is the 1.0 layout, with the same final DEF.
- the views, which now come from the ECO's database. Pins, outline and
  power hookup are those of 1.0 (Integration notes, section Release 1.1).

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit 8667939, which records the release run signoff-6 on
commit 939433e. The commits between the two change only documents and run
records.
Against 1.1 it changes:

- the base layout, rebuilt from the frozen RTL through the whole flow with
  703 spare cells in 37 clusters beside the control logic (the
  specification, section Spare cells). Pins, outline, power grid and the
  constraints are those of 1.1.
- the ECO, now metal-only and on the new base. The registers that the
  patches change are found by the equivalence proof, and their cones are
  wired onto 7 spare gates, with no cell added, removed or moved. It carries
  ``eco/reset_thermometer.patch`` of 1.1 and ``eco/start_pin_reset.patch``,
  which stops a rise of ``bist_start`` at the last edge of ``rst_n`` from
  starting BIST after the reset (Design review, R16). The BIST start case
  tests that fix (run record eco-2, ``runs/eco-2.rst``).
- the documents. The interface specification now gives the BIST start
  behaviour, ``BIST_CYCLES`` as the RTL counts them, and the loss of a point
  taken at the first edge of ``rst_n`` (R17).
- the views, again from the ECO's database. Pins, outline, LEF and power
  hookup are those of 1.1 (Integration notes, section Release 1.2).

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit b4cccb9, which records the release run signoff-7 on
commit 33b536e. The commits between the two change only documents, pictures,
run records and the comment that heads the generated tables by class. The
1.0 GHz block, its base and its metal-only ECO, are those of
1.2. Against 1.2 it adds:

- the 1.1 GHz grade ``vox-1100``: the patched RTL of 1.2 synthesized and
  laid out afresh at 0.909 ns, with every pin at its exact 1.2 position, the
  1.0 GHz outline and power hookup, its own sign-off configuration with the
  locked limits, its own checks, views and a LEF equal to the 1.0 GHz LEF
  (Integration notes, section Speed grade 1.1 GHz). The tables of endpoints
  by class that set its plan are in the run record of the grade's closure
  (``runs/grade-1100.rst``).
- constraints whose clock and port figures come from one file for both
  grades (``constraints/vox_grades.sdc``). The 1.0 GHz base rebuilt from
  them is the 1.2 base, with the same final DEF.
- a BIST acceptance bench whose clock period is a plusarg, so that it runs
  at 0.909 ns on the grade's netlist.

Release 2.1
~~~~~~~~~~~

Release 2.1 records the release run signoff-10 on commit 376b46e
(``runs/signoff-10.rst``): 261 minutes for all three levels, with at most
22.7 GB of the machine's 47 GB in use (52% free). The commits after it add
the tree trial (``make tree-trial``, which changes no layout), the run's
record and tables, and documents. Release 2.0's two levels are unchanged:
the release run rebuilt their final DEFs exactly and signed them off with
the same figures. Against 2.0 it adds:

- the compact derivative ``vox-compact``: the 1.0 GHz block's synthesized
  netlist, shared by make, in a die of 306.60 x 193.86 um (59,437 um2, a
  fifth under ``vox``'s), with the centre gap and the north and south pins
  43.776 um west, the M8 and M9 mesh at half pitch, hold margins of 17 and
  15 ps set from the measured offset, and macro taps within 120 um. It
  signs off at setup +37.1 ps at SS, hold +14.1 ps at FF and 98.0 mW, with
  drops of 0.89% and 0.65% at most, every macro clock 62.5 to 106.8 ps
  ahead and no hold buffer at a macro input (the specification, section
  Compact derivative; closure record ``runs/compact.rst``; tables in
  ``runs/release-2.1/``).
- settings of a level's outline (core width, macro openings, the pins'
  shift), which the floorplan, utilization and pin checks read, each seen
  to fail on the other level's figures; the derivative's LEF rule and its
  two failing cases.
- the project's measurements: the channel plan by opening (``make
  channels``), the clock network's power by part (``make clock-power``),
  the hold offset between the hold stage and sign-off (``make
  hold-offset``), and the tree trial, which traces 2.0's doubled clock
  tree to the builder meeting its skew limit on 2.0's placement.
- the check that ``vox`` and ``vox-1100`` rebuild to release 2.0's final
  DEFs, with its failing case, in ``make signoff``; a third level in ``make
  signoff``, CI and ``make test``.
- the documents: the specification's revision 2.1, the integration notes'
  section on the derivative, the views, design review rows C1 to C4, the
  test plan, and a README with a third column.

Release 2.0
~~~~~~~~~~~

Release 2.0 records the release run signoff-9 on commit 03b4d3c
(``runs/signoff-9.rst``): 177 minutes, with at most 22.6 GB of the
machine's 47 GB in use (52% free). The commits after it change only
documents, pictures and run records. It is a new revision of every layer
of both grades:

- one source: the ECO's two patches and the grade's macro clock gates
  folded into ``rtl/`` (dcce8b2, shown exact by ``make fold-lec``,
  ``runs/fold.rst``), and BIST in two groups of ten macros (8029ff7, the
  RTL's freeze), 5,126 cycles. Make applies no patch.
- both grades laid out afresh from it, with release 1.4's pins from a
  committed DEF of its die and pins, the macro gates at their pins, the
  macro branches started at their taps, and hold repaired on the routed
  layout's extracted wires in a stage of its own (closure record
  ``runs/release-2.0.rst``). The 1.0 GHz block draws 99.3 mW (1.4:
  149.0 mW) within its new 105.0 mW goal, and the grade 108.6 mW; the
  hold buffers fell from 749 to 293 and from 927 to 272.
- the configurations: ``vox`` and ``vox-1100``; ``vox-eco`` retired with
  the base that it patched, and the ECO stage takes its base as a variable.
- the project's checks: the gate check's BIST windows and scan shift run
  with the test enable's failing case, the BIST group bench and the
  grouping's mutants, the BIST run's static drop, hold buffers by cause,
  and each LEF against release 1.4's.
- the documents: the specification's sections Release 2.0 and Power, the
  interface's BIST section, the integration notes' Release 2.0 section,
  design review rows T1 to T5, the test plan, and a README of half its
  length.

Release 1.4
~~~~~~~~~~~

Release 1.4 records the release run signoff-8 on commit 9240f8f
(``runs/signoff-8.rst``): 249 minutes, with at most 24.6 GB of the
machine's 47 GB in use (47.9% free). The commits after it change only
documents and run records, so the layouts and their checks are those of
9240f8f. The 1.0 GHz block, its base and its metal-only ECO, is
that of 1.2, with the same final DEFs. Against 1.3 it changes:

- the 1.1 GHz grade's source: the ECO's patched copy with
  ``grade/macro_clock_gate.patch``, which puts one clock gate in each SRAM
  wrapper, enabled by the macro's chip enable after the BIST mux and by
  ``scan_en`` in shift. The read data register and the BIST compare stay
  on the free clock, and the function, BIST and scan are unchanged.
- the grade's layout: each gate held at its macro's clock pin through
  placement, in the kit's strongest size, inside the macro's early branch
  of the clock tree; the scan links' own hold margin of 10 ps; and
  ``scan_en``'s setup left to shift mode in the grade's flow. The grade
  draws 108.4 mW on the workload run (1.3: 164.6 mW), within the 149.0 mW
  goal of its locked limits, with 927 hold buffers (1.3: 1,237). Its pins,
  outline, LEF and power hookup are unchanged (Integration notes, section
  Speed grade 1.1 GHz with gated macro clocks).
- the project's checks: the gate check on the grade's RTL and final
  netlist, power by group and the BIST run's power of the ECO and of the
  grade, equivalence of the grade's placed netlist in CI, and a scan check
  that follows clock inverters (run record of the grade's power,
  ``runs/grade-1100-power.rst``).
- the documents: the specification's section Power of the grade, the
  integration notes' Power section with each configuration's power and IR
  and the BIST peak, design review rows P1 and P2, and a shorter README
  whose build table and release history moved here.
