Integration notes
=================

These notes are for placing ``mahogany_tgp`` on the chip, four times, one for
each encoder core. Ports, words and registers are defined in the Interface
document. The block is a hard macro with its own power grid up to M9, and its
supply pins are the M9 strap pieces under the package bumps.

The pins, supply pins, bump offsets and channel table hold for every release,
because each keeps the outline and pins. The clock, scan and port figures
below that name flow run 13 or 14 were measured on release 1.1's layout and
those naming flow run 21 on release 1.2's and 1.3's. Release 1.6's layout is
new, so for it they show the method and the order of size, and its own
figures stand in the README's table and its run record. Each figure is
measured by the script named with it, so you can measure release 1.6's
database the same way.

Releases
--------

Every release keeps the outline, ports, pin positions, pin order and supply
pins of the one before, so a later release drops into an earlier one's site.

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - What it changed
     - Signed off by
   * - 1.0
     - 900 MHz
     - The RTL frozen at commit 8a824e0 with a die of 220.158 x 149.040 um
       (32,812 um2), then memory BIST over eight data backgrounds (commits
       b18bb8a and 5d41e74, from a review)
     - Flow run 13, sign-off runs 6 and 7 (commit b9122fb)
   * - 1.1
     - 900 MHz
     - Any offset of the bump array, in R0 and MY: every M9 strap a supply
       pin of the LEF, the M9 straps started in the west margin, the drop
       judged over the offsets
     - Flow run 14, sign-off runs 8 and 9 (commit ca335d3)
   * - 1.2
     - 900 MHz
     - The memory BIST compare on each wrapper's own test word, as a
       functional ECO on release 1.1's routed database (``eco/``)
     - Flow run 17, sign-off runs 12 and 13 (commit f6c9be0)
   * - 1.3
     - 1.0 GHz
     - A second grade: release 1.2's database with 500 cells swapped to SLVT
       in place (``grade/``); release 1.2 stays as released
     - Flow run 20, sign-off runs 16 and 17 (commit a16f3e8)
   * - 1.5
     - 900 MHz and 1.0 GHz
     - A BIST start closes the lanes' inputs before the core decides on it,
       the core discards the first settings request after a core reset, an
       error behind a rolled-back superblock is counted once, and each
       wrapper's BIST compare takes two cycles; a new layout from synthesis,
       with the 1.0 GHz grade swapped on it
     - Flow run 27, sign-off runs 21 and 22, and the ``--release`` runs 23
       and 24 (commits a2901cd and 3d5b774, tag ``release-1.5``)
   * - 1.6
     - 900 MHz and 1.0 GHz
     - A lane stays busy from a tile's first word, table loads included,
       until that tile is sent, whatever else its queue holds, so a BIST
       start after the pop of an earlier tile is refused; a new layout from
       synthesis, with the 1.0 GHz grade swapped on it
     - Flow run 28, sign-off runs 25 and 26, and the ``--release`` runs 27
       and 28 (commits 661784c and a06f10a, tag ``release-1.6``)

Release 1.6
-----------

Release 1.6 mends one defect of release 1.5 and lays the RTL out again from
synthesis for both grades (run record "Release 1.6"). For the integrator it
changes this:

* Pins, outline, supply pins and the LEF: none. The ``frozen`` check of the
  900 MHz sign-off keeps release 1.2's ports, pins, pin order and outline,
  with release 1.2's floorplan and grid rebuilt from its own commit as the
  start, and the grade's LEF is compared with the 900 MHz LEF pin by pin.
* Memory BIST: a start is refused while any lane holds an accepted word,
  table loads included, of a tile that has not been sent (Interface
  document, "Memory BIST"). Software that starts BIST between frames, with
  every tile of the last frame sent, sees no change.
* Timing at the ports: every cell and wire is new, so every port arc moves.
  Take the arcs of either grade from its own views. The port budgets are
  unchanged.
* The 1.0 GHz grade is the 900 MHz database with 696 logic cells swapped
  from LVT to SLVT masters in place, which keeps every place and wire, with
  the clocking and port delays of release 1.5's grade.
* Setup margins are thin: +1.0 ps at 900 MHz and +1.7 ps for the grade at
  SS, both on BIST write data into a macro (run record "Release 1.6").
* Power at the workload: 65.6 mW at 900 MHz and 69.9 mW for the grade by
  sign-off runs 25 and 26. The drop at 1.25 times that power stays within
  3 % at every offset judged (Power grid document).

Release 1.5
-----------

Release 1.5 lays the repaired RTL out again from synthesis for both grades
(run record "Release 1.5"), and both grades are signed off at tag
``release-1.5``. ``make signoff`` builds the 900 MHz grade into
``build/flow/`` and ``make signoff-1g`` the 1.0 GHz grade into
``build/grade_1g/``, and each writes its views beside its database. For the
integrator it changes this:

* Pins, outline, supply pins and the LEF: none. The ``frozen`` check of the
  900 MHz sign-off keeps release 1.2's ports, pins, pin order and outline,
  with release 1.2's floorplan and grid rebuilt from its own commit as the
  start, and ``make grade-lef-compare`` finds every pin of the grade's LEF
  equal to the 900 MHz LEF, in direction, use and shapes.
* Timing at the ports: every cell and wire is new, so every port arc moves.
  Take the arcs of either grade from its own views. The port budgets are
  unchanged, and the registers on port paths lie within 39.6 ps of
  their mean.
* Symbol ports: when a BIST start reaches the core, every ``sym_ready`` is
  low for two cycles while the core decides (Interface document, "Memory
  BIST"). A start or clear written while the core is in reset, or before
  ``STATUS`` bit 4 clears after it, may be ignored.
* Memory BIST: the software sequence, the cycle count (20,516 cycles in bench
  run ``bist``) and the result on a good or faulty macro are unchanged. Each
  wrapper compares the read data with its own test word in two cycles.
* The 1.0 GHz grade is the 900 MHz database with 369 logic cells swapped
  from LVT to SLVT masters in place, which keeps every place and wire.
  ``clk`` runs at 1.000 ns in ``func``, and the port delays are the same in
  ns, counted from the mean arrival, so the block keeps 500, 555 and 390 ps
  of the cycle on the symbol, retry and stream ports. Resets and the
  crossings between ``clk`` and ``ring_clk`` are bound to 1.000 ns, and shift
  mode and ``ring_clk`` are unchanged at 10 ns. The GDS holds the kit's SLVT
  cells beside the LVT and RVT ones.
* Power at the workload: 65.4 mW at 900 MHz and 69.7 mW for the grade by sign-off runs 21
  and 22. The drop at 1.25 times that power stays
  within 3 % at every offset judged (Power grid document).

Views
-----

``make all`` writes the hand-off views into ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The final layout, with the kit's cells as instances and the nine SRAMs
       as their kit abstracts
   * - LEF
     - Abstract with the signal pins, every M9 strap as a supply pin, and
       obstructions on M1 to M8
   * - Liberty
     - A late and an early view per mode (``func``, ``shift``) and corner
       (SS, TT and FF) in ``views/ocv/``, with the block's OCV, as tables
       over the clock and data transitions and the output load ("Timing at
       the ports"). The nominal ``mahogany_tgp_<corner>.lib`` models beside
       them are written by ``write_timing_model``, carry no OCV and serve
       only as the check's bad input
   * - Netlist
     - The final Verilog netlist with scan
   * - SPEF
     - Parasitics per corner. The kit's extraction rules hold one model, so
       the three files carry the same parasitics
   * - SDC
     - ``func`` and ``shift`` constraints, the same files as
       ``constraints/``

Placement and pins
------------------

The block is 220.158 x 149.040 um, wider east to west. Symbol and retry ports
are on the west edge, the output stream on the east edge, and the ring, scan,
test, clock and reset ports on the north edge with ``clk`` at its middle.
Place the block with mode decision on its symbol side and the network
interface on its stream side. Signals of the block route on M1 to M7, and M8
and M9 carry power only.

Bumps and orientation
---------------------

The block may be placed R0 or mirrored about its vertical axis (MY), at any
position against the chip's bump array. It is never rotated or flipped upside
down, because its SRAMs stand R0 or MY. The chip's bumps are 16 um squares on
a 50 um checkerboard, VDD where the column and row indices add up to an even
number. Each bump connects to the M9 straps of its own net under its square.
A bump counts for an instance only where a whole strap of its net (all of its
1.6 um width) lies under the square inside that instance's die. Because the
block's straps alternate VDD and VSS every 3.125 um over the whole die, every
bump square that lies on the die holds two or three whole straps of its net,
whatever the offset.

The drop was judged at offsets over a whole period of the checkerboard, in R0
and in MY, with the sign-off command's own ``ir`` check on copies of the final
database whose supply pins were moved to each offset's bump squares. The
Power grid document gives the table, the worst offset and its drop map. An MY
instance whose nearest VDD bump lies at (x, y) from its lower-left corner sees
in its own frame the bumps of an R0 instance with a VDD bump at
((220.158 - x) mod 100, y) um, because the mirror image of a checkerboard is
again a checkerboard. Each analysed offset therefore serves one R0 and one MY
placement, and the table lists both.

Supply pins
-----------

The hand-off LEF offers every M9 strap of the block as a pin of its net, 35 for
VDD and 35 for VSS, each 1.6 um wide and over the full 149.040 um height of the
die. The straps alternate every 3.125 um from the VDD strap at x = 0.762 um,
so the west margin carries straps as well. The abstract has no obstruction on
M9, V9 or Pad, because the straps are the only shapes on M9, so a chip bump
reaches every strap of its net under its square from above. M8 is obstructed
over the whole die. ``make signoff`` checks these pins and obstructions with
``scripts/check_lef_pins.py``.

The sign-off database and its GDS keep the supply pins of release 1.0: the
pieces of the M9 straps under the twelve bump squares of one offset, two 16 um
pieces for each bump. They are the same metal as the LEF's pins, because each
piece lies on a strap that the LEF offers whole. The two differ because the
sign-off ``ir`` check feeds each net at its pins on their highest layer. Pins
over whole straps would put every cell within 3.1 um of an ideal source and
hide the share of the drop in M9 and M8. The whole sign-off run, its drop
figures included, uses the offset with a VDD bump at (25, 25) um from the
lower-left corner of an R0 instance. ``flow/bump_pins.tcl`` moves the pins of
a copy of the database to any other offset, which is how the offsets in the
Power grid document were judged.

Placing four instances
----------------------

The block carries signal pins on three edges and none on the south edge. The
figures below were read from the hand-off LEF by ``scripts/channel_table.py``.

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch (um)
     - Extent along the edge (um)
   * - West (symbol and retry)
     - 156 (102 input, 54 output)
     - M4
     - 0.864
     - 4.284 to 144.828
   * - East (stream)
     - 75 (1 input, 74 output)
     - M4
     - 0.96
     - 39.036 to 110.076
   * - North (ring, test and clock)
     - 60 (35 input, 25 output)
     - M5
     - 0.48
     - 81.276 to 110.076
   * - South
     - 0
     -
     -
     -

The abstract obstructs M1 to M8 up to the die edge, so a pinned edge must
never abut another instance. Two R0 instances side by side leave the stream
pins of one and the symbol pins of the other with no room to be reached,
since both obstructions run up to the shared edge. An R0 instance against an
MY instance puts the two stream edges together, and each of the 74 stream
outputs then touches the other instance's output on the same M4 track. The merged shapes are legal, so DRC shows nothing. Leave a
channel between every pair of facing edges, sized from the wires that must
reach the pins on both of them. South edges never face each other, because
the block is never flipped upside down.

A channel is as wide as the tracks that its signals need plus a clearance at
each edge::

    width = 2 x 0.064 um + signals / 27.344 tracks per um

The rule rests on these assumptions:

* Every signal of a channel enters it at one end, so the channel carries all
  the signals of both facing edges at its mouth. A wire between two instances,
  such as the ring, is counted like any other.
* The chip routes its signals on M2 to M7 and keeps M8 and M9 for power, as
  the block does. The channel holds no cells and no power straps below M8.
* Along a channel the wires run on the two upper signal layers of its
  direction, M5 (0.048 um pitch) and M7 (0.064 um) in a vertical channel, and
  M4 (0.048 um) and M6 (0.064 um) in a horizontal one. The pitches are those of
  the ASAP7 technology LEF. M2 and M3 are left for the turns into the pins,
  because a channel wire is long and unbuffered and M2 and M3 have about twice
  the resistance per um (M3 36 ohm against M5 19 ohm, the platform's layer RC).
* 75 % of those tracks carry wires, the share that the block's own global
  routing uses (an adjustment of 0.25). Two layers then give 36.458 tracks per
  um, of which 27.344 are used.
* Every wire leaves its pin on the pin's own layer (M4 on the west and east
  edges, M5 on the north edge) and turns onto a channel track outside the die,
  because the abstract obstructs every signal layer over the pins. The first
  track of a layer that keeps its spacing from the obstruction lies one pitch
  from the die edge, so each edge of a channel takes 0.064 um, the coarser
  pitch.
* Every lower-left corner is rounded up so that each signal pin lies on a chip
  routing track of its layer, with the tracks of the platform's
  ``make_tracks.tcl`` laid from the first instance's corner. R0 corners then
  lie on multiples of 0.048 um in x and y. MY corners lie on multiples of
  0.048 um in y and on 0.042 um plus a multiple of 0.048 um in x.
* Where two stream edges face each other, each stream pin faces the other
  instance's pin at the same height. Take each wire to a track on its own side
  of the channel's middle, so that the two stubs on one M4 track never meet.

.. list-table:: Channel widths
   :header-rows: 1

   * - Facing edges
     - Channel
     - Pins that face into it
     - Signals
     - Layers
     - Least width (um)
   * - Stream to symbol
     - Vertical
     - 75 stream pins (M4, 0.96 um pitch) + 156 symbol pins (M4, 0.864 um pitch)
     - 231
     - M5/M7
     - 8.577
   * - Stream to stream
     - Vertical
     - 2 x 75 stream pins (M4, 0.96 um pitch)
     - 150
     - M5/M7
     - 5.614
   * - Symbol to symbol
     - Vertical
     - 2 x 156 symbol pins (M4, 0.864 um pitch)
     - 312
     - M5/M7
     - 11.539
   * - North to south
     - Horizontal
     - 2 x 60 north pins (M5, 0.48 um pitch) + 2 x no pins on the south edge
     - 120
     - M4/M6
     - 4.517

The table below places four instances with the first one R0 at the origin.
Each channel is the least width above, rounded up by the track grid of the
next corner. In the mixed row, R0 and MY pairs face their stream edges, and
the two pairs face their symbol edges. The last column gives the outline and
the area over four dies under the whole-pitch rule of release 1.0, which
placed every instance on one phase of the bump array.

.. list-table:: Four instances
   :header-rows: 1

   * - Arrangement
     - Lower-left corners (um) and orientations
     - Channels (um)
     - Outline (um)
     - Outline area (um2)
     - Over four dies (131,249 um2)
     - Release 1.0
   * - 1 x 4, R0 only
     - (0.000, 0.000) R0, (228.768, 0.000) R0, (457.536, 0.000) R0, (686.304, 0.000) R0
     - 8.610 stream to symbol; 8.610 stream to symbol; 8.610 stream to symbol
     - 906.462 x 149.040
     - 135,099
     - +3,850 (+2.9 %)
     - 1,120.158 x 149.040 (+27.2 %)
   * - 1 x 4, R0 and MY
     - (0.000, 0.000) R0, (225.786, 0.000) MY, (457.488, 0.000) R0, (683.274, 0.000) MY
     - 5.628 stream to stream; 11.544 symbol to symbol; 5.628 stream to stream
     - 903.432 x 149.040
     - 134,648
     - +3,398 (+2.6 %)
     - 950.000 x 149.040 (+7.9 %)
   * - 2 x 2, R0 only
     - (0.000, 0.000) R0, (228.768, 0.000) R0, (0.000, 153.600) R0, (228.768, 153.600) R0
     - 8.610 stream to symbol; 4.560 north to south; 8.610 stream to symbol
     - 448.926 x 302.640
     - 135,863
     - +4,614 (+3.5 %)
     - 570.158 x 299.040 (+29.9 %)
   * - 2 x 2, R0 and MY
     - (0.000, 0.000) R0, (225.786, 0.000) MY, (0.000, 153.600) R0, (225.786, 153.600) MY
     - 5.628 stream to stream; 4.560 north to south; 5.628 stream to stream
     - 445.944 x 302.640
     - 134,960
     - +3,711 (+2.8 %)
     - 490.316 x 299.040 (+11.7 %)

The channels hold no cells, so a wire is not buffered until it leaves its
channel. A vertical channel is 149.040 um long. The horizontal channel of a
2 x 2 is as long as the outline is wide, and its width holds even when all
120 signals enter at one end. You can instead feed each lower instance from
the nearer end, where its ``clk`` pin lies 110.1 um in for both
arrangements. Time every channel wire against the port budgets of the
Interface document.

To size the channels for another LEF, run::

    python3 scripts/channel_table.py --lef build/flow/views/mahogany_tgp.lef

It reads the pins from the LEF, the pitches from the technology LEF and the
track grid from ``make_tracks.tcl``, prints each step of the arithmetic and
writes the three tables above to ``build/channels/channel_table.rst``.

Clocks
------

``clk`` (900 MHz) and ``ring_clk`` (100 MHz) are asynchronous, and data
crosses between them inside the block only through its synchronizers. Port
budgets count from the mean clock arrival at the block's registers, so balance
the chip's registers that exchange data with the block to that mean. The arrivals below are measured from the clock
edge at the block's pin on the final database of flow run 13, with the
extracted parasitics of its views and 5 % OCV (early 0.95, late 1.05), at the
rising edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers, BUFx4 driving the pin (ps)
     - Mean, ideal edge at the pin (ps)
     - Earliest to latest, BUFx4 (ps)
     - Mean at the registers on port paths (ps)
     - Mean at the SRAM clock pins (ps)
   * - ``clk``
     - SS
     - 300.5
     - 275.1
     - 242.9 to 365.3
     - 305.5
     - 248.6
   * - ``clk``
     - TT
     - 224.3
     - 209.1
     - 183.6 to 270.5
     - 227.7
     - 183.9
   * - ``clk``
     - FF
     - 181.4
     - 171.4
     - 150.3 to 221.9
     - 184.1
     - 147.6
   * - ``ring_clk``
     - SS
     - 92.6
     - 78.9
     - 83.2 to 103.6
     - 92.5
     -
   * - ``ring_clk``
     - TT
     - 68.9
     - 59.9
     - 61.7 to 77.3
     - 68.8
     -
   * - ``ring_clk``
     - FF
     - 55.2
     - 49.2
     - 49.3 to 62.0
     - 55.1
     -

``clk`` reaches 6,749 flip-flops and the nine SRAM clock pins, and
``ring_clk`` 282 flip-flops. 550 and 103 of them are on port paths. A
register's arrival is taken midway between its early and late arrival, as the
port budgets take it, and the first column equals sign-off's
``clock_arrival`` figures. The constraints drive the clock pins with a
``BUFx4_ASAP7_75t_L``, whose slow edge adds 6 to 25 ps over an ideal one, so
balance to the column that matches the edge that your tree delivers. The
SRAM clock pins load the tree as the typical-only SRAM views give them, so
the last column is an estimate. To measure a database, run one corner a
session::

    CORNER=SS openroad -threads 4 -no_init -exit scripts/clock_latency.tcl

``ODB``, ``VIEWS`` (the folder of the SPEF) and ``SDC`` select other inputs,
and ``SDC=build/flow/views/func_undriven.sdc`` gives the ideal-edge column.

Scan chains
-----------

Every flip-flop but the four of the two reset synchronizers is a scan
flip-flop on one of eight chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Output
   * - 0
     - ``clk``
     - 963
     - inverted
   * - 1
     - ``clk``
     - 964
     - as shifted in
   * - 2
     - ``clk``
     - 964
     - as shifted in
   * - 3
     - ``clk``
     - 964
     - as shifted in
   * - 4
     - ``clk``
     - 964
     - as shifted in
   * - 5
     - ``clk``
     - 964
     - as shifted in
   * - 6
     - ``clk``
     - 964
     - as shifted in
   * - 7
     - ``ring_clk``
     - 280
     - as shifted in

The lengths are those of flow run 13, read from its final database by
``scripts/check_floorplan.tcl``. ``SDFH`` flip-flops have only a QN
output, so every stage inverts and a chain of odd length returns its data
inverted. ``make check-scan`` shifts data through every chain of the final
netlist and checks the lengths and the inversion. Shift with ``test_mode`` and
``scan_en`` at 1 and both clocks at 100 MHz, 964 shifts for a full load. No
chain has a lock-up latch at its ends, so join chains of different instances
only on the same clock, and balance that clock between them.

Register ring
-------------

Each instance is one node of the chip's register ring. Connect the
instances, and any other nodes of the chip, in a daisy chain from
``ring_out_valid`` and ``ring_out_data`` of one node to ``ring_in_valid`` and
``ring_in_data`` of the next, all on ``ring_clk``. Each node adds one register
stage, so a frame takes one ``ring_clk`` cycle per node to return to the ring's
master.

``ring_node_id`` gives the instance its address. A node serves a frame whose
header has the node address (bits 11:8) equal to ``ring_node_id`` and the
answered bit (bit 15) clear, and sets the answered bit. Tie each instance's
``ring_node_id`` to a constant that no other node of the ring uses (for
example 0 to 3 for the four encoder cores), because two nodes with one address
would both see the frame, and only the first would serve it. A frame that
returns to the master with the answered bit clear reached no node of that
address. A read of register ``ID`` (0x00) of each address returns 0x4D33 from
a three-lane block. The strap is compared with every header, so it must not
change while the ring carries frames. It is timed as a ``ring_clk`` input
with the 4 ns budget of the ring ports.

When one instance's ring outputs feed the next instance directly, the data
leaves at the earliest 95.0 ps after the ``ring_clk`` edge at the sending pin
(FF, with OCV, ideal edges, flow run 13) and must be held 29.5 ps after the
edge at the receiving pin. The receiving instance's ``ring_clk`` may therefore
reach it up to 65 ps after the sending one's, plus the wire delay between
them. Take the figures for your edges and loads from the views ("Timing at
the ports"). Setup leaves nearly the whole 10 ns period.

Resets and test mode
--------------------

* ``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
  domain. Both are active low, asserted asynchronously and released through a
  two-flop synchronizer in the block, so each domain leaves reset on the
  second rising edge of its clock after its input rises. Hold each low for at
  least three cycles of its clock, with the clock running, because the logic
  behind the synchronizer resets synchronously.
* At power-up, assert both with both clocks running. Either may later be
  asserted alone: a core reset keeps the ring registers, and a ring reset
  returns them to their reset values while the core finishes its tiles with
  the settings it has (Interface document, "Resets"). No port accepts or
  offers a transfer while the logic behind it is in reset.
* The chip need not time the reset inputs against the clocks, since the block
  synchronizes both. Inside the block, the constraints bound each reset to one
  core period from its pin.
* ``test_mode`` is a static input. Tie it to 0 for functional operation,
  memory BIST included (BIST runs from the ring). Set it to 1 only for scan
  test, where it bypasses the reset synchronizers so that ``rst_n`` and
  ``ring_rst_n`` drive the resets directly and the tester controls them like
  any other input.
* ``scan_en`` is 0 in functional operation and 1 while shifting. It is the
  test enable of the clock gates too, so every gated register shifts.

Memory BIST
-----------

Software starts memory BIST over the ring while the core is idle: write 1 to
``CONTROL`` (0x01), then read ``STATUS`` (0x02) until bit 0 (running) has been
seen and then until bit 1 (done) is set. Bit 2 is set when a macro failed, and
``BIST_FAIL`` (0x03) names the macros, bit 3k + 0, 1 and 2 for lane k's even
bank, odd bank and tile buffer. A start while the core is not idle (Interface
document, "Memory BIST") is refused and sets ``STATUS`` bit 3, which a write of
2 to ``CONTROL`` clears. Every lane's ``sym_ready`` is low for two cycles while
the core decides on a start. After BIST the core is in its post-reset state,
its first frame takes the settings in the ring registers, and every table must
be loaded again before coding.

BIST runs March C- over all nine macros in lockstep, once for each of eight
data backgrounds (a solid one and seven stripes of the bit index), so that a
fault between two bits of one word is seen as well as stuck-at, coupling and
address faults between words. It holds ``sym_ready`` low for 20,516 cycles of
``clk`` (bench run ``bist``), 22.8 us at 900 MHz, and the Interface document
bounds it at 20,528.

``make check-bist-fault-netlist`` runs BIST on the final netlist, with the
ring register accesses above, once with good macros and once for each fault
case of ``tests/cases/check_bist_fault_cases.txt``, a faulty macro model in
one macro at a time. Each faulty run must end with ``STATUS`` 0x0006 and
exactly that macro's ``BIST_FAIL`` bit.

Timing at the ports
-------------------

Each grade has one pair of Liberty views per mode and corner, in
``build/flow/views/ocv/`` for 900 MHz and ``build/grade_1g/views/ocv/`` for
the 1.0 GHz grade, written by ``make all``. These views are not yet released:
their figures below come from release 1.2's and 1.3's databases (flow run
21), and ``make all`` has not run on release 1.5's or 1.6's.

.. code-block:: text

   mahogany_tgp_<mode>_<corner>_late.lib     setup, hold, latest clock-to-output
   mahogany_tgp_<mode>_<corner>_early.lib    setup, hold, earliest clock-to-output

``<mode>`` is ``func`` or ``shift`` and ``<corner>`` is ``SS``, ``TT`` or
``FF``. Both files of a pair carry the same setup and hold tables and differ
only in the output arcs. ``views/measure.tcl`` times the routed block flat at
every point of the tables, one mode and corner a session, on the corner's
extraction with the mode's own constraints and their OCV (5 % on cells and
nets, 10 % on the SRAMs), and ``views/write_liberty.py`` writes the tables.
The arcs therefore hold the block's own OCV:

* Input setup is the late data delay to the register less the early
  capture clock insertion plus the setup time. Input hold is the late
  insertion less the early data delay plus the hold time. Both are tables
  over the data pin's transition (``index_1``) and the clock pin's
  transition (``index_2``), for a rising and a falling data edge.
* The latest and the earliest clock-to-output are tables over the clock
  pin's transition and the output load, with the output transition beside
  each.
* No arc holds the block's clock uncertainty. The chip applies its own
  once.

The tables hold 5, 10, 20, 30, 40, 60 and 80 ps at every data and clock pin
and 0.72, 1.44, 2.88, 5.76, 11.52, 23.04 and 46.08 fF at every output, at
SS, TT and FF alike. Keep the chip within that range: each input states a
``max_transition`` of 80 ps and each output a ``max_capacitance`` of
46.08 fF, so the chip's own slew and load checks show a use outside it. The
check below holds over the whole range.

Read a pair for each corner and time each mode in its own session (or
scene), because the two modes hold ``test_mode`` and ``scan_en`` at
different values:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max build/flow/views/ocv/mahogany_tgp_func_SS_late.lib
   read_liberty -corner ss -min build/flow/views/ocv/mahogany_tgp_func_SS_early.lib
   read_liberty -corner ff -max build/flow/views/ocv/mahogany_tgp_func_FF_late.lib
   read_liberty -corner ff -min build/flow/views/ocv/mahogany_tgp_func_FF_early.lib

Set no derate on the instances of ``mahogany_tgp``, because their arcs
already carry the block's OCV. Derate the chip's own cells and nets by
instance and net, not by a global ``set_timing_derate``, which would reach
the views too:

.. code-block:: tcl

   set chip_cells [get_cells -filter "ref_name != mahogany_tgp" *]
   set_timing_derate -early 0.95 -cell_delay $chip_cells
   set_timing_derate -late 1.05 -cell_delay $chip_cells
   set_timing_derate -early 0.95 -net_delay [get_nets *]
   set_timing_derate -late 1.05 -net_delay [get_nets *]

``views/ports_without_arcs.tsv`` lists every port that has no setup or hold
arc in a mode, with its reason:

.. list-table:: Ports without an arc
   :header-rows: 1

   * - Mode
     - Ports
     - Missing
     - Reason
   * - ``func``
     - ``rst_n``, ``ring_rst_n``
     - setup and hold
     - Asserted asynchronously. In this mode each reaches only the clear
       pins of its two-flop synchronizer, and need not be timed by the chip
       (see "Resets and test mode")
   * - ``func``
     - ``test_mode``, ``scan_en``
     - setup and hold
     - Held low through functional operation
   * - ``func``
     - ``scan_in[0]`` to ``[6]``
     - setup
     - Scan data moves only while ``scan_en`` is high, so in this mode a
       chain input reaches no register within a cycle. Hold is timed

Every output has both arcs in both modes. In ``shift``, ``rst_n`` and
``ring_rst_n`` reach the registers through the synchronizers' bypass and
have setup and hold arcs against ``clk`` and ``ring_clk``. ``scan_en`` and
``test_mode`` have arcs against both clocks, each timed with the other held
at 1, because scan test changes one at a time. In the chip's ``shift`` mode,
leave the one that you time free of case analysis.

Loops through the chip
~~~~~~~~~~~~~~~~~~~~~~

A receiver may close a loop through the chip in one cycle, such as an
``axis_tready`` derived from ``axis_tvalid``. Timed flat, such a path gets
back the common part of the block's clock tree (clock reconvergence
pessimism). The views cannot, because the latest ``axis_tvalid`` carries the
late insertion and the ``axis_tready`` setup the early one. The table gives,
for each such pair, the arrival at the last clock pin that both paths share,
late and early with OCV, and their difference, which is what flat timing
gives back. Credit that difference on the loop's path, or time the loop flat
from the netlist and SPEF.

.. list-table:: Common clock insertion of each loop pair, both grades (ps)
   :header-rows: 1

   * - Pair
     - Last common clock pin
     - Late and early at SS
     - Credit at SS
     - Credit at FF
   * - ``axis_tvalid`` to ``axis_tready``
     - ``clkbuf_3_5_0_clk_regs/Y``
     - 215.79, 187.88
     - 27.90
     - 16.63
   * - ``retry_valid[0]`` to ``retry_ready[0]``
     - ``clkbuf_leaf_3_clk_regs/Y``
     - 309.08, 266.56
     - 42.52
     - 25.51
   * - ``retry_valid[1]``, ``[2]`` to ``retry_ready[1]``, ``[2]``
     - a leaf buffer of each lane
     - --
     - 38.63
     - 22.42, 22.53
   * - ``sym_ready[0]`` to ``sym_valid[0]``, ``sym_data[31:0]``
     - ``clkbuf_leaf_227_clk_regs/Y`` on the worst pair
     - --
     - 43.17, least 0.00
     - 25.95, least 0.00
   * - ``sym_ready[1]``, ``[2]`` to the lane's ``sym_valid`` and ``sym_data``
     - a leaf buffer of each lane
     - --
     - 38.63 and 38.54, least 0.00
     - 22.42 and 22.50, least 0.00
   * - ``ring_out_valid``, ``ring_out_data`` to ``ring_in_valid``, ``ring_in_data``
     - ``clkbuf_0_ring_clk/Y``
     - --
     - 3.28
     - 2.07

The credit is taken on the worst output and the worst input of each pair.
The symbol inputs' gated entry registers branch from the tree at the
``clk`` pin itself, so a loop through them gets no credit (least 0.00). The
figures come from ``views/loops.tcl`` on the final databases of the
development build (flow run 21), at the comparison's point, and are the same
for both grades within 0.1 ps.

Checking the views
~~~~~~~~~~~~~~~~~~

``make all`` runs ``views/check.py`` for both grades, both modes and every
corner. It times the routed block flat with the constraints' OCV
(``views/check_flat.tcl``, one session a mode and corner, by path ends) at
the comparison's point (20 ps at every data and clock pin, the constraints'
own output loads) and at every combination of 5, 42.5 and 80 ps and 0.72,
23.4 and 46.08 fF, and reads the same figures from the views through a
wrapper around one instance (``views/check_view.tcl``). It fails on any arc
more than 1 ps optimistic or more than 5 ps pessimistic at any point, more
than 1 ps off at the comparison's point, on any output without its latest
and earliest arc, and on any port without an arc that the list above does
not name. On the development build (flow run 21) it passed for both grades,
both modes and every corner, with no arc more than 0.17 ps optimistic or
0.16 ps pessimistic anywhere in the range
(``runs/timing/release_1_4_views_check.txt``).

``make views-trial`` times a small chip, one instance with a register of the
chip's own on every port bit, at SS and FF in both modes, once with the
views and once with the block's netlist and SPEF, with the chip's derate on
its own cells only. On flow run 21 it fails: the ``clk`` port groups come
out 1.7 to 4.9 ps optimistic with the views, because the view gives the
``clk`` pin's whole port net (14.42 fF of pins and wire) as one lump, which
a chip clock buffer drives about 3.4 ps more slowly than the routed net. Until
the views carry that load as a driver sees it, allow 5 ps at SS and 3 ps at
FF on input setup and output hold of the ``clk`` groups, and 1 ps on the
``ring_clk`` groups, or time the clock pins' nets flat (run record "Release
1.4").

Power
-----

The Power grid document gives the block's power, bump currents and drop.
Every IR figure rests on the stated SRAM powers and is an estimate. The chip's
own drop from its bumps adds to the block's, so the chip's budget must leave
the block its 2.4 % at the workload's power. The block's worst bump carries
19.2 mA at the workload's power (sign-off run 5).
