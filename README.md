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

The block comes in two grades with the same function, outline, pins and LEF
abstract, so either drops into the same site:

- **Release 1.2**, 900 MHz, all cells LVT. Signed off by flow run 17 (one
  `make signoff` from a fresh clone of commit f6c9be0) with sign-off runs 12
  and 13, both SIGNOFF PASS. Tag `release-1.2`.
- **Release 1.3, the 1.0 GHz grade**: release 1.2's routed database with 500
  cells swapped to SLVT in place, no cell moved or added and no wire changed
  (run record "Release 1.3"). Signed off by flow run 20 (one
  `make signoff-1g` from a fresh clone of commit a16f3e8, with `build`
  linked to an empty folder, 3 h 42 min at eight threads) with sign-off runs
  16 and 17, both SIGNOFF PASS with `frozen` passed. Tag `release-1.3`.
  Flow run 19, the development run at b30d3a4, gave the same figures.

![Layout of the 1.0 GHz grade](doc/layout_1g.png)

The picture shows the grade's final database (flow run 19): the nine SRAM
macros in dark grey, the placed cells in light grey with the flip-flops of
lanes 0, 1 and 2 in blue, orange and green, the packetizer's in red, the
ring, settings and BIST registers in violet, the clock tree in yellow, the
cells that release 1.2's ECO added in magenta and the grade's SLVT cells
marked in cyan, under the M9 supply straps (VDD red, VSS blue). `make picture
PICTURE_ODB=build/grade_1g/final.odb PICTURE_PNG=doc/layout_1g.png` draws it.

## Targets and results

Every SRAM timing, power and drop figure rests on the typical-only SRAM views
and the stated SRAM powers, and is an estimate. Release 1.2's figures come
from flow run 17 at commit f6c9be0 and its sign-off run 12; the grade's from
flow run 20 at commit a16f3e8 and its sign-off run 16 unless another run is
named. `make signoff` and `make signoff-1g` run every check named here.

| Target | Limit | Release 1.2, 900 MHz | 1.0 GHz grade | From |
|---|---|---|---|---|
| `clk` in `func` at SS, 35 ps setup uncertainty, 5 % OCV | setup slack >= 0 | +15.7 ps at 1.111 ns (TT +244.1, FF +284.0) | +20.0 ps at 1.000 ns (TT +133.1, FF +173.0) | sign-off runs 12, 16 |
| Hold at every corner, 8 ps uncertainty | hold slack >= 0 | +4.7 ps (FF) | +4.7 ps (FF) | sign-off runs 12, 16 |
| Scan shift and ring clock at 100 MHz | setup slack >= 0 | +829.8 ps | +718.8 ps (crossings bound to 1.000 ns) | sign-off runs 12, 16 |
| Port budgets (500, 445, 610 ps, 4 ns from the mean arrival) | sdc and constrained checks | passed | passed | sign-off runs 12, 16 |
| Registers on port paths | within 5 % or 30 ps of the mean | 29.1 ps | 29.1 ps | sign-off runs 12, 16 |
| Clock-pin slew at TT | at most 60 ps | 52.5 ps | 52.5 ps | sign-off runs 12, 16 |
| Data-pin slew and capacitance at SS | at most 320 ps | passed, worst 317.75 ps | passed, worst 317.75 ps | sign-off runs 12, 16; timing reports of flow runs 17, 20 |
| SLVT share | at most 35 % of cells | 0.00 % | 0.85 % (500 of 58,523) | `check-slvt` in flow runs 17, 20 |
| Layout kept | outline, pins, pin order, supply pins | against release 1.1: 687 cells added, 3 resized, 0 moved | against release 1.2: 0 added, 500 resized, 0 moved, 0 nets routed again, M1 to M9 unchanged; LEF pins equal release 1.2's (293) | `frozen`, `grade-lef-compare` |
| Static drop at 1.25 times the power, sign-off offset | at most 3 % per rail | VDD 1.80 %, VSS 1.42 % | VDD 1.99 %, VSS 1.56 % at 1.0 GHz SRAM powers (1.94 %, 1.53 % at the locked 900 MHz powers) | `check-ir-scaled`; `grade-ir` |
| Static drop at 1.25 times, other offsets | at most 3 % per rail | worst VDD 2.53 % at (75, 5) um, VSS 2.56 % at (87.5, 2.5) um | worst VDD 2.80 % at (75, 5) and (72.5, 5) um, VSS 2.82 % at (87.5, 2.5) and (90, 2.5) um, seven offsets judged | `eco-ir-offsets`; `grade-ir-offsets` (Power grid document) |
| Power at the workload | (stated for the grid) | 65.7 mW | 70.0 mW at the locked SRAM powers | sign-off runs 12, 16 |
| Throughput, lowest lane | 0.5 symbols per cycle | 0.5026 | 0.5026 | workload run |
| Size | about 50,000 cells | 52,489 after synthesis, 58,523 placed | the same | sign-off runs 12, 16 |
| Outline | die at most 32,813 um2 | 220.158 x 149.040 um, 32,812 um2 | the same | sign-off runs 12, 16 |
| Signal routing | M1 to M7 only | M7 15,714 um, none above | the same wires | sign-off runs 12, 16 |
| Coverage | 90 % of lines and branches | 99.6 %, 98.7 % | 99.6 %, 98.7 % | sign-off runs 12, 16 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off runs 12, 16 |
| DRC and LVS | no class beyond a stock block's | DRC 0, LVS passed | DRC 0, LVS passed | sign-off runs 12, 16 |
| Memory BIST on the final netlist | passes, fails with the faulty macro's flag | 13 cases passed | 13 cases passed | `eco-check-bist-fault-netlist`; `grade-checks` |
| Scan shift through every chain | every chain shifts | 8 chains (963 to 964 flops, and 280 on `ring_clk`) | the same | `check-scan` in flow runs 17, 20 |
| Timing views with the block's OCV, both modes, SS/TT/FF, 5 to 80 ps and 0.72 to 46.08 fF | within 1 ps optimistic, 5 ps pessimistic, 1 ps at the comparison's point | passed, worst 0.13 ps optimistic and 0.16 ps pessimistic | passed, worst 0.17 ps optimistic and 0.16 ps pessimistic | `views-check` in flow run 21 (development) |
| Four-state run after reset | no control output unknown | RTL and netlist passed | netlist passed | `eco-check-xprop`; `grade-checks` |

## Using the repository

The test command, which CI runs from `.ci/run` on a clean clone, is:

    make ci

It runs the reference model's self-test, the sign-off command on the RTL and
bench, the mutant proofs, the flow through global placement with
`signoff run --early` on the placed database for both grades' constraints,
the bad inputs of the project's checks, the four-state and BIST-fault
simulations on the RTL, the patched RTL's bench and the BIST-leg faults. It
runs no layout. It took 19 minutes 19 seconds on a clean clone of 88cf91d
with an empty home folder, beside the measuring and checking sessions of
release 1.4, and passed.

| Command | What it does |
|---|---|
| `make ci` | The CI checks above |
| `make signoff` | Release 1.2: release 1.1's frozen design from synthesis to GDS and its comparison with flow run 14, the BIST compare ECO on it and the comparison of its database with release 1.2's digest, the views, the ECO configuration's whole sign-off and every project check. `SIGNOFF_RECORD=--record` renews its rows of `runs/signoff.csv` |
| `make signoff-1g` | The 1.0 GHz grade: release 1.2 as `make signoff` builds it, the SLVT swap, GDS and views in `build/grade_1g/`, both databases compared with their released digests, `signoff/mahogany_tgp_1g.toml`'s whole sign-off, and every project check on the grade, including the drop from `signoff/mahogany_tgp_1g_ir.toml` at eight offsets |
| `make all` | The hand-off views of both grades (GDS, LEF, netlist, SPEF per corner, SDC per mode, and the Liberty views with the block's OCV per mode and corner in `views/ocv/`) in `build/eco/views/` and `build/grade_1g/views/`, with the LEF checks, timing reports of both modes at SS, TT and FF, timing tables, the views' check against flat timing, the chip-level trial and the loop table |
| `make grade-measure` | Release 1.2's database timed at 1.000 ns, into `runs/timing/grade_1g_measure.txt` |
| `make checks`, `make eco-project-checks`, `make grade-project-checks` | The project checks of release 1.1, release 1.2 and the grade |
| `make ir-offsets` | The whole bump-offset study on release 1.1's database |
| `make formal-mutants`, `make model`, `make picture` | The mutant proofs, the Murphi models, and the README picture |

`build/` holds every product and is never committed; point it at a cache
folder (`ln -s /var/cache/NAME build`) if you like. Every stage is redone
when the content of its inputs changes, not their dates.

## Tools

- `signoff`, the sign-off command. It is the project's sign-off: only its
  SIGNOFF PASS signs a grade off.
- Yosys with `read_slang`, sby with ABC, OpenROAD and its OpenSTA (`sta`), Verilator, Icarus Verilog
  and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`. ImageMagick's `convert` for the pictures.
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
  release (`runs/08_release_1_1.rst`, `runs/09_release_1_2.rst`,
  `runs/10_release_1_3.rst`, `runs/11_release_1_4.rst`), with report excerpts in `runs/signoff/` and
  `runs/timing/`.

## Open items

Nothing stands in `signoff/pending`. Known weaknesses and checks not done:

- Release 1.4's timing views are developed but not released: the clean run
  (`make signoff-1g` then `make all` from a fresh clone), the `--release`
  runs and the tag are still to come, and the figures of the views come
  from the development build (flow run 21). The chip-level trial fails
  there: the `clk` pin's capacitance in the views is the whole port net
  lumped, so a chip clock buffer is up to 3.4 ps slower into it than into
  the routed net, which makes every `clk` port group 1.7 to 4.9 ps
  optimistic at the chip (`views-trial`). The views' own check, which sets
  the pins' transitions directly without a chip driver, passes.
- The grade's swap times on release 1.2's views' extraction and is greedy:
  118 of its 500 cells lie on paths that met 1.000 ns before it.
- The grade's drop was judged at the sign-off offset and seven others; the
  rest rest on release 1.1's study. Its worst, 2.82 % on VSS, leaves
  0.18 % to the limit.
- Release 1.2's ECO routes every net again; a route of the changed nets
  alone was not tried. Its test-word roots are sized without regard to load,
  and the stage has run from one start only. Trial 1's routed logs were lost
  and flow run 18 reproduces it on estimates only.
- The BIST-leg faults cannot be planted in a netlist, and memory BIST has no
  pause element for retention faults.
- The wire length rose 23 % with the BIST background change, for a cause not
  found. The worst data-pin slew at SS is 317.75 ps against 320 ps.
- A tile buffer's fail flag is reached by `make check-bist-fault` but by no
  bench run. The netlist four-state run starts unreset registers at random
  values and has not been seen to fail on a bad netlist.
- Sign-off run 12, inside release 1.2's clean run, compared no lock,
  because its clone stood where the command finds none; sign-off run 13 on
  the same database compared it and passed.
- Release 1.1's ECO, which the rebuild repeats, swaps pins timed on the
  extraction from before the swap; a second repair round on a routed result
  once stopped with congestion (GRT-0116), so a miss there may fail the
  stage.
- The whole offset sweep ran on flow run 13's database with the west straps
  copied in (ten rows rerun on flow run 14 agreed within 0.0002 %), and a
  bump counts only when its whole square lies on the die, which is stricter
  than the integration rule.
- The two mutant proofs start from zeros and cover the RTL as Yosys reads
  it. The floorplan check's routing-layer test has no bad input.
- The per-level split of the drop was not measured. The channel widths
  between instances are derived from pins, not routed. The Murphi models
  leave out the coder arithmetic, resets, BIST and frame settings.
