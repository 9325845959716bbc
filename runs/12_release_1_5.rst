Release 1.5: the repaired RTL in a new layout
=============================================

Release 1.5 mends three defects of the RTL and one of the flow, and lays the
mended RTL out again for both grades. The 900 MHz grade and the 1.0 GHz
grade keep release 1.2's outline, ports, pin positions, pin order and supply
pins, so either still drops into the same site. Release 1.2's BIST compare
on the wrapper's own test word, which release 1.2 applied as a patch to a
copy, is now part of ``rtl/``.

The defects
-----------

**A BIST start while a lane takes its first words.** The core decided on a
start (``bist_accept = command_start & idle``) in the cycle in which the start
arrived, on ``lane_busy``, which shows an accepted word only from the next
cycle. ``sym_ready``, a flip-flop, stayed high until BIST held the lanes in
reset two cycles later, so the words taken in the decision cycle and the two
after it were cleared without a refusal. With a table-load header offered 15
to 45 cycles after the ``CONTROL`` write, BIST ran, and lane 0 then counted
the seven data words left as words without a header. A start now closes
every lane's input first (``input_hold``, one gate ahead of the registered
``ready_q``), the core decides two cycles later, once ``lane_busy`` shows
every word taken before ``sym_ready`` fell, and refuses if any lane is busy.
At a refusal the inputs open again. Every ``sym_ready`` is therefore low for
two cycles when a start reaches the core (Interface document, "Memory
BIST"). No other decision of the core reads the lanes while their inputs are
open: the frame boundary waits on ``frame_done`` behind closed inputs.

**A settings bundle loaded during a short core reset.** ``fresh_q`` discarded
only a request that was already up at the core when it left reset. The ring
side loads a bundle as soon as the low ``settings_valid`` has crossed, and
after a reset of a few ring cycles its request crossed after the release, so
the core took a bundle that predated a write served during the reset (MTU
500 did not apply to the first frame), and fired its start bit (BIST ran
after a reset that should have cancelled it). The core now discards the
first request after every core reset and ignores the start and clear bits of
the bundle it takes next (``commands_q``).

**An error word behind a rolled-back superblock counted twice.** The symbol
input set its error flag one cycle after taking or popping the word, and the
superblock's commit or rollback comes five cycles after the issue of its
last symbol (stage 4 of ``mtgp_superblock_control``). The first one or two
words of the next superblock were counted before the rollback discarded
them, and again when resent. Each error now passes a five-stage chain that a
rollback clears, so the error of a word behind a rolled-back superblock-last
is dropped, and one behind a committed one is counted five cycles later. A
held error keeps the lane busy, so that a BIST reset cannot clear it
uncounted. The Python reference model decides at the superblock-last word
and counted once already, as the bench's model does.

**The ECO stage's setup guard.** ``flow/eco.tcl`` compared
``sta::worst_slack_cmd``, which is in seconds, with a margin of 20 ps, so the
guard was always true: every round repaired setup and routed the whole die
again, and the stage never took its exit with nothing to repair. Both guards
now compare picoseconds. Release 1.2's frozen rebuild, which ran that script
as released, is no longer part of the build (below).

Tests
-----

Each defect has a directed case in ``tb/mtgp_tb_added_control.sv`` or
``tb/mtgp_tb_added_rollback.sv``, which the bench's ``run_added`` calls after
the scenario of its run. Each failed on the RTL before its mend (commit
fdcc916, the bench of ``signoff run signoff/mahogany_tgp.toml --only
design,bench``) and passes after it.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - What it checks
     - Before the mend
   * - ``added_bist_refused`` (``bist_refused``)
     - ``CONTROL`` = 1, then a table-load header on lane 0 at an offset
       stepped a cycle at a time from 15 cycles until BIST runs. A trial in
       which the lane took a word must read ``STATUS`` 0x0008 with the words
       coded; the trial in which BIST runs must have taken none
     - "header offered 25 cycles from the BIST start: lane 0 took 3 words,
       and STATUS reads 0001, not refused (0008)"
   * - ``added_resets`` (``resets``), input A
     - MTU 1,900, two tiles of about 300 bytes; ten core resets of 3 to 38
       cycles around an MTU write of 500 served during them; the first frame
       must leave as two OBUs
     - "core reset from 19 cycles before to 6 after the MTU write: the first
       frame (tiles of 309 and 305 bytes) left as 1 OBUs, expected 2 under an
       MTU of 500"
   * - ``added_resets`` (``resets``), input B
     - ``CONTROL`` = 1 written while ``rst_n`` is low, and resets 0, 5 or 10
       cycles after its serve, lasting 3 to 10 cycles: no BIST and
       ``sym_ready`` high; a reset 70 cycles after the serve must stop a
       running BIST
     - "core reset from cycle 0 to cycle 3 of the serve of CONTROL = 1:
       STATUS reads 0001 and sym_ready of lane 0 is 0" (18 errors in the run)
   * - ``added_rollback`` (``rollback``)
     - Superblock 0 of 120 improbable symbols rolled back under
       ``TILE_BUDGET`` 100, then a symbol with ``n - 1`` = 0, or a data word
       without a header, as word 0 or word 1 of superblock 1: ``LANE_STATUS``
       counts it once
     - "LANE_STATUS of lane 0 reads 2 errors after the alphabet of one as
       word 0 of superblock 1, expected 1", and the same for the other three

The twelve runs take 4.4 s of simulation together (0.60 s for
``bist_refused`` and 0.57 s for ``resets``, the longest). ``make function`` on
commit 5d13dc9 passed: bench 16 of 16 items, mutants 30 of 30 and 20 of 20
in control, coverage 99.6 % of lines and 98.7 % of branches. All twelve runs
also passed with seeds 2 and 3 and at a 1.000 ns clock, run by hand.

Why a new layout
----------------

The repairs add flip-flops in every lane and in the configuration transfer
and change the fan-in of others. No tool computes a functional patch, so
an ECO would copy each changed register's cone from a resynthesis into the
routed database, add the new flip-flops to the clock tree and the scan
chains, and route. A new run from synthesis takes about two and a half hours
with the release's own flow, keeps the outline, pins and grid by the same
floorplan and grid scripts, and leaves no hand-made netlist. Release 1.5 is
therefore a new layout. ``signoff/mahogany_tgp.toml`` judges it, with a
``[frozen]`` table whose start is release 1.2's floorplan and grid, rebuilt
from commit 208dee3 by that commit's own scripts (``make released-floorplan``,
2 min), and which keeps ports, pins, pin order and outline. The 1.0 GHz grade
is swapped on the new database as before.

Release 1.2's ECO scripts and patch (``eco/bist_compare.patch``,
``eco/netlist_edit.py``, ``eco/route.tcl``, ``eco/repair.tcl``,
``eco/unbuffered*``, ``eco/eco.mk``, ``eco/rtl.mk``, ``eco/views.mk``,
``eco/ir.mk``), its configuration ``signoff/mahogany_tgp_eco.toml``, the
digests in ``runs/frozen/`` and ``scripts/db_digest.py`` stay in the tree
outside the build and CI. They run at commit 208dee3 (tag ``release-1.2``),
and the 1.0 GHz grade of release 1.3 at commit 9821aa4 (tag ``release-1.3``).
``eco/timing.tcl`` is still used, for the timing tables.

The runs to the layout
----------------------

Flow run 22 laid out commit fdcc916 (the compare in ``rtl/``, before the
three repairs) with the mended ECO guard, ``make flow-gds`` at eight threads
in a clone of its own. Its synthesis gave 52,498 cells. At the clock tree the
worst setup was -19.2 ps and at global route -1.6 ps, with hold +8.7 ps and
no overflow. Routed and extracted, the ECO stage read -36.2 ps, and every one
of the five worst endpoints was a BIST fail flag::

    g_lane[2].u_lane.u_cdf_store.cdf_odd.bist_fail ... /D   -36.23 (VIOLATED)
    g_lane[0].u_lane.u_tile_buffer.bist_fail ... /D         -30.76 (VIOLATED)
    g_lane[0].u_lane.u_cdf_store.cdf_odd.bist_fail ... /D   -19.94 (VIOLATED)

The path starts at ``bist_background[0]`` in the BIST controller and reaches
the flag through the stripe logic and one test-word net per bit, which flat
synthesis shares among the nine wrappers across the die (design review
R1.2-3), then the 128-input reduction. At the clock tree the path took
1,052 ps from the clock pin, of which 295 ps were buffers on those nets and
227 ps the OR tree of the reduction. The
first ECO round (73 cells resized, 26 buffers, 31 pin swaps, 8 hold buffers)
left -20.5 ps once routed, and the run was stopped in the second round to
free memory for the next.

Flow run 23, the first clean run, laid out commit befa308 with the three
repairs. The same netlist with a few more flip-flops placed the wrappers
and the controller apart: -157.5 ps at the clock tree and -249.7 ps at global
route, all at the flags, and the repair at global route stopped with
GRT-0228 (an edge usage of 65,535). Release 1.2 had met timing on this
compare only because its ECO kept release 1.1's placement, in which the
compare had used each wrapper's own write-port word.

Keeping the wrappers' hierarchy through mapping, so that each wrapper forms
its own test word beside its macro (``read_slang --keep-hierarchy`` with
``keep_hierarchy`` on the two wrapper modules until after ABC), gave 64,598
cells against 52,498, 23 % more, and was not taken. The compare was instead
split over two cycles (commit 19249bd): the first reduces the differences in
groups of 16 bits into registers beside the macro, the second sets the flag.
The last read of a background is checked in the second drain cycle and its
flag set in the third, and the controller changes the background or takes
the result at the end of the fourth, so BIST results and cycle counts stay
as they were (bench runs ``bist`` and ``bist`` with a faulty macro, the 13
fault cases, the leg faults). Synthesis merges the nine wrappers' equal check
and inversion registers, so the stage adds 122 flip-flops. Flow run 24 laid
that commit out: placement -54.6 ps, the clock tree -1.6 ps with the worst
path now into a macro's write data, global route +0.3 ps with hold +9.0 ps,
no slew violation and no overflow. It was stopped in detailed route, because
the timing table's script expected nine copies of the merged registers
(commit f812fe2 counts the group registers alone).

Flow run 25, the first clean run
--------------------------------

Flow run 25 is one ``make signoff SIGNOFF_RECORD=--record`` from a fresh
clone of commit f812fe2, with ``build`` linked to an empty folder, at eight
threads, from 08:49:07 UTC. Once it ended, the clone was brought forward to
commit 0d93010, whose only change to the build is the grade's swap goal
(below), and ran ``make signoff-1g SIGNOFF_RECORD=--record`` on the same
build, which kept every 900 MHz stage because their inputs were unchanged.

.. list-table:: Flow run 25, finishing times
   :header-rows: 1

   * - Stage
     - UTC
   * - Synthesis (52,314 cells)
     - 08:50:34
   * - Placement
     - 08:52:16
   * - Clock tree (-1.6 ps setup, +10.0 ps hold)
     - 08:54:15
   * - Global route and its repair (+0.3 ps, +9.0 ps, no overflow)
     - 08:55:47
   * - Detailed route
     - 09:36:42
   * - ECO, one round: -6.1 ps extracted, 4 cells resized, 2 pin swaps,
       3 hold buffers and one delay cell on ``scan_in[0]``; +17.9 ps and
       +5.5 ps routed and checked
     - 10:12:41
   * - Fill, DEF and GDS
     - 10:14:43
   * - Hand-off views
     - 10:17:51
   * - Release 1.2's floorplan and grid from commit 208dee3
     - 10:19:27
   * - Sign-off run 18 ended
     - 10:31:35
   * - Project checks passed; ``make signoff`` ended with exit 2
     - 10:41:21

Sign-off run 18 (``signoff/mahogany_tgp.toml``, ``--record``) ended SIGNOFF
FAIL, 26 passed, failed ``clocks`` and ``electrical``; ``lock`` was not
applicable, because the clone stands where the command finds no lock, and
``record`` because the run was recording (it wrote no row, the run having
failed)::

    FAIL  clocks       14 of 16 items passed, 320 s
            fail slew/func/TT: 67.441 ps (at most 60), g_lane[1].u_lane.u_cdf_store.cdf_even.all_q[1]$_DFF_P_/CLK; 1 of 7169 pins over
    FAIL  electrical   7 of 13 items passed, 166 s
            fail capacitance/func/SS: 1 pins over; worst _61932_/Y 23.25 fF (at most 23.04)

The rest passed: setup +17.9 ps at SS (``bist_data`` to a macro's write
data), +225.5 ps at TT and +289.0 ps at FF, hold +5.5 ps at FF, shift
+865.7 ps, the port budgets, the port registers within 39.6 ps of their
mean, ``frozen`` (0 changes to ports, pins, pin order and outline against
release 1.2's floorplan), equivalence, ``rtl``, the gate-level runs, DRC
(0) and LVS, routing on M1 to M7, the drop (VDD 1.32 %, VSS 1.05 %),
coverage (99.6 % and 98.7 %) and mutants (30 of 30, 19 of 20 in control).
Power at the workload is 65.41 mW, the wire 516,949 um, the cell area
8,753.6 um2, 58,078 cells placed.

The project checks all passed: scan shift through eight chains (983 and 984
flops, and 280 on ``ring_clk``), SLVT 0.00 %, the floorplan check, the LEF
pins, the drop at the two worst offsets (table in ``runs/ir_offsets_worst/``),
the timing reports and tables (no lane register reaches a fail flag or a
compare register), the derated views, the four-state runs on the RTL and the
netlist, and the 13 BIST fault cases and the leg faults.

The grade's part ran from 10:41:26 and ended with exit 2 at 11:14:53. The
swap took 388 cells to SLVT in four rounds and ended at +10.22 ps at SS,
hold +7.96 ps at SS and +5.53 ps at FF on its own timing. Sign-off run 19
(``signoff/mahogany_tgp_1g.toml``, ``--record``) ended SIGNOFF FAIL, 26
passed, on the same two items: the same clock pin at 67.4 ps at TT and the
same gate at 23.29 fF. ``frozen`` passed with 16 of 16 items against the
900 MHz database; setup +10.2 ps at SS at 1.000 ns, hold +5.5 ps at FF,
power 69.70 mW, drop 1.76 % at 1.25 times (``check-ir-scaled``).

The grade's project checks cannot be counted. The clone's log shows two
sets of them, so a second ``make signoff-1g`` from a watcher of the run's
log ran beside the first in the same clone. Their drop runs at the seven
offsets shared ``build/ir_offsets_1g`` (four offsets ended with a missing or
busy folder) and their reports shared folders. The four-state and BIST runs
on the grade's netlist passed in both. The second one's sign-off run was
refused by the command ("another run is using ... give another --out"), so
sign-off run 19 is one run. The grade's checks are to be run again with the
next build.

The electrical misses and the ECO stage
---------------------------------------

Both misses of sign-off run 18 were read on flow run 25's database. The
gate ``_61932_`` (AOI21x1) drives one load, a buffer about 60 um away, and
its Liberty limit is 23.04 fF at every corner. ``report_check_types
-max_capacitance`` in the ECO's session shows the pin at 23.49 fF, slack
-0.445 fF, while ``sta::max_capacitance_violation_count`` returns 0: OpenSTA
takes a slack within 1e-15 of zero in the library's units for met, and that
is 1 fF. The ECO's count therefore passed it, in the round and in the check.
The flip-flop ``g_lane[1].u_lane.u_cdf_store.cdf_even.all_q[1]`` hangs on the
level-5 net ``clknet_5_5__leaf_clk_regs`` at its far end, 55 um from the
net's BUFx16f driver at (46.9, 53.5) um, beside the four leaf buffers that
the net drives; it read 71.28 ps at the slow corner in the ECO's session. The
round flagged that net among five near the clock slew limit, but its only
remedy, a BUFx12f driver made a BUFx16f, did not apply.

A first trial of a separate electrical stage (a buffer for the load, a clock
buffer of the flop's own, a session of the typical corner for the clock
pins) crashed in its whole-die route (a segmentation fault after 1,227
``checkConnectivity`` errors), probably because that session had extracted
the routed database before editing it, which drops the router's patches.
It was not kept. The repair went into ``flow/eco.tcl`` instead (commit
a2901cd), so that the round's one route carries it:

* The worst slew and capacitance pins are read from ``report_check_types``,
  and the check step fails on either over its limit.
* After setup repair, each driver within 5 % of its capacitance limit gets a
  BUFx4f halfway between it and its loads, the worst first.
  ``repair_design`` stops there with RSZ-0074 once setup repair has swapped
  pins; run ahead of setup repair, it sent the repair's estimate from
  -6.1 ps to -20.2 ps on the BIST data broadcast into the tile buffers'
  write data (two trials of the repair step by hand on flow run 25's
  database, stopped before the route), where the repair alone reaches
  +20.76 ps.
* A register clock pin over 62 ps at the slow corner on a tree net that also
  drives the buffers of the level below moves to the nearest of those
  buffers, at the depth of its neighbours.
* The check step fails on a register clock pin over 63 ps at the slow
  corner, about 59.6 ps at the typical one by flow run 25's ratio (71.28 ps
  at the slow corner in the ECO's check, 67.44 ps at the typical one in
  sign-off run 18). Run on flow run 25's ECO result, the new check step
  failed as it must: "1 slew or capacitance violations, 1 register clock pins
  over 63 ps at the slow corner".

Flow run 26 tried the stage: ``make signoff`` in a clone of a2901cd whose
``build`` was a copy of flow run 25's, so that only the ECO and the stages
after it ran again (12:57:50 to 13:58:01 UTC). The round moved the flop's clock
5.2 um away to ``clknet_leaf_231_clk_regs``, put BUFx4f buffers on the nets
of ``_61932_/Y`` (23.48 fF) and ``_61906_/Y`` (22.45 fF), repaired setup as
in flow run 25 (4 cells resized, 2 pin swaps), and added one delay cell on
``scan_in[0]`` and three hold buffers. Routed, the check read +20.7 ps and
+5.5 ps. Sign-off run 20 on it passed ``clocks`` (worst clock pin 56.42 ps at
TT, ``word_q[36]`` of lane 1's byte output) and ``electrical`` (worst load
``_61943_/Y`` 18.07 fF at SS, worst slew 319.2 ps against 320) and every
other check but ``record``, which compared the rows of ``runs/signoff.csv``
from sign-off run 5 of release 1.1 (wire length and excepted endpoints), 28 passed; the
project checks passed. It was a development run, not the clean one.

``make signoff-1g`` on the same build then swapped 369 cells (+10.11 ps at
SS, hold +5.53 ps at FF) and its sign-off failed ``drc`` and ``lvs`` as well
as ``record``: 152 cells and 695 wires of the grade's database were missing
from its GDS. The grade's GDS rule hung on the DEF by date, and the DEF has
no recipe of its own, so make kept the date it had read before the swap
wrote it again, and the copied build kept flow run 25's grade GDS. Commit
3d5b774 streams the grade's GDS on a hash of the DEF's content, as the
900 MHz GDS is; streamed again, ``lvs`` of the grade passed (``signoff run
signoff/mahogany_tgp_1g.toml --only lvs``, 7 of 7 items). A build from an
empty folder streams it afresh either way.

The clean run
-------------

Flow run 27 is ``make signoff SIGNOFF_RECORD=--record`` and then ``make
signoff-1g SIGNOFF_RECORD=--record``, one after the other in one shell, from
a fresh clone of commit a2901cd with ``build`` linked to an empty folder, at
eight threads, from 14:37:27 UTC. At 15:30:47, during the 900 MHz part's
detailed route, the clone was brought forward to commit 3d5b774, whose only
change is the grade's GDS rule (flow run 26 had kept an earlier swap's GDS
through it, below); nothing else in the clone changed while it ran. Flow run
26's grade part ran beside it until 15:56, and CI's emulation of
a2901cd until 14:54, so the stages took longer than flow run 25's.

.. list-table:: Flow run 27, finishing times
   :header-rows: 1

   * - Stage
     - UTC
   * - Synthesis (52,314 cells)
     - 14:39:02
   * - Placement
     - 14:40:46
   * - Clock tree (-1.6 ps setup, +10.0 ps hold)
     - 14:42:42
   * - Global route and its repair (+0.3 ps, +9.0 ps, no overflow)
     - 14:44:28
   * - Detailed route
     - 15:37:04
   * - ECO, one round, as flow run 26's: the clock pin moved, two
       capacitance buffers, 4 cells resized, 2 pin swaps, one delay cell and
       three hold buffers; +20.7 ps and +5.5 ps routed and checked
     - 16:18:15
   * - Fill, DEF and GDS
     - 16:18:34
   * - Hand-off views
     - 16:21:56
   * - Release 1.2's floorplan and grid from commit 208dee3
     - 16:23:59
   * - Sign-off run 21 ended
     - 16:38:23
   * - Project checks passed; ``make signoff`` ended with exit 0
     - 16:49:42

The ECO's database and the final database are byte for byte flow run 26's
(``cmp``), so the flow repeats exactly at eight threads.

Sign-off run 21 (``signoff/mahogany_tgp.toml``, ``--record``) ended SIGNOFF
PASS, 28 passed; ``lock`` was not applicable, because the clone stands where
the command finds no lock, and ``record`` because the run was recording (it
wrote the 900 MHz rows of ``runs/signoff.csv``). Setup +20.7 ps at SS
(``next_lane_q[0]`` to ``payload_q[10]`` in the packetizer), +225.5 ps at TT
and +288.6 ps at FF, hold +5.5 ps at FF, shift +865.7 ps, the port
registers within 39.6 ps of their mean; the worst clock pin 56.42 ps at TT
(``word_q[36]`` of lane 1's byte output, 0 of 7,169 over 60), the worst load
18.07 fF at SS (``_61943_/Y``, limit 23.04 fF), the worst data slew
319.2 ps at SS against 320; ``frozen`` 0 changes to ports, pins, pin order
and outline against release 1.2's floorplan; DRC 0 and LVS passed; the drop
VDD 1.32 % and VSS 1.05 % (1.65 % and 1.32 % at 1.25 times); power
65.41 mW, wire 516,917 um, 58,081 cells placed; coverage 99.6 % and 98.7 %,
mutants 30 of 30 and 19 of 20 in control. Every project check passed: scan
through eight chains (983 and 984 flops, and 280 on ``ring_clk``), SLVT
0.00 %, the floorplan and LEF pin checks, the drop at the two worst offsets
(VDD 2.11 % at (75, 5) um and VSS 2.44 % at (87.5, 2.5) um at 1.25 times,
``runs/ir_offsets_worst/``), the timing reports and tables, the derated
views, the four-state runs and the 13 BIST fault cases with the leg faults.

The grade's part started at 16:49:42, on the same build, which kept every
900 MHz stage. The swap took 369 cells to SLVT and ended at +10.11 ps at SS,
hold +7.96 ps at SS and +5.53 ps at FF on its own timing. Sign-off run 22
(``signoff/mahogany_tgp_1g.toml``, ``--record``) ended SIGNOFF PASS, 28
passed (``lock`` and ``record`` not applicable as above; it wrote the grade's
rows): setup +10.1 ps at SS at 1.000 ns (+136.2 ps at TT, +177.6 ps at FF),
hold +5.5 ps at FF, shift +754.7 ps, the worst clock pin 56.42 ps at TT,
the worst load 18.11 fF at SS, ``frozen`` 16 of 16 items with 0 changes
against the 900 MHz database, DRC 0 and LVS passed, the drop VDD 1.41 % and
VSS 1.13 %, power 69.70 mW. The grade's project checks: SLVT 0.64 % (369 of
58,081 cells), scan through the eight chains, the LEF pins equal to the
900 MHz LEF's, the drop with the 1.0 GHz SRAM powers (1.82 % at 1.25 times
at the sign-off offset, and all seven offsets passed, worst VSS 2.70 % and
VDD 2.33 %, ``runs/ir_offsets_1g/``), the timing reports and tables, the four-state
run and the 13 BIST fault cases on the grade's netlist all passed, and ``make
signoff-1g`` ended with exit 0 at 17:42:16.

The release runs
----------------

Once each ``--record`` run had written its rows, they were committed, and
``signoff run ... --release`` ran from the project's checkout with ``build``
linked to flow run 27's build, each with its own ``--out`` at six threads:

* Sign-off run 23, ``signoff/mahogany_tgp.toml --release --out
  build/signoff/release`` at commit 3c24b4e (the 900 MHz rows), 17:06 to
  17:24:23 UTC: SIGNOFF PASS, 30 passed, ``lock`` 3 of 3 and ``record`` 20
  of 20 items passed, nothing open; the same figures as sign-off run 21.
* Sign-off run 24, ``signoff/mahogany_tgp_1g.toml --release --out
  build/signoff/release_1g`` at commit 7ffd232 (the grade's rows), from
  17:25 to 17:41:57 UTC: SIGNOFF PASS, 30 passed, ``lock`` 2 of 2 and
  ``record`` 20 of 20 items passed, nothing open; the same figures as
  sign-off run 22.

The grade's release run overlapped the last of the grade's project checks,
and the 900 MHz release run the grade's swap and sign-off.

What failed or was not checked
------------------------------

* Flow run 25 failed sign-off on one clock pin's slew and one gate's load,
  which its ECO check did not see; flow run 27's ECO mends both kinds, as
  above. Its clock-pin test stands on a slow-corner proxy (63 ps for 60 ps
  at TT) and its capacitance test on this session's extraction, which read
  0.24 fF above sign-off's on the one pin compared.
* Release 1.5 let a BIST start run over the table loads that a lane had
  taken for its next tile once the tile before was popped; release 1.6
  mends it (run record "Release 1.6").
* The Python reference model stops on a data word without a header after a
  tile's first symbol, which the Interface counts as a protocol error, so
  that half of the rollback case runs on the bench's model alone.
* The grade's swap goal was lowered from 20 to 10 ps in the middle of
  flow run 25, after the swap stopped at +14.98 ps with no LVT logic cell left
  on one path; the 900 MHz part of the run was not repeated, since none of
  its inputs changed.
* Release 1.4's timing views with the block's OCV were not built on release
  1.5 (``make all`` was not run).
