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

Findings after the first sign-off
---------------------------------

These were found by reading what the first whole sign-off and its ECO had
produced, and while the hand-off views were written. Sign-off runs and flow
runs are those of the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The ECO's hold delays stood beside the west input buffers and drove
       the ~150 um wires to lane 2's symbol FIFO entries: 15 data pins at
       342.8 ps against 320 ps at SS (sign-off run 2).
     - high
     - Each late port's delay stands between the port and its input buffer,
       which keeps its long wire.
     - Sign-off runs 3 and 4: no pin over the slew limit
   * - S-2
     - The ECO timed the port budgets in a session that read the
       constraints before the extraction and chose another reference
       register than sign-off: hold 36.4 ps high at SS on every ``clk`` port
       of flow run 11, hence a blanket 30 ps margin at 37 ports.
     - medium
     - One session per corner times the ports as sign-off does (within
       0.01 ps of sign-off run 2 on the same database). The margins of 5 ps
       come from the measured change that the ECO's routing makes.
     - Run record "BIST backgrounds, port timing in the ECO, and the clean
       run"; flow run 12 delayed one port
   * - S-3
     - Memory BIST with one solid data background cannot see a bridge or a
       coupling fault between two bits of one word.
     - high
     - March C- runs over a solid and seven stripe backgrounds (20,516
       cycles). The only RTL change after the freeze.
     - ``make check-bist-fault`` (two bridges and a coupling fault inside a
       word, on both macro types, RTL and final netlist); its bad input is a
       retention fault that March C- cannot see
   * - S-4
     - Four mutants survived sign-off run 2: the wrapper's fail flag stuck at
       0, two in the byte output's word queue, one in the packetizer taken to
       be equivalent without a proof.
     - medium
     - The bench gains a BIST run with a stuck-at cell in one macro model,
       and tiles that fill the word queue so that a flush waits. The
       packetizer mutant, and a new one in the stripe logic, are proved
       equivalent.
     - ``bist`` run with ``+fault_macro``, ``adapt`` run,
       ``make formal-mutants``
   * - S-5
     - The sign-off excerpt showed the first path of each report, not the
       one with the least slack.
     - low
     - The excerpt takes the least-slack path over all path groups and
       checks it against the run's own figure.
     - ``scripts/signoff_excerpt.py``
   * - S-6
     - The run table named flow run 11's commit as "this commit".
     - low
     - Every row names its commit by hash.
     - The run table
   * - S-7
     - The wrapper compared the read data with the word on the macro's
       write port, so the functional write data had a timed path into the
       BIST fail flag: -12.0 ps at SS (sign-off run 3). The same compare
       pairs each read pin with its write pin across the macro's pin edge.
     - medium
     - The ECO repairs setup to a 20 ps margin. Comparing with the BIST's own
       test word removes the path, and needs the flow run again from
       synthesis.
     - Sign-off run 4; the RTL change is an open item
   * - S-8
     - The Liberty views were written without the extracted parasitics,
       228 ps of setup too low at one symbol input at SS.
     - high
     - Each view reads its corner's extraction before the timing model is
       written, and leaves out the output loads as well as the input
       drivers.
     - Integration notes, "Timing at the ports"
   * - S-9
     - Mirrored, the block's bump sites move to x = 45.158 + 50k um and the
       rails of every column swap, so a mirrored instance placed by the R0
       rule misses its bumps.
     - high
     - The integration notes give the bump position that each orientation
       needs.
     - Integration notes, "Bumps and orientation"
   * - S-10
     - The die is not a whole number of bump pitches, so four instances side
       by side would see the bumps at offsets that the drop was not analysed
       at.
     - medium
     - The integration notes give placement pitches that keep every
       instance at the analysed offset, and their area.
     - Integration notes, "Placing four instances"

Findings for release 1.1
------------------------

These came from the plan for release 1.1, which lets an instance sit at any
offset of the package's bump array, and from the runs that carried it out.
R-1 to R-12 follow the points of that plan, and R-13 to R-16 are its review
cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The LEF offered only the strap pieces under one offset's twelve bumps
       and obstructed M9 elsewhere, so a bump at any other offset found no pin.
     - high
     - The LEF offers every M9 strap whole as a pin, with nothing on M9, V9 or
       Pad.
     - ``check-lef-pins`` (with its bad input), make signoff
   * - R-2
     - Whole-strap pins in the sign-off database would feed every cell from
       within 3.1 um and hide the M9 and M8 drop.
     - medium
     - The database keeps the pieces under the (25, 25) um offset's bumps,
       and the integration notes state how the two sets of pins relate.
     - Integration notes, "Supply pins"; sign-off ``ir`` check
   * - R-3
     - A pinned edge that abuts another instance strands its pins, and R0
       beside MY puts the 74 stream outputs of the two instances pin against
       pin, which no DRC marker shows.
     - high
     - Every facing pair of edges gets a channel sized from the pins that face
       into it.
     - Integration notes, "Placing four instances"; ``scripts/channel_table.py``
   * - R-4
     - The drop was analysed at one offset, and MY was assumed to see the
       same bumps in mirror image.
     - high
     - Every offset is judged in the block's frame, and an MY offset maps to
       the R0 offset ((220.158 - x) mod 100, y), which the script checks.
     - ``make ir-offsets``, Power grid document
   * - R-5
     - Offsets picked by bump count alone can miss a hot spot.
     - medium
     - Offsets are chosen from the voltage maps: each rail's worst pins, the
       bank channels and the east strip, and the offsets that leave two rows
       of bumps.
     - ``make ir-offsets``
   * - R-6
     - With the bump array at (0, 7.5) um the west column held no whole strap,
       and lane 0's bank channel dropped 3.11 % at 1.25 times.
     - high
     - The M9 straps start at 1.5625 um. The same offset then read 2.11 %,
       and the worst of 65 offsets 2.57 %.
     - ``make ir-offsets``; the feed-model run
   * - R-7
     - The ECO's repair read up to 30.6 ps above sign-off through a swapped
       pin, because the swap is timed on the extraction from before it (30.0
       ps on lane 0's BIST fail path of flow run 13).
     - high
     - The ECO ends with a check step that extracts and times the routed
       result as sign-off does, and a miss starts another round. Repair
       without swaps was tried and routed worse (-47.0 ps).
     - The check step of ``make signoff``; run record of release 1.1
   * - R-8
     - The ECO's detailed route visited the whole die and routed every net
       again for 13 changed cells, because every net had guides.
     - medium
     - Not fixed. A route of the changed nets alone, with every other net
       held, reached 0 markers but left -35.9 ps where the whole-die route
       gave +5.9 ps, so it was taken out of the flow.
     - Run record of release 1.1, "The ECO's run time"
   * - R-9
     - The signed-off folder of release 1.0 was built in pieces at several
       commits.
     - medium
     - One ``make signoff`` from synthesis at commit ca335d3 without a restart,
       2 hours 23 minutes, and the release run on its database.
     - Sign-off runs 8 and 9
   * - R-10
     - The README stated 30 of 30 mutants, and a clean run caught 29 because
       sign-off's proof of survivor 7 ran out of time.
     - low
     - The README states sign-off run 8's figure, 30 of 30 with mutant 7
       proved equivalent by the command within its time limit, and why it can
       read 29.
     - README, "Targets and results"; ``make formal-mutants``
   * - R-11
     - The integration notes, the Power grid document and the README described
       placement at one offset only.
     - medium
     - Rewritten for any offset, with the channel table and the drop table.
     - Integration notes, Power grid document, README
   * - R-12
     - Each point of the plan needs a traceable record.
     - low
     - This table, and the run record of release 1.1. CI ran on a clean clone
       of fb6d88a in 18 minutes 46 seconds.
     - Runs, record "Release 1.1"
   * - R-13
     - Abutted pinned edges short or strand pins.
     - high
     - The channel table and its pin counts.
     - Integration notes, "Placing four instances"
   * - R-14
     - Whole-strap pins in the sign-off database hide the M9 and M8 drop.
     - medium
     - The database keeps one offset's pieces. Removing one bump's pins raised
       the drop beside it.
     - The feed-model run of ``make ir-offsets``
   * - R-15
     - A bump near an edge can feed neither neighbour.
     - medium
     - A bump counts only with a whole strap of its net under it, and the
       offset table states the whole bumps of each rail.
     - ``flow/bump_pins.tcl``, ``make ir-offsets``
   * - R-16
     - An offset that keeps twelve bumps can still starve a hot spot.
     - medium
     - Hot-spot offsets and the refined sweep.
     - ``make ir-offsets``

Findings for release 1.2
------------------------

These came from the plan for release 1.2, which changes the memory BIST
compare by a functional ECO on release 1.1's routed database, and from the
runs that carried it out. E-1 to E-13 follow the points of that plan, and
R1.2-1 to R1.2-3 are its review cases, and E-14 and E-15 came from the
plan for the release run. Flow runs 15 to 18 and sign-off runs 10 to 13
are those of the run table. Release 1.2 is signed off by flow run 17 (one
``make signoff`` from a fresh clone of commit f6c9be0) with sign-off runs
12 and 13; flow run 16 and sign-off runs 10 and 11 were development runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - An ECO that is not built on the released database, or whose start
       differs from it, signs off another layout than the one released.
     - high
     - ``rtl/``, ``design.json`` and the flow scripts stay at release 1.1;
       ``make check-frozen`` compares the rebuilt final database with a
       digest of flow run 14 (instances with master, place and orientation,
       connections, and every signal wire opcode by opcode) and fails on a
       copy with one cell moved by a site (``make check-frozen-bad``). The
       ECO lives in ``eco/`` with its own configuration,
       ``signoff/mahogany_tgp_eco.toml``.
     - ``check-frozen`` in flow runs 15 and 17 (passed: 381,894 instances,
       58,477 connections and 58,475 signal nets' wires equal);
       ``check-frozen-bad`` inside flow run 17's ``make signoff`` (the digest
       check failed on the moved copy, as it must)
   * - E-2
     - A compare change that alters BIST results would change what software
       reads on good and faulty macros.
     - medium
     - The patch ``eco/bist_compare.patch`` compares ``rdata`` with the test
       word in both wrappers. The specification (memory BIST and the RTL
       changes after freeze) and the Interface document state it.
     - Bench on the patched RTL (``make eco-function`` in CI, and sign-off
       runs 12 and 13); ``make eco-check-bist-fault`` in flow run 17: the 13
       memory fault cases give the flags that release 1.1's RTL gives
   * - E-3
     - Two swapped bits or one inverted bit on the select's BIST leg pass
       BIST with the old compare.
     - medium
     - Leg faults planted in a copy of the patched wrapper: swap, inversion
       and a stuck bit each fail BIST with the macro's flag; planted in
       release 1.1's wrappers, the swap and the inversion pass.
     - ``make eco-check-bist-leg``, ``eco-check-bist-leg-old`` and
       ``eco-check-bist-leg-bad`` in CI; ``make eco-check-bist-fault`` in
       ``make signoff``
   * - E-4
     - A hand list of 960 pins misses or adds a compare input, and a
       test-word net that flat synthesis merged or inverted is taken for
       another.
     - high
     - ``eco/netlist_edit.py`` derives the edit from the final netlist: it
       traces each fail flag's cone and each macro's write-port select, and
       evaluates every net as a function of the five BIST registers that
       form the test word (three-valued, over all 32 patterns). It found 960
       compare inputs on the select side and 152 test-word functions, 63
       carried by an existing net and 89 by none.
     - Sign-off runs 12 and 13 (flow run 17): ``equiv`` against the
       resynthesized patched RTL and ``rtl`` against the patched RTL passed
   * - E-5
     - A metal-only change was assumed possible and would leave the
       test-word nets overloaded.
     - medium
     - Metal-only cannot carry the 89 functions that no net carries; trial 1
       loaded the existing nets and missed 631 slew and 24 capacitance limits
       and -392.7 ps of setup. The edit adds 685 cells in free sites, each
       listed with its rule in ``runs/release_1_2_cells.tsv``; no start cell
       moved, and no logic is left without a load.
     - Run record "Release 1.2"; ``runs/release_1_2_cells.tsv``;
       ``frozen`` in sign-off runs 12 and 13 (687 cells added with the
       repair's two hold buffers, 0 removed, 3 resized in place, 0 moved);
       trial 1 reproduced on estimates in flow run 18 (E-15)
   * - E-6
     - An ECO done by hand cannot be repeated or reviewed.
     - medium
     - ``eco/route.tcl``, the check step of release 1.1 and
       ``eco/repair.tcl`` run as a make stage from the frozen database to
       fill and GDS. The whole-die detailed route is the baseline (37
       minutes, 9,023 to 0 markers in five passes); a scoped route was not
       tried for this release. The check failed after the first route, and
       release 1.1's repair rounds made it worse; the repair of commit
       8d19030 closed it on a copy of that route.
     - Flow runs 15 and 16; flow run 17 ran the stage from a fresh clone
       (route 34 minutes, 9,023 to 0 markers; check failed at -13.06 ps;
       repair; check passed at +15.7 ps)
   * - E-7
     - A frozen table left N/A would not show that the layout stayed.
     - high
     - ``[frozen]`` keeps ports, pins, pin order, outline, placement and
       clock tree; ``base_layers`` is not kept, since cells were added.
     - Sign-off runs 12 and 13 (flow run 17): ``frozen`` passed, 6 of 6
   * - E-8
     - A setup goal taken from the removed path, or never measured, lets the
       ECO lose slack on the remaining paths unseen.
     - medium
     - The worst setup with the nine fail flags set aside was +13.281 ps at
       SS (``u_packetizer.room_q[12]``); less the 0.9 ps route noise of
       release 1.1, the goal is 12 ps. No path from functional write data
       reaches a fail flag after the ECO.
     - ``eco/timing.tcl`` on flow run 15 before and flow run 17 after the
       ECO (``runs/timing/``); the goals check of sign-off runs 12 and 13.
       The route moved ``room_q[12]`` by 2.06 ps, more than the noise
       allowed for
   * - E-9
     - Views not rebuilt from the final database leave the integrator with
       release 1.1's timing.
     - medium
     - ``make all`` writes GDS, LEF, Liberty per corner, netlist, SPEF and
       SDC from the ECO'd database, and the reports of both modes at SS, TT
       and FF. The LEF's pins equal release 1.1's by script. The Liberty
       still carries no OCV derate.
     - Views of flow run 17, inside its ``make signoff``: LEF compared (293
       pins equal), LEF supply pins checked
   * - E-10
     - A project check left on release 1.1's database would not judge the
       ECO.
     - medium
     - Scan, four-state, BIST faults, SLVT share, the drop at the sign-off
       offset and at each rail's worst offset, the floorplan and the LEF's
       supply pins run on the ECO'd database and the patched RTL.
     - ``eco-project-checks`` and ``check-ir-scaled`` inside flow run 17's
       ``make signoff`` (all passed)
   * - E-11
     - A release assembled from pieces at several commits cannot be
       rebuilt.
     - high
     - One ``make signoff`` from a fresh clone, and the ECO configuration's
       ``--release`` on the same database. The run at 73f8ff0 (flow run 15)
       failed in the ECO stage and was stopped.
     - Flow run 17 (``make signoff`` of f6c9be0, 3 hours 6 minutes, SIGNOFF
       PASS in sign-off run 12) and sign-off run 13 (``--release``, SIGNOFF
       PASS)
   * - E-12
     - Documents that describe release 1.1 mislead the integrator.
     - medium
     - Run record "Release 1.2", the specification, the Interface document,
       the integration notes and the README.
     - Those documents
   * - E-13
     - Points without a row cannot be traced.
     - low
     - This table. CI adds the patched bench and the leg-fault cases only.
     - CI at 73f8ff0 (21 minutes 13 seconds), 8d19030 (15 minutes 4
       seconds), 8153a38 (14 minutes 25 seconds) and bcc876e (13 minutes 28 seconds), all passed
   * - E-14
     - An ECO stage that gives another layout on another machine makes the
       release impossible to rebuild, and its development runs say nothing
       of it.
     - high
     - ``scripts/db_digest.py`` compares the clean run's ECO'd database with
       flow run 16's, the development database that sign-off runs 10 and 11
       judged: instances with master, place and orientation, connections,
       and every wire.
     - Flow run 17 against flow run 16: ``7_eco.odb`` and ``final.odb``
       equal in instances, places, connections and wires (the final
       databases byte for byte)
   * - E-15
     - The 596 buffers of the edit rest on trial 1, whose logs were lost.
     - medium
     - ``eco/unbuffered.sh`` (not read by ``make signoff``) rebuilds trial 1
       from the derived edit without its feed, root and lane buffers, placed
       and legalized as the ECO places its cells, and times it on the global
       route's estimated parasitics.
     - Flow run 18 (estimates, not routed): -317.45 ps at SS at a fail flag,
       998 slew and 22 capacitance violations, longest test-word net
       535.8 um, against +161.3 ps and none for the buffered edit on the same
       estimate
   * - R1.2-1
     - An ECO that edits ``rtl/`` or the frozen scripts breaks the rebuild
       of the frozen database.
     - high
     - The patch is applied to a copy under ``build/eco``, and the rebuild
       is compared with flow run 14.
     - ``check-frozen`` in flow runs 15 and 17 (passed)
   * - R1.2-2
     - The old compare misses swapped or inverted bits on the BIST leg,
       which the faulty-macro models cannot plant.
     - medium
     - Leg faults planted in copies of the wrappers.
     - ``make eco-check-bist-leg`` and ``eco-check-bist-leg-old``
   * - R1.2-3
     - 960 compare inputs, test-word nets shared die-wide, and a timing bar
       taken from the removed path.
     - medium
     - Traced edit with buffered test-word trees, the goal from the
       remaining paths less the route noise, and sizing for any endpoint that
       the route moves below it.
     - Before-and-after tables of the run record; ``frozen`` figures of
       sign-off runs 12 and 13. The route moved a remaining path by 2.06 ps, over
       the 0.9 ps allowed for, and the repair by sizing restored it

Findings for the 1.0 GHz grade (release 1.3)
--------------------------------------------

These came from the plan for the 1.0 GHz grade, a second grade of release
1.2's block with the core clock at 1.000 ns in the same outline and pins.
R1.3-1 to R1.3-4 are its review cases, and G-1 to G-6 follow the points of
the plan. Flow runs 19 and 20 and sign-off runs 14 to 17 are those of the
run table; flow run 19 is the development run and flow run 20 the clean run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.3-1
     - The grade's sign-off configuration must include the locked limits,
       which state the 900 MHz SRAM powers (3.0 and 2.0 mW) and cannot be
       overridden, so its drop would read low by the SRAMs' 3.7 % of power.
     - high
     - The grade's drop is the sign-off ``ir`` check run from a second
       configuration, ``signoff/mahogany_tgp_1g_ir.toml``, used for that
       check alone, which states 3.334 and 2.223 mW per macro with the same
       limit. The documents give both configurations' figures and name each.
     - ``grade-ir`` and ``grade-ir-offsets`` inside ``make signoff-1g``
       (flow runs 19 and 20), at the sign-off offset and at the seven offsets
       of R1.3-2
   * - R1.3-2
     - The rule of judging offsets within 0.3 % of the limit picked none,
       while the estimate put seven near 2.8 % at the grade's power.
     - high
     - The grade keeps release 1.2's placement, so the seven named offsets
       and the sign-off offset are judged, each against 3 % at 1.25 times
       the power.
     - ``runs/ir_offsets_1g/`` (``make grade-ir-offsets``)
   * - R1.3-3
     - With release 1.2's design file the workload would run at 1.111 ns,
       and the power check would fail on the period.
     - medium
     - ``make`` writes the grade's design file from release 1.2's with
       ``clk`` at 1.000 ns; the grade has its own SDC per mode. The
       released design file and SDC keep their content.
     - ``power`` and ``bench`` items of the grade's sign-off runs (workload
       at 1.000 ns)
   * - R1.3-4
     - The grade's own targets (SLVT share, drop, offsets) were judged by
       no check of its build.
     - medium
     - ``make signoff-1g`` runs the SLVT share (and its bad input), scan
       shift, the four-state and BIST runs on the grade's netlist, the
       floorplan check, both LEF checks, the drop at 1.25 times and the
       offsets, and fails if any fails.
     - ``make signoff-1g`` of flow runs 19 and 20; ``check-slvt-bad`` there
       and in CI (failed on its bad input, as it must)
   * - G-1
     - A grade chosen without measuring release 1.2 at 1.000 ns could
       re-place a block that a swap closes, or swap one that it cannot.
     - high
     - ``make grade-measure`` times release 1.2's final database with the
       grade's constraints at SS, TT and FF and lists every failing endpoint
       with the cells of its path.
     - ``runs/timing/grade_1g_measure.txt``: 247 endpoints fail at SS
       (-95.25 ps, -9.28 ns in total), none at TT or FF; 1,240 cells on their
       paths, 2.1 % of the block
   * - G-2
     - A swap that changes wires or places would need a route, and one
       that speeds a hold path would need hold buffers.
     - medium
     - SLVT masters differ from LVT only in their implant, so the swap keeps
       every place and wire. A cell whose output pin keeps less than 15 ps
       of hold slack at SS or FF is not swapped.
     - ``frozen`` of the grade's sign-off runs (placement, clock tree, logic
       and every layer from M1 to M9 kept, 500 cells resized, 0 nets routed
       again); hold at FF +4.67 ps as in release 1.2
   * - G-3
     - A grade that loosens a constraint to pass would not be the grade.
     - high
     - The grade's SDC differs from release 1.2's in the period and in the
       bounds of one core period (resets and clock crossings), which tighten
       to 1.000 ns; uncertainty, derates and port budgets are unchanged. A
       goal keeps ``period_ns`` at or below 1.000.
     - ``sdc`` and ``goals`` of the grade's sign-off runs; ``ci-grade-sdc``
       in CI
   * - G-4
     - Views written from the LVT Liberty alone would leave the SLVT cells
       untimed.
     - medium
     - The release's view and timing scripts read the SLVT Liberty beside
       the LVT one when the grade's build asks; the grade's LEF is compared
       with release 1.2's.
     - ``grade-lef-compare`` (every pin equal), the grade's views and
       reports of flow runs 19 and 20
   * - G-5
     - A grade signed off on a development build could rest on a stage that
       a fresh clone does not rebuild the same way.
     - high
     - One ``make signoff-1g`` from a fresh clone with an empty build
       folder, release 1.2 rebuilt from synthesis, and the release sign-off
       on its database.
     - Flow run 20 at a16f3e8 (3 h 42 min): sign-off run 16 and sign-off
       run 17 (``--release``) SIGNOFF PASS with ``frozen`` passed, every
       project check passed, the same swap and figures as flow run 19
   * - G-6
     - Documents and CI could state figures of a run other than the one
       that signed the grade off, or CI could outgrow its budget.
     - medium
     - The README, the run record and the run table name the run of each
       figure; CI checks the grade's constraints before layout only.
     - ``runs/runs.rst`` rows of flow run 20 and sign-off runs 16 and 17;
       the CI command on a clean clone of a16f3e8 passed in 16 min 12 s

Findings for the timing views (release 1.4)
-------------------------------------------

These came from the plan for release 1.4, which replaces the nominal
Liberty views of both grades with views that carry the block's OCV. Flow
run 21 is the development build of the run table. The clean run has not
been made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.4-1
     - The views and their check assumed ideal edges, so a chip edge of 40
       to 80 ps made every arc optimistic by as much as the OCV, and a check
       at one point could not see it.
     - high
     - Setup and hold as tables over the clock and data transitions, and
       clock-to-output over the clock transition and the load, from 5 to
       80 ps and 0.72 to 46.08 fF, stated in the integration notes. The
       check samples the comparison's point and the ends and middle of the
       range.
     - ``views-check`` on flow run 21, both grades, both modes, SS, TT and
       FF: passed, worst 0.17 ps optimistic and 0.16 ps pessimistic over the range. ``views-trial`` fails on the ``clk`` pin's lumped
       capacitance (run record "Release 1.4")
   * - R1.4-2
     - The reset arcs in ``func`` came from the one-period bound and would
       have failed their own check, while no arc at all failed the rule that
       every port has arcs.
     - medium
     - No arc on the resets in ``func``; ``views/ports_without_arcs.tsv``
       names each port without an arc per mode with its reason, and the
       check fails on any other and on a listed port that has the arc.
     - ``views-check`` on flow run 21 (no reset arc in ``func``, both arcs in
       ``shift``, list matched); the nominal views fail it
   * - R1.4-3
     - A view from ``func`` alone left ``scan_in``, ``scan_en``,
       ``test_mode`` and the resets of scan test untimed.
     - medium
     - A pair of views per mode. ``scan_en`` and ``test_mode`` are timed in
       ``shift`` against both clocks, each with its own case analysis
       removed.
     - ``views-check`` in ``shift`` on flow run 21 (test inputs within
       0.11 ps, resets within 0.01 ps at TT and FF)
   * - R1.4-4
     - A loop that leaves the block and comes back in one cycle loses the
       common part of the block's tree, which a per-arc check cannot see.
     - low
     - The integration notes give the common clock pin and the credit of
       each interface pair, from the routed block.
     - ``views-loops`` on flow run 21: ``axis_tvalid`` to ``axis_tready``
       27.90 ps at SS, 16.63 ps at FF, the same for both grades

