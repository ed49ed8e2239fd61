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
   * - ``make eco-src``, ``eco-xcheck``, ``eco-sim``, ``eco-bist-start``
     - the patches in ``eco/`` applied in name order to a copy of the RTL and
       testbench in ``build/eco/src/``, and the four-state check, the
       testbench runs and the BIST start case on it
   * - ``make eco-bist-start-prior``
     - the BIST start case on the copy before the last patch, which passes
       only when the case fails there
   * - ``make eco-points``
     - the registers that the patches change, as the points that the
       equivalence proof leaves open (``build/eco/points/``)
   * - ``make eco``, ``eco-gds``
     - synthesis of the patched copy, its cones mapped onto spare cells of
       the base layout (``build/eco/cone/cone.rpt``), the metal-only ECO on
       the routed database and its GDS in ``build/eco/final/``.
       ``ECO_MODE=place`` places new cells instead, for a fix with no spare
       within reach.
   * - ``make views``
     - the hand-off views of the ECO's layout in ``build/views/`` (GDS, LEF,
       Liberty at SS and FF, netlist, SPEF at SS and FF, SDC for each mode),
       each read back once. ``VIEWS_BUILD=build/flow`` takes the base's.
   * - ``make grade-src``, ``grade-place``, ``grade-gds`` (any stage as
       ``grade-STAGE``)
     - the 1.1 GHz grade: the grade's source in ``build/vox-1100/src/``
       (the ECO's patched copy with ``grade/*.patch`` applied in name
       order, and a design description with the grade's clocks), and its
       synthesis and layout at 0.909 ns in ``build/vox-1100/`` with the
       base's pins
   * - ``make grade-lec``, ``grade-xcheck``, ``grade-bist-start``
     - equivalence of the grade's placed netlist with its source, and the
       four-state check and the BIST start case on that source
   * - ``make signoff-1100``, ``grade-own-checks``, ``grade-views``
     - the grade's sign-off, its own checks (as ``own-checks``, with the
       BIST acceptance run on its source and its final netlist at
       0.909 ns, the gate check on both and its failing case, and the
       floorplan check), and its views with the comparison of its LEF
       against the 1.0 GHz LEF
   * - ``make gate-check``, with ``GATE_NETLIST=build/vox-1100/flow/final/vox.v``;
       ``make gate-check-bad``
     - each macro's clock edges against its request cycles in the bench's
       workload and BIST runs, on the grade's RTL or a netlist; the same
       with one gate's enable tied high, which must fail on that macro
   * - ``make power-groups``, ``bist-power``, ``power-eco``, ``power-grade``
     - a sign-off run's workload power by group with each macro's request
       rate, and the BIST run's power of a final netlist with the step at
       BIST start, for the ECO and for the grade (``build/power/``)
   * - ``make macro-gates``
     - each macro's clock gate on the grade's routed layout at SS: distance
       from the macro's clock pin, clock advance and enable slack
   * - ``make gap-base``, ``gap-grade-first``, ``gap-grade-final``
     - tables of the endpoints near failing at the grade's constraints, by
       class: the routed 1.0 GHz base, the grade's synthesis placed with
       the 1.0 GHz settings, the grade's routed layout
   * - ``make signoff``
     - the base to GDS and its sign-off, then the ECO to GDS and its
       sign-off beside the project's own checks on the ECO's layout
       (``make own-checks``), the ECO's power by group and BIST power,
       then the views. After them come the grade to GDS, its sign-off
       beside its own checks, its power by group and BIST power, the table
       of its macro clock gates, its views, and the three tables by class.
       Every sign-off runs with ``--record``.

The test command
~~~~~~~~~~~~~~~~

``make test`` runs the model's own tests and the function checks of
sign-off (lock, design, bench, coverage, mutants), then the four-state
reset check. On the ECO's patched copy it runs the configuration's lock,
design and bench checks, the extended four-state check and the BIST start
case, and the same case is seen to fail on the copy before the last patch.
It then runs the flow through placement with equivalence of the placed
netlist, early sign-off of the placed layout, the floorplan check with the
spare plan, the utilization, pin and SLVT checks, and scan stitching with
its balance check. For the 1.1 GHz grade it runs the lock, design and bench
checks (the testbench at 0.909 ns), the grade's placement with its early
sign-off and the equivalence of its placed netlist, the four-state check
and the BIST start case on the grade's source, and the gate check on its
RTL with its failing case.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The whole release is rebuilt and checked in a clean checkout of its
release commit with an empty ``build/``::

    git checkout b4cccb9
    make signoff

This builds the base to GDS and signs it off, then builds the ECO to GDS
and signs it off beside the project's own checks on the ECO's layout. These
checks (``make own-checks``) are the extended four-state reset check, the
BIST start case on the patched copy and its failure on the 1.1 RTL, the
scan shift simulation and chain check, the BIST acceptance run on the
patched RTL and on the ECO's netlist, and the SLVT, utilization and pin
checks. The views go into ``build/views/`` with their read-back. It then
builds the 1.1 GHz grade to GDS and signs it off beside its own checks
(``make grade-own-checks``), writes the grade's views into
``build/vox-1100/views/`` with their read-back and the LEF comparison, and
writes the tables by class.

The grade's layout alone is rebuilt in a clean checkout with::

    git checkout b4cccb9
    make grade-gds

The release run built it at 33b536e. The commits from there to b4cccb9
change only documents, pictures, run records and the comment that heads the
generated tables by class, so the flow is identical. ``make grade-gds`` first
makes the patched copy and the 1.0 GHz base through its final DEF, because
the grade takes its pins from that DEF. The grade's GDS is then written to
``build/vox-1100/flow/final/vox.gds``, and its final DEF
(``build/vox-1100/flow/final/vox.def``) should match the SHA-256
``868b627a...`` that the release run recorded. ``make signoff-1100``,
``make grade-own-checks`` and ``make grade-views`` then check it as the
release run did.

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
