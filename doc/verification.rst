Verification
============

The block is verified at its ports by one self-checking testbench,
``vox_tb`` in ``tb/vox_tb.sv``. It replays operation lists that the reference
model (``model/gen_cases.py`` with ``model/vox_model.py``) writes into
``tests/cases/``, and compares every beat on the east port and every AXI
response and read value with the model's. The testbench knows the design only
through its ports and the specification. It never looks inside ``dut``, so
the same runs serve the RTL, the synthesized netlist and the routed netlist.

Each run is selected by a plusarg (``+test=NAME``), and the whole set runs in
about 22 seconds in Verilator (2.18 million ``clk`` cycles). A run ends with ``BENCH PASS`` or
``BENCH FAIL``, and every failed check is reported with ``$error`` and the
``clk`` cycle.

Clocks and stimulus
-------------------

``clk`` runs at ``+period_ns`` (1.0 ns unless given). ``axi_clk`` toggles on
every rising edge of ``clk``, so it runs at twice the period and rises on
every second rising edge of ``clk``, as the SoC delivers it.

Every input changes on a falling edge of ``clk``, and the outputs are sampled
there too, so nothing races the design in RTL or in a netlist without delays.
The AXI inputs change only on the falling edge just before a rising edge of
``axi_clk``, and ``axi_rst_n`` on the other falling edge, so the master sees a
reset of its own domain before the slave does and drops its valid and ready
signals in time, as an interconnect that shares the reset would. An access
whose response is lost this way is reported to the run as lost, not as an
error.

The NPU side drives ``bev_ready`` in one of four ways, chosen by the run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pattern
     - ``bev_ready``
   * - always
     - High in every cycle.
   * - 1101
     - The repeating pattern 1, 1, 0, 1.
   * - random
     - Stretches of 64 to 575 cycles, each in one of five styles: always
       high, random, raised only while ``bev_valid`` is high, raised only one
       cycle after ``bev_valid`` was seen and not taken (an NPU that waits
       for valid), and rarely high.
   * - hold
     - Low, so the first beat waits on the port.

The AXI master can delay ``bready`` and ``rready`` by zero to three
``axi_clk`` cycles at random, which the traffic, axi and reset runs use.

Case files
----------

A case is a folder ``tests/cases/NAME/`` with two files, both read with
``$readmemh``. The generator writes a comment on the first line of each.

``ops.hex`` holds one operation per line as 16 hex digits, with the opcode in
bits 63:60:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Opcode
     - Name
     - Fields and action
   * - 0x1
     - POINT
     - ``pt_data`` in bits 47:0. Bits 59:48 give the idle cycles with
       ``pt_valid`` low before the point is offered; with 0, ``pt_valid``
       stays high from the previous point. The point is held until it is
       taken.
   * - 0x2
     - WRITE
     - Byte address in bits 47:32, data in bits 31:0. Bit 48 set: the
       response must be SLVERR, else OKAY. Bit 49 set (sync): before the
       write, ``BANK_STATUS`` is polled until bit 17 (input idle) is 1, so
       every point offered earlier has reached the sector window.
   * - 0x3
     - READ
     - Address in bits 47:32, expected data in bits 31:0. Bit 48 set: the
       response must be SLVERR. Bit 49 set: the data is not compared. Bit 50
       set: sync, as for WRITE.
   * - 0x4
     - DRAIN
     - Sync as for WRITE, then a write of ``FLUSH``, then polls of
       ``BANK_STATUS`` until bit 16 (datapath idle) is 1, then a wait until
       no beat is offered.
   * - 0x5
     - WAIT
     - Bits 31:0 give ``clk`` cycles to wait.
   * - 0xF
     - END
     - Last operation. Every beat of the case must have been taken.

DRAIN waits for input idle before it writes ``FLUSH``, as the specification
requires (section Sector window).

``beats.hex`` holds the expected beats in order, one per line as 40 hex
digits: ``bev_last`` in bit 152, ``bev_tag`` in bits 151:128 and
``bev_data`` in bits 127:0, with bits 159:153 zero. A line of 40 ``f``
marks the end.

Every case starts with its full configuration (tables, bank 1 with its weight
set, ``COMMIT`` and ``CTRL.ENABLE``) and ends as ``rst_n`` leaves the block:
bank 0 active with weight set 0, nothing pending, ``CTRL.ENABLE`` clear and
``BANK_STATUS`` = 0x00030104. So a case may follow another case, a reset or a
BIST run.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Contents
   * - workload
     - 13 consecutive full sectors (1,024 points each, beam lags 0 to 4) of a
       road scene at full rate, then DRAIN and the drop and point counters.
   * - traffic
     - About 12 sectors of random traffic with random gaps and odd counts,
       one sector with every point in one bin three cycles apart, one with
       back-to-back points in equal and different bins, points dropped for
       range, lateness and a full sector, and a jump over empty sectors.
   * - commit
     - A geometry and weight-set commit written in mid-stream that takes
       effect at sector 0, writes to the busy bank and weight set that answer
       SLVERR, and ``BANK_STATUS`` at quiet points.
   * - wrap
     - Two passes through sector 1,023, one with points there and one with
       it empty, and a ``FLUSH`` in mid-stream followed by late points.
   * - short
     - Three sectors with few points, used again after every reset and BIST.
   * - axi
     - Every window in varied lane orders and read back, the indirect debug
       port with a word of its own in each of the 16 datapath macros, and the
       SLVERR rules of the register map.
   * - bins
     - Six sectors around 45 degrees on a bank whose grid holds every bin
       (1.8 m rings, 1.28 m cells): every bin once in the first two, 515 and
       517 points in 24 bins in the next two, every bin twice in the last two
       with 513 points each. The last two reuse the first two's slots, one in
       each fill lane, so a bin taken as occupied by mistake adds stale sums,
       and every slot writes a lone record above record 511. Beams 123 to 127
       are replaced to reach ring 0 in every slice and to push rho below 0, zc
       past both ends and x and y above 32,767. Then sector 640 on a second
       bank whose grid corner lies 10 cm beyond the last ring's centre, so
       that ring shows only in cell (0, 0), with x and y below -32,768.
   * - slot
     - Jumps of 511 to 513 sectors on a bank with ``MAX_LAG`` = 2. Sweeps use
       beams of lag 0 to 2, and each jump is one point on a beam of lag 3 or
       4. A point 512 sectors ahead leaves the newest sector filling only
       when its beam lag exceeds ``MAX_LAG``, because otherwise its column
       has passed that sector's end. That sector then closes when its slot
       comes round again, four openings later. The case does this with two
       sectors filling, with one, on a zero-range point, and across sector
       1,023, whose zero beat must come after the closed sector's beats. A
       point back at a sector closed this way opens it again. With two
       sectors filling, a jump of 511 closes the newer by its column and the
       older by its slot. A jump of 513 is late, and 512 at lag 3 closes the
       newest sector by its column.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Beats
     - Every beat taken (``bev_valid`` and ``bev_ready`` high at a rising
       edge) is counted once and compared with the next line of
       ``beats.hex``, including ``bev_last``. At END the count must match.
   * - Beat hold
     - A beat offered and not taken must be offered again unchanged in the
       next cycle, unless ``rst_n`` was sampled.
   * - Unknown values
     - After the first reset, ``pt_ready``, ``bev_valid``, ``bist_done``,
       ``bist_fail``, ``scan_out`` and every AXI ready and valid must be 0 or
       1, and a valid beat or response must carry no unknown bit.
   * - ``rst_n``
     - From the first edge that samples it, ``pt_ready``, ``bev_valid``,
       ``bist_done`` and ``bist_fail`` are low.
   * - ``pt_ready``
     - Low in the two cycles after a taken point, and low whenever
       ``CTRL.ENABLE`` is known to be clear (after ``rst_n``, after a write
       of 0 to ``CTRL`` and from three cycles after a BIST start).
   * - ``axi_rst_n``
     - From the first edge that samples it, every AXI ready and valid is low.
   * - AXI handshakes
     - ``awready`` and ``wready`` rise together and only for a waiting
       write, ``arready`` only for a waiting read. One access at a time: no
       access is accepted while another awaits its response, and no response
       comes without an accepted access. A response holds until it is taken.
   * - Responses
     - Each response and read value is compared with the case or with the
       directed check that issued it. A timeout of 2,000 ``axi_clk`` cycles
       on any handshake fails the run.
   * - Watchdog
     - Each run has a cycle limit, about three times its length.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - NPU
     - What it checks
   * - ``workload``
     - always
     - The workload case with ``pt_valid`` held high. Prints
       ``FIGURE cycles_per_point``: cycles from the first taken point to the
       last beat, divided by the points. The specification's limit is 47.6.
       This run also gives the activity for power.
   * - ``traffic_1101``
     - 1101
     - The traffic case, with random response delays.
   * - ``traffic_random``
     - random
     - The traffic case, with an NPU that sometimes waits for ``bev_valid``
       before it raises ``bev_ready``.
   * - ``axi``
     - random
     - The axi case, then directed checks: ``ID`` with address bits 1:0 set,
       ``AXI_STATUS``; a write and a read waiting in the same cycle, where
       the write must be taken first and the read must return the written
       value; read-only counters unchanged by a write; reserved bits of
       ``DBG_ADDR`` and ``CTRL`` read as 0; debug words beyond the depth and
       width of the beam table; ``AXI_STATUS.CLK_RESET``, ``ID`` and SLVERR
       for ``clk``-side registers during a long ``rst_n``; the busy rules and
       ``BANK_STATUS`` after ``rst_n`` and a commit.
   * - ``commit``
     - 1101
     - The commit case. Then ``rst_n``, and the short case with
       ``axi_rst_n`` alone asserted twice while points flow (for 4 and 25
       ``axi_clk`` cycles). Every beat must still match.
   * - ``wrap``
     - always
     - The wrap case: ``bev_last`` once per revolution, on the zero beat
       when sector 1,023 is empty. Then ``rst_n``, which clears the
       counters, and the bins case.
   * - ``slot``
     - random
     - The slot case. A sector closed because its slot is next in turn must
       send its beats before any sector opened after it.
   * - ``resets``
     - always, random
     - See below.
   * - ``bist``
     - always, hold, 1101
     - See below.

The reset run starts with a clean replay of the short case, which gives the
cycles at which its points, beats and ``FLUSH`` fall. The replay repeats
exactly from the same state, so the later cuts land where intended:

#. ``axi_rst_n`` alone at its minimum length while points flow. The replay
   goes on and must match in full.
#. ``rst_n`` alone while points flow. The beats taken before it must be a
   prefix of the expected stream, and the short case is then replayed from
   its start and must match in full.
#. Each reset (``rst_n``, ``axi_rst_n``, both) at its minimum length, at
   every ``clk`` cycle offset from 0 to 39 after the valid of a window write
   (the top lane of a point azimuth table word) and of a window read. The
   response must arrive: OKAY or SLVERR for ``rst_n``, OKAY or lost for
   ``axi_rst_n``. An OKAY later than five cycles after ``rst_n`` fails. An
   OKAY write must have taken effect, a SLVERR or lost one may have, and no
   other word may change. An OKAY read must return the stored lane, a SLVERR
   read 0. An access starts in the first cycle after each reset ends, and
   alternates between ``ID`` and a window read; after ``rst_n`` the window
   read may answer SLVERR while the AXI side still sees the reset, and the
   run counts those. The short case follows and must match.
#. Both resets at their minimum length at a random cycle of a replay with
   random ``bev_ready`` and response delays, then the short case.
#. ``rst_n`` a quarter of the way from ``FLUSH`` to the last beat, while the
   last sector is being encoded, then the short case. Its pooled words stay
   in the pool macros, so the next replay shows whether stale pool words are
   read.

Every BIST run must last at least 2,560 cycles from its start to
``bist_done`` (March C- with one operation a cycle over 256 words), so a run
that skips addresses is caught even when the memories read back clean. This
bench is locked and predates the two BIST groups, so its floor is that of one
group. A run with the datapath idle now takes 5,126 cycles, and the BIST
acceptance run holds every run to that exact count (see `BIST acceptance
run`_).

The BIST run uses the fault selection in ``tb/models/vox_sram_fault.sv``,
which the SRAM models read:

#. A clean BIST from the ``bist_start`` pin with the datapath idle. Prints
   ``FIGURE bist_cycles`` (the specification's limit is 8,000), counted from
   the edge that samples the rising ``bist_start`` to the edge that raises
   ``bist_done``. ``bist_fail``, ``BIST_STATUS``, ``BIST_FAIL``,
   ``BIST_CYCLES`` (within two cycles of the count at the pins) and ``CTRL``
   (cleared) are checked, then the short case is reloaded and must match.
#. A start from the pin in the first cycle after ``bist_done`` rises,
   while a window read keeps the register block busy. The bench predicts
   the end of a clean run from step 1 and issues the read earlier by one
   cycle every two tries, in either phase of ``axi_clk``, until the read
   answers OKAY, which means that the ``clk`` side carried it out between
   the two runs. The second run must take the full March C- and pass. No
   OKAY within eight cycles fails the run.
#. Two clean runs started by ``BIST_CTRL``, counted from the fall of
   ``bist_done``: one with the bus quiet, and one with accesses meanwhile,
   where ``CTRL`` and a window answer SLVERR and ``BIST_FAIL`` and
   ``BIST_STATUS`` answer OKAY.
#. For each of the 20 macros in turn, one read bit stuck at a random value:
   ``BIST_FAIL`` must hold exactly that macro's bit, and ``bist_fail`` must
   be high. Then a clean run clears them.
#. A start while the first beat of the short case is held by ``bev_ready``
   low. BIST must not finish while the beat waits, the beat must stay on the
   port unchanged, and once taken no other beat may follow.
#. A start in the middle of the short case's beats with ``bev_ready`` in the
   1101 pattern. The beats taken must be a prefix of the stream, and no new
   beat may be offered from two cycles after the start.
#. A start at each ``clk`` cycle from 0 to 23 after the valid of a window
   write. The write must answer OKAY or SLVERR, and once one offset answers
   OKAY every later one must too.

After each BIST in the middle of a case, bank 1 stays active with weight set
1, so the reload runs the short case with the roles of banks 0 and 1, and of
weight sets 0 and 1, exchanged in its addresses, ``WSET`` values and
``BANK_STATUS`` bits. This is what software does after BIST, since the active
bank and its weight set cannot be written. The roles are chosen by reading
``BANK_STATUS``, which must show one of the two idle states.

Figures
-------

The sign-off command reads the two figures from the runs and holds them to
the specification's limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - Measured
   * - ``cycles_per_point``
     - ``workload``
     - 47.6
     - 32.2
   * - ``bist_cycles``
     - ``bist``
     - 8,000
     - 5,126

The workload needs fewer cycles than the sector budget because its sectors
send about 830 beats each, not the 8,192 of a sector with every bin occupied,
so the encoder (32 cycles a point) sets the rate.

What the ports cannot show
--------------------------

Some faults leave every port as the specification defines it, and no test is
written for them:

- A closing slot takes point writes for 15 cycles after its last answer, but
  binning sends each write exactly 7 cycles after its answer. A shorter grace
  of at least 8 cycles only closes the slot earlier, which moves the beats in
  time and changes neither their content nor their order.
- The reciprocal unit returns 0 for a count above 131,071. A slot holds at
  most 1,024 points, so that flag never rises, and when it is sampled makes
  no difference.
- A BIST request from a ``BIST_CTRL`` write that ``rst_n`` cuts short can
  outlive the first reset edge by one cycle, while the BIST controller stays
  in reset for the whole minimum length of 8 cycles. The interface
  specification also lets such a write take effect or not.

In signoff-9 the mutants check on ``vox`` drew three survivors. Two are the
reciprocal flag and the stale BIST request above. The third starts March C-
at address 1 instead of 0 (a constant of ``vox_mbist``'s drain step
inverted). The locked testbench accepts any run length, and its ``bist``
run passes with the change; our BIST acceptance run kills it, since the run then takes 5,125
cycles and the bench holds the count at exactly 5,126 (the clean run fails
on a copy of ``rtl/`` with that change). Sign-off counts only its own
benches, so the survivor stays in its table.

Running the testbench
---------------------

``design.json`` lists the RTL, the testbench files and the runs. The fault
selection package comes first among the testbench files, because the SRAM
models in ``tb/models/`` read it, and the models stand in the sign-off
configuration as the macros' simulation models. For a run of our own, the
kit cells that the RTL instantiates come from ``tb/models/kit_cells.sv``::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module vox_tb \
        rtl/vox_pkg.sv rtl/*.sv tb/models/*.sv tb/vox_tb.sv
    obj_dir/Vvox_tb +test=traffic_random +seed=1

``+verbose`` prints every beat taken. With
``+verilator+error+limit+1000`` a run goes on past its first error.

Four-state reset check
----------------------

The block has no power-on reset, so after power-up only its two resets bring
it to a known state. ``vox_xcheck_tb`` in ``tb/vox_xcheck_tb.sv`` checks that
in a four-state simulation, where every register starts unknown (X), and
ends with ``XCHECK PASS`` or ``XCHECK FAIL``. ``make xcheck`` runs it on
``rtl/``, in CI and in the own checks of both grades.

Each case has its own instance of the design, so eleven cases start from the
unknown state in one run, which takes under a second. Both resets are held
for exactly their minimum length, ``rst_n`` for 8 ``clk`` cycles and
``axi_rst_n`` for 4 ``axi_clk`` cycles, and each reset pin is unknown until
its reset is asserted. ``axi_rst_n`` changes only at the falling edge of
``clk`` that follows a rising edge of ``axi_clk``, as a register on
``axi_clk`` drives it in the SoC. ``rst_n`` can change at any falling edge of
``clk``, and the cases release it from 5 ``clk`` cycles before ``axi_rst_n``
to 5 cycles after it, one case for each cycle, the same cycle included. So
``rst_n`` ends on both phases of ``axi_clk``.

Once both resets have ended, every case runs these checks:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Control outputs
     - For 64 ``clk`` cycles, ``pt_ready``, ``bev_valid``, ``bev_last``,
       every AXI ready and valid, ``bist_done``, ``bist_fail`` and
       ``scan_out`` are 0 or 1.
   * - ``clk``-side read
     - ``BANK_STATUS`` is offered at the first falling edge of ``clk``
       before a rising edge of ``axi_clk``, once an edge of ``axi_clk`` has
       sampled both resets high. ``rvalid`` must rise by the fourth rising
       edge of ``axi_clk`` after the offer, with OKAY and 0x00030104, the
       register's value after ``rst_n``.
   * - ``axi_clk``-side read
     - ``ID`` is read next. ``rvalid`` must rise by the second rising edge
       of ``axi_clk`` after the offer, with OKAY and 0x564F5801.

A response with an unknown bit in ``rdata`` or ``rresp`` fails. The bounds
are the handshake's own latency, since the bus, the datapath and BIST are
idle. The slave takes the address at the first edge of ``axi_clk``, and
decodes it and toggles the request at the second. The ``clk`` side takes the
request at the next edge of ``clk`` and toggles the acknowledge at the one
after, which is the third edge of ``axi_clk``. The slave sees the
acknowledge and raises ``rvalid`` at the fourth. ``ID`` is answered at the
decode, on the second edge. For example, where both resets end at 15 ns,
the ``BANK_STATUS`` read is offered at 18 ns and ``rvalid`` rises at
24.5 ns.

Release 1.1 replaced the count of the ``rst_n`` length, and the bench fails
on the release 1.0 RTL. With ``XCHECK_RTL`` set to the RTL files of commit
5d3cc8f (the package first), ``make xcheck`` ends with ``XCHECK FAIL: 6 of
11 cases, 0 unknown control outputs, 12 reads missed or wrong``. The failing
cases are the same cycle and the five in which ``axi_rst_n`` ends first. In
each, ``BANK_STATUS`` is taken and never answered, and the slave then never
takes the ``ID`` read. The old count of the ``rst_n`` length stays unknown
through the reset, so nothing clears the acknowledge toggle, and the slave
cannot tell whether its request was answered. Where ``rst_n`` ends first,
the ``clk`` side sees ``axi_rst_n`` still asserted, which clears the toggle,
and those five cases pass. No control output is unknown in any case, so the
check of release 1.0, which made no access, passed. From any real start
state the old counter saturated within four cycles, so silicon of release
1.0 does not show the fault.

The bench was also seen to fail on the fixed RTL with bad copies of itself:
an expected ``BANK_STATUS`` of 0x00030105 (11 cases), a bound of three edges
for the ``clk``-side read (11 cases), ``rst_n`` held for 3 cycles (the case
in which ``axi_rst_n`` ends 5 cycles first) and ``rst_n`` left unknown (11
cases, with unknown control outputs).

BIST acceptance run
-------------------

The specification hands the block over only when memory BIST passes in
simulation on both the RTL and the final netlist, the scan- and
BIST-inserted netlist written after routing. That run has a testbench of its
own, ``vox_bist_tb`` in ``tb/vox_bist_tb.sv``. Like ``vox_tb`` it sees the
design only through its ports and the register map, so one source serves
both. On the netlist it uses the kit's cell models without their timing, our
SRAM models, and ``scan_en`` held low. All runs happen in one simulation:

#. Both resets, ``rst_n`` for 8 ``clk`` cycles and ``axi_rst_n`` for 5
   ``axi_clk`` cycles, then the reset values of the BIST registers and pins,
   and SLVERR for a read of ``BIST_CTRL`` and for writes to the three
   read-only BIST registers.
#. A clean run started from ``bist_start`` with ``CTRL.ENABLE`` set, which
   must read 0 afterwards. A write of 0 to ``BIST_CTRL`` must then start
   nothing.
#. Twenty runs with one stuck read bit, in macro 0 to 19 in turn. The bit is
   drawn at random within the macro's width from ``+seed``, the stuck value
   alternates, and the start comes from ``BIST_CTRL`` for even macro numbers
   and from the pin for odd ones. No reset comes between the runs, so each
   also shows that a start clears the previous result. The line of each
   injection names the macro's group, and the bench fails unless both groups
   have had injections (ten each).
#. Two runs with a stuck bit in one macro of group 0 and one of group 1, both
   chosen at random, the first started from the pin and the second from
   ``BIST_CTRL``. ``BIST_FAIL`` must hold exactly the two macros' bits.
#. ``rst_n`` alone, which must clear the results, then a clean run from the
   pin and one from ``BIST_CTRL``.

The fault model holds one stuck macro at a time. For the runs with a fault
in each group, the bench therefore moves the fault from the group 0 macro to
the group 1 macro 128 cycles into group 1's first element, which only
writes, so every read of either macro sees the fault. The two macros share
the stuck bit, drawn below 64 so that it lies in either width, and its value.

Every run is checked as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Length
     - ``bist_done`` rises exactly 5,126 cycles after the start, which lies
       within the specification's 8,000, and ``BIST_CYCLES`` reads the same
       count. The cycles are counted as the interface specification counts
       ``BIST_CYCLES`` (section BIST registers), from the edge after the one
       that samples ``bist_start`` high, or from the fall of ``bist_done``
       for a start from ``BIST_CTRL``, to the edge that raises
       ``bist_done``, both included.
   * - During the run
     - ``BIST_STATUS`` reads 0x1 right after the start, ``BIST_FAIL`` holds no
       bit but those of the injected macros, and a write of 1 to
       ``BIST_CTRL`` answers SLVERR.
   * - Result
     - ``bist_fail``, ``BIST_STATUS`` (0x2 or 0x6) and ``BIST_FAIL``, which
       must hold exactly the bits of the injected macros, or 0 in a clean
       run.
   * - Pins
     - After the first reset, ``bist_done`` and ``bist_fail`` are never
       unknown, and ``bist_fail`` is never high without ``bist_done``.

The SRAM models take their macro number from their instance path. The flat
netlist names them with escaped names such as ``\u_win.u_ring_mem1.u_macro``,
which the simulator reports as ``u_win.u_ring_mem1.u_macro``, so the same
names match. The injections check that mapping, since each of the 20 macro
numbers must flag exactly its own bit.

The bench prints one line per run and injection and ends with
``BIST ACCEPT PASS`` or ``BIST ACCEPT FAIL``, and a failure also ends the
simulation with a nonzero status. ``make bist-accept`` runs it on the RTL,
and ``make bist-accept BIST_NETLIST=build/flow/final/vox.v`` on the final
netlist. For the 1.1 GHz grade, ``BIST_NETLIST`` names
``build/vox-1100/flow/final/vox.v`` and ``BIST_PERIOD=0.909`` sets the clock
period. Logs go to ``build/bist_accept/``. The run takes 0.6 s on the RTL.
The own checks of ``make signoff`` run it on the RTL and on the final
netlist of each grade at that grade's period.

In release 1.0 the run was seen to fail on two bad inputs. A copy of the
bench that expects each fault on the neighbouring macro ended on the final
netlist with exit status 1, ``BIST_FAIL 0x00001, expected 0x00002`` and 20
errors, then ``BIST ACCEPT FAIL``. A copy of the 256 x 128 model without its
injection ended on the RTL and on the netlist with ``bist_fail 0, expected
1``, ``BIST_FAIL 0x00000, expected 0x00002`` and 57 errors, then
``BIST ACCEPT FAIL``.

Some things this run does not show:

- ``axi_rst_n`` is released two ``clk`` cycles after ``rst_n``, so this run
  shows only that order of release. In release 1.0, a release of both in the
  same cycle from an all-X start left no ``clk``-side access answered.
  Release 1.1 fixes that, and the four-state reset check covers every order
  of release up to five cycles apart (see `Four-state reset check`_).
- The models inject a stuck read bit at every address. Coupling and address
  faults, which March C- also finds, are not injected.
- The faults of the two groups are present one after the other, never at
  once. Faults in both groups for the whole run are simulated on the RTL
  alone (see `BIST groups`_).
- The netlist runs without cell delays, so the BIST paths at 1.0 GHz are
  covered by timing sign-off in the ``bist`` mode, not by this run.

BIST start during reset
-----------------------

A rise of ``bist_start`` while ``rst_n`` is asserted must be ignored
(interface specification, section Memory BIST), and release 1.1 failed that
at the last edge of the reset (Design review, R16). The fix came with the ECO
of release 1.2 and has been part of ``rtl/`` since release 2.0.
``vox_bist_start_tb`` in ``tb/vox_bist_start_tb.sv`` drives a
minimum-length ``rst_n`` of 8 ``clk`` edges and moves ``bist_start`` through
it:

- a one-cycle pulse at each of the 8 edges in turn,
- a rise at each of the 8 edges, held past the end of the reset,
- a level held high from before the reset to after it.

Before each case it writes a word of the beam table. After each one it
requires that ``bist_done`` stays low, ``BIST_STATUS`` and ``BIST_CYCLES``
read 0, ``BANK_STATUS`` answers OKAY with its reset value, and the beam word
reads back unchanged with OKAY. A rise at the first edge after the reset,
and a rise after a level held through it, must each start a run, and so must
a start from ``BIST_CTRL`` after the second. Each of these runs must pass
with ``BIST_CYCLES`` exactly 5,126 and equal to the count at the pins. The
bench ends with ``BIST START PASS`` or ``BIST START FAIL`` and the failing
cases.

``make bist-start`` runs it on ``rtl/`` in 0.3 s, in CI and in the own
checks of both grades. On the release 1.1 RTL the two cases at edge 8
failed, with a run already under way and every ``clk``-side access answered
SLVERR::

    BIST START FAIL: pulse at reset edge 8, rise at reset edge 8, held

The bench was seen to fail on a copy of the RTL that presets the first
sample instead of the second (the rise at the first edge after the reset is
then lost) and on one where the pin is never seen.

BIST groups
-----------

March C- runs on two groups of ten macros, group 0 first and then group 1.
The interface specification (section Memory BIST) and the specification
(section Test) list the groups. Each macro is requested, and clocked, only
while its own group runs. The acceptance run sees the result of every macro
at the ports, but not when each macro was tested. ``vox_bist_group_tb`` in
``tb/vox_bist_group_tb.sv`` therefore also looks inside ``dut`` at the clock
pin (``clk``) and the request (``ce_in``) of every ``u_macro``, so it runs on
the RTL alone. ``make bist-group`` runs it in 1.1 to 1.5 s, and it ends with
``BIST GROUP PASS`` or ``BIST GROUP FAIL`` and the failing runs. The own
checks of both grades run it, and in CI it runs as part of the mutants'
check below.

Before the first run, the bench writes a random word, nonzero in every
lane, to one address of each macro through the debug port and reads it
back. That leaves the word in the macro's read register, so that a compare
taken in the wrong cycle or for the other group fails.

Every run that reaches its end is checked as follows. Edges are counted from
the one that samples the start (for a ``BIST_CTRL`` start, the edge before
the fall of ``bist_done``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Clock edges
     - Each macro sees exactly one clock edge in each cycle in which it is
       requested, and none in any other cycle.
   * - Windows
     - Group 0's requests fall at edges 4 to 2,563 and group 1's at edges
       2,564 to 5,123. Each 256-word macro is requested in every cycle of
       its window (2,560 requests), and the beam table 1,280 times within
       its window. No request is unknown.
   * - End
     - ``bist_done`` rises once, at edge 5,126. ``bist_fail``,
       ``BIST_STATUS``, ``BIST_FAIL`` (the injected bits) and
       ``BIST_CYCLES`` (5,126) are as expected.

The runs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - Clean runs
     - One run started from the pin and one from ``BIST_CTRL``.
   * - Faults in both groups
     - Two runs, one from each start, with a fault in each group for the
       whole run. The fault model holds a stuck bit in one macro, and a
       force holds one bit of another macro's ``rd_out`` (bit 77 of
       ``u_enc/u_pool_mem3`` high with a group 0 macro in the model, bit 5
       of ``u_win/u_sum_mem2`` low with a group 1 macro). ``BIST_FAIL`` must
       hold exactly both bits.
   * - Start during a group
     - For each group, a rise of the pin and, in another run, a
       ``BIST_CTRL`` write, about 1,000 cycles into the group's window, with
       a stuck bit in a macro of the other group. The write must answer
       SLVERR and ``BIST_STATUS`` must read RUNNING. The run must end with
       one rise of ``bist_done`` at edge 5,126, its windows and the fail bit
       unchanged.
   * - ``rst_n`` during a group
     - For each group, ``rst_n`` for 8 cycles 1,500 cycles into the group's
       window, after a stuck bit in a group 0 macro has set its fail bit.
       After the reset, ``bist_done`` and ``bist_fail`` must be low and
       ``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` must read 0. From
       the reset's third edge until 100 cycles past the end that the run
       would have had, no macro may see a request or a clock edge, and
       ``bist_done`` must not rise. A clean run follows and must take
       exactly 5,126 cycles.

Mutants of the grouping
~~~~~~~~~~~~~~~~~~~~~~~

``make bist-mutants`` (``scripts/bist_mutants.py``) applies 23 hand-written
mutants of the grouping, one at a time, to a copy of ``rtl/``, and runs the
acceptance, start and group benches on each copy. The unmutated copy must
pass all three first, and every mutant must be killed, which means that at
least one bench ends with its FAIL line. A substitution whose text does not
occur exactly once fails the check before any mutant runs, and a build
error, a crash or a time-out gives no verdict and fails it too. CI runs it,
and it takes 46 to 48 s.

==  ====================================================  ========================
#   Mutant                                                Killed by
==  ====================================================  ========================
0   group never switches to 1                             acceptance, start, group
1   group set to 1 at the start of a run                  acceptance, start, group
2   group not cleared at the start of a run               acceptance, start, group
3   switch to group 1 skipped                             acceptance, start, group
4   switch to group 1 one operation early                 acceptance, start, group
5   group 1 starts at the last element                    acceptance, start, group
6   ``group_select`` stuck at group 0                     acceptance, group
7   ``group_select`` stuck at group 1                     acceptance, group
8   ``group_select`` inverted                             acceptance, group
9   ``group_select`` with both bits high                  group
10  ``ce`` not masked by group                            group
11  compare strobe not masked by group                    acceptance, start, group
12  compare strobe takes the current group                acceptance, group
13  start taken while group 1 runs                        group
14  256 x 128 wrapper takes the other group's ``ce``      acceptance, start, group
15  256 x 128 wrapper takes the other group's ``cmp``     acceptance, start, group
16  256 x 128 wrapper compares on either group's ``cmp``  acceptance, start, group
17  256 x 128 clock gate open through BIST                group
18  128 x 64 wrapper takes the other group's ``ce``       acceptance, start, group
19  128 x 64 wrapper takes the other group's ``cmp``      acceptance, start, group
20  ``u_ring_mem0`` moved to group 0                      group
21  ``u_beam_mem`` moved to group 0                       group
22  ``u_ctr_mem`` moved to group 1                        acceptance, group
==  ====================================================  ========================

The check was seen to fail on a surviving mutant (the group register's reset
removed), on a text that occurs twice, on a text that is absent, and with a
simulator that does not run.

What these benches leave open:

- A mutant that removes the group register's reset cannot be killed at the
  ports, because the drain sets the group to 0 before any request, and the
  March state gates ``ce`` and both compare strobes. It is not in the list.
- Six mutants (9, 10, 13, 17, 20 and 21) are killed by the group bench
  alone. Sign-off's bench and mutant checks run the locked testbench, so
  they cannot count them.
- Faults in both groups at the same time are simulated only on the RTL.
- The windows are pinned to exact edges, so any change to the depth of the
  BIST pipeline changes the interface specification and the bench together.
- A start or ``rst_n`` during the drain or in the last four cycles of a run,
  ``rst_n`` at other cycles within a group, and coupling and address faults
  are not covered.

Spare cells
-----------

``scripts/check_floorplan.py``, which CI runs on the placed layout, holds
the spare cells to the plan in the specification, section Spare cells.
Every spare's name must parse, its cell must match its function, each
cluster must hold the mix by function and one tie cell, and the spares must
make 0.7% to 1.3% of the placed cells. From every placed cell of the four
control units, the nearest spare of each function must lie within 90 um
(Manhattan, between centres). In the base layout every gate input and each
flip-flop's data must be on its cluster's tie net, and every gate output
open. It was seen to fail on copies of a placed layout with a NAND2 taken
out of a cluster (``spare cluster 5: 2 nand2, not 3``), a cluster moved
200 um away (the reach, for all ten functions), a gate output connected, a
flip-flop's data and clock pins cut, a wrong cell, a name that does not
parse, the spares removed (``no spare cells``) and a share range that
excludes the measured one.

Speed grade
-----------

Both grades build from ``rtl/``, into which release 2.0 folded the two
patches of the 1.0 GHz ECO and the grade's macro clock gates. ``make
fold-lec`` showed the fold exact once, on the commit that folded them, by
equivalence of the synthesized netlists (run record of the fold). CI does
not repeat it.

The 1.1 GHz grade is ``rtl/`` at 0.909 ns, with no patch, and it runs the
locked testbench unchanged. Its design description,
``build/vox-1100/design.json``, is made by make from ``design.json`` with
the grade's clock periods, and ``make ci-1100-function`` runs sign-off's
lock, design and bench checks on it in CI. These give nine runs, with 32.162
cycles a point and 5,126 BIST cycles as at 1.0 GHz (the simulator applies
0.91 ns). ``make own-checks-grade`` runs on the grade's layout what ``make
own-checks-base`` runs on the 1.0 GHz layout, at the grade's period: the
four-state check and the BIST start and group benches on ``rtl/``, the scan
shift simulation and the chain check, the BIST acceptance run on the RTL and
on the final netlist with ``clk`` at 0.909 ns (``BIST_PERIOD``, since the
bench's clock period is a plusarg, 1 ns by default), the gate check on the
RTL and the final netlist with its two bad inputs on the netlist (section
Macro clock gates), the SLVT, utilization and pin checks on the final DEF,
and the floorplan check with the spare plan on the placed DEF. The port
registers' spread around the mean clock arrival is sign-off's ``clocks``
check, and latency and skew, for which the specification gives no limit,
are its figures.

``make lef-compare`` (``scripts/compare_lef.py``) holds a grade's LEF to
release 1.4's 1.0 GHz LEF, which the repository keeps in ``flow/reference/``
as a reference that ``scripts/release_reference.py`` generated from the
views of the release run signoff-8. It compares the macro's name, class,
origin, size and symmetry, and every pin with its direction, use and
shapes, supply pins included. Obstructions are counted only. ``make
signoff`` runs it on the LEF of each grade. It was seen to fail on copies of
the 1.0 GHz LEF with one pin's shape moved by 48 nm (``pin bev_ready:
shapes differs``), the die 0.14 um taller, a pin removed, and an unknown
statement in the macro (which it cannot read and so fails).

``flow/gap.tcl`` and ``scripts/gap_table.py`` write the tables of endpoints
by class, which ``make tables`` makes for both routed layouts with their
sign-off's parasitics. The table fails on a file without its header, a row
that does not parse, and a mode and corner missing from the set (each
seen), and the timing session fails on a missing constraints file or
library (seen with a mode that has no file and a library folder that does
not exist). The sequential libraries that it reads are copies without the
clock gates' conditions on their clock arcs, as sign-off reads them. The
copy fails unless it takes out exactly ten lines from each library, which
it did when its first pattern took forty.

Macro clock gates
-----------------

Each macro is clocked through its own gate in its wrapper, which opens only
in a cycle with a request, and in scan shift through the gate's test
enable. The memory model does nothing on an edge without a request, so
neither the testbench nor equivalence can see a gate that is left open
(Design review, P2). ``make gate-check`` binds a monitor
(``tb/vox_gate_monitor.sv``) to both macro models and runs three
simulations on ``rtl/`` or, with ``GATE_NETLIST``, on a final netlist, with
``clk`` at ``GATE_PERIOD`` (1.0 or 0.909 ns). From the first rising edge of
``clk`` after reset, the monitor counts each clean rising edge at the
macro's clock pin, the cycles in which its ``ce_in`` is high at the rising
edge of ``clk``, the edges in a cycle without a request, the requests
without an edge, and any edge to or from X or Z. ``scripts/gate_check.py``
then judges the three runs:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Rule
   * - Workload
     - The locked testbench's ``workload`` run, which must end with
       ``BENCH PASS``. Every clock edge falls in a cycle in which the macro
       is requested, and every request has its edge.
   * - BIST
     - The locked testbench's ``bist`` run, with the same rules. A BIST run
       lasts from a rise of ``bist_start`` or a fall of ``bist_done`` to the
       next rise of ``bist_done``, and every macro must see the same runs.
       Within each BIST run, a group's window is the longest stretch of
       cycles in which more than 5 of its 10 macros have an edge. The check
       fails if the two windows overlap, if group 1's comes first, or if a
       macro has edges outside its group's window or none inside it.
   * - Scan shift
     - ``tb/vox_gate_shift_tb.sv`` holds both resets low for 16 cycles, then
       raises ``scan_en`` for 320 cycles at 10 ns, with ``scan_in`` at 0 and
       ``axi_clk`` equal to ``clk``. Every gate's enable pin is forced to 0
       by a file that make generates with the RTL's or the netlist's
       instance names, and read back at the end. Each macro must see exactly
       320 clock edges, none of them from X.

The shift run forces the enables because on a netlist the requests cannot
be held low from the ports. After a flush, 9 of the 20 macros were seen with
``ce`` at a known 1. All 20 macros must report in every run, and the report
gives each macro's edges and requests in each run and the two windows of
every BIST run.

The check takes about 11 s on the RTL and 43 s on the 1.0 GHz final
netlist. CI runs it on the RTL, and the own checks of each grade run it on
the RTL and on the final netlist at the grade's period. Two targets run it
on a copy with one faulty gate and pass only if the check then fails on that
macro alone. ``make gate-check-bad`` ties an enable high. On the RTL this
is the enable of the 128 x 64 wrapper's gate, which serves
``u_bin.u_beam_mem`` alone, and on a netlist the ENA pin of
``u_enc.u_pool_mem0``'s gate cell. ``make gate-check-bad-test`` ties a test
enable low, on the RTL the wrapper's ``test_en`` (the check then fails on
``u_bin.u_beam_mem``) and on a netlist the SE pin of ``u_scat.u_ctr_mem``'s
gate cell. The netlist copy fails the shift run on ``u_scat.u_ctr_mem``
alone, with these two reasons::

    320 cycles of an open gate without a clock edge
    0 clock edges for 320 clk edges with scan_en high

``scripts/tie_gate_enable.py`` makes each copy and fails unless it finds the
instance and its pin exactly once. CI runs both targets on the RTL, and the
own checks run them on each final netlist.

On release 1.4's grade netlist, whose BIST ran on all 20 macros at once, the
BIST rule fails with ``the group windows overlap in 70 of 70 BIST runs``.
The check was also seen to fail on a missing netlist, bench or design
description, a time-out, a missing log, a crash, a run without its exit
status, a missing run, a monitor line that does not parse, a BIST run that
never finished, a missing read-back of an enable, and a log edited to add 10
edges at one macro inside the other group's window. In release 1.4, with the
workload and BIST runs alone, it failed on the release 1.3 netlist, which
has no gates, and on an RTL copy with one enable tied to X.

A netlist run starts from X, and the scan chains run through registers
without reset, so ``scan_out`` stays unknown and the bench would report it
in every cycle. The monitor's file ties ``vox_tb.scan_out`` low in netlist
runs (``+gate_tie_scan_out``). The scan shift simulation covers the chains.

What the check does not see:

- Edges in the drain, before the first window, are checked against the
  requests alone.
- The shift run forces the enables, so it never sees an enable that toggles
  during shift, and it does not check the chains, which the scan shift
  simulation does.
- A fault that moves all ten macros of a group together is not seen.
- The runs have no delays, so glitches at a clock pin are not seen.
- The read-back of a forced pin shows only that the instance exists.

Power by group and in BIST
--------------------------

``make power-groups`` splits a sign-off run's workload power into each
macro (its Liberty power and the adder of the ``[power]`` table), the clock
network, registers, combinational cells and standard-cell leakage, with
each macro's request rate (the duty of its ``ce_in`` in the workload
activity). Instances are sorted by the clock and register lists of
sign-off's own power session, and the groups must add up to every group
figure of the sign-off report within 0.01 mW. It was seen to fail on a
table with one macro removed, on activity without one macro's ``ce_in``,
and on the 1.0 GHz adders given for the grade.

``make bist-power`` runs the locked testbench's ``bist`` run on a final
netlist and dumps its activity (``tb/vox_activity_dump.sv``) from the rise
of ``bist_start`` to the rise of ``bist_done``, and, in a second run of the
same seed, over the 200 cycles before the start. ``flow/activity_power.tcl``
computes the power of each window in OpenSTA with sign-off's libraries, its
typical corner, its parasitics and port loads, and the macro adders, and
fails unless every pin has an activity. The same session fed with
sign-off's own workload activity must give sign-off's ``power_mw`` within
0.5%. It gave it to within 0.001% on both netlists of release 1.3. It was
seen to fail on a dump without its window, on an idle window placed after
the start, on a missing simulation log, and on a netlist that is not the
one of the sign-off folder. The netlist runs start from X, as for the gate
check, and let through the bench's reports of an unknown ``scan_out``
alone. The dump module checks that ``bist_fail`` is 0 at ``bist_done``.

``make bist-ir`` (``mk/ir.mk``, ``flow/bist_ir.tcl``, ``scripts/bist_ir.py``)
gives the static drop of a final layout on the BIST run's activity, beside
the drop on the workload's (Design review, T1). Each instance's load is its
power in the tables of ``make bist-power``, at sign-off's corner, with the
macro loads of the ``[power]`` table added. Each rail is fed from every one
of its M9 pin shapes, as sign-off feeds it, and each window is solved in a
session of its own. The table gives each rail's worst drop in both windows
beside sign-off's own ``ir`` figure, and what the larger drop leaves of the
specification's 3% for the top. On release 1.4's layouts the workload column
agreed with sign-off's ``ir`` figure within 0.02 mV. The analysis stops on
loads that do not fit the layout (seen with the ECO's power file on the
grade's DEF), a missing source, a time-out, a report line that does not
parse and a missing section of the report. It is an analysis for the
integration notes, and sign-off's ``ir`` stays the check. ``make signoff``
runs it on both final layouts after their sign-off.

Its limits:

- The drop is that of the mean power over the BIST window, not of the peak,
  and it is static, not dynamic.
- Each macro is a black box whose current is spread evenly over the nodes
  of its supply pins.
- The sources are ideal and sit on the M9 pins.
- The figure is the drop at the worst node, not at the worst pin.
- The M8 and M9 sheet resistance of 0.401 ohm a square is taken from
  sign-off's run, since the kit's RC file stops at M7.

Hold buffers by cause
---------------------

``make hold-causes`` runs ``flow/hold_causes.tcl`` on a routed layout
(``HOLD_CAUSES_FLOW`` names its flow folder) and names the cause of each
hold buffer. The script extracts the layout's wires, times them at FF, and
reads each chain of hold buffers from the worst min path through the end
that the chain feeds. The first of these that applies is the chain's cause:

#. not needed on extracted wires, where the path meets the flow's hold
   margin without the chain,
#. input port budget, where the path starts at an input port,
#. clock skew, where the capture clock comes later than the launch clock by
   more than the tree's skew bound (``clock_max_skew``, 15 ps),
#. short path, in every other case.

The table has a row for each class of ``flow/hold_classes.tcl`` (scan link,
register to register, port, macro input), a column for each cause, and a
column for the buffers that lie on no end's worst path. The script fails if
the classes do not add up to the layout's hold buffers. It is an analysis,
not a check of a target, and ``make tables`` runs it on both routed
layouts.

Compact derivative
------------------

``vox-compact`` is the 1.0 GHz block's netlist in its own outline, so its
RTL checks are those of ``vox``: sign-off's function checks run on the same
``design.json``. ``make own-checks-compact`` runs on the derivative's layout
what ``make own-checks-base`` runs on the 1.0 GHz layout, at 1.0 ns, with
the derivative's settings for the floorplan, utilization and pin checks.
``make signoff`` runs it beside the grade's sign-off, and runs the
derivative's power by group, clock power, BIST power, BIST-run drop, macro
gate table, views, LEF comparison and hold offset after the derivative's
sign-off.

The derivative's own checks of its outline and pins:

- The floorplan, utilization and pin checks read a level's settings after
  the common ones (``CHECK_SETTINGS``), and hold the frozen width where a
  level gives one, 2:1 where it does not, the frozen rows, the level's
  utilization and its pin bands. ``make check-floorplan-wrong-level`` runs
  each level's check on the other level's placed layout and passes only if
  the check fails there: ``core aspect 1.595, not 2:1`` and the
  utilization for the derivative's layout with the 1.0 GHz settings, and
  ``core 379.08 um wide, not the level's 302.28 um``, the utilization and
  the pin bands for the 1.0 GHz layout with the derivative's settings. CI
  runs it.
- ``make lef-compare-compact`` holds the derivative's LEF to release 1.4's
  by the rule in the views document. ``make lef-compare-variant`` makes a
  synthetic derivative of release 1.4's LEF (306.60 um wide, north and
  south pins 38.40 um west), which must pass, and ``make
  lef-compare-bad-west`` and ``make lef-compare-bad-grid`` make one with
  ``pt_valid`` moved 0.192 um along the west edge and one with an offset of
  38.25 um, which must fail on that pin and on the offset's grid. CI runs
  all three. ``lef-compare-bad-unread`` and ``lef-compare-bad-missing``
  show the comparison failing on an unread statement and a missing file.
- ``make channels`` gives area, density and global-route demand by opening
  of a layout. ``make channels-bad`` feeds it a dump cut short, a garbled
  gcell line, a garbled component, a missing DEF and widths that overrun
  the core, and passes only when each ends as unreadable.
- ``make hold-offset`` times hold at FF per endpoint in the hold stage's
  view and in sign-off's, and splits the difference into corners, clock
  gate arcs, modes, extraction and session. It fails unless its sign-off
  view's worst equals sign-off's own report within 0.1 ps, and ``make
  hold-offset-bad`` shows it failing on a table cut short.
- ``make clock-power`` splits a sign-off run's clock power by part. It
  fails unless its parts add up to sign-off's clock power within 0.01 mW
  and its session's power matches sign-off's table within 0.5%, and
  ``make clock-power-bad`` shows it failing with the macro branch buffers'
  rows taken out.
