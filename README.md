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
both modes. The top-hat partition is signed off (`SIGNOFF PASS morph_tophat`, 27 checks; run
again on 27 December with the RTL checks' new arming: `runs/2026-12-27-top-repair-and-port-clocks.rst`).
The stage signs off OPEN on `slack` alone (26 checks pass): after a physical ECO that gave its
port registers leaves of their own near the mean clock arrival, delayed six SRAMs' clocks and
split its long clock leaves, its clock slew (57.7 ps at TT) and port-register skew (42.8 ps at SS)
pass, setup is -12.4 ps at SS on 9 endpoints and hold -17.4 ps at FF on 29, the link receiver's
port-fed registers (`runs/2026-12-27-stage-port-leaves-and-sram-skew.rst`). The top, with its ECO chain run
again on the stage's new views, meets setup (+2.6 ps at SS) and hold (+11.3 ps at FF) in its
sign-off, and `electrical`, `routing`, `lvs` and `ir` pass; `clocks` stays open on its
port-register skew (98.1 ps at SS: the only top registers on port paths are its scan
chain's ends, on the cluster's two branches, and moving them to the mean made the stream inputs
miss setup by 71.9 ps), and `levels` follows the stage's open run. Its `drc`, which failed on
261 M4 width markers at the stage's supply vias on the kit's register files, passes on a trial
top built on a stage with those vias made lower.

The first `make signoff` from a clean checkout (`runs/2026-12-28-clean-checkout-build.rst`) has
brought the top-hat partition to sign-off but not yet the stage or the top: after one physical
ECO round its run reads `SIGNOFF FAIL morph_tophat` (25 checks pass; setup -11.7 ps at SS and
hold -32.7 ps at FF on the stream slave's port-fed registers, VSS drop 1.02% against 1%), where
the signed-off database had taken two rounds, which the recipe now runs too; after the second
round `slack` alone still misses (setup -6.6 ps, hold -28.9 ps), below a clock branch whose first
buffer drives a long wire. The stage's physical
ECO's root phase, routed incrementally, stopped on pins without access and held 1,393
violations; routed whole it ended with one (4 h 24 min on 10 threads). Its repair phase now
takes the global-route step's delay cells off the link receiver's port branches and builds them
again from cells with less SS delay for their FF delay: routed whole and finished, the stage's
hold misses by 4.5 ps at FF on one SRAM write input (every port-fed register meets hold, where
the recorded stage missed by 17.4 ps on 29), setup by 11.8 ps at SS on 27 paths inside the
input buffer; `clocks` (ring clock slew 71.8 ps at TT), `routing` (2 spacing violations) and
`ir` (VSS 1.08% against 1%) fail, 17 other checks pass (`lvs`, `gatesim`, `equiv` among them),
and `drc`, the constraint checks (`sdc`, `constrained`, `exceptions`), `corners`, `parasitics`,
`record` and the level checks, the stage's views and the top were not run on it. The chain also found and
fixed four faults of the flow, and the stage's supply vias on the register files, the cause of
the top's `drc` markers, are now built one M4 width lower: a trial top built on them passes `drc` (recorded in
the same file).

## Targets and results

Figures come from the runs recorded in `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` (the
stage's physical ECO on its routed build `s15`, finish and views; the top's ECO chain again on
those views, finish and GDS; `signoff run --record` on the stage and the top with the flow, RTL
and configurations of commit 35f8af0; own checks and gate-level simulations on the three levels)
and, for the top-hat partition, `runs/2026-12-27-top-repair-and-port-clocks.rst` (its
`signoff run --record` with commit e16d81a, on the database of `runs/2026-12-26-hold-trim.rst`).
The stage's routed build `s15` and the top's routed database come from
`runs/2026-12-27-gated-roots-eco-route.rst`. Routed figures are sign-off's (`signoff run`,
extracted parasitics) or the project's own checks (`make own-checks`, flat timing on each level's
final netlist and SPEF). Estimates are named as such. The figures in this README come from the
runs recorded up to commit 63c44da. The first `make signoff` from a clean checkout (commit be5939b,
its later steps with the flow's fixes up to commit f2822ef, trials without routing, the port hold rule of commit c48deed among them, a third ECO round
on the top-hat partition with commit 41af7ba, and the stage's repair phase with the port hold
strip of commit 3a864a3) has reached sign-off on the top-hat partition (which fails there) and
20 of sign-off's checks on the stage (above); its figures are in
`runs/2026-12-28-clean-checkout-build.rst` and are not in the table.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 1.125 GHz (888 ps) | top-hat met (+2.5 ps); stage -12.4 ps (9 endpoints, `step` into the input buffer's bank 2); top met (+2.6 ps); flat over both levels -170.0 ps (the top-hat partition's inputs against the flat design's mean clock arrival) | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| hold | met at every corner | top-hat met (+7.5 ps at FF); stage -17.4 ps at FF (29 endpoints, the link receiver's port-fed registers), met at SS (+10.6 ps); top met (+11.3 ps at FF); flat -18.4 ps at SS, -29.8 ps at FF | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| throughput | 4 pixels a cycle, 64 cycles a row | 64.00 cycles a row | sign-off `bench` at every level |
| ring clock, modes | 250 MHz asynchronous; func and shift (200 MHz) | constrained in both modes at every level; sign-off's `sdc`, `constrained` and `crossings` pass at every level | `runs/2026-12-27-stage-grid-strays-gates.rst` |
| stream and ring port budgets | 400 ps; 1.6 ns | in the SDCs; sign-off's port-register skew passes at the top-hat partition and the stage (42.8 ps at SS against 44.4) and misses at the top (98.1 ps, its scan chain's ends on the cluster's two branches); the top's stream inputs meet 400 ps against an early register, and miss by 71.9 ps against one at the cluster's mean (trial) | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| H-tree tap spread | 30 ps | 15.9 ps at SS, 10.5 ps at FF (own check, routed) | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| insertion, skew | 595 ps; 100 ps over both levels | insertion 741.4 ps at SS (miss), 505.8 ps at FF; skew 300.5 ps at SS, 202.3 ps at FF (misses; own checks, routed) | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| hold buffers | under 10% of cell area | top-hat 1.88%, stage 2.42%, top 6.55% | `make own-checks`, `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| SLVT cells | at most 28% a level | top-hat 11.81%, stage 12.80%, top 25.78% | `make own-checks`, `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| utilisation | 53% in both partitions | stage 56.0%; top-hat 49.7% (widened for routing) | `make own-checks`, `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| top channels | at most 10 um | 9.984 um between partitions; 47.4 um free above the top-hat | `doc/spec.rst` |
| routing layers | partitions M1-M5, top to M7, M8/M9 power | every level routed clean (sign-off `routing` and `lvs` pass at every level; `drc` passes in both partitions' own draws; the top's `drc` failed on 261 M4 width markers at the stage's supply vias on the kit's register files, and passes on a trial top built on a stage with lower vias) | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst`, `runs/2026-12-28-clean-checkout-build.rst` |
| static IR drop | 3% per rail (1% partitions, 2% top) | top-hat passes; stage 0.86% VDD, 0.92% VSS; top 1.73% VDD, 1.68% VSS (with the partitions' own power: 480.9 mW in all) | `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst` |
| size | about 124,000 cells, 72 SRAMs | 260,600 cells at first synthesis, 60 SRAMs (`CHORDS = 3`) | `runs/2026-12-25-first-synthesis.rst` |

## What is closed and open

Closed:
- specification, interface and review tables in `doc/`
- bit-exact model (`model/`), generated test cases (`tests/cases/`) and the self-checking
  top-level bench (`tb/morph_tb.sv`), eight runs, all passing under the sign-off command's
  `bench` check at every level; coverage (99.8% of lines and branches) in CI
- full RTL (`rtl/`), with `CHORDS = 3` chosen from the first synthesis, and the second reset
  distribution stage at every receiver. RTL freeze: the synthesised RTL is frozen at commit
  de56ca0, its last change. At commit 0580224 the RTL checks (assertions) arm only after six cycles
  of reset in a row, since the reset synchronisers' random start made the top's final netlist fail
  gate-level simulation from one random start; the arming registers drive only assertions, which
  synthesis removes, and the ten modules keep the same cells. Coverage passes in CI (99.8% of lines
  and branches), and every open sign-off miss below has a physical cause in the clock trees,
  routing or grids, none in the RTL
- constraints by level and mode (`constraints/`), sign-off configurations (`signoff/`)
- the flow from RTL to GDS for every level (`flow/`): scan stitched by location and again by
  clock leaf after the tree, the project's clock-tree hooks, the top's scripted H-tree and
  register cluster (on the top-hat partition's insertion, with a late branch for the return
  station that stage 3 drives) with a slew limit on the partitions' pins, routing with a mend
  stage for what the router leaves, a Vt-swap ECO (`make eco-LEVEL`), a physical ECO (`make
  eco-route-LEVEL`, with buffer splits of long routed nets and far clock sinks, a port hold
  repair that picks the delay cell with the most hold for the setup it takes on each port
  branch, on the stage after taking the earlier delay cells off the receiver's port branches,
  and every net routed again after its edits on both partitions) and a placement
  ECO (`make eco-move-LEVEL`) on the routed database, a hold trim by Vt swap judged one corner a
  session (`make trim-LEVEL`), SLVT recovery to LVT where setup allows (`make
  vt-recover-LEVEL`), the final stage and the partitions' LEF and Liberty (slow, typical, fast,
  one corner a session)
- every level routed to GDS with a whole `signoff run` in both modes, recorded in `runs/`, with
  `gatesim`, `equiv`, `mutants` and `bench` passing at every level and `lvs` and `drc` in both
  partitions; on the final netlists every scan chain flushes and no control output is unknown
  after reset (`make scan-shift reset-xprop`)
- the top-hat partition: `SIGNOFF PASS morph_tophat` (27 checks, both modes, extracted
  parasitics): setup +2.5 ps at SS, hold +7.5 ps at FF, clock slew 23.7 ps at TT, signal slew
  0.298 ns at SS. Its database took two physical ECO rounds, each followed by a hold trim. From
  a clean checkout, with one round and one trim, sign-off failed on slack (setup -11.7 ps at SS,
  hold -32.7 ps at FF, the stream slave's port-fed registers), `ir` (VSS 1.02% against 1%) and
  `record`; `make signoff` now runs the second round and trim as well, after which `slack` alone
  read setup -6.6 ps at SS and hold -28.9 ps at FF (no full run)
- the stage's routing, layout, static drop and clocks: sign-off's `routing`, `lvs`, `drc`, `ir`,
  `electrical` and `clocks` pass on the stage after its physical ECO (port-register skew 42.8 ps
  at SS against 44.4, clock slew 57.7 ps at TT against 60;
  `runs/2026-12-27-stage-port-leaves-and-sram-skew.rst`)
- the top's timing and signal slew: setup (+2.6 ps at SS) and hold (+11.3 ps at FF) met in its
  sign-off, with the register cluster on the top-hat partition's insertion and a second physical
  ECO pass that repairs hold on the first pass's extracted clock splits; `electrical` passes;
  SLVT share 25.78% and hold buffers 6.55% (own checks)
- the top's `drc`: its recorded run had 261 markers of M4.W.3 at pdngen's M4-M5 vias that land
  the stage's straps on the register files' M4 supply bars (0.096 um tall in the kit's LEF, four
  times M4's minimum width); the flow now makes those vias 0.072 um tall
  (`flow/pdn_via_height.tcl`, after pdngen, or `make supply-vias-LEVEL` on a routed database),
  and `signoff run --only drc` on a top built on a stage with them passed its deck with no
  marker (570 of the die's 2,850 windows, as the command draws them; a trial top on the
  clean-checkout build's stage after its Vt ECO alone, `runs/2026-12-28-clean-checkout-build.rst`).
  Its pending row is removed
- the project's own sign-off scripts (`checks/`, `checks/sim/`), each seen failing on a spoilt
  input, run by `make signoff` after the sign-off command, and run here on the routed levels
  (`make own-checks`: 15 pass, 8 fail, listed in the run record; every scan chain flushes and no
  control output is unknown after reset at every level)

Open (each sign-off miss stands in `signoff/pending` with its figure):
- the stage's timing: in its recorded sign-off, hold -17.4 ps at FF on 29 endpoints, the link
  receiver's port-fed registers, whose delay cells took about three times as long at SS as at
  FF (the port hold repair, which only added cells, left 33), and setup -12.4 ps at SS on 9
  endpoints (`step` into the input buffer's bank 2). The repair phase now takes those cells off
  and builds the branches again (`ECO_PORT_HOLD_STRIP`): on the clean-checkout build every
  port-fed endpoint meets hold, and sign-off reads hold -4.5 ps at FF on one SRAM write input and
  setup -11.8 ps at SS on 27 paths inside the input buffer, which no step after routing repairs
  on the stage (`runs/2026-12-28-clean-checkout-build.rst`; 20 of sign-off's checks run)
- the stage's `clocks`, `routing` and `ir` on the clean-checkout build: ring clock slew 71.8 ps
  at TT on 5 `u_config` pins (limit 60; not yet read), 2 spacing violations at input bank 2's
  edge, which the mend's one round did not clear (it now stops after a round that removes none),
  and VSS drop 1.08% at an SRAM clock delay cell (limit 1%; not yet read); its `drc` and
  constraint checks were not run
- the top: `clocks`, port-register skew 98.1 ps at SS against 44.4 ps. Its only `clk` registers on
  port paths are its scan chain's ends, and the cluster's two branches (the top-hat partition's
  insertion and the stage's) stand 180 ps apart with the mean between them. Ends moved to the mean
  (`flow/scan_ends.tcl`, trial) made the port budgets count from them, and the stream inputs into
  the top-hat partition then missed setup by 71.9 ps: they meet 400 ps only against an early
  register. No top register stands within 80 ps of the mean (42 before it, 36 after it), and any
  within 44.4 ps would become the budgets' reference, so the item needs the cluster's tree or the
  top-hat partition's clock at the top planned again. `levels` follows the stage's open run
- flat timing over both levels (own check): setup -170.0 ps at SS at the top-hat partition's
  inputs, which the top's own sign-off meets: read flat, the top's port budgets count
  from the mean clock arrival of every register in the design, the stages' included, and the
  top-hat partition's registers switch before it; hold -18.4 ps at SS and -29.8 ps at FF
- insertion (741.4 ps at SS against 595) and skew (300.5 ps at SS, 202.3 ps at FF, against 100)
  over both levels; the H-tree tap spread passes (15.9 ps at SS, 10.5 ps at FF)
- the top-hat partition's tree is about 206 ps shorter at SS than the stage's (257.2 against
  463.6 ps of clock-tree path in the views). Root delay in the partition (trials of 90 ps at the
  tree and 180 ps on the routed partition) cost its port-fed registers their hold, so the top's
  cluster follows the top-hat partition instead
- the top-hat partition's utilisation is 49.7% against 53%, and the area above it (47.4 um) misses
  the 10 um channel target
- the engine is about twice the planned cell count even at the smallest accepted `CHORDS`
- mutant survivors, listed in the run records
- no target writes the top's own LEF and Liberty
- `make signoff` from a clean checkout: its first run reached sign-off on the top-hat partition
  only (failed, above). The stage's detailed route left 10 violations (input banks 2 and 3's
  edges on M3 and M4, supply-strap spacings on M3 by chord 0's banks, one M2 short) that the mend
  did not clear in three rounds. Its physical ECO's root phase then stopped four times on
  pins without access (DRT-1231), mostly scan enables, before a fifth attempt routed, and left 1,393
  violations from its sixth pass to its fifteenth, half of them on clock nets whose wires the
  phase had removed (the ring clock's level-3 nets that its clock splits cut, the clock's root
  net, the port-register leaves); the mend's first round, on 18,875 nets, stopped on another
  such pin, and the step was ended. Routed whole (`ECO_ROOT_REROUTE_ALL`), the root phase ended
  with one violation after three mend rounds (an M3 spacing to VSS); the repair phase after it,
  routed incrementally, held 2,140 violations. Routed whole, with the port hold strip, it ended
  with 7 router violations (2 in sign-off's count), and the finished stage was judged by 20 of
  sign-off's checks, in two `--only` runs (above). The stage's views and the top were not
  built on it (`runs/2026-12-28-clean-checkout-build.rst`)
- the port hold repair's new rule: in a trial without routing on the stage's root-phase
  database it left the same 34 of 38 port-fed endpoints, the worst at -6.8 ps of hold against
  -9.7 ps with the first rule. In a third physical ECO round on the clean-checkout top-hat
  partition (not part of `make signoff`), `--only slack` read hold -21.2 ps at FF on 64
  endpoints (from -28.9 ps on 65) and setup -7.9 ps at SS on 2 (from -6.6 ps on 4): most of its
  stream endpoints lack hold at FF and setup at SS on the same branch, below a clock branch
  whose delay is mostly wire, which no delay cell mends. Port-register leaves aimed at both corners made
  the top-hat partition worse in a trial (setup -72.0 ps, hold -44.7 ps, before hold repair)
  and were not kept; the port hold strip, tried on its third-round database, left 62 of its
  port-fed endpoints (worst -26.0 ps) and is not set for it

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
