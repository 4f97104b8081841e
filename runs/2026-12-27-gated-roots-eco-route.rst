Gated roots routed, the stage's physical ECO, and the top built again
=====================================================================

This record follows ``2026-12-27-stage-grid-strays-gates.rst``. Figures name the build
(``FLOW_VARIANT``) that made them; the stage's routed build is now ``s15``, built from the
placed database of ``s14`` with gated roots beside their clock gates and each SRAM's clock
target taken from its fan-in registers.

The stage's physical ECO: why its global route ran on
-----------------------------------------------------

The stage's physical ECO (``make eco-route-morph_stage``) had been stopped after 42 minutes in
its incremental global route, single-threaded, on 6,868 nets. The stage's own global route runs
with a layer adjustment of 0.20 and ends with the congestion that detailed routing resolves
(``flow/grt_prepare.tcl`` passes ``-allow_congestion``); the ECO session set neither, so its
router went on trying to remove overflow that the stage's channels always leave.
``flow/eco_route.tcl`` now takes ``ECO_LAYER_ADJUSTMENT`` and ``ECO_GRT_ALLOW_CONGESTION``, and
the stage sets them (0.20 and 1). On a copy of the routed ``s14`` database (``s14e``) the same
ECO then rerouted 2,009 nets globally within minutes and went on to detailed routing; that trial
was stopped in detailed routing to free memory for the other runs, so its result is not known.

Hold repair at global route
---------------------------

``GRT_REPAIR_HOLD = 1`` adds hold repair to the stage's repair after global routing
(``flow/grt_repair.tcl``), so that detailed routing would take the delay cells with the rest.
On ``s15`` it found 271 endpoints (total -2,449.9 ps on global-route parasitics), resized 10
cells and kept no delay cell (RSZ-0064); the worst, a link receiver's port-fed register
(``u_receiver.arrived[0]``), stayed at -52.0 ps. Repairing a loaded ``5_1_grt.odb`` in a session
of its own failed instead (RSZ-0074: the stored guides reach 11 of a net's 12 pins), so the step
ran again inside the stage's global route. Hold is left to the physical ECO.

Root delay on the routed top-hat partition (trial)
--------------------------------------------------

The top's sign-off on the earlier views missed setup by up to 130 ps into the top-hat partition's
inputs (``ret_data`` from the register cluster, ``s_axis_tdata`` from the ports), with at least
226 ps to spare on its outputs. The partition's tree is the shortest (257.2 ps of clock-tree path
at SS in its view, against 538.9 ps in the stage's), and the cluster and the top's port budgets
follow the partitions' mean. ``ECO_ROOT_DELAY_PS`` puts buffers between a level's clock port and
its tree on the routed database, in a phase of its own (``ECO_PHASE = root`` in
``flow/eco_route.tcl``) ahead of the repair phase, which then reads an SDC whose budgets count
from the delayed tree. On the top-hat partition, 180 ps asked gave 9 BUFx4 and 182.3 ps, and the
root phase routed clean. The repair phase then read hold at FF of -38.8 ps before repair,
against -24.0 ps without the delay, which reads as the derates on the longer clock path to the
budgets' reference register, and its port hold repair left 82 port-fed endpoints unmended (the
stream slave's ``head_data`` and ``spare_data`` registers, down to -18.5 ps of hold with 10 to
20 ps of setup). The trial was stopped there, as the earlier one at the tree was
(``2026-12-26-hold-trim.rst``), and the partition keeps its signed-off build.

Gated roots and fan-in SRAM clocks, routed (``s15``)
----------------------------------------------------

``s15`` is ``s14``'s placed database with ``CTS_GATE_ROOTS = 1`` (each gated branch's root
buffer beside its clock gate, so that the gate drives a short wire) and
``SRAM_CLOCK_REFERENCE = fanin``; ``s14``'s sign-off had put its worst setup and hold paths on
clock gates that drove the wire to their roots (chord 1's ``u_gate_back``: 22.6 fF at 358 ps of
slew, its back_even registers clocked 267 ps after the SRAM that feeds them). Global route had
read -347.4 ps against ``s14``'s -460.1 ps (flow's timer, global-route parasitics).

Its detailed route (10 threads) ended its 15 passes with 3 violations after 45 minutes. The mend
stage then made it worse: 12, 19 and 26 violations after its three rounds (47 minutes), all at one
SRAM's edge (chord 1's extrema bank 0), where ``read_data[80]`` was routed on M4 inside the
macro's obstruction along ``rd_out[32]``'s track. The Vt ECO took setup at SS from -292.5 to
-63.7 ps (flow's timer on the extracted SPEF; hold at FF -54.9 ps before and after).

The top's register cluster on the top-hat partition's insertion
---------------------------------------------------------------

The top was built again from its synthesis step on the ``s15`` views (Vt ECO, finish, views),
so that its floorplan carries the stage's present abstract. With the cluster on the partitions'
mean insertion (421.0 ps at SS; the step's twelve BUFx4 at most left it short, 62.4 ps before the
last), the tree's repair ended at
-120.6 ps, and after routing and the Vt ECO the top still missed by 131.7 ps at SS into
``u_tophat/ret_data``, 128.0 ps into ``s_axis_tdata`` and 127.2 ps into ``m_axis_tready`` (flow's
timer on the extracted SPEF), as in the earlier build: the cluster's registers and the top's
port-budget reference switch after the top-hat partition's registers.

``flow/morph_top/cts_repair.tcl`` now sets the cluster's latency from the partitions named in
``CLUSTER_LATENCY_MASTERS`` (the top-hat partition: 257.2 ps at SS, reached with 7 BUFx4), and
hangs the registers named in ``CLUSTER_LATE_CELLS`` on a branch of their own from the cluster
tree's root, with delay buffers until they follow the stage's insertion (461.9 ps): the return
station that takes stage 3's data, whose hop would otherwise lose the difference. The step reads
the SDC again after both, since the port budgets name the register nearest the mean arrival:
read only at the step's start, they named a register of the late branch, and repair chased
-181.4 ps on the stream inputs that a session reading the SDC afterwards put at +8.4 ps. The
station's credit register drives stage 3 and takes its data from the cluster, so it stays on
the cluster: on the late branch with the rest, the tree's repair ended at -57.8 ps into
``u_stage3/dn_credit`` (its data hop into the station at +4.2 ps); with it on the cluster, at
-1.7 ps, with 11 hold buffers against 158 (``FLOW_VARIANT`` ``t17`` and ``t18``, flow's timer,
placement parasitics).

The stage's sign-off after the Vt ECO (``signoff run``, recorded, 10:30): setup -63.7 ps at SS
(50 endpoints, chord 2's ``buffer_b[122]`` into its extrema bank 1's ``wd_in[122]``; -207.7 ps on
41 before), hold -55.0 ps at FF on 43 endpoints and -9.3 ps at SS on 7 (the link receiver's
port-fed registers, ``up_data[21]`` into ``u_receiver.arrived[21]``; -72.3 and -58.4 ps before),
signal slew within its limit (``electrical`` passes apart from its pending row; 0.418 ns before),
clock slew 250.4 ps at TT on 76 pins (chord 2's ``buffer_b`` registers; 283.2 ps on 86 before)
and port-register skew 66.5 ps at SS against 44.4 ps. ``drc``, ``ir``, ``macros`` and the rest
pass; ``routing`` and ``lvs`` fail on the 26 violations at the SRAM's edge (three shorts: VDD and
VSS to ``read_data[80]``, and ``read_data[32]`` to ``read_data[80]``).

The stage's physical ECO on ``s15``
-----------------------------------

With the new global-route settings the ECO (its port hold repair mended one endpoint with 35
cells and left 38, hold repair added 50 buffers; 242 new or resized cells) routed 428 nets
globally and went to detailed routing. That did not converge: it stopped twice at a pin without access point
(DRT-1231) and began again, and its passes read 31,319 and 10,181, then 33,358, 12,238, 11,589,
10,411 and down to 9,967 violations after 55 minutes, against 37,217, 7,845, 6,134 and 663 in the
stage's own first passes. It was stopped, and the stage keeps the Vt ECO alone.

Placement ECO at the SRAM's edge
--------------------------------

``read_data[80]`` runs from the SRAM's pin on its east edge (197.66, 98.40 um) to two hold cells:
``hold11836`` east of the macro and ``hold14266`` under its south edge at (189.05, 72.63 um),
on the way to ``back_even[80]``. The router took the second branch on M4 through the macro's
obstruction, along ``rd_out[32]``'s track, and ``net7470`` into the macro's ``wd_in[58]``.
``ECO_PHASE = move`` in ``flow/eco_route.tcl`` (``make eco-move-LEVEL``) puts the instances of
``ECO_MOVES`` at new places for the legaliser, and routes their nets and those of
``ECO_REROUTE_NETS`` again: ``hold14266`` went beside the pin at (200.5, 90.0 um), and the three
nets were routed again (two globally, as the moved cell's; the others on their stored guides).
Detailed routing stopped once at a pin without access point on an untouched net (DRT-1231),
began again and ended with no violation (4, 1, 1 and 0 in its last passes); the step took 37
minutes on 6 threads.

SLVT recovery at the top
------------------------

The top's cells are mostly repeaters and tree buffers, and the repairs reach for SLVT: 47.99% of
its 1,644 cells in the earlier build (own check, limit 28%). ``flow/vt_recover.tcl`` (``make
vt-recover-LEVEL``, after the trim) swaps SLVT data-path cells to LVT, which shares their layout,
in rounds: the candidates with the most setup slack at SS first, each swap reverted if its paths
keep less than half of ``VT_RECOVER_MARGIN``, until the share reaches ``VT_RECOVER_PERCENT``
(26%). The clock network, sequential cells and clock gates keep their Vt, and a slower cell adds
delay only, so hold does not get worse. On the routed top (1,890 cells) a margin of 40 ps kept
210 swaps in one round and left 31.11%; a second run at 20 ps (now the default) kept 98 more in
six rounds, to 25.93% (490 cells), with the worst setup unchanged at +2.5 ps (flow's timer on the
extracted SPEF). ``make signoff`` runs it once, at 20 ps.

Sign-off of the stage and the top
---------------------------------

The stage after its placement ECO (``signoff run --record``, configurations of this record's
commit): ``SIGNOFF OPEN morph_stage``, 25 checks passed, slack and clocks open. Setup -63.7 ps at
SS on 49 endpoints, hold -55.0 ps at FF on 43 and -9.3 ps at SS on 7 (as above); clock slew
250.4 ps at TT on 76 pins and port-register skew 66.5 ps at SS; ``routing``, ``lvs``, ``drc``,
``electrical`` and ``ir`` pass (0.84% on VDD and 0.90% on VSS, against 1%, at an SRAM clock
buffer at the stage's north edge).

The top, built from its synthesis step on the stage's views of the Vt ECO (the placement ECO
left the stage's LEF and slow view as they were and moved two values of its fast view by under
0.01 ps; the top's GDS was merged again on the stage's final GDS before its sign-off): routed with no violation, its physical ECO added 16 hold
buffers (26 new or resized cells, 700 nets routed again), the trim kept 7 swaps, and SLVT
recovery 308. Its sign-off (``signoff run --record``, started before the stage's, so that its
``levels`` check read the stage's run of 10:30, before the placement ECO): ``SIGNOFF FAIL morph_top``, 25 checks passed. Setup
is met (+2.5 ps at SS; the top-hat partition's inputs had missed by up to 129.8 ps). Hold misses
by 21.3 ps at FF on 24 endpoints, stage 3's ``ring_out_data`` into the top's ring exit registers,
whose ``ring_clk`` leaf reaches them through 50 fF of wire, a repeater (116 ps at FF) and an ECO
split buffer (61 ps), and by 4.0 ps on ``scan_out[9]``. ``clocks`` fails on port-register skew
(98.1 ps at SS against 44.4 ps): the cluster's scan chain ends on ``u_return_station0.dn_last``,
which drives ``scan_out[0]`` and hangs on the late branch; its pending row was written after the
run had started. A run of ``signoff run --only clocks`` with the row in place read clocks
OPEN (13 of 16 items passed). ``drc`` fails on 261 markers of M4.W.3 from (1447.16, 17.18) um on, over stage
3's south-east corner, not yet traced; the 7,715 M5 bends and the M5 widths and spacings of the
top laid out on the stage's earlier abstract are gone. ``routing``, ``lvs``, ``electrical``,
``macros`` and ``ir`` pass (1.22% on VDD, 1.31% on VSS, against 2%). ``levels`` is open: at its start the
stage's only report was that of its run before the placement ECO, which had judged another GDS;
the stage's later run judged the GDS that the top holds.

Left alone: the M4 width markers were not traced to their shapes; the cluster's scan chain was
not re-stitched to end on the early cluster; the ring exit registers' clock leaf was not
rebuilt; ``make signoff`` has not been run from a clean checkout.

Own checks and gate-level simulations
-------------------------------------

``make own-checks`` (2 threads) on the final netlists and SPEF of the three levels: 15 pass, 8
fail.

==========================  ========  ==========================================================
check                       verdict   figure
==========================  ========  ==========================================================
flat setup, SS, func        FAIL      -172.0 ps, ``u_tophat/u_slave.spare_data[4]`` (stream input)
flat hold, SS, func         FAIL      -15.5 ps, ``m_axis_tvalid``
flat setup, SS, shift       PASS      +332.1 ps
flat hold, SS, shift        FAIL      -51.9 ps, ``m_axis_tvalid``
flat setup, FF, func        PASS      +88.7 ps
flat hold, FF, func         FAIL      -33.7 ps, ``ring_entry_valid``
flat setup, FF, shift       PASS      +529.7 ps
flat hold, FF, shift        FAIL      -57.2 ps, ``m_axis_tuser[2]``
tap spread, SS and FF       PASS      15.9 ps and 10.5 ps
insertion, SS and FF        FAIL      739.9 ps at SS; 508.6 ps at FF passes
skew, SS and FF             FAIL      299.0 ps and 205.1 ps
hold buffers                PASS      top-hat 1.88%, stage 2.17%, top 5.43%
SLVT cells                  PASS      top-hat 11.81%, stage 12.80%, top 25.93%
floorplan                   PASS      stage 55.9%, top-hat 49.7%, top no channel miss
==========================  ========  ==========================================================

The flat setup miss is at the top-hat partition's stream inputs, which the top's own sign-off
meets: read flat, the top's SDC picks its port budgets' reference register from every register
of the design, the stages' included, and the top-hat partition's registers switch before it.
The flat hold misses at ``m_axis``, the top-hat partition's output ports, point to the same
reference; those paths were not traced further.
