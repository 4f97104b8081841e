The stage with its physical ECO at global route
===============================================

The machine of this session again came with an empty build folder. Both partitions were built
from synthesis: the top-hat partition on 4 threads by its level targets in the order of the
``make signoff`` recipe, from a clone of commit 14f9d77 (this session's changes to
``flow/eco_route.tcl`` keep its path on routed databases as it was); the stage on 10 threads (8 for its repair phase on the routed wires) from the main
checkout, with the steps of commits d78a993 and 7082989, in the order that ``make signoff`` now
runs them. Times are UTC, 31 December, from the ORFS logs and the chain scripts.

What changed in the stage's flow
--------------------------------

The physical ECO on the routed stage used to run a root phase (port-register leaves, SRAM clock
delays, clock splits) and a repair phase, each routing every net again, and repaired on the
extracted wires of routes that it then replaced. Now:

1. ``make eco-grt-morph_stage``: the root phase and a first repair phase on the globally routed
   database, timed on global-route parasitics that ``flow/eco_grt_extract.tcl`` writes as one
   SPEF a corner, and written back to ``5_1_grt.odb``, so that the one detailed route takes the
   clock edits. (With the estimates made in the ECO's own session, the resizer stopped on the
   nets that the ECO's odb edits had changed, EST-0104; read from a SPEF, as extracted wires
   are, they did not.)
2. detailed route and the Vt ECO (``make eco-morph_stage``);
3. the repair phase once more on the extracted wires, with every net routed again
   (``make eco-route-morph_stage``, which skips the root phase for this level);
4. the Vt ECO once more, on the new wires (``make eco-again-morph_stage``);
5. hold Vt swaps (``make hold-vt-morph_stage``), finish and views.

Step 3 was not in the first plan: the repair at global route alone did not hold on the routed
wires (below).

The top-hat partition
---------------------

Built as ``make signoff`` builds it (route, Vt ECO, physical ECO, trim, physical ECO, trim,
finish, views), 14:49 to 18:54 on 4 threads, beside the stage. ``signoff run
signoff/morph_tophat.toml -j 4 -v --record`` (1,512 s, ``mutants`` and ``drc`` the longest) read
``SIGNOFF PASS morph_tophat: 27 passed``: setup +2.5 ps at SS (``m_axis_tready`` to
``u_output.m_axis_tuser[1]``), hold +1.8 ps at FF (the output hold), +3.8 ps at registers
(``s_axis_tvalid`` to ``u_slave.spare_data[18]``), IR drop 0.71% on VDD and 0.70% on VSS. Its rows
in ``runs/signoff.csv`` are this run's.

The stage
---------

==============================================  ======================  ====================================
step                                            time                    result (flow's timer)
==============================================  ======================  ====================================
synthesis to global route                       14:50 to 15:36          setup -111.5 ps at SS, hold -48.7 ps
                                                                        at FF (as in the build of 30 Dec.)
root phase at global route                      16:11 to 16:16          76 port registers on 19 new leaves;
                                                                        SRAM clock delays of 94.0, 70.3 and
                                                                        25.0 to 25.3 ps; 3 ring clock splits
repair phase at global route                    16:17 to 16:25          setup -108.7 to -0.1 ps at SS (210
                                                                        cells resized, 3 cloned); port hold
                                                                        65 endpoints mended with 418 cells,
                                                                        2 left; 390 hold buffers, worst
                                                                        +6.0 ps within the 10 ps margin
detailed route, 10 threads                      16:26 to 17:39          no violation after the passes
Vt ECO                                          17:40 to 17:45          setup -103.8 to -77.7 ps at SS
                                                                        (344 swaps); hold -23.8 ps at FF
repair phase on the routed wires, 8 threads     17:47 to 19:36          setup +0.02 ps on the extracted
                                                                        wires (18 resized, 3 cloned); port
                                                                        hold 36 endpoints with 36 cells;
                                                                        every net routed again (1 h 31 min),
                                                                        no violation
Vt ECO again                                    19:38 to 19:41          setup -11.4 to -8.5 ps at SS (14
                                                                        swaps); hold -10.7 ps at FF
==============================================  ======================  ====================================

The repair at global route read setup -0.1 ps on global-route parasitics, and the routed stage
read -103.8 ps before the Vt ECO, at input bank 3's ``ce_in`` and chord 1's forward ``head``
registers. The global-route SPEF lacked the route to some pins of many nets: its extraction
warned of a missing route (EST-0026) over 1,000 times, the tool's limit for that warning, on
nets such as ``_00002_`` and the hold cells' nets. Which nets lost their routes, and why the
database written after the global-route step's own repair holds them so, was not found. Until
then, the repair at global route places the root phase's clock edits ahead of the detailed
route, and the repair on the routed wires does the rest.

The hold Vt swaps (``make hold-vt-morph_stage``, 10 threads, 19:42 to 19:54) found 5 endpoints
under 2 ps of hold at FF before their first round and kept 10 swaps in three rounds; the path
from ``scan_in`` into ``g_row[0].u_row_pass.forward_data[10]``'s scan input stayed at -5.8 ps,
as in the build of 30 December (-9.5 ps there). Finish and views ended at 20:01.

Sign-off
~~~~~~~~

``signoff run signoff/morph_stage.toml -j 11 -v --record`` on the finished stage, started at
20:02 with the pending rows as committed::

    FAIL  electrical   11 of 13 items passed, 374 s
    FAIL  slack        33 of 37 items passed, 395 s
    PASS  lvs          7 of 7 items passed, 598 s
    FAIL  clocks       14 of 16 items passed, 762 s
    PASS  routing      6 of 6 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1600 s
    FAIL  ir           2 of 3 items passed, 1704 s
    SIGNOFF FAIL morph_stage (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

(1,719 s; the other checks passed.)

- setup -8.5 ps at SS on 5 endpoints (-24.8 ps in all), chord 1's ``u_forward``
  ``g_group[2].head[72]`` from ``group[1]`` the worst;
- hold -5.8 ps at FF in both modes on 1 endpoint, the path from ``scan_in[0]`` into
  ``g_row[0].u_row_pass.forward_data[10]``'s scan input; hold at TT is met (+15.2 ps), so the
  check asks for the TT row's removal;
- the ring clock's slew at TT reads 93.4 ps on 7 pins of ``u_config.u_node`` (limit 60 ps),
  which the build of 30 December passed at 55.2 ps: the root phase split three ``ring_clk``
  leaf nets at global route, on the same parasitics that lacked routes;
- one scan-enable pin's slew at SS, ``u_column_pass.g_chord[2].u_chord.buffer_b[71]``'s ``SE``,
  reads 320.1 ps against 320 ps;
- IR drop passes: 0.53% on VDD at ``clkbuf_2_2__f_clk`` and 0.49% on VSS at row pass 2's
  reverse macro (limit 1%), so ``ir`` fails only on its pending row, which nothing fails under;
  the SRAM clock buffers no longer carry the worst drop;
- port-register skew passes (39.6 ps at SS against 44.4 for ``clk``); ``lvs``, ``drc``,
  ``routing``, ``equiv``, ``gatesim`` and ``mutants`` pass.

``signoff/pending`` is unchanged: its rows describe the stage of the last finished layout (the
build of 30 December), on which the top stands; on this build the check asks for the removal of
the IR and TT-hold rows, and the slew misses have no row. The stage's rows in
``runs/signoff.csv`` are this run's (``--record``).

Before and after
----------------

Each figure is sign-off's, against the figure stated before the stream slave repair (commit
98095fd) and the last finished layout (the build of 30 December).

=================================  ===========================  ===========================  ===========================
item                               stated (98095fd)             build of 30 December         this build
=================================  ===========================  ===========================  ===========================
stage setup at SS                  -11.8 ps, 27 endpoints       -17.0 ps, 27 endpoints       -8.5 ps, 5 endpoints
stage hold at FF                   -4.5 ps, 1 endpoint          -14.2 ps, 27 endpoints       -5.8 ps, 1 endpoint
stage hold at TT                   met                          -3.0 ps                      met (+15.2 ps)
stage IR drop (1% limit)           VSS 1.08%, VDD passing       VDD 1.13%, VSS 1.05%         VDD 0.53%, VSS 0.49%
stage clock slew at TT (60 ps)     --                           55.2 ps                      93.4 ps (miss)
stage data slew at SS (320 ps)     --                           passes                       320.1 ps on 1 pin (miss)
=================================  ===========================  ===========================  ===========================

The top's and the flat figures of the issue's table (top port-register skew, flat setup and
hold, skew over both levels) need the top built on this stage's views; that was not done.

What this build shows
---------------------

- Putting the root phase at global route, so that one detailed route takes its clock edits,
  and repairing once on the routed wires, brought the stage's setup to -8.5 ps at SS and cut
  one full reroute (about 40 to 76 minutes in the earlier builds).
- The repair at global route does not carry to the routed wires as long as the global-route
  parasitics lack routes to pins: there it read -0.1 ps, on the routed wires -103.8 ps. The
  ring clock's splits, judged on the same parasitics, left a slew miss that the routed-wire
  splits of the earlier builds did not.
- The ``scan_in`` hold path into ``forward_data[10]`` is the one hold miss left; no Vt swap mends
  it, and a delay cell on the routed wires needs the incremental route that has not converged.

Not run
-------

- The top on this stage's views, its sign-off, the flat own checks over both levels and the
  gate-level scan and reset simulations.
- A fix for the ring clock's and the scan-enable pin's slew.
- An early build of the top, on views of the stage's routed database after its first Vt ECO and
  of the top-hat partition's after its Vt ECO (``ABSTRACT_SOURCE=5_route``, 5 threads, routed
  with no violation by 18:56), was to let the top's ECO chain start on the final views; that
  chain was stopped in its first steps when the session's work ended, and none of its figures
  are used.
- ``make signoff`` in one go: the levels ran by their targets, in the recipe's order.

CI on commit 7082989 (``.ci/run`` on a clean clone, ``CI_JOBS=3``, ``NUM_CORES=3``, beside the
builds): 19 passed, 0 failed, ``make ci`` 1,479 s.

The layout picture of this build's routed stage is ``morph_stage_routed_eco_at_global_route.png``.
