Runs
====

One row a run that decided something. Slack is at SS (``ss`` Liberty, 5% OCV, 25 ps setup
uncertainty) and hold at FF. Up to placement the clocks are ideal and slack is the flow's own
timer; after the tree it is the flow's timer with propagated clocks; for routed levels it is
sign-off's (``signoff run``, extracted parasitics). Overflow is the global-route figure of the
stage named, DRC the detailed router's count, or sign-off's where the row says so. Global-route
rows marked (GR) are timed on global-route parasitics, the others on placement parasitics.

==========================  ================  ==================  ========  =========  =========  =============  ======  ===========
run                         level             stage               WNS (ps)  TNS (ps)   hold (ps)  overflow       DRC     area (um2)
==========================  ================  ==================  ========  =========  =========  =============  ======  ===========
first synthesis, 4 chords   ``morph_stage``   place+repair        +4.5      0          --         --             --      11,629
place, no channel blockage  ``morph_stage``   place               --        --         --         42,090         --      --
place, 30% channel density  ``morph_stage``   place               --        --         --         30,018         --      --
place, 10% channel density  ``morph_stage``   place+repair        +0.9      0          --         9,200          --      25,411
first synthesis             ``morph_tophat``  place+repair        +73.4     0          --         --             --      about 1,180
place, 30% channel density  ``morph_tophat``  place               --        --         --         43,155         --      --
place, 10% channel density  ``morph_tophat``  place+repair        +12.3     0          --         17,267         --      12,950
placed trial                ``morph_top``     place+repair        -1,072.6  -7,826.7   --         --             --      219,248
stock tree trial            ``morph_stage``   tree, global route  -443.3    -14,036.7  -596.0     not converged  --      --
project tree hooks          ``morph_stage``   tree+repair         -2.6      -9.1       -42.2      --             --      27,049
project tree hooks          ``morph_tophat``  tree+repair         +3.8      0          -50.6      --             --      12,968
SLVT tree buffers           ``morph_stage``   tree+repair         -0.3      -0.3       -20.6      --             --      --
first outline               ``morph_tophat``  place, new RTL      --        --         --         3,852          --      --
220x120.7, empty channels   ``morph_tophat``  place               --        --         --         0              --      --
220 x 120.7, routed         ``morph_tophat``  tree, route         -0.3      --         -45.4      0 (20%)        0       --
Vt-swap ECO, sign-off       ``morph_tophat``  routed, sign-off    -103.5    -106.1     -87.1      0              0       13,067
after the tree              ``morph_stage``   global route        --        --         --         91 (20%)       --      --
tree views of both          ``morph_top``     global, detailed    -126.9    -1,896.8   +10.5      0              0       --
scan by leaf, rebuilt       ``morph_stage``   tree+repair         -0.7      --         -37.6      --             --      --
scan by leaf, rebuilt       ``morph_stage``   global route        --        --         --         50 (20%)       --      --
scan by leaf, rebuilt       ``morph_tophat``  tree+repair         -0.6      --         -23.2      0 (20%)        0       --
scan by leaf, sign-off      ``morph_tophat``  routed, sign-off    -15.2     -61.9      -38.5      0              0       --
stage tree views, glue      ``morph_top``     global route        -87.7     --         +10.3      --             --      --
stage tree views, glue      ``morph_top``     detailed route      --        --         --         0              0       --
scan by leaf, rebuilt       ``morph_stage``   detailed route      --        --         --         50 (20%)       3       --
stage views of the tree     ``morph_top``     global, detailed    -90.0     -382.7     +10.8      0              0       --
15 passes, 12 threads       ``morph_stage``   detailed route      --        --         --         50 (20%)       4       --
Vt-swap ECO, sign-off       ``morph_stage``   routed, sign-off    -359.1    -23,210    -141.8     50 (20%)       4       11,744
clock nets on M4 and up     ``morph_stage``   global route (GR)   -722.4    --         -310.2     --             --      --
SRAM buffers at driver      ``morph_stage``   global route (GR)   -1,020.6  -131,232   -353.5     --             --      --
stage GR views              ``morph_top``     tree+repair         -170.0    --         --         --             --      --
pin slew limit 320 ps       ``morph_top``     tree+repair         -2.8      --         --         --             --      --
pin slew limit 320 ps       ``morph_top``     global route        -1.3      --         +10.2      0              --      --
pin slew limit 320 ps       ``morph_top``     detailed route      --        --         --         0              0       --
Vt-swap ECO, sign-off       ``morph_top``     routed, sign-off    -107.5    -607.1     -61.4      0              0       300.6
gates held, new grid        ``morph_stage``   tree+repair         -15.3     --         -32.4      --             --      --
gates held, new grid        ``morph_stage``   global route (GR)   -280.0    -136,908   -97.2      0              --      --
gates held, new grid        ``morph_stage``   detailed, pass 6    --        --         --         0              828     --
new stage pins, grid        ``morph_top``     tree, routed        -24.8     --         +10.1      0              0       --
port hold at last gate      ``morph_tophat``  physical ECO (GR)   -60.7     --         --         --             238     --
three-cut stacks rebuilt    ``morph_stage``   global route (GR)   -1,028.1  -99,059    -291.3     0 (77 min)     --      --
six-cut tree, grid rebuilt  ``morph_stage``   global route        --        --         --         2,070 (stop)   --      --
grid rebuilt after GR       ``morph_stage``   GR repair (GR)      -163.5    -61,882    -82.6      0              --      --
grid rebuilt after GR       ``morph_stage``   detailed, pass 5    --        --         --         0              2,544   --
current flow, rebuilt       ``morph_tophat``  global route (GR)   -80.7     -810       -34.2      0              --      --
tree buffers 35 um apart    ``morph_tophat``  global route (GR)   -81.9     -707       -43.2      0              --      --
current flow, rebuilt       ``morph_tophat``  detailed route      --        --         --         0              0       --
ECO, full reroute           ``morph_tophat``  routed, sign-off    -98.2     -180.0     +8.4       0              0       --
hold cells after setup      ``morph_tophat``  routed, sign-off    -9.5      -51.4      +7.2       0              0       --
regrid stage GR views       ``morph_top``     detailed route      --        --         --         0              0       --
channel density 5%          ``morph_stage``   global route        --        --         --         3,029 (stop)   --      --
second ECO round (trial)    ``morph_tophat``  routed, sign-off    -8.6      -63.6      +9.0       0              0       --
hold trim, first round      ``morph_tophat``  routed, sign-off    +2.9      0          +7.2       0              0       --
splits, second round, trim  ``morph_tophat``  routed, sign-off    +2.5      0          +7.5       0              0       1,864.5
stage route again (s9)      ``morph_stage``   detailed route      --        --         --         0              703     --
root delay 90 ps (trial)    ``morph_tophat``  tree+repair         +0.1      --         -41.4      --             --      --
narrow grid, dense files    ``morph_stage``   global route        --        --         --         4,142 (stop)   --      --
channel strays              ``morph_stage``   global route        --        --         --         1,411 (stop)   --      --
gates spread, no NDR (s14)  ``morph_stage``   GR repair (GR)      -460.1    -34,512    -71.9      0              --      --
gates spread, no NDR (s14)  ``morph_stage``   detailed route      --        --         --         0              0       --
gated roots moved (s15m)    ``morph_stage``   GR repair (GR)      -356.7    -25,739    -54.8      0              --      --
and fan-in SRAM clocks      ``morph_stage``   GR repair (GR)      -347.4    -26,719    -59.5      0              --      --
Vt ECO (s14)                ``morph_stage``   routed, sign-off    -207.7    -2,134     -72.3      0              0       --
top on s14, old abstract    ``morph_top``     routed, sign-off    -129.8    -5,725     -50.5      0              0       --
hold at GR repair (s15)     ``morph_stage``   GR repair (GR)      -347.4    -26,862    -52.0      0              --      --
s15 routed, 10 threads      ``morph_stage``   detailed route      --        --         --         0              3       --
s15, three mend rounds      ``morph_stage``   detailed route      --        --         --         --             26      --
Vt ECO (s15)                ``morph_stage``   routed, sign-off    -63.7     -854.5     -55.0      0              26      --
physical ECO, GR settings   ``morph_stage``   ECO detailed        --        --         --         --             9,967   --
placement ECO (s15)         ``morph_stage``   ECO detailed        --        --         --         --             0       --
root delay 180 ps (trial)   ``morph_tophat``  physical ECO        -25.2     -900.7     -38.8      --             --      --
cluster on the mean         ``morph_top``     tree+repair         -120.6    --         +10.9      --             --      --
cluster on mean, Vt ECO     ``morph_top``     routed (SPEF)       -131.7    --         -39.5      0              0       --
cluster on top-hat (t17)    ``morph_top``     tree+repair         -57.8     --         +10.9      --             --      --
credit on cluster (t18)     ``morph_top``     tree+repair         -1.7      --         +10.9      --             --      --
t18 tree, routed            ``morph_top``     detailed route      --        --         --         0              0       --
placement ECO, sign-off     ``morph_stage``   routed, sign-off    -63.7     -853.4     -55.0      0              0       --
top on s15, t18 tree        ``morph_top``     routed, sign-off    +2.5      0          -21.3      0              0       --
scan chain ends (trial)     ``morph_top``     physical ECO        -71.9     -2,362.8   -98.1      --             0       --
second repair pass          ``morph_top``     physical ECO (GR)   +18.6     0          +4.3       --             0       --
port leaves (s16p, trial)   ``morph_stage``   ECO root (SPEF)     -72.9     --         -67.4      --             0       --
second pass, sign-off       ``morph_top``     routed, sign-off    +2.8      0          +10.6      0              0       --
SRAM delays at macro (s17)  ``morph_stage``   ECO root (SPEF)     -37.8     -548.6     -69.4      --             0       --
leaves at tap pin (s17)     ``morph_stage``   ECO root (SPEF)     -37.5     -559.0     -58.8      --             0       --
physical ECO (s17)          ``morph_stage``   routed, sign-off    -12.4     -50.4      -17.4      --             0       --
top on the s17 views        ``morph_top``     routed, sign-off    +2.6      0          +11.3      0              0       --
clean checkout (be5939b)    ``morph_stage``   global route (GR)   -120.9    --         -48.8      0              --      --
clean checkout (be5939b)    ``morph_stage``   detailed route      --        --         --         --             6       --
clean checkout, mend 1-2    ``morph_stage``   detailed route      --        --         --         --             7       --
clean checkout, mend 3      ``morph_stage``   detailed route      --        --         --         --             10      --
clean checkout (be5939b)    ``morph_tophat``  detailed route      --        --         --         --             0       --
clean checkout, ECO root    ``morph_stage``   ECO detailed        --        --         --         --             1,393   --
clean, one ECO round        ``morph_tophat``  routed, sign-off    -11.7     -121.4     -32.7      0              0       1,873.8
clean, second round         ``morph_tophat``  routed, slack only  -6.6      -14.4      -28.9      0              0       --
clean, ECO root, all nets   ``morph_stage``   ECO detailed        --        --         --         --             1       --
clean, ECO repair (GR)      ``morph_stage``   ECO global route    +9.2      0          -27.2      --             --      --
clean, ECO repair, incr.    ``morph_stage``   ECO detailed        --        --         --         --             2,140   --
port leaves, both corners   ``morph_tophat``  trial, no route     -72.0     --         -44.7      --             --      --
lower vias, drc (trial)     ``morph_top``     routed, drc only    --        --         --         --             0       --
third round, new port hold  ``morph_tophat``  routed, slack only  -7.9      -9.0       -21.2      0              0       --
clean, repair, all nets     ``morph_stage``   ECO global route    +13.9     0          -27.2      --             300     --
port hold strip (trial)     ``morph_stage``   ECO global route    +24.9     0          -27.2      --             --      --
port hold strip, routed     ``morph_stage``   routed, partial     -11.8     -97.2      -4.5       --             2       --
tree in channels (GR)       ``morph_tophat``  global route (GR)   -56.5     --         -80.2      0              --      --
registers in strip (GR)     ``morph_tophat``  global route (GR)   -17.3     --         -7.8       0              --      --
core 110.97 um (trial)      ``morph_tophat``  global route        --        --         --         4,512 (stop)   --      --
core 110.70 um, strip       ``morph_tophat``  global route        --        --         --         5,174 (stop)   --      --
first build (033754d)       ``morph_tophat``  routed, sign-off    +3.0      0          +0.4       0              0       --
built again (58c6e74)       ``morph_tophat``  routed, sign-off    +2.5      0          +1.8       0              0       1,860.7
core 159.57 um              ``morph_stage``   global route        -112.0    --         -47.1      0              --      --
core 159.57 um              ``morph_stage``   detailed route      --        --         --         --             0       --
4 threads, make's order     ``morph_tophat``  routed, sign-off    +3.0      0          +0.8       0              0       1,860.0
159.57 um, 10 threads       ``morph_stage``   detailed route      --        --         --         --             1       --
ECO root, all nets          ``morph_stage``   ECO detailed        --        --         --         --             0       --
ECO repair, all nets        ``morph_stage``   ECO detailed        --        --         --         --             2       --
159.57 um, ECO chain        ``morph_stage``   routed, sign-off    -17.0     -153.4     -14.2      0              0       12,047.3
repair on routed wires      ``morph_stage``   ECO detailed        --        --         --         --             387     --
top on the new views        ``morph_top``     global route (GR)   -1.7      --         -11.9      --             --      --
top on the new views        ``morph_top``     routed, sign-off    +0.8      0          +9.8       0              0       299.4
4 threads, 31 December      ``morph_tophat``  routed, sign-off    +2.5      0          +1.8       0              0       1,860.7
ECO at global route         ``morph_stage``   global route (GR)   -0.1      --         +6.0       --             --      --
ECO at global route         ``morph_stage``   detailed route      --        --         --         --             0       --
ECO repair, all nets        ``morph_stage``   ECO detailed        --        --         --         --             0       --
ECO at global route         ``morph_stage``   routed, sign-off    -8.5      -24.8      -5.8       0              0       12,041.2
==========================  ================  ==================  ========  =========  =========  =============  ======  ===========

The row "port leaves, both corners" is the flow's timer on the routed top-hat partition's SPEF,
with placement estimates for its new leaf nets (reach 80 um), before hold repair; "clean, ECO
repair (GR)" is the ECO's own report on global-route parasitics after its edits; "lower vias,
drc (trial)" is sign-off's deck on 570 windows of a top built on the stage's Vt-ECO database;
"clean, repair, all nets" was stopped in detailed routing at its eighth pass (300 violations);
"port hold strip, routed" is ``signoff run --only slack,clocks,electrical,routing`` on the
finished stage, whose DRC column is sign-off's routing count, as in "159.57 um, ECO chain" (the
router left 2 spacings there that sign-off's rules do not flag). The rows "tree in channels (GR)"
and "registers in strip (GR)" give the stream inputs' worst setup at SS and the design's worst
hold at FF on global-route parasitics before the physical ECO; the two shorter top-hat cores were
stopped in global routing with the congestion markers named; "first build (033754d)" failed
sign-off's ``equiv``, ``rtl`` and ``gatesim`` (see its run record).
Area is the flow's design area (cells and macros) after repair; for the first syntheses it is the
standard-cell area alone. Hold is not judged before the clock tree. The
stock tree trial was stopped in global routing, so its last slack is from the repair after the
tree. Hold of the tree runs is the worst at FF; their area is standard cells and macros. The
top's rows were built on partition views from their tree databases (both partitions in the first,
the stage alone in the second, with the routed top-hat partition's views), since the routed stage
was not ready. They were routed in 41 minutes on 3 threads and 20 minutes on 6 threads, with no
violation left.

Records:

* ``2026-12-25-first-synthesis.rst``: cell counts and the choice of ``CHORDS = 3``
* ``2026-12-25-link-credits.rst``: the row rate from 88 to 64 cycles
* ``2026-12-25-partition-placement.rst``: bank pin channels and setup at placement
* ``2026-12-25-top-trial.rst``: the placed trial of the top and why it misses
* ``2026-12-25-own-checks.rst``: the project's own checks on bad inputs
* ``2026-12-25-stage-stock-tree-trial.rst``: the stage through the stock clock tree, stopped
  in global routing
* ``2026-12-25-stage-tree-hooks.rst``: the stage's tree with the project's hooks, the SDC read
  again after the tree and the SRAMs clocked 50 ps early
* ``2026-12-25-tophat-channels.rst``: the top-hat partition's outline and channels for routing
* ``2026-12-25-partition-routing.rst``: both partitions from the tree to GDS, the ECO and the port
  registers
* ``2026-12-25-signoff.rst``: the sign-off runs, with the command's own lines
* ``2026-12-25-scan-by-leaf.rst``: hold buffers on the shift paths, the chains stitched again by
  clock leaf, both partitions rebuilt, the top's cluster glue
* ``2026-12-26-stage-and-top-routed.rst``: the stage and the top routed to GDS, their sign-off
  runs, the stage's late clock gates, the top's pin slew limit and the physical ECO
* ``2026-12-26-grid-and-clock-gates.rst``: the stage's register-file grid and the own IR
  estimate, clock gates held through the tree, the top's deck misses, the stage's detailed route
  stopped at pass 6, the top-hat partition's physical ECO
* ``2026-12-26-regrid-and-route.rst``: the top-hat partition rebuilt with port hold on the port's
  branch and a full reroute in its ECO, signed off again; the stage's global route with three-cut
  stacks, its grid rebuilt after global route, slew repair there, and its detailed route
* ``2026-12-26-hold-trim.rst``: the ECO sessions' reading of the port budgets, the hold trim by
  Vt swap one corner a session, ECO splits of long nets and far clock sinks, the top-hat
  partition signed off (SIGNOFF PASS), the stage's detailed route run again, the top-hat
  partition's short tree against the top's cluster and a root-delay trial
* ``2026-12-27-stage-grid-strays-gates.rst``: the stage's narrow grid with dense pairs over its
  register files, cells kept out of other banks' channels, its row-pass clock gates spread, its
  clean detailed route and sign-off, the gated-root and fan-in SRAM clock trials, and the top
  built again on it
* ``2026-12-27-gated-roots-eco-route.rst``: the stage routed with gated roots and fan-in SRAM
  clocks, the physical ECO's global route, a placement ECO at an SRAM's edge, the root-delay
  trial on the routed top-hat partition, the top's cluster on the top-hat partition's insertion
  with a late branch, SLVT recovery, and the top built again from its synthesis step
* ``2026-12-27-top-repair-and-port-clocks.rst``: the RTL checks' arming after a gate-level
  failure from a random start, the top's M4 width markers traced, the scan-chain-end trial at the
  top, the top's second physical ECO pass and sign-off, the stage's port-register leaves (trial)
* ``2026-12-27-stage-port-leaves-and-sram-skew.rst``: the stage's physical ECO with port-register
  leaves at the tree pin, SRAM clock delays and clock splits in a root phase, its repair phase's
  three stops, the stage signed off again (clocks met), the top's ECO chain on the stage's new
  views and its sign-off, the top's port registers traced
* ``2026-12-28-clean-checkout-build.rst``: the first ``make signoff`` from a clean checkout over
  two sessions (the stage's route with 10 violations left after three mend rounds, its physical
  ECO's root phase stuck at 1,393 on its split clock nets, the top-hat partition's sign-off after
  one physical ECO round), the four flow faults that it found, the supply vias on the register
  files made one M4 width lower, a dry run of port-register leaves aimed early for the link
  receiver, the top-hat partition's stream-input window read from sign-off's reports, the
  stage's root phase routed whole (1 violation) and its repair phase routed incrementally (2,140),
  the port hold repair's new rule (trials without routing, then a third ECO round on the top-hat
  partition) and the port-register leaves at both corners (trial without routing); the
  receiver's port-fed registers read one corner a session, the port hold strip (trials to global
  route, then the stage's repair phase routed whole, finished and judged by sign-off's timing,
  clock and routing checks)
* ``2026-12-29-flush-order-and-outlines.rst``: the stream slave's FLUSH and commit order mended
  with three bench runs that failed before, the utilisation check held to half a row, the
  stage's taller outline (routed with no violation), the top-hat partition's shorter cores
  (global route not cleared), its tree kept in the strip, the scan restitch fault that changed
  its final netlist, and its build again to ``SIGNOFF PASS``
* ``2026-12-30-stage-and-top-on-new-views.rst``: every level laid out again on the current RTL
  by the level targets, the top-hat partition signed off on 4 threads, the stage's ECO chain on
  its 159.57 um outline and its sign-off misses, a repair round on the routed stage (stopped in
  its mend), the top built early in a folder of its own and signed off on the new views apart
  from port skew, the own checks over both levels
* ``2026-12-30-stage-inset-and-routed-repair.rst``: both partitions built again from synthesis,
  the stage with its SRAM clock buffers 12 um in from the macros' edges and with hold Vt swaps
  and setup sizing on its routed wires after its physical ECO (flow's timer figures, no sign-off
  run on it), the top-hat partition signed off again, the top routed on the stage's root-phase
  views only
* ``2026-12-31-reset-during-output.rst``: the ``resets`` run's core reset while the output
  streams, on the RTL as it stands and on a copy without the compute stage's reset
* ``2026-12-31-stage-eco-at-global-route.rst``: both partitions built again from synthesis,
  the stage with its physical ECO's root phase at global route, its repair phase on the routed
  wires and the Vt ECO again, and its sign-off (setup and hold-at-TT better, new slew misses);
  the top-hat partition signed off again

Pictures of the placed levels: ``morph_stage_placed.png``, ``morph_tophat_placed.png``,
``morph_top_placed.png``; of the routed levels, from the builds of
``2026-12-30-stage-and-top-on-new-views.rst``: ``morph_tophat_routed.png``,
``morph_stage_routed.png``, ``morph_top_routed.png``; of the stage of
``2026-12-31-stage-eco-at-global-route.rst``: ``morph_stage_routed_eco_at_global_route.png``.

``signoff.csv`` holds the figures that ``signoff run --record`` wrote.
