Spare cells and the metal-only ECO (eco-2)
==========================================

Release 1.2 puts spare cells into the base layout and carries two fixes onto
it in metal alone: the reset count of 1.1 (``eco/reset_thermometer.patch``)
and a new one for the BIST start (``eco/start_pin_reset.patch``). This record
covers the trials that decided the step, on the working tree of commits
c11a685 (base) and bd31da6 to 07e5137 (ECO). The release run signoff-6
repeats all of it from a clean checkout (``runs/signoff-6.rst``).

The BIST start fault
--------------------

``bist_start`` is sampled twice on ``clk`` by registers that no reset
touches. A rise at the last edge of a minimum-length ``rst_n`` therefore
reads as a rise at the first edge after it, and BIST runs over the tables
and weights that the reset must keep. ``vox_bist_start_tb``, written from
the interface specification, moves the pin through all 8 edges of the reset.
On the 1.1 RTL (``make eco-bist-start-prior``) exactly the two cases at
edge 8 fail, with a run under way and every ``clk``-side access answered
SLVERR::

    pulse at reset edge 8: BIST_STATUS: 0x00000001, expected 0x00000000
    pulse at reset edge 8: BANK_STATUS: response 2, expected OKAY
    BIST START FAIL: pulse at reset edge 8, rise at reset edge 8, held

The patch presets the second sample to 1 while ``rst_n`` is low, one gate at
its data input. Presetting the first sample, as first proposed, loses a rise
seen at the first edge after the reset, and the bench fails that version.
On the patched copy the bench passes, and so do the extended four-state
check (11 cases), the BIST acceptance run and the nine testbench runs.

Spare placement
---------------

The first placement of spares, right after global placement, gave 39
clusters, but the floorplan check then failed the reach: one BIST controller
cell, ``u_mbist._541_``, sat 107 to 114 um from every spare, where global
placement had left it near others. Repair moves cells that far, so the spares
now go in after repair and before detailed placement, and a unit cell more
than 75 um from every cluster gets a cluster of its own (one, at a stray
window control cell 84.8 um away). That gave 37 clusters and 703 cells, with
the largest distance 68.1 um (inverters) and 62.8 um (flip-flops)::

    spares: 703 cells in 37 clusters, 1.06% of the 66339 placed cells other than fill, taps, decaps, macros and spares
    spare reach inv: 68.1 um at most between centres, from u_win._20775_
    FLOORPLAN CHECK PASS

The spare flip-flops joined the chains, which went from 855 or 856 to 860 or
861 flops (0.12%). Repair upsized two of them to ``SDFHx2``, which the check
allows since flip-flops stay free. Equivalence of the placed netlist with
spares passed (``make lec``, 52 s).

The base with spares, trial sign-off
------------------------------------

``signoff run signoff/vox.toml -j 6`` on the rebuilt base, while other runs
shared the machine (70 minutes), ended with::

    figures: ... setup_slack_ns=0.035774 hold_slack_ns=0.010136 timed_endpoints=1.1272e+05 exceptions=3
    SIGNOFF PASS vox: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run gave the same figures.

Changed registers, by proof
---------------------------

``tools/eco_points.sh`` pairs the registers of the base's and the patched
synthesized netlists by name and asks the equivalence tool for the points it
cannot prove. It left 135 open, and random simulation saw the same 135:

::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names
    give, 135 compare points seem to differ and 0 are not decided

Only four are the patches' own: ``u_mbist.start_pin_qq`` and
``u_regs.reset_cycles[2:0]``. The other 131 are ``u_scat.h_data`` and
``h_tag``. The scatter unit's source is unchanged, but the second synthesis
drew its cells anew, and the two netlists differ only where the unit's state
register holds codes 5 to 7, which it never reaches (the witness has
``state[0]`` and ``state[2]`` high). The cone script keeps an open point only
if its fan-in in either netlist reaches a unit whose source the patches
change (``u_mbist``, ``u_regs``), and lists the rest. Sign-off's ``equiv``,
which compares the ECO's netlist with the patched synthesis, proves those
131 registers equal without help (below), so the layout keeps their base
logic. A trial of ``equiv`` of the unpatched base layout against the patched
synthesis named ``start_pin_qq``, the reset count and 33 acknowledge
registers of the register block that it could not pair once the count
changed, and nothing of the scatter unit.

Cones on spares
---------------

::

    spares used: 7
      spare_24_or2_1 OR2x2_ASAP7_75t_R for u_mbist._381_ (OR2x2_ASAP7_75t_L), 6.4 um from its readers
      spare_24_and2_0 AND2x2_ASAP7_75t_R for u_regs._07013_ (AND2x2_ASAP7_75t_L), 2.5 um from its readers
      spare_24_and2_1 AND2x2_ASAP7_75t_R for u_regs._07014_ (AND2x2_ASAP7_75t_L), 5.4 um from its readers
      spare_18_and2_1 AND2x2_ASAP7_75t_R for u_regs._09472_ (AND2x2_ASAP7_75t_L), 18.7 um from its readers
      spare_24_nor2_1 NOR2x1_ASAP7_75t_R for u_regs._10321_ (NOR2x1_ASAP7_75t_SL), 3.7 um from its readers
      spare_24_nor2_0 NOR2x1_ASAP7_75t_R for u_regs._10361_ (NOR2x1_ASAP7_75t_R), 1.7 um from its readers
      spare_18_and2_0 AND2x2_ASAP7_75t_R for u_regs._10362_ (AND2x2_ASAP7_75t_R), 19.3 um from its readers
    dead cells kept in place with their outputs cut: 8, inputs moved to a tie net: 6
    nets whose wiring changes: 23, 15 routed again and 8 left with no pin and removed

The first mapper tried the mix in name order and put the OR2 on an AO22 and a
NOR2 on an AOI21, both correct but wasteful; it now tries gates with the
fewest inputs first. The inverted ``rst_n`` and the inverted sample that the
new OR reads exist in the layout already, so no spare inverter was needed.
The eight dead gates of the old count stay in place. Their outputs are cut,
and the six inputs that dead gates drove go to the nearest tie net. The
layout stage in metal mode changed no cell and no fill::

    eco: metal mode, cells added 0, removed 0, nets rerouted 15
    eco: router violations 0, antenna violations 0

Its setup and hold at both corners equal the base's to 0.1 ps
(``axi_clk`` setup at FF moved from +329.1 to +328.9 ps).

The ECO's sign-off goal
-----------------------

A trial of ``signoff run signoff/vox_eco.toml --only frozen,goals,equiv,rtl``
passed ``frozen`` (ports, pins, pin order, outline, base layers, clock
tree), ``equiv`` and ``rtl``, but failed the goal on rerouted nets::

    fail nets_rerouted: 23 (at most 15)

Sign-off counts every net whose wiring differs from the start, and the cone
report had left out the eight nets of the old cones that lose every pin and
go. Those 23 are exactly the nets of the DEF comparison, so the report now
counts them too and the goal is 23, set from the report before the release
run.

Before and after
----------------

Figures of the release run signoff-6 against signoff-5 are in
``runs/signoff-6.rst``.
