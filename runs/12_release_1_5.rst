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

The clean run
-------------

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

What failed or was not checked
------------------------------

* Release 1.5 is not signed off. Sign-off run 18 failed on one clock pin's
  slew at TT (67.4 ps against 60 ps) and one gate's load (23.25 fF against
  23.04 fF). The flow's ECO check looks at neither as sign-off does: it
  times the slow and fast corners only, with a 62 ps slow-corner proxy for
  the clock pins that this net passed after its round, and it counts
  capacitance against the slow Liberty's limits. A scripted ECO on the
  routed database for both kinds of miss, and then a clean run, are still
  to come. Read on flow run 25's database: the gate's Liberty limit is
  23.04 fF at every corner, and ``report_check_types -max_capacitance``
  shows the pin at -0.445 fF while ``sta::max_capacitance_violation_count``
  returns 0, so the ECO's count misses an excess under 1 fF; the flip-flop
  hangs on the level-5 trunk net ``clknet_5_5__leaf_clk_regs`` at its far
  end (71.3 ps at SS), not on a leaf net, so upsizing the trunk's driver did
  not help. A first trial of such a stage (a buffer for the load, a clock
  buffer of the flop's own, a TT session for the clock pins) edited the
  database but its whole-die detailed route crashed (segmentation fault
  after 1,227 ``checkConnectivity`` errors), probably because the session
  had extracted the routed database before editing it, which drops the
  router's patches; it was not repeated.
* No ``--release`` run was made, since neither configuration passed.
* A BIST start can still run over a table load in one case. A lane that has
  finished tile 0 and taken the table loads of a later tile while holding
  its first symbol shows no accepted word once tile 0 is popped, because
  the pop clears ``seen_q`` in ``mtgp_lane``; a start then runs and the
  loads are lost. The Interface's idle ("no lane has accepted a word since
  its last tile was sent") allows it, the Specification's "BIST refused
  from the first accepted word" does not. It was seen in a scratch case on
  the repaired RTL and is not mended.
* The Python reference model stops on a data word without a header after a
  tile's first symbol, which the Interface counts as a protocol error, so
  that half of the rollback case runs on the bench's model alone.
* The grade's swap goal was lowered from 20 to 10 ps in the middle of the
  clean run, after the swap stopped at +14.98 ps with no LVT logic cell left
  on one path; the 900 MHz part of the run was not repeated, since none of
  its inputs changed.
* Release 1.4's timing views with the block's OCV were not built on release
  1.5 (``make all`` was not run).
