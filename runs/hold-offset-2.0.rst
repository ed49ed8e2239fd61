Hold offset between the hold stage and sign-off (release 2.0)
==============================================================

Release 2.0's hold stage repaired both layouts to its 10 ps margin, and its
summary read worst hold at FF of +10.0 ps (``vox``) and +10.1 ps
(``vox-1100``). Sign-off read +5.4 and +5.9 ps. The derivative must end at
+10 ps or more at FF in sign-off's timing, so we measured the difference per
endpoint on the two final layouts of release 2.0, release run signoff-9 of
commit 03b4d3c, with ``make hold-offset``.

What was timed
--------------

Every view times the final DEF, which holds the hold buffers. The route
stage's SPEF does not hold them, so the hold stage's view is taken on a
fresh extraction of the final layout, as the stage's own summary line is.
That view gives +10.0 ps on ``vox``, the summary's figure. Each later view
changes one thing, so the offset (hold stage less sign-off) splits into
parts that add up exactly:

.. list-table::
   :header-rows: 1

   * - View
     - Change from the one before
     - Part
   * - ``stage``
     - both corners, modes merged (scan_en and the BIST select free), the kit's clock gate arcs, the flow's extraction, in the router's timer
     -
   * - ``fast``
     - the fast corner alone
     - corners
   * - ``gates``
     - sign-off's clock gate arcs
     - clock gate arcs
   * - ``extract_MODE``
     - one mode a session (the mode in which sign-off's slack is least)
     - modes
   * - ``parasitics_MODE``
     - sign-off's ``FF.spef``
     - extraction
   * - ``signoff/MODE_FF``
     - the gap table's session in OpenROAD, which reads the constraints after the parasitics, as sign-off does
     - session

The last view is sign-off's timing. Its worst at FF equals sign-off's
report in each mode (+5.4 ps on ``vox``, +5.9 ps on ``vox-1100``), and no
endpoint differs from sign-off's own table by more than 0.05 ps. On both
layouts the worst end is the same in all three modes, since the port
budgets and the paths involved do not change with the mode.

Results
-------

Ends within 20 ps of the 10 ps margin in either view, offset in ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Ends
     - Worst
     - p99
     - p95
     - Median
     - Worst class
   * - ``vox``
     - 10,379
     - +8.2
     - +3.9
     - +1.4
     - +0.6
     - point input (``pt_data`` into ``u_bin.port_*``)
   * - ``vox-1100``
     - 10,221
     - +9.7
     - +5.1
     - +1.6
     - +0.6
     - macro input (``u_bin.u_az_mem``)

By class on ``vox``:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst offset
     - Worst in sign-off
   * - point input
     - 51
     - +8.2
     - +5.4
   * - scan enable
     - 39
     - +5.5
     - +19.7
   * - scan link
     - 8,396
     - +4.9
     - +9.4
   * - macro input
     - 38
     - +4.8
     - +11.1
   * - ``bev_ready`` input
     - 13
     - +4.6
     - +7.9
   * - register to register
     - 1,647
     - +3.5
     - +8.5
   * - AXI4-Lite input
     - 51
     - +1.2
     - +10.7

Of the 32 ends under +10 ps in sign-off's timing on ``vox``, 19 are point
inputs, 11 are encoder register paths, one is in the scatter unit and one is
``bev_ready``.

Cause
-----

The parts on ``vox``, over the same ends:

::

    part             worst  p99    p95   median  least
    corners          +12.5  +12.4  +0.0  +0.0    -28.5
    clock gate arcs  +0.0   +0.0   +0.0  +0.0    +0.0
    modes            +0.0   +0.0   +0.0  +0.0    -0.1
    extraction       +6.0   +2.6   +1.4  +0.6    -2.9
    session          +3.5   +0.1   +0.0  +0.0    -11.0

Extraction is the part that every class carries. The flow's extraction
grounds all coupling, while sign-off keeps coupling capacitance and its own
via resistances, and the flow's figure is up to 6 ps better on ``vox``. On
``vox-1100`` it reaches +9.9 ps at the inputs of ``u_bin.u_az_mem``, which
set that layout's worst offset (+9.7 ps) and its worst end in sign-off
(``wd_in[60]``, +5.9 ps). The clock gate
arcs and the merged modes make no difference to hold at FF.

The point inputs carry the largest offset for another reason. Their hold
budget counts from a reference register whose latency stands for the mean
clock arrival, and each session picks that register when it reads the
constraints. The hold stage reads them before any parasitics with both
corners loaded, the fast corner alone picks another register, and sign-off
picks a third one on its extracted wires. The point inputs move together
by +12.5 ps and then by about -10.3 ps, which leaves about +2 ps on top of
the extraction part. The sessions printed their picks::

    hold offset: port budgets of clk from u_bin.st6_quadrant[0]$_DFFE_PP_/CLK before the parasitics   (both corners)
    hold offset: port budgets of clk from u_scat.ax[6]$_DFFE_PP_/CLK before the parasitics            (fast corner)

Margin
------

Repair stops at the margin (the stage ended at +10.03 ps), so an end may sit
exactly there, and sign-off then reads it lower by its offset. The worst
offset of the two layouts is +9.7 ps. We add 2 ps for the
derivative's own wires, about the difference between the two 2.0 layouts'
worst offsets, and set the derivative's hold margin to 22 ps. In the
stage's view of the final layouts, 2,386 ends of ``vox`` and 2,094 of
``vox-1100`` lie under 22 ps, so the larger margin will pad many more ends
than the 293 hold buffers that ``vox`` holds now.

Two cheaper fixes look possible from these figures but were not run. Both
take aim at causes that the hold stage could match. If the stage read its
constraints after the extraction, its port budgets would count from the
register that sign-off picks, which would remove the port-only part. An
extraction that keeps coupling capacitance would remove most of the rest.
Loading the fast corner alone is no fix on its own, because it moves the
port budgets' reference the other way (-2.0 ps worst, against sign-off's
+5.4 ps), so it over-repairs the point inputs by about 7 ps.

Not checked
-----------

The views from the hold stage's view to sign-off's parasitics run in the
router's timer, and the last one runs in OpenROAD. The session part
therefore holds both the change of timer and the order of the constraints,
and the two were not separated. Ends beyond 100 ps in a view are not listed
in it, so an offset over 70 ps would stop the report rather than be
measured, and none did. The margin has not been tried on a layout.

Running it
----------

::

    make hold-offset HOLD_OFFSET_FLOW=<flow folder> HOLD_OFFSET_SIGNOFF=<sign-off folder> HOLD_OFFSET_GRADE=<empty or 1100> HOLD_OFFSET_DIR=<output folder>
    make hold-offset-bad HOLD_OFFSET_DIR=<the same output folder> HOLD_OFFSET_SIGNOFF=<the same sign-off folder>

The first takes about five minutes with two sessions of two threads. The
second passes only if the report refuses a table cut from the stage's view,
and did so on ``vox``::

    hold offset: .../bad/stage.tsv:1: no column check in the header
