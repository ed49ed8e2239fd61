Hand-off views
==============

The SoC top takes ``vox`` as one hard block, and gets it as the six views
below. ``make views`` writes them from the 1.0 GHz block's final layout in
``build/flow/final/`` into ``build/views/`` and reads each one back once
before it is handed over (releases 1.1 to 1.4 took them from the ECO's
layout in ``build/eco/final/``). The views are build results and are not
committed. ``make signoff`` builds them too, after the sign-off run. The
figures on this page come from the release run signoff-4 on commit 4441657,
unless they name another layout.

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - View
     - Files
     - Made by
     - Read back by
   * - GDS
     - ``vox.gds``
     - the flow's merge of the final DEF with the kit's cell layouts
       (``make gds``), copied
     - sign-off's DRC and LVS, not by ``make views``
   * - LEF abstract
     - ``vox.lef``
     - the router's ``write_abstract_lef``, with the obstructions cut back
       to M1 to M7
     - ``scripts/check_lef_pins.py``, against the final DEF
   * - Liberty models
     - ``vox_SS.lib``, ``vox_FF.lib``
     - the router's ``write_timing_model``, one corner a session
     - OpenSTA, the model alone in a wrapper against flat timing
   * - Netlist
     - ``vox.v``
     - the netlist that the finish stage writes after routing, copied
     - OpenSTA, flat with the SPEF and the SDC
   * - Parasitics
     - ``vox_SS.spef``, ``vox_FF.spef``
     - the router's extraction with the platform's rules
     - OpenSTA, flat
   * - Constraints
     - ``vox_func.sdc``, ``vox_shift.sdc``, ``vox_bist.sdc``
     - the router's ``write_sdc`` after reading the mode's constraints,
       one mode a session
     - OpenSTA: ``func`` timed flat and with the model, ``shift`` and
       ``bist`` read for their names only

The 1.1 GHz grade
-----------------

``make signoff`` writes the same six views of the 1.1 GHz grade's final
layout (``build/vox-1100/flow/final/``) into ``build/vox-1100/views/``
(``make views VIEWS_DIR=build/vox-1100/views VIEWS_BUILD=build/vox-1100/flow
VOX_GRADE=1100``), with the grade's constraints (0.909 ns and 1.818 ns, and
the grade's port budgets) for the Liberty models and the SDC, and reads
each one back as above. ``make lef-compare`` then holds each grade's LEF to
release 1.4's 1.0 GHz LEF, which the repository keeps in
``flow/reference/``: outline, every pin's shapes, and the supply pins must be
equal, so that the top can take either grade in the place of the released
block (see the test plan, section Speed grade).

The compact derivative
----------------------

``make signoff`` writes the six views of ``vox-compact``'s final layout
(``build/vox-compact/flow/final/``) into ``build/vox-compact/views/`` with
the 1.0 GHz constraints, and reads each one back as above. Its LEF cannot
equal release 1.4's, since the die is 76.80 um narrower, so ``make
lef-compare-compact`` holds it to release 1.4's LEF by the derivative's
rule: the same pin names, directions, edges, layers, order and shapes, the
west pins at their positions, the east pins at their heights on the new east
edge, and every north and south pin moved by one offset that is a multiple
of 0.192 um. The supply pins are compared by name, use and layer only,
since the derivative's M8 and M9 mesh has its own pitch and count.

Building
--------

::

    make views

``VIEWS_DIR`` names another folder. The target first brings the layout up
to date, so a change to the RTL or the flow rebuilds it before the views
are written. ``flow/views.tcl`` writes the views, with ``VIEWS_CORNER``
(``slow`` or ``fast``) or ``VIEWS_MODE`` (``func``, ``shift`` or ``bist``)
saying which. The timing model also needs the router's own timer settings,
which stay with the tools and are named by ``VIEWS_TIMER``.
``flow/views_flat.tcl`` and ``flow/views_model.tcl`` read the views back
and leave their figures in ``check/``. ``make views-check`` makes the
same views and read-back, without the GDS.

The steps and their times in signoff-4, with ``VIEWS_THREADS`` at 4 and
the layout already built:

.. list-table::
   :header-rows: 1

   * - Step
     - Session
     - Time
   * - Liberty, SPEF and LEF at SS
     - router
     - 7 s
   * - Liberty and SPEF at FF
     - router
     - 7 s
   * - SDC of ``func``, ``shift`` and ``bist``
     - router, one each
     - 3 s each
   * - LEF against the DEF
     - Python
     - not timed
   * - Flat timing at SS and FF
     - OpenSTA, one each
     - 29 and 30 s
   * - Model against flat timing at SS and FF
     - OpenSTA, one each
     - 4 and 5 s

The timed steps add up to 91 s. The copy of the GDS and the LEF check come
on top.

LEF abstract
------------

The abstract is the macro ``vox`` of class ``BLOCK``, 383.40 x 193.86 um,
with every signal pin as the final DEF places it (see Integration notes,
section Pins). The final database has ``VDD`` and ``VSS`` as block pins
whose shapes are the straps of the M8 and M9 mesh, and the abstract keeps
them as such, so the top's mesh can land on the same tracks (see
Integration notes, section Power).

Each of M1 to M7 is obstructed over the whole block. A top route therefore
reaches a signal pin only from outside the edge, on the pin's own layer, as
it does for the SRAM macros. The router's writer obstructs every layer the
block uses, M8, M9 and the threshold-voltage implant layers too, so
``flow/views.tcl`` takes those out again and stops if any of M1 to M7 is
left without its obstruction.

Liberty models
--------------

Each model is written in a session of its own with only its corner's
Liberty loaded. Some model writers give every model the slow corner's
clock-to-output delays when both corners are loaded. Ours gave the same
fast model either way, but one corner a session rules the fault out. The
session reads the final database, propagates its clock trees, extracts the
wires as for the SPEF, and takes the functional mode's constraints through
``constraints/vox_views.sdc``, which leaves out the drivers at the inputs.
The top times its own drivers, so a model that counted ours on the clock
pins into every arc would have them counted twice. The router's writer
gave the same model with the drivers in, but the SDC keeps them out for
any writer.

The router's timer normally adds delay where several inputs of a gate
switch together, which sign-off's OpenSTA does not. The timer settings in
``VIEWS_TIMER`` switch that off. Written with the default on the layout of
commit c5733fc, the model read 13.1 ps less setup slack on the point input
at SS than flat timing, and the read-back failed on it.

A model holds:

- setup and hold checks from each input that reaches a register, to the
  edge at ``clk`` or ``axi_clk``,
- clock-to-output arcs in an early and a late form,
- the insertion delay of each clock tree, least and most,
- the pins' capacitances and limits, with tables up to 320 ps of slew and
  92 fF of load.

The setup and hold checks already hold the block's 5% derate. The
clock-to-output arcs do not, and the top's own ``set_timing_derate``, as
the SDC view writes it, falls on them as on any cell's delay. The top must
not add a derate on timing checks (``-cell_check``) to the instance, and it
must time the block with propagated clocks. With an ideal clock, OpenSTA
takes the clock as it reaches the block's registers and subtracts the
model's insertion delay from it.

Thirteen pins have no arcs in the functional mode: ``scan_en``, which is
held low, the constant outputs ``bev_tag[2:0]``, and the unread inputs
``pt_data[47:43]``, ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``.

Port budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the clock edge at the block's registers (see
Constraints, section Port budgets), which lies inside the model. A top that
checks the budgets with the model adds the clock arrival at the register
nearest the mean, the late one to maximum delays and the early one to
minimum delays, and takes them off output delays. The SDC views place every
port delay at these registers (``-reference_pin``). They were chosen with
both corners loaded, and the arrivals below include the 5% derate and a
``BUFx2_ASAP7_75t_R`` at the clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Register
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``clk``
     - ``u_scat.u_out.bev_data[77]``
     - 265.4 ps
     - 306.5 ps
     - 166.5 ps
     - 191.0 ps
   * - ``axi_clk``
     - ``u_axi.req_wdata[2]``
     - 263.4 ps
     - 301.6 ps
     - 165.1 ps
     - 188.5 ps

For example, ``pt_valid`` gets a maximum input delay of 450 + 306.5 =
756.5 ps and a minimum of 265.4 ps at SS, and ``pt_ready`` a maximum output
delay of 450 - 306.5 = 143.5 ps and a minimum of -265.4 ps.
``flow/views_model.tcl`` sets up its wrapper in exactly this way.

Parasitics
----------

The SPEF comes from the router's extraction with the platform's
``rcx_patterns.rules``, after the platform's RC script and the M8 and M9
resistances of ``upper_layer_rc`` in ``flow/settings.tcl``, as in the
finish stage. It holds 74,781 signal nets with their coupling
capacitances, and no supply nets. The rules file declares a single model
(``DensityRate 1``), one typical interconnect corner, so the FF file
carries the same wires as the SS file. The two agree in every net's total
capacitance, and differ only in 57 nets, where a few resistors and node
capacitances are split differently or differ in their last digit.

Netlist
-------

``vox.v`` is the scan- and BIST-inserted netlist that the finish stage
writes after routing, flat and without supply pins. It contains the
10,809 tap cells but no fill. Tap cells have no Liberty view, so OpenSTA
takes them as empty black boxes.

Constraints
-----------

Each mode's SDC is written on the final database with both corners
loaded and propagated clocks, after reading ``constraints/vox_func.sdc``,
``vox_shift.sdc`` or ``vox_bist.sdc``. It holds the clocks with their
uncertainty, the mode's case analysis on ``scan_en`` and on the BIST select
buffer, the derates, the drivers and loads, and the port budgets placed at
the registers in the table above. Unlike the files in ``constraints/``,
these need no part of the sign-off installation. The router's writer names
the slow corner's library in every ``set_driving_cell``, which the fast
corner can't find, so ``flow/views.tcl`` takes that name out.

The files describe the block alone. A top that times the block flat, with
``vox.v`` and the SPEF (``read_spef -path``), takes the clocks, case
analysis and derates from them, with the instance path in front of every
pin name. The block's port delays then give way to the top's real paths.
With the Liberty model only the functional mode exists. Its clocks and the
case analysis on ``scan_en`` apply to the instance, and the port budgets
follow the table above. The shift and BIST modes must be timed flat.

Read-back results
-----------------

The LEF check compares every pin's direction, use, layers and shapes with
the final DEF, and the macro's size with the die. It also checks that each
signal pin touches exactly one edge and that exactly M1 to M7 are
obstructed over the whole block.

.. list-table::
   :header-rows: 1

   * - Item
     - LEF against the final DEF
   * - Signal pins
     - 355: 50 west, 155 east, 110 north, 40 south, all matching
   * - Layers of the signal pins
     - M4 120, M5 88, M6 85, M7 62
   * - Die
     - 383.4 x 193.86 um, matching
   * - Supply pins
     - ``VDD`` and ``VSS`` on M8 and M9, matching
   * - Obstructions
     - M1 to M7, whole block
   * - Result
     - pass

The check failed (exit 1) on a copy with ``pt_valid`` moved 0.192 um along
the west edge, and stopped (exit 2) on a statement that it doesn't read.

Flat timing reads ``vox.v``, the corner's SPEF and ``vox_func.sdc`` in
OpenSTA. Every name in the SPEF and in the three SDC files was found in
the netlist. A copy of ``vox_func.sdc`` with the BIST select pin renamed
failed the read-back.

.. list-table::
   :header-rows: 1

   * - Functional mode
     - ``clk``
     - ``axi_clk``
   * - Setup, SS
     - +28.7 ps
     - +235.3 ps
   * - Hold, SS
     - +24.0 ps
     - +37.3 ps
   * - Setup, FF
     - +155.4 ps
     - +340.4 ps
   * - Hold, FF
     - +9.7 ps
     - +14.5 ps

The ``axi_clk`` setup figures are paths from ports timed on ``clk`` into
the AXI4-Lite slave: from ``scan_in[9]`` into the first flop of chain 9 at
SS, and from ``rst_n`` into the register that takes it at FF.

At each corner, 79 drivers have no parasitics. None of them has a load.
They are 76 unused ``CON`` outputs of full adders and three inverters
(``rebuffer2523``, ``rebuffer6290`` and ``rebuffer6333``) whose outputs go
nowhere. The read-back fails on a driver with loads and no parasitics, as
it did when three nets were taken out of the SPEF.

The model check places ``vox`` alone in a wrapper, applies ``vox_func.sdc``
with the port delays moved to the clock pins as described above, and
compares each interface's worst port slack with flat timing. An interface
is its ports by name: point (``pt_*``), scatter (``bev_*``), AXI4-Lite
(``s_axi_*``) and control (``rst_n``, ``axi_rst_n``, ``bist_*``,
``scan_*``). A positive difference means the model reads better than the
layout. The check fails beyond 5 ps (``VIEWS_TOLERANCE``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - SS flat
     - SS model
     - SS difference
     - FF flat
     - FF model
     - FF difference
   * - Point
     - setup
     - 152.61
     - 152.60
     - -0.01
     - 324.54
     - 324.57
     - +0.03
   * - Point
     - hold
     - 105.29
     - 105.28
     - -0.01
     - 30.44
     - 30.41
     - -0.03
   * - Scatter
     - setup
     - 28.67
     - 28.68
     - +0.01
     - 155.42
     - 155.48
     - +0.06
   * - Scatter
     - hold
     - 78.73
     - 78.81
     - +0.08
     - 34.90
     - 34.79
     - -0.11
   * - AXI4-Lite
     - setup
     - 754.47
     - 754.43
     - -0.04
     - 964.96
     - 964.95
     - -0.01
   * - AXI4-Lite
     - hold
     - 48.03
     - 47.87
     - -0.16
     - 16.30
     - 16.26
     - -0.04
   * - Control
     - setup
     - 73.09
     - 73.20
     - +0.11
     - 229.20
     - 229.16
     - -0.04
   * - Control
     - hold
     - 65.92
     - 65.73
     - -0.19
     - 26.81
     - 26.82
     - +0.01

Slacks are in ps. The largest gap, 0.19 ps, is on the control pins' hold
at SS, where the worst flat path runs from ``rst_n`` into
``u_axi.clk_rst_n_q`` and the model reads 0.19 ps less slack than the
layout.

Sign-off timed the same layout in signoff-4. Flat timing of the views gives
+28.7 ps of setup at SS from ``bev_ready`` into ``u_scat.u_out.occupied[0]``
and +9.7 ps of hold at FF into ``u_enc.u_feature.features[146]``, where
sign-off gave +26.6 ps and +9.8 ps on the same paths. The two differ in the
extraction, which sign-off does itself, in the reference register, which
sign-off picks at each corner, and in sign-off's own copy of the kit's
sequential Liberty.

What the views leave out
------------------------

- The SRAMs have a typical-only Liberty, which stands in at SS and FF with
  a 10% derate. Every figure above for a path through a macro is an
  estimate, in the model as in flat timing.
- The Liberty models cover the functional mode only. They hold no paths
  inside the block, no power and no crosstalk, and their area is
  37,459 um2, not the die's 74,326 um2.
- Both SPEF files hold the one typical interconnect corner of the
  extraction rules, with no worst or best wire corner.
- The LEF has no antenna figures, since the kit's technology LEF states no
  antenna rules.
- ``make views`` does not read back the GDS. Sign-off's DRC and LVS do.
- The read-back times only the functional mode. OpenSTA 3.1 loses a
  mode's port loads when the mode is read with ``-mode``, and mixes up the
  scenes once there are several, so ``vox_shift.sdc`` and ``vox_bist.sdc``
  are only checked for names. Sign-off times those modes from
  ``constraints/``.
