Reset count ECO and test-mode timing (eco-1)
==============================================

Release 1.1 takes up two holes left by release 1.0. Sign-off held
``scan_en`` and the BIST select constant in every mode, so neither change
was timed, and a four-state simulation that released both resets in the
same cycle from an all-X start never answered a ``clk``-side access. The
RTL stays frozen, so the fix is a functional ECO on the routed 1.0
database. This record covers the trials that decided the change: a timing
run of the new constraints on the 1.0 layout, the four-state check on both
RTLs, and a whole sign-off of the first ECO layout. The release run
signoff-5 repeats all of it from a clean checkout.

Test-mode transitions
---------------------

``vox_shift.sdc`` no longer sets ``scan_en``, and ``vox_bist.sdc`` no longer
sets the BIST select, so each change is timed in the mode where it happens.
We first ran sign-off's timing group alone on a copy of the 1.0 layout
(the trial timing run on the 1.0 layout, ``signoff run --only timing -j 4``
on the final DEF of 4441657). Every timing check passed, with the same
worst slacks as signoff-4, 3 exceptions in place of 5, and 112,430 timed
endpoints in place of 96,771:

::

    PASS  slack        54 of 54 items passed
    PASS  exceptions   3 of 3 items passed
    figures: period_ns=1 setup_slack_ns=0.02656 hold_slack_ns=0.009481 timed_endpoints=1.1243e+05 exceptions=3 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Paths
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``scan_en`` into 13,693 flops and 1,964 clock gates, ``shift``
     - SS
     - +5,576.6
     - +70.5
   * - same
     - FF
     - +5,731.0
     - +36.9
   * - BIST select into the 20 macros' 2,695 input pins, ``bist``
     - SS
     - +149.0
     - +212.0
   * - same
     - FF
     - +502.7
     - +95.4

The select closes at 1.0 GHz with 149 ps to spare, because the flow's
clock tree and routing stages already repaired these paths with both case
analyses removed. So no multicycle path, and no assertion behind one, was
needed. The enable's buffer tree has no slew or capacitance miss (worst
212.6 ps against 320 ps in ``shift``). Only constraints changed, and the
layout rebuilt unchanged: the final DEF of the rebuilt base has the same
SHA-256 as that of signoff-4 (``a8e1ced8...``).

The fault, test first
---------------------

The four-state check in the patch releases the resets in eleven orders,
``rst_n`` from five ``clk`` cycles before ``axi_rst_n`` to five after, each
from an all-X start, and then reads ``BANK_STATUS`` (``clk`` side) and
``ID`` (``axi_clk`` side) within four and two ``axi_clk`` edges (Verification,
section Four-state reset check). On the 1.0 RTL it fails in the six cases
in which ``rst_n`` does not end first::

    $ make xcheck XCHECK_TB=build/eco/src/tb/vox_xcheck_tb.sv XCHECK_DIR=build/xcheck_base
    ERROR: ...:152: same cycle: BANK_STATUS read taken, no response within 4 axi_clk cycles
    ERROR: ...:152: axi_rst_n first by 1: BANK_STATUS read taken, no response within 4 axi_clk cycles
    XCHECK FAIL: 6 of 11 cases, 0 unknown control outputs, 12 reads missed or wrong

The cause is the count of the ``rst_n`` length in ``vox_regs``. It
incremented itself, so from X it stayed X, ``ack_clear`` was X for the whole
reset, and the acknowledge toggle stayed X after it. The patch
``eco/reset_thermometer.patch`` makes the count a thermometer that shifts in
the inverted registered ``rst_n``, full from the fourth edge as before, and
known from any start. With it, ``make eco-xcheck`` passes all eleven cases,
and ``make eco-sim`` passes the nine testbench runs with the same figures
(32.162 cycles a point, 2,566 BIST cycles).

The ECO
-------

``make eco`` synthesizes the patched copy, and ``scripts/eco_cone.py``
simulates the base and patched netlists on 4,096 random states with every
register, port and macro output set alike by name. It compared 33,492
register, macro and output pins and found exactly the three count registers
changed. Their new cones were mapped onto the layout's nets, with buffers
and inverters of the synthesis left out, and the old cones swept::

    changed registers: 3
      u_regs.reset_cycles[0..2]
    source rst_n inverted 0: layout net net5556, 14.6 um from its readers
    source rst_n inverted 1: layout net net5824, 8.4 um from its readers
    cells added: 6   (AND2x2 x4, NOR2x1 x2)
    dead cells removed: 8   (AND2x2 x3, OAI21x1 x2, AO21x1, INVx1, XNOR2x2)

``flow/eco.tcl`` then took the fill out, locked every start cell, applied
the 44 edits, placed the six cells at the nearest free sites, rerouted the
13 nets whose pins changed and filled again, in 12 s. Its own report gave
the base's slacks unchanged and 0 router and antenna violations. The first
run named the new cells ``eco_reset_*``. ``make eco`` names them after the
patch (``reset_thermometer_*``) and places them on the same sites.

Sign-off of that layout under ``signoff/vox_eco.toml`` (eco-1, ``-j 6``,
59 minutes) passed 29 checks. It failed ``record`` only, since the run had
no ``--record`` and ``runs/signoff.csv`` then held no row for ``vox-eco``.
The frozen check's lines::

    pass ports : 0 changes
    pass pins : 0 changes
    pass pin_order : 0 changes
    pass outline : 0 changes
    pass placement : 0 changes        (frozen.except allows 8 changes)
    pass clock_tree : 0 changes
    pass listed : 0 frozen.except names that match no change
    figures: cells_added=6 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=21

Sign-off counts 21 rerouted nets where the stage counted 13. It also
counts the nets of the removed cells' pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff-4)
     - ECO (eco-1)
   * - Synthesized cells
     - 59,437
     - 58,913 (patched RTL)
   * - Placed cells
     - 69,741
     - 69,739
   * - Cell area
     - 10,972.4 um2
     - 10,972.1 um2
   * - Worst setup, SS, func / bist / shift
     - +26.6 / +26.6 / +4,692 ps
     - +26.6 / +26.6 / +4,692 ps
   * - Worst hold, FF, func / bist / shift
     - +9.5 / +9.5 / +9.5 ps
     - +9.5 / +9.5 / +9.5 ps
   * - IR drop VDD / VSS
     - 2.18% / 1.71%
     - 2.18% / 1.71%
   * - Power on the workload
     - 149.5 mW
     - 149.5 mW
   * - Exceptions, timed endpoints
     - 5, 96,771
     - 3, 112,428

Not checked here: the project's own checks on this layout, and the views,
which run in the release run. The ECO stage places no new register: a
patch that adds one stops ``eco_cone.py`` with a message, so a flop added
by a later ECO would need a scan stitch step that does not exist yet.
