The top-hat partition rebuilt and signed off again, the stage's grid rebuilt after global route
===============================================================================================

This record follows ``2026-12-26-grid-and-clock-gates.rst``. It rebuilds the top-hat partition
with the current flow, mends its port-fed hold misses, and takes the stage to detailed routing
on a database whose global route converged.

Top-hat partition
-----------------

The partition's routed database came from the flow of b352e59, before the clock-gate, SRAM
clock and rail-stack changes, so it was built again from its floorplan with the flow as it now
stands (``FLOW_VARIANT = t6``, then moved to ``base``; 4 threads to global route, 8 after).

Why its stream inputs missed hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read of the earlier routed database with its SPEF (``report_checks -format
full_clock_expanded``) showed the port budget's reference register, ``u_original.read_word[4]``,
clocked at 135.7 ps at FF and 238.8 ps at SS, and ``u_slave.head_data[22]`` at 206.4 and 227.5
ps: 71 ps after the reference at FF and 11 ps before it at SS. Its branch runs through long
unbuffered nets (``clknet_1_0_0_clk`` spans 71 x 95 um, the root 110 x 82 um), whose wire delay
hardly changes between corners, while the cell delays do. Hold (-22.8 ps at FF) and setup (4.4
ps at SS) then had no common window at the D pin. A trial with ``CTS_BUF_DISTANCE = 35`` shortened
the upper nets but left leaf-level nets of 54 to 68 um along the logic strip, and gave -81.9 and
-43.2 ps at global route against -80.7 and -34.2 ps without it; it was not kept.

The setup of 4.4 ps at that D pin comes from ``s_axis_tvalid`` through the enable logic, not from
``s_axis_tdata[22]``, whose branch reaches the pin through its own AO21 input. ``port_hold.tcl``
refused every cell on that branch, since each left setup below its 5 ps margin, although none
changed it. It now keeps a cell that leaves setup above the margin or within 0.5 ps of where it
was.

Routing and the physical ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed route took 10 minutes on 8 threads and ended with no violation. The physical ECO
(``make eco-route-morph_tophat``) mended 67 port-fed endpoints with 92 cells and left 2 at +3.0
and +3.8 ps::

    [INFO FLW-0980] Port hold: 67 endpoints mended with 92 cells, 2 left.

The partition's earlier ECO had rerouted only the changed nets and stood at 238 violations round
the new cells, so the ECO now removes every wire and routes the whole partition again on its
guides (``ECO_REROUTE_ALL = 1``): 13,810 nets, 5,520 violations after the first pass and none
after the last, in about 15 minutes.

Sign-off (``signoff run signoff/morph_tophat.toml``, both modes, extracted parasitics) then read
24 checks passing and hold met at every corner (+8.4 ps at FF), but -98.2 ps of output setup at
``dn_valid``. The path ran through two HB1xp67 cells that ``repair_design`` had used as slew
buffers (``load_slew2006``, 147 ps; ``wire2005``, 128 ps): the ECO freed the hold cells before
slew repair. It now frees them after setup repair, and the ECO was run again from the filled
route:

==================================  =============================  =============================
sign-off item                       first ECO                      ECO again (hold cells freed
                                                                   after setup repair)
==================================  =============================  =============================
setup, SS                           -98.2 ps (dn_valid), 19        -9.5 ps, 13 endpoints
                                    endpoints on another path
hold, FF                            +8.4 ps                        +7.2 ps
clock slew, TT                      113.3 ps, 1 pin                128.6 ps, 1 pin
slew, SS                            42 pins, up to 0.50 ns         3 pins, up to 0.46 ns
checks passing                      24                             24
==================================  =============================  =============================

The project's per-level checks on the new database (``make -f checks/checks.mk
own-cell-mix-morph_tophat own-floorplan-morph_tophat``)::

    PASS hold_buffers_morph_tophat 1.87% (349 cells, 34.8 of 1862.9 um2)
    PASS slvt_morph_tophat 11.78% (1535 of 13028)
    PASS floorplan_morph_tophat 49.7%

The flat timing and clock-tree checks take every level and were not run on this build.

What is left:

* setup -9.5 ps on ``s_axis_tdata`` into ``u_slave.spare_data``: the branch carries three hold
  cells (``hold1545``, ``hold1546``, ``port_hold_292338``, 275 ps at SS together) that hold at FF
  needs, because of the cross-corner skew above.
* clock slew on ``u_original.bank_address[3][2]``: the register stands in a bank pin channel at
  x = 90.7 um, 40 um from its leaf buffer ``clkbuf_leaf_28_clk``.
* slew on ``wire842/A`` and ``wire835/A``: repair buffers on nets that join cells in three and
  four bank pin channels (``net842``: ``wire843`` at x = 186.6 um, loads at x = 130.1, 142.2 and
  185.1 um and ``wire842`` at 90.8 um, all at y = 59 to 67 um in the channels), so that each
  branch goes down to the logic strip and up again. Global-route parasitics read 300.6 ps of
  worst slew before detailed routing.

A second ECO round on the routed database (``make eco-route-morph_tophat`` again, a trial)
mended 29 more port-fed endpoints with 31 cells, found 15 slew misses and inserted 5 buffers, and
sign-off then read setup -8.6 ps on 18 endpoints, hold +9.0 ps, and the same clock pin and three
slew pins (``wire842/A`` 0.461 ns). ``make signoff`` runs one round, so the partition stays at
its first round's database and figures.

Stage
-----

Three-cut rail stacks from the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's rebuild from its floorplan with three-cut rail stacks (``FLOW_VARIANT = s6``, 6
threads to the tree) took 77 minutes of global route (4,607 s) and ended with no overflow, but
its probe on global-route parasitics read -1,028.1 ps of setup, -291.3 ps of hold and -99,059 ps
of total negative slack, against -280.0, -97.2 and -136,907 ps for the build with six-cut
stacks, which points to long detours. The congestion reports place the overflow over input banks
1 and 2 (x = 104 to 137.7 um, y = 75 to 159 um), in tiles with no horizontal capacity: 3,112
entries after the 25th extra iteration, on 984 nets. Two of them::

    NET net8863: place8864 (BUFx3, x = 100.7 um, pin channel 1) drives wd_in[35] of input banks 2
                 and 3 (x = 137.7 and 164.2 um, pin channel 2)
    NET _15222_: chord 1's buffer_b[118] (x = 153.4 um, channel 2) drives the scan input of
                 u_input_buffer's pixels[30] (x = 94.6 um, channel 1)

4,928 cells stand above y = 75 um, in the pin channels. A net between channels 1 and 2 must go
down to the logic strip and back; the router weighs that against the overflow over the banks.
A count on the global-route database of ``s9`` (an odb script over each signal net's pins: pins
above y = 75 um in two of the five channels) found 213 such nets, 112 of them driven by a bank's
``rd_out``, 99 by buffers and inverters, one by a register and one by an AO221. Of the read-data
nets, 143 loads stand in a channel other than their bank's: 110 AO221 inputs, 31 inverters and 2
register D pins. The gates that select among the input banks' read data for the chords' buffer
registers take inputs from banks that face two channels (banks 0 and 1 face channel 1, banks 2 and 3
channel 2), so wherever such a gate stands in a channel, one of its inputs crosses the banks.
Keeping those gates in the logic strip below the banks, where every input reaches it from below, is
the fix that this points to; it was not tried. A build from the three-cut floorplan with half the
channel density (``CHANNEL_DENSITY = 5``, ``s10``) had 199 such nets after the tree, against 408 in
the six-cut build's tree database, yet its global route overflowed more (5,555 entries after the
25th extra iteration, 3,029 after the 15th of a second round); it was stopped. So the count of
nets between channels alone does not explain the overflow.
Channel buffers (``CHANNEL_BUFFERS = 1``) were tried and found nothing to split: no net of the
stage loads banks in two channels at global placement. ``flow/channel_buffers.tcl`` then stopped
on its empty list; it now reports that instead.

The global router counted 1,557,626 M3 tracks and 1,215,776 M4 tracks with three-cut stacks,
against 1,513,840 and 1,217,350 with six: the three-column arrays are taller, so they give back
vertical M3 and take horizontal M4, the direction that is short over the banks.

Grid rebuilt on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/regrid.tcl`` removes the grid (``pdngen -ripup``) and builds it again with the current
grid script. On the six-cut build's tree database (``s8``) global route then overflowed as the
three-cut build had (4,570 entries after the 25th extra iteration against 424 for the six-cut
build, 2,070 after the 20th of a second round), and it was stopped. On the six-cut build's
global-route database (``s9``) the grid was rebuilt after global route: grid shapes went from
103,216 to 80,805, and the guides of 68,305 nets stayed in the database. The new stacks give back
M3 and take a little M4 (43,786 more and 1,574 fewer tracks in the router's count), so the guides,
made round the old stacks, are not exact for the new ones; detailed routing works from them.

``flow/grt_repair.tcl`` (now the stage's ``POST_GLOBAL_ROUTE_TCL``, here run as its own step by
``flow/grt_repair_run.tcl``) ran ``repair_design`` alone on global-route parasitics::

    [INFO RSZ-0034] Found 612 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 107 instances.
    [INFO RSZ-0038] Inserted 1267 buffers in 601 nets.

Setup on global-route parasitics went from -280.0 to -163.5 ps (total -136,907 to -61,882 ps)
and hold read -82.6 ps; one ring_clk register clock pin, ``u_config.staged_enable[2]/CLK``, is
over the slew limit (440 ps), which repair_design does not touch.

The worst setup path at global route before the repair began at chord 1's ``buffer_a[27]``,
whose QN drove 44.6 fF at 590 ps of slew into an INVx1 of 361 ps, and its register stood behind
the clock gate ``u_gate_buffer_a`` at 453.4 ps of latency, against 223.3 ps at the SRAM that its
path ends in: the SRAM clock leads that register by 230 ps, where the flow places it 50 ps ahead
of the mean register.

The database built this way does not come from ``make`` alone: the stage was placed and routed
globally with the grid of ac8dfb9 (six-cut stacks) and the flow of cd2ecfa, then had the grid
and repair of f6c9224. A rebuild from a clean checkout builds the three-cut grid at the floorplan,
which global route has not yet met with a usable result.

Detailed route, stopped
~~~~~~~~~~~~~~~~~~~~~~~

The detailed route of ``s9`` ran from 14:50 on 12 threads (``DETAILED_ROUTE_END_ITERATION =
15``), beside the top's route for its first half hour:

=====  =================  =================  =================
pass   this build (s9)    six-cut build      routed run (r4)
=====  =================  =================  =================
0      57,341 (31 min)    52,489 (28 min)    47,435 (24 min)
1      14,332 (36 min)    12,306 (40 min)    8,167 (29 min)
2      12,330 (30 min)    10,113             6,033 (23 min)
3      4,273 (31 min)     2,456              992 (14 min)
4      2,987 (20 min)     1,485 (17 min)     461 (7 min)
5      2,544 (20 min)     1,034
=====  =================  =================  =================

The router's report after pass 5 places 1,066 of the 2,544 violations at x = 100 to 140 um and
y = 60 to 80 um, under input banks 1 and 2 where the channel mouths meet, and 1,050 at the same x
and y = 0 to 20 um, at the partition's lower edge beneath them; 871 are shorts and 924 end-of-line
keep-outs, on M2 and M3 most. At that pace the route, its mend, the ECO, the finish and sign-off
could not end within the session, so the route was stopped after pass 5 (17:44). This build
is routed no better than the six-cut build it came from, and both stand well behind the routed
run's grid, so the slower passes come from the middle of the stage, where the nets between the
input banks' channels and the strip below meet, more than from the rail stacks.
