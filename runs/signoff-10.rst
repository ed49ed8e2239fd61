Release run (signoff-10)
========================

``make signoff`` ran once from a clean checkout of commit 376b46e with an
empty ``build/``: all three levels to GDS (``vox``, ``vox-1100`` and
``vox-compact``, the last from ``vox``'s synthesized netlist), the check
that ``vox`` and ``vox-1100`` rebuild to their release 2.0 DEFs with its
failing case, the three sign-offs one after another with the own checks,
power by group, BIST power, BIST-run drop, macro gate table, views and LEF
comparison of each level beside them, the derivative's hold offset, and
the tables by class and the hold buffers by cause of all three layouts.
Every sign-off ran with ``--record`` at six jobs. The run took
261 minutes (15,706 s) on 15 cores and ended without an error from make
(the wrapper that started it did not save the exit status; make reports a
failed step, and its log reports none). The memory in use on the
machine peaked at 22.7 GB of its 47 GB (sampled every 10 s) at minute
176, which leaves 52% free; the run's own processes peaked at 21.7 GB. Between minutes 50 and 66 the machine also
ran the tree trials of the clock power record (fourteen runs of the tree
builder of about 7 s each at eight threads, and short reads of the
databases; run record of release 2.0's clock power, section Why the tree
doubled).

Lines of the run's log, the goals condensed from sign-off's reports::

    sha256sum --check --strict flow/reference/release-2.0.sha256
    build/flow/final/vox.def: OK
    build/vox-1100/flow/final/vox.def: OK
    release-2.0-defs-bad: the check fails on a changed digest, as it must

    SIGNOFF PASS vox: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vox-1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vox-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    LEF COMPARE PASS                      (vox and vox-1100 against release 1.4's LEF)
    north and south offset -43.776 um, -228 steps of 0.192 um
    LEF COMPARE PASS                      (vox-compact by the derivative's rule)
    goals vox:         32.162 cycles a point (at most 47.6), 5126 BIST cycles (at most 8000),
                       die 74326 um2 (at most 74326), 99.251 mW (at most 105)
    goals vox-1100:    32.162 (47.6), 5126 (8000), 74326 um2 (74326), 108.63 mW (at most 149)
    goals vox-compact: 32.162 (47.6), 5126 (8000), 59437 um2 (at most 59461), 97.982 mW (at most 105)

Sign-off's own time: 4,604 s for ``vox``, 4,826 s for ``vox-1100`` and
4,113 s for ``vox-compact``. The final DEFs have the SHA-256 digests
``0d6226eb...``, ``2291a677...`` and ``00262283...``: release 2.0's two
and that of the derivative's development run compact-2 of commit 3ac61e6,
so the release run rebuilt each layout exactly.

Own checks, on each layout at its grade's period (1.0 ns for ``vox`` and
``vox-compact``, 0.909 ns for ``vox-1100``)::

    XCHECK PASS: 11 cases, control outputs known for 64 clk cycles after reset, both reads answered in time
    BIST START PASS
    BIST GROUP PASS
    SCAN SIM PASS: 16 chains shifted 1118 cycles
    BIST ACCEPT PASS                      (RTL, and the final netlist)
    GATE CHECK PASS                       (RTL, and the final netlist; workload, BIST and shift runs)
    gate check of a faulty gate: PASS, the check fails on u_enc.u_pool_mem0 alone   (enable tied high)
    gate check of a faulty gate: PASS, the check fails on u_scat.u_ctr_mem alone    (test enable tied low)
    SCAN CHECK PASS, SLVT CHECK PASS, UTILIZATION CHECK PASS, PINS CHECK PASS, FLOORPLAN CHECK PASS
    LEF PINS CHECK PASS                   (each level's LEF against its final DEF)
    views: each Liberty model against flat timing of the netlist and SPEF, by interface,
        at SS and FF, tolerance 5 ps: within 0.18 ps on every level and check but
        vox-compact's control hold at SS, where the model reads 0.72 ps more slack

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vox``, 1.0 GHz
     - ``vox-1100``, 1.1 GHz
     - ``vox-compact``, 1.0 GHz
   * - Die
     - 383.40 x 193.86 um (74,326 um2)
     - the same
     - 306.60 x 193.86 um (59,437 um2)
   * - Setup at SS, func and bist; shift
     - +33.1 ps; +4,736.4 ps
     - +22.6 ps; +4,613.1 ps
     - +37.1 ps; +4,704.0 ps
   * - Hold at FF, every mode
     - +5.4 ps
     - +5.9 ps
     - +14.1 ps
   * - Power on the workload
     - 99.3 mW
     - 108.6 mW
     - 98.0 mW
   * - Power before and in the BIST run, step
     - 91.1, 119.4 mW, +28.3 mW
     - 98.9, 130.7 mW, +31.8 mW
     - 90.4, 118.5 mW, +28.0 mW
   * - Static IR drop, workload (sign-off), VDD and VSS
     - 1.08%, 1.42%
     - 1.36%, 1.97%
     - 0.70%, 0.61%
   * - Static IR drop, BIST run (make bist-ir), VDD and VSS
     - 1.28%, 1.10%
     - 1.42%, 1.72%
     - 0.89%, 0.65%
   * - Macro clock advance at SS; hold buffers at macro inputs
     - 17.2 to 85.4 ps; 0
     - -1.3 to 79.4 ps; 0
     - 62.5 to 106.8 ps; 0
   * - Hold buffers (scan link, register to register, port, macro input)
     - 293 (60, 229, 4, 0)
     - 272 (90, 182, 0, 0)
     - 842 (375, 444, 23, 0)
   * - Cells, synthesized
     - 59,193
     - 59,263
     - 59,193 (``vox``'s netlist)

The tables that the run wrote for ``vox`` and ``vox-1100`` (power by group,
BIST power, BIST-run drop, macro gates) equal those of signoff-9 in
``runs/release-2.0/`` line for line, their headers aside. Those of
``vox-compact`` are in ``runs/release-2.1/``, and equal the development run compact-2's in
``runs/compact/`` but for the folder names in their text and two rows of
the hold offset's list of the twelve largest ends, where ends tied at
+2.3 ps come in another order (the list is cut at twelve, and the script
does not order tied ends).

Both levels of release 2.0 keep their figures, so release 2.1 is release
2.0 with the derivative added. The mutant draws left the same three
survivors on each level, the two set aside in the test plan and the one
that the BIST acceptance run kills (test plan, section What the ports
cannot show).
