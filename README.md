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
them. Every level has since been laid out again on that RTL, the stage on its taller outline,
and the top on the partitions' new views (`runs/2026-12-30-stage-and-top-on-new-views.rst`):

- the top-hat partition reads `SIGNOFF PASS morph_tophat` (27 checks): setup +3.0 ps at SS,
  hold +0.8 ps at FF (an output hold at `m_axis_tdata[3]`, 1 ps less than the build before it;
  the worst register hold is +6.2 ps), clock slew 20.1 ps at TT, port-register skew 12.4 ps;
- the stage (core 300.024 x 159.57 um) misses setup by 17.0 ps at SS on 27 endpoints and hold by
  14.2 ps at FF on 27 endpoints, and its IR drop reads 1.13% on VDD against 1%. Its clocks
  (ring clock slew 55.2 ps at TT, port-register skew 39.0 ps), routing, LVS, DRC and the
  function checks pass. The misses are larger than on the 158.22 um outline (-11.8 ps and -4.5 ps);
- the top meets setup (+0.8 ps at SS) and hold (+9.8 ps at FF) on those views, with IR drop 1.73%
  on VDD and 1.86% on VSS (limit 2%), and misses port-register skew (124.7 ps at SS against
  44.4 ps). Over both levels, flat timing misses setup by 177.9 ps at SS and hold by 65.2 ps at
  FF, insertion is 739.8 ps at SS (target 595 ps) and skew 329.8 ps (target 100 ps).

Those builds are the last finished layout: the builds of 29 and 30 December, with the flow of
commit 98bb958, the layout scripts of commit 58c6e74 and the RTL of commit 89914a6. Their figures
stand. The stage was laid out again on 31 December with its physical ECO's root phase at global
route (commit 7082989; `runs/2026-12-31-stage-eco-at-global-route.rst`), and its sign-off run
(`signoff run --record`) read setup -8.5 ps at SS on 5 endpoints, hold -5.8 ps at FF on 1
endpoint (`scan_in` into `g_row[0].u_row_pass.forward_data[10]`'s scan input), hold met at TT,
IR drop 0.53% on VDD and 0.49% on VSS (limit 1%), and two new misses: the ring clock's slew at TT, 93.4 ps on 7 pins against 60 ps, and
one data pin's slew at SS, 320.1 ps against 320 ps. The top has not been built again on that
stage, so that build does not replace the figures below. The top-hat partition, built again in
the same session on 4 threads, reads `SIGNOFF PASS morph_tophat` (setup +2.5 ps at SS, hold
+1.8 ps at FF).

## Targets and results

Every figure below comes from the builds of 29 and 30 December in `runs/2026-12-30-stage-and-top-on-new-views.rst`, made with
the flow at commit 98bb958 (the scripts that build the layout are those of commit 58c6e74), on
the RTL of commit 89914a6. Routed figures are sign-off's (`signoff run`, extracted parasitics) or
the project's own checks (`make own-checks`, flat over both levels' netlists and SPEF).

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.125 GHz (888 ps) | top-hat met (+3.0 ps, `SIGNOFF PASS`); stage -17.0 ps (27 endpoints in chord 1's forward delay); top met (+0.8 ps); flat over both levels -177.9 ps (at the top-hat partition's `m_axis_tuser` register) | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| hold | met at every corner | top-hat met (+0.8 ps at FF, an output hold; +6.2 ps at registers); stage -14.2 ps at FF (27 row-pass registers), -3.0 ps at TT; top met (+9.8 ps at FF); flat -22.3 ps at SS, -65.2 ps at FF (shift mode), -39.7 ps at FF in func mode, all at `m_axis_tdata` | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| throughput | 4 pixels a cycle, 64 cycles a row | 64.00 cycles a row | sign-off `bench` at every level |
| ring clock, modes | 250 MHz asynchronous; func and shift (200 MHz) | constrained in both modes at every level; `sdc`, `constrained` and `crossings` pass at every level | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| stream and ring port budgets | 400 ps; 1.6 ns | in the SDCs; port-register skew passes at the top-hat partition (12.4 ps at SS) and the stage (39.0 ps against 44.4); it misses at the top (124.7 ps at SS, its scan chain's ends on the cluster's two branches) | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| H-tree tap spread | 30 ps | 15.3 ps at SS, 12.9 ps at FF (own check) | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| insertion, skew | 595 ps; 100 ps over both levels | insertion 739.8 ps at SS (miss), 504.0 ps at FF; skew 329.8 ps at SS, 223.0 ps at FF (misses; own checks) | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| hold buffers | under 10% of cell area | stage 2.60%, top-hat 1.89%, top 7.30% | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| SLVT cells | at most 28% a level | stage 12.24%, top-hat 11.99%, top 25.25% | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| utilisation | 53% in both partitions, within half a row of core | stage 53.04% placed, 55.49% routed (159.57 um core); top-hat 48.7% placed, 49.68% routed (a 53% core overflowed global routing) | `runs/2026-12-30-stage-and-top-on-new-views.rst`, `runs/2026-12-29-flush-order-and-outlines.rst` |
| top channels | at most 10 um | 9.984 um between partitions; 48.8 um free above the top-hat partition (miss) | `doc/spec.rst` |
| routing layers | partitions M1-M5, top to M7, M8/M9 power | `routing`, `lvs` and `drc` pass at every level | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| static IR drop | 3% per rail (1% partitions, 2% top) | top-hat 0.71% VDD, 0.70% VSS; stage 1.13% VDD, 1.05% VSS (misses, at an SRAM clock delay cell); top 1.73% VDD, 1.86% VSS | `runs/2026-12-30-stage-and-top-on-new-views.rst` |
| size | about 124,000 cells, 72 SRAMs | 260,600 cells at first synthesis, 60 SRAMs (`CHORDS = 3`) | `runs/2026-12-25-first-synthesis.rst` |

## What is closed and open

Closed:
- specification, interface and review tables in `doc/`
- bit-exact model (`model/`), generated test cases (`tests/cases/`) and the self-checking
  top-level bench (`tb/morph_tb.sv`), eleven runs, all passing under the sign-off command's
  `bench` check at every level in CI; three of them (`flush_after_beat`, `commit_after_beat`,
  `flush_during_fill`) order a FLUSH or a commit against beats that wait in the input buffer, and
  failed on the RTL before commit 89914a6; the `resets` run ends with a core reset while the
  output streams, and fails on a copy of the RTL whose top-hat compute stage keeps its valid flag
  through reset (`runs/2026-12-31-reset-during-output.rst`)
- full RTL (`rtl/`), with `CHORDS = 3` chosen from the first synthesis. The RTL was frozen at
  commit de56ca0 and changed once after the freeze, at commit 89914a6 (the stream slave's and the
  top-hat configuration's order of FLUSH and HOLD against buffered beats); only the top-hat
  partition's modules changed
- constraints by level and mode (`constraints/`), sign-off configurations (`signoff/`)
- the flow from RTL to GDS for every level (`flow/`): scan stitched by location and again by
  clock leaf after the tree, the project's clock-tree hooks (in the top-hat partition the bank
  registers move from the pin channels into the strip before the tree), the top's scripted
  H-tree and register cluster, routing with a mend stage, a Vt-swap ECO (`make eco-LEVEL`), a
  physical ECO (`make eco-route-LEVEL`), a hold trim (`make trim-LEVEL`), SLVT recovery
  (`make vt-recover-LEVEL`), the final stage and the partitions' LEF and Liberty (one corner a
  session)
- the top-hat partition on the current RTL: `SIGNOFF PASS morph_tophat` (27 checks), with its
  tree in the logic strip, no router violation, hold buffers 1.89% and SLVT 11.99% of its cells
  (own checks on its final database)
- the top on the current views: `slack`, `routing`, `lvs`, `drc` and `ir` pass (see Open for its
  `clocks`, `levels` and `record`)
- the floorplan check holds each partition to 53% within half a row of core height, and the
  stage's outline meets it on its placed netlist (53.04%, in CI)
- the project's own sign-off scripts (`checks/`, `checks/sim/`), each seen failing on a spoilt
  input, run by `make signoff` after the sign-off command

Open (each sign-off miss stands in `signoff/pending` with its figure):
- the stage's timing and IR drop: setup -17.0 ps at SS (27 endpoints, chord 1's forward delay),
  hold -14.2 ps at FF (27 row-pass registers) and -3.0 ps at TT, IR drop 1.13% on VDD and 1.05%
  on VSS at an SRAM clock delay cell of its physical ECO's root phase. The flow's timer reads
  the same slacks on the extracted database: the physical ECO repairs on the parasitics of the
  wires that it then routes again. A repair round on the routed wires (`make eco-repair-LEVEL`)
  left 387 routing violations in its incremental route and is not part of `make signoff`.
  The top's `levels` follows the stage's open run
- the top's `clocks`: port-register skew 124.7 ps at SS against 44.4 ps (its only `clk`
  registers on port paths are its scan chain's ends, on the cluster's two branches); its sign-off
  reads `SIGNOFF FAIL morph_top` (27 passed, `drc` among them) on `record` as well, because the
  top's rows in `runs/signoff.csv` come from its earlier build and no run with `--record` has
  been made on this one
- over both levels (own checks, no rows of their own in `signoff/pending`): flat setup -177.9 ps
  at SS at the top-hat partition's output registers, flat hold down to -65.2 ps at FF at the
  `m_axis_tdata` outputs, insertion 739.8 ps at SS against 595, skew 329.8 ps against 100
- utilisation: the top-hat partition holds 48.7% of its placed netlist against 53%, because a
  core of 110.70 um (53.06%) leaves a strip of about 24 um that global routing could not
  clear (about 5,000 congested edges on the delay's read buses); the routed stage reads 55.49%
  (53.04% placed; the tree, repairs and ECO cells add the rest). Both stand in
  `signoff/pending` under the own check's keys
- the area above the top-hat partition (48.8 um) misses the 10 um channel target
- the engine is about twice the planned cell count even at the smallest accepted `CHORDS`
- mutant survivors: three at the top-hat level (`rtl/morph_original_fifo.v` lines 145 and 253,
  `rtl/morph_tophat.v` line 216), listed in `runs/2026-12-29-flush-order-and-outlines.rst`
- no target writes the top's own LEF and Liberty
- the stage's build of 31 December (`runs/2026-12-31-stage-eco-at-global-route.rst`), with the
  root phase at global route and the repair phase on the routed wires: setup -8.5 ps at SS (the
  earlier build -17.0, the figure before the stream slave repair -11.8), hold met at TT and IR
  drop within 1% (0.53% on VDD, 0.49% on VSS), but
  hold -5.8 ps at FF on the path from `scan_in` (-4.5 ps before the repair, on another
  endpoint), which the hold Vt swaps did not mend, the ring clock's slew 93.4 ps at TT on 7 pins
  of `u_config.u_node` (limit 60 ps) and one scan-enable pin's slew at 320.1 ps against 320 ps
  at SS. The top, the flat checks and the scan and reset simulations have not run on it. The
  repair at global route alone read setup -0.1 ps on its global-route parasitics and -103.8 ps
  on the routed wires: the global-route SPEF lacks the routes to some pins of many nets
  (EST-0026), and the ring clock's splits were judged on those parasitics too. Its sign-off
  run wrote the stage's rows of `runs/signoff.csv`; `signoff/pending` still describes the stage
  of the last finished layout
- `make signoff` from a clean checkout has not yet run to its end in one go: these builds ran by
  its level targets, in the order of its recipe, and the top in a folder of its own so that it
  could start before the stage's physical ECO had ended (its run record says how)

Outside `make signoff` and CI, kept for the builds that used them, each runnable at this commit:
the placement ECO (`make eco-move-morph_stage`), whose `ECO_MOVES` name four SRAM clock buffers
of the stage's build of 30 December (flow of commit 98bb958; builds with `SRAM_CLOCK_INSET` place
them 1 to 4 um from there already), and an earlier move list of which ran on the stage's build
`s15` at commit 8089f7c; the supply via step (`make supply-vias-LEVEL`), for routed databases
from before commit 301f7b6; the repair round on the routed wires (`make eco-repair-LEVEL`), run
on the stage at commit fcf1028, and the sizing step (`make eco-size-LEVEL`), run on the stage at
commit 7ed5a89, both routed incrementally, which left hundreds of violations.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` and `--only coverage` at every level, mutants, the
flow of `morph_stage` through global placement with its placed-database and floorplan checks,
and `signoff run --early` at every level, and ends with `N passed, N failed`.

`make signoff` builds every level from a clean checkout to GDS (route, Vt ECO, the partitions'
physical ECOs, two on the top-hat partition with a hold trim after each, on the stage the root
phase and a first repair phase at global route ahead of its detailed route, then the repair
phase on its routed wires, the Vt ECO again and hold Vt swaps, finish, the partitions'
views, then the top with its Vt ECO, its physical ECO twice, hold trim and SLVT recovery), runs
`signoff run` on each level, the project's own checks (`make own-checks`) and the gate-level
scan and reset simulations (`make scan-shift reset-xprop`). It takes several hours: in the
build of `runs/2026-12-31-stage-eco-at-global-route.rst` the stage took 5 h 11 min from
synthesis to its views on 10 threads (8 in its repair phase on the routed wires, of which
1 h 31 min in detailed routing; two failed starts of its global-route ECO are in that time),
and the top-hat partition 4 h 5 min on 4; in the builds of
`runs/2026-12-30-stage-and-top-on-new-views.rst` the top took about 1 h. The two
partitions build side by side under `make -j2`, each with its own thread count
(`CORES_<level>`, `NUM_CORES` by default), for instance

    make -j2 signoff CORES_morph_stage=10 CORES_morph_tophat=4 NUM_CORES=14

It has not yet run to its end in one go: its recorded builds ran by the level targets, in the
order of its recipe. `make signoff` is not resumable: its ECO steps rewrite `5_route.odb` in
place, so a cut-off run goes on by the level targets below, in the order of its recipe. A run
of the top's `finish` target after the partitions' views are written again starts the top from
synthesis, since ORFS counts the views among synthesis's inputs.

`make -n signoff` is no dry run: GNU make runs every recipe line that names `$(MAKE)`, and the
line that runs the sign-off command and the own checks is one of them.

Other targets: `make synth-LEVEL`, `make place-LEVEL`, `make cts-LEVEL`, `make grt-LEVEL`,
`make route-LEVEL`, `make eco-grt-LEVEL`, `make eco-again-LEVEL`,
`make supply-vias-LEVEL`, `make eco-LEVEL`, `make eco-route-LEVEL`, `make eco-repair-LEVEL`, `make eco-move-LEVEL`,
`make hold-vt-LEVEL`, `make eco-size-LEVEL`, `make trim-LEVEL`, `make vt-recover-LEVEL`, `make finish-LEVEL`, `make repair-LEVEL`, `make abstract-LEVEL`,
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
