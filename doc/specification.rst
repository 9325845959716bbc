Specification
=============

Mahogany-TGP (``mahogany_tgp``) is the entropy coder and tile-group packetizer
of the real-time AV1 encoder core. Mode decision feeds it three streams of
symbols, one for each coder lane. Each lane codes its tiles with the AV1
multi-symbol range coder and adapts its probability tables as AV1 does. A lane
decides after every superblock whether the tile is still on budget, and when it
is not, it rolls the superblock back and asks mode decision to send it again at
a coarser setting. The packetizer collects finished tiles in tile order, packs
them into tile-group OBUs that fit the network MTU, and sends them on a 64-bit
AXI4-Stream port. Settings and status sit on the chip's register ring.

The block is built for ASAP7 at 900 MHz (1,111 ps) and holds about 50,000
cells and nine SRAM macros in one flat layout. The chip carries four encoder
cores, so this block is placed four times. Everything that is seen at the ports
and registers is defined in the Interface document. This document tells you
how the block is built to meet it, and why the sizes and rules are what they
are.

Units
-----

A lane is the unit of replication. ``LANES`` is a parameter of the top only,
and it is 3.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Count
     - Contents
   * - Symbol input
     - per lane
     - Four-word skid FIFO at the west edge, word decode, table-load
       assembly, discard of words after a rollback
   * - CDF store
     - per lane
     - ``cdf_even`` and ``cdf_odd`` banks (``fakeram_256x128``), ``sel`` and
       ``dirty`` bits for 128 contexts in flip-flops, row choice,
       forwarding multiplexer, write-back
   * - Adaptation
     - per lane
     - Rate from the count and alphabet size, fifteen entry updates split
       between the banks, count update
   * - Range coder
     - per lane
     - Interval select, the two 8x9 products, range and low update,
       renormalization, pre-carry bytes
   * - Byte output
     - per lane
     - Carry resolution with a held byte and a count of pending 0xFF bytes,
       64-bit word assembly
   * - Superblock control
     - per lane
     - Projection, commit and rollback, two coder snapshots, retry port, tile
       accounting
   * - Tile buffer
     - per lane
     - ``tile_buf`` (``fakeram_256x64``) used as a circular 2,048-byte buffer,
       queue of four finished tiles, read port for the packetizer
   * - Packetizer
     - one
     - Tile order, grouping, OBU and tile-group headers, tile-size fields,
       byte alignment, two-entry output skid buffer
   * - Ring node
     - one
     - Ring protocol and the register file, in the ``ring_clk`` domain
   * - Configuration transfer
     - one
     - Handshakes between the clock domains, frame-boundary application of
       settings, counters
   * - Memory BIST
     - one
     - March C- over all nine macros in lockstep, with a solid and seven
       stripe data backgrounds
   * - Wrappers
     - each use
     - SRAM (with the BIST multiplexer and a fail flag), clock gate (ICG with
       ``scan_en`` as test enable), synchronizer, reset synchronizer

Lane pipeline
-------------

A lane starts one symbol every second cycle. Each CDF bank is single-ported, so
in every two cycles it serves one read and one write. The range recurrence and
the table recurrence each get two cycles. The table below follows one symbol
issued in cycle *t*. Issue falls on even cycles, bank reads on odd cycles and
write-backs on even cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Stage
     - Work
   * - *t*
     - Issue
     - Decode the word, look up ``sel`` and ``dirty`` of the context, choose
       the row and register its address. The working row is chosen when the
       context is dirty or when a write-back to it is still in flight.
   * - *t* + 1
     - Read
     - Read the row from both banks. Register the forwarding select.
   * - *t* + 2
     - Select
     - Pass the read data or the forwarded table through the forwarding
       multiplexer. Each bank picks its bound with an 8:1 multiplexer into
       the select register. In parallel, each bank side loads its eight
       entries into the adapted register, together with the one-hot rate,
       each entry's direction and the alphabet mask.
   * - *t* + 3
     - Multiply
     - Form ``(rng >> 8) * (fl >> 6)`` and ``(rng >> 8) * (fh >> 6)`` and
       register them. Update the adapted register in place from its own
       flip-flops.
   * - *t* + 4
     - Update
     - Update ``rng`` and ``low``, renormalize, emit up to two pre-carry
       bytes. Write the adapted table back into the working row of both
       banks.

A context's table is sixteen slots. The even bank holds slots 0, 2, ..., 14 and
the odd bank slots 1, 3, ..., 15 of the same row, so the two bounds of a
symbol's interval always come one from each bank. A row address is the copy
bit and the context. ``sel[ctx]`` names the committed copy and ``dirty[ctx]``
says that the working copy holds this superblock's newer table.

Forwarding
~~~~~~~~~~

A symbol of the same context two cycles behind takes the adapted register of
the symbol ahead of it through the forwarding multiplexer, with no stall. A
symbol four cycles behind is issued in the write-back cycle of the one ahead.
Its row choice counts that pending write-back as dirty, and its read, one cycle
later, returns the written table. Every same-context symbol whose read comes
before the write takes the forwarded table. Only the interval bounds, the rate
and the count cross between the two bank sides. Everything else of the update
and the forward stays beside its own bank.

The count needs six bits, because it saturates at 32 and the rate changes
when it passes 31. A table load gives it from bits 5:0 of slot 15.

Superblock decision
~~~~~~~~~~~~~~~~~~~

Let *t* be the issue cycle of a superblock's last symbol. Its bytes are known
at the end of its update cycle, *t* + 4. The commit or rollback is registered
then and reaches ``sel`` and ``dirty`` in cycle *t* + 5. The next superblock's
first symbol is issued at *t* + 2 and writes back at *t* + 6, so the decision
is always in place before that write. Write-back reads ``sel`` in the cycle
that it writes. A commit flips ``sel`` of every dirty context and clears
``dirty``. A rollback clears ``dirty``. Both take one cycle whatever the number
of contexts. A symbol word with the tile-last bit ends its superblock too,
whether or not its superblock-last bit is set.

The decision must land exactly at the end of *t* + 5. One cycle earlier it
would miss the ``dirty`` bit of the superblock's own last write-back, and one
cycle later the next superblock's first write-back would land in a row that
has just been committed. A rollback also cancels the write-backs of the next
superblock's symbols that are already in the pipeline.

A rollback restores a snapshot of the coder state (``low``, ``rng``, ``cnt``,
the held byte, the pending count, the partial word, the write pointer and the
byte counts). The snapshot is taken in the update cycle of a superblock's first
symbol, from the state before that symbol's update. That cycle, *t* + 6 for a
superblock that follows one whose last symbol issued at *t*, comes after the
previous decision at *t* + 5, even when the previous superblock has a single
symbol. One snapshot is therefore enough, and issue never waits for a
decision. The plan's second snapshot, and the wait at issue for a third
undecided superblock, are not needed with this timing.

Table loads
~~~~~~~~~~~

A table load for the next tile waits until the current tile's last decision has
reached ``sel`` and ``dirty``. The eight data words fill one row of each bank,
which is then written into the committed row ``{sel[ctx], ctx}``, and
``dirty[ctx]`` is cleared. Load words are taken at one a cycle, so each loaded
context costs nine cycles between tiles.

The lane does not check the loaded values. The range update needs ``fl`` not
below ``fh``, which gives ``u - v`` of at least 4, so the loaded inverse CDF
values must not increase from slot to slot. Adaptation keeps slots 0 to
*n* - 2, the ones that a symbol of *n* values reads, in that order, because
each entry update is a non-decreasing function of the old entry, and entries
below the symbol only rise while the others only fall. Mode decision must
also send a tile's loads ahead of its first symbol. A load between the first and the last symbol would
replace a table under the tile's open superblocks, and the lane does not
guard against it.

Byte output
~~~~~~~~~~~

The coder emits pre-carry bytes of nine bits. The byte output keeps the last
byte that a carry can still reach (the held byte) and a count of 0xFF bytes
behind it. A new byte with a carry adds one to the held byte and turns the
pending bytes into zeros. A new byte below 0xFF releases the held byte and the
pending bytes unchanged. In both cases the new byte becomes the held byte. A
byte of 0xFF without a carry adds one to the count.
A run of pending bytes can be as long as the tile, for example when one
symbol value is coded over and over on a uniform table, so the count spans
the tile limit. Bytes are packed little-endian into 64-bit words and written to
the tile buffer. Every tile starts on a word boundary.

At the tile's last decision the coder is flushed as the AV1 reference encoder
does (one or two bytes), the held and pending bytes are released and the last
word is written. The flush takes a few cycles between tiles, plus a write slot
for each further word of pending bytes.

Throughput
~~~~~~~~~~

From a tile's first symbol to its last, a lane codes one symbol every two
cycles, commits included, so ``lane_symbols_per_cycle`` is 0.5. The only loss
is the one-slot wait after a one-symbol superblock. Table loads and the flush
fall between tiles and are counted in ``tile_symbols_per_cycle`` only.

Budget and retries
------------------

The lane checks the tile's projected size after every symbol, as the Interface
document defines it in its section "Tables, superblocks and retries". Bytes
written plus pending bytes is exactly the number of pre-carry bytes that the
coder has produced for the tile, so the projection does not depend on how the
byte output is built. Within a superblock the projection only grows, so it
passes the limit at some symbol exactly when it is above the limit at the
superblock's last symbol.

Once the projection passes the limit, the lane stops coding and writing that
superblock. It keeps accepting its words and discards them up to the
superblock-last word, then rolls back. The rollback restores the snapshot,
discards the working rows, counts a retry and offers the retry word. From then
on the lane discards every word until a resend symbol word arrives, which it
codes as the first symbol of the retried superblock. ``sym_ready`` stays low
from the rollback until the retry word has been taken.

The following sequence shows a rollback of superblock 5 of a tile.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Lane
   * - Symbols of superblock 5 arrive
     - Coded until the projection passes the limit, then discarded
   * - Superblock-last of superblock 5
     - Rollback, ``sym_ready`` low, retry word with index 5 offered
   * - Words of superblock 6 already in the FIFO
     - Discarded
   * - Retry word taken
     - ``sym_ready`` high, words still discarded
   * - Resend symbol word
     - Coded as the first symbol of superblock 5

A full tile buffer stalls the lane and never causes a retry, because a full
buffer comes from the packetizer's pace, not from the tile's size.

Packetizer
----------

Lane *k* codes tiles *k*, *k* + *L*, *k* + 2\ *L* and so on of each frame. The
packetizer takes finished tiles in tile order, whatever the order in which the
lanes finish them. It adds up a group's bytes as tiles join it and sends the
OBU only once the group is closed, because the OBU's size field comes first.
The room that a group leaves for the next tile is the MTU less the OBU so far
and the two bytes of a tile-size field. A group is closed when one of these
holds:

* it holds the frame's last tile,
* it holds *L* tiles, one from each lane,
* the next tile has finished and is larger than the room,
* the next tile is still open and its committed bytes exceed the room.

The committed bytes of an open tile are its pre-carry bytes at its last
commit. The lane sets them at each commit and clears them when a tile starts,
and the packetizer reads them while the tile is open. Within a tile they only
grow and never exceed the tile's final size, so a tile whose committed bytes
exceed the room cannot fit when it finishes either. The early close therefore
changes when a group closes, never where. The groups depend only on the
symbols sent, and the model and the testbench predict every OBU boundary. A
closed group's OBU never exceeds the MTU, because a tile joins a group only
when its size fits the room. The early close lets a group leave while the
next tile is still being coded. The cap of *L* tiles is what keeps the lanes
live, as derived in "MTU clamped to 1,900" below.

The OBU header, the two-byte size field, the tile-group header and the
tile-size fields are laid out as the Interface document gives in its section
"Frames and tile groups". The byte aligner packs them with the tile bytes into
64-bit words, starting each OBU on a new word, and drives zero into the bytes
of an OBU's last word that ``axis_tkeep`` leaves out. The output leaves
through a two-entry skid buffer, so ``axis_tready`` reaches only register
enables.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 10 26

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Use
   * - ``g_lane[k].u_lane.u_cdf_store.cdf_even``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 3
     - Even slots of committed and working rows
   * - ``g_lane[k].u_lane.u_cdf_store.cdf_odd``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 3
     - Odd slots
   * - ``g_lane[k].u_lane.u_tile_buffer.tile_buf``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 3
     - Circular tile buffer

Every macro is reached through its wrapper (``mtgp_sram_256x128`` or
``mtgp_sram_256x64``), whose macro instance is ``u_macro``. The wrapper
multiplexes the BIST controller onto the macro while ``bist_mode`` is high and
compares the read data with the expected pattern one cycle after each BIST
read. The compare takes two cycles: the first reduces the differences in
groups of 16 bits into registers, and the second sets the fail flag. The last
read of each background is compared within the four drain cycles that the
controller waits before it changes the background or takes the result. The controller sends the March value and a three-bit background number,
and the wrapper inverts the value in each bit that the background selects by
its index to form its test word (``test_word``). The test word is both the
write data of the BIST and the expected pattern. Its fail flag has no reset and is cleared at the start of a BIST run, so
it survives the lane reset that BIST applies. A macro has all its signal pins
on one vertical edge (M4) and its supply pins as M4 stripes, and it blocks M1
to M4.

From release 1.2 the wrapper compares the read data with its own test word,
taken ahead of the select onto the macro's write port (``macro_wdata``).
Release 1.1 compared it with ``macro_wdata``. The two words are equal in
every cycle in which ``bist_check`` is asserted, because ``bist_mode`` is
held through the drain that follows the last read, so BIST gives the same
result on a good or faulty macro with either compare. They differ in two
ways:

* The functional write data no longer reach the fail flags. Through
  ``macro_wdata`` they did, by the 128-input or 64-input OR tree of the
  compare, and that path held the worst setup slack of sign-off run 8, +5.7 ps
  at SS from lane 0's ``s4_valid`` through the write-data select into a BIST
  fail flag.
* A fault on the select's BIST leg is seen. The compare with ``macro_wdata``
  compares a faulty word with itself and misses every fault that turns the
  complemented test word into the complement of the faulty word, such as two
  swapped bits or one inverted bit. A stuck bit there is seen by either
  compare.

The test word is formed from the controller's two signals, which reach all
nine wrappers across the die, so the compare's first cycle ends in registers
beside each macro.

The macro is single-ported. The design never writes and reads one macro in the
same cycle, drives ``ce_in`` low when idle, and never uses read data from a
cycle without a read. The tile buffer arbitrates between lane writes and
packetizer reads, and the packetizer's grant depends only on lane registers.

The kit's model ORs write data into the array and drives X when ``ce_in`` is
low. Your own simulations use a correct model of the same ports, and sign-off
corrects the kit's model. The macro views are typical only, so every SRAM
timing figure here is an estimate, and the constraints derate the macros by
10 % early and late.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1,111 ps (``func``, release 1.2), 1,000 ps (``func``, 1.0 GHz grade),
       10 ns (``shift``)
     - Lanes, packetizer, skid buffer, core side of the configuration
       transfer, BIST
   * - ``ring_clk``
     - 10 ns
     - Ring node and registers, ring side of the configuration transfer

The block comes in two grades of the same netlist, outline and pins. Release
1.2 runs ``clk`` at 900 MHz with LVT cells only. The 1.0 GHz grade runs it at
1,000 ps, at SS, 0.63 V and 100 C with the same 5 % OCV, 10 % on the SRAM
views, 35 ps of setup and 8 ps of hold uncertainty, and may swap up to 35 %
of its cells to SLVT where a path needs it. Its constraints are
``constraints/func_1g.sdc`` and ``constraints/shift_1g.sdc``. The port delays
are the same in ns in both grades, so the 1.0 GHz grade keeps 500, 555 and
390 ps of the cycle on the symbol, retry and stream ports, and every bound of
one core period below is 1,000 ps there.

The two clocks are asynchronous. Settings cross from the ring to the core, and
status from the core to the ring, only as bundles held stable behind a request
that passes an ``mtgp_sync`` synchronizer. The constraints bound each crossing
to one core period with clock latency ignored and drop its hold check. No clock
groups are declared.

Each domain has one synchronous, active-high reset made by
``mtgp_reset_sync`` from its reset port through two plain flip-flops, since no
ASAP7 scan flip-flop has an asynchronous reset. The port clears both
flip-flops asynchronously, and its release passes through both on the clock.
The logic therefore enters reset at the first clock edge after the port falls
and leaves it on the second rising edge after the port rises. It needs its
clock running, so you must hold each reset low for at least three cycles of
its clock. With ``test_mode`` high the synchronizer is bypassed and the port
drives the reset directly.
While BIST runs, the lanes and the packetizer are held in reset as well. The
core ignores the BIST start and clear requests of the first settings bundle
that it takes after a core reset. A reset that lands while a request is
crossing then cancels it, instead of replaying a start that was already
served. What a reset of one domain alone does at the ports is given in the
Interface document, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation. Setup and hold at SS and FF.
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks. Setup and hold at SS and FF.

Settings handshake
~~~~~~~~~~~~~~~~~~

The ring node signals a write to a settings register to the configuration
transfer in the cycle after the data word, and the signal sets the ring side's
dirty flag. When no handshake is under way, the ring side loads the bundle
from the registers and raises the request one cycle later. The core takes the
bundle one cycle after the request leaves its ``mtgp_sync`` and raises its
acknowledge at the same edge. It drops the acknowledge one cycle after the
fallen request leaves the synchronizer. The ring side loads the next bundle
once it has seen the acknowledge rise and fall. Each core step ends a time
*c* after the ring edge that starts it, where *c* is at most four ``clk``
cycles, one of them for the sampling uncertainty of the synchronizer's first
stage. That is 4.44 ns at 900 MHz and 4.0 ns at 1.0 GHz, well inside the
10 ns ``ring_clk`` cycle, so the next ring edge always samples the core's
response and the count below holds for both grades.

The worst case is a write whose data word is sampled at the edge that loads a
bundle. That bundle holds the old value, and the new value waits for the next
one. Edges are counted in ``ring_clk`` cycles from the one that samples the
data word.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - 0
     - The register takes the data word, and the node signals the write.
       The bundle loaded at this edge holds the old value.
   * - 1
     - The dirty flag is set. The request rises.
   * - 1 + *c*
     - The core takes the old bundle and raises its acknowledge.
   * - 2, 3
     - The acknowledge passes the ring side's ``mtgp_sync``.
   * - 4
     - The request falls.
   * - 4 + *c*
     - The core drops its acknowledge.
   * - 5, 6
     - The fallen acknowledge passes ``mtgp_sync``.
   * - 7
     - The next bundle is loaded with the new value.
   * - 8
     - The request rises.
   * - 8 + *c*
     - The core takes the new value.

The write thus reaches the core at most eight ``ring_clk`` cycles and 4.44 ns
after its data word is sampled, within the nine cycles that the Interface
document gives. A write that finds the handshake idle is loaded at edge 2 and
taken before edge 4. The bound holds while the core is out of reset and has
loaded its settings, because a core in reset leaves the request unanswered
and the core discards the first request after it leaves reset.

Timing paths that set the clock
-------------------------------

The period is 1,111 ps. Setup uncertainty (35 ps) and the setup time of a scan
flip-flop at SS (``SDFHx1``, about 35 ps) leave 1,041 ps for logic and wire.
Two paths in the bank channel decide whether the lane fits that.

The first is the read path, from the macro's clock to the select register.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Estimate at SS (ps)
   * - SRAM clock to output (218 ps typical, 10 % derate)
     - 240
   * - Wire from the macro pins into the channel
     - 20
   * - Forwarding multiplexer
     - 30
   * - 8:1 select of the bound
     - 80
   * - Total
     - 370
   * - Margin against 1,041 ps
     - 671

The products belong to the next stage, so that the range recurrence has two
cycles and this path keeps its margin for clock skew and channel wire.

The second is the adapted-table path. The plan's estimate put the update of
one entry (about 350 ps) behind the read data. After placement that path took
about 900 ps, because the rate, decoded from the count in the read data, had to
reach every entry's shifter before the adders could start (run record "First
placement"). The update therefore has a cycle of its own. At *t* + 2 the read
data (or the forwarded table) is loaded into the adapted register with the
rate, each entry's direction and the alphabet mask, and at *t* + 3 the register
is updated in place. The next same-context symbol takes it at *t* + 4 through
the forwarding multiplexer, whose select was registered a cycle early.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Estimate at SS (ps)
   * - SRAM clock to output, wire and forwarding multiplexer into the adapted
       register, with the rate decode
     - about 320
   * - Adapted register, shift by the rate, add or subtract (15 bits), back
       into the adapted register
     - about 450

Synthesis maps the whole design against its own longest path and takes the
macro's output as arriving at 0 ps instead of 240 ps, so logic behind the
read data is not sped up for the macro's delay. Keeping only multiplexers
behind the read data avoids depending on it.

The macro inputs need 50 ps of hold at every corner, plus the 8 ps of hold
uncertainty. The macros' clock pins therefore hang on a branch of their own
that arrives about 40 ps ahead of the lane registers at SS. The early arrival
is taken from the inputs' setup paths, which have over 800 ps to spare, and
added to the read path. At SS it and a flip-flop's clock-to-output cover the
hold requirement. At FF, where the tree and the flip-flop are faster, about
10 ps is left to repair on each input, in place of some 35 ps on each of the
macros' 1,050 input pins without it.

Size and floorplan
------------------

The outline is set from the synthesized area. Each flip-flop is counted as its
scan twin, and the core is sized for 56 % utilization, (cells + macros) /
core, at 3:2. The core height is a whole number of 2.16 um steps (eight rows),
so that macros on either core edge have their pins on track, and the die adds a
2.16 um margin on each side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan estimate
     - Synthesis, commit 8a824e0
   * - Cells
     - 50,000
     - 51,809
   * - Flip-flops
     - 8,000
     - 7,028
   * - Cell area with scan twins (um2)
     - 6,700
     - 6,957
   * - Macro area, nine macros (um2)
     - 10,534
     - 10,534
   * - Core area at 56 % (um2)
     - 30,775
     - 31,236
   * - Core (um)
     - 212.65 x 144.72
     - 215.838 x 144.720
   * - Die (um)
     - 216.97 x 149.04
     - 220.158 x 149.040
   * - Lane slice width (um)
     - 59.22
     - 60.28
   * - Bank channel (um)
     - 23.62
     - 24.68

The RTL is frozen at commit 8a824e0, and the outline with it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width x height (um)
     - Area (um2)
   * - Die
     - 220.158 x 149.040
     - 32,812
   * - Core
     - 215.838 x 144.720
     - 31,236

The core holds the cells with scan flip-flops (6,957 um2) and the macros
(10,533.6 um2) at 56.00 % at the floorplan. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, given with the
change. These changes have followed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Release
     - Change
     - Reason
   * - 1.0
     - March C- runs over a solid and seven stripe data backgrounds
     - One solid background cannot see a bridge or a coupling fault between
       two bits of one word (Design review, "Findings after the first
       sign-off", S-3)
   * - 1.2
     - Each SRAM wrapper compares the read data with its own test word, not
       with ``macro_wdata``. Release 1.2 built it by an ECO on release 1.1's
       layout, and release 1.5 has it in ``rtl/``.
     - The worst setup path of sign-off run 8 (+5.7 ps at SS) ran from lane
       0's ``s4_valid`` through the write-data select into a BIST fail flag
       (Design review, "Findings after the first sign-off", S-7). The
       compare on ``macro_wdata`` also misses two swapped bits or an
       inverted bit on the select's BIST leg.
   * - 1.5
     - A BIST start closes every lane's input and is decided two cycles
       later; the core discards the first settings request after a core
       reset and ignores the start and clear bits of the next; an error
       behind an undecided superblock-last waits for the decision; the BIST
       compare takes two cycles
     - Directed cases at the ports lost words at a BIST start, took a stale
       bundle after a short core reset, and counted an error twice behind a
       rollback. A layout from synthesis missed setup by 250 ps at global
       route on the compare's shared test word (run record "Release 1.5")

The floorplan follows the data flow from west to east. A west strip of 10 um
holds the symbol skid buffers and retry registers next to their ports. The east
strip of 25 um holds the packetizer and the output skid buffer. The lanes are
vertical slices between them, lane 0 in the west, each (W - 35 um) / ``LANES``
wide.

In each slice the two CDF banks stand flush on the south core edge,
``cdf_even`` mirrored (MY) and ``cdf_odd`` unrotated, so that their pin edges
face each other across the bank channel. The channel is the slice less two bank
widths and one 2.16 um keep-out, and it must be at least 14 um wide. It holds
the lane's select, adaptation and forwarding logic, which is where the two
timing paths above run. Neighbouring lanes' banks meet on their pinless edges
with only the keep-out between them. The tile buffer stands flush on the north
core edge above the odd bank, with its pins toward the lane. The rest of the
lane (symbol input, range coder, byte output and superblock control) is placed
above the banks. The ring node, configuration registers and BIST controller sit
near the north edge, beside their ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Edge
     - Order
   * - Symbol and retry
     - west
     - By lane, lane 0 to the south
   * - Output stream
     - east
     - Centred on the edge
   * - Clock
     - north
     - Middle of the edge
   * - Ring, test, scan and resets
     - north
     - Westward from the clock, clear of the tile buffers

Every macro has a 2.16 um placement keep-out, and rows are cut inside it. The
channel mouths get soft placement blockages where trial global routing shows
crowding. Macros are placed R0 or MY, never rotated.

The lane count is set from the trial synthesis to come nearest 50,000 cells.
At 56 % a four-lane core is about 236 x 157 um, its slice about 50 um and its
channel about 15 um, just above the 14 um floor that must also hold the
channel's supply straps and logic. Three lanes are planned. The outline is
fixed at RTL freeze.

Power grid
----------

Supply enters from the package bumps on a 50 um pitch over the whole block.
Bump sites are at (25 + 50 *i*, 25 + 50 *j*) um from the die's lower-left
corner, and a site is VDD when *i* + *j* is even and VSS otherwise. The die
holds twelve sites, six for each rail, and each rail's nearest bumps are
70.7 um apart. Each bump lands on a 16 um square and connects only to the M9
straps of its own net under that square. Those M9 strap pieces are the block's
supply pins, so sign-off feeds each net at its bumps.

The limit is a drop of 3 % of 0.7 V on each rail at 1.25 times the workload's
power. Static drop is linear in current, so you hold the drop at the workload's
own power to 2.4 % (16.8 mV) and split it between three levels: 1.0 % from the
bumps through M9 and M8, 0.8 % through M7 to M5, and 0.6 % from M5 to the cell
rails. Most of the drop arises in the top level, where each bump's current
spreads from a few straps, so M8 and M9 are wide and dense. They carry power
only.

The via stacks from M8 down must not land in the bank channels, where they
would take the tracks that the channel logic needs most. No M7 strap runs over
a channel, and the channels are fed from the M6 and M5 mesh on either side.
The Power grid document gives the straps and vias as built and the drop that
sign-off measures.

The power estimate is 24 mW for the macros (3.0 mW for each 256x128 macro and
2.0 mW for each 256x64 macro) and about 20 mW of logic, 44 mW in all, which is
63 mA on each rail and 1.4 W/mm2. Each bump then carries about 10.5 mA. Every
drop figure rests on the stated macro powers and is an estimate. You also
report the drop at 1.25 times the power.

The 1.0 GHz grade draws more. Its stated macro powers scale with the clock to
3.334 and 2.223 mW, 26.7 mW for the nine macros, and sign-off puts the whole
block at 70.0 mW with the macros at the 900 MHz figures, about 73 mW with
them at 1.0 GHz, or 104 mA on each rail. The same limit of 3 % at 1.25 times
the power holds for it, at the sign-off bump offset and at the seven offsets
that came nearest the limit in release 1.1's study. Its drop is taken from
the ``ir`` check of a configuration of its own that states the 1.0 GHz macro
powers, because the locked limits state the 900 MHz ones.

Clock tree and scan
-------------------

The ``clk`` pin sits at the middle of the north edge. The tree is built for
low skew at the lane registers, with the clock wires estimated on M5. The nine
macros' clock pins are taken off the register tree before it is built and hung
on a branch of their own afterwards, whose arrival is set 40 ps ahead of the
lane registers as derived above. ``ring_clk`` drives a small tree near the
north edge for the ring node and its registers.

Clock gates are ``mtgp_clock_gate`` instances (``ICGx2_ASAP7_75t_L``) with
``scan_en`` as test enable. They gate wide register groups that load rarely,
such as the coder snapshots.

Every flip-flop is an ``SDFH`` scan flip-flop with ``scan_en`` on its scan
enable. There are eight chains, stitched by location after global placement.
Chains 0 to 6 hold the ``clk`` domain, about 1,070 flip-flops each, balanced
within 10 %. Chain 7 holds the ``ring_clk`` domain alone, about 500 flip-flops,
so that no chain crosses a clock domain and no lock-up latch is needed. A
shift of the longest chain at 100 MHz takes about 11 us. ``SDFH`` has only a
QN output, so each chain inverts at every stage, and the scan shift simulation
allows for that. No chain ends on a synchronizer's first stage.

Verification plan
-----------------

The reference model (``model/mtgp_model.py``) codes symbol streams into tiles
and OBUs with the same rules as the block, and decodes every tile back with its
own AV1 symbol decoder, written from section 8.2 of the AV1 bitstream
specification. Its self-test (``make model-test``) codes random traffic with
rollbacks, shows that a flipped bit fails the decode, and checks values worked
by hand from the AV1 definitions. The golden vectors in ``tests/cases``
(``make golden``) are two frames of eight tiles in which no superblock is
retried and every group closes at three tiles or at the frame's end. No size
and no timing decides a close, so the output stream is predicted word by
word. The
testbench replays them in one of its runs. ``make golden-check`` replays the
files against the model.

Two Murphi models (``make model``) check the retry protocol with mode decision
and the lane pipeline with its ``sel``, ``dirty`` and forwarding state, cycle
by cycle. The Protocol models document gives what each covers and leaves out.

The self-checking testbench is written from the Interface document. It holds
its own encoder model and AV1 decoder, checks every OBU field and every group
close, and has at most twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - ``workload``
     - All lanes, 16-symbol alphabets on alternating contexts, full rate, a
       commit every superblock, no back-pressure. Prints
       ``lane_symbols_per_cycle`` (at least 0.5) and
       ``tile_symbols_per_cycle``, and gives the activity for power.
   * - ``random``
     - Random traffic and output back-pressure
   * - ``rollback``
     - Rollback storms, first superblocks and one-symbol superblocks, a first
       superblock over the limit, a large superblock stopped before its end,
       resends that fit only thanks to the reserve
   * - ``forward``
     - Same context at two and four cycles, rollbacks on contexts that the
       next superblock uses and on others
   * - ``loads``
     - Table loads right behind a tile's last symbol, loads queued behind a
       superblock that is then retried
   * - ``mtu``
     - MTU edges, a large tile followed by small ones, early close, groups
       closed at one tile of each lane, a lane whose queue fills with small
       tiles, MTU written in mid-frame, MTU above 1,900
   * - ``ring``
     - Every register, frames for other nodes, answered frames, one-word
       frames with and without a header that this node serves
   * - ``bist_refused``
     - BIST during traffic and after table loads before the first symbol
   * - ``resets``
     - Core reset alone in mid-traffic with an access in the first cycle
       after it, then ring reset alone in mid-traffic with a ring frame in the
       first cycle after it and a frame whose header arrives in reset
   * - ``bist``
     - BIST when idle over every data background, return to the post-reset
       state, coding after new loads
   * - ``bist`` with a faulty macro
     - The same with a stuck-at cell in lane 0's ``cdf_even`` macro model
       (``+fault_macro``, ``+fault_kind``): BIST must report a failure with
       that macro's ``BIST_FAIL`` bit alone
   * - ``adapt``
     - ``ADAPT`` written in mid-frame, adaptation-disabled symbols, and tiles
       whose long runs of 0xFF bytes fill the byte output's word queue, so
       that a tile's flush waits for room

The project's own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a four-state Icarus run in which no control
output is unknown after reset, the floorplan and scan targets, the SLVT share
(at most 35 % of cells), skew at the port registers, BIST failing on a faulty
memory model, and the drop at 1.25 times the power.

The BIST fault check (``make check-bist-fault``) runs March C- against RAM
models that hold one fault each: stuck-at, coupling and address faults, two
bridges and a coupling fault inside a word, and a retention fault, on both
macro types. ``make check-bist-leg`` runs faults on the BIST leg of one
wrapper's write-port select, planted in a copy of the wrapper.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Case
     - Fault on the BIST leg
     - Compare on ``test_word``
     - Compare on ``macro_wdata``
   * - ``leg_swap``
     - Bits 0 and 1 swapped
     - Fails
     - Passes
   * - ``leg_invert``
     - Bit 0 inverted
     - Fails
     - Passes
   * - ``leg_stuck``
     - Bit 2 held at 1
     - Fails
     - Fails

``make check-bist-leg-bad`` runs two of them with the result of the last
column required, and must fail. A netlist holds no wrapper to plant a leg
fault in, so the check on the final netlist (``make
check-bist-fault-netlist``) runs the memory faults only.

Sign-off (``signoff run``) judges the rest: the testbench on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at SS and FF with extracted parasitics and 5 % OCV, port budgets and
skew at the port registers, slew, capacitance and fanout, placement, routing,
antennas, the power grid and static drop, DRC and LVS.

Rules added in the second review
--------------------------------

Six rules were added to the plan after its second review. Each is stated in
full in the Interface document. This section gives the reason that each one
is enough.

Reserve for the remaining superblocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The projection adds ``SB_RESERVE`` bytes for each superblock of the tile after
the current one, and mode decision's coarsest setting codes a superblock to
``SB_RESERVE`` bytes or fewer. Let *P* be ``SB_PER_TILE`` and *R*
``SB_RESERVE``. If superblock *i* committed with *b* pre-carry bytes, then
*b* + 3 + *R* (*P* - 1 - *i*) was within the limit. Superblock *i* + 1 at its
coarsest adds at most *R* bytes and has one superblock fewer after it, so its
projection is at most the same sum and it commits. A tile's first superblock
at its coarsest projects at most *R* *P* + 3. A limit of *R* *P* + 64 or more
therefore lets every superblock commit at its coarsest, and no tile retries
without end. The limit is at most the MTU less 7, so the MTU must be at least
*R* *P* + 71 for this to hold. The clamp of the MTU at 64 does not ensure
that, so you must not set the MTU below that bound.

An ``SB_RESERVE`` of 0 gives no such guarantee, because even a symbol of less
than one bit can complete a pre-carry byte.

Stop writing past the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A superblock can code to more bytes than the buffer holds, and without a stop
it would fill the buffer before its last symbol arrived, stall ``sym_ready``,
and never reach its decision. The lane stops coding a superblock as soon as the
projection passes the limit. The symbol that passes it adds at most two
pre-carry bytes, so a tile never holds more than the limit less one byte in
the buffer, which at the largest limit of 1,893 bytes is 237 words.

Resend symbol word
~~~~~~~~~~~~~~~~~~

The decision comes five cycles after the last symbol's issue, so when a
rollback happens the lane may already have accepted words of the next
superblock, as many as its four-word FIFO and the pipeline hold. Mode decision
cannot know how many. The resend symbol word marks the first word that counts, and the lane
discards everything before it, table loads included. Mode decision resends
those loads behind the resent superblock.

Adaptation at the frame boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AV1 carries the adaptation switch (``disable_cdf_update``) in the frame header,
so one frame must have one value. ``ADAPT`` is therefore taken with the MTU
and the tile layout at the frame boundary, once the frame has been sent.

BIST refused from the first accepted word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table load writes the committed rows before the tile's first symbol. A BIST
run in that gap would overwrite them with its patterns. A lane is therefore
busy from the first word it accepts, table loads included, until its tile has
been sent, and BIST is refused while any lane is busy.

MTU clamped to 1,900
~~~~~~~~~~~~~~~~~~~~

A tile is at most the limit less one byte, and the limit is at most the MTU
less 7. With the MTU at most 1,900, a tile is at most 1,892 bytes, or 237 of
the buffer's 256 words, so an open tile always fits a lane's buffer once the
tiles ahead of it have been sent.

The group cap keeps every lane live. While the packetizer waits for tile
*t*, the open group holds tiles *f* to *t* - 1, fewer than *L* of them,
because a group of *L* tiles is closed. These tiles are consecutive, so they
lie on distinct lanes other than lane *t* mod *L*, and the lane that codes
tile *t* holds no tile of the open group. It holds tile *t*, no later tile,
because it codes its tiles in order, and earlier tiles only of groups that are
already closed. The packetizer sends those from the buffers and needs no
lane to accept a word for that. Once they are sent, the lane's queue of
finished tiles is empty and its buffer holds tile *t* alone, which fits as
shown above, so the lane can code until tile *t* finishes. Then tile
*t* joins the group or the group closes. A lane that holds a tile of the open
group may stall on a full buffer or a full queue, but the group never waits
for it, and it goes on once the group has been sent. The argument holds for
every tile that a group waits for, so every frame is sent as long as the
output stream is taken. The early close is not part of it.

Without the cap a group can hold a tile of the lane that it waits for, and
two cases then stop every lane. With tiles of 50 bytes and an MTU of 1,200,
the group waits for tile 12 while lane 0's queue is full with tiles 0, 3, 6
and 9 of that group, so lane 0 accepts no word of tile 12. And when lane 0
holds a 1,101-byte tile of the group (138 words), its buffer has 944 bytes
free. A legal first superblock of 980 bytes on its next tile fills them before
its decision, so the tile's committed bytes stay at zero, below the room, and
the group never closes.
