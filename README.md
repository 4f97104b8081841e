# Taaffeite-MORPH

Taaffeite-MORPH is a four-stage grayscale morphology engine for 256-pixel-wide image stripes of
8-bit luma, implemented hierarchically in ASAP7 for 1.125 GHz. A stripe enters on an AXI4-Stream
slave at 4 pixels a cycle, passes four identical stage partitions (erosion, dilation or bypass
with a flat structuring element of up to three centred chords, each up to 63 x 31), and returns to
the top-hat partition, which forms the result, the white or black top-hat and a threshold mask.
A configuration ring on its own clock sets every partition and commits a new set at one stripe
boundary for the whole engine.

![routed top-hat partition](runs/morph_tophat_routed.png)

The design is not signed off. Every level is routed to GDS and has had a whole `signoff run` in
both modes. The top-hat partition is signed off (`SIGNOFF PASS morph_tophat`, 27 checks): a hold
trim by Vt swap, judged one corner a session as sign-off times it, closed its setup, and buffer
splits in the physical ECO closed its clock and signal slew (`runs/2026-12-26-hold-trim.rst`).
The stage (22 pass; routing, ir, slack, clocks and electrical open) and the top (23 pass; ir,
drc, slack, clocks, electrical and levels open) still stand at their runs of
`runs/2026-12-26-stage-and-top-routed.rst`. The stage's new build, with the register-file grid,
the clock-gate fixes and slew repair after global route, reads -163.5 ps of setup at global
route; its detailed route, run again on 12 threads, went down slowly in the middle of the
stage, where 213 nets join two bank pin channels, and ended its last pass (15) with 703
violations after 5 h 14 min. Its mend, ECO, finish and sign-off have not run, and the top waits
for it.

## Targets and results

Figures come from the runs recorded in `runs/2026-12-26-stage-and-top-routed.rst` (the stage
routed with the flow of commit 90ec5ea and `DETAILED_ROUTE_END_ITERATION = 15`, its ECO, finish
and views and the top's tree, routing, ECO and finish with the flow of d4d076e, and `signoff run`
with the configurations of 31806ae) and, for the top-hat partition, in
`runs/2026-12-26-hold-trim.rst` (built from its floorplan with the flow of ad92d28, its second
ECO round, trim, finish and views with the flow of f2a0330, and `signoff run` with the
configurations of d763985). Routed figures are sign-off's (`signoff run`, extracted parasitics)
or the project's own checks (`make own-checks`, flat timing on each level's final netlist and
SPEF); the flat timing and clock-tree figures of the own checks come from the levels of
`runs/2026-12-26-stage-and-top-routed.rst`, with the top-hat partition's earlier build, and the
top-hat partition's cell-mix and floorplan checks from its signed-off build. Estimates are named
as such. The figures in this README come from the runs recorded up to commit b9795a0.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.125 GHz (888 ps) | top-hat met (+2.5 ps); stage -359.1 ps (214 endpoints); top -107.5 ps (19 endpoints, stage 3 into the register cluster); flat over both levels -359.1 ps (earlier top-hat build) | top-hat `runs/2026-12-26-hold-trim.rst`; others `runs/2026-12-26-stage-and-top-routed.rst` |
| hold | met at every corner | top-hat met (+7.5 ps at FF); stage -141.8 ps (936 endpoints); top -61.4 ps (13, scan inputs into stage 3); flat -141.3 ps at FF (earlier top-hat build) | top-hat `runs/2026-12-26-hold-trim.rst`; others `runs/2026-12-26-stage-and-top-routed.rst` |
| throughput | 4 pixels a cycle, 64 cycles a row | 64.00 cycles a row | sign-off `bench` at every level |
| ring clock, modes | 250 MHz asynchronous; func and shift (200 MHz) | constrained in both modes at every level; sign-off's `sdc`, `constrained` and `crossings` pass at every level | `runs/2026-12-26-stage-and-top-routed.rst` |
| stream and ring port budgets | 400 ps; 1.6 ns | in the SDCs; sign-off's port skew passes at every level | `runs/2026-12-26-stage-and-top-routed.rst` |
| H-tree tap spread | 30 ps | 35.0 ps at SS, 27.4 ps at FF (own check, routed) | `runs/2026-12-26-stage-and-top-routed.rst` |
| insertion, skew | 595 ps; 100 ps over both levels | insertion 894.3 ps at SS, 693.4 ps at FF; skew 426.9 ps at SS, 370.1 ps at FF (own checks, routed) | `runs/2026-12-26-stage-and-top-routed.rst` |
| hold buffers | under 10% of cell area | top-hat 1.88%, stage 1.39%, top 4.49% | `make own-checks`: top-hat `runs/2026-12-26-hold-trim.rst`, others `runs/2026-12-26-stage-and-top-routed.rst` |
| SLVT cells | at most 28% a level | top-hat 11.81%, stage 13.36%, top 43.86% (miss) | `make own-checks`: top-hat `runs/2026-12-26-hold-trim.rst`, others `runs/2026-12-26-stage-and-top-routed.rst` |
| utilisation | 53% in both partitions | stage 55.3%; top-hat 49.7% (widened for routing) | `make own-checks`: top-hat `runs/2026-12-26-hold-trim.rst`, others `runs/2026-12-26-stage-and-top-routed.rst` |
| top channels | at most 10 um | 9.984 um between partitions; 47.4 um free above the top-hat | `doc/spec.rst` |
| routing layers | partitions M1-M5, top to M7, M8/M9 power | top-hat and top routed clean (sign-off `routing` and `lvs` pass at both; `drc` passes in the partitions and fails at the top); stage 4 router violations at one bank corner | top-hat `runs/2026-12-26-hold-trim.rst`; others `runs/2026-12-26-stage-and-top-routed.rst` |
| static IR drop | 3% per rail (1% partitions, 2% top) | top-hat passes; stage 4.74% VDD, 3.82% VSS; top 2.18% VDD | top-hat `runs/2026-12-26-hold-trim.rst`; others `runs/2026-12-26-stage-and-top-routed.rst` |
| size | about 124,000 cells, 72 SRAMs | 260,600 cells at first synthesis, 60 SRAMs (`CHORDS = 3`) | `runs/2026-12-25-first-synthesis.rst` |

## What is closed and open

Closed:
- specification, interface and review tables in `doc/`
- bit-exact model (`model/`), generated test cases (`tests/cases/`) and the self-checking
  top-level bench (`tb/morph_tb.sv`), eight runs, all passing under the sign-off command's
  `bench` check at every level; coverage (99.8% of lines and branches) in CI
- full RTL (`rtl/`), with `CHORDS = 3` chosen from the first synthesis, and the second reset
  distribution stage at every receiver. RTL freeze: the RTL is frozen at commit de56ca0, its last
  change. Coverage passes in CI (99.8% of lines and branches), and every open sign-off miss below
  has a physical cause in the clock trees, routing or grids, none in the RTL
- constraints by level and mode (`constraints/`), sign-off configurations (`signoff/`)
- the flow from RTL to GDS for every level (`flow/`): scan stitched by location and again by
  clock leaf after the tree, the project's clock-tree hooks, the top's scripted H-tree and
  register cluster with a slew limit on the partitions' pins, routing with a mend stage for what
  the router leaves, a Vt-swap ECO (`make eco-LEVEL`) and a physical ECO (`make
  eco-route-LEVEL`, with buffer splits of long routed nets and far clock sinks) on the routed
  database, a hold trim by Vt swap judged one corner a session (`make trim-LEVEL`), the final
  stage and the partitions' LEF and Liberty (slow, typical, fast, one corner a session)
- every level routed to GDS with a whole `signoff run` in both modes, recorded in `runs/`, with
  `gatesim`, `lvs`, `equiv`, `mutants` and `bench` passing at every level and `drc` in both
  partitions; on the final netlists every scan chain flushes and no control output is unknown
  after reset (`make scan-shift reset-xprop`)
- the top-hat partition: `SIGNOFF PASS morph_tophat` (27 checks, both modes, extracted
  parasitics): setup +2.5 ps at SS, hold +7.5 ps at FF, clock slew 23.7 ps at TT, signal slew
  0.298 ns at SS. Its database took two physical ECO rounds, each followed by a hold trim;
  `make signoff` runs one round and one trim, and has not been run from a clean checkout
- the project's own sign-off scripts (`checks/`, `checks/sim/`), each seen failing on a spoilt
  input, run by `make signoff` after the sign-off command, and run here on the routed levels
  (`make own-checks`: 11 pass, 12 fail, listed in the run record)

Open (each sign-off miss stands in `signoff/pending` with its figure):
- the stage's timing: -359.1 ps of setup and -141.8 ps of hold routed. The tree builder moved ten
  clock gates into the bank channels, and their leaves reached round the banks; the gates now keep
  their places, gate clusters stay within 50 um, and each SRAM clock has a buffer at its pin and
  one at its driver. The new build reads -163.5 ps of setup and -82.6 ps of hold at global route
  (flow's timer) after slew repair there (`flow/grt_repair.tcl`: 1,267 buffers for 612 slew
  misses). Its worst setup path still ends at an SRAM whose clock leads the gated register that
  drives it by 230 ps, where the flow places SRAM clocks 50 ps ahead of the mean register; the
  stage's physical ECO on routed parasitics has not yet run
- the stage's routing: the routed run left 4 router violations at input bank 2's pin-edge corner.
  The new build's detailed route (12 threads), run again from its global route, stood at 2,544
  violations after pass 5 and 703 after pass 15, 5 h 14 min in all (57,341, 14,332, 12,330,
  4,273, 2,987 after passes 0 to 4, against 47,435, 8,167, 6,033, 992 and 461 on the routed
  run's grid); shorts on M2 and M3 are most of them. Its violations lie under input banks 1 and
  2 and at the partition's lower edge beneath them. The mend stage had not ended when the
  session did. With the three-cut rail stacks that were to ease it, the global router counts 43,786 more
  M3 tracks and 1,574 fewer M4 tracks, and the stage's rebuild from its floorplan with them
  overflowed in global route over input banks 1 and 2 (77 minutes, then -1,028 ps of setup): 213
  nets join two pin channels there, most of them read data from the input banks into muxes that
  stand in another bank's channel. The routing database was made by rebuilding the grid after
  the six-cut build's global route (`flow/regrid.tcl`), which `make` alone does not reproduce
- static IR drop in the stage (4.74%) and at the top (2.18%): each stage register file draws
  6.7 mW, and the first one's supply bars met one VDD strap. The new build has 0.216 um straps
  with a second pair over each file and via stacks every 5.4 um (an own estimate, not sign-off,
  read 8.0 mV at the files against 46.4 mV)
- the top's `drc`: M6 wider than 640 nm (2,110 markers, where the M5-to-M8 via stacks met the
  1.6 um M8 straps), the H-tree's double width on M6 and M7 (an even multiple of the minimum,
  which the deck forbids) and 2 markers inside stage 3, at the stage's own router violations. The
  new build has four-row stacks and trunks at three times the minimum width; a read of its routed
  database found no grid M6 shape over 640 nm. And `levels`, which follows the partitions' runs
- the top's setup (-107.5 ps) and hold (-61.4 ps, scan inputs into stage 3), its ring_clk
  register clock slew (219.6 ps on 64 pins: leaves stood up to 188 um from their registers, and
  the flow now moves them) and one pin of signal slew, with `scan_out[0]` unbuffered (now
  buffered); its SLVT share (43.86%) from the Vt ECO on a small cell count
- insertion (894.3 ps) and skew (426.9 ps) over both levels, and the H-tree tap spread at SS
  (35.0 ps)
- the top-hat partition's tree is about 107 ps shorter at SS than the stage's (clock-tree paths
  in the views, 226.1 against 333.2 ps), so its registers switch before the top's register
  cluster, which follows the partitions' mean insertion and gives the top's port budgets their
  reference: a dry run of the top's new ECO steps read -33 to -48 ps of setup at the top-hat
  partition's stream inputs (flow's timer). `CTS_ROOT_DELAY_PS` adds delay at a partition's
  tree root; a trial (90 ps asked, 100 ps added) went only as far as the tree
- the top-hat partition's utilisation is 49.7% against 53%, and the area above it (47.4 um) misses
  the 10 um channel target
- the engine is about twice the planned cell count even at the smallest accepted `CHORDS`
- mutant survivors, listed in the run records
- no target writes the top's own LEF and Liberty

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` and `--only coverage` at every level, mutants, the
flow of `morph_stage` through global placement with its placed-database and floorplan checks,
and `signoff run --early` at every level, and ends with `N passed, N failed`.

`make signoff` builds every level from a clean checkout to GDS (route, Vt ECO, the top-hat
partition's physical ECO, the hold trim on the top-hat partition and the top, finish, the
partitions' views, then the top), runs `signoff run` on each level, the project's own checks
(`make own-checks`) and the gate-level scan and reset simulations (`make scan-shift reset-xprop`).
It takes several hours: the stage's detailed routing took two hours on 12 threads with the earlier
grid, and 5 h 14 min (to pass 15, before its mend) with the current one.

Other targets: `make synth-LEVEL`, `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`,
`make eco-LEVEL`, `make eco-route-LEVEL`, `make trim-LEVEL`, `make finish-LEVEL`, `make repair-LEVEL`, `make abstract-LEVEL`,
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
