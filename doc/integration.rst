Integration notes
=================

These notes are for placing ``mahogany_tgp`` on the chip, four times, one for
each encoder core. Ports, words and registers are defined in the Interface
document. The block is a hard macro with its own power grid up to M9, and its
supply pins are the M9 strap pieces under the package bumps.

Unless a figure names another run, the figures below come from the final
database of flow run 13 (the routed database of flow run 12 with the ECO of
commit 2ad9bd0) and its sign-off run 5 (``runs/runs.rst``). The hand-off views
behind the clock and port figures were written from that database by
``make all`` with the scripts and constraints of commit b9122fb. The figures
are measured by the scripts named with them, so you can measure a later
database the same way.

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
     - Abstract with the pins, the M9 supply pins under the bumps and
       obstructions on M1 to M9
   * - Liberty
     - One timing model per corner (SS, TT and FF), each written in a session
       of its own on the extracted wires, from the functional constraints
       without input drivers and output loads. See "Timing at the ports" for
       what they leave out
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

The block may be placed R0 or mirrored about its vertical axis (MY). It is
never rotated or flipped upside down, because its SRAMs stand R0 or MY. In
either orientation each of its twelve bump sites must lie exactly on a bump of
the chip's 50 um checkerboard, and on one of the right rail.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Bump sites from the instance's lower-left corner (um)
     - VDD at
     - Placement rule
   * - R0
     - x = 25, 75, 125, 175 and y = 25, 75, 125
     - (25, 25), then every site whose column and row indices add up to an
       even number
     - A chip VDD bump lies exactly at (25, 25) um from the lower-left corner
   * - MY
     - x = 45.158, 95.158, 145.158, 195.158 and y = 25, 75, 125
     - (45.158, 75), then every site whose indices add up to an odd number
     - A chip VSS bump lies exactly at (45.158, 25) um from the lower-left
       corner

The mirrored sites follow from the die width: a site at x from the lower-left
corner moves to 220.158 - x, so 175, 125, 75 and 25 um become 45.158, 95.158,
145.158 and 195.158 um. Because the die holds four columns, an even number,
the mirror also swaps the rail of every column, which is why the mirrored
block's lower-left site is VSS. Its pin pieces move with it and stay whole under the
16 um bump squares (their outer edges are 5.49 um from a site's centre), so a
mirrored block placed by this rule sees the same bumps, in mirror image, as
the grid was analysed with, and the drop of the Power grid document holds for
it. Chip bumps whose squares only overhang the block (the column at 225 um for
R0 overlaps its east edge by 3.158 um) connect to nothing in it: the
abstract obstructs M1 to M9 and offers no pin there.

Placing four instances
----------------------

The die is 4.403 bump pitches wide and 2.981 high, so instances placed side by
side would see the bump array at different offsets. Instead, place every
instance by the rule above, so that each sees exactly the analysed offset.
Then two R0 instances stand a whole number of pitches apart, (50m, 50n) um,
and m + n must be even: a shift by an odd number of pitches swaps VDD and VSS.
The closest R0 neighbour east of an instance is therefore 300 um away, not
250 um, and the closest above it is 200 um away, or 150 um with a shift of
50 um east or west. Mixing R0 and MY instances closes the gaps, since a
mirrored instance takes the opposite parity.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Lower-left corners (um) and orientations
     - Outline (um)
     - Outline area (um2)
     - Over four dies (131,249 um2)
   * - 1 x 4, R0 only
     - (0, 0), (300, 0), (600, 0), (900, 0), all R0
     - 1,120.158 x 149.040
     - 166,948
     - +35,699 (+27.2 %)
   * - 1 x 4, R0 and MY
     - (0, 0) R0, (229.842, 0) MY, (500, 0) R0, (729.842, 0) MY
     - 950.000 x 149.040
     - 141,588
     - +10,339 (+7.9 %)
   * - 2 x 2, R0 only
     - (0, 0), (300, 0), (50, 150), (350, 150), all R0
     - 570.158 x 299.040
     - 170,500
     - +39,251 (+29.9 %)
   * - 2 x 2, R0 and MY
     - (0, 0) R0, (229.842, 0) MY, (-20.158, 150) MY, (250, 150) R0
     - 490.316 x 299.040
     - 146,624
     - +15,375 (+11.7 %)

These are the smallest outlines with the first instance placed R0 at the
origin. In the mixed row, each R0 and MY pair faces its output streams across
a gap of 9.684 um and the pairs face their symbol sides across 50 um. The rows
of the 2 x 2 arrangements are 0.96 um apart. The space between the dies stays
free for the chip's own cells and routing under the chip's bumps.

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
(FF, with OCV) and must be held 29.5 ps after the edge at the receiving pin
("Timing at the ports"). The receiving instance's ``ring_clk`` may therefore
reach it up to 65 ps after the sending one's, plus the wire delay between
them. Setup leaves nearly the whole 10 ns period.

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
bank, odd bank and tile buffer. A start while the core is busy is refused and
sets ``STATUS`` bit 3, which a write of 2 to ``CONTROL`` clears. After BIST the
core is in its post-reset state with its settings kept, so load every table
again before coding.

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

The Liberty views model each data port by a setup and a hold constraint
against the rising edge at its clock pin (inputs) or by a clock-to-output
delay against the load (outputs). ``flow/views.tcl`` writes each corner's
model on the wires that it has just extracted, from the functional
constraints without the input drivers and output loads, because the chip
adds its own.

To check the views, ``scripts/port_timing.tcl`` times the routed block in the
same way, one corner a session, on the final database with the views' SPEF and
constraints and the outputs loaded as ``constraints/func.sdc`` loads them
(4 fF, or 10 fF for the stream and scan outputs), and
``scripts/liberty_ports.py`` reads the views at the same loads. Without the OCV derates, the routed block of
flow run 13 matches 410 of the 412 arcs of each view within 0.02 ps, at SS, TT
and FF alike. The other two are the reset arcs below. The tables give the worst
port of each group from those views (``Liberty``) and from the routed block
with the 5 % OCV of the constraints (``routed with OCV``). Setup and the latest
clock-to-output are at SS, hold and the earliest clock-to-output at FF. No path
from or to a data port reaches an SRAM pin in the ``func`` mode.

.. list-table:: Inputs (ps)
   :header-rows: 1

   * - Group
     - Clock
     - Setup at SS, Liberty
     - Setup at SS, routed with OCV
     - Hold at FF, Liberty
     - Hold at FF, routed with OCV
   * - ``sym_valid``, ``sym_data``
     - ``clk``
     - 63.7
     - 91.2
     - 129.9
     - 142.4
   * - ``retry_ready``
     - ``clk``
     - -119.8
     - -99.6
     - 126.3
     - 138.6
   * - ``axis_tready``
     - ``clk``
     - -31.0
     - -8.5
     - 124.5
     - 135.2
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 230.6
     - 248.3
     - 25.4
     - 29.5
   * - ``ring_node_id``
     - ``ring_clk``
     - 86.3
     - 97.1
     - 0.8
     - 5.8
   * - ``scan_in[0]`` to ``[6]``
     - ``clk``
     - none
     - none
     - 130.1
     - 140.0
   * - ``scan_in[7]``
     - ``ring_clk``
     - 23.1
     - 31.2
     - 14.1
     - 18.8

.. list-table:: Outputs (ps)
   :header-rows: 1

   * - Group
     - Clock
     - Latest at SS, Liberty
     - Latest at SS, routed with OCV
     - Earliest at FF, routed
     - Earliest at FF, routed with OCV
   * - ``sym_ready``
     - ``clk``
     - 455.6
     - 478.4
     - 223.3
     - 212.2
   * - ``retry_valid``, ``retry_data``
     - ``clk``
     - 562.2
     - 590.2
     - 224.0
     - 212.8
   * - ``axis_tvalid``, ``axis_tdata``, ``axis_tkeep``, ``axis_tlast``
     - ``clk``
     - 470.0
     - 493.5
     - 207.1
     - 196.7
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 208.9
     - 219.3
     - 100.0
     - 95.0
   * - ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 509.5
     - 534.9
     - 226.8
     - 215.5
   * - ``scan_out[7]``
     - ``ring_clk``
     - 184.5
     - 193.7
     - 100.7
     - 95.7

Three differences between the views and the routed block are larger than a
few ps, and you must allow for each of them.

* ``write_timing_model`` sets the OCV derates aside, so a view is nominal.
  With the constraints' OCV, the routed block needs 8 to 29 ps more setup and
  7 to 22 ps more hold than the views give at SS, and 4 to 18 ps more setup
  and 4 to 14 ps more hold at FF. Its outputs come 9 to 28 ps later at SS and
  5 to 16 ps later at FF. The chip's own derates on the instance reach the
  clock-to-output arcs, not the setup and hold constraints, so leave that
  much margin at the inputs, or time the block flat from the netlist and
  SPEF.
* The model gives each output one clock-to-output, the latest. Use the
  earliest columns for hold at the chip's registers that take the block's
  outputs.
* The setup arcs on ``rst_n`` and ``ring_rst_n`` (-258.9 and -79.8 ps at SS,
  against 23.4 and 20.7 ps on the routed block) come from the one-period
  bound on the resets. The bound ignores the clock latency, but the model
  subtracts the latency from it all the same. These arcs check nothing that
  the chip needs (see "Resets and test mode").

To compare a set of views with the routed block, time each corner in its own
session, with and without the derates, and run the comparison::

    CORNER=SS OUT=build/port_timing_SS.tsv openroad -threads 4 -no_init -exit scripts/port_timing.tcl
    CORNER=SS DERATES=0 OUT=build/port_timing_nominal_SS.tsv openroad -threads 4 -no_init -exit scripts/port_timing.tcl
    python3 scripts/liberty_ports.py --views build/flow/views --routed 'build/port_timing_nominal_{corner}.tsv'

``ODB`` and ``VIEWS`` select another database and views folder. The
comparison lists every arc that differs by more than ``--tolerance`` (3 ps).

Power
-----

The Power grid document gives the block's power, bump currents and drop.
Every IR figure rests on the stated SRAM powers and is an estimate. The chip's
own drop from its bumps adds to the block's, so the chip's budget must leave
the block its 2.4 % at the workload's power. The block's worst bump carries
19.2 mA at the workload's power (sign-off run 5).
