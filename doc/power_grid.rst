Power grid
==========

The block is fed from the package bumps over its whole area. Bump sites stand
on a 50 um pitch at (25 + 50i, 25 + 50j) um from the die's lower-left corner.
A site is VDD when i + j is even and VSS otherwise, so the bumps form a
checkerboard and each rail's nearest bumps are 70.7 um apart. Each bump lands
on a 16 um square and connects only to the M9 straps of its own net under that
square. The block's supply pins are those M9 strap pieces, so you feed each net
at its bumps, and sign-off does the same.

``flow/pdn.tcl`` builds the grid. It finds the macros and the bank channels by
query, so the same script serves any lane count. The geometry below was read
back from the database of flow run 11 (``runs/runs.rst``). The grid does not
depend on the cells, so a new run of the same floorplan builds it unchanged.
It was not read back again from flow run 13, which kept the frozen outline and
``flow/pdn.tcl``. ``scripts/check_floorplan.tcl`` on that run's final database
found the twelve bump sites with their M9 pins and no M7 strap or via in a
bank channel.

Bump map
--------

The die of 220.158 x 149.040 um holds twelve bump sites whose squares lie
inside it, six for each rail.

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

Under each bump lie two whole M9 straps of its net, and these 1.6 x 16 um
pieces are the pins, 24 in all. Under a VDD bump they stand 4.6875 um left and
1.5625 um right of the bump's centre, under a VSS bump 1.5625 um left and
4.6875 um right. The third strap of the net that reaches into the square is cut
by its edge and is not a pin. Chip integration places the bumps exactly on
these sites (Integration notes, "Bumps and orientation").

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
     - 34
     - Power only, VDD and VSS alternating every 3.125 um (1.525 um apart).
       Supply pins under the bumps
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

The M8 and M9 pitch divides the bump pitch eight times, so every bump's square
holds the same pattern of straps. M7 carries no strap over a bank channel, so no
via stack from the top straps lands where the lane's select, adaptation and
forwarding logic routes between its banks. The channels are fed from M6 and M5
on either side.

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
     - 782 and 748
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

A rail has six bumps on the die, so a bump feeds about 32,812 / 6 = 5,470 um2,
the area of a disc of radius b = 41.7 um. The current I enters at the pad, a
16 um square, whose equivalent radius is a = 0.59 x 16 = 9.4 um. With the load
spread evenly over the disc, the drop from the pad to the edge of its area
is::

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

Power at the peak workload
--------------------------

Sign-off run 5 (``runs/runs.rst``) ran the bench's sustained workload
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

Sign-off run 5 fed each net at its twelve M9 pin pieces under the bumps and
solved the static drop at the workload's power. The figures at 1.25 times the
power come from ``scripts/check_ir_scaled.py`` (``make check-ir-scaled``) on
that run's report, which scales sign-off's drop, since static drop is linear
in current.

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
currents, the drops and the picture) rests on the stated SRAM powers and the
kit's SRAM Liberty, and is an estimate.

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
