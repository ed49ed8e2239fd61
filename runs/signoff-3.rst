Signed-off baseline (signoff-3)
===============================

``make signoff`` ran once from a clean clone of commit c31ed8d with an empty
``build/``: synthesis and the whole flow to the merged GDS, the whole
sign-off with ``--record``, then the project's own checks. The layout is the
one of route-2 (RTL frozen at bcb0e6d, configuration of 763cb08, the locked
limits with the die-area goal, which the die's 74,325.9 um2 meets). It took 78 minutes, most of it in drc and
routing while other work shared the machine. The verdict was:

::

    SIGNOFF PASS vox: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    4 of 4 items passed, 120 s
    PASS  goals        3 of 3 items passed, 0 s
    XCHECK PASS: control outputs known for 64 clk cycles after reset
    SCAN SIM PASS: 16 chains shifted 1112 cycles
    SCAN CHECK PASS / SLVT CHECK PASS / UTILIZATION CHECK PASS / PINS CHECK PASS

``lock`` was not applicable only because the clone stood outside the
project's tree, where the locked files are not found. The lock check passes
in the working tree and in CI. ``record`` wrote its 14 figures, which equal
the committed ``runs/signoff.csv``, so the file is unchanged.

This is the signed-off baseline: commit c31ed8d, run signoff-3. Its figures
are those of signoff-2, because the layout is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, SS (func, bist)
     - +30.2 ps
   * - worst hold slack, FF (func, bist, shift)
     - +6.5 ps
   * - clock latency (axi_clk, SS), clk mean arrival SS / FF
     - 367 ps, 349 / 203 ps
   * - skew, port register spread, clock-pin slew
     - 45 ps, 20.5 ps, 32 ps
   * - power on the workload, of it clock and macros
     - 148.7 mW, 7.76 mW and 134.4 mW
   * - static IR drop (VDD)
     - 2.18% (15.3 mV)
   * - placed cells, cell area
     - 70,959, 11,100 um2
   * - synthesized cells
     - 59,437

The closure work that follows starts from this layout (see the run record
"Closure of hold, clock latency, IR and pins").
