Hjorring-VOX interface
======================

The block has four interfaces: the point input on the west edge, the scatter
output on the east edge, the AXI4-Lite register port on the north edge, and
clocks, resets, scan and BIST on the south edge. Every port is registered at
the edge. Bit fields are little-endian: bit 0 is the least significant.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 500 MHz, rising edge on every second rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous active-low reset of the ``clk`` domain.
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - Synchronous active-low reset of the ``axi_clk`` domain.
   * - ``pt_valid``
     - in
     - 1
     - ``clk``
     - A point is offered on ``pt_data``.
   * - ``pt_ready``
     - out
     - 1
     - ``clk``
     - The block takes the point in this cycle. Driven by a flip-flop.
   * - ``pt_data``
     - in
     - 48
     - ``clk``
     - Point, see `Point format`_.
   * - ``bev_valid``
     - out
     - 1
     - ``clk``
     - A beat is offered. Driven by a flip-flop.
   * - ``bev_ready``
     - in
     - 1
     - ``clk``
     - The NPU takes the beat in this cycle.
   * - ``bev_data``
     - out
     - 128
     - ``clk``
     - Eight INT16 feature values, see `Scatter beat`_.
   * - ``bev_tag``
     - out
     - 24
     - ``clk``
     - Cell and first channel of the beat.
   * - ``bev_last``
     - out
     - 1
     - ``clk``
     - Last beat of the last sector of a revolution.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in/out
     -
     - ``axi_clk``
     - Write address channel.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``
     - in/out
     -
     - ``axi_clk``
     - Write data channel. There is no byte strobe: every write writes all 32 bits.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in
     -
     - ``axi_clk``
     - Write response channel.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in/out
     -
     - ``axi_clk``
     - Read address channel.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out/in
     -
     - ``axi_clk``
     - Read data channel.
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - A rising edge starts memory BIST.
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - High from the end of a BIST run until the next start or ``rst_n``.
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - High with ``bist_done`` when any macro failed.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched.

Both clocks come from one root, so every signal between the domains is timed
as a synchronous path and needs no synchronizer.

Point format
------------

A point is taken when ``pt_valid`` and ``pt_ready`` are both high at a rising
edge of ``clk``. ``pt_ready`` is low after the first edge of ``rst_n`` (see
`Resets`_ for a point offered at that edge), while the datapath enable
(``CTRL.ENABLE``) is clear, while BIST drains or runs, in the two cycles
after each accepted point, so at most one point is taken every three cycles,
and while binning holds two points whose sector requests are not yet
answered (specification, section Sector window). The source may withdraw
``pt_valid`` or change ``pt_data`` before the point is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - range
     - Unsigned range, 1 LSB = 1 cm. Zero means no return.
   * - 23:16
     - intensity
     - Unsigned intensity.
   * - 30:24
     - beam
     - Beam number, 0 to 127.
   * - 42:31
     - column
     - Azimuth column, 0 to 4,095, in scan order.
   * - 43
     - return
     - 0 for the first return, 1 for the second. Not used by the datapath.
   * - 47:44
     - reserved
     - Ignored.

Points must arrive in scan order. Columns may be skipped. Apart from the
wrap from 4,095 to 0, the column never steps back; a step back other than
the wrap is input that the block does not have to handle.

Scatter beat
------------

A beat is transferred when ``bev_valid`` and ``bev_ready`` are both high at a
rising edge of ``clk``. While ``bev_valid`` is high, ``bev_data``,
``bev_tag`` and ``bev_last`` hold until the beat is taken. ``bev_valid`` rises
without waiting for ``bev_ready``, so the NPU may wait for ``bev_valid`` before
it raises ``bev_ready``. One beat can be taken in every cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``bev_data``
     - 16j+15:16j
     - Channel (first channel + j), j = 0 to 7, as an unsigned INT16: the
       bilinear weight times the pooled INT8 feature (see the specification,
       section Scatter).
   * - ``bev_tag``
     - 23:15
     - Cell row, 0 to 511.
   * - ``bev_tag``
     - 14:6
     - Cell column, 0 to 511.
   * - ``bev_tag``
     - 5:0
     - First channel of the beat: 0, 8, 16, ..., 56.
   * - ``bev_last``
     -
     - High on the last beat of sector 1,023. When sector 1,023 sends no
       beat, one beat with ``bev_data`` = 0 and ``bev_tag`` = 0 is sent with
       ``bev_last`` high. It adds nothing to the grid.

Beats come in this order: sectors in the order in which they close; in a
sector, occupied bins in ascending bin index; for each bin, its four cells in
the order (row0, col0), (row0, col0 + 1), (row0 + 1, col0),
(row0 + 1, col0 + 1), skipping cells outside the grid; for each cell, its
eight beats with first channel 0, 8, ..., 56.

AXI4-Lite behaviour
-------------------

The slave handles one access at a time. A write is accepted when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high: ``s_axi_awready`` and
``s_axi_wready`` are then raised together for one cycle. A read is accepted
by raising ``s_axi_arready`` for one cycle. When a write and a read are both
waiting in the same cycle, the write is taken first. Every ready signal is low
while ``axi_rst_n`` is asserted. Addresses are byte addresses, and bits 1:0
are ignored.

Responses are OKAY (0) or SLVERR (2). SLVERR is returned, and nothing is
changed, for:

- any address not listed below;
- a write to a read-only register, or a read of a write-only register (which
  returns 0);
- any access to a ``clk``-side target while ``rst_n`` is asserted, as seen by
  the ``axi_clk`` domain, including an access in flight when ``rst_n`` is
  asserted;
- any access to a ``clk``-side target while BIST drains or runs, except the
  BIST status registers (``BIST_STATUS``, ``BIST_FAIL``, ``BIST_CYCLES``);
- a write to a settings bank that is busy (see ``BANK_STATUS``), or to a
  weight set that is busy;
- a ``COMMIT`` while a commit is pending;
- a ``DBG_CMD`` while the datapath is enabled or not idle.

Every read answered SLVERR returns 0.

Only ``ID`` and ``AXI_STATUS`` live in the ``axi_clk`` domain. Every other
access is carried to the ``clk`` domain by a toggle handshake and is answered
when the ``clk`` side has carried it out.

Register map
------------

Register bits outside the listed fields are ignored on write and read as 0.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x564F5801. ``axi_clk`` side.
   * - 0x0004
     - ``AXI_STATUS``
     - RO
     - [0] ``CLK_RESET``: the ``clk`` domain is in reset, as seen by the
       ``axi_clk`` domain. ``axi_clk`` side.
   * - 0x0010
     - ``CTRL``
     - RW
     - [0] ``ENABLE``: datapath enable. Cleared by ``rst_n`` and at the start
       of BIST. While it is clear, ``pt_ready`` is low.
   * - 0x0014
     - ``COMMIT``
     - WO
     - Any write requests that the inactive settings bank becomes active (see
       `Settings banks`_).
   * - 0x0018
     - ``FLUSH``
     - WO
     - Any write closes every filling sector (see the specification, section
       Sector window).
   * - 0x001C
     - ``BIST_CTRL``
     - WO
     - [0] ``START``: writing 1 starts BIST (see `BIST registers`_).
   * - 0x0020
     - ``BANK_STATUS``
     - RO
     - [0] active bank; [1] commit pending; [2] bank 0 busy; [3] bank 1 busy;
       [11:8] weight set 3 to 0 busy; [16] datapath idle (no point in
       binning, every slot empty, encoder and scatter idle, and every beat
       taken at the east port); [17] input idle (every point taken has been
       written to its slot or dropped).
   * - 0x0024
     - ``BIST_STATUS``
     - RO
     - [0] ``RUNNING``; [1] ``DONE``; [2] ``FAIL`` (see `BIST registers`_).
   * - 0x0028
     - ``BIST_FAIL``
     - RO
     - [19:0] one fail bit per macro, by macro number (see `BIST registers`_).
   * - 0x002C
     - ``BIST_CYCLES``
     - RO
     - ``clk`` cycles of the last or current BIST run (see `BIST registers`_).
   * - 0x0030
     - ``DROP_RANGE``
     - RO
     - Points dropped for zero range or a range beyond the last ring.
   * - 0x0034
     - ``DROP_LATE``
     - RO
     - Points dropped because their sector had already closed.
   * - 0x0038
     - ``DROP_FULL``
     - RO
     - Points dropped because their sector already held 1,024 points.
   * - 0x003C
     - ``POINTS``
     - RO
     - Points taken at the input.
   * - 0x0040
     - ``DBG_ADDR``
     - RW
     - [7:0] word address; [12:8] macro number.
   * - 0x0044 to 0x0050
     - ``DBG_DATA0`` to ``DBG_DATA3``
     - RW
     - The 128-bit debug word, bits 31:0 in ``DBG_DATA0``. ``rst_n`` leaves
       the four words as they are. After power-up they are undefined until
       they are written or loaded by ``DBG_CMD`` = 1.
   * - 0x0054
     - ``DBG_CMD``
     - WO
     - 1: read the addressed word into ``DBG_DATA``; 2: write ``DBG_DATA`` to
       the addressed word. Other values do nothing, and are answered as 1
       and 2 are.

The four counters are 32 bits, wrap at 2^32, and are cleared by ``rst_n`` and
at the start of BIST.

Settings banks
~~~~~~~~~~~~~~

Bank 0 starts at 0x0200 and bank 1 at 0x0400. Every register is RW and holds
zero after ``rst_n``. ``axi_rst_n`` does not touch them.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Offset in bank
     - Name
     - Fields
   * - 0x000 + 4k
     - ``RING_EDGE[k]``, k = 0 to 63
     - [15:0] outer edge of ring k, unsigned, in cm.
   * - 0x100 + 4j
     - ``SLICE_THR[j]``, j = 0 to 2
     - [15:0] signed height threshold in units of 4 cm.
   * - 0x10C
     - ``MAX_LAG``
     - [2:0] largest beam lag in columns, 0 to 4. Values above 4 act as 4.
   * - 0x110
     - ``GRID_X0``
     - [15:0] signed x of the grid's corner, in cm.
   * - 0x114
     - ``GRID_Y0``
     - [15:0] signed y of the grid's corner, in cm.
   * - 0x118
     - ``CELL_SCALE``
     - [15:0] unsigned, 65,536 / (cell size in cm).
   * - 0x120 + 4k
     - ``FEAT[k]``, k = 0 to 7
     - [7:0] unsigned multiplier; [11:8] right shift.
   * - 0x140
     - ``WSET``
     - [1:0] weight set used by sectors that open with this bank.

One bank is active: sectors that open take it, and keep it through binning,
encoding and scatter. A write to ``COMMIT`` marks the inactive bank pending.
The pending bank becomes active at the next opening of sector 0, or at the
first sector opening after ``CTRL.ENABLE`` rises, after ``rst_n`` or after
BIST, whichever comes first. So one revolution, and therefore one NPU frame,
always uses one bank and one weight set.

A bank is busy while it is active, while it is pending, or while any sector
that opened with it is still filling, waiting, encoding or scattering. A
sector's scattering ends once scatter has made its last beat, although up to
three of those beats may still wait at the east port. A weight
set is busy while a busy bank names it in ``WSET``. Writes to a busy bank, or
to a busy weight set through its window, answer SLVERR and change nothing.
Reads are always allowed. After ``rst_n`` bank 0 is active and nothing is
pending, so bank 0 and weight set 0 are busy.

Memory windows
~~~~~~~~~~~~~~

The beam table, the two azimuth tables and the weight memory are mapped
directly. Each macro word is assembled from 32-bit lanes in a 128-bit staging
register: a write to any lane but the top one stores the lane in the staging
register only; a write to the top lane writes the macro word {top lane,
staging bits below it} to the addressed word and leaves the staging register
as it is. A window write answered SLVERR does not touch the staging register
either. The lanes below the top one may be written in any order and reach
the macro only with the next top-lane write. There is one staging register for all windows, cleared by ``rst_n``, and its lane index comes from
the address alone. A read returns the lane of the macro word at once, and does
not touch the staging register.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - Range
     - Memory
     - Top lane
     - Address of lane l of word w
   * - 0x1000 to 0x13FF
     - beam table, 128 x 64
     - 1
     - 0x1000 + 8w + 4l
   * - 0x2000 to 0x2FFF
     - point azimuth table, 256 x 128
     - 3
     - 0x2000 + 16w + 4l
   * - 0x3000 to 0x3FFF
     - centre azimuth table, 256 x 128
     - 3
     - 0x3000 + 16w + 4l
   * - 0x4000 to 0x4FFF
     - weights, 256 x 128
     - 3
     - 0x4000 + 16w + 4l

Window accesses are served in cycles that the datapath leaves free, and
complete within 16 ``clk`` cycles. A weight write takes effect for channel
words that the encoder reads after it. Writes to the tables while points flow
take effect for the points that read them afterwards; software loads the
tables with ``CTRL.ENABLE`` clear.

Word formats:

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - beam table, word = beam
     - 15:0
     - sine of the elevation, signed Q1.15
   * -
     - 31:16
     - cosine of the elevation, signed Q1.15
   * -
     - 34:32
     - beam lag in columns, 0 to 4
   * - azimuth tables, entry e in word e / 4
     - 32(e mod 4) + 15 : 32(e mod 4)
     - sine, signed Q1.15
   * -
     - 32(e mod 4) + 31 : 32(e mod 4) + 16
     - cosine, signed Q1.15
   * - weights, word = 64 s + c (set s, channel c)
     - 8k+7:8k, k = 0 to 7
     - weight of feature k, INT8
   * -
     - 95:64
     - bias, INT32
   * -
     - 111:96
     - requantization multiplier, unsigned 16 bits
   * -
     - 117:112
     - requantization shift, 0 to 63

Indirect debug access
~~~~~~~~~~~~~~~~~~~~~

``DBG_ADDR`` selects a macro by number and a word. ``DBG_CMD`` = 1 reads the
word into ``DBG_DATA0`` to ``DBG_DATA3``, and ``DBG_CMD`` = 2 writes those four
registers to the word; the response comes when the access is done. A 64-bit
macro takes bits 63:0 and returns zero above them. Words beyond the depth of
the 128 x 64 macro read as zero and are not written, as do all words of macro
numbers 20 to 31. ``DBG_CMD`` answers SLVERR unless ``CTRL.ENABLE`` is clear and ``BANK_STATUS`` shows the datapath idle.
Debug writes are not held to the busy rules of banks and weight sets.

Macro numbering
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Instance
     - Contents
   * - 0
     - ``u_bin/u_beam_mem``
     - beam table
   * - 1
     - ``u_bin/u_az_mem``
     - point azimuth table
   * - 2 to 9
     - ``u_win/u_ring_mem0`` to ``7``
     - point ring, two macros a slot
   * - 10 to 13
     - ``u_win/u_sum_mem0`` to ``3``
     - bin sums, one a slot
   * - 14
     - ``u_enc/u_wgt_mem``
     - weights
   * - 15 to 18
     - ``u_enc/u_pool_mem0`` to ``3``
     - max-pool, channels 16m to 16m + 15 in macro 15 + m
   * - 19
     - ``u_scat/u_ctr_mem``
     - centre azimuth table

Memory BIST
-----------

A rising edge of ``bist_start``, or a write of 1 to ``BIST_CTRL.START``, starts
BIST unless ``BIST_STATUS.RUNNING`` is set. BIST first drains the datapath:
``pt_ready`` falls, a beat already offered on the east port is held until it
is taken, no new beat is offered, and an AXI access that the ``clk`` side
already carries out completes. Then the sector window, the encoder and the
scatter are cleared, ``CTRL.ENABLE`` and the four counters are cleared, and
March C- runs on two groups of ten macros, group 0 first, then group 1:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

over addresses 0 to 255 (0 to 127 for the beam table) with all-zero and
all-one words. Each group runs the whole of March C- before the next starts,
and a macro sees requests, and a clock edge at its clock pin, only while its
own group runs. A read whose word differs from the expected one in any bit sets
that macro's fail bit. The groups alternate along both macro rows
(specification, section Test), and the macro numbers are those of
``BIST_FAIL``:

.. list-table::
   :header-rows: 1

   * - Group
     - Macros (macro number)
   * - 0
     - ``u_bin/u_az_mem`` (1), ``u_win/u_ring_mem1`` (3), ``u_win/u_ring_mem3`` (5),
       ``u_win/u_ring_mem4`` (6), ``u_win/u_ring_mem6`` (8), ``u_win/u_sum_mem1`` (11),
       ``u_win/u_sum_mem2`` (12), ``u_enc/u_pool_mem0`` (15), ``u_enc/u_pool_mem2`` (17),
       ``u_scat/u_ctr_mem`` (19)
   * - 1
     - ``u_bin/u_beam_mem`` (0), ``u_win/u_ring_mem0`` (2), ``u_win/u_ring_mem2`` (4),
       ``u_win/u_ring_mem5`` (7), ``u_win/u_ring_mem7`` (9), ``u_win/u_sum_mem0`` (10),
       ``u_win/u_sum_mem3`` (13), ``u_enc/u_wgt_mem`` (14), ``u_enc/u_pool_mem1`` (16),
       ``u_enc/u_pool_mem3`` (18)

At the end ``bist_done`` rises, ``bist_fail`` shows whether any fail bit is
set, and ``BIST_CYCLES`` holds the run's length. The
macros' contents are then undefined: software reloads the tables and weights
and sets ``CTRL.ENABLE``. Points and beats of the sectors that were in the
window are lost, so BIST is run at start-up or between frames.

``bist_start`` is sampled by ``clk``, and a rise is seen when one sample is
low and the next is high, so a pulse of one ``clk`` cycle is enough. The run
starts at the edge after the one that samples the pin high, unless
``RUNNING`` is set or that edge samples ``rst_n`` low. A rise is also ignored when
the edge that samples the pin high samples ``rst_n`` low. So a pulse during
``rst_n`` starts nothing, and neither does a level that is high at the end of
``rst_n``, whenever it rose. A pin sampled low at the last edge of ``rst_n``
and high at the first edge after it does start a run, at the second edge
after the reset.

A run with the datapath idle takes 5,126 ``clk`` cycles: one to take the
start, one to drain, 2,560 for March C- on each group in turn (ten
operations a word over 256 addresses) and four until the last compare shows
in the fail bits. Counted from the edge that samples ``bist_start`` high,
group 0's macros see their requests at edges 4 to 2,563 and group 1's at
edges 2,564 to 5,123. A start from the pin or from ``BIST_CTRL`` that
arrives while ``RUNNING`` is set, the drain included, is ignored, and
``BIST_CTRL`` then answers SLVERR. An ``rst_n`` during a run ends it:
``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` then read 0, and no macro
sees a request until the next start. An ``rst_n`` during the drain, before
March C- begins, leaves the macros as they were. Draining
adds the time that the NPU takes to accept a beat already offered, so the
specification's limit of 8,000 cycles holds only while ``bev_ready`` is
raised.

BIST registers
~~~~~~~~~~~~~~

While BIST runs, ``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` are
answered OKAY, and every other ``clk``-side access answers SLVERR, including
a write to ``BIST_CTRL``. ``axi_rst_n`` does not touch these registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 8 8 42

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``BIST_CTRL`` (0x001C)
     - 0
     - ``START``
     - WO
     -
     - Writing 1 starts BIST. The write is answered once the run has started,
       so a read of ``BIST_STATUS`` after it shows ``RUNNING``. Writing 0 does
       nothing and answers OKAY. A read answers SLVERR with 0.
   * - ``BIST_STATUS`` (0x0024)
     - 0
     - ``RUNNING``
     - RO
     - 0
     - Set from the cycle that takes the start until ``bist_done`` rises,
       draining included.
   * -
     - 1
     - ``DONE``
     - RO
     - 0
     - The value of ``bist_done``: set at the end of a run, cleared by the next
       start and by ``rst_n``.
   * -
     - 2
     - ``FAIL``
     - RO
     - 0
     - The value of ``bist_fail``: set with ``DONE`` when any bit of
       ``BIST_FAIL`` is set, cleared with ``DONE``.
   * - ``BIST_FAIL`` (0x0028)
     - 19:0
     - ``FAIL[n]``
     - RO
     - 0
     - Macro n failed (see `BIST results`_). A bit is set by the first wrong
       read of its macro and holds until the next start or ``rst_n``. During a
       run it shows the failures found so far.
   * - ``BIST_CYCLES`` (0x002C)
     - 31:0
     - ``CYCLES``
     - RO
     - 0
     - ``clk`` cycles of the last run: the rising edges from the one that sets
       ``RUNNING`` to the one that raises ``bist_done``, both counted. During a
       run it counts the current run.

For a start from the pin, ``RUNNING`` is set at the edge after the one that
samples ``bist_start`` high, so ``BIST_CYCLES`` counts the edges after that
sample up to and including the one that raises ``bist_done``. For a
``BIST_CTRL`` start after a finished run, ``bist_done`` falls at the edge that
sets ``RUNNING``, so ``BIST_CYCLES`` counts the edges from that fall to the
next rise of ``bist_done``, both included. With the datapath idle, a run from
either start reads 5,126.

BIST results
~~~~~~~~~~~~

Bit n of ``BIST_FAIL`` is the result of macro number n, in the numbering of
the debug port (see `Macro numbering`_).

.. list-table::
   :header-rows: 1
   :widths: 8 24 18 12 38

   * - Bit
     - Instance
     - Macro
     - Words x bits tested
     - Contents
   * - 0
     - ``u_bin/u_beam_mem``
     - fakeram7_128x64
     - 128 x 64
     - beam table
   * - 1
     - ``u_bin/u_az_mem``
     - fakeram_256x128
     - 256 x 128
     - point azimuth table
   * - 2
     - ``u_win/u_ring_mem0``
     - fakeram_256x128
     - 256 x 128
     - point ring, slot 0, records 0 to 511
   * - 3
     - ``u_win/u_ring_mem1``
     - fakeram_256x128
     - 256 x 128
     - point ring, slot 0, records 512 to 1,023
   * - 4
     - ``u_win/u_ring_mem2``
     - fakeram_256x128
     - 256 x 128
     - point ring, slot 1, records 0 to 511
   * - 5
     - ``u_win/u_ring_mem3``
     - fakeram_256x128
     - 256 x 128
     - point ring, slot 1, records 512 to 1,023
   * - 6
     - ``u_win/u_ring_mem4``
     - fakeram_256x128
     - 256 x 128
     - point ring, slot 2, records 0 to 511
   * - 7
     - ``u_win/u_ring_mem5``
     - fakeram_256x128
     - 256 x 128
     - point ring, slot 2, records 512 to 1,023
   * - 8
     - ``u_win/u_ring_mem6``
     - fakeram_256x128
     - 256 x 128
     - point ring, slot 3, records 0 to 511
   * - 9
     - ``u_win/u_ring_mem7``
     - fakeram_256x128
     - 256 x 128
     - point ring, slot 3, records 512 to 1,023
   * - 10
     - ``u_win/u_sum_mem0``
     - fakeram_256x128
     - 256 x 128
     - bin sums, slot 0
   * - 11
     - ``u_win/u_sum_mem1``
     - fakeram_256x128
     - 256 x 128
     - bin sums, slot 1
   * - 12
     - ``u_win/u_sum_mem2``
     - fakeram_256x128
     - 256 x 128
     - bin sums, slot 2
   * - 13
     - ``u_win/u_sum_mem3``
     - fakeram_256x128
     - 256 x 128
     - bin sums, slot 3
   * - 14
     - ``u_enc/u_wgt_mem``
     - fakeram_256x128
     - 256 x 128
     - weights, biases and scales
   * - 15
     - ``u_enc/u_pool_mem0``
     - fakeram_256x128
     - 256 x 128
     - max-pool, channels 0 to 15
   * - 16
     - ``u_enc/u_pool_mem1``
     - fakeram_256x128
     - 256 x 128
     - max-pool, channels 16 to 31
   * - 17
     - ``u_enc/u_pool_mem2``
     - fakeram_256x128
     - 256 x 128
     - max-pool, channels 32 to 47
   * - 18
     - ``u_enc/u_pool_mem3``
     - fakeram_256x128
     - 256 x 128
     - max-pool, channels 48 to 63
   * - 19
     - ``u_scat/u_ctr_mem``
     - fakeram_256x128
     - 256 x 128
     - centre azimuth table

Running BIST from software
~~~~~~~~~~~~~~~~~~~~~~~~~~

#. After ``rst_n``, read ``AXI_STATUS`` until ``CLK_RESET`` is 0.
#. Write 1 to ``BIST_CTRL``. OKAY means that the run has started. SLVERR
   means that a run was already going, and nothing changed.
#. Read ``BIST_STATUS`` until ``DONE`` is 1, or wait for ``bist_done``. A
   run with the datapath idle takes 5,126 ``clk`` cycles, so one read every
   few hundred cycles is enough.
#. Read ``BIST_FAIL``. It is 0 when every macro passed, and otherwise holds
   a 1 for each failing macro. ``BIST_STATUS.FAIL`` gives the same answer in
   one bit.
#. Reload the beam, azimuth and weight memories, write the settings banks and
   ``COMMIT`` as needed, and write 1 to ``CTRL``.

For example, a run with a stuck bit in the second max-pool macro ends with
``BIST_STATUS`` = 0x6, ``BIST_FAIL`` = 0x00010000 and ``BIST_CYCLES`` = 5,126.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every control register of the ``clk`` domain and every
       ``clk``-side register of the register map except ``DBG_DATA0`` to
       ``DBG_DATA3``, which it leaves as they are: datapath control,
       settings banks (to zero, bank 0 active), ``CTRL``, counters,
       ``DBG_ADDR``, BIST state. ``pt_ready`` and
       ``bev_valid`` fall at the first edge that samples it. ``pt_ready`` can
       still be high at that edge, and a point taken there is dropped: it is
       neither binned nor counted in ``POINTS``. An AXI access to a
       ``clk``-side target in flight or arriving during the reset answers
       SLVERR and may or may not have taken effect.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Clears the AXI slave. Every AXI ready and valid output is low from the
       first edge that samples it. An access whose request has already reached
       the ``clk`` domain is carried out there; its response is lost. The
       datapath keeps running on its committed settings.

Each reset is registered into the other domain, and both ends of the toggle
handshake are cleared by either reset. The ``clk`` side stops serving requests
at the first edge of ``rst_n``, but clears its acknowledge toggle only after
``rst_n`` has been low for four ``clk`` cycles, by which time the ``axi_clk``
side has seen the reset and cleared its request toggle. So no completed
request is answered OKAY unless it took effect, and no request is run twice.
An access may start in the first cycle after either reset ends.

SRAM contents survive both resets.
