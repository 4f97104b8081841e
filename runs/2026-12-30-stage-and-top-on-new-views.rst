The stage and the top on the new views
======================================

The machine of this session again had an empty build folder. The two partitions were built from
synthesis by their level targets, in the order of the ``make signoff`` recipe, the stage on its
159.57 um outline and the top-hat partition on the RTL of commit 89914a6; the top was then built
on their views for the first time since that RTL change. Runs on 29 and 30 December, commits
dc2b940 to the one that adds this record; the flow scripts did not change between them, only the
``signoff`` recipe and the new ``eco-repair-LEVEL`` target (below).

Thread counts and step times
----------------------------

Each partition ran in a clone of its own that shares the build folder: the stage on 10 threads
(finish and views on 14), the top-hat partition on 4. Times are the ORFS logs' or the chain
script's.

==============================  ==========================  ==========================
step                            ``morph_stage`` (10)        ``morph_tophat`` (4)
==============================  ==========================  ==========================
synthesis to global route       about 35 min                about 7 min
detailed route                  57 min 50 s, 1 mend round   37 min 50 s
Vt ECO                          3 min (626 swaps)           1 min (27 swaps)
physical ECO, root phase        about 40 min                --
physical ECO, repair phase      about 71 min, 1 mend round  31 min and 33 min (two)
hold trim                       --                          2 min each (17 and 2 swaps)
finish and views                8 min                       4 min
==============================  ==========================  ==========================

The placement ECO (``make eco-move-morph_stage``) was not run. It moves ``hold14266``, a hold
cell of the build ``s15`` on the 158.22 um outline (commit 8089f7c); the previous session's
build on the new outline had no such cell, and the step there only routed with nothing moved. ``make signoff`` no
longer runs it (commit 98bb958); the target and its ``ECO_MOVES`` stay in the tree for that
build. ``make supply-vias-LEVEL`` is likewise outside ``make signoff``: it served routed
databases from before commit 301f7b6, whose grids lacked the lower supply vias.

The top-hat partition
---------------------

Detailed route ended with no violation. The physical ECO's first round split 14 nets and mended
port hold on 41 endpoints with 62 cells; the trim kept 17 swaps over three rounds; the second
round split 2 nets and mended 17 endpoints with 20 cells (the flow's timer left
``u_config.shadow_radius_y[20]`` at -7.9 ps of hold, FLW-0981); the second trim kept 2 swaps.
Every detailed route ended with no violation and no mend round. ``signoff run
signoff/morph_tophat.toml -j 4 -v --record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS morph_tophat: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  =========================  ========================
figure                     build of 29 December       this build (4 threads)
                           (58c6e74, 10 threads)
=========================  =========================  ========================
setup at SS                +2.5 ps                    +3.0 ps
hold at FF, registers      +3.8 ps                    +6.2 ps (``s_axis_tvalid``
                                                      to ``u_slave.spare_user``)
output hold at FF          +1.8 ps                    +0.8 ps (``m_axis_tdata[3]``)
clock slew at TT           20.3 ps                    20.1 ps
port-register skew, SS     12.3 ps                    12.4 ps
IR drop VDD, VSS           0.71%, 0.70%               0.71%, 0.70%
=========================  =========================  ========================

The output hold at ``m_axis_tdata[3]`` is 1 ps smaller than in the earlier build; register
hold and setup are larger. The builds differ only in the thread count. Own checks on the final
database (``make -f checks/checks.mk own-cell-mix-morph_tophat own-floorplan-morph_tophat``):
hold buffers 1.89% (354 cells, 35.1 of 1,860.0 um2), SLVT 11.99% (1,564 of 13,044), utilisation
49.68% (fail, listed).

The stage
---------

Detailed route on 10 threads ended its passes with 1 violation (an M3 spacing of ``net9040`` to
a VSS strap at (98.6, 75.0) um), which the mend's first round did not remove (FLW-0959); the
build on 8 threads of the previous session had ended with none. The Vt ECO swapped 626 cells.
The physical ECO's root phase moved the port registers onto new leaves (``clknet_leaf_2`` and
others, 47 to 58 ps after the mean at SS before), added the SRAM clock delays (chord 2's extrema
bank 1 93.9 ps with 4 cells, chord 1's bank 0 70.6 ps with 3, the five others 25 to 26 ps with
one cell each) and 9 clock splits, and routed all 69,298 nets again with no violation. The repair
phase took 70 delay cells off the port branches of 34 endpoints, mended port hold on 37 endpoints
with 334 cells, legalised 1,146 new or resized cells and routed 67,414 nets again; it ended with
2 M3 spacings to the supply straps after one mend round (``_27029_`` to VDD at (152.8, 74.2) um,
``_10027_`` to VSS at (98.6, 75.6) um).

``signoff run signoff/morph_stage.toml -j 4 -v`` on the finished stage::

    FAIL  slack        31 of 36 items passed
    FAIL  routing      6 of 7 items passed
    FAIL  clocks       16 of 17 items passed
    SIGNOFF FAIL morph_stage (not signed off): 24 passed; failed: routing, slack, clocks; open: ir; ...

- setup at SS -17.0 ps on 27 endpoints (chord 1's ``u_forward`` ``head[40]`` from ``group[1]``
  the worst; -153.4 ps in all);
- hold at FF -14.2 ps on 27 endpoints (row pass 0's ``forward_tap[1]`` from
  ``g_forward_entry[27].value[1]`` the worst), and -3.0 ps at TT on one of them;
- IR drop 1.13% on VDD at ``sram_clock10425`` (265.1, 23.0) um and 1.05% on VSS at
  ``place9184`` beside it (limit 1%): one of the SRAM clock delay cells of the root phase, as on
  the old outline;
- routing and clocks failed only on their pending rows, which nothing fails under any more: the
  router's 2 spacings are not sign-off markers (``routing`` passes its rules), and the ring
  clock's slew is 55.2 ps at TT (limit 60), where the old outline's build read 71.8 ps. Both rows
  are removed;
- port-register skew passes (39.0 ps at SS against 44.4), and ``equiv``, ``rtl``, ``gatesim``,
  ``lvs``, ``drc`` and ``mutants`` pass.

The setup and hold misses are larger than on the 158.22 um outline (-11.8 ps and -4.5 ps on the
build of ``make signoff``). The flow's timer read the same figures on the extracted database
(-17.0 ps and -14.2 ps) at the start of the repair round below, so they are not a disagreement
between the timers: the physical ECO repairs on the parasitics of wires that it then removes and
routes again.

A repair round on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-repair-LEVEL`` (commit fcf1028) runs the repair phase of ``flow/eco_route.tcl`` once
more on parasitics extracted from the routed database, with no port hold strip and only the
changed nets routed again. On the finished stage (5 threads) it resized 7 cells for setup, mended
port hold on 18 endpoints with 18 cells and inserted 60 hold buffers (RSZ-0064 left some hold
within the 10 ps margin), 174 new or resized cells in all. Routed incrementally, they left 387
violations after the router's passes (198 shorts, 134 end-of-line keep-outs, 28 spacings, spread
over the whole core), and the mend's first round removed the wires of 12,925 nets, whose first
pass read 23,572 violations. The run was stopped there, before it wrote its database, so the
stage's sign-off and the top stand on the database before the round, and ``make signoff`` does
not run it (``ECO_REPAIR_PARTITIONS`` is empty).

The top
-------

To start the top before the stage had finished, it was built in a build folder of its own, with
partition views written one corner a session from the stage's routed database after the physical
ECO's root phase (``ABSTRACT_SOURCE=5_route``, with the root phase's extracted SPEF) and from the
top-hat partition's final database: ``make route-morph_top`` on 5 threads (synthesis to global
route 5 minutes; global route -1.7 ps of setup and -11.9 ps of hold on its own parasitics;
detailed route 20 minutes with no violation). The stage's final views and GDS were then copied in,
and the top's ECO chain ran as ``make signoff`` runs it, on 10 threads: Vt ECO, the physical ECO
twice (5 slew splits and one port hold cell in the first pass, 37 nets routed again; nothing in
the second but resizing), hold trim (3 swaps), SLVT recovery (547 of 1,814 cells SLVT before it,
76 swaps for 26%), and finish. The finish ran as ORFS's ``do-finish`` and ``do-gds``, because its
own ``finish`` target would have taken the newer partition views as a reason to synthesise the
top again. The top's folder was then moved into the main build folder, whose partition files it
was built on.

``signoff run signoff/morph_top.toml -j 6 -v``::

    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed

The checks not shown passed as well, apart from ``clocks`` and ``levels`` below. ``slack``: setup +0.8 ps at SS (``u_return_station1.dn_data[31]``
into the top-hat partition's ``ret_data[31]``), hold +9.8 ps at FF (``u_core_reset.distribution``
to ``u_return_station0.dn_data[18]``'s scan input), output hold +20.7 ps at FF; clock slew
28.2 ps at TT; IR drop 1.73% on VDD and 1.86% on VSS (limit 2%). ``clocks`` fails on its pending
row only: port-register skew 124.7 ps at SS (``u_return_station0.dn_last`` at 688.8 ps against a
mean of 564.1 ps), 91.3 ps at TT and 71.2 ps at FF, where the earlier build read 98.1 ps at SS.
The run ended after 4,643 s in ``drc`` (570 windows)::

    PASS  drc          3 of 3 items passed, 4643 s
    FAIL  record       15 of 17 items passed, 0 s
    SIGNOFF FAIL morph_top (not signed off): 27 passed; failed: record; open: clocks, levels; not applicable: frozen, antenna, rebuilt, faults

``levels`` is open under its row, since the stage's own run fails. ``record`` compares the run
with the top's rows in ``runs/signoff.csv``, which come from the earlier top build: cell area
299.37 um2 against 338.24 recorded, wire length 75,117 um against 77,495. A full run with
``--record`` on this build would write them again; it has not been made.

``make own-checks OWN_CHECKS_THREADS=2`` on the final databases (13 passed, 10 failed); its failing lines::

    FAIL flat_hold_ff_func -39.7ps below 0ps (TNS -1408.1 ps, worst endpoint m_axis_tdata[3])
    FAIL skew_ff 223.0ps over 100ps (u_tophat/u_pad.pad_beat[3]$_SDFFE_PN0P_/CLK to u_stage0/u_column_pass.g_chord[1].u_chord.popped_neutral$_DFFE_PP_/CLK)
    FAIL flat_hold_ff_shift -65.2ps below 0ps (TNS -1807.8 ps, worst endpoint m_axis_tdata[3])
    FAIL flat_setup_ss_func -177.9ps below 0ps (TNS -17722.5 ps, worst endpoint u_tophat/u_output.m_axis_tuser[2]$_SDFFE_PN0P_/D)
    FAIL flat_hold_ss_func -22.3ps below 0ps (TNS -100.1 ps, worst endpoint m_axis_tdata[5])
    FAIL insertion_ss 739.8ps over 595ps at u_stage0/u_column_pass.g_chord[1].u_chord.popped_neutral$_DFFE_PP_/CLK
    FAIL skew_ss 329.8ps over 100ps (u_tophat/u_pad.pad_beat[3]$_SDFFE_PN0P_/CLK to u_stage0/u_column_pass.g_chord[1].u_chord.popped_neutral$_DFFE_PP_/CLK)
    FAIL flat_hold_ss_shift -58.9ps below 0ps (TNS -554.2 ps, worst endpoint m_axis_tdata[5])
    FAIL floorplan_morph_stage 55.49% 1 misses: Utilisation 55.49% is outside 53% +- 0.045 points.
    FAIL floorplan_morph_tophat 49.68% 1 misses: Utilisation 49.68% is outside 53% +- 0.059 points.

It passed tap spread (15.3 ps at SS, 12.9 ps at FF), insertion at FF (504.0 ps), flat setup at FF
and in shift mode, hold buffers (stage 2.60%, top-hat 1.89%, top 7.30% of cell area), SLVT (stage
12.24%, top-hat 11.99%, top 25.25%) and the top's floorplan.

The earlier builds read flat setup -170.0 ps at SS, flat hold -18.4 ps at SS and -29.8 ps at FF,
insertion 741.4 ps and skew 300.5 ps. The flat hold misses lie at the stream outputs, where the
top-hat partition's own output hold is +0.8 ps against its budget.

The gate-level scan and reset simulations (``make scan-shift reset-xprop SIM_THREADS=2``), each
level and each spoilt copy::

    PASS scan shift morph_stage: 2 of 2 chains flushed
    PASS scan shift morph_tophat: 2 of 2 chains flushed
    PASS scan shift morph_top: 12 of 12 chains flushed
    PASS scan shift morph_stage with fault cut: chain 0 fails and the other 1 flush
    PASS scan shift morph_stage with fault invert: chain 0 fails and the other 1 flush
    PASS reset xprop morph_stage
    PASS reset xprop morph_tophat
    PASS reset xprop morph_top
    PASS reset xprop morph_stage with fault unreset: dn_valid reported unknown
    PASS reset xprop morph_tophat with fault unreset: m_axis_tvalid reported unknown

CI on commit 595836b (``.ci/run`` on a clean clone, ``CI_JOBS=3``, ``NUM_CORES=3``): 19 passed, 0
failed, ``make ci`` 1,156 s.

Not run
-------

- ``make signoff`` in one go from a clean checkout: the chain ran by its level targets in two
  clones and one separate folder for the top, as described.
- ``signoff run --record`` on the stage and the top: ``runs/signoff.csv`` holds the top-hat
  partition's figures of this build, and the stage's and the top's rows there come from earlier
  builds.
- A full ``signoff run`` of the stage with the pending rows as committed: the run above was made
  with the earlier rows. ``--only slack,clocks,routing`` with the new rows reads ``clocks`` and
  ``routing`` passed and ``slack`` open, every miss under a row.
