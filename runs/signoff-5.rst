Release run (signoff-5)
=======================

``make signoff`` ran once from a clean checkout of commit 4d8bb7b with an
empty ``build/``: the base and the ECO to GDS, both sign-offs with
``--record`` side by side with the project's own checks on the ECO's
layout, then the views of the ECO's database with their read-back. It took
65 minutes (3,928 s) on 15 cores, with 42 GB of memory in use at its peak.
The base layout rebuilt unchanged: its final DEF has the SHA-256
``a8e1ced8...`` of signoff-4.

::

    SIGNOFF PASS vox: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vox-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    XCHECK PASS: 11 cases, control outputs known for 64 clk cycles after reset, both reads answered in time
    SCAN SIM PASS: 16 chains shifted 1112 cycles
    BIST ACCEPT PASS                      (patched RTL)
    BIST ACCEPT PASS                      (ECO netlist build/eco/final/vox.v)
    SCAN CHECK PASS
    SLVT share 16.26% (limit 25%)
    utilization 53.35% (target 52.0% +/- 2.0%)   (ECO final layout, fill left out)
    PINS CHECK PASS
    LEF PINS CHECK PASS

``record`` wrote the figures of both configurations into
``runs/signoff.csv``, which is committed with this record. The ECO's
figures, its frozen lines and the before-and-after table are those of the
trial eco-1 (``runs/eco-1.rst``), which this run repeated on the same
sites. The memory peak leaves 5 GB of the machine's 47 GB, so the two
sign-offs side by side need a machine of this size.
