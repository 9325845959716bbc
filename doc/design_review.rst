Design review
=============

The plan was reviewed before design work against concrete cases, and reviewed a
second time later. Each row gives the case that failed, its severity, the fix
that the specification now carries, and the bench run or flow run that covers
it. Bench runs are named by their ``+test`` plusarg. The interface document and
the specification state every rule in full.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A commit at 9 cycles after a superblock's last symbol also flips
       ``sel`` of the next superblock's adapted context, so a later rollback
       leaves a table that the decoder never had.
     - high
     - The decision reaches ``sel`` and ``dirty`` 5 cycles after the last
       symbol's issue, before the next superblock's first write-back, which
       reads ``sel`` when it writes. Two coder snapshots, and a third
       undecided superblock waits at issue.
     - Lane-pipeline model; ``forward`` and ``rollback`` runs
   * - DR-2
     - A same-context symbol issued in the write-back cycle of the one four
       cycles ahead reads the stale committed row.
     - high
     - The row choice at issue counts a pending same-context write-back as
       dirty.
     - Lane-pipeline model; ``forward`` run
   * - DR-3
     - A group waits for a tile of a lane whose buffer is full of the group's
       own earlier tile, and every lane stops.
     - high
     - The group closes as soon as the next tile's committed bytes exceed the
       room left, and when it holds one tile of each lane (see the first
       later finding). A full buffer stalls and never retries.
     - Retry-protocol model; ``mtu`` run
   * - DR-4
     - A first superblock of 1,300 bytes breaks the MTU, and one of 2,100
       bytes wraps the tile buffer.
     - high
     - Every superblock past the limit is rolled back, the first included,
       and retries are counted.
     - ``rollback`` run
   * - DR-5
     - A table load for the next tile lands before the last superblock's
       decision and is flipped away or discarded by it.
     - medium
     - A load waits for the tile's last decision, writes the committed row and
       clears ``dirty``.
     - Lane-pipeline model; ``loads`` run
   * - DR-6
     - An MTU written in mid-frame leaves a tile coded under 1,190 bytes that
       fits no OBU under 576.
     - medium
     - The MTU and tile layout are taken only at a frame boundary, once the
       frame has been sent.
     - ``mtu`` and ``resets`` runs
   * - DR-7
     - BIST started in mid-tile zeroes live tables and buffers.
     - medium
     - BIST starts only when the core is idle, holds ``sym_ready`` low, and
       leaves the core in its post-reset state. A refused start is flagged.
     - ``bist_refused`` and ``bist`` runs
   * - DR-8
     - The throughput figure left out table loads (0.43 against 0.50).
     - medium
     - Two slots per load word, nine words per context. Both figures are
       printed.
     - ``workload`` run
   * - DR-9
     - Four lanes did not fit 60 um slices.
     - medium
     - Slice width derived from the outline, banks of neighbouring lanes abut.
     - Floorplan check and trial placement
   * - DR-10
     - The ring-domain chain could not be balanced with the others.
     - low
     - Chains 0 to 6 balanced within 10 %, chain 7 holds the ring domain.
     - Scan check and scan shift simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tile that committed 998 of 1,000 bytes retries its next superblock
       without end, since even a skipped superblock adds a few bytes.
     - high
     - The projection adds ``SB_RESERVE`` bytes for every remaining
       superblock of the tile, and tile budgets below
       ``SB_RESERVE * SB_PER_TILE + 64`` are not supported.
     - ``rollback`` run
   * - 2
     - A 1,000-byte superblock fills the buffer before its decision, stalls
       ``sym_ready``, and its last symbol never arrives.
     - high
     - Once the projection passes the limit, the superblock's bytes are no
       longer written and its symbols are discarded up to superblock-last,
       then it is rolled back.
     - ``rollback`` run
   * - 3
     - After a retry, a held word of the next superblock is taken as the first
       word of the resent one, and queued table loads overwrite tables that
       the retry needs.
     - high
     - A resend symbol word (kind 1) starts a resent superblock, and every
       word before it is discarded.
     - ``loads`` and ``rollback`` runs
   * - 4
     - Adaptation settings changed between tiles of one frame make the frame
       undecodable.
     - medium
     - ``ADAPT`` is taken at the frame boundary with the MTU and layout.
     - ``adapt`` run
   * - 5
     - BIST accepted after table loads and before the tile's first symbol
       destroys the loaded tables.
     - medium
     - A lane is busy from its first accepted word, table loads included, until
       its tile has been sent, and BIST is refused while any lane is busy.
     - ``bist_refused`` run
   * - 6
     - An MTU above the buffer size lets a legal tile fill the buffer and hang
       the lane.
     - medium
     - The core clamps the MTU to 64 to 1,900 bytes for the tile limit and for
       grouping.
     - ``mtu`` run

Later findings
--------------

These were found while the specification, the reference model and the RTL were
written, by working cases through the rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - Sixteen tiles of 50 bytes under a 1,200-byte MTU: lane 0 holds tiles
       0, 3, 6 and 9 of the open group, its four-entry queue of finished tiles
       is full, so tile 12 never starts and the group never closes.
     - high
     - A group closes when it holds one tile of each lane. A group of fewer
       tiles then holds none of the waiting lane's tiles.
     - Tile-group model; ``mtu`` and ``random`` runs, reference model
   * - L-2
     - Lane 0 holds a 1,101-byte tile of the open group and has 944 bytes
       free. A legal first superblock of 980 bytes on its next tile fills the
       buffer before its decision, its committed bytes stay 0, and the group
       waits for that tile.
     - high
     - Removed by the rule of L-1: the group closes at three tiles, and the
       waiting lane's buffer never holds a tile of the open group.
     - Tile-group and retry-protocol models; ``mtu`` run, reference model
   * - L-3
     - A core reset that lands during a settings handshake delivers the last
       bundle again, and a BIST start in it is served a second time on an
       idle core.
     - medium
     - The core acknowledges and discards a transfer that was under way when
       it left reset, and takes the fresh one that follows.
     - ``resets`` run
   * - L-4
     - Registers written while the core is in reset: the transfer under way
       when the core leaves reset predates the writes, and the first frame
       runs under the old settings.
     - medium
     - The same fix as L-3.
     - Every bench run, which writes its settings during the core reset
   * - L-5
     - A context coded at two alphabet sizes can adapt slot n - 2 below slot
       n - 1, and a later larger-alphabet symbol then has an empty interval.
     - low
     - The interface requires one alphabet size per context.
     - Not tested: a rule on mode decision
