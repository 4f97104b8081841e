# Taaffeite-MORPH

Taaffeite-MORPH is a four-stage grayscale morphology engine for 256-pixel-wide image stripes of
8-bit luma, implemented hierarchically in ASAP7 for 1.125 GHz. A stripe enters on an AXI4-Stream
slave at 4 pixels a cycle, passes four identical stage partitions (erosion, dilation or bypass
with a flat structuring element of up to three centred chords, each up to 63 x 31), and returns to
the top-hat partition, which forms the result, the white or black top-hat and a threshold mask.
A configuration ring on its own clock sets every partition and commits a new set at one stripe
boundary for the whole engine.

![routed top-hat partition](runs/morph_tophat_routed.png)

The design is not signed off. The top-hat partition is routed to GDS and has had a whole
`signoff run` after its rebuild (24 checks pass; slack, clocks and electrical open). The stage
was rebuilt with its scan chains stitched by clock leaf and was in detailed routing at this
commit (3 violations left since pass 27, at one bank corner); the top was routed with no
violation on the stage's views from its tree database, and waits for the stage's GDS, so
neither has a sign-off run yet.

## Targets and results

Figures come from the rebuilt top-hat partition's routed database and `signoff run` (flow at
b352e59, recorded in `runs/2026-12-25-scan-by-leaf.rst`), and from the estimates named in each
row. Routed figures are sign-off's (`signoff run`, extracted parasitics); the others are the
flow's own timer and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.125 GHz (888 ps) | top-hat routed -15.2 ps (7 endpoints, ret_valid); stage after the tree -0.7 ps; top at global route on the stage's tree views -87.7 ps (stage 3 into the cluster) | `runs/2026-12-25-scan-by-leaf.rst` |
| hold | met at every corner | top-hat routed -38.5 ps at FF on 91 stream-input endpoints; stage after the tree -37.6 ps (39 link inputs); top +10.3 ps at global route | `runs/2026-12-25-scan-by-leaf.rst` |
| throughput | 4 pixels a cycle, 64 cycles a row | 64.00 cycles a row | bench `+test=workload` |
| ring clock, modes | 250 MHz asynchronous; func and shift (200 MHz) | constrained in both modes at every level; sign-off's `sdc`, `constrained` and `crossings` pass in the top-hat partition | `runs/2026-12-25-signoff.rst` |
| stream and ring port budgets | 400 ps; 1.6 ns | in the SDCs; every port register of the top-hat partition within 44.4 ps of the mean clock arrival (sign-off `clocks` port skew passes) | `runs/2026-12-25-scan-by-leaf.rst` |
| H-tree tap spread | 30 ps | 17.5 ps at SS, 9.0 ps at FF (the flow's estimate, stage tree views) | `runs/runs.rst` |
| insertion, skew | 595 ps; 100 ps over both levels | root to tap 300 to 346 ps at SS; inside the stage 331 to 405 ps at SS after the tree, so insertion misses | `runs/2026-12-25-partition-routing.rst` |
| hold buffers | under 10% of cell area | top-hat 1.50% routed; stage 1.39% after the tree (8.33% before the chains were stitched by clock leaf) | `make own-cell-mix-LEVEL`, `runs/2026-12-25-scan-by-leaf.rst` |
| SLVT cells | at most 28% a level | top-hat 11.63% routed | `make own-cell-mix-LEVEL` |
| utilisation | 53% in both partitions | stage 53.5% placed; top-hat 48.7% placed, 49.6% routed (widened for routing) | `runs/2026-12-25-tophat-channels.rst` |
| top channels | at most 10 um | 9.984 um between partitions; 47.4 um free above the top-hat | `doc/spec.rst` |
| routing layers | partitions M1-M5, top to M7, M8/M9 power | top-hat routed clean on M2-M5 (sign-off `routing`, `lvs`, `drc` pass) | `runs/2026-12-25-signoff.rst` |
| static IR drop | 3% per rail (1% partitions, 2% top) | top-hat passes sign-off's `ir` | `runs/2026-12-25-signoff.rst` |
| size | about 124,000 cells, 72 SRAMs | 260,600 cells at first synthesis, 60 SRAMs (`CHORDS = 3`) | `runs/2026-12-25-first-synthesis.rst` |

## What is closed and open

Closed:
- specification, interface and review tables in `doc/`
- bit-exact model (`model/`), generated test cases (`tests/cases/`) and the self-checking
  top-level bench (`tb/morph_tb.sv`), eight runs, all passing under the sign-off command's
  `bench` check at every level; coverage (99.8% of lines and branches) in CI
- full RTL (`rtl/`), with `CHORDS = 3` chosen from the first synthesis, and the second reset
  distribution stage at every receiver
- constraints by level and mode (`constraints/`), sign-off configurations (`signoff/`)
- the flow from RTL to GDS for every level (`flow/`): scan stitched by location and again by
  clock leaf after the tree, the project's clock-tree hooks, the top's scripted H-tree and
  register cluster, routing, a Vt-swap ECO on the routed database (`make eco-LEVEL`), the final
  stage and the partitions' LEF and Liberty (slow, typical, fast, one corner a session)
- the project's own sign-off scripts (`checks/`, `checks/sim/`), each seen failing on a spoilt
  input, run by `make signoff` after the sign-off command
- the top-hat partition rebuilt from the current RTL, routed to GDS with no router violation and
  a whole `signoff run` (24 checks pass, `gatesim` 16 of 16 among them), and the project's own
  checks on it: hold buffers 1.50%, SLVT 11.63%, utilisation 49.6%, scan shift through both
  chains, no control output unknown after reset

Open:
- the stage and the top have no GDS and no sign-off run at this commit, so flat timing across
  both levels and the H-tree tap, insertion and skew checks have not run on routed results
- the top-hat partition's setup (-15.2 ps at SS, 7 endpoints), hold (-38.5 ps at FF on 91
  stream inputs), clock slew (108.7 ps against 60 ps at TT on 1 pin) and signal slew (0.43 ns
  against 0.32 ns on 20 pins), each in `signoff/pending`. The stream inputs' D pins also end
  setup paths from inside, so repair_timing leaves them; one HB4xp67 behind a port buffer
  gives +36 ps of hold for 112 ps of setup, about what the budgets leave
- insertion over both levels will exceed 595 ps: root to tap is 300 to 346 ps at SS and the
  stage's registers about 300 to 400 ps inside
- the top-hat partition's utilisation is 49.6% against 53%, and the area above it (47.4 um) misses
  the 10 um channel target
- the engine is about twice the planned cell count even at the smallest accepted `CHORDS`
- mutant survivors at the top level (26 of 30 and 16 of 20), listed in the run records
- no target writes the top's own LEF and Liberty
- RTL freeze is not declared: the stage and the top have not been through sign-off

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` and `--only coverage` at every level, mutants, the
flow of `morph_stage` through global placement with its placed-database and floorplan checks,
and `signoff run --early` at every level, and ends with `N passed, N failed`.

`make signoff` builds every level from a clean checkout to GDS (route, ECO, finish, the
partitions' views, then the top), runs `signoff run` on each level, the project's own checks
(`make own-checks`) and the gate-level scan and reset simulations (`make scan-shift reset-xprop`).
It takes several hours; the stage's detailed routing alone took about two hours on 8 threads.

Other targets: `make synth-LEVEL`, `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`,
`make eco-LEVEL`, `make finish-LEVEL`, `make repair-LEVEL`, `make abstract-LEVEL`,
`make check-floorplan-LEVEL`, `make layout-LEVEL`. The model's cases are
regenerated with `python3 model/make_cases.py`, its unit tests run with
`python3 model/test_morph_model.py`, and `python3 model/bank_schedule.py` checks the bank
schedule.

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, OpenSTA (`sta`), Yosys, Verilator,
Icarus Verilog (for `make reset-xprop`), Python 3, bc, and
ImageMagick for the layout pictures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the engine's Verilog, one module per file |
| `tb/` | the top-level bench, the scan and reset testbenches, and the simulation models of the SRAM macros and the clock gate |
| `model/` | reference model, case generator and bank schedule checker |
| `tests/cases/` | generated bench inputs and expected outputs |
| `constraints/` | SDC by level and mode, and the placed-database check |
| `checks/` | the project's own sign-off scripts and gate-level simulations |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
