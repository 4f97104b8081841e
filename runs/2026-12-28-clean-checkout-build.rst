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

Left open
---------

- The run was stopped with the session: its stage stands in its placement ECO (routed, filled and
  Vt-swapped, 10 router violations), the top-hat partition after its Vt ECO, and the top not
  started. Neither partition has its physical ECO,
  views or sign-off from this run.
- ``make signoff`` is not resumable: its ECO steps read and write ``5_route.odb`` in place, so a
  second ``make signoff`` on this build folder would repeat the Vt ECO. The chain goes on by its
  own targets in the order of the ``signoff`` recipe.
- The stage's 7 leftovers need a fix that does not name one build's cells.
