Design review
=============

The plan was checked against the requirements before design work, by
working concrete cases through it. A second reading of the plan added R12 to
R15; R16 and R17 were found in the release 1.1 RTL, R18 to R21 in the plan of
the 1.1 GHz grade, P1 and P2 in the plan of the grade's power recovery, and
T1 to T5 in the plan of release 2.0, and C1 to C4 in the plan of the compact
derivative.
Each row gives the failing case as it stood in the plan or the RTL, its
severity, the fix now in the specification, and the testbench run
(``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With ``bev_ready`` only registered, the block learns of a transfer a
       cycle late. It either repeats a beat, which the NPU adds twice, or
       drops valid every other cycle. Scatter then needs 16,384 cycles, and a
       full sector 49,152 against its 48,828.
     - ``bev_ready`` drives the output register's load enable, with a
       two-entry skid buffer behind it. The rest of scatter runs from
       registered state.
     - ``traffic_1101``, ``traffic_random`` (every beat counted once),
       ``workload`` (full rate), placed timing of ``bev_ready``
   * - R2
     - high
     - Max-pool words were taken as zero. After power-up, BIST or ``rst_n``
       in mid-encode, the first point of a bin meets a stale 0x7F, and 127 is
       sent.
     - A 256-bit pooled bitmap per encoded sector. The first point of a bin
       writes its word without reading.
     - ``resets`` (``rst_n`` in mid-encode, then a clean case), ``bist``
       (clean case after BIST), gate-level runs from random memory contents
   * - R3
     - high
     - Bin-sum read, add and write: with the write four edges after the read,
       it lands on the next point's read edge. Every back-to-back pair
       collides.
     - Reads in phase 0 of a fixed three-cycle slot, the write at read + 4
       from a write register, a one-deep bypass from that register.
     - ``traffic`` (points three cycles apart in one bin and in different
       bins), ``workload``
   * - R4
     - high
     - Toggle handshakes across a reset of one side: ``axi_rst_n`` clears the
       request after a completed write, and the ``clk`` side runs a phantom
       write. ``rst_n`` clears the acknowledge, and a read returns stale data
       with OKAY.
     - Each reset is registered into the other domain, both ends of the
       handshake are cleared by either reset, ``clk``-side targets answer
       SLVERR during ``rst_n``, and each reset has a minimum length.
     - ``resets`` (each reset in each phase of a window write and read, at
       its minimum length)
   * - R5
     - high
     - BIST start while a beat waits for ``bev_ready`` drops valid in the
       middle of a cell. After BIST the waiting sector is encoded from March
       data, and ``pt_ready`` rises while the tables hold March data.
     - BIST start drains the datapath and then clears it. The datapath enable
       is cleared by ``rst_n`` and BIST and set by software. Window accesses
       answer SLVERR during BIST.
     - ``bist`` (start in every scatter state and with a window write in
       flight, then a clean case after reload)
   * - R6
     - medium
     - The macros have no write mask. A lone 64-bit record destroys the other
       half of its word, a 32-bit AXI write zeroes the rest of a weight word,
       and an odd last record is never written.
     - A pair register per filling slot, with an odd record written at close.
       The bin-sum pipeline drains at close. AXI windows assemble a 128-bit
       staging word, written with its top lane.
     - ``traffic`` (odd-count sectors, interleaved lags), ``axi`` (every lane
       order, read back)
   * - R7
     - medium
     - Settings changed mid-stream: rewriting the ring edges takes about 800
       cycles, so a sector is binned with mixed edges. ``axi_rst_n`` alone
       resets settings under running traffic.
     - Two banks of ``clk``-domain settings with a commit. Each sector keeps
       the bank it opened with. ``axi_rst_n`` does not touch the banks.
     - ``commit`` (a commit mid-stream, then ``axi_rst_n`` alone in
       mid-traffic)
   * - R8
     - medium
     - The east port had no frame boundary, so the NPU could not tell when a
       revolution's grid is complete.
     - ``bev_last`` on the last beat of sector 1,023, with one zero beat when
       that sector sends nothing.
     - ``wrap`` (a revolution with and one without points in sector 1,023)
   * - R9
     - medium
     - 16-bit AXI addresses cannot map all 20 macros directly (78,848 bytes).
     - Direct windows only for the beam, azimuth and weight memories (13,312
       bytes). The others are reached through an indirect pair while the
       datapath is disabled.
     - register map in the interface specification, ``axi`` (every window and
       the indirect pair)
   * - R10
     - medium
     - The SRAM wrappers cost about 440 cells each, not the planned 6,000 for
       BIST and wrappers together, so the design is about 53,600 cells and
       the core grows.
     - The size table is corrected, and the lane count and outline follow the
       first synthesis.
     - first-synthesis cell count by unit in the run records; the
       starting-utilization check at freeze
   * - R11
     - none
     - Claimed: the east outputs miss 650 ps because the clock tree's latency
       eats the time left after the budget.
     - No change. Port budgets count from the mean clock arrival at the
       registers, so the latency cancels. Port registers must stay within
       30 ps of that mean.
     - sign-off ``sdc``, ``slack`` and ``clocks`` on the routed layout
   * - R12
     - high
     - With the output register loading only on ``bev_ready``, an empty
       register never fills while the NPU waits for valid before it raises
       ready. The stream hangs, the slots fill and ``pt_ready`` stays low.
     - The output register loads when ``bev_ready`` is high or ``bev_valid``
       is low.
     - ``traffic_random`` (an NPU that waits for valid)
   * - R13
     - high
     - The inactive bank can be rewritten while older sectors still use it,
       for example sector 100 still filling with bank 0 after sector 101
       opened with bank 1. Its binning, encoding and scatter then mix two
       settings. The same holds for weight sets.
     - A bank is busy while it is active, pending, or used by any live sector
       or by scatter. A weight set is busy while a busy bank names it. Writes
       to a busy bank or weight set answer SLVERR, and ``BANK_STATUS`` shows
       both.
     - ``commit`` (writes to the busy bank and the busy weight set)
   * - R14
     - high
     - A commit in mid-revolution puts sectors of one NPU frame on two grids.
     - A commit takes effect only when sector 0 opens, or at the first
       opening after ``rst_n``, BIST or a rise of the datapath enable.
     - ``commit``, ``wrap``
   * - R15
     - high
     - ``rst_n`` clears the ``clk``-side acknowledge while a request is in
       flight. The AXI side sees acknowledge equal to request and answers
       OKAY for a write that never happened.
     - The ``clk`` side stops serving at the first edge of ``rst_n`` but
       clears its acknowledge only after four cycles of reset, when the AXI
       side has seen its copy of the reset and answered SLVERR.
     - ``resets`` (``rst_n`` in each cycle of a window write and read)
   * - R16
     - high
     - ``bist_start`` rises at the last edge of a minimum-length ``rst_n``
       (sampled low at edge 7, high at edge 8). Its two samples are not
       reset, so at edge 9, the first with ``rst_n`` high, the controller
       sees a rise and runs March C- for 2,566 cycles. The tables and
       weights, which survive ``rst_n``, are overwritten, and every
       ``clk``-side access meanwhile answers SLVERR.
     - The older sample of the pin reads 1 during ``rst_n``, so a level that
       is high when the reset ends is no rise. A gate at its data input,
       applied by ECO patch.
     - ``vox_bist_start_tb`` by ``make eco-bist-start``: a pulse and a held
       rise at each of the 8 edges of ``rst_n`` and a level held through it
       start nothing, and a rise at the first edge after the reset and one
       after a held level start a run. ``make eco-bist-start-prior`` runs it
       on the release 1.1 RTL, where both cases at edge 8 fail.
   * - R17
     - low
     - A point offered at the first edge that samples ``rst_n`` low meets
       ``pt_ready`` still high from the flip-flop. The port takes it while
       the logic behind it is in reset, and the reset clears the port
       register at that edge, so the point is lost.
     - None in the RTL. Lowering ``pt_ready`` from ``rst_n`` without a
       register leaves 20 ps for the path from the ``rst_n`` pin on the south
       edge to the ``pt_ready`` pin on the west edge, 272 um away: the
       1,000 ps period less the 500 ps input budget, the 450 ps output budget
       and 30 ps uncertainty. In the routed layout at SS the input buffer of
       ``rst_n`` alone takes 28 ps, its net reaches the ``pt_ready`` register
       263 ps after the pin, and the output buffer of ``pt_ready`` takes
       58 ps. The interface specification states the loss.
     - interface specification, section Resets
   * - R18
     - medium
     - The 1.1 GHz grade brings a third sign-off configuration and a locked
       testbench whose open list is ``tb/pending``. A second open list,
       ``signoff/pending``, beside it stops every sign-off run, of all three
       configurations.
     - One open list, ``tb/pending``, which the lock governs; the released
       configurations ``vox`` and ``vox-eco`` take no row, and the grade's
       misses, if any, go there.
     - ``signoff run --only lock`` of all three configurations in CI
       (``ci-function``, ``ci-eco-function``, ``ci-1100-function``)
   * - R19
     - high
     - Scaling every port budget with the period would give the NPU stream
       585 ps outside at 1.1 GHz. Its outside is a route across the die
       whose wire does not shrink with the clock, so the block would meet a
       budget that the top then misses.
     - ``bev_`` keeps 650 ps outside at both grades, and the block has 259 ps
       of the 909 ps cycle (Constraints, section Speed grades).
     - the grade's sign-off (``slack``, ``bev_ready`` its tightest port
       path), and the tables by class in the closure record of the grade
   * - R20
     - medium
     - A fixed macro load of 4 and 2 mW, set for 1.0 GHz, understates the
       grade's IR drop, and the top, whose drop adds to the block's over an
       unchanged hookup, would count on headroom that is not there.
     - 4.4 and 2.2 mW per active macro at 1.1 GHz, scaled with the access
       rate, in the grade's limits; the integration notes give the block's
       drop at 1.1 GHz and the share of the 3% left to the top.
     - the grade's sign-off ``ir``
   * - R21
     - high
     - Pins placed again within their bands at the grade's first floorplan
       would land elsewhere in the band, so the grade's LEF would differ
       from the 1.0 GHz LEF and the top could not take either grade.
     - Every pin of the grade takes its exact position from the 1.0 GHz
       base's final DEF (``PIN_DEF``), from the first placement on; the
       README gives the grade's targets against its measured figures beside
       the 1.0 GHz table.
     - ``make lef-compare``: outline, pins and supply pins of each grade's
       LEF against the 1.0 GHz LEF (release 1.4's since release 2.0)
   * - P1
     - high
     - March C- runs on all 20 macros at once, so with each macro's clock
       gated by its request every gate is open in every BIST cycle, and the
       grade's macros draw their full clock power in BIST (147.5 mW with the
       adders in release 1.3). All 20 gates open in the same cycle at BIST
       start. The workload goal of 149.0 mW can show neither.
     - The 149.0 mW budget is the functional workload's, the top's thermal
       figure, as the goal measures it. BIST stays as released, so the grade
       keeps the released function and BIST_CYCLES. Its power is measured
       on the BIST run of the final netlist, with the 1.0 GHz block's, and
       given in the integration notes as the block's peak with the step at
       BIST start; March C- in two groups of ten (about 5,100 cycles, within
       8,000) is named there as the option for a top whose peak budget
       needs it.
     - ``make bist-power`` (the bench's ``bist`` run on each final netlist,
       with sign-off's corner, parasitics, port loads and macro adders), in
       the release run; release 2.0 took the two-group option (row T2)
   * - P2
     - medium
     - A gate whose enable is stuck at 1, or whose test enable is tied high
       after scan insertion, passes the locked testbench, BIST, equivalence
       and the power goal: the memory model does nothing on an edge without
       a request, and about 17 of 20 gates could stay open under 149.0 mW.
     - A project check counts the rising edges at each macro's clock pin in
       the workload and BIST runs and compares them, cycle by cycle, with
       the cycles in which that macro's request is high, failing on any
       difference.
     - ``make gate-check`` on the grade's RTL (CI) and on its final netlist
       (own checks); ``make gate-check-bad`` ties u_enc.u_pool_mem0's enable
       high in a copy of the final netlist and passes only if the check
       fails on that macro alone
   * - T1
     - high
     - Sign-off's static drop is taken at the workload's power. With every
       macro gated, BIST draws about 1.5 times the workload (the 1.4 grade
       161.9 against 108.4 mW), so its drop comes back near the ungated
       figure while the integration notes give the top 3% less the
       workload's drop; block and top together could then pass 3% in BIST.
       At 1.0 GHz the same opens with 2.0.
     - The static drop is also analysed on the BIST run's activity with
       sign-off's grid, corner, sources and macro loads, for both grades,
       and the integration notes give the top's share of the 3% per rail
       from the larger of the two drops. Sign-off's ``ir`` stays the check
       of record.
     - ``make bist-ir`` on each final layout in the release run
       (``after-base``, ``after-grade``); integration notes, section Power
   * - T2
     - medium
     - With gates at 1.0 GHz the step in supply current at BIST start grows
       from +3.0 mW to about +57 mW, since all 20 gates open in one cycle,
       and the plan of release 1.4 kept one group for the wrong reason: the
       locked testbench accepts any run from 2,560 to 20,000 cycles and
       checks ``BIST_CYCLES`` only against its own count.
     - March C- on two groups of ten macros, balanced in power and spread
       over the die (section Test): 5,126 cycles, about half the step. Each
       macro's test, result bit and the stuck-bit acceptance are unchanged,
       and ``BIST_CYCLES`` in the interface follows the count.
     - locked bench on both grades; ``make bist-accept`` on the RTL and both
       final netlists; ``make bist-group`` and ``make bist-mutants`` (CI);
       the gate check's BIST windows; ``make bist-power`` on both grades
   * - T3
     - medium
     - Rebuilding release 1.4 from its commit with ``make signoff``, as the
       builds document said, fails the lock check for every configuration
       once the ``vox`` limits carry the 105.0 mW goal, and copying the new
       lock in fails vox's goals at 149.0 mW.
     - The lock moves with the current release. A rebuild of 1.4 is judged
       by the SHA-256 of its final DEFs against its release record, not by
       a new sign-off; the builds and releases document says how.
     - builds and releases document, section Rebuilding release 1.4
   * - T4
     - medium
     - The ECO stage edits only the 1.0 GHz base, an empty ``eco/`` makes
       its cone script and the prior-RTL BIST start case fail, and with
       ``vox-eco`` retired no configuration has a ``[frozen]`` table, so the
       next metal-only change could be carried on neither grade.
     - The stage takes its base as a flow folder (``ECO_BASE``,
       ``ECO_BASE_GRADE``), so it serves either grade; with no patch in
       ``eco/`` every ECO target does nothing; the checks whose subject was
       a patch retire with it, and an ECO configuration with its
       ``[frozen]`` table is made when a change needs one.
     - ``make eco`` with an empty ``eco/`` (CI)
   * - T5
     - medium
     - Naming the layout's ICGx8DC cell in the RTL stops every project
       simulation at elaboration (the locked simulation models hold ICGx1
       only), and inside ``vox_clock_gate`` it would put the large cell on
       the 160 settings-word gates too.
     - The RTL keeps ``vox_clock_gate``; the flow sizes the 20 macro gates
       (found by structure, at each macro's clock pin) as it sizes any
       cell, and the netlist and views carry the size.
     - equivalence of each grade's placed netlist (``make lec``,
       ``make grade-lec``); the macro gate table of each layout
       (``make macro-gates``)
   * - C1
     - high
     - The derivative's outline is about 1.58:1 at near 66% starting
       utilization, while the floorplan targets and the project's floorplan
       check held 2:1 and 52% (within 2%). No 2:1 outline a fifth smaller
       fits the two 84 um macro rows (344.9 x 172.4 um leaves no core between
       them), so every CI run would have failed the derivative.
     - The derivative's outline is its own (specification, section Compact
       derivative). 2:1 and 52% stay the targets of ``vox`` and
       ``vox-1100``. The floorplan, utilization and pin checks take each
       level's width, rows, utilization and pin bands from its settings.
     - the floorplan, utilization and pin checks of all three levels (CI);
       ``make check-floorplan-wrong-level``, in which each level's check
       fails on the other's placed layout (CI)
   * - C2
     - high
     - Moving the north and south pins by half the removed width, 38.25 um,
       puts all 150 of them off the M5 (0.048 um) and M7 (0.064 um) tracks,
       and 59,500 um2 is not a fifth under 74,326 um2.
     - The north and south pins move as one group by a multiple of 0.192 um
       (43.776 um west, with the gap), and the die is 306.60 x 193.86 um
       (59,437 um2, at most 59,461 um2 by the specification's limits).
     - ``make lef-compare-compact`` on the derivative's LEF;
       ``make lef-compare-bad-west`` and ``make lef-compare-bad-grid``, which
       pass only when the comparison fails on a pin moved along the west
       edge and on an offset off the grid (CI)
   * - C3
     - high
     - With equal channels of about 16 um the area east of the centre gap
       falls from about 16,000 to 8,800 um2 against about 5,600 um2 of
       encoder, scatter and bin-sum cells, where the encoder's paths limit
       setup, and the fallback named (logic in the central band) sends logic
       into release 2.0's most congested region.
     - Channels are sized per unit from release 2.0's placed area by channel
       (edge channels narrowed, channel 1 cut to 9 um, the gap and its pins
       moved west to give the encoder's channel 34 um), judged at placement
       and global route on the congestion map before any detailed route.
     - ``make channels`` on the derivative's global route (run record of
       the derivative); setup at SS by class in the tables by class
   * - C4
     - medium
     - The derivative draws about the same power in four fifths of the area,
       with fewer straps across its width. A rise of 25 to 50% in the drop
       would take VSS from 1.42% to about 2.0% and leave the top about 1.0%
       of the 3%, while sign-off's 3% still passes.
     - The derivative's grid is designed so that the larger of its workload
       and BIST-run drops is at most 1.5% per rail: its M8 and M9 mesh, which
       carries no signals, runs at half the 1.0 GHz block's pitch (10.8 um),
       so that the top feeds it at twice the supply pins (specification,
       section Compact derivative). The integration notes restate the top's
       share.
     - sign-off's ``ir`` and ``make bist-ir`` on the derivative's final
       layout in the release run (signoff-10: 0.89% on VDD and 0.65% on VSS
       at most); integration notes
