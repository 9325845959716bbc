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

![Layout of mahogany_tgp, release 1.2](doc/layout_eco.png)

The picture shows the final database of flow run 17, release 1.2: the nine
SRAM macros in dark grey, the placed cells in light grey with the
flip-flops of lanes 0, 1 and 2 in blue, orange and green, the packetizer's
in red, the ring, settings and BIST registers in violet, the clock tree in
yellow and the cells that the release 1.2 ECO added in magenta, under the M9
supply straps (VDD red, VSS blue). `make picture
PICTURE_ODB=build/eco/final.odb PICTURE_PNG=doc/layout_eco.png` draws it;
`doc/layout.png` is release 1.1's (flow run 14).

The design is **signed off as release 1.2**. In a fresh clone of commit
f6c9be0 whose build folder started empty, one `make signoff` at eight
threads ran from synthesis to the last check without a restart, in 3 hours
5 minutes 42 seconds (flow run 17): it rebuilt release 1.1's database and
found it equal to flow run 14 (`check-frozen`), made the release 1.2 ECO on
it, repaired and checked it, wrote the views, and ran the ECO
configuration's sign-off and every project check. Its sign-off command gave
SIGNOFF PASS with 29 checks passed and `record` passed against the recorded
rows (sign-off run 12; `frozen` passed: 687 cells added, 0 removed, 3
resized in place, 0 moved, 2,055 nets routed again), and every project
check passed in the same run. `signoff run signoff/mahogany_tgp_eco.toml
--release` on the same database (sign-off run 13) gave SIGNOFF PASS with 30 checks passed, the lock compared and nothing
open. The
ECO'd database equals that of flow run 16, the development run that first
closed the ECO, instance for instance and wire for wire, so the ECO stage
repeats exactly on a new machine. The run record "Release 1.2" in
`runs/runs.rst` gives the stage times and every figure; commits after
f6c9be0 change documents and the script of a trial that `make signoff` does
not read (`eco/unbuffered.*`) only.

Release 1.2 changes the memory BIST compare: each SRAM wrapper compares the
read data with its own test word, taken ahead of the select onto the macro's
write port, instead of the word on the write port. That removes the path
from the functional write data into the BIST fail flags, which held release
1.1's worst setup (+5.7 ps), and lets BIST see two swapped bits or an
inverted bit on the select's BIST leg. The change is made as a functional
ECO on release 1.1's routed database: `rtl/`, `design.json` and the flow
stay as released, `make` rebuilds release 1.1's database and compares it
with flow run 14 (`make check-frozen`), the RTL change is the patch
`eco/bist_compare.patch` that make applies to a copy under `build/eco/`,
and the ECO stage in `eco/` derives the netlist edit from the final netlist
(965 compare inputs moved, 152 test-word functions, 685 cells: 89 gates and
596 buffers), adds its cells in free sites, routes the die, checks, and
repairs by sizing and two hold buffers. Its sign-off configuration is
`signoff/mahogany_tgp_eco.toml`. The signed-off layout implements `rtl/`
plus `eco/bist_compare.patch`. Pins, outline, placement of every release 1.1
cell and the clock tree are those of release 1.1.

Release 1.1 lets an instance sit at any offset of the package's bump array,
in R0 and MY. The hand-off LEF offers every M9 strap as a supply pin, the
grid starts its M9 straps in the west margin, and the drop stays within the
limit at every offset judged (Power grid document, "The drop over the bump
offsets"); release 1.2 was judged again at each rail's worst offset. The
integration notes size the channels between instances from their pins.
Release 1.1 was signed off from commit ca335d3 (flow run 14, sign-off runs 8
and 9).

The RTL was frozen at commit 8a824e0 with a die of 220.158 x 149.040 um
(32,812 um2) and a core of 215.838 x 144.720 um (31,236 um2). Two RTL changes
followed, each with its reason: memory BIST runs over eight data backgrounds
(commits b18bb8a and 5d41e74, from a review), and release 1.2's BIST
compare on the test word (from sign-off run 8's worst path), which is
carried as a patch in `eco/` while `rtl/` stays as released. Every figure
below comes from flow run 17 and its sign-off run 12 unless another run is
named. Every SRAM timing, power and IR figure rests on the typical-only SRAM
views and the stated SRAM powers, and is an estimate.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock 900 MHz at SS, 35 ps setup uncertainty, 5 % OCV | setup slack >= 0 | +15.7 ps (func, SS, `u_packetizer.room_q[12]`); +244.1 ps at TT, +284.0 ps at FF | sign-off run 12 |
| ECO setup goal (release 1.2) | at least 12 ps at SS: release 1.1's worst with the fail flags set aside (+13.281 ps) less 0.9 ps of route noise | +15.7 ps; worst into a BIST fail flag +40.5 ps | goals check, sign-off run 12; `eco-timing` |
| No functional path into the BIST fail flags (release 1.2) | no lane register reaches a flag | none in either mode (1,584 in release 1.1) | `eco-timing`, make signoff of flow run 17 |
| Hold at every corner, 8 ps uncertainty | hold slack >= 0 | +4.7 ps (FF, func and shift) | sign-off run 12 |
| Scan shift and ring clock at 100 MHz | setup slack >= 0 | +829.8 ps (shift, SS, worst over all path groups) | sign-off run 12 |
| Port budgets (500, 445, 610 ps, 4 ns) | from the mean arrival | sdc and constrained checks passed | sign-off run 12 |
| Registers on port paths | within 5 % or 30 ps of the mean | 29.1 ps (23.9 ps in release 1.1) | sign-off run 12 |
| Clock-pin slew at TT | at most 60 ps | 52.5 ps | sign-off run 12 |
| Data-pin slew, capacitance at SS | at most 320 ps | electrical check passed in both modes; worst data-pin slew 317.75 ps | sign-off run 12; timing reports of flow run 17 |
| Size | about 50,000 cells | 52,489 cells after synthesis of the patched copy (48,072 logic cells), 58,523 placed | sign-off run 12 |
| Outline, 3:2 | die at most 32,813 um2 (fixed at RTL freeze) | 220.158 x 149.040 um, 32,812 um2; core 215.838 x 144.720 um (1.49:1) | sign-off run 12 |
| Starting utilization | 56 % | 56.00 % at the RTL freeze (commit 8a824e0), 56.35 % after the BIST change in the frozen outline; 62.4 % final | floorplan check of flow run 17; sign-off run 12 |
| Layout kept by the ECO | ports, pins, outline, placement and clock tree of release 1.1 | `frozen` passed: 687 cells added, 0 removed, 3 resized in place, 0 moved; LEF pins equal release 1.1's (293) | sign-off runs 12 and 13; `eco-lef-compare` |
| Supply pins for any bump offset | a whole strap of its net under every bump square on the die | the LEF offers 35 VDD and 35 VSS M9 straps as pins over the full height, with M9, V9 and Pad open | `eco-check-lef-pins`, make signoff of flow run 17 |
| Signal routing on M1 to M7 | no signal above M7 | M7 15,714 um, M8 and M9 none | sign-off run 12, floorplan check on the final database |
| SLVT share | at most 35 % of cells | 0.00 % (all 58,523 cells LVT) | `check-slvt`, make signoff of flow run 17 |
| Static IR drop at 1.25 times the workload's power | at most 3 % per rail | At the sign-off offset VDD 1.80 % (1.44 % at 65.7 mW), VSS 1.42 %; at each rail's worst offset of release 1.1's sweep VDD 2.53 % at (75, 5) um, VSS 2.56 % at (87.5, 2.5) um, estimate | sign-off run 12 and `check-ir-scaled`; `eco-ir-offsets` of flow run 17 (Power grid document) |
| Throughput, lowest lane | 0.5 symbols per cycle | 0.5026 (whole tiles with loads and flush: 0.4621) | workload run, sign-off run 12 |
| Coverage | 90 % of lines and branches | 99.6 % and 98.7 % | sign-off run 12 |
| Mutants caught | 26 of 30 and 14 of 20 in control | 30 of 30 and 19 of 20. The command's own proof settled mutant 7 as equivalent within its time limit in this run; where that proof runs out of time it counts as a survivor and the figure reads 29 of 30, as in an earlier clean run. `make formal-mutants` proves mutant 7 and the control survivor 104 | sign-off run 12 |
| DRC and LVS | no class of error beyond a stock block's | DRC 0 (43,340 markers of stock rules), LVS passed | sign-off run 12 |
| Memory BIST on the final netlist | passes, and fails with the faulty macro's flag | passes with good macros; each of 12 fault cases (stuck-at, coupling and address faults between words, bridges and coupling inside a word) fails with its macro's flag alone | `eco-check-bist-fault-netlist`, make signoff of flow run 17 |
| BIST leg faults (release 1.2) | a swapped, inverted or stuck bit on the select's BIST leg fails BIST | all 5 cases fail with their macro's flag in the patched RTL; in release 1.1's wrappers the 4 swaps and inversions pass | `eco-check-bist-fault`, `eco-check-bist-leg-old`, make signoff of flow run 17 |
| Scan shift through every chain | every chain shifts | 8 chains of 963, 964, 964, 964, 964, 964, 964 (clk) and 280 (ring_clk) flip-flops shifted | `check-scan`, make signoff of flow run 17 |
| Four-state run after reset | no control output unknown | patched RTL and final netlist passed | `eco-check-xprop`, make signoff of flow run 17 |
| Power at the workload | (stated for the grid) | 65.7 mW, of which 47.3 mW in the SRAMs (estimate) | sign-off run 12 |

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
development runs, and 13 minutes 28 seconds on a clean clone of bcc876e
(release 1.2's documents, with the trial 1 script) with nothing beside it;
all passed. Later commits change documents only.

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
| `make picture` | `doc/layout.png` from release 1.1's final database; `PICTURE_ODB=build/eco/final.odb PICTURE_PNG=doc/layout_eco.png` draws release 1.2's |
| `eco/unbuffered.sh START_ODB EDIT_PLAN OUT_DIR [THREADS]` | Trial 1 of the release 1.2 ECO (the edit without its buffers) on the global route's estimated parasitics, with its excerpt; not part of `make signoff` |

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

- Sign-off run 12, inside flow run 17's `make signoff`, compared no lock,
  because its clone stood where the command finds no locked limits;
  sign-off run 13 (`--release`, same database, same commit) compared it and
  passed.

- The release 1.2 ECO routes every net again, as release 1.1's ECO did
  (34 minutes of flow run 17's run, and 26 more for the repair's route).
  The first route moved `room_q[12]`, which the ECO does not touch, by
  -2.06 ps, more than the 0.9 ps of route noise that the 12 ps goal allows
  for, and took two data-pin slews over the limit; the repair restored both.
  A route of the changed nets alone was not tried for release 1.2 (release
  1.1's left -35.9 ps where the whole-die route gave +5.9 ps, run record
  "Release 1.1").
- The release 1.2 edit gives every test-word root a BUFx6f whatever its
  load; one drove 39.7 fF across the die and needed the repair. The edit
  does not size the roots from their load and length, so another start may
  need more repair.
- The ECO stage has been seen to repeat exactly on a new machine (flow runs
  16 and 17), but has run from one start only; its repair, which times
  setup on the extraction from before it, has closed one set of misses.
- The 596 buffers of the edit rest on trial 1, whose routed logs were lost.
  Flow run 18 reproduces it on the global route's estimated parasitics only:
  -317.45 ps at a fail flag, 998 slew and 22 capacitance violations, a
  longest test-word net of 535.8 um (run record "Release 1.2").
- The leg faults of release 1.2 cannot be planted in a netlist, so the final
  netlist's BIST check runs the 13 memory faults only.
- The wire length rose by 23 % with the BIST change (527,602 um against
  428,923 um in flow run 11), already at global routing. A trial that
  compared the read data with the BIST's test word did not lower it, and the
  cause was not found. The release 1.2 ECO adds 8.5 % more (572,388 um),
  for the test-word buffers' nets that run from the BIST registers across
  the die.
- The worst data-pin slew at SS is 317.75 ps against the limit of 320 ps
  (flow run 17's timing reports; 318.4 ps in release 1.1), so the margin
  there is small.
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
- The Liberty views carry no OCV derates, and `write_timing_model` writes the
  same models with the derates in force. The integrator must add what flat
  timing with the constraints' OCV adds: in release 1.2 (flow run 17) 27.6
  ps of setup at `sym_data[94]` and 23.6 ps of clock-to-output at
  `axis_tdata[1]` at SS, 17.9 and 13.5 ps at FF; over all port groups of
  release 1.1, 8 to 29 ps more setup and 7 to 22 ps more hold than the views
  state (Integration notes, "Timing at the ports").
- The per-level split of the static drop was not measured; sign-off gives
  pin voltages only.
- Release 1.1's ECO, which the rebuild of the frozen design repeats, swaps
  pins in its repair, which it times on the extraction from before the
  swap. The check step after the route judges the real figure, and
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
