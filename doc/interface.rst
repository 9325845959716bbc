Interface
=========

Mahogany-TGP (top module ``mahogany_tgp``) takes symbol streams from mode
decision on ``LANES`` coder lanes, codes each lane's tiles with the AV1
multi-symbol range coder, and sends the finished tiles as tile-group OBUs on a
64-bit AXI4-Stream port. Its settings sit on the register ring. This document
gives everything that is visible at the ports and registers. The figures below
are for the default ``LANES`` = 3, and ``L`` stands for the lane count.

Ports
-----

Every port is synchronous to the clock given in the table. Vectors that are
marked per lane hold lane k in bits ``[W*k +: W]``.

======================  =====  ==========  ============  ==========================================
Port                    Dir    Width       Clock         Function
======================  =====  ==========  ============  ==========================================
``clk``                 in     1                         Core clock, 900 MHz
``rst_n``               in     1           async         Core reset, active low
``ring_clk``            in     1                         Register ring clock, 100 MHz
``ring_rst_n``          in     1           async         Ring reset, active low
``sym_valid``           in     L           ``clk``       Symbol word valid, per lane
``sym_ready``           out    L           ``clk``       Symbol word accepted, per lane
``sym_data``            in     32 L        ``clk``       Symbol word, per lane
``retry_valid``         out    L           ``clk``       Retry word valid, per lane
``retry_ready``         in     L           ``clk``       Retry word taken, per lane
``retry_data``          out    16 L        ``clk``       Retry word, per lane
``axis_tvalid``         out    1           ``clk``       Output stream valid
``axis_tready``         in     1           ``clk``       Output stream ready
``axis_tdata``          out    64          ``clk``       Output bytes, byte 0 in bits 7:0
``axis_tkeep``          out    8           ``clk``       Byte enables
``axis_tlast``          out    1           ``clk``       Last word of an OBU
``ring_in_valid``       in     1           ``ring_clk``  Ring word valid from the previous node
``ring_in_data``        in     16          ``ring_clk``  Ring word from the previous node
``ring_out_valid``      out    1           ``ring_clk``  Ring word valid to the next node
``ring_out_data``       out    16          ``ring_clk``  Ring word to the next node
``ring_node_id``        in     4           static        This instance's ring address
``test_mode``           in     1           static        Test mode (reset synchronizers bypassed)
``scan_en``             in     1           ``clk``       Scan shift enable
``scan_in``             in     8           ``clk``       Scan chain inputs (chain 7 on ``ring_clk``)
``scan_out``            out    8           ``clk``       Scan chain outputs (chain 7 on ``ring_clk``)
======================  =====  ==========  ============  ==========================================

Transfers on ``sym``, ``retry`` and ``axis`` follow the valid/ready rule: a
word moves in a cycle in which valid and ready are both high, and a valid word
is held unchanged until it moves. Ready may depend on nothing outside the
block. In functional operation ``test_mode`` and ``scan_en`` are low and
``scan_out`` carries no information.

Symbol words
------------

Bits 31:30 of a symbol word give its kind.

=====  ======================  ================================================
Kind   Name                    Contents
=====  ======================  ================================================
0      Symbol                  A symbol to code
1      Resend symbol           The first symbol of a superblock that mode
                               decision sends again after a retry
2      Table-load header       Starts the load of one context's initial table
3      Table-load data         Two slots of the table being loaded
=====  ======================  ================================================

Symbol and resend symbol words:

=======  =====================================================================
Bits     Field
=======  =====================================================================
3:0      Symbol value ``s``, less than the alphabet size
7:4      Alphabet size minus one, ``n - 1``, from 1 to 15
14:8     CDF index (context) ``ctx``, 0 to 127
15       Adaptation enable for this symbol
16       Superblock-last: this symbol ends its superblock
17       Tile-last: this symbol ends its tile (set together with bit 16)
29:18    Reserved, zero
=======  =====================================================================

Table-load header: bits 6:0 hold the context, bits 29:7 are zero. Exactly
eight table-load data words follow it. Data word ``i`` (0 to 7) carries slot
``2i`` in bits 14:0 and slot ``2i + 1`` in bits 29:15. Slots 0 to 14 are the
inverse CDF values, and slot 15 is the adaptation count, of which bits 5:0 are
used (the count saturates at 32). Loaded inverse CDF values must not increase
from slot to slot. A context's initial table therefore costs nine words. A header that is
followed by a word of another kind before its eighth data word is a protocol
error of mode decision; the lane then discards the partial load and treats the
other word normally.

Mode decision sends the table loads of a tile ahead of the tile's first symbol,
one for each context that the tile uses. A context that is not loaded for a
tile keeps its table from the previous tile. Every symbol of a context must use
the same alphabet size, since adaptation at a smaller size can leave the table
unusable for a larger one. A table load between the first and the last symbol
of a tile is not supported. A tile-last bit without the
superblock-last bit is taken as both.

A symbol word with an alphabet size of 1 (``n - 1`` = 0), or a value not less
than the alphabet size, is a protocol error. The lane codes it as if it were
``n - 1`` = 1 and ``s`` = 0 and counts it as an error in ``LANE_STATUS`` when it
is coded (again if it is resent). A protocol-error symbol that the lane
discards past the limit is counted too. A load header inside a load, a symbol
inside a load, and a data word without a header each count once. Words
discarded after a rollback are not checked.

Retry words
-----------

========  ==================================================================
Bits      Field
========  ==================================================================
9:0       Index of the rolled-back superblock in its tile, counting from 0
15:10     Bits 5:0 of the lane's tile count (tiles finished since reset)
========  ==================================================================

Coding
------

Each lane codes its tiles with the AV1 multi-symbol arithmetic coder in the
form of the AV1 reference encoder. The state is the range ``rng`` (16 bits), the
low end ``low`` and the bit count ``cnt``. A tile starts with ``low`` = 0,
``rng`` = 0x8000 and ``cnt`` = -9.

For a symbol ``s`` of an alphabet of size ``n`` with inverse CDF ``icdf[]``,
take ``fl = icdf[s - 1]`` (32768 for ``s`` = 0) and ``fh = icdf[s]`` (0 for
``s`` = n - 1), and with ``N = n - 1``::

    u = ((rng >> 8) * (fl >> 6) >> 1) + 4 * (N - s + 1)
    v = ((rng >> 8) * (fh >> 6) >> 1) + 4 * (N - s)
    if fl < 32768:  low = low + rng - u;  rng = u - v
    else:           rng = rng - v

followed by renormalization: ``d = 16 - bitlength(rng)``, ``low <<= d``,
``rng <<= d``, and ``cnt += d``, where every time ``cnt`` reaches zero or more,
one or two pre-carry bytes (9 bits each) are taken from the top of ``low`` as
in the reference encoder's ``od_ec_enc_normalize``. The tile ends with the
reference encoder's flush (``od_ec_enc_done``), and carries are then propagated
into earlier bytes. The bytes of a tile are therefore exactly those of the AV1
reference encoder for the same symbols and tables, and the AV1 decoding process
(symbol decoding, section 8.2 of the AV1 bitstream specification) decodes them.

After coding, a symbol whose adaptation enable is set, while the frame's
adaptation is enabled (``ADAPT`` bit 0), updates its context::

    rate = 3 + (count > 15) + (count > 31) + min(floor(log2(n)), 2)
    for i in 0 .. n - 2:
        if i < s:  icdf[i] += (32768 - icdf[i]) >> rate
        else:      icdf[i] -= icdf[i] >> rate
    count += (count < 32)

Slots from ``n - 1`` to 14 are left unchanged.

Tables, superblocks and retries
-------------------------------

A lane holds 128 contexts, each with a committed and a working copy. A symbol
codes from the newest table of its context, which is the working copy when the
context has been adapted in the current superblock and the committed copy
otherwise. A symbol that adapts its context writes the working copy. The order
of symbols is kept exactly: each symbol sees the adaptation of every earlier
symbol of its lane, including the symbol immediately before it.

The lane decides each superblock when its last symbol has been coded. The
projected tile size is::

    projected = bytes written + pending bytes + carry reserve (1) + flush bytes (2)
              + SB_RESERVE * (superblocks of the tile after this one)

where bytes written counts the tile's bytes in the tile buffer and pending
bytes counts the bytes held back for carry resolution. The superblocks of a
tile after this one are ``SB_PER_TILE - 1 - index``, or zero once the index
reaches ``SB_PER_TILE - 1``. The tile limit is the smaller of the lane's
``TILE_BUDGET`` and ``MTU - 7``.

* When ``projected`` is not above the limit at the superblock's last symbol,
  the superblock is committed: its adapted tables become the committed copies.
* Otherwise the superblock is rolled back: the coder state, the tile's byte
  count and the working tables return to their state before the superblock,
  ``RETRY_COUNT`` of the lane counts one, and a retry word is offered on the
  lane's retry port.

As soon as ``projected`` passes the limit within a superblock, the lane stops
writing that superblock's bytes and keeps accepting and discarding its symbols
up to the superblock-last word, then rolls it back. A superblock is rolled back
whatever its place in the tile, the first one included.

After a rollback the lane holds ``sym_ready`` low until the retry word has been
taken. It then accepts and discards every symbol word and table-load word until
a resend symbol word arrives, which it codes as the first symbol of the retried
superblock. Mode decision therefore resends the superblock starting with a
resend symbol word, followed by whatever it had queued behind it (table loads
of the next tile included). A resend symbol word that arrives while no retry
is outstanding is coded as an ordinary symbol.

Mode decision must send every retried superblock coarser, and a superblock at
its coarsest setting must code to ``SB_RESERVE`` bytes or fewer. With that, and
a tile limit of at least ``SB_RESERVE * SB_PER_TILE + 64`` bytes, no tile retries
without end: each commit leaves room for the remaining superblocks at their
coarsest. Tile budgets below that bound, and an ``MTU`` below
``SB_RESERVE * SB_PER_TILE + 71``, are not supported, and so is an
``SB_RESERVE`` of zero.

A table load for a tile waits until the previous tile's last superblock has
been decided. It writes the committed copy and makes it the newest copy of the
context.

Tile buffer and stalls
----------------------

Each lane writes its tiles into a 2,048-byte circular tile buffer, each tile
starting at a word boundary. ``sym_ready`` is low while the buffer has no room
for the next word, while four finished tiles of the lane wait for the
packetizer, from a tile's last symbol until the tile has been flushed (or its
last superblock has been rolled back), and
while the lane waits for a frame boundary (below). The lane's input buffer
holds four words and ``sym_ready`` is registered, so a stall reaches the port
up to four words after its cause. A full buffer never causes a retry.

A tile's committed bytes are its pre-carry byte count (bytes written plus bytes
held for carry resolution) at its last commit. They never exceed the tile's
final size and never fall.

Frames and tile groups
----------------------

A frame has ``NumTiles = 2^(TILE_LAYOUT.cols_log2 + TILE_LAYOUT.rows_log2)``
tiles. Lane k codes tiles k, k + L, k + 2L and so on of each frame, in order,
and the packetizer sends them in tile order. Once the last superblock of its
last tile of a frame has been committed (or at once, if the frame has no tile
for it), a lane holds ``sym_ready`` low
until the packetizer has sent the whole frame. The core then takes the frame
settings (``MTU``, ``TILE_LAYOUT``, ``SB_PER_TILE``, ``SB_RESERVE`` and
``ADAPT``) from the ring registers, and every lane starts the next frame.
"Sent" means that the frame's last word has entered the two-entry output skid
buffer, so up to two words of the frame may still wait for ``axis_tready``.
The core takes the settings two cycles after that, or later if a lane has not
yet flushed its last tile of the frame, and the lanes start one cycle after
that. Each lane takes its ``TILE_BUDGET`` when it codes the first symbol of a
tile, not at the tile's first table-load word, so a write that reaches the core
between the two applies to that tile.

Each OBU on the output stream is laid out as follows, with ``tileBits =
cols_log2 + rows_log2``:

====================  ==========  ===========================================
Field                 Bytes       Value
====================  ==========  ===========================================
OBU header            1           0x22 (``OBU_TILE_GROUP``, size field present)
``obu_size``          2           Payload bytes, LEB128 in exactly two bytes
                                  (``0x80 | size[6:0]``, then ``size[13:7]``)
Tile-group header     0 to 2      Absent when ``tileBits`` = 0. Otherwise
                                  ``tile_start_and_end_present_flag`` = 1,
                                  ``tg_start`` and ``tg_end`` in ``tileBits``
                                  bits each, most significant bit first, then
                                  zero bits to the byte boundary
Tiles                 per tile    Each tile but the last is preceded by
                                  ``tile_size_minus_1`` in two bytes, little
                                  endian (``TileSizeBytes`` = 2)
====================  ==========  ===========================================

The whole OBU, header and size field included, is at most ``MTU`` bytes. A
group is closed:

* at the frame's last tile,
* when the next tile has finished and adding it (with its two-byte size field)
  would make the OBU larger than ``MTU``, or
* as soon as the next tile's committed bytes exceed the room that the OBU has
  left for it, or
* when it already holds ``L`` tiles, one from each lane.

The last rule keeps every lane's queue of finished tiles short. The packetizer
sends nothing of a group before it closes, because ``obu_size`` comes first, so
without the rule a lane whose queue is full of small tiles of the open group
would stall and never finish the tile that the group waits for.

Each OBU starts on a new word. Bytes fill each word from bits 7:0 upward,
``axis_tkeep`` marks the valid bytes (only the last word of an OBU may be
partial, and its bytes outside ``axis_tkeep`` are zero), and ``axis_tlast`` is high on the last word. The output stream has a
two-entry skid buffer, so ``axis_tready`` may be low for any number of cycles
and only delays the stream.

Register ring
-------------

The ring is a 16-bit daisy chain in which every node adds one register stage.
A ring frame is two words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, a header and a data word.

========  ==================================================================
Bits      Header field
========  ==================================================================
7:0       Register address
11:8      Node address
12        Write (1) or read (0)
14:13     Reserved, zero
15        Answered: set by the node that served the frame
========  ==================================================================

Every word is forwarded to ``ring_out`` one ``ring_clk`` cycle after it
arrives. A frame whose node address equals ``ring_node_id`` and whose answered
bit is clear is served: a write stores the data word in the register and
forwards it unchanged, a read replaces the data word with the register's
value, and in both cases the forwarded header has its answered bit set. A
write to a read-only or unlisted address, and a read of an unlisted address
(which returns zero), are served too. Every other frame is forwarded
unchanged. A valid word that is not followed by a second valid word is
forwarded and ignored, except that a header that this node would serve is
forwarded with its answered bit set, since the node decides on the header
alone. A single valid word never changes a register. A word that arrives while
the ring domain is in reset is neither served nor forwarded, and neither is the
data word that follows such a header after the reset ends.

Registers
---------

All registers are 16 bits wide. Write-only bits, and bits that a register does
not store, read as zero. ``MTU`` stores 16 bits, ``TILE_LAYOUT`` bits 5:0,
``SB_PER_TILE`` bits 9:0, ``SB_RESERVE`` bits 3:0, ``ADAPT`` bit 0 and
``TILE_BUDGET`` bits 10:0. The core clamps each layout field to 3, and
``SB_PER_TILE`` = 0 is not supported.

==========  =================  =====  ========  =====================================
Address     Name               Type   Reset     Contents
==========  =================  =====  ========  =====================================
0x00        ``ID``             RO     0x4D30+L  Block identity and lane count
0x01        ``CONTROL``        WO     0         Bit 0: start memory BIST.
                                                Bit 1: clear ``BIST_REFUSED``
0x02        ``STATUS``         RO     0         Bit 0: BIST running. Bit 1: BIST
                                                done. Bit 2: BIST failed.
                                                Bit 3: ``BIST_REFUSED``, a start
                                                was refused. Bit 4: core in reset
                                                or loading its settings
0x03        ``BIST_FAIL``      RO     0         Bit m: macro m failed (lane k's
                                                even, odd and tile buffer are
                                                3k, 3k + 1, 3k + 2)
0x04        ``MTU``            RW     1200      OBU size limit in bytes. The core
                                                uses it clamped to 64 to 1,900
0x05        ``TILE_LAYOUT``    RW     0x0009    Bits 2:0 ``cols_log2``, bits 5:3
                                                ``rows_log2`` (each 0 to 3)
0x06        ``SB_PER_TILE``    RW     64        Superblocks in each tile, 1 to 1,023
0x07        ``SB_RESERVE``     RW     4         Bytes reserved for each remaining
                                                superblock, 0 to 15
0x08        ``ADAPT``          RW     1         Bit 0: CDF adaptation enabled for
                                                the frame
0x10 + k    ``TILE_BUDGET``    RW     1200      Tile byte budget of lane k, 0 to
                                                2,047
0x20 + k    ``RETRY_COUNT``    RO     0         Retries of lane k since the core
                                                reset, saturating at 0xFFFF
0x28 + k    ``LANE_STATUS``    RO     0         Bits 7:0 symbol protocol errors of
                                                lane k, saturating
0x30        ``OBU_COUNT``      RO     0         OBUs sent since the core reset,
                                                wrapping
==========  =================  =====  ========  =====================================

The read-only registers of the core (``STATUS`` bits 0 to 4,
``BIST_FAIL``, ``RETRY_COUNT``, ``LANE_STATUS`` and ``OBU_COUNT``) are copies
that the ring domain refreshes from the core at least every 64 ``ring_clk``
cycles, so a read may return a value that is that old. After a ring reset the
copies read zero until their first refresh, except ``STATUS`` bit 4, which
follows the core within three ``ring_clk`` cycles.

Settings reach the core by a handshake after every write, and are applied at
the boundaries given above. A write reaches the core within nine ``ring_clk``
cycles of the edge that samples its data word while the core is out of reset
and has loaded its settings (``STATUS`` bit 4 clear), and a boundary within
that time takes the old or the new value. A write never
changes the settings of a tile or frame in progress.

Memory BIST
-----------

A write of 1 to ``CONTROL`` bit 0 requests March C- over all ``3 L`` macros,
repeated over eight data backgrounds. Background 0 writes the March value into
every bit. Background k (1 to 7) writes the March value inverted in each bit
whose index has bit k - 1 set, so that any two bits of a word hold opposite
values in at least one background and a bridge or coupling fault between them
is seen. The 64-bit tile buffers have no index bit 6, so background 7 repeats
the solid one for them.
The core starts it only when it is idle: no lane holds an accepted word, table
loads included, of a tile that has not been sent, every lane's input buffer is empty,
the packetizer has nothing to send, and no BIST run is in progress. Otherwise
the start is refused (a start written during a run too), ``BIST_REFUSED`` is
set and nothing else changes. When a start reaches the core, ``sym_ready`` of
every lane is low for two cycles while the core decides, and a word taken
before it fell counts as accepted. After a refusal ``sym_ready`` follows its
usual rules again. While BIST runs, ``sym_ready`` is low. When it
ends, ``STATUS`` bit 1 (and bit 2 on a failure) and ``BIST_FAIL`` give the
result, and the core returns to its state after a reset. The first frame after
BIST takes its settings from the ring registers, as at any frame boundary. The
lanes' tile counts (retry word bits 15:10) restart at zero, while
``RETRY_COUNT``, ``LANE_STATUS`` and ``OBU_COUNT``, which count since the core
reset, go on from their values before BIST. Every table must then be loaded
again before use.
A BIST run takes ``8 * (10 * 256 + 4) + 16`` (20,528) cycles of ``clk`` or
fewer, 22.8 us at 900 MHz. From release 1.2, each macro's read data are
compared with the test word that its wrapper forms from the March value and
the background, taken ahead of the select onto the macro's write port. A fault
on that select's BIST input (two swapped bits, an inverted or a stuck bit) is
then reported as a failure of that macro, and the functional write data take
no part in the result. Release 1.1 compared with the word on the write port,
which reports a stuck bit there but not a swap or an inversion.
``STATUS`` bits 0 to 2 and ``BIST_FAIL`` do not say which background failed,
only which macro. Because the
status copy is refreshed every 64 ``ring_clk`` cycles at most, ``STATUS`` can
show the previous run's result for one refresh after a start: wait for bit 0
before reading bit 1. A write of 3 to ``CONTROL`` clears ``BIST_REFUSED`` and
then requests the start, which may set it again. A core reset cancels a start
or clear request that has not reached the core yet. A start or clear written
while the core is in reset, or after the release while ``STATUS`` bit 4 is
still set, may be ignored. One written once bit 4 reads zero is always served.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-stage synchronizers, so each domain leaves reset on the second rising edge
of its clock after its reset input rises. A reset pulse must last at least
three cycles of its domain's clock.

* A core reset alone clears the lanes, tile buffer pointers, packetizer,
  counters, BIST result and ``BIST_REFUSED``. The ring registers keep their
  values. The core then loads the settings from the ring domain and raises
  ``sym_ready``. Until then ``sym_ready``, ``retry_valid`` and
  ``axis_tvalid`` are low, and ``STATUS`` bit 4 is set. The core discards the first settings transfer
  that reaches it after it leaves reset and takes the next one, which the
  ring domain loads after the release, so every register written before the
  core leaves reset applies to its first frame. The BIST start and clear
  bits of that next transfer are ignored, so a start or clear written before
  the core leaves reset never takes effect.
* A ring reset alone returns the ring registers to their reset values and
  drops any frame in flight: while the ring domain is in reset, ``ring_out_valid``
  is low and incoming words are neither served nor forwarded. The node serves a
  frame whose header arrives in the first cycle after the ring domain leaves
  reset. The core receives the reset values by the handshake and applies them
  at the boundaries above, so the tiles and frame in progress are unaffected.

Where requests meet
-------------------

=======================================  =====================================
Requests                                 Outcome
=======================================  =====================================
A superblock's decision and the next     The decision is applied before any
superblock's symbols                     symbol of the next superblock adapts
                                         a table, so a commit never covers the
                                         next superblock's adaptation and a
                                         rollback never discards a decided one
A rollback and symbols already accepted  Discarded, up to the next resend
                                         symbol word
A table load and the tile's last         The load waits for the decision
decision
Same context at two and four cycles      The later symbol codes from the
                                         adapted table of the earlier one
A ring write or ring reset and open      The settings wait for the lane's next
tiles and frames                         tile's first symbol (``TILE_BUDGET``)
                                         or the frame boundary (the rest)
BIST start and traffic                   Refused unless the core is idle
A refused start and a clear behind it    ``BIST_REFUSED`` may end set or
                                         clear. A clear written after bit 3
                                         shows in ``STATUS`` clears it
Early group close and a lane waiting     The group closes once the waiting
for buffer space                         tile's committed bytes exceed the
                                         room, and the lane drains
Symbol and retry on one lane             ``sym_ready`` is low from the rollback
                                         until the retry word is taken
Two lanes' finished tiles                Sent in tile order, whatever the order
                                         in which they finish
=======================================  =====================================
