BIST backgrounds, port timing in the ECO, and the clean run
============================================================

Memory BIST with one solid data background could not see a bridge or a
coupling fault between two bits of one word, which ``make check-bist-fault-bad``
had shown. The controller now repeats March C- over the solid background and
seven stripe backgrounds, where background k inverts the March value in each
bit whose index has bit k - 1 set. This was the one RTL change after the
freeze, so the flow was run again from synthesis, in a fresh clone with an
empty build folder (flow run 12).

The same run took the ECO stage's new port timing. Sign-off run 2 had failed
only the electrical check: the ECO's BUFx2 hold delays stood beside the west
input buffers and drove the ~150 um wires to lane 2's symbol FIFO entries
(342.8 ps against 320 ps at SS, 15 pins in both modes).

BIST change
-----------

The first form of the wrapper built each stripe bit from the three-bit
background number and compared the read data with a separate expected word.
Synthesis then gave 56,633 cells against 51,800 before the change. Building
the test word from a 16-entry low and an 8-entry high part of the bit index
(one XOR a bit), and comparing the read data with the word on the macro's
write port, gave 52,140 cells (commit 5d41e74). The floorplan keeps the outline
frozen at commit 8a824e0, so the starting utilization rose from 56.00 % to
56.35 %. A BIST run now holds ``sym_ready`` low for 20,516 cycles (bench run
``bist``), 22.8 us at 900 MHz.

Port timing in the ECO
----------------------

The ECO's repair session read the constraints right after the database, so
it chose the reference register of the port budgets on clock arrivals without
wires. On flow run 11's final database with sign-off's extraction, that
session read the hold slack of every ``clk`` port 36.4 ps above sign-off at
the slow corner and 24.3 ps above it at the fast one, and setup 40.1 and
27.6 ps below. That difference was why the ECO kept a blanket 30 ps hold
margin at 37 input ports.

``flow/eco_ports.tcl`` now times the input ports in one session per corner,
each with one corner loaded and the constraints read after the extraction, as
sign-off does. On the same database its hold and setup slacks equal sign-off
run 2's within 0.01 ps at both corners (127 ports for hold at SS). The
remaining difference between flow and sign-off is what the ECO's own routing
changes: on the 95 ports that run 11's ECO did not touch, hold moved by -3.1
to +1.1 ps and setup by -1.2 to +4.1 ps from the routed to the final
database. The margins are that figure and about 2 ps of guard, 5 ps for hold
and for setup. A BUFx2 driven over a short wire adds at least 18 ps at the
slow corner and 9 ps at the fast one, which sets the number of stages.

Each late port's delay now stands between the port and its input buffer, so
that the input buffer keeps its wire unrouted. A trial on flow run 11's
routed database with the delays beside the far loads (33 ports, 36 BUFx2)
mended the slew (worst data pin 307.1 ps at SS) but lost hold: splitting the
input buffer's wire and routing it again cost up to 24.1 ps on the loads left
on it, -7.0 ps on ``sym_data[81]`` in sign-off (``--only
slack,electrical,clocks``). The same trial's routing also put lane 1's
byte-output clock leaf on M2 and M3, at 76.6 ps of clock-pin slew at TT,
where flow run 11 had 39.1 ps. Two trials of the final form on flow run 11's
database were stopped by the memory limit, so that form has been routed only
in flow runs 12 and 13, where a single port (``scan_in[0]``) needed a delay.

Flow run 12
-----------

The fresh clone of commit 5d41e74 ran ``make flow-route`` with an empty build
folder (``build`` a link to an empty folder under /var/cache), at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 1 min 46 s
     - 52,140 cells, 7,068.2 um2 with every flip-flop as its scan twin
   * - Floorplan to placement
     - 2 min 14 s
     - utilization 56.35 % at the frozen outline, chains 963 to 964 and 280
   * - Clock tree and repair
     - 3 min 37 s
     - setup +0.4 ps, hold +10.0 ps (the flow's estimate)
   * - Global route and repair
     - 2 min 36 s
     - overflow 0, setup +0.1 ps
   * - Detailed route
     - 60 min 43 s
     - 0 violations, 527,475 um of wire

``make signoff`` at commit 5337f69 then ran synthesis again, because the
bench's run list in ``design.json`` had changed, and it wrote the same
netlist, so the floorplan and later stages up to routing were not rebuilt.
The ECO stage found one input port within the hold margin,
``scan_in[0]`` at +1.1 ps, and three clock nets near the slew limit. Its
routing took 52 minutes and 25.9 GB.

Sign-off run 3
--------------

``make signoff`` at commit 5337f69 ran the whole sign-off on flow run 12's
final database: SIGNOFF FAIL, 26 checks passed, failed slack, electrical and
record::

    FAIL  slack   setup/func/SS: -0.012001 ns (at least 0), g_lane[1].u_lane.s4_valid$_SDFF_PP0_/QN to
                  g_lane[1].u_lane.u_cdf_store.cdf_odd.bist_fail$_SDFFE_PP0P_/D; 2 of 15179 endpoints miss
    FAIL  electrical  fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
    FAIL  record  setup_slack_ns: -0.012001, recorded as 0.019041
                  wire_length_um: 5.2746e+05, recorded as 4.2892e+05

The data-pin slew was mended, and the two pending rows were removed. The
setup miss runs from lane 1's pipeline valid flag through the functional
write-data select of a CDF bank, across the wrapper's new compare and its OR
tree, to the BIST fail flag. The compare reads the word on the macro's write
port, so the functional write data has a timed path into the fail flag,
although the flag only changes during BIST. The ECO's repair had left that
path at +0.5 ps on its own figures before its routing moved the wires. The
same compare pairs every read-data pin with its write-data pin, which stand
apart on the macro's pin edge. That is the likely cause of the wire length
rising from 428,923 um (flow run 11) to 527,475 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 2 (flow run 11)
     - Sign-off run 3 (flow run 12)
   * - Setup slack, worst (ps)
     - +19.0
     - -12.0 (func, SS)
   * - Hold slack, worst (ps)
     - +1.7
     - +5.9
   * - Data-pin slew at SS
     - 342.8 ps, 15 pins over 320
     - passed
   * - Clock-pin slew at TT (ps)
     - 39.1
     - 52.4
   * - Registers on port paths from the mean (ps)
     - 49.3
     - 24.0
   * - Wire length (um)
     - 428,923
     - 527,464
   * - Power (mW)
     - 64.9
     - 65.8
   * - IR drop, VDD (%)
     - 1.32
     - 1.45
   * - Mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches (%)
     - 99.4, 98.5
     - 99.6, 98.7

Flow run 13 and sign-off run 4
------------------------------

The ECO now repairs setup to a margin of 20 ps, because its routing moves
wires that the repair session times on the extraction from before. It ran
again on flow run 12's routed database (commit 2ad9bd0, 51 minutes, of which
41 in routing, 26.2 GB at the peak): ``scan_in[0]`` got one BUFx2 ahead of its
input buffer, repair took the eight endpoints under the margin from -13.3 to
+20.0 ps on its own figures (10 cells resized, 2 buffers inserted, 3 cells
cloned, 13 pin swaps), and the routing ended with 0 violations.

``make signoff`` was started again in the same build folder at commit
2ad9bd0, so that only the ECO and what follows it were rebuilt. While the ECO
ran, the clone was brought to commit fdf263f, which changes only the pending
list and the project's checks, so the sign-off command and the checks ran on
that commit's files. Sign-off run 4 failed
only the record check, on the wire length that the BIST change had moved::

    SIGNOFF FAIL mahogany_tgp (not signed off): 28 passed; failed: record
    FAIL  record   wire_length_um: 5.276e+05, recorded as 4.2892e+05 (within 8.58e+03)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 3 (flow run 12)
     - Sign-off run 4 (flow run 13)
   * - Setup slack, func SS (ps)
     - -12.0
     - +5.7
   * - Setup slack, func TT and FF (ps)
     - +246.4, +286.0
     - +246.3, +285.9
   * - Hold slack, worst (ps)
     - +5.9 (FF)
     - +5.5 (FF)
   * - Clock-pin slew at TT (ps)
     - 52.4
     - 52.5
   * - Registers on port paths from the mean (ps)
     - 24.0
     - 23.9
   * - Wire length (um)
     - 527,464
     - 527,602
   * - Power (mW)
     - 65.8
     - 65.8
   * - IR drop, VDD (%)
     - 1.45
     - 1.45
   * - DRC
     - 0
     - 0 (41,430 markers of rules that stock blocks break too)

The repair reached only +5.7 ps of its 20 ps in sign-off, so the ECO's
routing still moves such paths by about 14 ps. The wire length rose by 23 %
over flow run 11 already at global routing (636,800 um against 534,051 um),
so it comes from the placement of the new BIST logic, not from the ECO. A
trial in a scratch build, with the wrappers comparing the read data against
the BIST's own test word instead of the macro's write port, gave 646,317 um at
global routing and -1.6 ps of setup there, so that change alone does not
bring the wire length back. The cause was not found.

Sign-off runs 5 to 7
--------------------

``signoff run signoff/mahogany_tgp.toml -j 8 --record`` on the same database
(sign-off run 5, commit b92743a) gave SIGNOFF PASS with 28 checks and wrote
``runs/signoff.csv``, committed as b9122fb. ``make signoff`` was then run once
more in the fresh clone at b9122fb. No stage input had changed, so make went
straight to the sign-off command (sign-off run 6)::

    SIGNOFF PASS mahogany_tgp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and then to the project's checks, which all passed::

    check-xprop: PASS (netlist build/flow/final.odb)
    check-bist-fault: PASS (13 cases)
    check-scan: PASS (8 chains of 963, 964, 964, 964, 964, 964, 964, 280 flops shifted)
    check-slvt: PASS (SLVT 0.00% of 57836 cells, limit 35%)
    check-ir-scaled: PASS (worst 1.8159% at 1.25 times the power, limit 3%)
    check_floorplan: PASS
    signoff: sign-off command and project checks passed

 The release run
(``--release``, sign-off run 7, same commit and database) gave the same
verdict with the record check passed. Sign-off runs 4 to 7 read the same
figures: setup +5.7 ps (func, SS), hold +5.5 ps (FF), 527,602 um of wire,
65.8 mW, IR 1.45 %. The mutant check counted 29 of 30 in runs 4 and 5 and
30 of 30 in runs 6 and 7, because sign-off's own equivalence proof of the
stripe mutant (survivor 7, proved by ``make formal-sram-stripe``) finished in
time only in the later runs; 19 of 20 in control in each, the survivor being
the packetizer mutant proved by ``make formal-packetizer``.

Worst register-to-register path
-------------------------------

In sign-off run 4 the path with the least setup slack of every group at SS is
a register-to-register path of the ``func`` mode, +5.7 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
     - Arrival (ps)
   * - Launch clock
     - tree to ``g_lane[0].u_lane.s4_valid``
     - 331.4
     - 331.4
   * - Clock to QN
     - SDFHx4
     - 68.7
     - 400.1
   * - Lane pipeline valid to the bank's write select
     - BUFx24, NOR2, four BUFx24 (10 to 40 loads each)
     - 349.5
     - 749.6
   * - Write-data select of one bit
     - NOR2, AO21, AO21, BUFx6f
     - 132.2
     - 881.8
   * - Compare with the read data and OR tree
     - XOR2, OR5, OR5, OR4, OR4, OR5
     - 323.8
     - 1205.6
   * - Sense select and flag enable
     - NAND2, OA21, NOR2
     - 134.7
     - 1340.3
   * - Required
     - capture clock 271.2 ps after the edge, -35 uncertainty, +23.5
       reconvergence pessimism, -24.7 setup
     -
     - 1346.0

The path is the one that sign-off run 3 found at -12.0 ps on lane 1. It is
long because the valid flag of the lane pipeline fans out to the write-data
select of all 128 bits through a buffer tree, and the wrapper's compare then
takes the selected word into a 128-input OR tree. The flag only changes while
BIST runs, when the select is held by ``bist_mode``, so the path limits the
clock although it never carries a functional transition; an expected word
built at the read pins would take the write data out of it (open item).

Not checked
-----------

* The ECO's setup repair reaches +20 ps on its own figures and +5.7 ps in
  sign-off; the difference was not traced further than the ECO's routing.
* The cause of the wire length rise was not found.
