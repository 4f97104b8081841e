The stage and the top routed to GDS, and their first sign-off runs
==================================================================

The stage (flow of commit 744096e up to global route, built in the previous record) was routed in
detail, filled, swapped by the Vt ECO, finished to GDS and given its three timing views from the
routed database, one corner a session. The top was taken again from its placed database through
the tree, routing, the Vt ECO and the GDS merge, first on the stage's views of its global-route
database and, for the ECO and the finish, on the routed stage's views. ``signoff run`` ran on both,
in both modes, and ``make own-checks`` on all three levels. The stage's detailed route ran with
the flow of commit 90ec5ea and ``DETAILED_ROUTE_END_ITERATION = 15`` on the command line (now in
its configuration); its ECO, finish and views, and the top's tree, route, ECO and finish, with
that of d4d076e; sign-off with the configurations of 31806ae. The top-hat partition is the routed
build of the previous record.

Stage detailed routing
----------------------

``DETAILED_ROUTE_END_ITERATION = 15``, 12 threads, 7,370 s, 36.3 GB at peak. The router's counts
pass for pass were those of the 8-thread run of the previous record (47,435 after pass 0, 8,167,
6,033, 992, then 4 from pass 12), so the passes after 15 of that run, two hours at the same 3 or 4
violations, were left out. What is left, from ``5_route_drc.rpt``::

    Metal Spacing  M3  input bank 2 and g_bank[0].write_data[87]   (137.232, 75.299)
    Metal Spacing  M4  g_chord[0].bank_2[47] and input bank 2       (137.708, 76.032)
    Short          M3  g_chord[0].bank_2[0] and input bank 2        (137.700, 75.312)
    Short          M4  input bank 2 and g_bank[0].write_data[59]    (137.701, 76.752)

All four lie where input bank 2's pin edge (x = 137.708, the bank placed MY) meets its lower
edge (y = 75.312). ``flow/drt_mend.tcl`` (the stage's ``POST_DETAIL_ROUTE_TCL``) reroutes the
nets round what the router leaves. Run on this database as a step of its own
(``flow/drt_mend_run.tcl``), it removed the wires of 430 nets and stopped seven minutes into
routing with::

    [ERROR DRT-1231] Pin g_row\[1\].u_row_pass.g_forward_entry\[13\].value\[24\]$_DFF_P_/D does not have access point

on a net that it had not touched. The mend now removes the wires of each net so named and routes
again, and leaves what it cannot mend, with a warning, to sign-off. It has not run on the stage
since, so the four violations stand in the GDS (sign-off ``routing``, pending).

Stage ECO, finish and views
---------------------------

The Vt ECO (``make eco-morph_stage``, extracted parasitics) read -540.5 ps of setup at SS and
-141.8 ps of hold at FF before, and -359.1 ps of setup after 1,269 swaps. The finish and GDS took
eight minutes. The views were written from ``6_final`` with no driving cell on the clock ports,
one corner a session.

Stage sign-off
--------------

``signoff run signoff/morph_stage.toml -j 6 --record`` (1,536 s). The first run failed
``structure`` on ``up_last``, which the stage reads only for a simulation assertion (it counts
the beats of a row itself); that input is now listed under ``[[allow]]`` with that reason. The
second run, with the pending rows below, ends::

    SIGNOFF OPEN morph_stage (not signed off): 22 passed; open: routing, ir, slack, clocks, electrical
    fail setup/func/SS: -0.35909 ns, g_chord[0].buffer_b[106] to g_chord[0] extrema bank 0 wd_in[106]; 214 of 39489 endpoints miss
    fail hold/func/FF: -0.14182 ns, g_chord[0].from_pop[0] to g_chord[0].buffer_b[80]; 936 of 39486 endpoints miss
    fail slew/func/SS: 749 pins over; worst g_chord[2].buffer_b[116]/D 1.327 ns (at most 0.32)
    fail slew/func/TT (clocks): 335.8 ps (at most 60), g_chord[0].buffer_b[122]/CLK; 14 of 18883 pins over
    fail drop/VDD: 4.7364 % (at most 1), 33.2 mV at g_row[0].u_row_pass.u_reverse.u_macro
    fail drop/VSS: 3.8169 % (at most 1), 26.7 mV at g_row[1].u_row_pass.u_reverse.u_macro

``gatesim`` (16 of 16), ``lvs``, ``drc`` (106 of 527 windows), ``equiv``, ``crossings``,
``mutants`` and ``bench`` pass.

Diagnosis of the stage's timing
-------------------------------

After the tree the stage read -0.7 ps of setup (flow's timer, placement parasitics); routed, it
reads -359.1 ps. The worst hold path, at FF from the routed database with its SPEF::

    clkbuf_leaf_1_clk/Y                            151.8
    g_chord[0].u_gate_buffer_b.u_icg/GCLK   200.2  351.9   (1.8 fF on GCLK)
    ...
    g_chord[0].buffer_b[80]/CLK                    462.6    slack -141.8

The 200 ps is wire. ``clknet_leaf_1_clk`` drives two clock gates in the channels (y = 86.7 and
88.6 um), a delay buffer, and three SRAM clock buffers that ``flow/cts_repair.tcl`` places at
the SRAMs' clock pins, on the banks' top edge (y = 158.76 um); the leaf buffer stands at y = 72.6.
The tree's estimate counts clock wire at M5's resistance; routed, the 90 um runs to the SRAM
buffers lie on the leaf net, on M2 and M3, ahead of the gates. The worst setup path ends at the
SRAM's write data after a QN driving 46.5 fF with 609 ps of slew: long data nets were not
repaired after global routing (``SKIP_INCREMENTAL_REPAIR = 1``) and the ECO swaps Vt only.

Two trials were judged at global route, with global-route parasitics (``estimate_parasitics
-global_routing``), from the stage's tree database and its placed database:

=================================================  =============  ==============  =====================
trial                                              setup (SS)     hold (FF)       gate delay, chord 0
=================================================  =============  ==============  =====================
clock nets held to M4 and M5                       -722.4 ps      -310.2 ps       288.1 ps
SRAM clock buffers at their driver, tree again     -1,020.6 ps    -353.5 ps       34.3 ps
=================================================  =============  ==============  =====================

Holding the clock to M4 and up changed nothing at the gate. Placing each SRAM clock buffer at its
leaf driver took the gate's delay from 288 to 34 ps and the hold path above from -310 to +96.1
ps, but the SRAM clock pin then had 164 ps of slew, and the worst setup path (chord 1, extrema
bank 0, ``wd_in[125]``) read -1,020.6 ps at global route against +9.5 ps with placement
parasitics: the nets to the banks' write-data pins are where global-route parasitics depart
most. Neither change is in the flow; the next run of the stage needs the SRAM buffers off the
gates' leaves and repair on routed parasitics (``make eco-route-LEVEL``, below).

Top
---

On the stage's views from its global-route database, the tree and its repair left -170.0 ps::

    place1234/Y (BUFx24)   126.9 fF               767.4
    u_stage3/dn_credit     slew 1,596.3  wire 529.0  1,296.4   slack -170.0

The hop from the register cluster (x = 740 um) to stage 3's east edge (x = 1,480.7 um) was one
wire. The partitions' views carry no transition limit on their inputs, so repair_design never
saw the 1,596 ps. Keeping repair's buffers (``SKIP_BUFFER_REMOVAL = 1``) alone left -170.0 ps;
with the library's 320 ps set on the design in ``flow/morph_top/cts_repair.tcl`` the top read
-2.8 ps after the tree and -1.3 ps of setup and +10.2 ps of hold at global route (placement
parasitics). It routed with no violation in 25 minutes on 3 threads. The Vt ECO read -142.2 ps
before and -18.7 ps after on the stage's global-route views, and -231.1 ps before and -107.5 ps
after (187 swaps) on the routed stage's views, which carry the stage's late clock gates into its
port arcs.

Top sign-off
------------

``signoff run signoff/morph_top.toml -j 6 --record`` (4,489 s, most of it ``drc`` on 570 of
2,850 windows). It ran before the top's pending rows were written, and its ``levels`` check read
the stage's first report (FAIL) and found no top-hat report in ``build/signoff``, since that run
had its own ``--out``::

    SIGNOFF FAIL morph_top (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical, levels
    fail setup/func/SS: -0.10751 ns, u_stage3/dn_data[29] to u_return_station0.dn_data[29]; 19 of 698 endpoints miss
    fail hold/func/FF: -0.061447 ns, scan_in[10] to u_stage3/scan_in[0]; 13 of 696 endpoints miss
    fail slew/func/SS: 1 pins over; worst wire1863/A 0.3599 ns (at most 0.32)
    fail slew/func/TT (clocks): 219.62 ps (at most 60), ring_out_data[19]/CLK; 64 of 148 pins over
    fail drop/VDD: 2.183 % (at most 2), 15.3 mV at u_stage3 (1328.66, 90.174)
    fail rule/M6.W.2: 2110 of 'Max. vertical width of M6 : 640nm' at (1.57, 27.88) and 2109 more
    fail rule/M6.W.3, M7.W.3: 2 and 4 of 'width may not be an even integer multiple of its minimum width' near (705, 5.6) and (745, 5.4)
    fail rule/M4.W.5: 2 of 'Min. horizontal width of M4 : 44nm' at (1316.28, 85.36), inside stage 3

``routing``, ``lvs``, ``gatesim``, ``equiv``, ``mutants``, ``bench`` and ``coverage`` pass.
The M6.W.3 and M7.W.3 markers lie where the H-tree runs at double width (twice the minimum,
which the rule forbids). The M6.W.2 markers fall on the crossings of the top grid's M5 straps
(x = 1.38 + 5.4 k um and 0.192 um beyond, from ``flow/morph_top/pdn.tcl``) with its 1.6 um M8
straps (y = 27.88 um falls on the second net's M8 straps, 6.28 + 10.8 k um): the M5-to-M8 via stacks leave M6 pads as tall as the
M8 strap, against 640 nm. The shapes themselves were not read. M4.W.5 is not yet traced. For the second run the top-hat partition's report of the previous record (same GDS) was copied
into ``build/signoff/morph_tophat``, where ``levels`` looks, and the top's pending rows were
written. ``signoff run signoff/morph_top.toml -j 8 --record`` (3,423 s) then ends, with the same
figures as the first::

    SIGNOFF OPEN morph_top (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical, levels
    fail morph_stage: build/signoff/morph_stage/report.json says OPEN
    fail morph_tophat: build/signoff/morph_tophat/report.json says OPEN

Gate-level simulations
----------------------

``make scan-shift reset-xprop`` on the final netlists: every chain of the three levels flushes
(2, 2 and 12 chains), the two spoilt stage chains fail as they must, and no control output is
unknown after reset at any level, with the two spoilt resets reported.

Project's own checks
--------------------

``make own-checks OWN_CHECKS_THREADS=4`` on the three finished levels (flat timing reads each
level's ``6_final.v`` and ``6_final.spef``): 11 passed, 12 failed::

    FAIL flat_setup_ss_func -359.1ps below 0ps (worst endpoint u_stage0/...extrema.g_bank[0]...wd_in[106])
    FAIL flat_hold_ss_func -117.9ps below 0ps
    PASS flat_setup_ss_shift 318.5ps
    FAIL flat_hold_ss_shift -10.8ps below 0ps
    FAIL flat_setup_ff_func -300.3ps below 0ps
    FAIL flat_hold_ff_func -141.3ps below 0ps
    PASS flat_setup_ff_shift 507.1ps
    FAIL flat_hold_ff_shift -108.9ps below 0ps
    FAIL tap_spread_ss 35.0ps over 30ps (clk_tap_cluster earliest, u_stage3/clk latest)
    PASS tap_spread_ff 27.4ps
    FAIL insertion_ss 894.3ps over 595ps at u_stage3/...g_chord[0].u_chord.buffer_b[122]/CLK
    FAIL insertion_ff 693.4ps over 595ps
    FAIL skew_ss 426.9ps over 100ps
    FAIL skew_ff 370.1ps over 100ps
    PASS hold_buffers_morph_stage 1.39% (1600 cells, 163.0 of 11744.2 um2)
    PASS hold_buffers_morph_tophat 1.50%
    PASS hold_buffers_morph_top 4.49% (134 cells, 13.5 of 300.6 um2)
    PASS slvt_morph_stage 13.36% (9104 of 68166)
    PASS slvt_morph_tophat 11.63%
    FAIL slvt_morph_top 43.86% over 28% of cells (721 of 1644)
    PASS floorplan_morph_stage 55.3%
    PASS floorplan_morph_tophat 49.6%
    PASS floorplan_morph_top 0 misses

The top's SLVT share comes from the ECO's 187 swaps among its 1,644 cells, most of them onto the
hops from stage 3 into the cluster.

Physical ECO
------------

``make eco-route-LEVEL`` (``flow/eco_route.tcl``, with ``flow/port_hold.tcl``) repairs slew,
setup and hold with new and resized cells on the routed database and routes again what changed.
On a copy of the routed top-hat partition it repaired 93 slew violations with 75 buffers, and
``port_hold.tcl`` mended 26 of 116 port-fed hold endpoints; the rest have less setup than a
delay cell takes (``u_slave.spare_data[29]``: 138 ps of setup at SS for -51.6 ps of hold at FF,
where an HB4xp67 costs 134 ps at SS for 47 ps at FF). Its detailed route of 1,109 nets stopped
with DRT-1231 on the first attempt; routing now goes through the mend's procedures.
On the same copy the second attempt routed past DRT-1231 (one pin, attempt 2), but detailed
routing settled at 252 violations and the mend's first round took the wires of 6,032 nets (its
2 um reach counts every net whose pins' box comes near a violation), so the trial was stopped.
The mend now picks the nets to reroute by their global-route guides instead: on the routed
top-hat partition with one planted violation it took 67 nets (390 by the pins' box) and routed to
no violation in one round. The physical ECO is not in ``make signoff``; it has not been run again
with that change.
