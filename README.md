# Mahogany-TGP

Mahogany-TGP is the AV1 entropy coder and tile-group packetizer of the real-time
encoder core. Three coder lanes take symbol streams from mode decision, code each
lane's tiles with the AV1 multi-symbol range coder and its count-based adaptation,
hold every tile to a byte budget by rolling superblocks back and asking mode
decision to resend them, and the packetizer sends the finished tiles as
tile-group OBUs within the network MTU on a 64-bit AXI4-Stream port. Settings and
status sit on the chip's register ring, and a memory BIST tests the nine SRAM
macros. The block (`mahogany_tgp`) is one flat level in ASAP7 at 900 MHz, and
the chip places it four times.

![Floorplan of mahogany_tgp](doc/layout.png)

The picture shows the final database of flow run 14, the release: the nine SRAM macros in
dark grey, the placed cells in light grey with the flip-flops of lanes 0, 1
and 2 in blue, orange and green, the packetizer's in red, the ring, settings
and BIST registers in violet and the clock tree in yellow, under the M9 supply
straps (VDD red, VSS blue). `make picture` draws it.

The design is **signed off** as release 1.1. In a fresh clone of commit
ca335d3 whose build folder started empty, one `make signoff` at eight threads
ran from synthesis to the last check without a restart, in 2 hours 23
minutes (flow run 14). Its sign-off command gave SIGNOFF PASS with 29 checks passed and
none pending (sign-off run 8), and every project check passed in the same run:
four-state runs on the RTL and the final netlist, BIST fault cases on the RTL
and the final netlist (13 each), scan shift through all eight chains, the SLVT
share, the drop at 1.25 times, the floorplan and scan targets on the final
database, and the supply pins of the hand-off LEF. `signoff run
signoff/mahogany_tgp.toml --release` on the same database (sign-off run 9)
gave SIGNOFF PASS with 29 checks passed and the record check passed. The run record "Release 1.1" in `runs/runs.rst` gives
the stage times and the figures against release 1.0.

Release 1.1 lets an instance sit at any offset of the package's bump array, in
R0 and MY. The hand-off LEF offers every M9 strap as a supply pin, the grid
starts its M9 straps in the west margin, and the drop stays within the limit
at every offset judged (Power grid document, "The drop over the bump
offsets"). The integration notes size the channels between instances from
their pins. The RTL is that of release 1.0.

Release 1.2 changes the memory BIST compare: each SRAM wrapper compares the
read data with its own test word, taken ahead of the select onto the macro's
write port, instead of the word on the write port. That removes the path
from the functional write data into the BIST fail flags, which held release
1.1's worst setup, and lets BIST see two swapped bits or an inverted bit on
the select's BIST leg. The change is made as a functional ECO on release
1.1's routed database: `rtl/`, `design.json` and the flow stay as released,
`make` rebuilds release 1.1's database and compares it with flow run 14
(`make check-frozen`), the RTL change is the patch `eco/bist_compare.patch`
that make applies to a copy under `build/eco/`, and the ECO stage in `eco/`
derives the netlist edit from the final netlist, adds its cells in free
sites, routes, checks and repairs. Its sign-off configuration is
`signoff/mahogany_tgp_eco.toml`. A layout signed off with it implements
`rtl/` plus `eco/bist_compare.patch`.

**Release 1.2 is not signed off.** The one `make signoff` from a fresh clone of
commit 73f8ff0 (flow run 15) rebuilt release 1.1's database exactly
(`check-frozen` passed) and routed the ECO with 0 markers, but its check
step failed: -13.06 ps of setup at lane 0's `cdf_odd` fail flag behind a
root buffer of the new test-word trees, `u_packetizer.room_q[12]` moved by
the whole-die route from +13.28 to +11.22 ps (below the ECO's 12 ps goal),
two data-pin slews over 320 ps and -0.13 ps of hold. Release 1.1's repair
rounds, that commit's fallback, made setup worse (-16.9 ps), and the run was
stopped in round 2 with no sign-off. The repair of commit 8d19030 (sizing,
in place for the start's cells, and two hold buffers) was then run on a copy
of that routed ECO (flow run 16): its check read +15.7 ps of setup and
+4.7 ps of hold, and sign-off run 10 of the ECO configuration passed 29
checks, `frozen` among them (687 cells added, 0 removed, 3 resized, 0
moved), and failed only `record`, for want of a recorded row; sign-off run 11, the same
with `--record`, gave SIGNOFF PASS with 29 checks passed and wrote the ECO
configuration's figures to `runs/signoff.csv`.
These are development runs, not the clean run that a release needs: a fresh
`make signoff` at the commit that carries these documents and the recorded
figures, and the `--release` run on its database, remain.
The run record "Release 1.2" gives the figures, and `doc/layout_eco.png`
shows flow run 16 with the ECO's cells in magenta.

The RTL was frozen at commit 8a824e0 with a die of 220.158 x 149.040 um
(32,812 um2) and a core of 215.838 x 144.720 um (31,236 um2). Two RTL changes
followed, each with its reason: memory BIST runs over eight data backgrounds
(commits b18bb8a and 5d41e74, from a review), and release 1.2's BIST
compare on the test word (from sign-off run 8's worst path), which is
carried as a patch in `eco/` while `rtl/` stays as released. Every figure below comes from
sign-off run 8 on flow run 14 unless another run is named. Every SRAM timing,
power and IR figure rests on the typical-only SRAM views and the stated SRAM
powers, and is an estimate.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock 900 MHz at SS, 35 ps setup uncertainty, 5 % OCV | setup slack >= 0 | +5.7 ps (func, SS); +246.3 ps at TT, +285.9 ps at FF | sign-off run 8 |
| Hold at every corner, 8 ps uncertainty | hold slack >= 0 | +5.5 ps (FF, func and shift) | sign-off run 8 |
| Scan shift and ring clock at 100 MHz | setup slack >= 0 | +829.9 ps (shift, SS, worst over all path groups) | sign-off run 8 |
| Port budgets (500, 445, 610 ps, 4 ns) | from the mean arrival | sdc and constrained checks passed | sign-off run 8 |
| Registers on port paths | within 5 % or 30 ps of the mean | 23.9 ps | sign-off run 8 |
| Clock-pin slew at TT | at most 60 ps | 52.5 ps | sign-off run 8 |
| Data-pin slew, capacitance at SS | at most 320 ps | electrical check passed in both modes | sign-off run 8 |
| Size | about 50,000 cells | 52,131 cells after synthesis (47,743 logic cells), 57,836 placed | sign-off run 8 |
| Outline, 3:2 | die at most 32,813 um2 (fixed at RTL freeze) | 220.158 x 149.040 um, 32,812 um2; core 215.838 x 144.720 um (1.49:1) | sign-off run 8 |
| Starting utilization | 56 % | 56.00 % at the RTL freeze (commit 8a824e0), 56.35 % after the BIST change in the frozen outline; 62.2 % final | floorplan check, flow runs 12 and 14; sign-off run 8 |
| Supply pins for any bump offset | a whole strap of its net under every bump square on the die | the LEF offers 35 VDD and 35 VSS M9 straps as pins over the full height, with M9, V9 and Pad open | check-lef-pins, make checks of make signoff |
| Signal routing on M1 to M7 | no signal above M7 | M7 5,344 um, M8 and M9 none | sign-off run 8, floorplan check on the final database |
| SLVT share | at most 35 % of cells | 0.00 % (all 57,836 cells LVT) | check-slvt, make checks of make signoff |
| Static IR drop at 1.25 times the workload's power | at most 3 % per rail | At the sign-off offset VDD 1.81 % (1.45 % at 65.8 mW), VSS 1.43 %; over 65 bump offsets in R0 and MY at most 2.57 % (VSS at (87.5, 2.5) um), estimate | sign-off run 8 and check-ir-scaled; `make ir-offsets` (Power grid document) |
| Throughput, lowest lane | 0.5 symbols per cycle | 0.5026 (whole tiles with loads and flush: 0.4621) | workload run, sign-off run 8 |
| Coverage | 90 % of lines and branches | 99.6 % and 98.7 % | sign-off run 8 |
| Mutants caught | 26 of 30 and 14 of 20 in control | 30 of 30 and 19 of 20. The command's own proof settled mutant 7 as equivalent within its time limit in this run; where that proof runs out of time it counts as a survivor and the figure reads 29 of 30, as in an earlier clean run. `make formal-mutants` proves mutant 7 and the control survivor 104 | sign-off run 8 |
| DRC and LVS | no class of error beyond a stock block's | DRC 0 (41,430 markers of stock rules), LVS passed | sign-off run 8 |
| Memory BIST on the final netlist | passes, and fails with the faulty macro's flag | passes with good macros; each of 12 fault cases (stuck-at, coupling and address faults between words, bridges and coupling inside a word) fails with its macro's flag alone | check-bist-fault-netlist, make checks of make signoff |
| Scan shift through every chain | every chain shifts | 8 chains of 963, 964, 964, 964, 964, 964, 964 (clk) and 280 (ring_clk) flip-flops shifted | check-scan, make checks of make signoff |
| Four-state run after reset | no control output unknown | RTL and final netlist passed | check-xprop, make checks of make signoff |
| Power at the workload | (stated for the grid) | 65.8 mW, of which 47.3 mW in the SRAMs (estimate) | sign-off run 8 |

## Using the repository

The test command, which CI runs from `.ci/run` on a clean clone, is:

    make ci

It runs the reference model's self-test, the sign-off command on the RTL and
bench (`signoff run signoff/mahogany_tgp.toml --only lock,design,bench,mutants,coverage`),
the equivalence proofs of the mutants that the bench cannot catch and their
bad inputs, the flow through global placement with its checks and
`signoff run --early` on the placed database, the floorplan check on a bad
input, the bad inputs of the LEF pin check, and the four-state and
BIST-fault simulations on the RTL. For release 1.2 it adds the patched RTL's
bench (`make eco-function`), the faults on the select's BIST leg in the
patched wrappers and in release 1.1's (`eco-check-bist-leg`,
`eco-check-bist-leg-old`, and `eco-check-bist-leg-bad`, which must fail),
and the bad inputs of the LEF comparison; it runs no layout of the ECO. It
took 21 minutes 13 seconds on a clean clone of commit 73f8ff0, beside a
`make signoff` run on the same machine, and 15 minutes 4 seconds on a clean
clone of commit 8d19030 and 14 minutes 25 seconds on one of 8153a38, beside
development runs; all passed. Later commits change documents only.

| Command | What it does |
|---|---|
| `make ci` | The CI checks above |
| `make signoff` | Release 1.1's frozen design from synthesis to GDS and its comparison with flow run 14 (`check-frozen`), the release 1.2 ECO on it to GDS, the hand-off views, then the ECO configuration's whole sign-off and the project's own checks, which run even when the sign-off command fails. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` from the run |
| `make all` | The hand-off views of the ECO'd database in `build/eco/views/` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode), the LEF checks, the timing reports of both modes at SS, TT and FF in `build/eco/reports/`, the timing tables in `build/eco/timing/` and the derated Liberty comparison in `build/eco/views_derated/` |
| `make eco-rtl`, `make eco-synth` | The patched RTL copy in `build/eco/rtl/` with its `design.json`, and its synthesis with the frozen synthesis script |
| `make eco-gds` | The ECO from release 1.1's final database: the derived edit (`build/eco/edit_plan.json`), routing, check, repair, fill and GDS |
| `make eco-checks` | Four-state runs and BIST fault cases (with the BIST-leg faults) on the patched RTL and the ECO's final netlist, and the leg faults in release 1.1's wrappers |
| `make eco-project-checks` | Every project check on the ECO'd database, as `make signoff` runs them |
| `make eco-ir-offsets` | The sign-off `ir` check at the worst bump offset of each rail of release 1.1's offset table, on copies of the ECO's final database, into `runs/ir_offsets_eco/` |
| `make check-frozen` | The rebuilt frozen database against the digest of flow run 14 (`runs/frozen/flow_run_14.digest`) |
| `make checks` | Release 1.1's project checks on its final database |
| `make ir-offsets` | The sign-off `ir` check at every bump offset of the study on copies of release 1.1's final database (`IR_FINAL`), with the table in `runs/ir_offsets/` and `doc/ir_map_worst.png` |
| `make formal-mutants` | Equivalence proofs of the two mutants that no test can catch |
| `make model` | The Murphi models of the retry protocol, tile grouping and lane pipeline (outside CI) |
| `make picture` | `doc/layout.png` from release 1.1's final database; `PICTURE_ODB=build/eco/final.odb PICTURE_PNG=doc/layout_eco.png` draws the ECO'd one |

`build/` holds every product and is never committed. Point it at a cache folder
(`ln -s /var/cache/NAME build`) before the first run if you like. Every stage
is redone when the content of its inputs changes, not their dates.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. It is the project's sign-off: only its
  SIGNOFF PASS signs the design off.
- Yosys with `read_slang`, sby with ABC, OpenROAD, Verilator, Icarus Verilog
  and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`. ImageMagick's `convert` for the pictures.
- Python 3 (standard library only).
- Rumur, for `make model` only.

## Documents

- `doc/specification.rst`: the specification with floorplan, clocking, power
  grid and verification plan.
- `doc/interface.rst`: ports, words, registers and ring frames.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/protocol_models.rst`: the Murphi models and their findings.
- `doc/power_grid.rst`: the grid from the bumps down, power by group and the
  drop results.
- `doc/integration.rst`: notes for chip integration: bumps and orientation,
  placing four instances, clocks, scan chains, ring, resets, memory BIST and
  the timing at the ports.
- `runs/runs.rst`: every flow and sign-off run, with a record of each that
  decided something. `runs/signoff/` holds short excerpts of the sign-off
  reports (`scripts/signoff_excerpt.py`), and `runs/timing/` excerpts of the
  hand-off timing reports (`scripts/timing_excerpt.py`).

## Open items

Nothing stands in `signoff/pending`. These are known weaknesses and checks
that were not done:

- Release 1.2 is not signed off (above). In release 1.1, the signed-off
  layout, the SRAM wrappers compare the read data with the word on the
  macro's write port, so the functional write data reach the BIST fail flags
  and hold the worst setup path (+5.7 ps). Release 1.2's patch removes the
  path; in flow run 16 no lane register reaches a flag.
- The release 1.2 ECO routes every net again, as release 1.1's ECO did. That
  moved `room_q[12]` by -2.06 ps, more than the 0.9 ps of route noise that
  its 12 ps goal allows for, and two data-pin slews over the limit. A route
  of the changed nets alone was not tried for it.
- The release 1.2 edit gives every test-word root a BUFx6f whatever its
  load; one drove 39.7 fF across the die and needed the repair.
- The leg faults of release 1.2 cannot be planted in a netlist, so the final
  netlist's BIST check runs the 13 memory faults only.
- The wire length rose by 23 % with the BIST change (527,602 um against
  428,923 um in flow run 11), already at global routing. A trial that
  compared the read data with the BIST's test word did not lower it, and the
  cause was not found.
- The worst data-pin slew at SS is 318.4 ps against the limit of 320 ps (flow
  run 13's timing reports), so the margin there is small.
- Memory BIST has no pause element, so it cannot see a retention fault that
  needs longer than about 660 cycles without a write
  (`make check-bist-fault-bad`).
- The bench's faulty-macro run covers the CDF banks only. A tile buffer's
  fail flag is reached by `make check-bist-fault` but by no bench run, so two
  lines of `mtgp_sram_256x64.sv` stay uncovered.
- The netlist run of `make check-xprop` starts every register that the RTL
  leaves without a reset at a random value, because gate-level pessimism
  otherwise carried the unknown start of the tile buffers' size registers to
  the outputs. That rule has been seen to pass, but not yet to fail on a bad
  netlist; the RTL run fails on its bad input. The floorplan check's test of
  the routing layers has no bad input either.
- The two mutant proofs start from zeros and cover the RTL as Yosys reads it.
- The Liberty views carry no OCV derates: at SS the routed block needs 8 to
  29 ps more setup and 7 to 22 ps more hold than they state (Integration
  notes, "Timing at the ports").
- The per-level split of the static drop was not measured; sign-off gives
  pin voltages only.
- The ECO still routes the whole die for a few changed cells (42 minutes of
  flow run 14's run). A route of the changed nets alone, with every other
  net held, was built and reached 0 markers on flow run 13's repair, but left
  -35.9 ps where the whole-die route gave +5.9 ps, so it is not in the flow
  (run record "Release 1.1").
- The ECO's repair still swaps pins, which it times on the extraction from
  before the swap. The check step after the route judges the real figure, and
  a miss starts another round, but a second round tried on a routed result
  stopped in the incremental global route with congestion (GRT-0116), so a
  miss may fail the stage. Flow run 14 needed one round.
- The offset sweep of the Power grid document ran on flow run 13's final
  database with the two west straps copied in, 1 nm from where flow run 14
  lays them; flow run 14's cells and wires are identical to flow run 13's.
  On flow run 14's own database ten of them were run again and gave the
  same figures to within 0.0002 %.
- A bump counts in the offset runs only when its whole square lies on the die
  from bottom to top, which is stricter than the integration rule and counts
  fewer bumps near the south and north edges.
- The channel widths between instances are derived from the pins and the
  track pitches, not routed, and their wires are unbuffered.
- The Murphi models leave out the coder arithmetic, resets, BIST, frame
  settings and the four-word input buffer (`doc/protocol_models.rst`).
