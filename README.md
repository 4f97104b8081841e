# Taaffeite-MORPH

Taaffeite-MORPH is a four-stage grayscale morphology engine for 256-pixel-wide image stripes of
8-bit luma, implemented hierarchically in ASAP7 for 1.125 GHz. A stripe enters on an AXI4-Stream
slave at 4 pixels a cycle, passes four identical stage partitions (erosion, dilation or bypass
with a flat structuring element of up to three centred chords, each up to 63 x 31), and returns to
the top-hat partition, which forms the result, the white or black top-hat and a threshold mask.
A configuration ring on its own clock sets every partition and commits a new set at one stripe
boundary for the whole engine.

![routed top-hat partition](runs/morph_tophat_routed.png)

The design is not signed off. The RTL changed after its freeze: at commit 89914a6 the stream
slave orders each FLUSH and each commit's HOLD against the beats as they were taken at
`s_axis`, where before a beat that waited in its 2-beat input buffer was treated as taken after
them. The top-hat partition was therefore laid out again from synthesis, with its tree kept in
the logic strip. Built in an empty build folder (placement with commit 033754d, from the tree
step on with commit 58c6e74) and taken through the chain as `make signoff` runs it (Vt ECO,
two physical ECO rounds each followed by a hold trim, finish), it reads `SIGNOFF PASS
morph_tophat` (27 checks, both modes, extracted parasitics): setup +2.5 ps at SS, hold +1.8 ps
at FF (an output hold at `m_axis_tdata[3]`; the worst register hold is +3.8 ps), clock slew
20.3 ps at TT, port-register skew 12.3 ps at SS. Setup is as in the earlier signed-off
database, and the hold margin is smaller (+7.5 ps there). The first build of this session had
the same timing but a wrong final netlist: the scan restitch after the tree had moved a wire
buffer that also fed the `ring_out_data[0]` output, which sign-off's `equiv`, `rtl` and
`gatesim` caught. That fault of `flow/scan_lib.tcl` is fixed, and the partition was built again
from its tree step.

The stage is being built again on a taller outline (core 300.024 x 159.57 um, 53.04% of its
placed netlist, where the 158.22 um core gave 53.48%). Its detailed route ended with no
violation in 46 minutes on 8 threads, with no mend round; its ECO chain, finish, sign-off and
views had not finished at the commit of these figures, so the top has not been built on the new
top-hat partition or the new stage. The stage's and the top's signed figures in the table below
therefore come from their builds of 27 and 28 December, on the 158.22 um outline and the earlier
top-hat RTL, and describe those builds, not the design as it now stands
(`runs/2026-12-29-flush-order-and-outlines.rst`).

## Targets and results

The top-hat partition's figures come from `runs/2026-12-29-flush-order-and-outlines.rst` (sign-off
on its build from commit 58c6e74). The stage's and the top's come from
`runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` (the recorded stage `s17` and the top on
its views, commit 35f8af0) and, where named, from the clean-checkout stage of
`runs/2026-12-28-clean-checkout-build.rst`. Routed figures are sign-off's (`signoff run`,
extracted parasitics) or the project's own checks (`make own-checks`). The figures in this
README come from runs made with the flow up to commit 58c6e74.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.125 GHz (888 ps) | top-hat met (+2.5 ps, `SIGNOFF PASS`); stage -12.4 ps (recorded `s17`), -11.8 ps (clean checkout, 27 endpoints in the input buffer); top met (+2.6 ps, on the earlier views); flat over both levels -170.0 ps (earlier views) | `runs/2026-12-29-flush-order-and-outlines.rst`, `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst`, `runs/2026-12-28-clean-checkout-build.rst` |
| hold | met at every corner | top-hat met (+1.8 ps at FF, an output hold; +3.8 ps at registers); stage -17.4 ps at FF (recorded `s17`), -4.5 ps (clean checkout, one SRAM input); top met (+11.3 ps at FF, earlier views); flat -18.4 ps at SS, -29.8 ps at FF | as above |
| throughput | 4 pixels a cycle, 64 cycles a row | 64.00 cycles a row | sign-off `bench` at every level |
| ring clock, modes | 250 MHz asynchronous; func and shift (200 MHz) | constrained in both modes at every level; `sdc`, `constrained` and `crossings` pass at the top-hat partition (this build) and passed at the stage and the top (earlier builds) | `runs/2026-12-29-flush-order-and-outlines.rst`, `runs/2026-12-27-stage-grid-strays-gates.rst` |
| stream and ring port budgets | 400 ps; 1.6 ns | in the SDCs; port-register skew passes at the top-hat partition (this build) and passed at the stage (42.8 ps at SS against 44.4, `s17`); it misses at the top (98.1 ps, its scan chain's ends on the cluster's two branches) | as above |
| H-tree tap spread | 30 ps | 15.9 ps at SS, 10.5 ps at FF (own check, earlier top) | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| insertion, skew | 595 ps; 100 ps over both levels | insertion 741.4 ps at SS (miss), skew 300.5 ps at SS, 202.3 ps at FF (misses; own checks, earlier top) | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| hold buffers | under 10% of cell area | stage 2.42%, top 6.55% (earlier builds); top-hat not measured on this build | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| SLVT cells | at most 28% a level | stage 12.80%, top 25.78% (earlier builds); top-hat not measured on this build | as above |
| utilisation | 53% in both partitions, within half a row of core | stage 53.04% placed (159.57 um core; the routed stage read 56.0% on the 158.22 um core); top-hat 48.7% placed (a 53% core overflowed global routing) | `runs/2026-12-29-flush-order-and-outlines.rst` |
| top channels | at most 10 um | 9.984 um between partitions; 48.8 um free above the top-hat partition (miss) | `doc/spec.rst` |
| routing layers | partitions M1-M5, top to M7, M8/M9 power | top-hat routed clean (`routing`, `lvs`, `drc` pass); stage routed with no router violation on the new outline (not yet judged by sign-off); the earlier top passed `routing` and `lvs` | as above |
| static IR drop | 3% per rail (1% partitions, 2% top) | top-hat 0.71% VDD, 0.70% VSS; stage 0.86% VDD, 0.92% VSS (`s17`), VSS 1.08% on the clean-checkout stage; top 1.73% VDD, 1.68% VSS (earlier) | as above |
| size | about 124,000 cells, 72 SRAMs | 260,600 cells at first synthesis, 60 SRAMs (`CHORDS = 3`) | `runs/2026-12-25-first-synthesis.rst` |

## What is closed and open

Closed:
- specification, interface and review tables in `doc/`
- bit-exact model (`model/`), generated test cases (`tests/cases/`) and the self-checking
  top-level bench (`tb/morph_tb.sv`), eleven runs, all passing under the sign-off command's
  `bench` check at every level in CI; three of them (`flush_after_beat`, `commit_after_beat`,
  `flush_during_fill`) order a FLUSH or a commit against beats that wait in the input buffer, and
  failed on the RTL before commit 89914a6
- full RTL (`rtl/`), with `CHORDS = 3` chosen from the first synthesis. The RTL was frozen at
  commit de56ca0 and changed once after the freeze, at commit 89914a6 (the stream slave's and the
  top-hat configuration's order of FLUSH and HOLD against buffered beats); only the top-hat
  partition's modules changed
- constraints by level and mode (`constraints/`), sign-off configurations (`signoff/`)
- the flow from RTL to GDS for every level (`flow/`): scan stitched by location and again by
  clock leaf after the tree, the project's clock-tree hooks (in the top-hat partition the bank
  registers move from the pin channels into the strip before the tree), the top's scripted
  H-tree and register cluster, routing with a mend stage, a Vt-swap ECO (`make eco-LEVEL`), a
  physical ECO (`make eco-route-LEVEL`), a placement ECO (`make eco-move-LEVEL`), a hold trim
  (`make trim-LEVEL`), SLVT recovery (`make vt-recover-LEVEL`), the final stage and the
  partitions' LEF and Liberty (one corner a session)
- the top-hat partition on the current RTL: `SIGNOFF PASS morph_tophat` (27 checks), with its
  tree in the logic strip, no router violation, hold buffers 1.88% and SLVT 12.14% of its cells
  (own checks on its final database)
- the floorplan check holds each partition to 53% within half a row of core height, and the
  stage's outline meets it on its placed netlist (53.04%, in CI)
- the project's own sign-off scripts (`checks/`, `checks/sim/`), each seen failing on a spoilt
  input, run by `make signoff` after the sign-off command

Open (each sign-off miss stands in `signoff/pending` with its figure):
- the top has not been built on the new top-hat partition and stage, so its sign-off, the flat
  timing, insertion and skew over both levels are those of the earlier builds: the top's
  `clocks` missed on port-register skew (98.1 ps at SS against 44.4 ps; its only `clk` registers
  on port paths are its scan chain's ends, on the cluster's two branches 180 ps apart), `levels`
  followed the stage's open run, flat setup -170.0 ps at SS at the top-hat partition's inputs,
  insertion 741.4 ps at SS against 595, skew 300.5 ps against 100
- the stage on its new outline: its ECO chain, finish, views and sign-off. On the 158.22 um
  outline its clean-checkout build missed setup by 11.8 ps at SS (27 endpoints in the input
  buffer) and hold by 4.5 ps at FF (one SRAM write input), ring clock slew 71.8 ps at TT on 5
  `u_config` pins (limit 60), 2 spacing violations and VSS drop 1.08% (limit 1%); the rows in
  `signoff/pending` carry those figures until the new build is judged
- utilisation: the top-hat partition holds 48.7% of its placed netlist against 53%, because a
  core of 110.70 um (53.06%) leaves a strip of about 24 um that global routing could not
  clear (about 5,000 congested edges on the delay's read buses); the routed stage's utilisation
  (56.0% on the old outline, with the tree and repairs) misses as well. Both stand in
  `signoff/pending` under the own check's keys
- the area above the top-hat partition (48.8 um) misses the 10 um channel target
- the engine is about twice the planned cell count even at the smallest accepted `CHORDS`
- mutant survivors: three at the top-hat level (`rtl/morph_original_fifo.v` lines 145 and 253,
  `rtl/morph_tophat.v` line 216), listed in the run record
- no target writes the top's own LEF and Liberty
- `make signoff` from a clean checkout has not yet run to its end in one go: the top-hat partition
  and the stage's route ran by its level targets in this session, and the stage's physical ECO
  took hours on the old outline (`runs/2026-12-28-clean-checkout-build.rst`)
- own checks that failed on the earlier builds (flat timing, insertion, skew) have no rows of
  their own in `signoff/pending`; they are listed here

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` and `--only coverage` at every level, mutants, the
flow of `morph_stage` through global placement with its placed-database and floorplan checks,
and `signoff run --early` at every level, and ends with `N passed, N failed`.

`make signoff` builds every level from a clean checkout to GDS (route, Vt ECO, the stage's
placement ECO, the partitions' physical ECOs, two on the top-hat partition with a hold trim after
each, the hold trim on the top,
SLVT recovery on the top, finish, the partitions' views, then the top with its physical ECO
twice), runs `signoff run` on each level, the project's own checks
(`make own-checks`) and the gate-level scan and reset simulations (`make scan-shift reset-xprop`).
It takes several hours. The two partitions build side by side under `make -j2`, each with its own
thread count (`CORES_<level>`, `NUM_CORES` by default), for instance

    make -j2 signoff CORES_morph_stage=10 CORES_morph_tophat=4 NUM_CORES=14

Its first run from a clean checkout (commit be5939b, `runs/2026-12-28-clean-checkout-build.rst`)
went on over two sessions by the level targets: after 15 passes (about 1 h 40 min on 10
threads) the stage's detailed route left 6 violations, and the mend's three rounds (about 40
minutes each) ended with 7, 7 and 10; the top-hat partition reached `signoff run` after one
physical ECO round and failed there; the stage's physical ECO did not finish. The recorded builds
differ from `make signoff` in two ways: the stage was routed on 10 threads, and its placement
ECO names a hold cell of that route (on another build a move whose cell is missing or elsewhere
is now skipped with a warning); and the top's second physical ECO pass stopped after writing its database (a
comment in its script was changed while it ran), so its chain went on from the trim by hand. The
top's ECO chain otherwise ran as `make signoff` runs it, from its routed database. `make signoff`
is not resumable: its ECO steps rewrite `5_route.odb` in place, so a cut-off run goes on by the
level targets below, in the order of its recipe.

`make -n signoff` is no dry run: GNU make runs every recipe line that names `$(MAKE)`, and the
line that runs the sign-off command and the own checks is one of them.

Other targets: `make synth-LEVEL`, `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`,
`make supply-vias-LEVEL`, `make eco-LEVEL`, `make eco-route-LEVEL`, `make eco-move-LEVEL`, `make trim-LEVEL`, `make vt-recover-LEVEL`, `make finish-LEVEL`, `make repair-LEVEL`, `make abstract-LEVEL`,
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
