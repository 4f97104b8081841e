The stage built with the SRAM clock inset and repair on its routed wires
=========================================================================

The machine of this session again came with an empty build folder. Every partition was built
from synthesis by its level targets, in the order of the ``make signoff`` recipe, from a clone of
commit 7ed5a89 (later steps after a ``git pull`` of 88c6cc9, which changes only the recipe): the
stage on 10 threads with ``SRAM_CLOCK_INSET = 12`` for the first time, the top-hat partition on 4
threads. After the stage's physical ECO the new steps ran: ``make hold-vt-morph_stage`` (4
threads), ``make eco-size-morph_stage`` (10 threads) and ``make hold-vt-morph_stage`` again.

The session ended before the stage's chain did: this record gives the figures up to the sizing
step's detailed route. The stage has had no sign-off run on this build and the top has not been
built on it, so the builds of 29 and 30 December (``2026-12-30-stage-and-top-on-new-views.rst``)
remain the last finished layout, and their figures in the README and in ``signoff/pending``
stand. The top was routed early on views written from the stage's database after the physical
ECO's root phase (``ABSTRACT_SOURCE=5_route``, in a build folder of its own, 5 threads, 58 min
to a detailed route with no violation); its ECO chain waits for the stage's final views.

Step times
----------

Times are the ORFS logs' or the chain script's (UTC, 30 December).

- the stage (10 threads): synthesis to global route 39 min (global route 18 min), detailed
  route 1 h 20 min with no mend round, Vt ECO 5 min (659 swaps), physical ECO root phase 76 min
  (69,202 nets routed again, no violation), repair phase 105 min (67,518 nets routed again, no
  violation), hold Vt swaps 11 min, sizing from 21:31 (its route's mend still running at 22:25);
- the top-hat partition (4 threads): synthesis to detailed route 76 min, Vt ECO 2 min, physical
  ECO 66 and 70 min, trims 4 and 3 min, finish 3 min, views 1 min.

The top-hat partition
---------------------

Built as ``make signoff`` builds it (route, Vt ECO, physical ECO, trim, physical ECO, trim,
finish, views), 16:09 to 19:54 UTC. Detailed route ended with no violation; the physical ECO's
second round split 2 nets for slew and mended port hold on 4 endpoints with 4 cells (14,058 nets
routed again, no violation); the trims kept 4 swaps and then none. ``signoff run
signoff/morph_tophat.toml -j 4 -v`` (1,414 s, ``drc`` the longest at 1,397 s)::

    PASS  slack        36 of 36 items passed, 355 s
    PASS  clocks       16 of 16 items passed, 493 s
    PASS  ir           2 of 2 items passed, 904 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS morph_tophat: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

(``lock`` is not applicable in that clone, which has no lock folder beside it.) Setup +2.1 ps at
SS (``m_axis_tready`` to ``u_output.m_axis_tuser[4]``), register hold +5.1 ps at FF
(``s_axis_tvalid`` to ``u_slave.spare_data[14]``), output hold +2.1 ps at FF
(``m_axis_tdata[3]``), IR drop 0.71% on VDD and 0.70% on VSS. The build of 29 and 30 December,
also on 4 threads, read +3.0, +6.2 and +0.8 ps; ``record`` holds this run's figures within its
tolerances of that build's rows in ``runs/signoff.csv``, which were not written again.

The stage
---------

Global route: no overflow (M2 36.4%, M3 35.7%, M4 39.0%, M5 13.3%; 855,795 um); the step's
repair left setup at -111.5 ps at SS and hold at -48.7 ps at FF (flow's timer, global-route
parasitics; 226 hold endpoints, RSZ-0064). The earlier build read -120.9 ps and -48.8 ps there.
Detailed route ended with no violation after its passes; the Vt ECO swapped 659 cells (990
setup endpoints before it).

The SRAM clock buffers
~~~~~~~~~~~~~~~~~~~~~~

With ``SRAM_CLOCK_INSET = 12`` the buffer at each SRAM's clock pin stands 12 um from the macro's
edge. The four buffers at which the earlier build read its IR drop now stand where its placement
ECO (``ECO_MOVES``) would have moved them (read from the routed database after the physical ECO):

======================  ===========================  =====================  ==================
buffer                  earlier build, IR report     this build, origin     ``ECO_MOVES``    
======================  ===========================  =====================  ==================
``sram_clock10425``     265.1                        255.80                 252.0
``sram_clock10423``     205.1                        195.86                 195.0
``sram_clock10437``     281.4                        272.16                 270.0
``sram_clock10433``     not read                     212.17                 211.0
======================  ===========================  =====================  ==================

All in x, um. The earlier column is where sign-off's IR report placed the buffer, the others the
cell's origin in the database. That each name stands at the same SRAM in both builds was not
checked. The placement ECO was not run.

The physical ECO
~~~~~~~~~~~~~~~~

The root phase moved 76 port registers onto 19 new leaves (44.8 to 66.3 ps after the mean at SS
before), added the SRAM clock delays (chord 2's extrema bank 1 93.6 ps with 4 cells, chord 1's
bank 0 70.6 ps with 3, the five others 25.3 to 25.9 ps with one cell each) and clock splits, and
routed every net again with no violation. The repair phase took 70 delay cells off the port
branches of 34 endpoints, resized 104 cells for setup (126 endpoints), mended port hold on 38
endpoints with 350 cells, repaired hold (420 endpoints, RSZ-0064), legalised 1,021 new or
resized cells and routed 67,518 nets again with no violation.

Repair on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-vt-morph_stage`` (4 threads, 11 min) read the routed database's extracted wires at
FF: 30 endpoints under 2 ps of hold before its first round. Three rounds kept 27, 9 and 0 swaps
(36 in all, each kept only where setup at SS stayed 2 ps or more). After them, 5 endpoints stood
under 2 ps, the worst ``g_row[0].u_row_pass.forward_data[10]``'s ``SI`` at -9.5 ps (the path
from the ``scan_in`` port, which no Vt swap on it mended) and chord 2's extrema bank 1
``wd_in[112]`` at +1.7 ps (-3.2 ps after the first round).

``make eco-size-morph_stage`` (10 threads) read the extracted wires at the start: setup
-25.6 ps at SS and hold -8.0 ps at FF (flow's timer, both corners in one session). The earlier
build read -17.0 ps and -14.2 ps at this point, so the repair phase of this build left setup
worse and hold better. Sizing resized 110 cells (35 up, 75 Vt) on 138 endpoints and stopped at
-13.6 ps (RSZ-0062), on chord 1's ``u_forward`` ``g_group[2]`` ``head`` registers, where the
-13.4 ps path took no further size; the hold repair inserted 2 delay cells on the ``scan_in``
path and left it at -8.0 ps (RSZ-0064). 34 cells needed legalising (5.1 um of displacement in
all), and 14 nets were routed again globally.

Its detailed route stopped three times on a scan-enable pin without access point (DRT-1231:
``g_row[1].u_row_pass.backward_word[23]``'s ``SE``, then ``g_forward_entry[18].value[18]``'s
``SE``), each time with that net's wires removed for the next attempt (FLW-0968). The third
attempt read 1,740 violations after the router's first pass and ended its passes with 414, and
at 22:25 UTC the mend's first round removed the wires of 13,662 nets to route them again
(FLW-0965); it was still routing when the session ended. The second ``make
hold-vt-morph_stage``, finish, the views and the stage's sign-off did not run. This is the
failure of the earlier repair round on the routed wires (``eco-repair``: 387 violations, then a
mend of 12,925 nets) again: a few dozen resized cells, routed incrementally, leave hundreds of
violations round them, and the mend then routes a fifth of the stage again. Whether the mend
closes, and what sign-off reads on the result, is open.

What this build shows
---------------------

- The inset moves the SRAM clock buffers off the rows' last microns without a placement ECO
  (table above). Whether the stage's IR drop is then under 1% has not been read: ``ir`` needs the
  finished database.
- The physical ECO's repair phase leaves the routed stage worse on setup (-25.6 ps at SS) than
  the earlier build (-17.0 ps) and better on hold (-8.0 ps against -14.2 ps at FF), on the
  flow's timer. Sizing on the routed wires alone reached -13.6 ps, short of the -11.8 ps stated
  before the stream slave repair; the remaining paths are chord 1's forward delay, where
  the earlier builds missed too.
- The hold Vt swaps mend the row-pass ``forward_tap`` hold misses that the earlier build
  signed off with (27 endpoints then), but not the ``scan_in`` path into ``forward_data[10]``'s
  ``SI`` (-8.0 to -9.5 ps), which the sizing step's two delay cells did not mend either.

CI on commit 88c6cc9 (``.ci/run`` on a clean clone, ``CI_JOBS=3``, ``NUM_CORES=3``, beside the
stage's route): 19 passed, 0 failed, ``make ci`` 1,351 s.

Not run
-------

- The rest of the stage's chain (above), ``signoff run`` on the stage and the top, ``signoff run
  --record`` anywhere, the own checks over both levels, and the scan and reset simulations on
  this build.
- The top's ECO chain, finish and sign-off on the stage's final views.
