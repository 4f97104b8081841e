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
both modes. The top-hat partition is signed off (`SIGNOFF PASS morph_tophat`, 27 checks:
`runs/2026-12-26-hold-trim.rst`). The stage was built again from its floorplan with a narrower
grid, its cells kept out of other banks' channels and its row-pass clock gates spread
(`runs/2026-12-27-stage-grid-strays-gates.rst`): its detailed route ended clean in 45 minutes
(against 703 violations after 5 h 14 min before), and its sign-off passes routing, ir (0.95%),
drc and 21 other checks, with slack (-207.7 ps setup, -72.3 ps hold), clock slew and signal slew
open. The top was built again on that stage's views: its electrical, clock-slew and ir checks
now pass (static drop 1.46%), its setup misses by 129.8 ps at the top-hat partition's inputs and
its hold by 50.5 ps at FF, and its floorplan came from a synthesis database that still held the
stage's earlier abstract, so its via stacks stand on the stage's old straps (`macros` and `lvs`
fail on that; the top must be built again from its synthesis step). Its `drc` reads M5 bends and
widths at the edges of the stage's straps, for the same reason, and 261 M4 width markers over
stage 3's third register file; the earlier M6 width markers are gone.

## Targets and results

Figures come from the runs recorded in `runs/2026-12-27-stage-grid-strays-gates.rst` (the stage
built from its floorplan, routed, Vt ECO, finish and views, and the top built from its floorplan
on those views, with the flow of commit ff4360c; `signoff run` with the configurations of
ff4360c; own checks and gate-level simulations on those levels) and, for the top-hat partition,
in `runs/2026-12-26-hold-trim.rst` (built from its floorplan with the flow of ad92d28, its
second ECO round, trim, finish and views with the flow of f2a0330, and `signoff run` with the
configurations of d763985). Routed figures are sign-off's (`signoff run`, extracted parasitics)
or the project's own checks (`make own-checks`, flat timing on each level's final netlist and
SPEF). Estimates are named as such. The figures in this README come from the runs recorded up to
commit 0eb87c4.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.125 GHz (888 ps) | top-hat met (+2.5 ps); stage -207.7 ps (41 endpoints, chord 2's delay buffer into its extrema bank); top -129.8 ps (73 endpoints, return station 1 into the top-hat partition's ret_data); flat over both levels -207.8 ps | top-hat `runs/2026-12-26-hold-trim.rst`; others `runs/2026-12-27-stage-grid-strays-gates.rst` |
| hold | met at every corner | top-hat met (+7.5 ps at FF); stage -72.3 ps at FF (105 endpoints) and -58.4 ps at SS (458); top -50.5 ps at FF (16, stage 3's ring output into the top's ring register); flat -58.4 ps at SS, -52.0 ps at FF | top-hat `runs/2026-12-26-hold-trim.rst`; others `runs/2026-12-27-stage-grid-strays-gates.rst` |
| throughput | 4 pixels a cycle, 64 cycles a row | 64.00 cycles a row | sign-off `bench` at every level |
| ring clock, modes | 250 MHz asynchronous; func and shift (200 MHz) | constrained in both modes at every level; sign-off's `sdc`, `constrained` and `crossings` pass at every level | `runs/2026-12-27-stage-grid-strays-gates.rst` |
| stream and ring port budgets | 400 ps; 1.6 ns | in the SDCs; sign-off's port skew passes at every level | `runs/2026-12-27-stage-grid-strays-gates.rst` |
| H-tree tap spread | 30 ps | 15.3 ps at SS, 13.6 ps at FF (own check, routed) | `runs/2026-12-27-stage-grid-strays-gates.rst` |
| insertion, skew | 595 ps; 100 ps over both levels | insertion 809.8 ps at SS (miss), 536.5 ps at FF; skew 373.2 ps at SS, 237.0 ps at FF (misses; own checks, routed) | `runs/2026-12-27-stage-grid-strays-gates.rst` |
| hold buffers | under 10% of cell area | top-hat 1.88%, stage 1.71%, top 4.71% | `make own-checks`, `runs/2026-12-27-stage-grid-strays-gates.rst` |
| SLVT cells | at most 28% a level | top-hat 11.81%, stage 12.97%, top 47.99% (miss) | `make own-checks`, `runs/2026-12-27-stage-grid-strays-gates.rst` |
| utilisation | 53% in both partitions | stage 55.7%; top-hat 49.7% (widened for routing) | `make own-checks`, `runs/2026-12-27-stage-grid-strays-gates.rst` |
| top channels | at most 10 um | 9.984 um between partitions; 47.4 um free above the top-hat | `doc/spec.rst` |
| routing layers | partitions M1-M5, top to M7, M8/M9 power | every level routed clean (sign-off `routing` passes at every level; `drc` passes in both partitions; the top's `lvs` finds one short where its via stacks stand on the stage's old straps) | top-hat `runs/2026-12-26-hold-trim.rst`; others `runs/2026-12-27-stage-grid-strays-gates.rst` |
| static IR drop | 3% per rail (1% partitions, 2% top) | top-hat passes; stage 0.81% VDD, 0.95% VSS; top 1.46% VDD, 1.39% VSS (top laid out on the stage's earlier abstract) | top-hat `runs/2026-12-26-hold-trim.rst`; others `runs/2026-12-27-stage-grid-strays-gates.rst` |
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
  `gatesim`, `equiv`, `mutants` and `bench` passing at every level and `lvs` and `drc` in both
  partitions; on the final netlists every scan chain flushes and no control output is unknown
  after reset (`make scan-shift reset-xprop`)
- the top-hat partition: `SIGNOFF PASS morph_tophat` (27 checks, both modes, extracted
  parasitics): setup +2.5 ps at SS, hold +7.5 ps at FF, clock slew 23.7 ps at TT, signal slew
  0.298 ns at SS. Its database took two physical ECO rounds, each followed by a hold trim;
  `make signoff` runs one round and one trim, and has not been run from a clean checkout
- the stage's routing and static drop: its detailed route ends clean (0 violations after pass
  14, 45 min on 10 threads), and sign-off's `routing`, `drc` and `ir` pass (0.81% on VDD, 0.95%
  on VSS, against 1%), with 0.12 um straps and three 0.216 um pairs a pitch over each register
  file, no cell left in one bank channel on a net with pins in another, and the row-pass clock
  gates spread (`runs/2026-12-27-stage-grid-strays-gates.rst`)
- the project's own sign-off scripts (`checks/`, `checks/sim/`), each seen failing on a spoilt
  input, run by `make signoff` after the sign-off command, and run here on the routed levels
  (`make own-checks`: 11 pass, 12 fail, listed in the run record; every scan chain flushes and no
  control output is unknown after reset at every level)

Open (each sign-off miss stands in `signoff/pending` with its figure):
- the stage's timing: setup -207.7 ps at SS (41 endpoints), hold -72.3 ps at FF and -58.4 ps at
  SS. The worst setup path writes chord 2's extrema bank from a register behind a clock gate
  (ICGx1) that drives the wire to its branch's root: 172 ps in the gate, and the launch clock
  arrives 340 ps after the SRAM's; the data path alone takes 698 ps. The hold misses at SS are
  the other side of the same skew (an extrema bank's read data into registers behind
  `u_gate_back`). A trial with the gated roots beside their gates (`CTS_GATE_ROOTS`) and SRAM
  clocks set from their fan-in registers (`SRAM_CLOCK_REFERENCE = fanin`) took the worst setup
  at global route from -460.1 to -347.4 ps (flow's timer); its detailed route was stopped
  twice to give the machine to the runs above, and has not been routed
- the stage's clock slew (283.2 ps at TT on 86 register clock pins behind that gate) and signal
  slew (0.418 ns on 8 pins, the gated branches' root nets). The physical ECO that repairs them
  (slew repair, splits of far clock sinks, 766 hold buffers in its session) stalled in its
  incremental global route on the stage, one thread, after 42 minutes, and was stopped; its
  routed database takes the Vt ECO only
- the top: built on the stage's earlier abstract (above), so `macros` (VDD and VSS pins differ
  from the stage's LEF) and `lvs` (one short, VDD to ring_data[114], [18] and [50]) fail; its
  setup (-129.8 ps at SS on 73 endpoints, return station 1 into the top-hat partition's
  ret_data) and hold (-50.5 ps at FF, stage 3's ring output into the top's ring register; 5.6 ps
  on one scan output); `drc` (7,715 M5 bends, 176 M5 and 261 M4 widths, 8 M5 spacings) and
  `levels`, which follows the stage's open run; its SLVT share (47.99%) from the Vt ECO on a
  small cell count
- insertion (809.8 ps at SS against 595) and skew (373.2 ps at SS, 237.0 ps at FF, against 100)
  over both levels, both at the stage's gated branch above; the H-tree tap spread now passes
  (15.3 ps at SS)
- the top-hat partition's tree is about 107 ps shorter at SS than the stage's (clock-tree paths
  in the views, 226.1 against 333.2 ps, from the stage's earlier build), so its registers switch
  before the top's register cluster, which follows the partitions' mean insertion through a
  chain of delay buffers: the top's worst setup path runs from that cluster's return station
  into the top-hat partition. `CTS_ROOT_DELAY_PS` adds delay at a partition's tree root; a
  trial (90 ps asked, 100 ps added) went only as far as the tree. Clocking the return stations
  that feed the top-hat partition from an earlier point of the cluster's chain is the other way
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
It takes several hours: the stage's detailed routing took 45 minutes on 10 threads, and each
level's sign-off run from half an hour (the stage) to over an hour (the top).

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
