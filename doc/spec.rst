Hjorring-VOX specification
==========================

Hjorring-VOX turns the lidar point stream into pillar features for the NPU.
Points arrive on the west edge in scan order, are converted to x, y and z and
binned into cylindrical sectors, wait in a four-sector ring until their sector
closes, are encoded by an 8-to-64 linear layer with max-pooling per bin, and
leave on the east edge as bilinearly weighted beats addressed to cells of a
512 x 512 bird's-eye-view grid. The block is one flat level, ``vox``, in ASAP7
at 1.0 GHz, with 20 single-port SRAM macros, full scan and memory BIST.

Ports, registers and formats are in the interface document. This document
gives the arithmetic, the pipeline and the budgets. Every formula here is
bit-exact: the reference model in ``model/`` computes the same values, and the
testbench compares every beat and status register against it.

This is revision 2.1 of the specification. It adds the compact derivative
``vox-compact``, the same block in an outline a fifth smaller (section
Compact derivative).

Notation: ``>>>`` is an arithmetic (floor) shift of a signed value, ``>>`` a
logical shift of an unsigned one. ``sat_n(v)`` clamps v to the signed n-bit
range, ``usat_n(v)`` to the unsigned one. Products are exact before shifting.

Rates
-----

The sensor gives 128 beams x 4,096 columns x 2 returns x 20 Hz = 20,971,520
points per second, which is 47.68 cycles per point at 1.0 GHz. A sector is
four columns and holds at most 128 x 4 x 2 = 1,024 points; at the full rate it
lasts 4 x 12,207 = 48,828 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work per full-density sector
     - Cycles
   * - binning
     - 1,024 points, at most one every 3 cycles
     - 3,072
   * - encoder, ``ENC_LANES`` = 16
     - 1,024 x 512 MACs
     - 32,768
   * - scatter, one beat a cycle and 16 cycles before each occupied bin
     - at most 256 bins x (4 cells x 8 beats + 16)
     - 12,288
   * - encoder and scatter in series
     -
     - 45,056 (92% of 48,828)

The encoder runs ``ENC_LANES / 4`` points at a time and spends 128 cycles on a
batch, so a sector of n points takes 128 x ceil(n / (``ENC_LANES`` / 4))
cycles. For a full sector of 1,024 points:

.. list-table::
   :header-rows: 1

   * - ``ENC_LANES``
     - Points a batch
     - Encoder cycles
     - With scatter
     - Share of 48,828
   * - 12
     - 3
     - 43,776
     - 56,064
     - 115%
   * - 16
     - 4
     - 32,768
     - 45,056
     - 92%
   * - 20
     - 5
     - 26,240
     - 38,528
     - 79%
   * - 24
     - 6
     - 21,888
     - 34,176
     - 70%

At 12 lanes the encoder and scatter miss the sector budget, so 16 is the
smallest count that sustains full density. The testbench measures the sustained rate as
``FIGURE cycles_per_point``; the specification's limit is 47.6. A stream of
full sectors with every bin occupied and every cell in the grid takes about
44 cycles a point.

The time from a point's take to its sector request and its write, from a
close to the encoder's start, and from the encoder's end to the first beat is
free beyond the figures given here. Software waits on the bits of
``BANK_STATUS``.

Binning
-------

A point taken at the input carries range r, intensity i, beam b and column c.
The beam table word gives sin_el, cos_el and lag (see the interface document).

1. Azimuth column a = (c - lag) mod 4096, sector s = a >> 2, quadrant
   q = a >> 10, table index e = a mod 1024. The point azimuth table entry e
   gives (sin_az, cos_az).
2. rho = usat_16((r * cos_el) >>> 15) and zc = sat_16((r * sin_el) >>> 15),
   with r unsigned and the table values signed.
3. With P = (rho * cos_az) >>> 15 and Q = (rho * sin_az) >>> 15, rho taken
   as unsigned:

   ========  ===========  ===========
   q         x            y
   ========  ===========  ===========
   0         P            Q
   1         -Q           P
   2         -P           -Q
   3         Q            -P
   ========  ===========  ===========

   and then x = sat_16(x), y = sat_16(y). The negation follows the shift.
4. Ring: ring = the number of k in 0 to 63 with rho >= ``RING_EDGE[k]``
   (unsigned compare). Slice: slice = the number of j in 0 to 2 with
   (zc >>> 2) >= ``SLICE_THR[j]`` (signed compare). Bin = 4 ring + slice.
5. The point is dropped and counted:

   - in ``DROP_LATE`` if the sector window reports its sector as closed;
   - otherwise in ``DROP_RANGE`` if r = 0 or ring = 64;
   - otherwise in ``DROP_FULL`` if its sector already holds 1,024 points.

   A dropped point still advances the sector window (see below).
6. The point record, 64 bits:

   =======  ===========  ====================================
   Bits     Field        Value
   =======  ===========  ====================================
   13:0     x            x >>> 2, signed, 1 LSB = 4 cm
   27:14    y            y >>> 2, signed
   39:28    z            sat_12(zc >>> 2), signed
   47:40    range        rho >> 8, unsigned, 1 LSB = 2.56 m
   55:48    intensity    i
   63:56    bin          4 ring + slice
   =======  ===========  ====================================

Ring and slice use the settings bank of the point's sector (see Sector
window); binning asks the window for it before it compares.

Sector window
-------------

The window has four slots, used in turn. A slot is EMPTY, FILLING, CLOSED
(waiting for the encoder) or ENCODING. Slot k owns point-ring macros 2k and
2k + 1 and bin-sum macro k. At most two slots fill at once: the oldest open
sector lo and lo + 1.

Every point, dropped or not, makes a sector request with its sector s and its
raw column c. The window then acts in this order:

1. Close: c has passed the end of a filling sector f by the largest lag when
   ((c - (4f + 4 + L)) mod 4096) < 2048, with L the ``MAX_LAG`` of f's bank
   (at most 4). Each filling sector is tested, oldest first, and closed if c
   has passed its end.
2. If s is filling, the point goes to its slot.
3. If s lies up to 511 sectors behind the newest sector opened ((newest - s)
   mod 1024 < 512), the point is late.
4. Otherwise sectors open in sequence, newest + 1, newest + 2, ..., up to s.
   Every sector in between opens and closes empty, so each revolution passes
   every sector, sector 0 and sector 1,023 included. A sector in between
   closes as soon as it has opened, before the next one opens. A third filling
   sector forces the oldest to close first, and so does a filling sector in
   the slot next in turn. An opening waits for an EMPTY slot. Meanwhile
   binning takes one more point, and then holds ``pt_ready`` low until the
   opening is made.

The window takes one action a cycle. It answers a request only after the
closes and openings that the request needs, only after a pending ``FLUSH``
or rise of ``CTRL.ENABLE`` has closed the filling sectors, and, for an
opening, only once the slot is EMPTY. Binning holds at most two taken points
whose requests are not yet answered, and holds ``pt_ready`` low while it
holds two. No point is lost or reordered.

After ``rst_n``, after BIST and after ``CTRL.ENABLE`` rises, no sector has
opened yet, and the first request opens s at once. A write to ``FLUSH`` closes
every filling sector, oldest first; the history is kept, so later points for those sectors
are late. A ``FLUSH`` acts when it reaches the window, which may be between
two openings of one request that opens many sectors; the sectors that the
request still has to open, its own included, then open after the ``FLUSH``
and stay filling. A point still in binning is late if the ``FLUSH`` closed
its sector, so software waits for ``BANK_STATUS`` input idle before it
writes ``FLUSH``. Clearing ``CTRL.ENABLE`` leaves filling sectors as they are. A rise
of ``CTRL.ENABLE`` first closes every filling sector, as ``FLUSH`` does, and
then forgets the history.

A sector takes the active bank when it opens. If a commit is pending and the
sector is 0, or it is the first opening after ``rst_n``, BIST or a rise of
``CTRL.ENABLE``, the pending bank becomes active first and the sector takes it.

Points are written in arrival order, as records 0 to n - 1 of the slot. Record
p lies in ring macro 2k + p[9], word p[8:1], bits 63:0 for even p and 127:64
for odd p. A pair register holds an even record until its odd partner comes;
an odd last record is written at close with zeros in bits 127:64.

Each bin-sum word holds, for one bin, the signed 32-bit sums of x, y and z (the
record fields, sign-extended) in bits 31:0, 63:32 and 95:64, and the count in
bits 127:96. A 256-bit occupancy bitmap marks bins already written, so the
first point of a bin writes its own values with count 1 and later ones read,
add and write back. There are two bitmaps, as there are two pair registers:
a sector takes one when it opens and frees it when it has closed, and an
opening also waits for a free one. Points enter the bin-sum pipeline in a fixed
three-cycle slot: the read is issued in phase 0, the read data is registered,
the add and its bypass sit in one cycle, and the sum goes through a write
register to the macro at read + 4, which is phase 1 of the next slot. A
one-deep bypass from the write register covers back-to-back points in one bin.

Binning may ask for the next point's sector before it sends the previous
point's write, so a sector can close while one of its points is still on its
way. Binning therefore sends each point write at most 15 cycles after the
cycle in which its request was answered, and a closing slot takes point
writes until 15 cycles after its last answer. Only then is its lone even
record written, and the slot closes once its pair register and its bin-sum
pipeline are empty. Closed slots go to the encoder in the order in which they
closed.

Encoder
-------

The encoder takes one closed slot at a time, in order, and only after scatter
has finished the previous sector. It reads records 0 to n - 1 and groups them
into batches of B = ``ENC_LANES`` / 4 points (the last batch may be short).

Features. For a record with bin sums (Sx, Sy, Sz) and count N:

- recip = floor(65536 / N), mean_x = (Sx * recip) >>> 16, and likewise y, z;
- v = (x, y, z, intensity, range, x - mean_x, y - mean_y, z - mean_z), the
  first five from the record (x, y, z signed, the others unsigned);
- f_k = sat_8((v_k * ``FEAT[k].MUL``) >>> ``FEAT[k].SHIFT``), k = 0 to 7.

Linear layer. Channel word ch of weight set s holds w_0..w_7, bias, mult and
shift. For every point and channel:

- acc = bias + sum over k of w_k * f_k, in 32-bit two's complement;
- t = (acc * mult) >>> shift, with acc signed and mult unsigned;
- y = 0 if t < 0, 127 if t > 127, else t.

Each point slot has four 8 x 8 multipliers, so a channel takes two cycles, and
the 64 channels of a batch take 128 cycles. The weight memory is read every
second cycle, and window accesses use the other cycles. A feature stage
prepares the next batch while the lanes run the current one.

Max-pool. pool[bin][ch] = the largest y over the sector's points in that bin.
Channels 16m to 16m + 15 of a bin form word bin of pool macro m, channel
16m + j in bits 8j+7:8j. A 256-bit pooled bitmap, cleared at each sector start,
by ``rst_n`` and by BIST, marks bins already written in this sector: the first
point of a bin writes its word, later ones read, take the maximum and write
back, one after another in record order. Pool contents are never assumed to be
zero.

At the end of a sector, once its last pool word is written, the encoder frees
the slot and hands scatter the sector number, its bank and the pooled bitmap.
``sec_done`` and ``scat_start`` come in the same cycle, so the sector's bank
and weight set stay busy without a gap.

Scatter
-------

Scatter walks the set bits of the pooled bitmap in ascending bin order. The
centre azimuth table entry s (word s >> 2, lane s mod 4) gives (sin_s, cos_s)
for sector s, over the full circle.

For bin = 4 ring + slice:

1. rc = (E_in + E_out) >> 1, with E_out = ``RING_EDGE[ring]`` and
   E_in = ``RING_EDGE[ring - 1]``, or 0 for ring 0.
2. cx = (rc * cos_s) >>> 15 and cy = (rc * sin_s) >>> 15.
3. gx = ((cx - ``GRID_X0``) * ``CELL_SCALE``) >>> 8 and
   gy = ((cy - ``GRID_Y0``) * ``CELL_SCALE``) >>> 8, signed with 8
   fraction bits.
4. col0 = gx >>> 8, ax = gx mod 256; row0 = gy >>> 8, ay = gy mod 256.
5. wx0 = 256 - ax, wx1 = ax, wy0 = 256 - ay, wy1 = ay, and the weight of cell
   (row0 + i, col0 + j) is w_ij = (wy_i * wx_j) >> 8, 0 to 256.
6. For each of the four cells that lies in the grid (row and column 0 to 511),
   in the order 00, 01, 10, 11, eight beats go out: beat g carries channels 8g
   to 8g + 7, each as the 16-bit value w_ij * pool[bin][ch].

Scatter handles one bin at a time. It reads the occupancy bitmap one aligned
group of 16 bins a cycle, from the bin after the last one found (bin 0 for a
sector's first), with the bins below that start masked; it then spends
fifteen cycles on steps 1 to 5, which share one multiplier, and sends the
bin's beats, one a cycle while ``bev_ready`` is high. So a bin takes 16
cycles before its first beat when the first group read holds it, as every bin
of a full sector does, and one more for each group read before that. The
first read finds nothing when the last bin found is not the last of its group
and no later bin of that group is set, so the next bin then takes at least 17
cycles although that group is not empty. A bin whose four cells all lie
outside the grid takes the same cycles and sends no beat.

When the sector is 1,023, the last beat carries ``bev_last``. If it has no
beat, one zero beat with tag 0 and ``bev_last`` goes out.

The output register holds ``bev_valid``, ``bev_data``, ``bev_tag`` and
``bev_last``. It loads when ``bev_ready`` is high or ``bev_valid`` is low, so an
empty register fills without waiting for ``bev_ready``. A two-entry skid
buffer behind it lets the rest of scatter run from registered state.

Unit interfaces
---------------

All inside the ``clk`` domain unless named. Every macro sits in its wrapper,
which registers the read data: a request registered in cycle t reaches the
macro at the end of t, and the data leaves the wrapper's register in t + 2.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Between
     - Signals
   * - regs to all
     - ``bank_settings[2]`` (``vox_pkg::settings_t``), ``active_bank``,
       ``commit_pending``, ``dp_enable``; the unit reads the bank of the
       sector that it works on.
   * - regs to units
     - One memory access port a unit, for windows and debug: ``mem_req``
       (held until ack), ``mem_we``, ``mem_sel[4:0]`` (macro number),
       ``mem_addr[7:0]``, ``mem_wdata[127:0]``; back ``mem_ack`` (one cycle)
       and ``mem_rdata[127:0]`` with it.
   * - bin to win
     - Sector request ``sreq_valid``, ``sreq_sector[9:0]``,
       ``sreq_column[11:0]``; back ``sreq_ready``, ``sreq_late``,
       ``sreq_slot[1:0]``, ``sreq_bank`` in the cycle of ready.
       Point write ``pw_valid``, ``pw_slot[1:0]``, ``pw_record[63:0]``; back
       ``pw_full`` (the slot held 1,024 points, the point is dropped) in the
       same cycle. At most one ``pw_valid`` every three cycles, and each at
       most 15 cycles after its request's ``sreq_ready``.
   * - win to enc
     - ``sec_valid``, ``sec_slot[1:0]``, ``sec_sector[9:0]``, ``sec_bank``,
       ``sec_count[10:0]``; back ``sec_done`` (slot freed). Reads:
       ``rec_rd``, ``rec_index[9:0]`` give ``rec_data[63:0]`` three cycles
       later; ``sum_rd``, ``sum_bin[7:0]`` give ``sum_data[127:0]`` three
       cycles later.
   * - enc to scat
     - ``scat_start``, ``scat_sector[9:0]``, ``scat_bank``,
       ``scat_bitmap[255:0]`` (held until ``scat_done``); back ``scat_done``.
       Pool reads: ``pool_rd``, ``pool_bin[7:0]`` give ``pool_data[511:0]``
       (macro m in bits 128m+127:128m) three cycles later. The word then
       holds until the next pool read, because scatter reads it once a bin
       and uses it for every beat of the bin.
   * - mbist to all
     - ``bist_drain``, ``dp_clear`` (one cycle, clears win, enc, scat and the
       bin pipeline), the wrappers' BIST port, ``bist_sel`` from one
       instantiated buffer cell.

Memories
--------

All 20 macros are single-port: 19 of 256 words x 128 bits (fakeram_256x128,
16.72 x 84.0 um) and one of 128 words x 64 bits (fakeram7_128x64, 16.72 x
21.6 um), 27,046 um2 in all. Their access time is 218 ps, and they have a
typical timing view only, so sign-off derates them by 10%.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_bin/u_beam_mem``
     - fakeram7_128x64
     - beam table, one word a beam
   * - ``u_bin/u_az_mem``
     - fakeram_256x128
     - point azimuth table, 1,024 quarter-wave entries
   * - ``u_win/u_ring_mem0`` to ``7``
     - fakeram_256x128
     - point ring, 4 slots x 1,024 records x 64 bits
   * - ``u_win/u_sum_mem0`` to ``3``
     - fakeram_256x128
     - bin sums and counts, one a slot
   * - ``u_enc/u_wgt_mem``
     - fakeram_256x128
     - weights, biases and scales, four sets of 64 channels
   * - ``u_enc/u_pool_mem0`` to ``3``
     - fakeram_256x128
     - max-pool, 256 bins x 16 channels each
   * - ``u_scat/u_ctr_mem``
     - fakeram_256x128
     - centre azimuth table, one entry a sector

Every macro sits in a wrapper (``vox_sram_256x128``, ``vox_sram_128x64``).
The wrapper's inputs go through the BIST mux straight from registers of the
owning unit, and the read data is registered before any logic, because the
access already takes a quarter of the cycle after its derate. The BIST compare
hangs on that read register. The macro's clock comes through its own clock
gate in the wrapper (``vox_clock_gate``), whose enable is the macro's chip
enable after the BIST mux and whose test enable is ``scan_en``, so the macro
sees an edge only in a cycle with a request, and every edge in scan shift.
The read data register and the compare stay on the free clock. We write our own simulation models of both
macros, since the kit ships none for the 128 x 64, and ours take a stuck bit
chosen by the testbench.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns
     - everything but the AXI slave
   * - ``axi_clk``
     - 2.0 ns
     - AXI4-Lite slave (``vox_axi``)

Both clocks are divided from one root and timed together, with no exceptions
between them. The SoC delivers ``axi_clk`` with its rising edge on every
second rising edge of ``clk``. Requests cross between the domains by a toggle
handshake, so neither side needs to know the other's phase. In scan shift both
run at 10 ns.

Both resets are synchronous and active low. A reset of one domain is
registered into the other (no synchronizer is needed, since the clocks share a
root), and both ends of the handshake are cleared by either reset. The minimum
lengths follow from that handshake:

- ``rst_n``, 8 ``clk`` cycles. The ``axi_clk`` side samples it within two
  ``clk`` cycles and answers the request in flight with SLVERR at its next
  edge, within four. The ``clk`` side clears its acknowledge toggle once
  ``rst_n`` has been low for four cycles, so both toggles are zero before
  either side leaves reset, with two cycles to spare.
- ``axi_rst_n``, 4 ``axi_clk`` cycles. The ``clk`` side sees its copy one
  cycle later and clears the acknowledge toggle. Four cycles also give the
  AXI4-Lite interconnect a whole reset of its own channel.

The ``clk`` side keeps the length of ``rst_n`` as a thermometer of three
bits. At every edge of the reset it shifts in the inverted, registered copy
of ``rst_n``. That bit is 1 from the second edge on, so the top bit is set by
the fourth edge and clears the acknowledge toggle at the fifth. After the
fourth edge every bit of the thermometer came from ``rst_n`` itself, so it is
known four cycles into a reset even when the registers start unknown, as in
a four-state simulation. Release 1.1 changes the count from a counter that
saturated at four, which stayed unknown from an unknown start and then left
every ``clk``-side access unanswered when ``rst_n`` ended in the same cycle
as ``axi_rst_n`` or after it.

At the first edge of a domain's reset, every other control register of the
domain is cleared, and so is every register of the register map except
``DBG_DATA0`` to ``DBG_DATA3``, which keep their value. The datapath's data
registers are not reset. The outcome of each request in flight is given in the interface
specification, section Resets.

Of the two samples of the ``bist_start`` pin, the first is not reset and the
second reads 1 during ``rst_n``, so a pin that is high when the reset ends is
not taken as a rise. Release 1.1 and earlier lack that preset: a rise at the
last edge of a minimum-length ``rst_n`` started BIST at the first edge after
the reset and overwrote the tables and weights, which the reset must leave as
they are.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, BIST select = 0
     - 1.0 and 2.0 ns
   * - ``shift``
     - none, so the change of ``scan_en`` is timed
     - both 10 ns
   * - ``bist``
     - ``scan_en`` = 0, so the change of the BIST select is timed
     - 1.0 and 2.0 ns

The BIST select is the output of one instantiated buffer cell
(``u_mbist/u_bist_sel_buf``), so the constraints can name it in the flat
layout.

Test
----

Scan uses 16 chains within 2% of each other in length (the longest holds at
most 2% more flops than the shortest), stitched by placement after the first
global placement. A lockup latch sits wherever a chain passes
from ``axi_clk`` to ``clk`` flip-flops. Clock gates take ``scan_en`` as their
test enable. The scan ports stand in the RTL, with ``scan_out`` tied low until
the chains are stitched.

Memory BIST runs March C- (10 operations a word) on two groups of ten macros,
one group after the other, so a run takes 2 x 10 x 256 = 5,120 cycles plus
the drain and six cycles (5,126 with the datapath idle), inside the
specification's 8,000. Each macro is clocked only in cycles with a request
(section Memories), so a group that is not under test draws no clock power,
and the step in supply current at the start of a run is that of ten macros,
not twenty. The groups alternate along both macro rows, so that each spreads
over the die and each row carries five macros of each group, and each holds
ten macros of nearly the same power (group 1 holds the one 128 x 64 macro):

.. list-table::
   :header-rows: 1

   * - Group
     - North row, west to east
     - South row, west to east
   * - 0
     - ``u_az_mem``, ``u_ring_mem1``, ``u_ring_mem3``, ``u_sum_mem1``,
       ``u_pool_mem0``
     - ``u_ring_mem4``, ``u_ring_mem6``, ``u_sum_mem2``, ``u_pool_mem2``,
       ``u_ctr_mem``
   * - 1
     - ``u_ring_mem0``, ``u_ring_mem2``, ``u_sum_mem0``, ``u_wgt_mem``,
       ``u_pool_mem1``
     - ``u_beam_mem``, ``u_ring_mem5``, ``u_ring_mem7``, ``u_sum_mem3``,
       ``u_pool_mem3``

The BIST port carries a request and a compare strobe for each group, and each
wrapper takes its group as a parameter. Each macro's test, its result bit in
``BIST_FAIL`` and the stuck-bit acceptance are those of one group at a time.

Floorplan, power and clock
--------------------------

The outline is a 2:1 rectangle, long side east-west, sized for 52%
utilization (standard cells, taps and macros over the core area) at the first
placement of the scan netlist. With 27,046 um2 of macros and roughly 8,000 um2
of cells, the core is near 367 x 184 um; the outline is fixed from the
measured area at RTL freeze.

Macros stand in two rows along the north and south edges of the core, 84 um
tall, in R0 or MY, as back-to-back pairs whose pin edges face the vertical
logic channels between pairs. They follow the data flow from west to east:
the beam and point azimuth tables, then the twelve sector-window macros, then
the weight, max-pool and centre azimuth macros. Each unit's logic sits in the
channels beside its macros. The macros block only M1 to M4, so the west-east
buses also run over them on M6 and M7. The north row leaves a gap at its
centre for the AXI pins and slave, the south row one for the clock, reset,
scan and BIST pins.

Signal pins sit on M4 or M6 on the west and east edges and on M5 or M7 on the
north and south edges, each interface in a band beside its bus: the point
and scatter pins in the channel between the macro rows, the AXI4-Lite pins
and the clock, reset, scan and BIST pins in the centre gaps of their rows.
Signals route on M1 to M7. The grid has M1 and M2
rails, M5 and M6 straps over the rows and macros (whose supply pins are on
M4), and an M8 and M9 mesh that carries the block's supply pins.

The ``clk`` tree starts at the south centre and is built from SLVT buffers,
which keep its latency down since every register sits behind the same number
of levels. The scan chains are stitched again once the tree stands, in the
tree's order, so that neighbours in a chain share a leaf and their links
need no hold buffers. Each macro input needs 50 ps of
hold at every corner, so the macro clock pins are fed early by a planned
offset rather than by many hold buffers. Each macro's clock gate stands at
the macro's clock pin, and its branch starts at a tap of the register tree
with its first buffer at the tap, so that the tap's registers see one input
pin and not the branch's wire. Hold is repaired after the tree, only at ends
under the margin, and again on the routed layout's extracted wires in a
stage of its own, routed as an ECO. The ``axi_clk`` tree is balanced to
the ``clk`` tree's insertion delay at the registers. Port budgets count from
the mean clock arrival at the registers, so port registers stay within 30 ps
of that mean and get no early branch.

Spare cells
~~~~~~~~~~~

Late fixes land in the control logic: the register block, the AXI4-Lite
slave, the BIST controller and the window control, which together place
about 22,000 cells over most of the core. To make such a fix in metal alone,
the base layout carries clusters of spare cells beside those cells. A cluster
holds 18 gates and flip-flops and one tie cell:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Count
   * - Inverter
     - ``INVx2``
     - 3
   * - Two-input NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 3, 2
   * - Two-input AND, OR
     - ``AND2x2``, ``OR2x2``
     - 2, 2
   * - Two-input XNOR
     - ``XNOR2x1``
     - 1
   * - AOI21, OAI21, AO22
     - ``AOI21x1``, ``OAI21x1``, ``AO22x1``
     - 1 each
   * - Scan flip-flop
     - ``SDFHx1``
     - 2
   * - Tie low
     - ``TIELOx1``
     - 1

All are RVT. The inverters and NANDs come three to a cluster because most
fixes need an inversion or a NAND, and the AO22 stands in for a mux. A gate
whose function the mix lacks is made of two spares (an OR3 from two OR2, say).

The core is divided into tiles of 30 um, and every tile that holds at least
two cells of those units gets a cluster at the unit cell nearest the centroid
of the tile's unit cells, so that the cluster lies in the rows whatever macro
the tile touches. Cells within 10 um of a pin band are left out. A unit cell
that then lies more than 75 um (Manhattan) from every cluster gets a cluster
of its own. The reach that the floorplan check holds is 90 um, with 15 um left
for the moves of later stages; a wire of that length on M2 and M3 adds about
35 ps at SS (41 ohm and 0.21 fF a micron).

The share follows from the tiles. The control units fill about 36 tiles, so
37 clusters of 19 cells make 703 spares, 1.06% of the 66,339 cells placed at
that stage (fill, taps and macros left out), in line with the usual 1%. Their
area is 84.2 um2.

The spares are inserted after global placement and repair, before detailed
placement, with every gate input and each flip-flop's data input on the
cluster's tie net and every gate output open. Gates and tie cells carry
``dont_touch``, so repair and fill leave them alone. The flip-flops stay
free, because the clock tree must reach them: each takes the clock of the
registers in its tile (``axi_clk`` where most of them are AXI4-Lite
registers, ``clk`` elsewhere). They join the scan chains like every other
flip-flop, so a spare flip-flop that a fix uses is already scanned and needs
no new stitch. The chains take 74 more flip-flops and stay within 0.2% of
each other.

The SLVT share counts standard cells that have a logic function. Taps, fill,
decap and macros are left out of both the SLVT count and the total.

Size and lane count
-------------------

The first full synthesis decided the lane count. With 12 lanes the encoder
misses the sector budget (see Rates), so 16 is the smallest count allowed,
and every larger count only adds cells to a design already above the
specification's 50,000. ``ENC_LANES`` is therefore 16. The encoder's own trial
synthesis gave 17,833 cells at 12 lanes, 19,969 at 16 and 24,028 at 24,
wrappers included.

Synthesis of the frozen RTL (commit bcb0e6d, run ``freeze`` in the run
records) counts cells by unit as follows. Each unit includes its SRAM
wrappers, about 530 cells each, and every register's reset enters through a
gate at its data pin.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2, macros included)
   * - ``u_axi``
     - 390
     - 52
   * - ``u_regs``
     - 9,601
     - 1,576
   * - ``u_bin``
     - 9,461
     - 3,136
   * - ``u_win``
     - 12,254
     - 18,259
   * - ``u_enc``
     - 19,865
     - 9,920
   * - ``u_scat``
     - 7,375
     - 2,458
   * - ``u_mbist``
     - 396
     - 49
   * - total
     - 59,457
     - 35,457

The design is about 19% above the planned 50,000 cells. The two settings
banks (about 2,450 flip-flops with their read-back), the twenty wrappers and
the pipeline registers that 1.0 GHz needs at the slow corner account for most
of the difference; no target was changed for it. At 52% the outline is a core
of 379.08 x 189.54 um (702 rows) inside a die of 383.40 x 193.86 um.

Speed grade
-----------

Release 1.3 adds a 1.1 GHz grade of the block, ``vox-1100``, for a receiver
whose ADC samples at 1.1 GHz, with the 1.0 GHz block's outline, pins and
power hookup, so that the top can take either grade. Since release 2.0 both
grades are built from the same RTL (section Release 2.0), each synthesized
and laid out at its own clocks. The sections below give the grade's closure
in releases 1.3 and 1.4, when its source was the 1.0 GHz block's RTL with
the ECO's patches and the grade's own.

Targets
~~~~~~~

``clk`` runs at 0.909 ns and ``axi_clk`` at 1.818 ns in ``func`` and
``bist``, with scan shift at 10 ns. Uncertainty (30 ps setup, 8 ps hold),
the 5% derates, and setup at SS with hold at SS and FF are those of 1.0 GHz.
A port budget whose outside is a neighbour's logic on the same clock keeps
its share of the period: 409 ps for ``pt_``, 727 ps of ``axi_clk`` for
``s_axi_``, and 455 ps for the other at-speed pins. The stream to the NPU
crosses the die, and its wire does not shrink with the clock, so ``bev_``
keeps 650 ps outside and the block has 259 ps of the cycle, 229 ps after
uncertainty. Every port has 4.0 ns in shift (Constraints, section Speed
grades). The IR analysis loads each active macro with its 1.0 GHz figure
scaled with the access rate, 4.4 mW for a 256x128 and 2.2 mW for the 128x64,
against the same 3% per rail. Every other target is that of 1.0 GHz: SLVT at
most 25% of cells, 52% starting utilization, 16 scan chains within 2%, March
C- on all 20 macros within 8,000 cycles with the stuck-bit acceptance on the
RTL and the final netlist, at most 47.6 cycles a point, the 1.0 GHz outline
(74,326 um2 at most), signals on M1 to M7 and supplies on M8 and M9, and the
spare plan of section Spare cells. From release 1.4 the grade's power on the
workload run is at most 149.0 mW, the 1.0 GHz block's figure, at which the
top budgets the block (section Power of the grade).

The gap
~~~~~~~

Two tables in the run record of the grade's closure (``runs/grade-1100.rst``)
set the plan. Timed at the grade's constraints, the routed 1.2 base (its
netlist with sign-off's parasitics, every mode, SS and FF) fails setup at
305 endpoints in ``func`` and ``bist``, worst -55.2 ps, with no hold miss:

- register to register in the encoder (165, worst -50.5 ps), the scatter
  unit (63, -55.2 ps), the sector window (32, -37.5 ps), binning (7,
  -30.1 ps) and the register bank (1, -2.6 ps);
- ``bev_ready`` into the scatter unit's skid buffer and its clock gates (37,
  -55.1 ps); the ``bev_`` outputs keep +29.7 ps;
- no macro class: macro read data to registers has no endpoint within
  100 ps of failing, and the paths into the macros keep +35.1 ps in
  ``bist`` and +23.8 ps of hold at FF.

The grade's own synthesis at 0.909 ns, placed with the 1.0 GHz settings and
the 1.2 pins, leaves 53 failing endpoints in ``func`` with ideal clocks:
the encoder (40, -64.4 ps), the register bank (12, -40.4 ps) and
``bev_ready`` (1, -24.9 ps). Binning, the window and the scatter unit already
pass there (+47.3, +11.6 and +8.9 ps).

Plan
~~~~

Each step names the class that it is for and what it was meant to gain.
The figures are those of the runs in the closure record.

#. Synthesis at the grade's clock. The 1.0 GHz netlist's logic depth is the
   cause of the register-to-register misses of binning, the window and the
   scatter unit; synthesized at 0.909 ns they pass at placement (above).
   The encoder's multiply-accumulate and requantization paths, and the
   register bank's read mux, stay short at placement, since synthesis has
   no wires.
#. Repair margin of 20 ps, from 10, at placement and after the clock tree,
   for the encoder and the register bank and for ``bev_ready``. With 10 ps
   the placement ended at -64.4 ps (53 failing, TNS -1,648 ps); with 20 ps
   it ended with no failing endpoint (encoder +29.2 ps, register bank
   +51.0 ps, ``bev_ready`` +41.7 ps, worst +24.7 ps in the scatter unit),
   and the routed layout gained about 9 ps on the encoder's accumulators
   and 14 ps on ``bev_ready`` against the same flow with 10 ps, in the
   flow's own extraction.
#. ``bev_ready``'s limit is the scatter unit's clock gates: the gate's clock
   pin sits about 78 ps ahead of the registers' mean, from which the budget
   counts, and the gate's enable needs 49 ps of setup, so the port's logic
   has about 100 ps. The repair at 20 ps keeps that cone to two gates after
   an SLVT input buffer. No port register moves from the mean (24 ps
   spread against the 30 ps allowed), which the budgets need.
#. Hold margin of 13 ps, from 10. Routing took 2.5 ps of the hold margin at
   FF in the first routed run (+7.5 ps at sign-off); 13 ps leaves at least
   the 1.0 GHz block's 10 ps after routing, for the top, where hold inside a
   block reads a few ps worse than alone.
#. Kept from 1.0 GHz, since the table shows no miss in their classes: the
   SLVT clock tree with its clusters and skew target, the macros' clock
   advance of 80 ps at SS (macro classes pass with margin), the floorplan
   and its channels, and the 1.2 pins at their exact positions (no port
   class is limited by wire: ``pt_`` inputs keep about +96 ps).
   Vt is left to repair's swaps within the 25% SLVT limit (about 20% of
   cells).

Result
~~~~~~

The release run signoff-7 gave SIGNOFF PASS for ``vox-1100``. Against the
first routed run with the 1.0 GHz settings (try0), the grade's settings took
setup at SS from +13.3 to +28.3 ps (``bev_ready`` into the scatter unit's
clock gates, still the worst path), the encoder from +24.5 to +32.2 ps and
the scatter unit from +32.6 to +45.7 ps, and hold at FF from +7.5 to
+11.7 ps, for 1,237 hold buffers against 711 and 69,588 placed cells
against 70,185. Port registers stay within 21.2 ps of the mean, the clock
latency is 299 ps at SS with 40 ps of skew, SLVT is 19.84% of cells, and
the static IR drop with the grade's macro loads is 2.39% on VDD and 1.88% on
VSS. No class needed an ECO, and none is open.

Power of the grade
~~~~~~~~~~~~~~~~~~

Release 1.3's grade drew 164.6 mW on the workload run against the
1.0 GHz block's 149.0 mW. The run record of the grade's power
(``runs/grade-1100-power.rst``) splits that figure by group, from the
release 1.3 sign-off:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Note
   * - 20 macros, Liberty
     - 61.7
     - about 2.96 mW of clock-pin energy each, whatever the request
   * - 20 macros, IR-analysis adders
     - 85.8
     - 4.4 and 2.2 mW a macro, fixed by the grade's limits
   * - clock network
     - 9.6
     - 3,822 cells, 1,964 of them clock gates
   * - registers
     - 3.6
     -
   * - combinational cells
     - 3.5
     -
   * - standard-cell leakage
     - 0.3
     -

The macros' Liberty charges the clock pin on every edge, so each macro costs
the same accessed or not, while the workload requests a macro in few
cycles: the weight memory in 44.1% of cycles, each pool memory in 5.5%,
the azimuth and beam tables in 3.0%, the sum memories in 2.0 to 2.3%, the
ring memories in 0.5 to 0.7% and the centre memory in 0.06%. Together the
20 macros see 0.844 of one macro's requests a cycle. The adders are the
load that the specification gives every macro for the IR analysis, and no
design change moves them; clock network, registers and logic together are
16.7 mW. The plan is therefore to gate each macro's clock by its own
request.

#. One clock gate per macro in its SRAM wrapper (``vox_clock_gate``, the
   kit's integrated clock gate), driving only the macro's clock pin. Its
   enable is the macro's chip enable after the BIST mux, and ``scan_en`` is
   its test enable, so every macro is clocked in scan shift. The read data
   register and the BIST compare stay on the free clock. Expected: the
   macros' Liberty power falls from 61.7 mW to about 5.1 mW (0.844 of one
   macro's clock energy plus the macros' leakage), so the grade draws about
   108 mW. Measured: 5.1 mW, 108.4 mW in all.
#. The enable's budget. The gate latches its enable before the rising edge
   at its own clock pin, which leads the macro's pin by the gate's delay, so
   the request path loses that delay and the gate's setup against the
   macro's own input setup. The chip enables come from registers, through
   the BIST mux, and had over 100 ps of slack into the macros at release 1.3,
   so no path was changed. Measured at SS on the routed grade, the 20
   enables keep +265 to +553 ps.
#. The gate sits at its macro's clock pin, inside the macro's early branch.
   The flow holds each gate beside its macro's clock pin through global
   placement and takes it off the tree builder's sinks in place of the
   macro's pin; the macro's buffer, fed from a tap of the tree, then drives
   the gate. The RTL's gate (ICGx1) took 190 ps and a 390 ps slew into the
   macro's 25 fF clock pin, which made every macro late; the flow uses the
   kit's strongest gate (ICGx8DC, 26 ps and 30 ps) and keeps repair off it.
   With the gates at most 3.7 um from their pins, the macros stay 27 to
   110 ps ahead of the registers at SS, macro inputs keep at least 28 ps of
   hold at FF, and no hold buffer sits on a macro input.
#. The grade's hold buffers. In release 1.3, 418 of its 1,237 hold buffers
   sat on scan links, against 89 at 1.0 GHz. The links join neighbours on
   one leaf of the tree, and many have between 10 and 13 ps of hold slack
   at FF (387 were under 13 ps at the 1.3 grade's tree stage, against 68
   under 10 ps in the 1.0 GHz base's), so the grade's hold margin of 13 ps,
   kept for routing's effect on other paths, padded them. The scan links now get their own margin of 10 ps:
   hold repair runs to 10 ps on every end and then to 13 ps with the links
   left out. The grade then has 927 hold buffers, 141 on scan links.
#. The 20 gates add loads to the ``scan_en`` tree out to every macro. The
   flow times ``scan_en`` at the functional period, where it missed setup
   by up to 28 ps into the clock gates after the tree; sign-off holds it at
   0 in ``func`` and ``bist`` and times it in ``shift`` with its 4.0 ns
   budget, so the grade's flow leaves its setup to that mode.

Everything else of the 1.3 grade is kept: synthesis at 0.909 ns, the
repair margin of 20 ps, the SLVT tree and its clusters, the floorplan and
the 1.2 pins at their exact positions. The power goal leaves the grade's
timing margins as they were; the clock network, at 10 mW, was not worth a
change of tree for a goal that is met by 40 mW. The result, from the
release run, is given in the README beside the 1.3 figures and in the run
record of the grade's power.


Release 2.0
-----------

Release 2.0 is a new revision of every layer. Release 1.4 left the 1.0 GHz
block at 149.0 mW, the top's whole budget for it, with 134.4 mW in macros
clocked on every edge, while the 1.1 GHz grade's macro clock gates had taken
that grade to 108.4 mW. Gates need new cells at the macro pins and a new
clock tree, which no metal-only change gives, so both grades are laid out
afresh from one RTL.

- The source. The two patches of the 1.0 GHz ECO (the ``rst_n`` length
  count and ``bist_start`` during ``rst_n``) and the grade's macro clock
  gates are folded into ``rtl/`` (commit dcce8b2), and make applies no
  patch. Before any other change, ``make fold-lec`` found the files equal
  to the 1.4 grade's source made from its release commit and patches and
  proved the two synthesized netlists equivalent (run record of the
  fold). The gates stay ``vox_clock_gate`` in the RTL, and the flow sizes
  the 20 macro gates (ICGx8DC at the macro pins).
- BIST in two groups of ten macros (section Test), 5,126 cycles.
- The RTL was frozen again at commit 8029ff7, the two-group BIST, from
  which the first layouts of release 2.0 were routed. A later change needs
  a reason from a report, a review or a failing test.
- Both grades are laid out from ``rtl/`` with the spare plan of section
  Spare cells, release 1.4's pins (a committed DEF of its die and pins) and
  outline, and each macro's gate at the macro's clock pin inside its early
  branch. Their LEFs are compared with release 1.4's 1.0 GHz LEF, which the
  repository keeps as a generated reference.
- The ECO stage stays in the flow and takes its base as a variable, so it
  serves either grade; ``vox-eco`` retires with the base that it patched.

Targets. Every target of release 1.4 holds for each grade (section Speed
grade, Targets, for the grade; the requirements for 1.0 GHz), and the
workload run's power is at most 105.0 mW at 1.0 GHz and at most 149.0 mW at
1.1 GHz. March C- runs on all 20 macros in two groups within 8,000 cycles,
with the stuck-bit acceptance on the RTL and on each final netlist, and both
LEFs equal release 1.4's 1.0 GHz LEF.

Power
-----

The block's power on the workload run is sign-off's figure at the typical
corner. Each macro carries its Liberty power and a fixed load that the
specification gives for the IR analysis (4.0 and 2.0 mW at 1.0 GHz, 4.4 and
2.2 mW at 1.1 GHz), 78.0 and 85.8 mW over the 20 macros, which no design
change moves. The rest is the macros' own Liberty power, which the clock
gates cut to the cycles with a request, and the clock network, registers and
logic.

The plan of release 2.0 starts from the release run of 1.4 (signoff-8),
split by group with ``make power-groups``:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz, 1.4 (mW)
     - 1.0 GHz, 2.0 expected (mW)
     - 1.1 GHz, 1.4 (mW)
   * - Macros, Liberty
     - 56.4
     - 4.7
     - 5.1
   * - Macros, fixed loads
     - 78.0
     - 78.0
     - 85.8
   * - Clock network
     - 7.9
     - 8.3
     - 10.0
   * - Registers
     - 3.2
     - 3.2
     - 3.6
   * - Combinational cells
     - 3.4
     - 3.4
     - 3.7
   * - Standard-cell leakage
     - 0.2
     - 0.2
     - 0.3
   * - Total
     - 149.0
     - 97.8
     - 108.4

With the gates, the 1.0 GHz macros' Liberty power is the grade's 5.1 mW at
the same requests a cycle, scaled to the slower clock (4.7 mW). The grade's
tree drew 0.4 mW more with the 20 gates and their branches than without,
which we add at 1.0 GHz too. The goal of 105.0 mW leaves about 7% over the
estimate for the tree and the spares.

BIST is the block's peak, since March C- requests a macro in nearly every
cycle of its run. With every macro gated it would open all 20 gates at
once: the 1.4 grade went from 98.9 mW before the start to 161.9 mW during
the run (+62.9 mW, 57.7 of it the macros' own clock power). With two groups
ten macros are clocked at a time, so we expect about half the macros' share
of the step:

.. list-table::
   :header-rows: 1

   * - Grade
     - Before BIST (mW)
     - During BIST (mW)
     - Step at the start (mW)
   * - 1.0 GHz, expected
     - about 90
     - about 121
     - about +31
   * - 1.1 GHz, expected
     - 98.9
     - about 133
     - about +34

The 1.0 GHz figures scale the grade's BIST run by its groups to the slower
clock with the 1.0 GHz block's fixed loads.

Measured in the release run signoff-9 (``make power-groups`` and ``make
bist-power`` on each grade's sign-off folder):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz, expected (mW)
     - 1.0 GHz, measured (mW)
     - 1.1 GHz, 1.4 (mW)
     - 1.1 GHz, measured (mW)
   * - Macros, Liberty
     - 4.7
     - 4.9
     - 5.1
     - 5.2
   * - Macros, fixed loads
     - 78.0
     - 78.0
     - 85.8
     - 85.8
   * - Clock network
     - 8.3
     - 9.8
     - 10.0
     - 9.9
   * - Registers
     - 3.2
     - 3.2
     - 3.6
     - 3.5
   * - Combinational cells
     - 3.4
     - 3.0
     - 3.7
     - 3.9
   * - Standard-cell leakage
     - 0.2
     - 0.3
     - 0.3
     - 0.3
   * - Total
     - 97.8
     - 99.3
     - 108.4
     - 108.6

What each step gained at 1.0 GHz, against release 1.4's 149.0 mW:

#. The macro gates, folded into the RTL and held at the macro pins by the
   flow: the macros' Liberty power fell from 56.4 to 4.9 mW (-51.5 mW), as
   expected from the grade.
#. The clock network grew from 7.9 to 9.8 mW (+1.9 mW, where +0.4 mW was
   expected). ``make clock-power`` splits it by part (run record of the
   clock power, on the release runs signoff-8 and signoff-9): the
   ungated ``clk`` tree ahead of the register gates holds 625 cells
   against 311 in release 1.4 (+1.6 mW), and the buffers behind the
   register gates 1,364 against 639 (+0.7 mW). The 20 macro gates and
   their branches draw 0.46 mW, 0.11 mW less than 1.4's ungated branches.
   The tree builder chose the deeper tree on 2.0's placement with the same
   settings; why was not traced.
#. Registers, logic and leakage together moved from 6.8 to 6.6 mW.

The block draws 99.3 mW, 5.7 mW under the goal of 105.0 mW. In BIST, two
groups gave the expected half step: at 1.0 GHz the run draws 119.4 mW
against 91.1 mW before it (+28.3 mW, expected about +31 mW), and the
grade's run draws 130.7 mW against 98.9 mW (+31.8 mW,
expected about +34 mW; +62.9 mW with one group in release 1.4).

Compact derivative
------------------

``vox-compact`` is the 1.0 GHz block in an outline a fifth smaller. It
takes the same RTL (frozen at 8029ff7), the same synthesized scan netlist,
constraints, modes, clocks and port budgets, and the same power budget. In
release 2.0's layout the standard cells and taps take 11,504 um2 after the
route stage's repair, only 26% of the 44,805 um2 of core that the macros
leave, so most of the outline's width is channel (run record of the
channels, release run signoff-9).

Outline. The die is 306.60 x 193.86 um (59,437 um2, a fifth under the
1.0 GHz block's 74,326 um2) with a core of 302.28 x 189.54 um, 702 rows.
It keeps the 1.0 GHz block's height, so the two 84 um macro rows and the
heights of the west and east pins stay. No 2:1 outline of that area fits
the two rows (344.9 x 172.4 um leaves no core between them), so the
derivative's outline is its own, about 1.59:1. The 2:1 aspect and the 52%
starting utilization stay the targets of ``vox`` and ``vox-1100``. The
derivative's starting utilization is what its outline gives the scan
netlist at placement, 66.2%; it is a measured figure, not a target, and the
floorplan check holds it at 66.0% within 2% so that a change shows.

Targets. Every 1.0 GHz target of release 2.0 holds except the outline and
the starting utilization: ``clk`` at 1.0 ns and ``axi_clk`` at 2.0 ns in
``func`` and ``bist``, 10 ns in ``shift``, uncertainty 30 ps for setup and
8 ps for hold, 5% OCV, setup at SS and hold at SS and FF in every mode, the
port budgets with the port registers within 30 ps of the mean arrival, SLVT
at most 25%, 16 chains within 2%, the spare plan of section Spare cells, at
most 47.6 cycles a point, March C- in two groups within 8,000 cycles with
the stuck-bit acceptance on the RTL and the final netlist, at most
105.0 mW on the workload, a static drop of 3% per rail at the macro loads,
signals on M1 to M7 and supplies on M8 and M9. In addition:

- the die is 193.86 um high and at most 59,461 um2;
- hold at FF is at least +10 ps in sign-off's timing;
- the larger of the workload's and the BIST run's static drops is at most
  1.5% per rail, which leaves the top at least half of the 3%;
- every macro's clock comes ahead of the registers' mean arrival at SS,
  with no hold buffer at a macro input;
- the pins keep release 1.4's names, edges, layers and order, the west and
  east pins their heights, and the north and south pins their spacing,
  moved as one group with the centre gap by a multiple of 0.192 um (a
  whole number of M5 and M7 track pitches, 0.048 and 0.064 um).

Channel plan. The rows keep their macros, order, orientations and pairs,
so each row still has its four channels, the gap and two edge channels,
but 76.80 um less of them. Each opening was sized from the cells that it
held in release 2.0, read from the route stage's global route (``make
channels``):

.. list-table::
   :header-rows: 1

   * - Opening
     - 2.0 width (um)
     - 2.0 cells and taps (um2)
     - 2.0 density
     - 2.0 vertical use
     - Derivative width (um)
   * - West edge
     - 15.0
     - 35
     - 1%
     - 4%
     - 3.0
   * - Channel 1 (``u_bin``)
     - 35.4
     - 340
     - 6%
     - 10%
     - 9.0
   * - Channel 2 (``u_win``, ``u_bin``, ``u_regs``)
     - 35.5
     - 2,284
     - 38%
     - 27%
     - 30.1
   * - Centre gap (``u_regs`` and every unit)
     - 40.0
     - 3,821
     - 55%
     - 31%
     - 40.0
   * - Channel 3 (``u_enc``)
     - 35.5
     - 2,129
     - 35%
     - 17%
     - 34.0
   * - Channel 4 (``u_enc``, ``u_scat``)
     - 35.5
     - 944
     - 16%
     - 20%
     - 15.9
   * - East edge (``u_scat``)
     - 15.0
     - 316
     - 13%
     - 5%
     - 3.0
   * - Middle band
     - under the macros
     - 1,631
     - 55%
     - \-
     - unchanged

Density counts cells and taps over the opening less the 2 um macro halos.
Vertical use is the share of the M3, M5 and M7 tracks across a channel
that its wires take, averaged over its length, with the tracks that the
grid and the macros block counted as used. The edge channels face only
macro backs and held no more than the taps and the port cells beside the
west and east pins, which sit in the middle band, so they narrow to 3 um.
Channel 1 held 6% and narrows to 9 um, where the two macros' pins still
face it and global route reads a vertical use of 26%. The centre
gap keeps its 40 um, since its pins span 39.8 um of it, and stays the
densest opening, so no logic is pushed into it or into the middle band,
which was already the most congested region of 2.0's map. The rest goes
to channels 2 to 4 by their cells, with channel 3, where the encoder's
lanes and accumulators limit setup, kept nearest its 2.0 width.

With the gap at the centre (pins moved 38.40 um west), channel 3 came to
28 um, and the encoder's lanes spread along the channel: setup at
placement missed by 52.0 ps on the weight register's fan-out into the lane
accumulators. The gap and its pins therefore move 5.376 um further west
(43.776 um in all, 228 steps of 0.192 um), which gives channel 3 its 34 um
and takes 5.4 um from channel 2. The gap runs from 127.89 to 167.89 um.

Grid. The derivative draws about the same power in four fifths of the
area. The first layout, on release 2.0's grid, read 1.19% on VDD (beside
``u_beam_mem``) and 1.26% on VSS (in channel 3) on the workload, against
release 2.0's 1.08% and 1.42%, while release 2.0's BIST run read up to
0.2% more than its workload. The M8 and M9 mesh, which carries no signals,
runs at half the pitch, 10.8 um, with its M8 straps midway between the M6
straps, where the M5 to M8 via stacks clear them. The M1 and M2 rails and
the M5 and M6 straps are those of the 1.0 GHz block, so no signal track is
lost.

Clock and hold. The tree's settings are the 1.0 GHz block's, with two
changes measured on the derivative's first layouts (``make hold-offset``).
The hold stage read hold at FF up to 5.9 ps better than sign-off at the
macro inputs, 4.0 ps at other register inputs and 3.5 ps at the scan links,
almost all of it in the extraction, and sign-off read +10.1 ps against the
stage's 15 ps margin. The stage's margin is 17 ps and the scan links' 15 ps,
the offsets and about 1.5 ps more. The north row's clock pins are at the
macros' north ends, about 90 um from the middle band, so their branches
need the tree's early taps near the centre: a branch may start at a tap
up to 120 um away (60 um in the 1.0 GHz block), which keeps every macro
at least 50 ps ahead of the registers' mean and leaves the macro inputs
above the margin.

What stays as in release 2.0: the netlist, which is ``vox``'s synthesis
shared by make, the spare plan, the scan chains' stitching, the tree's cells
and clusters, the M1 to M6 grid, the routing layers and the flow's other
settings.

What each step gained, on the development sign-offs compact-1 and
compact-2 (commit 3ac61e6) of the derivative (run record of the
derivative's closure):

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Gap and pins 5.376 um west, channel 3 from 28 to 34 um
     - setup at placement -52.0 ps
     - +19.8 ps
   * - Hold margins 17 and 15 ps from the measured offset
     - hold at FF in sign-off's timing +10.1 ps (compact-1)
     - +14.1 ps (compact-2)
   * - Mesh at half pitch
     - workload drop 1.19% VDD, 1.26% VSS (compact-1)
     - 0.70% and 0.61%; BIST run 0.89% and 0.65% (compact-2)
   * - Tap reach 90, then 120 um
     - macro clocks 34 to 84 ps ahead at the tree, three macro-input hold
       buffers with the new grid at 90 um
     - 50 to 85 ps ahead at the tree, 62.5 to 106.8 ps at sign-off, none
       at a macro input

The derivative signs off at setup +37.1 ps at SS, hold +14.1 ps at FF and
98.0 mW, in 59,437 um2 (the release run signoff-10 of commit 376b46e, which
rebuilt compact-2's final DEF exactly), and its larger drop leaves the top 2.11% on VDD
and 2.35% on VSS. The price is the hold buffers: 842 against ``vox``'s
293, for the 7 ps more of margin at FF.
