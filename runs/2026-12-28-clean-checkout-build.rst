The build from a clean checkout (partial)
=========================================

``make signoff`` had never run from a clean checkout: every recorded level was built step by step,
on several thread counts, with some steps run by hand. On 27 December at 21:12 UTC it was started
on a fresh machine, with an empty build folder, from a clean clone of commit be5939b:

    make -j2 signoff CORES_morph_stage=10 CORES_morph_tophat=4 NUM_CORES=14

The session ended in the stage's placement ECO, just after its detailed route, so this record
gives the run's figures up to there. No level reached ``signoff run`` in it; the sign-off figures
in the README still come from the earlier builds.

What changed for the run (commit be5939b)
-----------------------------------------

- The two partitions build side by side (``make -j2``), with ORFS serial inside each (``-j1``,
  since its rules race under a parallel make) and a thread count a level (``CORES_<level>``,
  ``NUM_CORES`` by default), so that the stage's route can take more threads than the top-hat
  partition's.
- The stage's placement ECO (``ECO_MOVES``) names a hold cell of the earlier route (``s15``). In a
  build where the named cell is missing, or stands more than ``ECO_MOVE_REACH`` (20 um) from its
  new place, the move is now skipped with a warning (FLW-977, FLW-978), and with no move applied
  the reroute list is skipped too (FLW-979). Before, a missing cell stopped the step.
- The input buffer's bank 2 takes a 25 ps later clock at SS in the root phase of the stage's
  physical ECO (``ECO_SRAM_DELAYS``): in the stage's last sign-off it missed setup by 12.4 ps at SS
  on ``ce_in`` from ``step``, with 128 ps of hold at FF on its write inputs
  (``2026-12-27-stage-port-leaves-and-sram-skew.rst``). It has not reached its ECO in this run.

CI on that commit (``.ci/run`` on a clean clone, ``CI_JOBS=3``, ``NUM_CORES=4``): 19 passed, 0
failed.

Step times
----------

From the ORFS logs of the run (elapsed time):

=====================  ======================  =====================
step                   ``morph_stage`` (10)    ``morph_tophat`` (4)
=====================  ======================  =====================
synthesis              2 min 27 s              52 s
floorplan              2 min                   1 min 20 s
global placement       7 min 19 s              48 s
tree                   6 min 56 s              1 min 54 s
global route           23 min 1 s              5 min 30 s
detailed route         4 h 36 min 34 s         61 min 6 s
=====================  ======================  =====================

The CI check above ran alongside for the first 30 minutes, during the stage's placement and
global route.

The top-hat partition
---------------------

Its detailed route ended with no violation, and the Vt ECO ran (``5_4_eco``); the flow's timer
then read the worst hold at FF on ``u_original.bank_address[4][0]``'s ``SI`` (-140.1 ps) and on
the stream slave's ``spare_data`` inputs (-44 to -62 ps), which its physical ECO repairs. It then
waited for the stage, since ``make signoff`` runs each ECO step for both partitions at once.

The stage
---------

Global route: no overflow (M2 36.9%, M3 36.8%, M4 40.1%, M5 13.6% used; 866,468 um); the
step's repair left hold at -48.8 ps at FF (186 endpoints found, RSZ-0064) and setup at -120.9 ps
at SS (flow's timer, global-route parasitics); the channel-stray rule moved 296, 92 and 0 cells
in its three rounds.

Detailed route, 10 threads: 38,566 violations after the first pass (15 min 46 s), 8,400, 6,895,
1,242, 646, then 6 after pass 15, about 1 h 40 min in all. The mend (``flow/drt_mend.tcl``) then
removed the wires of 944 nets round those 6 and routed them again (about 40 minutes, 7 left),
and in its second round 962 nets (about 40 minutes, 7 left again, at the same places); the third
round (962 nets) ended with 10, and the step went on with a warning (FLW-963) at 02:33 UTC, 4 h
36 min after it started. The 7 after the second round are:

- two at input bank 3's east edge on M4 (``net7253`` spacing and ``net7249`` short against
  the macro, ``u_column_pass.u_input_buffer.g_bank[3].u_sram.u_macro``, at x = 164.2 um);
- four M3 spacings to the supply straps (VSS at x = 147.2 um against chord 0's ``bank_1[108]``
  twice and ``bank_3[101]``; VDD at x = 158.2 um against ``net9105``);
- one M2 short between chord 0's ``bank_0[50]`` and ``net11209`` at (125.0, 68.6) um.

The third round kept these and added three M3 spacings: ``_32746_`` to VSS twice at x = 147.2 um,
and ``net12444`` against input bank 2's macro at (136.3, 75.3) um.

The Vt ECO (1,303 endpoints with setup misses before it) left setup at -40.5 ps at SS into chord
1's ``u_forward`` ``head[48]`` registers and hold at -45.0 ps at FF into the link receiver's
``arrived[26]`` (flow's timer on the extracted SPEF; RSZ-0062). The placement ECO then found no
``hold14266`` in this build and skipped its move and reroute list with the new warnings (FLW-977,
FLW-979), where before the step would have stopped. The run was stopped in that step's routing as the session ended; the stage's ``5_route.odb`` is the
Vt ECO's.

The earlier build ``s15`` (10 threads as well) ended its 15 passes with 3 violations after 45
minutes, and its mend went from 3 to 26 in three rounds, all at chord 1's extrema bank 0, where a
placement ECO then moved one hold cell (``ECO_MOVES``); the build before it (12 threads) kept its
last ones at input bank 2's corner. The leftovers thus follow the build, the fixed move of ``s15``
does not serve this one, and the mend has not brought a stage route to zero in either. This
route took more than twice as long as ``s15``'s on the same thread count; the top-hat partition's
route (4 threads) ran beside it for its first 30 minutes, and the machine is another one.

A dry run of the port-register leaves with an aim
-------------------------------------------------

``flow/port_clock.tcl`` now takes ``PORT_CLOCK_BIAS_CELLS``, so that only leaves with a matching
register are aimed ``PORT_CLOCK_BIAS_PS`` before the mean: the link receiver's port-fed
registers, whose hold kept the stage open, gain hold from an earlier clock, while the sender's
would lose output hold. The script alone (no ECO, nothing written) was run on this build's tree
database (``4_cts.odb``, placement parasitics), with ``u_receiver.*`` and 0 or 30 ps: with 30 ps,
9 of the 23 leaves took the aim; 3 of them (``clknet_leaf_15``, ``16`` and ``17``, 6 registers)
found no tree net within 40 um that brought them half-way and stayed where they were, and 3
(``clknet_leaf_0``, ``1`` and ``14``, 26 registers) took the same tree net as without the aim,
since no earlier net lies within reach. The aim therefore buys little on this tree as it stands;
it has not run in an ECO.

The chain continued (28 December, second session)
-------------------------------------------------

The machine and the build folder were kept, so the run went on from where it had stopped, by the
level targets in the order of the ``signoff`` recipe, in the same clone. The stage's placement ECO
was not run again: with no move applied (FLW-977, FLW-979) it only routes with nothing removed.
The chain ran into four faults of the flow, each fixed and taken into the clone before the step
that needed it (``git pull``, between steps), so that its later steps ran with commits up to
56c3814:

- The stage's physical ECO stopped in its root phase: ``[ERROR FLW-1040] ECO_SRAM_DELAYS: no
  instance matches u_input_buffer.g_bank?2?.u_sram.u_macro``. The entry added for the input
  buffer's bank 2 in commit be5939b lacked its parent's name; it now reads
  ``u_column_pass.u_input_buffer.g_bank?2?.u_sram.u_macro`` (63d9b17). The step had written
  nothing, and ran again from its extraction.
- The top-hat partition's hold trim stopped in its first round with ``[ERROR STA-0511]
  find_timing_paths command failed``: one of its 52 setup endpoints under 2 ps was an output port
  (``dn_data[23]``), which the script looked up as a pin. It now takes a port as well (2b31893).
- The stage's root phase stopped four times in a row in its detailed route with DRT-1231 (a pin
  without access point), each time on one or two other pins (scan enables of chord 2's and chord
  1's registers, once a row pass register's ``D``); the fifth attempt, the last that the script
  then allowed, went through. The
  limit is now ``DRT_MEND_ATTEMPTS`` (10) (4e989fe); the running step kept the old one.
- The top-hat partition's signed-off database had taken two physical ECO rounds, each with a hold
  trim (``2026-12-26-hold-trim.rst``), where ``make signoff`` ran one. After one round its sign-off
  missed (below); the recipe now runs a second round and trim for it (``ECO_ROUTE_AGAIN_PARTITIONS``,
  56c3814).

The supply vias on the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's 261 markers of M4.W.3 are the M4 of ``via4_5_216_96_2_1_250_58``, pdngen's M4-M5 via
where a dense 0.216 um strap crosses a register file's supply bar (0.096 um tall in the kit's
LEF, with no layout in its GDS): 216 x 96 nm of M4, two cut rows of 216 x 24 nm, 7 nm of M4 beyond
the outer cut edges. The deck flags an M4 shape whose vertical edge is 48, 96, ... 480 nm long
(an even multiple of the 24 nm minimum), wants 11 nm of M4 beyond a V4 cut on two opposite sides
and M4's horizontal edges on a 24 nm grid. The bars' centres lie on that grid, so an M4 of 72 nm
from 24 nm below the centre to 48 nm above it lies inside the bar, keeps its edges on the grid
and holds one cut row with 12 and 36 nm of enclosure. ``flow/pdn_via_height.tcl`` makes every
such via definition one minimum width lower, with the cut rows that fit, and checks that no
supply via with an M4 bottom keeps an even multiple (FLW-1053). It runs after pdngen
(``POST_PDN_TCL``) and, for a grid built before it, on a routed database (``make
supply-vias-LEVEL``); no wire or cell moves. On the stage's floorplan database of this build it
changed the one definition, used by 198 vias, and then checked 32,639 supply vias with an M4
bottom; its check alone on the database before the edit stops with FLW-1053, as it should. The
floorplan step with the hook (``do-2_4_floorplan_pdn`` on a copy of this build's tapcell
database) printed the same. Read back by KLayout from the DEF that OpenROAD writes, the via's M4
spans y = 23,304 to 23,376 nm and its cut 23,316 to 23,340 nm. Whether the top's ``drc`` then
passes is not known until the top is rebuilt on a stage that has the step.

The stage's physical ECO, root phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root phase (10 threads) moved the 76 port registers onto 22 new leaves (the worst -22.4 ps
from the mean at SS by its estimate, before wires), delayed seven SRAM clocks (chord 2's extrema
bank 1 by 4 cells, 93.5 ps at SS, against 80 asked), split three scan-enable nets and three ring
clock nets (``clknet_3_0_0_ring_clk``, ``clknet_3_4_0_ring_clk``, ``clknet_3_6_0_ring_clk``, for
the ring reset and ``u_config.u_node.ring_out_data`` registers), legalised 40 new or resized cells
and removed the wires of 40 nets. Its detailed route stopped with DRT-1231 on
``u_column_pass.g_chord[2].u_chord.result[69]``'s and ``u_forward.g_group[0].head[41]``'s ``SE``,
then on two other scan enables of chord 2, on ``g_row[1].u_row_pass.g_forward_entry[0].value[29]``'s
``D`` and on chord 1's ``second[119]``'s ``SE``, each time in the first pass; the fifth attempt
routed. It read
2,358 violations after the first pass, 1,491 after the second, and 1,393 from the sixth to the
fifteenth: 808 shorts, 349 end-of-line keep-outs, 104 metal spacings, 69 cut spacings, 35
end-of-line spacings and 28 cut shorts. 699 of them name a clock net: the three split ring clock
nets 103, 100 and 93 times, the clock's root net ``clknet_0_clk`` 80, the new port-register leaves
and their parent nets, and the scan-enable splits' nets 65 and 59; they lie along those nets,
around the splits at the partition's south edge (x = 160 to 280 um) and chord 0's scan-enable
splits (y = 60 to 80 um). The mend's first round removed the wires of 18,875 nets round them:
34,540 violations after its first pass, 6,072 after its second, then DRT-1231 again, on
``u_config.holding_enable[0]``'s ``D``, and its second attempt started from the first pass. The step was ended at 07:23 UTC, 4 h after its start, with ``5_route.odb`` still the
Vt ECO's. The root phase of build ``s17`` (``2026-12-27-stage-port-leaves-and-sram-skew.rst``:
port leaves, SRAM delays, clock splits on chord 2's ``buffer_b`` leaves and on ``ring_reset_n``,
one scan-enable split) removed the wires of 44 nets and routed them with no violation, and its
router never stopped on a pin; here the clock splits cut three long ring clock nets, and the four
stopped attempts came first. A trial of the root phase on a
copy of this database without the clock splits (``ECO_SPLIT_CLOCK_SLEW`` = 1000; 37 new or
resized cells, 37 nets) stopped with DRT-1231 on the same pins in the same order (chord 2's
``result[69]`` and ``head[41]``, then ``tail[49]`` and ``second[34]``, then row pass 1's
``value[29]``), so the pin-access stops do not come from the clock splits; it was ended in its
fifth attempt, before its route's count. In the routed database these registers (SDFHx1) have
only fill and decap cells and other registers beside them, which the ECO takes out before it
routes, so their neighbours do not explain the stops either.

The top-hat partition after one round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its physical ECO (4 threads) split 26 slew nets and 2 far clock sinks, mended 39 port-fed
endpoints with 256 cells (FLW-0980; 73 left by the flow's count, over both corners), legalised
424 new or resized cells and routed the wires of 13,737 nets again: 6,486 violations after the
first pass, none at the end, 67 minutes of detailed route beside the stage's 10 threads. The trim
kept 17 swaps in four rounds. Finish took 2 minutes and the views 1 minute. ``signoff run
signoff/morph_tophat.toml -j 3`` (2,747 s)::

    FAIL  slack        31 of 36 items passed, 583 s
            fail setup/func/SS: -0.011693 ns (at least 0), s_axis_tdata[30] to u_slave.spare_data[30]$_DFFE_PP_/D; 29 of 5000 endpoints miss, by 0.1214 ns in all
            fail hold/func/FF: -0.032701 ns (at least 0), s_axis_tvalid to u_slave.spare_data[5]$_DFFE_PP_/D; 66 of 4988 endpoints miss, by 0.6805 ns in all
    FAIL  ir           1 of 2 items passed, 1525 s
            fail drop/VSS: 1.0219 % (at most 1), 7.15 mV at clkbuf_1_0_0_clk (91.584, 59.94)
    FAIL  record       16 of 17 items passed, 0 s
            fail hold_slack_ns: -0.032701, recorded as 0.00746 (within 0.0178)
    SIGNOFF FAIL morph_tophat (not signed off): 25 passed; failed: ir, slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``clocks``, ``electrical``, ``routing``, ``lvs``, ``drc`` (60 of 299 windows), ``gatesim``,
``bench`` and ``mutants`` pass. Both slack misses are the stream slave's port-fed registers. At FF
the budgets' reference register (``u_original.slot_ready[1]``) hangs below ``clkbuf_1_1_0_clk``
and the capture register below ``clkbuf_1_0_0_clk``, whose stage takes 66 ps at FF and 72 ps at
SS (a long wire, which the corner hardly changes, against 30 and 48 ps on the other branch): the
capture clock comes 58 ps after the reference at FF and level with it at SS, so hold at FF wants
more delay than setup at SS leaves (the setup path already carries two HB4xp67, 114 and 119 ps at
SS, and one HB2xp67). The drop on VSS peaks at that same buffer. ``record`` fails since the hold
figure is not the recorded one.

The top-hat partition's second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second physical ECO round (4 threads) legalised 162 new or resized cells and routed the
wires of 14,128 nets again (6,412 violations after the first pass, 25 after the later ones, none
at the end); its trim kept no swap in two rounds (``u_slave.spare_data[4]``'s ``D`` at -6.6 ps
and four others had no swap); finish and views followed. The session left time for ``signoff run
signoff/morph_tophat.toml --only slack -j 12`` alone (71 s), which is no sign-off::

    FAIL  slack        33 of 36 items passed, 71 s
            fail setup/func/SS: -0.006563 ns (at least 0), s_axis_tdata[4] to u_slave.spare_data[4]$_DFFE_PP_/D; 4 of 5000 endpoints miss, by 0.01436 ns in all
            fail hold/func/FF: -0.028883 ns (at least 0), s_axis_tvalid to u_slave.spare_data[5]$_DFFE_PP_/D; 65 of 4988 endpoints miss, by 0.6438 ns in all
            fail hold/shift/FF: -0.028883 ns (at least 0), s_axis_tvalid to u_slave.spare_data[5]$_DFFE_PP_/D; 65 of 4988 endpoints miss, by 0.6438 ns in all

The second round took setup from -11.7 to -6.6 ps and hold from -32.7 to -28.9 ps: the same
registers under the same branch, so the second round does not bring this build to the signed-off
one's figures. The other checks were not run on it.

Left open
---------

- The stage has no physical ECO, finish, views or sign-off from this run; its ``5_route.odb`` is
  the Vt ECO's, with the detailed route's 10 violations. Half of the root phase's 1,393
  violations lie on the clock nets whose wires it removed, the split ring clock nets the most;
  the pins without access (DRT-1231) come back in the same order without the splits, and have no
  cause found yet. Nothing in the flow changed for either.
- The top was not built in this run.
- ``make signoff`` is not resumable: its ECO steps read and write ``5_route.odb`` in place, so a
  second ``make signoff`` on this build folder would repeat the Vt ECO. The chain goes on by its
  own targets in the order of the ``signoff`` recipe.
- The stage's route leftovers need a fix that does not name one build's cells.
- The top-hat partition misses slack after its second round too (setup -6.6 ps at SS, hold -28.9
  ps at FF, ``--only slack``), and its whole sign-off run was not repeated. Its tree puts the
  stream slave's registers below a branch whose first buffer drives a long wire (66 ps at FF, 72 ps at SS), which the port budgets' reference register
  does not share.

The chain continued (28 December, third session)
------------------------------------------------

The machine and the build folder were kept again.

Why the top-hat partition's stream inputs have no window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the second round's ``--only slack`` reports and the partition's ``6_final`` database
(no new run of the flow). The stream slave's registers stand at x = 1.8 to 87.1 um, y = 5.7 to
28.4 um, at the logic strip's west end; the budgets' reference register
(``u_original.slot_ready[1]``) stands at (124.8, 17.0) um, and the tree's root buffer
``clkbuf_0_clk`` at (130.1, 59.9) um, in a bank pin channel. Its net, ``clknet_0_clk``, carries
the level-1 buffers and the five SRAM clock taps that stand beside it; it has 182.7 um of wire
for loads that span 73.4 um (half perimeter), since no horizontal layer crosses the banks: it
runs down to the strip at y = 5 to 15 um and back up to ``clkbuf_1_0_0_clk`` at (91.2, 59.9) um,
in another channel. That buffer's stage takes 66.9 ps at FF and 73.3 at SS, against 30.4 and
48.0 ps for ``clkbuf_1_1_0_clk`` on the reference's side.

Arrivals (sign-off's reports): the reference at 147.3 ps at FF and 250.4 ps at SS, the capture
registers at 206.9 ps at FF (``spare_data[5]``) and 251.7 ps at SS (``spare_data[4]``). The
reference's path gains 103 ps from FF to SS, the capture path 45: a larger share of the capture
path is wire, whose delay the corner hardly changes. With the input budgets (-64 ps at the
minimum and 490 ps at the maximum, against the reference), hold at FF asks the data path for at
least 137 ps and setup at SS allows it at most 356 ps, so a path meets both only if its SS delay
is at most 2.6 times its FF delay. The delay cells that hold repair puts there (``HB4xp67``: 119
and 121 ps at SS) run at about three times their FF delay, so the window closes. Taking out the
detour alone moves both arrivals by about the same wire delay and leaves the gap between the
corners. What would change it is a clock path to these registers with the reference's share of
cell delay, for instance buffers in the strip in place of the long wires, or delay cells with a
smaller ratio between corners on their inputs. Neither was built in this session.

The stage's root phase with every net routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-route-morph_stage CORES_morph_stage=10`` on the clean-checkout build with commit
f2822ef (``ECO_ROOT_REROUTE_ALL = 1``), from the stage's Vt-ECO database. The root phase made
the same edits as before (76 port registers on 22 new leaves, the worst port register -22.4 ps
from the mean before its new nets had wires; 7 SRAM clock delays; 3 slew and 3 ring-clock
splits; 40 cells legalised) and then removed the wires of 69,075 nets::

    [INFO FLW-0971] Physical ECO: wires of 69075 nets removed for routing again.

Detailed route on the global-route guides: 39,063 violations after the first pass, 8,170, 6,930,
1,306, 627, 389, 274, 208, 128, 103, 39 after the eleventh, and 1 from the fifteenth. Three mend
rounds rerouted 277 nets round it each time and left it::

    [WARNING FLW-0963] 1 detailed-route violations remain after 3 mend rounds

The marker is a Metal Spacing on M3 between ``net9650`` and VSS at (114.825, 63.703) um. No pin
without access stopped this route, against five stops and 1,393 violations in the incremental
route of the same edits. The phase took 4 h 24 min on 10 threads (09:34 to 13:58), 36 minutes of
it in the mend. The session ended during the extraction that follows.

The chain continued (28 December, fourth session)
-------------------------------------------------

The machine and the build folder were kept. The stage's extraction and repair phase were started
again by hand from the root phase's database (the two make steps that follow it in
``eco-route``), since ``make eco-route-morph_stage`` would run the root phase a second time.

The stage's repair phase, routed incrementally
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Extraction of the root phase's database, then the repair phase (``ECO_PHASE=repair``, 10 threads,
flow of commit f2822ef). Before the edits, on extracted parasitics: setup -51.6 ps at SS, hold
-14.4 ps at SS and -45.2 ps at FF on ``clk``, -21.7 ps at FF on ``ring_clk``. Setup repair
resized 43 cells and swapped the pins of one; port hold repair (first rule) mended 5 endpoints
with 39 cells and left 34; ``repair_timing -hold`` inserted 54 buffers and ended with RSZ-0064;
418 new or resized cells were legalised (at most 3.6 um). On global-route parasitics after the
edits: setup +9.2 ps at SS, hold -11.5 ps at SS and -27.2 ps at FF on ``clk``.

The ECO reported ``wires of 0 nets removed for routing again`` for the 414 nets that the
incremental global route then routed: the changed nets had no wires left by then. In a trial on
the top-hat partition's database, a net split by ``insert_buffer`` kept its wire through
``detailed_placement``, so what removed them here was not found.

Detailed route: three stops on pins without access (DRT-1231), each on another flop's scan-enable
pin that the ECO had not touched, each followed by a new attempt; the fourth attempt ran
its passes and held 2,140 violations from its fifth pass to its fifteenth (4,464 after the
first; shorts 527 on M2, 213 on M3, 390 on M4, and end-of-line keep-outs). The mend's first round
removed the wires of 29,091 nets round them: 40,030 violations after its first pass, 6,257 after
its second, then another stop on a pin without access; the second attempt stopped the same way
after 43,577 and 9,755; the third went from 46,580 to 8,785 in seven passes and was ended at
18:15, since it would not finish within the session, to give its cores to the top-hat
partition's third round.

The stage's repair phase now routes every net again as well (``ECO_REROUTE_ALL ?= 1`` in its
configuration), as its root phase does.

The top's drc on a stage with the lower supply vias (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clone at commit f2822ef took a copy of the clean-checkout build (its files' times set after
the clone's, in their order, so that make saw them as up to date; a plain copy made ORFS start
again from synthesis) and ran ``make supply-vias-morph_stage``, ``make finish-morph_stage``,
``make abstracts`` and ``make finish-morph_top NUM_CORES=4`` in the third session. The stage was
its Vt-ECO database, without the physical ECO. The supply via step lowered one via definition
and checked 32,639 vias (FLW-1052, FLW-1054, FLW-1055). The top was built from its synthesis
to GDS on those views (routed in about 1 h 10 min on 4 threads).

``signoff run signoff/morph_top.toml --only drc -j 4`` on that top, in this session (13,001 s)::

    FAIL  drc          3 of 4 items passed, 13001 s
            fail pending/*: nothing fails under the pending row morph_top:drc: remove the row
            note: the deck ran on 570 of the die's 2850 windows; --seed draws others
            note: 166110 markers lie in 16 rules that stock blocks break too, and are not judged

``gds/wires``, ``gds/cells`` and the deck (258 rules) pass, ``drc_violations`` 0: the 261
M4.W.3 markers of the recorded top are gone. The pending row ``morph_top:drc`` is removed. The
windows are the command's own draw; the other 2,280 were not run. The timing of this top was
not judged, since its stage is not the one that sign-off will see.

Delay cells on the stream inputs (trials without routing)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A script of the session's own loaded the top-hat partition's second-round ``6_final`` database
with its SPEF at SS and FF and the project SDC, as the physical ECO does; its worst slacks before
any edit equal sign-off's (setup -6.6 ps at SS, hold -28.9 ps at FF). It put each delay cell in
turn at the port hold repair's target pin of three endpoints and read the setup at SS and the
hold at FF of the paths through that pin. On ``u_slave.spare_data[5]`` (target ``_13938_/A2``,
the ``s_axis_tvalid`` branch: setup 101.0 ps at SS, hold -28.9 ps at FF):

=========================  =================  ================  ===========
cell                       hold gained at FF  setup lost at SS  ratio
=========================  =================  ================  ===========
``BUFx2_ASAP7_75t_SL``     8.3                16.9              2.0
``BUFx2_ASAP7_75t_L``      9.3                20.7              2.2
``BUFx4_ASAP7_75t_L``      13.7               30.0              2.2
``BUFx2_ASAP7_75t_R``      11.1               27.6              2.5
``HB2xp67_ASAP7_75t_L``    16.1               39.8              2.5
``HB4xp67_ASAP7_75t_L``    29.9               80.2              2.7
``HB4xp67_ASAP7_75t_R``    35.1               107.9             3.1
=========================  =================  ================  ===========

``BUFx2_ASAP7_75t_SL`` and ``BUFx4_ASAP7_75t_L`` are not on the port hold repair's list of cells.
With each cell the endpoint's own hold stayed at -22.4 ps, set by another of its port branches.
That branch has a window for the cells of low ratio (four ``BUFx2_ASAP7_75t_L`` cells would give
about 37 ps of hold for about 83 ps of setup, if their figures add), but the first port hold rule chose the cell of largest gain in
each of three rounds. ``flow/port_hold.tcl`` now judges each cell on the targeted branch,
keeps the one that meets the branch's hold with the most setup left or else the one with the
most hold for each picosecond of setup, for up to ``PORT_HOLD_ROUNDS`` (8) rounds.

The procedure alone, first rule against the new one, on the same databases (no routing after):

- top-hat partition, second-round database: 4 of 70 port-fed endpoints mended with 28 cells
  against 5 with 34; the worst left at -21.3 ps in both; hold TNS -575.8 ps against -553.6 ps.
  Most of the endpoints left miss hold and setup on the same branch, with less setup at SS
  than twice the hold they lack at FF (``u_slave.head_data[0]``: -12.7 ps of hold, 16.6 ps of
  setup), which no cell of the list mends.
- stage, root-phase database with its extracted SPEF: 4 of 38 mended with 39 cells against 4
  with 111; the 34 left at -9.7 ps at worst against -6.8 ps; hold TNS -3,526.9 ps against
  -3,402.1 ps. Sixteen rounds gave the same as eight.

The new rule ran inside a physical ECO with routing once, in the third round below.

A third physical ECO round on the top-hat partition with the new rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the clone that built the trial top, pulled to commit 41af7ba, from the partition's
second-round database (the clean-checkout build's, byte for byte): extraction, then the repair
phase alone (its root phase has nothing to do here), on 10 threads. Setup repair resized 4 cells
and inserted 4 buffers; port hold repair mended 5 endpoints with 54 cells and left 65;
``repair_timing -hold`` ended with RSZ-0064; 63 new or resized cells were legalised and the
wires of 14,271 nets removed. Detailed route: 6,618 violations after the first pass, 1,207, 881,
then 2 and 0 at the end, with no mend (about 35 minutes). ``make finish-morph_tophat`` then
took the database to GDS and views. No hold trim followed, where ``make signoff`` runs one
after each round, and ``make signoff`` runs two rounds, not three.

``signoff run signoff/morph_tophat.toml --only slack -j 8`` on it::

    FAIL  slack        33 of 36 items passed, 89 s
            fail setup/func/SS: -0.007863 ns (at least 0), s_axis_tdata[4] to u_slave.spare_data[4]$_DFFE_PP_/D; 2 of 5000 endpoints miss, by 0.008977 ns in all
            fail hold/func/FF: -0.021188 ns (at least 0), s_axis_tdata[14] to u_slave.head_data[14]$_DFFE_PP_/D; 64 of 4988 endpoints miss, by 0.5758 ns in all
            fail hold/shift/FF: -0.021188 ns (at least 0), s_axis_tdata[14] to u_slave.head_data[14]$_DFFE_PP_/D; 64 of 4988 endpoints miss, by 0.5758 ns in all

Against the second round's ``--only slack`` run: hold at FF from -28.9 ps (65 endpoints, -643.8 ps in all)
to -21.2 ps (64, -575.8 ps); setup at SS from -6.6 ps (4 endpoints, -14.4 ps) to -7.9 ps (2,
-9.0 ps), on the same ``spare_data[4]`` path. The rule moves the stream endpoints a few
picoseconds, as the trial without routing said, and does not close them: their window is
closed by the clock, not by the choice of cell. The whole sign-off run was not repeated.

Port-register leaves aimed at both corners (trial, not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against the registers' mean clock arrival (234.7 ps at SS, 160.0 ps at FF in this database), the
stream slave's port registers stand late by about the same at both corners: the leaf groups of
``clknet_leaf_8_clk``, ``_1_``, ``_9_``, ``_11_`` and ``_12_`` at 35.4 to 37.3 ps at SS and 35.9
to 38.1 ps at FF. A variant of ``flow/port_clock.tcl`` summed the offsets and misses of both
corners in its choice of tree net. On the same database, with placement estimates for the new
leaf nets and the port hold repair after it:

- reach 40 um: 84 registers on 22 new leaves, 19 groups refused (no tree net brings them
  half-way); the worst port register still 36.6 ps from the mean at SS and 36.8 ps at FF; after
  port hold, setup -63.7 ps at SS and hold -47.1 ps at FF (from -6.6 and -28.9 ps).
- reach 80 um: 130 registers on 36 new leaves, 3 groups refused; the worst port register -32.2
  ps at SS and -28.8 ps at FF, now early; setup -72.0 ps at SS and hold -44.7 ps at FF before
  port hold.

Both are worse than the database they started from; the worst paths were not read. The variant
was not kept: moving these registers without their neighbours trades the port paths for the
paths inside the slave.

The chain continued (28 December, fifth session)
------------------------------------------------

The machine and the build folder were kept. The detailed-route mend now ends after a round that
removed no violation (``flow/drt_mend.tcl``, commit 7e054b5): in the stage's root phase each of
its three rounds took about an hour and left the route's one violation.

The receiver's port-fed registers on the root phase's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read in sta sessions of one corner each, as sign-off reads them, on the root phase's database and
its extracted SPEF, with the committed SDC (the budgets' reference register chosen by
``at_mean_arrival`` in that session). The 34 ``u_receiver.arrived`` registers fed by
``up_data``, ``up_pad`` and ``up_mark`` stand 18.3 to 30.9 ps after the mean at SS (368.4 ps)
and 19.3 to 28.2 ps after it at FF (235.6 ps): the port-register leaves of the root phase, aimed
at the mean on new nets without wires, came out late by the wires that they could not see. Before
the repair phase their hold at FF read -19.1 to -35.8 ps and their setup at SS +57.5 to +91.3 ps.
On ``arrived[7]`` (hold -35.6 ps at FF) the input passes two ``HB4xp67_ASAP7_75t_R`` cells from
the global-route step's hold repair and the input buffer: 33.8 and 33.7 ps at FF for a rising
edge, 103.4 and 102.3 ps at SS for a falling one. Its clock comes from ``clkbuf_3_0_0_clk_regs``
(12 loads) through ``port_clock_leaf_6`` (``BUFx4_ASAP7_75t_SL``, 15 registers): 10.1 ps of wire
to the leaf buffer, 22.5 ps in it and 7.4 ps of wire after it at FF.

So the HB4 cells spend about three picoseconds of SS setup for each picosecond of FF hold, where
``BUFx2_ASAP7_75t_SL`` spends about two, and the port hold repair, which only adds cells, could
not undo them: in the repair phase below it mended 5 of 39 endpoints and left 34.

The repair phase with every net routed again (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Extracted root-phase database, ``ECO_PHASE=repair``, flow of commit 7e054b5, 10 threads. Setup
repair resized 43 cells; the port hold repair mended 5 endpoints with 100 cells and left 34
(-7.2 to +1.8 ps of hold with 7.4 to 26.6 ps of setup); ``repair_timing -hold`` inserted 54
buffers; 479 new or resized cells legalised; the wires of 68,604 nets removed. On global-route
parasitics: setup +13.9 ps at SS; hold -11.5 ps at SS and -27.2 ps at FF on ``clk``, -86.1 and
-112.5 ps on ``ring_clk`` (estimates). Detailed routing reached 300 violations in its eighth pass,
and the run was ended for the one below, whose trial had mended every port-fed endpoint.

Trials to global route
~~~~~~~~~~~~~~~~~~~~~~

Each a repair phase on a copy of the root phase's database and its SPEF, ended at global route
(``ECO_STOP_AT_GLOBAL_ROUTE=1``, ``PORT_HOLD_ROUNDS=16``, 4 threads):

- Strip (``ECO_PORT_HOLD_STRIP``, ``flow/port_hold.tcl``): the ``HB*`` cells with one load on the
  worst hold path from the port to each matching endpoint come off (their loads back on their
  input nets, which then get placement estimates over the SPEF), and the port hold repair builds
  the branches again, with ``BUFx2_ASAP7_75t_SL`` added to its cells. 68 cells off 34 endpoints;
  the port hold repair mended all 39 port-fed endpoints with 340 cells and left none; after hold
  repair (54 buffers) and the incremental global route, setup +24.9 ps at SS, hold as without
  the strip (-11.5 ps at SS, -27.2 ps at FF on ``clk``).
- Leaves moved earlier, then the strip: each port leaf's buffer kept its place and output net and
  took its input from a tree point that brings its registers 25 ps before the mean (a bias for
  the leaves with a receiver data register). All seven such leaves moved to
  ``clknet_2_0_0_clk_regs``, about 31 ps earlier by the flow's estimate; the port hold repair
  then mended 39 with 343 cells and left ``u_receiver.arrived_valid`` at -23.3 ps, whose leaf the
  bias had moved too. A first attempt without the strip stopped in setup repair with EST-0104 (the
  nets changed after the SPEF was read); with a bias of 45 ps the half-way rule refused four of
  the seven leaves. Not kept.
- The strip on the top-hat partition's third-round database (``u_slave`` endpoints): 86 cells off
  71 endpoints; the port hold repair mended 11 with 401 cells and left 62 (worst -26.0 ps at
  ``u_slave.head_data[13]``, 12.2 ps of setup). Its stream inputs lack setup and hold on the same
  branch (above), which taking cells off does not change; the strip is not set for the top-hat
  partition.

The stage's configuration now sets ``ECO_PORT_HOLD_STRIP`` for the receiver's data registers and
16 port hold rounds (commit 3a864a3).

The repair phase with the port hold strip, routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Extracted root-phase database, ``ECO_PHASE=repair``, flow of commit 3a864a3, 14 threads (2 h 38
min in all). The strip took 68 cells off 34 endpoints; setup repair resized 43 cells; the port
hold repair mended all 39 port-fed endpoints with 340 cells; ``repair_timing -hold`` inserted 54
buffers and ended with RSZ-0064 (-2.5 ps at chord 2's extrema bank 1 ``wd_in[65]``); 720 new or
resized cells legalised; the wires of 68,501 nets removed. Detailed routing (1 h 12 min): 38,481
violations after the first pass, 5 after the fifteenth. The mend's first round rerouted 922
nets round them (59 minutes) and ended with 7, so the mend stopped (FLW-0959) and the database
was written with them. ``make finish-morph_stage CORES_morph_stage=14`` followed (14 minutes).

``signoff run signoff/morph_stage.toml --only slack,clocks,electrical,routing -j 14`` (pending
list of commit 3a864a3, so the slack row still carried the old figures), no sign-off::

    PASS  electrical   13 of 13 items passed, 412 s
    OPEN  slack        33 of 36 items passed, 415 s
            fail setup/func/SS: -0.011753 ns (at least 0), _96318_/QN to u_column_pass.u_input_buffer.g_quarter[3].pixels[0]$_DFF_P_/D; 27 of 39489 endpoints miss, by 0.09723 ns in all
            fail hold/func/FF: -0.00453 ns (at least 0), u_column_pass.g_chord[2].u_chord.buffer_b[65]$_DFF_P_/QN to u_column_pass.g_chord[2].u_chord.u_extrema.g_bank[1].u_sram.u_macro/wd_in[65]; 1 of 39486 endpoints miss, by 0.00453 ns in all
    FAIL  clocks       14 of 16 items passed, 788 s
            fail slew/func/TT: 71.835 ps (at most 60), u_config.staged_radius_x[10]$_SDFFE_PN0P_/CLK; 5 of 18883 pins over
    FAIL  routing      5 of 7 items passed, 1147 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_column_pass.u_input_buffer.g_bank[2].u_sram.u_macro and u_column_pass.g_chord[0].u_chord.bank_2[31] at 134.037 75.305 um
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_column_pass.u_input_buffer.g_bank[2].u_sram.u_macro and net9894 at 137.728 76.044 um

(hold/shift/FF and slew/shift/TT repeat the func lines.) Every port-fed endpoint of the link
receiver now meets hold at every corner; hold at SS is +21.7 ps and at FF -4.5 ps on the single
SRAM write input that hold repair had left. Setup misses by 11.8 ps at SS on 27 endpoints, the
input buffer's quarter registers and row registers such as ``u_column_pass.row_real[48][0]``
(-8.2 ps), paths inside the stage that no repair after routing has looked at: the stage takes
no hold trim or SLVT step in ``make signoff``. The port-register skew passes. Against the stage's
recorded sign-off (setup -12.4 ps on 9 endpoints, hold -17.4 ps on 29), hold is mended and setup
is about the same. Two things are worse: the ring clock's slew at 5 ``u_config`` register pins
(71.8 ps at TT, where the recorded stage's worst clock pin read 57.7 ps; not yet read) and two spacing violations at input bank 2's
edge, where this build's first route also left its last violations. The stage's views and the top were not built again.

``signoff run signoff/morph_stage.toml --only`` with every check but the timing and routing
groups above and ``drc`` (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``frozen``,
``placement``, ``macros``, ``grid``, ``antenna``, ``power``, ``ir``, ``lvs``; 14 threads), no
sign-off: 16 pass (``lvs``, ``gatesim``, ``equiv``, ``mutants``, ``bench`` and ``crossings``
among them), ``frozen`` and ``antenna`` not applicable, and::

    FAIL  ir           1 of 2 items passed, 1769 s
            fail drop/VSS: 1.0843 % (at most 1), 7.59 mV at sram_clock10583 (205.146, 22.68)

The worst VSS point is one of the SRAM clock delay cells that the root phase put in; the
recorded stage read 0.92%. Its cause was not read. Not run on this build: ``drc``, ``sdc``,
``constrained``, ``exceptions``, ``corners``, ``parasitics``, ``rebuilt``, ``levels``,
``goals``, ``faults`` and ``record``.

The pending list now carries this build's figures for the stage's ``slack``, and rows for its
``clocks``, ``routing`` and ``ir``.
