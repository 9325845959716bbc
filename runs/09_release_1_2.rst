Release 1.2: the BIST compare by a functional ECO on the released layout
========================================================================

Release 1.1 signed off with +5.7 ps of setup at SS (sign-off run 8), on a path
from lane 0's ``s4_valid`` through the write-data select of a CDF bank wrapper
into a BIST fail flag: the wrappers compared the read data with the word on
the macro's write port, so the functional write data reached every fail flag
through the 128-input or 64-input OR tree of the compare. Release 1.2 compares
the read data with the wrapper's own test word, taken ahead of the select, and
makes the change as a functional ECO on release 1.1's routed database. This
record covers the frozen design and its rebuild, the RTL change and its
checks, what the netlist held, the metal-only attempt, the edit and its
route, the check and the repair, timing before and after, the views, the
project checks, the first ``make signoff`` from a fresh clone (flow run 15),
which failed in the ECO stage, the development runs that followed it, the
release run (flow run 17: a fresh clone of commit f6c9be0 through one
``make signoff`` and then ``--release`` on its database, sign-off runs 12
and 13), trial 1 reproduced on estimated parasitics (flow run 18), and what
failed or was not checked. Release 1.2 is signed off by flow run 17 with sign-off runs 12 and 13.

The frozen design
-----------------

``rtl/``, ``design.json``, the constraints and the flow scripts are those of
release 1.1, so ``make`` rebuilds release 1.1's final database
(``build/flow/final.odb``) as the ECO's start. ``scripts/db_digest.py``
reduces a database to a digest of every instance with its master, place and
orientation, every connection, every signal net's wires opcode by opcode, the
supply wires and the die, and ``make check-frozen`` compares the rebuilt
database's digest with ``runs/frozen/flow_run_14.digest``, taken from flow run
14, release 1.1's database. The check fails on flow run 13 (whose grid
differs) and on a copy of flow run 14 with one cell moved by one site
(``make check-frozen-bad``, ``tests/cases/move_one_cell.py``).

In the clean run (flow run 15, commit 73f8ff0) ``check-frozen`` printed::

    db-digest: instances 381894 c3af6881ab4042a80b9cd4ce67049d360f07abf6ad69ff899f1a3e8712cc43dd
    db-digest: connections 58477 24a4b5096f2851f1c931ed901e6568012b92691145d4db578af06e4a63680df2
    db-digest: signal_wires 58475 5d23b9cd9ab26aab3b6e83263597bee236ac6131f729d842477a09e16d8a7e34
    db-digest: supply_wires 2 230d0ac542f8501beff3e15a519c6189cafad1b605a9d4bcc47c690088582d79
    db-digest: die 1 56c5a2b36a9191db9b6c98c5d887108fce517c5f79b96cf27fd1a6d19aaf2c06
    db-digest: PASS: instances, places, connections and wires equal runs/frozen/flow_run_14.digest

so the ECO's start is release 1.1's database, rebuilt on a new machine from
the committed files at eight threads.

The RTL change
--------------

``eco/bist_compare.patch`` changes one line in each of
``mtgp_sram_256x128.sv`` and ``mtgp_sram_256x64.sv``: the difference that the
compare reduces is ``rdata ^ test_word``, where it was ``rdata ^
macro_wdata``. ``make eco-rtl`` applies it to a copy of ``rtl/`` in
``build/eco/rtl`` and writes ``build/eco/design.json`` naming the copy;
``make eco-synth`` synthesizes the copy with the frozen synthesis script
(``build/eco/synth/1_synth.v``), which the ECO's configuration names as
``files.synth``.

BIST results are unchanged by the patch. CI at commit 73f8ff0 ran the bench
on the patched RTL (``make eco-function``: the ECO configuration's ``design``
and ``bench`` checks, 14 and 16 items passed, with the same bench figures as
release 1.1: 11,367 cycles, 0.5026 lane symbols per cycle). ``make
eco-check-bist-fault`` runs the 13 faulty-macro cases of ``make
check-bist-fault`` on the patched RTL, with the leg faults below. In a
development build at commit 73f8ff0 all 18 cases passed: the good run ends
with no flag, and each of the 13 memory faults with ``STATUS`` 0x0006 and
exactly the flag of its macro, the result that
``tests/cases/check_bist_fault_cases.txt`` expects of release 1.1's RTL too.
``make eco-check-xprop`` passed on the patched RTL in the same build.

The new leg faults are planted in a copy of the wrapper (a hook on the
select's BIST input, ``scripts/check_bist_fault.py``). CI at 73f8ff0 gave:

.. list-table:: Faults on the select's BIST leg (CI at commit 73f8ff0)
   :header-rows: 1

   * - Case
     - Patched wrappers (``eco-check-bist-leg``)
     - Release 1.1's wrappers (``eco-check-bist-leg-old``)
   * - Bits 0 and 1 swapped, lane 0 even bank
     - fails, ``BIST_FAIL`` 0x0001
     - passes, 0x0000
   * - Bits 0 and 1 swapped, lane 2 tile buffer
     - fails, 0x0100
     - passes, 0x0000
   * - Bit 0 inverted, lane 1 odd bank
     - fails, 0x0010
     - passes, 0x0000
   * - Bit 0 inverted, lane 0 tile buffer
     - fails, 0x0004
     - passes, 0x0000
   * - Bit 2 stuck at 1, lane 1 even bank
     - fails, 0x0008
     - fails, 0x0008

Each failing run ends with ``STATUS`` 0x0006 and only its macro's flag, and
each passing one with 0x0002. ``make eco-check-bist-leg-bad`` runs the two
cases whose release 1.1 result is a pass against the patched wrappers while
expecting that pass, and fails, as it must.

What the netlist held
---------------------

``eco/netlist_edit.py`` reads release 1.1's final database and derives the
edit from it. It traces each macro's write-data pins back through their
buffers to the select, and each fail flag's cone back to its boundary, and
evaluates every net as a function of the five BIST registers that form the
test word (``bist_mode``, ``bist_data`` and the three background bits),
three-valued over all 32 patterns. A compare input is moved when its net is a
select output of the macro that its flag compares, or a complement of one; it
is kept when it is read data, a register or any other net.

The clean runs' edit log (``build/eco/edit.log``; flow runs 15 and 17 wrote
the same edit plan, byte for byte) reads::

    eco edit: 960 write-data pins, 5051 cells on the select side
    eco edit: 965 compare inputs read the select, 1016 other compare inputs stay
    eco edit: 152 test-word functions: 63 carried by existing nets, 89 need a new cell
    eco edit: 14 buffers feed the new cells
    eco edit: 582 buffers carry the test words into the lanes
    eco edit: 907 select-side nets lose a compare input and keep other loads

The 960 write-data pins (6 x 128 + 3 x 64) are driven by 5,051 cells of the
select side. Synthesis did not keep one compare input per bit: 965 compare
inputs read a select output (945 bits with one input and 10 with two), 127
to 137 per CDF macro and 64 per tile buffer; five CDF macros have no moved
input for bit 127. Ten compare inputs, all on ``net6702`` (a buffered copy of
``bist_data``) through two gates shared by the flags' cones, are neither
select outputs nor read data; the edit leaves them, and the other 1,006
kept inputs (read data and registers), as they are. Sign-off's equivalence
proof against the resynthesized patched RTL covers these bits with the
rest.

Flat synthesis shares the test word die-wide. The 965 moved inputs need 152
distinct functions of the five registers (a bit's word and, where a compare
reads a complement, its complement); 49 functions are read by the compares
of all nine macros and 56 by six, and only 8 by one macro. One function feeds
at most 10 compare inputs. For 63 functions a net of the netlist carries the
function exactly, in BIST and functional mode alike. For the other 89 no net
carries the function: 19 have a net that carries the complement, and for 70
the word of those bits exists only on the select's outputs, which carry it
only while ``bist_mode`` is set.

The metal-only attempt
----------------------

A change with no cell added can only reconnect each moved compare input to a
net that already carries its test-word function. For 89 of the 152 functions
the edit script found no such net: 19 have only the complement, and 70
neither, since those bits of the test word exist only on the select's
outputs, which carry them only while ``bist_mode`` is set. The metal-only
change is therefore not possible for 89 functions, and the edit needs at
least one logic cell for each of them.

Trial 1, a development run on flow run 14's database, tried the nearest form:
the compare inputs moved to the existing nets or to one new gate per
missing function, with no buffer added, and the whole die routed. The route
ended at 0 markers after 44 minutes of detailed routing (7,330, 574, 419, 1
and 0 markers in its passes), and the check step then read -392.7 ps of setup
at SS with 631 slew and 24 capacitance violations: each shared test-word net
now ran to compare inputs in every wrapper that reads its function, across
the die. Trial 1's logs were lost when its machine was replaced; the figures
are those its check step and route printed.

Trial 1 reproduced on estimated parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/unbuffered.sh``, which ``make signoff`` does not run, rebuilds trial 1
from the ECO's own derived edit: ``eco/unbuffered_plan.py`` removes the
edit plan's 596 buffers (14 feed, 152 root and 430 lane buffers; the edit log
counts the 582 root and lane buffers apart from the 14 feed buffers) and puts
each gate's inputs and each moved compare input on the net that its buffers
repeated, and ``eco/unbuffered.tcl`` runs ``eco/route.tcl`` on that plan up
to the incremental global route (``ECO_GROUTE_ONLY``), so the 89 gates are
placed at the centre of their drivers and legalized with every start cell
locked, as the ECO places its cells. It then times the result on the global
route's estimated parasitics and stops: no detailed route, no extraction.
These figures are therefore estimates against trial 1's routed ones, made
with the same counters (the check step's slew and capacitance counts and
worst setup at SS). Flow run 18 ran it at commit 64a422a, at four threads
beside the clean run, on flow run 17's rebuilt start and its edit plan
(byte for byte the plan of flow run 15), in 31 seconds, and
gave (``runs/timing/release_1_2_unbuffered.txt``, written by the script):

.. list-table:: Trial 1 on estimated parasitics, and the buffered edit on the same estimate
   :header-rows: 1

   * - Figure
     - Trial 1, global route estimate
     - Trial 1, routed (lost logs)
     - Buffered edit, global route estimate
   * - Setup at SS, worst (a fail flag)
     - -317.45 ps (lane 1 ``cdf_odd``)
     - -392.7 ps
     - +161.3 ps
   * - Slew violations
     - 998
     - 631
     - 0
   * - Capacitance violations
     - 22
     - 24
     - 0
   * - Longest test-word net
     - 535.8 um (``eco_word_36``, 9 loads)
     - not recorded
     - --

The five worst setup endpoints are fail flags in all three lanes, at
-214.15 to -317.45 ps (the report lists five endpoints a group). The 152 test-word nets carry the 965 moved compare
inputs (9 to 11 loads on the longest ten) to the wrappers of all three lanes:
the ten longest run 513.6 to 535.8 um on the global route, more than twice
the die's width of 220 um. The worst slews, about 690 to 703 ps against the
320 ps limit, are at moved compare inputs on those nets: 970 of the 998
pins over the slew limit lie on test-word nets, and the other 28 are the
inputs of new gates on ``_21041_``, the net that the feed buffer
``eco_feed_2`` would carry. All 22 capacitance violations are drivers of
test-word nets (``_60656_`` drives 101.5 fF against 92.2 fF). The
estimate repeats trial 1's failure and shows its cause: it is 75 ps better in setup than the routed trial
and counts more slew violations, and on the buffered edit the same estimate
read +161.3 ps (``eco_groute`` of flow runs 15 and 17) where the routed
check read -13.06 ps, so the estimate is no stand-in for the routed figures; it shows only that the unbuffered
edit misses by hundreds of picoseconds and hundreds of pins where the
buffered one has no slew or capacitance violation.

The edit
--------

The edit therefore feeds each test-word function through buffers. Each of
the 152 functions gets a root buffer (BUFx6f) beside its source, so that the
source net carries one more load, and a lane buffer (BUFx4f) in each lane
that reads it, placed among the compare inputs it feeds. A function that no
net carries is built by one gate in a free site, an inverter where the
complement exists and an XOR2 or XNOR2 of two existing nets otherwise; a net
that would feed more than two such gates is buffered once (BUFx12f).
``runs/release_1_2_cells.tsv`` names every added cell with its master, its
inputs and the rule that forced it (generated by ``scripts/eco_cell_table.py``
from the clean run's edit plan).

.. list-table:: Cells added by the edit of flow run 15
   :header-rows: 1

   * - Kind
     - Cells
     - Rule that forced them
   * - Test-word logic
     - 47 XOR2x2, 23 XNOR2x2, 19 INVx2
     - No net carries the test-word function exactly
   * - Feed buffers
     - 14 BUFx12f
     - A start net that would feed more than two of the new gates carries one
       more load instead
   * - Root buffers
     - 152 BUFx6f
     - Slew and capacitance: with the compare inputs on the source nets,
       trial 1 missed 631 slew and 24 capacitance limits
   * - Lane buffers
     - 430 BUFx4f
     - The same, and the fail flags' setup (-392.7 ps in trial 1)
   * - Total
     - 685
     -

Every new cell is placed at the centre of the pins it serves and legalized
with every cell of the start locked; the stage fails if a start cell moved.
Every net that loses a compare input keeps at least one other load, so the
edit leaves no logic without a load.

The route, the check and the repair
-----------------------------------

``eco/route.tcl`` reads the start, removes the fill, adds the 685 cells at
the centre of the pins each serves, moves the compare inputs, legalizes the
new cells with every start cell locked (the stage fails if a start cell
moved), removes the wires of the touched nets and routes them globally, then
routes the whole die in detail. In flow run 15 it reported::

    eco: 685 new cells
    eco: 965 compare inputs moved
    eco: 981 nets to route again, 1666 nets touched
    eco: 0 markers after the route

The detailed route took 37 minutes 20 seconds at eight threads (25.8 GB at
its peak) in five passes, with 9,023, 899, 622, 7 and 0 markers. It routed
every net again, as release 1.1's ECO route did: the incremental global route
hands every net a guide. The wire length rose from 527,602 um (sign-off run
8) to 572,797 um, by 8.6 %, for the root buffers' nets, which run from the
BIST controller's registers across the die to the lanes.

At global route the stage read +161.3 ps of setup and -27.6 ps of hold on
estimated parasitics, which said nothing about the routed result. The check
step of release 1.1 then extracted and timed the routed result and failed
it::

    7_eco_routed: setup_wns_ps -13.1
    7_eco_routed: hold_wns_ps -0.1
    7_eco_routed: slew_violations 2.0
    Error: eco.tcl, 63 eco: the routed ECO misses, setup -13.06 ps, hold -0.13 ps, 2 slew or capacitance violations

A timing session on a copy of that database, with the check step's
extraction, gave the causes:

* Setup, -13.06 ps at lane 0's ``cdf_odd`` fail flag, from
  ``bist_background[2]`` through the existing test-word logic, the new
  ``eco_word_18_cell`` (XOR2x2) and ``eco_root_38_cell`` (BUFx6f). The root
  buffer drives 39.7 fF to three lane buffers across the die; lane 0's
  buffer sees 88.0 ps of wire delay and a 269 ps slew, and the compare's XOR
  behind it a 102.5 ps slew. Every other flag had at least +28.5 ps.
* ``u_packetizer.room_q[12]``, which the ECO did not touch, read +11.22 ps
  against +13.28 ps before: the whole-die route moved it by 2.06 ps, more
  than the 0.9 ps of release 1.1's route and below the goal of 12 ps.
* Two data pins (``_66979_/B``, ``_66559_/B``) rose to 339.4 and 331.5 ps
  against the 320 ps limit; release 1.1's worst data-pin slew was 318.4 ps.
* Hold, -0.13 ps at ``g_lane[0].u_lane.pkt_rd_data[55]``'s scan input.

``make`` then ran the fallback that commit 73f8ff0 held, release 1.1's
repair rounds. Round 1 inserted one slew buffer and three hold buffers,
resized one cell and swapped the pins of one, legalized the five (up to
20.9 um of displacement), and routed the whole die again (0 markers). Its
check read -16.9 ps of setup and +5.4 ps of hold with no slew violation, so
the round made setup worse. Round 2 resized one cell and swapped two pins.
The run was stopped in round 2's route at 23:03, because the rounds were not
converging and could not end within the goal, and because the fallback
legalizes resized cells of the start, which the frozen placement does not
allow.

``eco/repair.tcl`` was then rewritten and tried on a copy of flow run 15's
routed ECO (the database that the first check failed), as flow run 16, a
development run at the script of commit 8d19030. It sizes up with
``repair_timing`` for setup (a start cell only where its wider outline fits
at its origin, the ECO's own cells anywhere after legalization), gives the
driver of a net over the slew limit the next larger drive that fits in
place, adds delay buffers for hold with every start cell locked, and routes
the nets of every changed cell again. A first form that held the ECO's own
cells to their places as well left the flag at -13.06 ps, because their
wider forms did not fit there, and was stopped before its route. The form
that ran put ``gain366`` back (a BUFx3 did not fit there) and kept:

.. list-table:: Changes of the repair in flow run 16
   :header-rows: 1

   * - Cell
     - Change
     - Rule
   * - ``eco_root_38_cell`` (ECO)
     - BUFx6f to BUFx10, legalized
     - setup below the goal
   * - ``eco_lane0_38_cell`` (ECO)
     - BUFx4f to BUFx12f, legalized
     - setup below the goal
   * - ``gain6720``, ``gain1180`` (start)
     - BUFx2 to BUFx3, in place
     - setup below the goal
   * - ``_61703_`` (start)
     - AND2x4 to AND2x6, in place
     - slew over the limit at ``_66979_/B``
   * - ``hold8852``, ``hold8853`` (new)
     - BUFx2 added
     - hold -0.13 ps after the route

Its detailed route again covered the whole die (1,162, 172, 159 and 0
markers) and took about 30 minutes. The check step then passed::

    7_eco_routed: setup_wns_ps 15.7
    7_eco_routed: hold_wns_ps 4.7
    7_eco_routed: slew_violations 0.0
    7_eco_routed: capacitance_violations 0.0
    eco: the routed ECO meets timing

Fill and GDS followed with the release's own scripts. Commit 8d19030 makes
this repair the stage's answer to any miss of the check and drops release
1.1's rounds. Flow run 17 (below) built it from a fresh clone.

Timing before and after
-----------------------

Before the edit, ``eco/timing.tcl`` timed flow run 15's final database
(equal to flow run 14's) one mode and one corner a session, the way sign-off
does, on the extraction that the hand-off views write, and
``scripts/eco_timing_table.py`` wrote the tables
(``runs/timing/release_1_2_before.txt``, generated by that script). They
equal sign-off run 8's figures.

.. list-table:: Worst slack before the ECO, flow run 15's final database (ps)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +5.73
     - +6.62
     - +246.26
     - +11.55
     - +285.90
     - +5.52
   * - shift
     - +829.87
     - +6.62
     - +914.07
     - +11.55
     - +959.17
     - +5.52

Of the ten worst setup endpoints at SS in ``func``, eight are BIST fail
flags (+5.73, +5.93, +6.29, +7.89, +13.41, +21.12, +23.40 and +23.66 ps), reached
from ``s4_valid``, ``s4_adapt`` and ``bist_mode``; the other two are
``u_packetizer.room_q[12]`` (+13.28 ps) and ``next_tile_q[5]`` (+29.06 ps).
1,584 lane registers, all of them write data of the SRAMs, reach the fail
flags' D pins in both modes, so the table's test that no lane register
reaches a flag fails on release 1.1, as it must. With the nine flags set
aside, the worst setup at SS is +13.281 ps, from
``u_packetizer.next_lane_q[0]`` to ``room_q[12]``. Release 1.1 measured a
route noise of 0.9 ps on endpoints whose paths cross no changed net (run
record "Release 1.1"), so the ECO's configuration sets its goal at
13.281 - 0.9 = 12.38 ps, rounded down to 12 ps (``[[goal]]
setup_slack_ns min = 0.012``). The test-word registers had +13.76 ps
(``bist_data``) and +24.6 to +39.0 ps (``bist_background``) into the flags.

After the ECO, the same script on flow run 17's final database, inside its
``make signoff`` (``runs/timing/release_1_2_after.txt``, generated by
``scripts/eco_timing_table.py``; flow run 16's development database gave
the same table), gave:

.. list-table:: Worst slack after the ECO, flow run 17's final database (ps)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +15.75
     - +8.76
     - +244.12
     - +10.49
     - +284.01
     - +4.67
   * - shift
     - +829.78
     - +8.76
     - +914.00
     - +10.49
     - +959.11
     - +4.67

The ten worst setup endpoints at SS are now all functional: ``room_q[12]``
(+15.75 ps), ``next_tile_q[5]`` (+26.63 ps), four clock-gate enables of lane
0's symbol input (+30.17 to +35.05 ps), a tile buffer address pin (+32.29 ps)
and lane 0's ``pkt_rd_addr`` and ``next_tile_q[6]`` (+33.19 to +34.58 ps).
No lane register reaches a fail flag in either mode (the table's test
passes): the flags' fan-in starts at the seven BIST registers (``bist_mode``
no longer among them), the nine macros and the flags. The worst setup into a
flag is +40.47 ps, from ``bist_data``; the backgrounds give +47.1 to +54.5
ps. (The table's line for the worst flag endpoint prints a dash, since no
flag is among the endpoints it lists; the figure comes from the start-point
line.) Hold at FF fell from +5.52 to +4.67 ps and stays positive.

The views
---------

Flow run 17's views were written inside its ``make signoff`` with the
release's own ``flow/views.tcl``,
one session a corner: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
the two SDC files. ``scripts/compare_lef_pins.py`` compared its LEF with the
LEF of the rebuilt release 1.1 database of the same run::

    compare_lef_pins: macro mahogany_tgp, 293 pins, 361 ports, 361 shapes
    compare_lef_pins: PASS every pin of build/eco/views/mahogany_tgp.lef matches build/flow/views/mahogany_tgp.lef

and ``scripts/check_lef_pins.py`` passed on it (every M9 strap a supply pin,
no VSS or VDD bump square without a whole strap). The timing reports of both modes at SS, TT and FF, which release 1.1 did not
rebuild on its final database, were written on flow run 17's final
database with ``flow/timing_reports.tcl``;
``runs/timing/release_1_2_reports.txt`` is their excerpt
(``scripts/timing_excerpt.py``). At SS in ``func`` the worst
data-pin slew is 317.75 ps against 320 ps, with no pin over.

The slow and fast Liberty views were written again with sign-off's OCV
derates in force (``eco/timing.tcl``, step ``liberty``) and compared with
flat timing of the block (``runs/timing/release_1_2_liberty.txt``, flow run
17):

.. list-table:: Liberty against flat timing, flow run 17 (ps)
   :header-rows: 1

   * - Arc
     - Hand-off view
     - Written with derates
     - Flat
     - Flat with OCV
   * - ``sym_data[94]`` setup, SS
     - 62.06
     - 62.06
     - 62.06
     - 89.64
   * - ``axis_tdata[1]`` clock to output, SS
     - 471.66
     - 471.66
     - 471.64
     - 495.23
   * - ``sym_data[94]`` setup, FF
     - 47.89
     - 47.89
     - 47.89
     - 65.74
   * - ``axis_tdata[1]`` clock to output, FF
     - 270.08
     - 270.08
     - 270.07
     - 283.57

``write_timing_model`` gives the same model with the derates in force as
without them, so the tool cannot carry them, and the open item stays: the
routed block needs 27.6 ps more setup at that input and 23.6 ps more
clock-to-output at SS than the view states.

The project checks
------------------

On flow run 17's final database and the patched RTL, inside its ``make
signoff`` (``eco-project-checks``, then ``check-ir-scaled`` on sign-off run
12's report). The same checks, run outside make on flow run 16's
development database, had given the same results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``check-scan``)
     - PASS, 8 chains of 963, 964, 964, 964, 964, 964, 964 and 280 flip-flops
   * - SLVT share (``check-slvt``)
     - PASS, 0.00 % of 58,523 cells
   * - Floorplan and scan targets (``check-floorplan-final``)
     - PASS; utilization 56.35 % at the floorplan's measure, 3 bank channels
       clear, 0 cells in keep-outs
   * - BIST faults, final netlist (``eco-check-bist-fault-netlist``)
     - PASS, 13 memory cases, each with its macro's flag alone
   * - BIST faults, patched RTL (``eco-check-bist-fault``)
     - PASS, 18 cases (13 memory, 5 on the select's leg)
   * - Four-state runs (``eco-check-xprop``, ``-netlist``)
     - PASS on the patched RTL and the final netlist
   * - Drop at 1.25 times, sign-off offset (``check-ir-scaled`` on sign-off
       run 12)
     - PASS, VDD 1.8034 %, VSS 1.4167 %
   * - Drop at each rail's worst offset (``eco-ir-offsets``)
     - PASS at both: VDD's worst offset (75, 5) um 2.027 %, 2.534 % at x1.25
       (release 1.1: 2.034 %); VSS's worst offset (87.5, 2.5) um 2.044 %,
       2.555 % at x1.25 (release 1.1: 2.054 %); ``runs/ir_offsets_eco/``
   * - LEF pins against release 1.1 (``eco-lef-compare``) and supply pins
       (``check-lef-pins``)
     - PASS, 293 pins equal; every M9 strap a supply pin
   * - Leg faults in release 1.1's wrappers (``eco-check-bist-leg-old``)
     - PASS, 5 cases: the two swaps and two inversions pass BIST, the stuck
       bit fails with its flag, as expected of the old compare
   * - ECO timing table (``eco-timing``)
     - PASS, no lane register reaches a BIST fail flag in either mode
   * - Timing reports and Liberty comparison (``eco-reports``,
       ``eco-liberty-derate``)
     - Written (views section); these report and do not judge
   * - Bad input of ``check-frozen`` (``check-frozen-bad``)
     - PASS: the digest check failed on the copy with one cell moved

The bad input of ``check-frozen``, flow run 17's rebuilt release 1.1
database with cell ``_50248_`` moved by one site
(``tests/cases/move_one_cell.py``), gave "db-digest: instances differs" and
"FAIL: the database is not the reference", and ``check-frozen-bad`` passed
on that failure, inside the same ``make signoff``.

The first clean run
-------------------

A fresh clone of commit 73f8ff0 with ``build`` linked to an empty folder ran
``make signoff SIGNOFF_RECORD=--record`` at eight threads from 19:47 UTC
(flow run 15), with CI of the same commit beside it (21 minutes 13 seconds,
passed). The frozen design finished as before and equalled flow run 14; the
ECO's route and check followed:

.. list-table:: Flow run 15, finishing times from the start
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 2.4
   * - Detailed route of the frozen design
     - 70.3
   * - Release 1.1's ECO of the frozen design
     - 106.4
   * - Fill, DEF and GDS of the frozen design
     - 108.4
   * - ``check-frozen`` passed
     - 108.6
   * - Resynthesis of the patched copy
     - 110.1
   * - Edit derived
     - 110.3
   * - Release 1.2 ECO routed (0 markers)
     - 150.3
   * - Check step failed (-13.06 ps, -0.13 ps, 2 slew violations)
     - 152.0
   * - Release 1.1's repair round 1 routed and checked (-16.9 ps)
     - 189.2
   * - Stopped in round 2's route
     - 196.8

No sign-off ran on flow run 15, and the run gives no verdict. Sign-off run 10 judged flow run 16's final database, the
development repair of flow run 15's routed ECO, with the ECO's configuration
(``signoff run signoff/mahogany_tgp_eco.toml -D final=... -j 8``, with
the tree of commit 8d19030). It passed 29 checks, among them
``frozen`` (ports, pins, pin order, outline, placement and clock tree kept),
``equiv`` against the resynthesized patched RTL, ``rtl`` against the patched
RTL (92 of 22,471 compare points on random cycles), ``slack``,
``electrical``, ``drc``, ``lvs`` and the ``goals`` check with the 12 ps
setup goal, and failed ``record`` only, because ``runs/signoff.csv`` held no
row of the ECO's configuration yet. Sign-off run 11, the same command with
``--record`` on the same database, gave SIGNOFF PASS with 29 checks passed
and ``record`` not applicable: it wrote the 18 main figures of the ECO's
configuration to ``runs/signoff.csv``, so that the next clean run is
compared with them (``runs/signoff/run11_excerpt.txt``). Neither run is the
release's: both judged a development database, and ``--release`` was not
run.

.. list-table:: Sign-off run 10 (flow run 16)
   :header-rows: 1

   * - Figure
     - Value
   * - ``frozen``: cells added, removed, resized, moved
     - 687, 0, 3, 0
   * - ``frozen``: nets routed again
     - 2,055
   * - Setup and hold slack
     - +15.7 and +4.7 ps
   * - Cells after synthesis of the patched copy
     - 52,489
   * - Cell area (standard cells)
     - 8,821.1 um2 (8,732.3 in sign-off run 8)
   * - Wire length
     - 572,390 um (527,602 in sign-off run 8)
   * - Power at the workload
     - 65.67 mW (65.78 in sign-off run 8)
   * - Drop at the sign-off offset, x1.25
     - VDD 1.80 %, VSS 1.42 %

The release run
---------------

Flow run 17 is the release's run. A fresh clone of commit f6c9be0 (the head
of main, carrying this record's earlier form and sign-off run 11's rows in
``runs/signoff.csv``) in ``/var/cache``, with ``build`` linked to an empty
folder, ran ``make signoff`` without ``SIGNOFF_RECORD`` at eight threads
from 01:13:25 UTC, in the background with its log kept, and nothing in the
clone was changed while it ran. It ended with exit status 0 at 04:19:07 UTC,
3 hours 5 minutes 42 seconds later, with no restart, printing "signoff:
sign-off command and project checks passed". Beside it ran only flow run 18
(trial 1 on estimates, four threads, 31 seconds), no second detailed route.

.. list-table:: Flow run 17, finishing times from the start
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.3
   * - Detailed route of the frozen design
     - 53.8
   * - Release 1.1's ECO of the frozen design
     - 87.0
   * - Fill, DEF and GDS of the frozen design; ``check-frozen`` passed
     - 89.1
   * - Resynthesis of the patched copy
     - 90.7
   * - Edit derived (the plan of flow run 15, byte for byte)
     - 90.9
   * - Release 1.2 ECO routed (0 markers)
     - 127.8
   * - Check step failed (-13.06 ps, -0.13 ps, 2 slew violations), repair
       started
     - 129.2
   * - Repair routed (0 markers)
     - 159.2
   * - Check step passed (+15.7 ps, +4.7 ps, no slew or capacitance
       violation)
     - 160.7
   * - Fill and GDS of the ECO'd database
     - 160.9
   * - Hand-off views written
     - 161.9
   * - Project checks passed
     - 170.9
   * - Sign-off run 12 ended (SIGNOFF PASS)
     - 175.2
   * - ``make signoff`` ended
     - 185.7

``check-frozen`` printed the digest lines of flow run 15 and passed against
flow run 14's digest. The ECO's whole-die detailed route took 34 minutes 9
seconds (26,282 MB at its peak), in five passes with 9,023, 899, 622, 7 and 0
markers, and left 572,797 um of wire, as in flow run 15. The check step
failed exactly as in flow run 15::

    7_eco_routed: setup_wns_ps -13.1
    7_eco_routed: hold_wns_ps -0.1
    7_eco_routed: slew_violations 2.0
    Error: eco.tcl, 63 eco: the routed ECO misses, setup -13.06 ps, hold -0.13 ps, 2 slew or capacitance violations

``eco/repair.tcl`` then made the changes of flow run 16 (the table in "The
route, the check and the repair"): in pass 1 three cells in place with
``gain366`` put back (setup +11.221 ps), in pass 2 four (+15.707 ps), no
slew violation left, two hold buffers for -0.131 ps, 14 nets routed again.
Its detailed route took 26 minutes 29 seconds (1,162, 172, 159 and 0
markers), and the check step passed::

    7_eco_routed: setup_wns_ps 15.7
    7_eco_routed: hold_wns_ps 4.7
    7_eco_routed: slew_violations 0.0
    7_eco_routed: capacitance_violations 0.0
    eco: the routed ECO meets timing

The ECO stage repeats exactly on a new machine. ``scripts/db_digest.py``
run on flow run 17's ECO'd databases with ``--against`` the digests of
flow run 16's printed "PASS: instances, places, connections and wires
equal" for both: ``build/eco/7_eco.odb`` (63,695 instances, 59,164
connections, 59,162 signal nets' wires) and ``build/eco/final.odb``
(379,573 instances with the fill, the same connections and wires). The
files are even equal byte for byte (``cmp``; sha256 of ``final.odb``
bc321834d1ed1580...), and the layout picture drawn from flow run 17's is
pixel for pixel flow run 16's. Every figure of flow run 16 in this record
therefore holds for flow run 17; the tables above are flow run 17's own.

Sign-off run 12 is the command's run inside that ``make signoff``
(``signoff run signoff/mahogany_tgp_eco.toml -j 8``): SIGNOFF PASS, 29
checks passed, not applicable ``lock``, ``antenna``, ``rebuilt``,
``levels`` and ``faults``, and ``record`` passed (20 of 20 items: the main
figures lie within 2 % of sign-off run 11's rows). ``lock`` was not
applicable because the clone stood in ``/var/cache``, where the folder of
locked limits that the command compares against is not found; the locked
files are the project's own copies either way. Sign-off run 13 is
``signoff run signoff/mahogany_tgp_eco.toml --release -j 8 --out
build/signoff/release``, started at 04:27:56 UTC on the same database from a
second clone of commit f6c9be0 whose ``build`` links to flow run 17's build
folder, so that the lock is compared: SIGNOFF PASS with 30 checks passed
(``lock`` among them, 2 of 2 items), not applicable ``antenna``,
``rebuilt``, ``levels`` and ``faults``, ``frozen`` and ``record`` passed,
nothing open, ending at 04:38:47 UTC. Its slack, frozen and main figures
equal sign-off run 12's. The excerpts are
``runs/signoff/run12_excerpt.txt`` and ``runs/signoff/run13_excerpt.txt``
(``scripts/signoff_excerpt.py``).

.. list-table:: Sign-off run 12 (flow run 17)
   :header-rows: 1

   * - Figure
     - Value
   * - ``frozen``: cells added, removed, resized, moved
     - 687, 0, 3, 0
   * - ``frozen``: nets routed again
     - 2,055
   * - Setup and hold slack, worst over modes and corners
     - +15.7 ps (func, SS) and +4.7 ps (FF)
   * - Cells after synthesis of the patched copy
     - 52,489 (48,072 logic cells), 58,523 placed
   * - Cell area (standard cells)
     - 8,821.1 um2 (8,732.3 in sign-off run 8)
   * - Wire length
     - 572,388 um (527,602 in sign-off run 8), M7 15,714 um, M8 and M9 none
   * - Power at the workload
     - 65.67 mW, of which 47.32 mW in the SRAMs (65.78 in sign-off run 8)
   * - Drop at the sign-off offset
     - VDD 1.4427 %, VSS 1.1334 %; at 1.25 times VDD 1.8034 %, VSS
       1.4167 %
   * - DRC
     - 0 (43,340 markers of stock rules)
   * - Coverage, mutants
     - 99.6 % of lines, 98.7 % of branches; 100 % of mutants, 95 % in
       control
   * - Clock-pin slew at TT, registers on port paths
     - 52.5 ps; 29.1 ps from the mean arrival

The 687 added cells are the edit's 685 and the repair's two hold buffers;
the three resized are the start cells that the repair sized in place. The
two ECO cells that the repair resized and legalized count as added, since
they are not in the start.

Worst setup and hold per mode at SS, TT and FF are the table "Worst slack
after the ECO" above, and the ten worst setup endpoints at SS in ``func``
are listed below it; sign-off run 12 read the same figures (its excerpt).
CI (``.ci/run`` with an empty home) on a clean clone of commit bcc876e, the
commit that first carried this section, passed in 13 minutes 28 seconds
with nothing else running; the commits after
f6c9be0 change documents and the script of trial 1 (``eco/unbuffered.*``)
only, which ``make signoff`` does not read.

What failed or was not checked
------------------------------

* The first clean ``make signoff`` (flow run 15, commit 73f8ff0) failed in
  the ECO stage and was stopped. The repair that closed it was written
  after that failure and tried first on a copy of that run's routed ECO
  (flow run 16); only flow run 17 ran it from a fresh clone. The stage has
  now been seen to repeat exactly on a new machine, not to close on another
  start.
* Sign-off run 12, inside ``make signoff``, compared no lock, because the
  clone stood where the command finds no locked limits; sign-off run 13
  compared it on the same database from a clone of the same commit.
* The ECO's detailed route routes every net again, as release 1.1's did. It
  moved ``room_q[12]`` by -2.06 ps, more than release 1.1's 0.9 ps of route
  noise on which the 12 ps goal rests, and took two data-pin slews over the
  limit; the repair's own route moved ``room_q[12]`` again, to +15.75 ps.
  Flow run 17 repeated both routes exactly. A route limited to the changed
  nets was not tried for this release (release 1.1's lost 35.9 ps).
* The root buffers are BUFx6f whatever their load: ``eco_root_38_cell``
  drove 39.7 fF across the die, and only the repair made it a BUFx10. The
  edit does not size them from their load and length, so another start or
  route may need more repair.
* The repair judges setup on the extraction from before it, with the
  changed cells timed on it; the check step after its route is what
  decides. It has run on this design from one start only (flow runs 16 and
  17, with the same result).
* The leg faults cannot be planted in a netlist, so on the final netlist
  BIST runs the 13 memory faults only.
* The Liberty views still carry no OCV derates: ``write_timing_model``
  wrote the same models with the derates in force (views section). Against
  flat timing with the constraints' OCV, the integrator must add at SS
  27.6 ps of setup at ``sym_data[94]`` and 23.6 ps of clock-to-output at
  ``axis_tdata[1]``, and at FF 17.9 ps and 13.5 ps; the Integration notes
  ("Timing at the ports") give every port group from release 1.1's flow run
  13, where the views missed 8 to 29 ps of setup and 7 to 22 ps of hold.
* The worst-flag line of the ECO timing table prints a dash when no flag is
  among the listed endpoints; the flags' figure is read from the start-point
  line.
* Flow run 16's repair session wrote its database and then stopped with a
  Tcl error ("invalid command name"), because its script file was edited
  while it ran; the check step read that database and passed. The committed
  script (commit 8d19030) was then run again on the same input: it ended
  with exit status 0, the same changes and markers (1,162, 172, 159, 0), and
  a database whose digest (``scripts/db_digest.py``: instances, places,
  connections and wires) equals flow run 16's.
* Trial 1's logs were lost when its machine was replaced. Flow run 18
  reproduces it on the global route's estimated parasitics only
  (-317.45 ps, 998 slew and 22 capacitance violations); it was not routed
  in detail again.
