# Mahogany-TGP

Mahogany-TGP is the AV1 entropy coder and tile-group packetizer of the real-time
encoder core. Three coder lanes take symbol streams from mode decision, code each
lane's tiles with the AV1 multi-symbol range coder and its count-based adaptation,
hold every tile to a byte budget by rolling superblocks back and asking mode
decision to resend them, and the packetizer sends the finished tiles as
tile-group OBUs within the network MTU on a 64-bit AXI4-Stream port. Settings and
status sit on the chip's register ring, and a memory BIST tests the nine SRAM
macros. The block (`mahogany_tgp`) is one flat level in ASAP7, and the chip
places it four times.

This tree holds release 1.6, signed off for both grades at tag
`release-1.6`. It mends one RTL defect of release 1.5, a BIST start
accepted over the table loads that a lane had taken for its next tile once
the packetizer popped the tile before, and lays the result out again from
synthesis for both grades, in release 1.2's outline with its ports, pins,
pin order and supply pins (run record "Release 1.6"). Its clean run, flow
run 28, is `make signoff SIGNOFF_RECORD=--record` from a fresh clone of
commit 661784c and `make signoff-1g SIGNOFF_RECORD=--record` in the same
clone at commit a06f10a, which changes only the grade swap's failure rule.
Sign-off run 25 (900 MHz) and sign-off run 26 (the 1.0 GHz grade, 696 cells
swapped to SLVT) gave SIGNOFF PASS, as did the `--release` runs 27 and 28 on
the same databases.

The earlier releases are built by their own commits: release 1.5 (the
repaired RTL of three defects in a new layout, both grades) at tag
`release-1.5` (commit ffa98fb), signed off by flow run 27 with sign-off runs
21 to 24, release 1.2 (900 MHz,
all cells LVT) at tag `release-1.2` (commit 208dee3), signed off by flow run
17 with sign-off runs 12 and 13, and release 1.3 (the 1.0 GHz grade, release
1.2 with 500 cells swapped to SLVT in place) at tag `release-1.3` (commit
9821aa4), signed off by flow run 20 with sign-off runs 16 and 17. Release
1.2's ECO scripts and patch in `eco/` (all but `eco/timing.tcl`), its
configuration `signoff/mahogany_tgp_eco.toml`, the digests in
`runs/frozen/` and `scripts/db_digest.py` stay in the tree for those
commits, outside the build and CI.

![Layout of release 1.6 at 900 MHz](doc/layout_1_6.png)

The picture shows release 1.6's 900 MHz final database from flow run 28: the
nine SRAM macros in dark grey, the placed cells in light grey with the
flip-flops of lanes 0, 1 and 2 in blue, orange and green, the packetizer's in
red, the ring, settings and BIST registers in violet and the clock tree in
yellow, under the M9 supply straps (VDD red, VSS blue). `make picture
PICTURE_ODB=build/flow/final.odb PICTURE_PNG=doc/layout_1_6.png` draws it.
`doc/layout_1g.png` is release 1.3's, from flow run 19.

## Targets and results

Every SRAM timing, power and drop figure rests on the typical-only SRAM views
and the stated SRAM powers, and is an estimate. The figures are release
1.6's, from flow run 28: sign-off run 25 for 900 MHz and sign-off run 26 for the
grade, and the project checks of the same run, unless another source is
named. Earlier releases keep the figures of their own README at their
tags. `make signoff` and `make signoff-1g` run every check named here.

| Target | Limit | Release 1.6, 900 MHz | Release 1.6, 1.0 GHz grade | From |
|---|---|---|---|---|
| `clk` in `func` at SS, 35 ps setup uncertainty, 5 % OCV | setup slack >= 0 | +1.0 ps at 1.111 ns (TT +216.1, FF +293.6) | +1.7 ps at 1.000 ns (TT +144.6, FF +182.6) | sign-off runs 25, 26 |
| Hold at every corner, 8 ps uncertainty | hold slack >= 0 | +5.0 ps (FF) | +5.0 ps (FF) | sign-off runs 25, 26 |
| Scan shift and ring clock at 100 MHz | setup slack >= 0 | +916.8 ps | +805.8 ps (crossings bound to 1.000 ns) | sign-off runs 25, 26 |
| Port budgets (500, 445, 610 ps, 4 ns from the mean arrival) | sdc and constrained checks | passed | passed | sign-off runs 25, 26 |
| Registers on port paths | within 5 % or 30 ps of the mean | 28.1 ps at SS | 28.1 ps at SS | sign-off runs 25, 26 |
| Clock-pin slew at TT | at most 60 ps | 42.6 ps at `g_lane[1].u_lane.u_byte_output.word_q[46]`, 0 of 7,169 pins over | 42.6 ps at the same pin as 900 MHz, 0 pins over | sign-off runs 25, 26 |
| Data-pin slew and capacitance | at most 320 ps, and the Liberty limits | passed: slew worst 310.7 ps at SS (`g_lane[2].u_lane.u_symbol_input.entry[60]`); load worst 20.96 fF at FF (`_62173_/Y`, limit 23.04 fF) | passed: slew worst 310.7 ps at SS; load worst 20.96 fF at FF (`_62173_/Y`) | sign-off runs 25, 26 |
| SLVT share | at most 35 % of cells | 0.00 % | 1.18 % (696 of 58,776) | `check-slvt` in flow run 28 |
| Layout kept | outline, pins, pin order, supply pins | against release 1.2's floorplan and grid: 0 changes to ports, pins, pin order and outline | against the 900 MHz database: `frozen` passed, 16 of 16 items | `frozen`, `grade-lef-compare` |
| Static drop at 1.25 times the power, sign-off offset | at most 3 % per rail | VDD 1.65 %, VSS 1.36 % | VDD 1.77 %, VSS 1.49 % at the locked SRAM powers; VDD 1.83 %, VSS 1.51 % at the 1.0 GHz SRAM powers | `check-ir-scaled`; `grade-ir` |
| Static drop at 1.25 times, other offsets | at most 3 % per rail | VDD 2.22 % at (75, 5) um, VSS 2.37 % at (87.5, 2.5) um, the worst offset of each rail in release 1.1's study | all seven pass: VSS 2.62 % at (87.5, 2.5) and (90, 2.5) um, VDD 2.45 % at (75, 5) and (72.5, 5) um, at the 1.0 GHz SRAM powers | `flow-ir-worst`; `grade-ir-offsets` (`runs/ir_offsets_worst/`, `runs/ir_offsets_1g/`) |
| Power at the workload | (stated for the grid) | 65.6 mW | 69.9 mW at the locked SRAM powers | sign-off runs 25, 26 |
| Throughput, lowest lane | 0.5 symbols per cycle | 0.5026 | 0.5026 | workload run |
| Size | about 50,000 cells | 52,576 after synthesis, 58,776 placed | the same | sign-off runs 25, 26 |
| Outline | die at most 32,813 um2 | 220.158 x 149.040 um, 32,812 um2 | the same | sign-off runs 25, 26 |
| Signal routing | M1 to M7 only | M7 5,338 um, none above | the same wires | sign-off runs 25, 26 |
| Coverage | 90 % of lines and branches | 99.6 %, 98.7 % | 99.6 %, 98.7 % | sign-off runs 25, 26 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (both survivors are proved equivalent by `make formal-mutants`) | 29 of 30, 19 of 20 | sign-off runs 25, 26 |
| DRC and LVS | no class beyond a stock block's | DRC 0, LVS passed | DRC 0, LVS passed | sign-off runs 25, 26 |
| Memory BIST on the final netlist | passes, fails with the faulty macro's flag | 13 cases passed | 13 cases passed | `check-bist-fault-netlist`; `grade-checks` |
| Scan shift through every chain | every chain shifts | 8 chains (983 to 984 flops, and 280 on `ring_clk`) | 8 chains (983 to 984 flops, and 280 on `ring_clk`) | `check-scan` in flow run 28 |
| Four-state run after reset | no control output unknown | RTL and netlist passed | netlist passed | `check-xprop`, `check-xprop-netlist`; `grade-checks` |
| Timing views with the block's OCV | within 1 ps optimistic, 5 ps pessimistic | not built on release 1.6 | not built on release 1.6 | release 1.4's `views-check` |

## Using the repository

The test command, which CI runs from `.ci/run` on a clean clone, is:

    make ci

It runs the reference model's self-test, the sign-off command on the RTL and
bench, the mutant proofs, the flow through global placement with
`signoff run --early` on the placed database for both grades' constraints,
the bad inputs of the project's checks, the four-state and BIST-fault
simulations on the RTL with the BIST-leg faults. It runs no layout. It took 17 minutes 2 seconds on a clean clone of 661784c with an empty home folder, beside a layout run, and passed.

| Command | What it does |
|---|---|
| `make ci` | The CI checks above |
| `make signoff` | The 900 MHz grade: the layout from synthesis to GDS, its views, release 1.2's floorplan and grid rebuilt from commit 208dee3 as the start of the `[frozen]` check, `signoff/mahogany_tgp.toml`'s whole sign-off and every project check. `SIGNOFF_RECORD=--record` renews its rows of `runs/signoff.csv` |
| `make signoff-1g` | The 1.0 GHz grade: the 900 MHz layout as `make signoff` builds it, the SLVT swap, GDS and views in `build/grade_1g/`, `signoff/mahogany_tgp_1g.toml`'s whole sign-off, and every project check on the grade, including the drop from `signoff/mahogany_tgp_1g_ir.toml` at eight offsets. It can run beside `make signoff` once the 900 MHz views are built |
| `make all` | The hand-off views of both grades (GDS, LEF, netlist, SPEF per corner, SDC per mode, and the Liberty views with the block's OCV per mode and corner in `views/ocv/`) in `build/flow/views/` and `build/grade_1g/views/`, with the LEF checks, timing reports of both modes at SS, TT and FF, timing tables, the views' check against flat timing, the chip-level trial and the loop table |
| `make grade-measure` | The 900 MHz database timed at 1.000 ns, into `runs/timing/grade_1g_measure.txt` |
| `make checks`, `make project-checks`, `make grade-project-checks` | The project checks of the 900 MHz database and of the grade |
| `make ir-offsets` | The whole bump-offset study on the 900 MHz database |
| `make formal-mutants`, `make model`, `make picture` | The mutant proofs, the Murphi models, and the README picture |

`build/` holds every product and is never committed; point it at a cache
folder (`ln -s /var/cache/NAME build`) if you like. Every stage is redone
when the content of its inputs changes, not their dates.

## Tools

- `signoff`, the sign-off command. It is the project's sign-off: only its
  SIGNOFF PASS signs a grade off.
- Yosys with `read_slang`, sby with ABC, OpenROAD and its OpenSTA (`sta`), Verilator, Icarus Verilog
  and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`. ImageMagick's `convert` for the pictures. Git, for the
  rebuild of release 1.2's floorplan.
- Python 3 (standard library only). Rumur for `make model` only.

## Documents

- `doc/specification.rst`: the specification, with the clocking and power of
  both grades.
- `doc/interface.rst`: ports, words, registers and ring frames.
- `doc/integration.rst`: notes for chip integration, with what each release
  changes and the timing at the ports.
- `doc/power_grid.rst`: the grid, power by group and the drop results.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/protocol_models.rst`: the Murphi models and their findings.
- `runs/runs.rst`: every flow and sign-off run, and the run records of each
  release (`runs/08_release_1_1.rst` to `runs/13_release_1_6.rst`), with
  report excerpts in `runs/signoff/` and `runs/timing/`.

## Open items

Nothing stands in `signoff/pending`. Known weaknesses and checks not done:

- The ECO stage judges the clock pins' slew at the slow corner, against
  63 ps as a stand-in for sign-off's 60 ps at TT (flow run 25's ratio of
  0.946), and buffers drivers within 5 % of their capacitance limit; the
  clock pin it moves goes to the nearest buffer of the level below, which
  suits a register left on an upper level of the tree and nothing else.
- Release 1.4's timing views with the block's OCV (`make all`: the views,
  their check, the chip-level trial and the loop table) were developed on
  release 1.2's and 1.3's databases and have not been built on release
  1.5's or 1.6's. On those databases the chip-level trial failed, because
  the `clk` pin's capacitance in the views is the whole port net lumped.
  `make all` has not run on release 1.6.
- Setup is met by +1.0 ps at 900 MHz and by +1.7 ps for the grade,
  both on BIST write data into a macro. The ECO stage stops at its first
  round that meets timing, so it keeps no margin, and the grade's swap
  aims at 10 ps but stops when the worst path has no LVT logic cell left
  (run record "Release 1.6").
- The bench builds three lanes, so the four-lane order of the BIST case
  (`TILE_LAYOUT` = 3) was not simulated.
- The grade's part of flow run 28 ran in the clone of 661784c brought
  forward to a06f10a, after its swap had failed on the 10 ps goal; the
  900 MHz part was not repeated, since none of its inputs changed.
- The sign-off `rtl` check's comparison of the RTL with the netlist rests
  for 85 of 22,933 compare points on 20,000 random cycles, not on a proof.
- The clock, scan and port figures of the integration notes that name flow
  runs 13, 14 or 21 were measured on earlier layouts.
- The sign-off runs inside the clean run renewed `runs/signoff.csv`
  (`--record`), so their own `record` check was not applicable; the
  `--release` runs compared the new rows.
- The two mutants that survive, the packetizer's `group_close` match held
  at 1 in `frame_end_q` (control draw) and a tile buffer wrapper's low
  stripe bound `bist_background >= 3'd1` with bit 0 of its constant
  inverted (whole draw), are the two that `make formal-mutants` proves
  change no output.
- The Python reference model stops on a data word without a header after a
  tile's first symbol, which the Interface counts as a protocol error, so
  the rollback case's second half runs on the bench's model alone.
- The grade's swap times on the 900 MHz views' extraction and is greedy.
- The drop of the 900 MHz grade was judged at the sign-off offset and the
  worst offset of each rail in release 1.1's study, and the grade's at the
  sign-off offset and seven others; the rest rest on release 1.1's study.
- The BIST-leg faults cannot be planted in a netlist, and memory BIST has no
  pause element for retention faults. A tile buffer's fail flag is reached
  by `make check-bist-fault` but by no bench run. The netlist four-state run
  starts unreset registers at random values and has not been seen to fail
  on a bad netlist.
- The two mutant proofs start from zeros and cover the RTL as Yosys reads
  it. The floorplan check's routing-layer test has no bad input.
- The per-level split of the drop was not measured. The channel widths
  between instances are derived from pins, not routed. The Murphi models
  leave out the coder arithmetic, resets, BIST and frame settings.
