Power grid
==========

The block is fed from the package bumps over its whole area. The chip's bumps
are 16 um squares on a 50 um checkerboard, VDD where the column and row indices
add up to an even number, so each rail's nearest bumps are 70.7 um apart. The
block may be placed R0 or MY at any offset of this array (Integration notes,
"Bumps and orientation"). A bump connects only to the M9 straps of its own net
under its square, and it feeds the block only where a whole strap of its net
(all of its 1.6 um width) lies under the square inside the die.

M8 and M9 carry power only. The M9 straps alternate VDD and VSS every 3.125 um
from the west edge of the die to the east edge, so a bump whose square lies on
the die reaches two or three whole straps of its net at any offset. The
hand-off LEF offers every M9 strap as a supply pin over its full length, and
you connect the bumps to those. The sign-off database keeps narrower pins, the
pieces of the M9 straps under the twelve bump squares of one offset, with a
VDD bump at (25, 25) um from the lower-left corner. The whole sign-off run
uses that offset. Sign-off's ``ir`` check feeds each net at its pins, so
whole-strap pins would hide the drop in M9 and M8 (Integration notes, "Supply
pins"). The other offsets were judged on copies of the final database with the
pins moved, as described in "The drop over the bump offsets".

``flow/pdn.tcl`` builds the grid. It finds the macros and the bank channels by
query, so the same script serves any lane count. The geometry below was read
back from the power-grid database of flow run 14. Apart from the two west M9
straps and their vias, it matches flow run 13's power-grid database, read back
the same way, to within 1 nm (the M9 straps and their pins now stand 1 nm
further west). On flow run 13's final database,
``scripts/check_floorplan.tcl`` found the twelve bump sites with their M9 pins
and no M7 strap or via in a bank channel.

Bump map
--------

The die is 220.158 x 149.040 um. At the sign-off offset twelve bump squares
lie wholly on it, six for each rail.

.. list-table::
   :header-rows: 1

   * - Row (y, um)
     - x = 25
     - x = 75
     - x = 125
     - x = 175
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

Under each of these bumps lie two whole M9 straps of its net, and the sign-off
database's pins are these 1.6 x 16 um pieces, 24 in all. Measured from the
bump's centre, a VDD bump's pins span -5.488 to -3.888 um and 0.762 to
2.362 um in x, a VSS bump's -2.363 to -0.763 um and 3.887 to 5.487 um. The
third strap of the net that reaches into the square is cut by its edge and is
not a pin. Every pin piece lies on a strap that the LEF offers whole, so the
two views carry the same metal.

At any one offset every bump of a rail whose square lies on the die sees the
same straps under it, because the M9 pitch of a net (6.25 um) divides the bump
pitch. Which straps they are depends on the offset, and the square holds two
or three whole straps of its net, never fewer. This was computed from the
strap positions of flow run 14 for every bump centre from x = 8 to
212.158 um. A square that overhangs the west or east edge keeps only the
straps inside the die. It still holds a whole strap of its net for a VDD bump
centred from x = -5.638 to 221.262 um and for a VSS bump from -2.513 to
224.387 um. The offset runs give pins only to squares that lie on the die
from bottom to top. This counts fewer bumps near the south and north edges
than the rule above allows, which is the safe side for the drop. Over one
period of offsets, six to eight bumps of each rail count while three rows of
squares lie on the die (the lowest row's centre from 8 to 41.04 um above the
south edge), and four or five when two rows do.

Straps
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a net (um)
     - Straps of each net
     - Use
   * - M9
     - vertical
     - 1.6
     - 6.25
     - 35
     - Power only, VDD and VSS alternating every 3.125 um (1.525 um apart).
       Supply pins
   * - M8
     - horizontal
     - 1.6
     - 6.25
     - 23 VDD, 22 VSS
     - Power only, as M9
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 15
     - In the four spans between the bank channels only, VDD and VSS
       0.544 um apart
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 27
     - Mesh over the whole core, macros included
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 40
     - Mesh over the whole core. Where it crosses a macro it joins the
       macro's M4 supply stripes
   * - M2, M1
     - horizontal
     - 0.018
     - 0.54
     - 268 VDD, 269 VSS
     - Followpin rails of every row

The M9 straps run the full height of the die. The first VDD strap spans
x = 0.762 to 2.362 um and the first VSS strap 3.887 to 5.487 um, both west of
the first M9 strap of flow run 13 at 7.013 um. The last strap, VSS, ends at
217.987 um, 2.171 um inside the east edge. The M8 straps run the full
width of the die, from the VDD strap at y = 7.013 um to the VDD strap that
ends at 146.113 um. M7 carries no strap over a bank channel, so no via stack
from the top straps lands where the lane's select, adaptation and forwarding
logic routes between its banks. The channels are fed from M6 and M5 on either
side.

Vias
----

A via array joins the two layers at every crossing of straps of one net.

.. list-table::
   :header-rows: 1

   * - Layers
     - Cuts in an array
     - Cut pitch (um)
     - Arrays, VDD and VSS
   * - M8 to M9
     - 14 x 14, 0.04 um
     - 0.114
     - 805 and 770
   * - M7 to M8
     - 21 x 7, 0.032 um
     - 0.078
     - 345 and 330
   * - M6 to M7
     - 4 x 7, 0.032 um
     - 0.078
     - 405 and 405
   * - M5 to M6
     - 2
     -
     - 1,080 and 1,080
   * - M2 to M5
     - stacks of 3, 2 and 2 cuts
     -
     - 6,216 and 6,256
   * - M4 to M5, macros
     - 2 (1 in 165 VSS arrays)
     -
     - 2,730 and 2,640
   * - M1 to M2
     - one row along each rail
     - 0.036
     - 1,154 and 1,155

The M6 to M7 and M8 to M9 arrays use cut pitches of 0.078 and 0.114 um,
because the default arrays break the kit's via spacing rules.

Each macro has its supply pins as M4 stripes across its width, 0.096 um wide
on a 0.768 um pitch for each net (110 VDD and 111 VSS stripes on a
``fakeram_256x128``, 56 of each on a ``fakeram_256x64``). The M5 mesh crosses
every macro with three or four straps of each net, and a second grid in
``flow/pdn.tcl`` puts a via at every crossing of a strap and a stripe of the
same net. A macro therefore draws its current through the M5 and M6 mesh over
it. Sign-off's macro check found every macro supply pin on the grid in
sign-off run 5.

Strap widths from the bump current
----------------------------------

The M8 and M9 straps carry each bump's current out to the area that the bump
feeds. Sign-off's IR analysis takes 0.401 ohm per square for M8 and M9. Each
net has a strap of width w every p = 6.25 um on both layers, so for current
that spreads out from a bump the two layers act as one sheet of
R = 0.401 p / w ohm per square, 1.57 ohm per square at w = 1.6 um.

At the sign-off offset a rail has six bumps on the die, so a bump feeds about
32,812 / 6 = 5,470 um2, the area of a disc of radius b = 41.7 um. The current
I enters at the pad, a 16 um square, whose equivalent radius is
a = 0.59 x 16 = 9.4 um. With the load spread evenly over the disc, the drop
from the pad to the edge of its area is::

    V = I R k, with k = (b^2 ln(b / a) - (b^2 - a^2) / 2) / (2 pi (b^2 - a^2)) = 0.170.

The budget gives the bumps, M9 and M8 1.0 % of 0.7 V, 7.0 mV, at the workload's
power. The bump that carries most, 19.2 mA in sign-off run 5 (table below),
then needs R at most 7.0 / (19.2 x 0.170) = 2.15 ohm per square, so::

    w >= 0.401 x 6.25 x 19.2 mA x 0.170 / 7.0 mV = 1.17 um.

The straps are 1.6 um wide, which gives an estimated 5.1 mV (0.73 %) across
the worst bump's area and lets the bump current grow by 37 % before this share
is spent. The drop is linear in the current, so the same width holds the share
of 1.25 % at 1.25 times the power. The plan's own estimate of 10.5 mA a bump
would have needed 0.64 um.

Offsets that leave only four bumps of a rail on the die spend more than this
share. A bump then feeds 8,203 um2 (b = 51.1 um, k = 0.199) and carries
94.0 / 4 = 23.5 mA on average, which gives 7.3 mV. This estimate therefore
does not bound the drop at every offset, and the offset runs of "The drop over
the bump offsets" measure it there.

Power at the peak workload
--------------------------

Sign-off run 5 (Runs, "Sign-off runs") ran the bench's sustained workload
(``+test=workload``) on the final netlist of flow run 13 and computed its power
at TT with extracted parasitics, in the ``func`` mode at 900 MHz. The SRAM
figures are each macro's Liberty power with the stated power added (3.0 mW per
``fakeram_256x128`` and 2.0 mW per ``fakeram_256x64``), and are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Standard cells (sequential 5.80, combinational 8.32)
     - 14.12
     - 21.5 %
   * - Clock tree
     - 4.34
     - 6.6 %
   * - Six ``fakeram_256x128`` (Liberty 15.65, stated 18.0), estimate
     - 33.65
     - 51.2 %
   * - Three ``fakeram_256x64`` (Liberty 7.66, stated 6.0), estimate
     - 13.66
     - 20.8 %
   * - Total, estimate
     - 65.78
     - 100 %

This is 94.0 mA on each rail, 2.0 W/mm2 over the die. At 1.25 times the power
it is 82.2 mW and 117 mA.

Drop budget
-----------

The limit is 3 % of 0.7 V per rail at 1.25 times the workload's power. Static
drop is linear in current, so the limit at the workload's own power is 2.4 %
(16.8 mV), which is the locked sign-off limit. The plan shares it out as 1.0 %
from the bumps through M9 and M8, 0.8 % through M7 to M5 and 0.6 % to the cell
rails.

Results
-------

Sign-off run 5 fed each net at its twelve M9 pin pieces under the bumps of
the sign-off offset and solved the static drop at the workload's power. It ran
on flow run 13, whose grid had 34 M9 straps of each net and lacked the two
west straps of flow run 14. Neither of those lies under a bump of the
sign-off offset. The figures at 1.25 times the power come from
``scripts/check_ir_scaled.py`` (``make check-ir-scaled``) on that run's
report, which scales sign-off's drop, since static drop is linear in current.

.. list-table::
   :header-rows: 1

   * - Rail
     - At the workload's power
     - At 1.25 times the power
     - Limit at 1.25 times
     - Worst pin
   * - VDD
     - 10.17 mV (1.45 %)
     - 12.71 mV (1.82 %)
     - 21 mV (3 %)
     - Buffer ``gain4150`` (``BUFx24``) at (172.1, 29.4) um, in lane 2's
       bank channel
   * - VSS
     - 8.01 mV (1.14 %)
     - 10.01 mV (1.43 %)
     - 21 mV (3 %)
     - Buffer ``gain1217`` (``BUFx6f``) at (32.5, 41.0) um, in lane 0's
       bank channel

.. figure:: ir_map.png

   Static drop at the cell and macro supply pins at the workload's power in
   sign-off run 5. Each 1 um square shows its worst pin. The grey areas are
   the macros, which have one supply node each in the analysis. Solid squares
   are the rail's own bumps, dashed ones the other rail's, and the red dot is
   the worst pin.

The current that each bump carries, from sign-off's currents in the segments
that leave its pin pieces:

.. list-table::
   :header-rows: 1

   * - VDD bump (um)
     - mA
     - VSS bump (um)
     - mA
   * - (25, 25)
     - 13.54
     - (75, 25)
     - 17.76
   * - (125, 25)
     - 19.16
     - (175, 25)
     - 14.09
   * - (75, 75)
     - 18.35
     - (25, 75)
     - 15.95
   * - (175, 75)
     - 18.59
     - (125, 75)
     - 19.01
   * - (25, 125)
     - 8.11
     - (75, 125)
     - 13.72
   * - (125, 125)
     - 16.21
     - (175, 125)
     - 13.45

The drop rises with the distance from the rail's bumps. It is highest in the
bank channels, which have no M7 strap and are fed through M6 and M5 from the
straps on either side, and on VDD in the east strip, which the packetizer
fills and which has only the VDD bump at (175, 75) um near it. Both worst pins
are large buffers in a bank channel, 46 um (VDD) and 35 um (VSS) from the
nearest bump of their rail.

The split between the budget's three levels was not measured, because
sign-off reports the voltage at the pins only. The pins within 8 um of a
bump's centre see little of the M9 and M8 drop, so they show the levels below.
In sign-off run 5 they average 1.2 and 1.4 mV beside the VDD bump at
(25, 125) um and the VSS bump at (75, 125) um, whose squares hold M7 straps
over plain rows, and 5.9 mV (0.84 %, 7.7 mV at most) beside the VDD bump at
(175, 75) um, whose nearby cells stand in lane 2's bank channel. Both stay
within the 1.4 % (9.8 mV) that the budget gives M7 and the levels below it.

Every figure on this page that rests on power (the power table, the bump
currents, the drops, the offset table and both drop maps) rests on the stated
SRAM powers and the kit's SRAM Liberty, and is an estimate.

Regenerating the figures
------------------------

``scripts/ir_map.py`` reads a whole sign-off run's output folder and prints the
power by group, the worst drop of each rail with its pin and location at 1.0
and 1.25 times the power, each bump's current and the drop of the pins beside
it. It also draws ``doc/ir_map.png``, so the figure above is generated, not
drawn by hand. Give it the sign-off run's output folder (sign-off run 5 wrote
``build/signoff/record_run4``)::

    python3 scripts/ir_map.py build/signoff/record_run4 --label "sign-off run 5"
    python3 scripts/check_ir_scaled.py build/signoff/record_run4/report.json

``scripts/ir_offsets.py`` judges the bump offsets of the next section on a
final database and writes their table to ``runs/ir_offsets/table.rst`` and
``table.csv``, and the drop map at the worst offset to
``doc/ir_map_worst.png``::

    python3 scripts/ir_offsets.py --final build/flow/final.odb

It runs three ``ir`` checks side by side with two jobs each, reports each
offset as its run ends, and reuses a finished run whose database and
``flow/bump_pins.tcl`` are unchanged. It fails when an offset misses 3 % at
1.25 times the power, when a run cannot be judged, or when the feed-model
check shows no rise.

The drop over the bump offsets
------------------------------

An offset is the position of the chip's bump array against the block, given as
the centre of one VDD bump in the block's own frame. One period of the
checkerboard covers x from 0 to 100 um and y from 0 to 50 um, and holds both
phases, because a shift of 50 um in either direction swaps the rails. An MY
instance whose nearest VDD bump lies at (x, y) from its lower-left corner sees
in its own frame the bumps of the offset ((220.158 - x) mod 100, y), because
the mirror image of a checkerboard is again a checkerboard. The M9 pattern is
not symmetric about the die's centre line, but this mapping lets every
analysed offset serve one R0 and one MY placement, and the table gives the
chip offset of both. ``scripts/ir_offsets.py`` checks the mapping for every
row by mirroring the chip's bumps into the block's frame.

The offsets were chosen from the hot spots first and then covered by a sweep.
Offsets within 0.5 um of one already chosen are run once, and the table lists
every reason for them.

.. list-table::
   :header-rows: 1

   * - Group
     - Offsets
     - Chosen to
   * - Sign-off
     - (25, 25) um
     - Give the hot spots, and the figures to compare with sign-off's
   * - Two rows
     - y = 7.5 and 41.5 um, each at x = 0, 25, 50 and 75 um
     - Leave only two rows of bump squares on the die. Three rows fit while the
       lowest row's centre lies from 8 to 41.04 um above the south edge, and
       these offsets lie just outside that range
   * - Hot spots
     - One for each spot
     - Put a bump of the other rail over the spot, so that the rail's own
       nearest bumps stand 50 um away or fall off the die. The spots are each
       rail's worst pin in each lane's bank channel and in the east strip,
       and its three worst places on the die at least 25 um apart, all at
       the sign-off offset
   * - Feed model
     - (25, 25) um without the pins of the VDD bump at (75, 75) um
     - Show that the pins set the feed (below)
   * - Sweep
     - Every 12.5 um over the period, 32 offsets
     - Cover both phases evenly
   * - Refinement
     - Four neighbours 2.5 um away from each rail's worst offset
     - Find the worst offset of each rail. The step is repeated while the
       worst offset moves, at most four times

Each offset is judged by sign-off's own ``ir`` check at the workload's power.
``flow/bump_pins.tcl`` writes a copy of the final database in which only the
M9 supply pins are moved, to the whole straps under that offset's bump
squares, with the grid and routing unchanged. ``signoff run
signoff/mahogany_tgp.toml --only ir`` then runs on the copy, and
``scripts/check_ir_scaled.py`` scales its drop to 1.25 times the power. The
netlist and activity are the same at every offset. An offset that misses 3 %
at 1.25 times is fixed in the grid, never by the limit or the power, and a
run that cannot be judged fails its row.

The feed-model check shows that the moved pins set the feed. The sign-off
offset is run once more with the VDD bump at (75, 75) um left without pins,
and the worst VDD drop within 25 um of that bump must rise. Its figures follow
the table.

The two west M9 straps were added because two offsets missed on the grid of
flow run 13. That grid started the M9 straps at x = 7.013 um (VDD) and
10.138 um (VSS), so a bump had to be centred at x = 0.613 um (VDD) or
3.738 um (VSS) or further east to hold a whole strap, and a bump column at the
west edge fed nothing. The first offset runs on flow run 13's final database
found both misses at two-row offsets, in lane 0's bank channel, where the
nearest bump of the rail stood 68.7 um (VSS) and 68.4 um (VDD) from the worst
pin. The same offsets were run again on a copy of that database with the two
west straps and their M8 vias added. That gives each offset a bump of the
failing rail at (0, 57.5) um, 36.4 and 36.5 um from the worst pin.

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - Grid
     - Bumps of each rail
     - Rail
     - Drop
     - At 1.25 times
     - Worst pin
   * - (0, 7.5)
     - Flow run 13
     - 4
     - VSS
     - 2.4853 % (17.4 mV)
     - 3.1066 %, over the limit
     - ``gain1217`` (32.508, 41.04)
   * - (0, 7.5)
     - Flow run 13 with the west straps
     - 5
     - VSS
     - 1.6850 % (11.8 mV)
     - 2.1063 %
     - ``gain1217`` (32.508, 41.04)
   * - (50, 7.5)
     - Flow run 13
     - 4
     - VDD
     - 2.4246 % (17.0 mV)
     - 3.0307 %, over the limit
     - ``gain919`` (32.724, 41.31)
   * - (50, 7.5)
     - Flow run 13 with the west straps
     - 5
     - VDD
     - 1.6910 % (11.8 mV)
     - 2.1138 %
     - ``gain919`` (32.724, 41.31)

``flow/pdn.tcl`` now starts the M9 straps at x = 0.762 um (VDD) and
3.887 um (VSS), which carries the 3.125 um pattern into the west margin and
gives each net 35 straps.

``scripts/ir_offsets.py`` generated the table below on flow run 13's final
database with the two west straps and their M8 vias copied in from the
neighbouring straps, 1 nm east of where ``flow/pdn.tcl`` lays them. Flow run
14, the release, holds the same instances at the same places and the same
signal wires as flow run 13, opcode by opcode, so this database differs from
the release only by that 1 nm in the grid. The sweep ran while flow run 14 was
being built. Its 65 offsets all pass. The worst offset of each rail lies where
the bottom row of bump squares just leaves the die:

.. list-table::
   :header-rows: 1

   * - Rail
     - Offset (um)
     - Bumps VDD, VSS
     - Drop
     - At 1.25 times
     - Worst pin
   * - VSS
     - (87.5, 2.5), and the same at (90, 2.5)
     - 4, 4
     - 2.0539 % (14.4 mV)
     - 2.567 %
     - ``gain1217`` (32.508, 41.04), lane 0's bank channel
   * - VDD
     - (75, 5), and the same at (72.5, 5)
     - 4, 4
     - 2.0343 % (14.2 mV)
     - 2.543 %
     - ``gain4150`` (172.098, 29.43), the east strip

The same ten runs on flow run 14's own final database, the release, gave the
same figures as the sweep to within 0.0002 %. Each is the sign-off ``ir``
check on a copy made by ``flow/bump_pins.tcl`` from flow run 14's
``final.odb``, and ``scripts/check_ir_scaled.py`` passed on each report.

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - Bumps VDD, VSS
     - VDD drop, worst pin
     - VSS drop, worst pin
     - Worst at 1.25 times
     - Run
   * - (25, 25), sign-off offset
     - 6, 6
     - 1.4487 %, ``gain4150``
     - 1.1413 %, ``gain1217``
     - 1.811 %
     - ``x25_y25``
   * - (25, 25) without the pins of the VDD bump at (75, 75)
     - 5, 6
     - 1.4947 %, ``gain4150``
     - 1.1413 %, ``gain1217``
     - 1.868 %
     - ``x25_y25_skip75.000,75.000``
   * - (0, 7.5)
     - 5, 5
     - 1.6304 %, ``gain3918``
     - 1.6850 %, ``gain1217``
     - 2.106 %
     - ``x0_y7.5``
   * - (50, 7.5)
     - 5, 5
     - 1.6910 %, ``gain919``
     - 1.6807 %, ``gain3919``
     - 2.114 %
     - ``x50_y7.5``
   * - (75, 7.5)
     - 4, 4
     - 1.9761 %, ``gain4150``
     - 1.7904 %, ``gain1217``
     - 2.470 %
     - ``x75_y7.5``
   * - (75, 5)
     - 4, 4
     - 2.0343 %, ``gain4150``
     - 1.6587 %, ``gain1217``
     - 2.543 %
     - ``x75_y5``
   * - (72.5, 5)
     - 4, 5
     - 2.0343 %, ``gain4150``
     - 1.4160 %, ``gain1217``
     - 2.543 %
     - ``x72.5_y5``
   * - (87.5, 5)
     - 4, 4
     - 1.7399 %, ``gain4150``
     - 1.9949 %, ``gain1217``
     - 2.494 %
     - ``x87.5_y5``
   * - (87.5, 2.5)
     - 4, 4
     - 1.5524 %, ``gain4150``
     - 2.0539 %, ``gain1217``
     - 2.567 %
     - ``x87.5_y2.5``
   * - (90, 2.5)
     - 4, 4
     - 1.3926 %, ``gain4150``
     - 2.0539 %, ``gain1217``
     - 2.567 %
     - ``x90_y2.5``

Taking the pins off the VDD bump at (75, 75) um raised the worst VDD drop
within 25 um of it from 6.06 mV to 9.45 mV, at ``sram_clock_3`` (92.826,
86.13) in both runs, so the moved pins set the feed. The worst offset of each
rail leaves four bumps of that rail on the die and starves lane 0's bank
channel (VSS) or the east strip (VDD), 2.57 % and 2.54 % at 1.25 times,
against the 3 % limit. The drop map below is that of the worst offset,
(87.5, 2.5) um, from the sweep.

.. include:: ../runs/ir_offsets/table.rst

.. figure:: ir_map_worst.png

   Static drop at the supply pins at the worst offset, at the workload's power.

Releases 1.5 and 1.6 are new layouts with the same floorplan and grid
scripts, so the grid, the macros and the supply pins are release 1.2's and
the cells are placed anew. ``make flow-ir-worst`` judges the final database
at the worst offset of each rail from the table above. In flow run 28
(release 1.6) both passed, VDD at (75, 5) um with 2.22 % and VSS at (87.5,
2.5) um with 2.37 % at 1.25 times. At the sign-off offset, sign-off run 25
read VDD 1.32 % and VSS 1.09 % at the workload's power, 1.65 % and 1.36 % at
1.25 times. The table below is flow run 28's.

.. include:: ../runs/ir_offsets_worst/table.rst

The 1.0 GHz grade
-----------------

The 1.0 GHz grade of release 1.3 keeps release 1.2's grid, macros and
placement, and draws more power: sign-off puts it at 69.98 mW with the macros
at the locked 900 MHz figures, against 65.67 mW for release 1.2, and its
macros are stated at 3.334 and 2.223 mW at 1.0 GHz. Because the locked limits
cannot be overridden, the grade's drop comes from two configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Macro powers
     - Where it ran
     - Drop at 1.25 times, sign-off offset
   * - ``signoff/mahogany_tgp_1g.toml``, the grade's sign-off
     - 3.0 and 2.0 mW (locked)
     - its whole sign-off run (sign-off runs 14 and 16, flow runs 19 and 20)
     - VDD 1.94 %, VSS 1.53 %
   * - ``signoff/mahogany_tgp_1g_ir.toml``, the drop at 1.0 GHz
     - 3.334 and 2.223 mW
     - ``make grade-ir`` and ``make grade-ir-offsets`` (flow runs 19 and 20)
     - VDD 1.99 %, VSS 1.56 %

With the grade's placement unchanged, the seven offsets that the plan
derived from release 1.1's study, (87.5, 2.5), (90, 2.5), (87.5, 5), (75, 5),
(72.5, 5), (75, 7.5) and (72.5, 7.5) um, were judged with the 1.0 GHz
configuration on copies of the grade's final database, as above. All seven
pass. The worst is VSS at (87.5, 2.5) and (90, 2.5) um, 2.82 % at 1.25 times
the power, and VDD at (75, 5) and (72.5, 5) um, 2.80 %. No grid metal was
added. The table below is flow run 19's; flow run 20, the clean run,
wrote it again with the same figures.

Release 1.6's grade is swapped on release 1.6's 900 MHz database (696
cells), with the same grid and macros. Sign-off run 26 read VDD 1.41 % and
VSS 1.19 % at the sign-off offset with the locked macro powers (1.77 % and
1.49 % at 1.25 times), and ``make grade-ir-offsets`` in flow run 28 passed at
all seven offsets with the 1.0 GHz configuration: the worst are VSS at
(87.5, 2.5) and (90, 2.5) um, 2.62 % at 1.25 times, and VDD at (75, 5) and
(72.5, 5) um, 2.45 %.
The table below is now flow run 28's.

.. include:: ../runs/ir_offsets_1g/table.rst
