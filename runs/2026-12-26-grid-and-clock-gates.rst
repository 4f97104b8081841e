The stage's grid and clock gates, the top's deck misses, and the levels again
=============================================================================

This record takes the causes that the routed runs of ``2026-12-26-stage-and-top-routed.rst``
left open and puts a fix for each into one new build of the stage and the top.

Stage grid
----------

Sign-off read 4.74% of static drop on VDD at ``g_row[0].u_row_pass.u_reverse.u_macro``, a
fakeregfile_32x46. Its power report gives each register file 6.7 mW on 6.1 x 16.8 um (each bank
about 5.7 mW, all macros 77.9 mW of the stage's 105.2 mW). The floorplan log shows why the first
file was worst::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (33.9120, 18.6720) - (33.9560, 18.7680) on VDD

eleven times: the VDD strap at x = 33.972 um overlaps that file's supply bars by 44 nm only, so
its bars met one VDD strap. ``flow/ir_estimate.tcl`` (an own estimate, not sign-off: the routed
database with its grid rebuilt, macro powers set, cells at the typical corner with an activity of
0.2, sources on M5 where the top's via stacks land) compared grids, on the routed stage with
2 threads:

=========================================================  ==============  ===================
grid (M5 straps; sources along each strap)                 register file   worst cell
=========================================================  ==============  ===================
as routed: 0.12 um every 5.4 um; every 10.8 um             46.4 mV         18.3 mV
0.12 um every 5.4 um; every 5.4 um                         34.5 mV
0.12 um every 2.7 um; every 5.4 um                         12.5 mV         3.8 mV
0.312 um every 5.4 um; every 5.4 um                        21.2 mV
0.216 um every 2.7 um; every 5.4 um                        8.0 mV          2.5 mV
0.216 um every 5.4 um, a second pair over each file        8.0 mV          2.7 mV
0.12 um every 5.4 um, a second pair over each file         13.7 mV
=========================================================  ==============  ===================

The estimate reads the routed grid 1.4 times higher than sign-off (46.4 against 33.2 mV), so
8.0 mV would be about 5.7 mV, 0.8% of 0.7 V, against the partition's 1%. Straps every 2.7 um
everywhere were tried through global route first: their M2-to-M5 stacks took 12% of M3 and 14%
of M5 from the router (1,398,175 and 1,006,781 tracks against 1,583,880 and 1,165,612), and it
was still overflowing after 73 rounds when it was stopped. The stage now has 0.216 um straps every
5.4 um and a second pair over each register file (``PDN_DENSE_MASTERS``), and the top's M8 straps
come every 5.4 um (0.8 um wide), so that each partition strap gets a via stack every 5.4 um.
``signoff/power_sources.py`` writes the new sources.

Stage clock gates and SRAM clocks
---------------------------------

The probe of global routing (``estimate_parasitics -global_routing``) on the earlier trial's
database showed where the gate delay came from::

    NET clknet_leaf_3_clk   (leaf buffer at 217.8, 93.8 um)
      u_column_pass.g_chord[1].u_chord.u_gate_buffer_b.u_icg CLK 140.5 98.4
    [INFO GRT-0237] Net clknet_leaf_3_clk global route wire length: 489.63um
        Layer M4   : 143.64um
        Layer M5   : 345.99um

The leaf and its gate stand in two bank channels 77 um apart, and the route goes round the banks.
The placed database had that gate at (141.7, 57.0), below the banks; the tree builder moved it to
the root of its gated branch, as it did ten gates. The macro branch of the tree (the 202 gates)
was clustered by fours within 168 um::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

Now ``flow/cts_prepare.tcl`` marks the gates FIRM before the tree (no gate above y = 74 um after
it), the stage's ``CTS_ARGS`` cluster gates within 50 um, and each SRAM clock gets a buffer at its
pin and another beside its tree driver (``flow/cts_repair.tcl``). The first build of that crashed
in repair_design (signal 11 in ``dbITerm::getInst``, from ``findFlatDbNet``): the scan restitch
removes buffers by odb after the SRAM buffers went in through the resizer, and the restitch now
comes first.

===========================================  =============  ==============  ====================
stage database (flow's timer)                setup (SS)     hold (FF)       congested cells in
                                                                            the final report
===========================================  =============  ==============  ====================
routed run's, after the tree (placement)     -0.7 ps        -36.9 ps
routed run's, global route                   -722.4 ps      -310.2 ps       10
this build, after the tree (placement)       -15.3 ps       -32.4 ps
this build, global route                     -280.0 ps      -97.2 ps        7 (overflow 0)
===========================================  =============  ==============  ====================

The worst setup endpoints at global route are chord 1's extrema bank 1 ``wd_in``; the worst hold
endpoints are three ring_clk registers (``u_config.staged_enable[2]``, -97.2 ps) and
``u_receiver.arrived`` (-28.4 ps).

Top
---

* ``M6.W.2``: ``add_pdn_connect -max_rows 4`` on the M5-to-M8 stacks. A trial pdngen on the top's
  floorplan gave M6 pads of 0.054 x 1.536 um before (9,037 of them) and 0.054 x 0.396 um after.
* ``M6.W.3``, ``M7.W.3``: the H-tree's trunks take three times the minimum width (the deck
  forbids even multiples) and twice the spacing.
* ``M4.W.5`` at (1316.28, 85.36) is at stage 3's (137.8, 75.4): input bank 2's corner, where the
  stage's four router violations were.
* ring_clk clock slew: leaf ``clkbuf_3_5_3_ring_clk_regs`` stood at (1295.5, 8.5) um and fed
  twelve exit registers at x = 1,483 um. ``flow/morph_top/cts_repair.tcl`` moves a ring_clk leaf
  to the middle of its registers when it stands more than 20 um away; in this build three moved.
* ``port_buffers``: ``scan_out[0]`` was driven by the chain's last flop, which also fed a NOR
  gate. Unbuffered output ports now get a buffer after the tree.

Top-hat partition, physical ECO
-------------------------------

On a copy of the routed partition (``FLOW_VARIANT = eco2``), ``flow/eco_route.tcl`` mended 26
of 116 port-fed hold endpoints with 94 cells and left 90, such as::

    [WARNING FLW-0981] Port-fed endpoint u_slave.head_data[10]$_DFFE_PP_/D keeps -33.2 ps of hold (setup 9.1 ps).

The path is ``s_axis_tdata[29]``, a hold buffer, ``input97``, the AO21 ``_12813_`` (A1) and the
D pin; the AO21's other inputs bring the paths from inside, which hold the setup. The cells now go
on the A1 pin (``port_hold_target`` in ``flow/port_hold.tcl``). That copy's reroute of 1,109 nets
went from 5,665 to 364 violations in two passes, then stopped at DRT-1231 on
``u_original.queue_word[0][37]/SE`` and started again; it was stopped, so that its 11 GB did not
meet the stage's detailed route.

The top, again from synthesis
-----------------------------

The top was built again from its synthesis database on the new stage's views of its global-route
database (``ABSTRACT_SOURCE = 5_1_grt``, one corner a session), since the stage's supply pins
moved: floorplan and grid 15 s, placement 67 s, the tree and its repair 22 s (worst slack -24.8
ps of setup and +10.1 ps of hold in the flow's timer), global route 103 s, detailed route 23
minutes on 4 threads (1,292, 53, 20, then 0 violations, 6.2 GB at peak). The log shows the new
steps::

    [INFO FLW-0956] Ring clock leaf clkbuf_3_5_3_ring_clk_regs moved from (1295.3, 8.1) to (1482.7, 34.4) um.
    [INFO FLW-0957] Output port scan_out[0] buffered.

A read of the routed database (not the deck) found no M6 shape of the grid taller than 640 nm,
and the 19 H-tree nets with their rule at 96 nm width and 64 nm spacing on M6 and M7.

Stage detailed route, stopped
-----------------------------

The stage's detailed route ran from 08:48 on 11 threads (``DETAILED_ROUTE_END_ITERATION =
15``), beside the top's route for its first half hour. Its passes went more slowly than the
routed run's, with about twice the violations:

=====  =================  =================
pass   this build         routed run (r4)
=====  =================  =================
0      52,489 (28 min)    47,435 (24 min)
1      12,306 (40 min)    8,167 (29 min)
2      10,113             6,033 (23 min)
3      2,456              992 (14 min)
4      1,485 (17 min)     461 (7 min)
5      1,034              
6      828                
=====  =================  =================

At that pace the route, its mend, the ECO, the finish and sign-off could not end within the
session, so the route was stopped after pass 6 (11:54) and the top-hat partition's physical ECO
took the machine. The wider straps and their stacks are the first suspect for the slower
passes: under a 0.216 um strap each rail stack has six cuts in a row on V2 and four on V3
(``VIA23_1_6_36_36``, ``VIA34_1_4_58_52``, 11,176 of each) where the 0.12 um straps had three and
two (10,414), so each stack blocks more M3 tracks, and pass 4 left 231 ``eolKeepOut``
violations on M2 and 193 on M4 against 102 and 55. Rail stacks are now limited to three cuts in a row
(``add_pdn_connect -max_columns 3``), which gives ``VIA23_1_3`` and ``VIA34_1_3`` in a trial
pdngen on the stage's floorplan; the own IR estimate with that grid read 8.0 mV at the register
files and 2.6 mV at the worst cell, as without the limit. The stage's next build starts again
from its floorplan with it (``FLOW_VARIANT = s6``, begun at 12:22): after the tree it read -2.5
ps of setup and -42.8 ps of hold in the flow's timer, and the global router counted 1,557,626 M3
tracks, against 1,398,175 with the six-cut stacks and 1,583,880 on the routed run's grid. Its
global route was still running when this record was written, and congested: 6,559, 5,451,
5,104 and 4,754 congested cells in the reports after rounds 10, 15, 20 and 25, where the build
with six-cut stacks had 2,102, 5,710, 2,229 and 424, and 7 at the end. Whether the stacks or the
placement cost the router its time is not yet known.

Top-hat partition, physical ECO on the routed database
------------------------------------------------------

``make eco-route-morph_tophat`` on the routed partition (8 threads), with the hold cells at the
last gate before each port-fed endpoint: ``port_hold.tcl`` mended 38 of 116 port-fed endpoints
with 231 cells and left 78, such as::

    [WARNING FLW-0981] Port-fed endpoint u_output.m_axis_tlast$_SDFFE_PN0P_/D keeps -25.5 ps of hold (setup 74.5 ps).

A first try with the cells at the first gate from the port mended 14 and took the setup of the
``u_output.m_axis_tdata`` registers to -49 to -78 ps (a shared enable), and was stopped. The
repair legalised 348 new or resized cells and removed the wires of 1,140 nets. The router met
DRT-1231 on ``u_original.queue_word[0][37]/SE`` again, removed that net's wires and started
over, and then stood at 238 violations from pass 3 to its last (M2 shorts and end-of-line
keep-outs about the new cells); the mend's first round took 5,563 nets to reroute for them,
went from 7,731 to 859 violations, met DRT-1231 again and started over. It had not converged
when this record was written, so the partition's routed database and sign-off figures are those
of its previous build.
