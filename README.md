# Taaffeite-MORPH

Taaffeite-MORPH is a four-stage grayscale morphology engine for 256-pixel-wide image stripes of
8-bit luma, implemented hierarchically in ASAP7 for 1.125 GHz. A stripe enters on an AXI4-Stream
slave at 4 pixels a cycle, passes four identical stage partitions (erosion, dilation or bypass
with a flat structuring element of up to three centred chords, each up to 63 x 31), and returns to
the top-hat partition, which forms the result, the white or black top-hat and a threshold mask.
A configuration ring on its own clock sets every partition and commits a new set at one stripe
boundary for the whole engine.

![placed top level](runs/morph_top_placed.png)

The design is not signed off. Every level is placed at full size; nothing is routed yet.

## Targets and results

Figures come from the flow and bench at commit 3b2b02e (RTL of b527f7c) unless a row says
otherwise. Slack is at SS with ideal clocks after placement and setup repair, so it is an
estimate and not a sign-off figure.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.125 GHz (888 ps) | stage +0.9 ps, top-hat +12.3 ps placed; top trial -1,072.6 ps | `runs/2026-12-25-partition-placement.rst`, `runs/2026-12-25-top-trial.rst` |
| throughput | 4 pixels a cycle, 64 cycles a row | 64.00 cycles a row | bench `+test=workload` |
| ring clock, modes | 250 MHz asynchronous; func and shift (200 MHz) | constrained in both modes at every level; early sign-off passes | `make ci` |
| stream and ring port budgets | 400 ps; 1.6 ns | in the top's SDC; not timed on a built tree | -- |
| H-tree tap spread, insertion, skew | 30 ps; 595 ps; 100 ps | H-tree not built; inside the stage 382 ps mean insertion and 104 ps skew at SS | `runs/2026-12-25-stage-tree-hooks.rst` |
| hold buffers | under 10% of cell area | stage 8.95%, top-hat 2.76% after their own trees, hold still missed at FF (not routed) | `runs/2026-12-25-stage-tree-hooks.rst` |
| SLVT cells | at most 28% a level | stage 6.2%, top-hat 5.5%, top 9.1% (placed) | partition placement |
| utilisation | 53% in both partitions | stage 53.5%, top-hat 53.6% | `make check-floorplan-LEVEL` |
| top channels | at most 10 um | 9.984 um between partitions; 47.4 um free above the top-hat | floorplan in `doc/spec.rst` |
| routing layers | partitions M1-M5, top to M7, M8/M9 power | set in the flow; not routed | -- |
| static IR drop | 3% per rail (1% partitions, 2% top) | not measured | -- |
| size | about 124,000 cells, 72 SRAMs | 260,600 cells at first synthesis, 60 SRAMs (`CHORDS = 3`) | `runs/2026-12-25-first-synthesis.rst` |

## What is closed and open

Closed:
- specification, interface and review tables in `doc/`
- bit-exact model (`model/`), generated test cases (`tests/cases/`) and the self-checking
  top-level bench (`tb/morph_tb.sv`), eight runs, all passing under the sign-off command's
  `bench` check at every level
- full RTL (`rtl/`), with `CHORDS = 3` chosen from the first synthesis
- constraints by level and mode (`constraints/`), sign-off configurations (`signoff/`)
- flow through placement at every level with the project's floorplan, power grid, scan and
  placement hooks (`flow/`), and the floorplan and placed-database checks in CI

Open:
- clock trees: the stage's tree is built by the project's hooks (SDC read again after the
  tree, SRAMs clocked about 50 ps early) but leaves 61 hold misses at FF and -2.6 ps of setup
  at SS; the top-hat's tree by the same hooks leaves hold at -50.6 ps at FF and only 5 to 25 ps
  of SRAM lead; the H-tree at the top is not built
- routing, GDS, abstracts from routed partitions, and a whole `signoff run` at every level
- global-route overflow over the bank rows (stage 9,200, top-hat 17,267 in the placement
  estimate); a trial of the stage through the stock clock tree did not converge in global
  routing, on the input banks' read data, and missed hold on the link inputs because the flow
  does not yet read the port budgets again after the tree
  (`runs/2026-12-25-stage-stock-tree-trial.rst`)
- the top trial misses setup on reset distribution, scan ports timed at 888 ps and the return
  path (see `runs/2026-12-25-top-trial.rst`)
- the area above the top-hat partition (47.4 um) misses the 10 um channel target, because the
  top-hat partition is shorter than a stage at 53%
- the engine is about twice the planned cell count even at the smallest accepted `CHORDS`;
  every flop maps to `DFFHQNx1` and adds an inverter
- mutant survivors (the bars are met: stage 30 of 30, top-hat 27 of 30 and 20 of 20 in
  control logic, top 26 of 30 and 16 of 20): the returned mark's cancel bit, which the top-hat
  partition does not read; the in-flight count of modes 0 and 3, visible only beyond 8,192
  beats in flight; a reduced read-ahead of the original delay, which changes no output at
  these rates; register updates of stage 3 on cycles without a step; and a stage 1 chord
  forcing its popped value to neutral, not analysed yet
- coverage (99.8% of lines and branches) is measured but not yet in CI, since the RTL is not
  frozen
- the stream ports are timed from the mean register arrival (`at_mean_arrival`), while the
  specification times them from the `clk` pin; no check of the 463 ps from the pin exists yet
- the top places `u_return_station0` between stages 2 and 3 (three hops), where the
  specification plans two hops with both stations in the south cluster
- views: only slow and fast Liberty of the partitions are written (the top's configuration
  also names a typical view), there is no target for the top's own LEF and Liberty, and the
  assembled GDS is not built

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` at every level, mutants, the flow of
`morph_stage` through global placement with its placed-database and floorplan checks, and
`signoff run --early` at every level, and ends with `N passed, N failed`.

Other targets: `make synth-LEVEL`, `make place-LEVEL`, `make repair-LEVEL`,
`make abstract-LEVEL`, `make check-floorplan-LEVEL`, `make layout-LEVEL`. The model's cases are
regenerated with `python3 model/make_cases.py`, its unit tests run with
`python3 model/test_morph_model.py`, and `python3 model/bank_schedule.py` checks the bank
schedule.

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Yosys, Verilator, Python 3, bc, and
ImageMagick for the layout pictures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the engine's Verilog, one module per file |
| `tb/` | the top-level bench and the simulation models of the SRAM macros and the clock gate |
| `model/` | reference model, case generator and bank schedule checker |
| `tests/cases/` | generated bench inputs and expected outputs |
| `constraints/` | SDC by level and mode, and the placed-database check |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
