The top's second repair pass, the RTL checks' arming, and the port registers' clocks
===================================================================================

This record follows ``2026-12-27-gated-roots-eco-route.rst``. The stage and the top-hat
partition keep their databases (``base``: the stage's ``s15`` with its Vt and placement ECOs, the
top-hat partition's ``th8b``). Flow figures are the flow's timer on extracted parasitics unless a
line says otherwise; sign-off figures are ``signoff run``'s.

Gate-level simulation from a random start
-----------------------------------------

A sign-off run of the top after its second repair pass (below) failed ``gatesim``: on the final
netlist, from random start 3, every test stopped 3 ns in at stage 0's link sender
(``morph_link_tx.v``: ``assert (!send || can_send)``), while starts 1, 2 and all-ones, and the
synthesised netlist from all four starts, passed. The top's reset synchroniser
(``u_core_reset``: two stages and the distribution register, none with a reset) and each
partition's second distribution register start at random values, so the partitions can see a
reset of one cycle, released for a cycle or two, before the bench's reset arrives through the
synchroniser. The RTL checks armed at their first reset cycle and judged the cycle after it,
before the design had been reset. The draw of start values follows the netlist's variables, so
the added hold cells moved the top's netlist onto a start that shows it; the earlier netlist
passed the same start.

The checks in the ten modules that have them now arm once their reset has been low for six
cycles in a row (the bench judges outputs after the same six cycles). The arming registers
drive only assertions, which the flow's synthesis removes (``chformal -remove`` in the ORFS
script): with that command, Yosys gives each of the ten modules the same cell count before and
after the change (``hierarchy``, ``proc``, ``chformal -remove``, ``flatten``, ``opt``; for
example 1,610 cells for ``morph_column_pass`` and 3,514 for ``morph_stage``). The netlists and
layouts were not rebuilt. ``signoff run --only bench,gatesim`` on the top then passed (12 of 12
bench items, 16 of 16 gatesim items).

The top's M4 width markers
--------------------------

The 261 markers of M4.W.3 (an M4 vertical width that is an even multiple of the minimum) in the
top's last sign-off lie in every stage, not only stage 3: stage-local (209.2, 7.2) um and up,
repeating every 0.768 um in y. Each is an edge of the M4 of pdngen's M4-M5 via array
``via4_5_216_96_2_1`` inside the stage's GDS (klayout, the cell under the marker), 0.216 um wide
and 0.096 um tall: four times M4's minimum width of 0.024 um. The vias land the stage's M5
straps on the register files' supply pins, which the kit's ``fakeregfile_32x46`` LEF draws as M4
bars 0.096 um tall, so any via on them takes that height. At the top, the register files are
empty cells inside the stage's GDS and the via's M4 stands alone. The stage's own ``drc`` draw
(106 of its 527 windows) held none of these vias, and neither did 60 finished windows of a second
draw (``signoff run --only drc --seed 7``, stopped). The deck wants M4's horizontal edges on a
24 nm grid, so the only nearby legal heights, 0.072 and 0.120 um, would either not cover the bar
or put a step in the M4 where the via meets it. The grid was not changed.

The top's port registers and the scan chain's ends (trial)
---------------------------------------------------------

At the top, the only ``clk`` registers on port paths are the two ends of the cluster's scan
chain: ``u_core_reset.distribution``, whose ``SI`` takes ``scan_in[0]``, and
``u_return_station0.dn_last``, which drives ``scan_out[0]``. The cluster's tree has two branches
(the top-hat partition's insertion, and the late branch at the stage's), 180 ps apart at SS,
with the mean between them, so every cluster register stands 50 to 100 ps from it.
``flow/scan_ends.tcl`` (``ECO_SCAN_ENDS``, in the physical ECO's root phase) begins and ends the
chain on two registers of the early branch with setup to spare (return station 1's ``reset_n``
and ``up_credit``) and clocks them from the net of the cluster's delay chains nearest the mean:
both came within 10.2 ps of it. But the port budgets count from the register nearest the mean
(``at_mean_arrival``), which was now one of them rather than an early register
(``u_return_station1.dn_last``), and setup into ``u_tophat/s_axis_tdata[14]`` fell from +0.5 ps to
-71.9 ps at SS (flow's timer, repair phase). The splice also
joined an early register straight to a late one on the shift path (-160.5 ps of hold at SS
before repair), and the repair phase stopped with RSZ-0074 on that net (``_136_``: the global
route taken from the database reached one of its pins). The top went back to its saved database,
and the step is left out of its configuration.

So the top's stream inputs meet their 400 ps only against an early reference: against the
cluster's true mean they miss by about 70 ps. The top's port-register skew stays open.

The top's ring exit hold: a second repair pass
----------------------------------------------

The first physical ECO's hold repair had read its own clock splits at the ring exit registers
(``eco_split_72307`` and ``eco_split_82308``, +61 ps at FF) without parasitics (EST-0027: wire
load), so it stopped at +13.3 ps by its own count, and sign-off then read -21.3 ps at FF. A second
``make eco-route-morph_top`` on the routed database, whose extraction now holds the split nets,
found 41 endpoints at its hold repair and added 38 hold buffers (39 new or resized cells; 593
nets routed again, no violation after detailed routing). After global routing the flow read
+8.0 ps (``clk``) and +4.3 ps (``ring_clk``) of hold at FF and +18.6 ps of setup at SS on
``clk``. ``make signoff`` now runs the top's physical ECO twice.

The stage's port registers
--------------------------

Sign-off's 76 ``clk`` port registers in the stage (the link receiver and sender, the chain ends,
the core reset) all hang on the plain register tree, which a chain of 12 BUFx12 delay buffers at
its root (165 ps at FF) holds 49 to 67 ps after the mean at SS, since most of the stage's
registers sit below clock gates and arrive earlier. That lateness is the receiver's input hold
miss (-55.0 ps at FF: the data may change 52 ps before the budgets' reference register's clock,
and the receiver's register takes it 79 ps after that register at FF). Timing the routed stage in sta with delay buffers removed from that chain
(one at a time, sign-off's SDC and SPEF): one fewer moved the register tree 21 ps earlier at SS
and the mean 4 ps, took hold at FF from -55.0 to -40.9 ps and at SS from -9.3 to -4.5 ps; each
further one cost internal hold (total -278.6 ps at SS with two, -2,907 ps with three), from the
plain registers into the gated ones.

``flow/port_clock.tcl`` (``ECO_PORT_CLOCK``, root phase, trial ``FLOW_VARIANT`` ``s16p`` on a copy
of the stage's database) moves the port registers of each leaf more than 20 ps late onto a new
BUFx4 leaf at their centre, fed from the point of an ungated tree net that brings them nearest the
mean (a first version took gated nets as well, which would have stopped the registers' clock with
a clock gate; the nets are now traced to the clock port through buffers alone). It put all 76 on
23 new leaves; on placement parasitics a session of the SS corner alone read the worst within
20.3 ps of the mean, and the ECO session, over both corners, 68.3 ps. The root phase, with chord 2's
``buffer_b`` clock splits, routed 443 nets with no violation in 13 minutes. Extracted, the
registers came only about 20 ps earlier: the worst stood 47.5 ps after the mean at SS
(``u_receiver.arrived[9]``) and 40.9 ps at FF, the receiver's hold at FF -48.9 ps; before repair
setup read -72.9 ps at SS and hold -81.7 ps at SS and -67.4 ps at FF, the worst on shift paths
into the row passes (sta, sign-off's SDC and the extracted SPEF, one corner a session). The long stubs onto second- and third-level nets arrive later than the estimate. The
repair phase stopped twice with RSZ-0074 on net ``_32479_`` (the global route taken from the
database reached one of its four pins), the second time after a full ``global_route``, which
routed no net since every net had a detailed route. The trial was stopped there, and the stage
keeps its database.

Detailed routing after a stop at a pin without access point
-----------------------------------------------------------

The stage's physical ECO of the earlier record restarted its detailed route after each DRT-1231
on the wires that the stopped attempt had written: its second start began at 7,913 violations
and its third at 9,960. ``drt_mend_route`` now removes, with the named pins' nets, every wire that
the stopped attempt wrote or changed, compared by each wire's id and length, so that each attempt
starts from the ECO's own state. None of this record's routes stopped at DRT-1231, so the change
has not yet run.

The split beside its own driver
-------------------------------

A first sign-off of the top after the second pass (stopped once ``gatesim`` had failed, above)
failed ``electrical`` too: 0.3965 ns of slew at SS at the four partitions' ``test_mode`` pins,
against 0.32 ns. The second pass's split (``eco_split_12326``) had taken every load of the net
that the first pass's split drove, from beside it, so the new buffer drove the same 1.2 mm of
wire (0.301 ns before). ``flow/eco_split.tcl`` now leaves a net alone when its driver stands
within 10 um of its pins' centre or within a quarter of their spread (FLW-0985). The second
pass ran again from the saved database: no split (the driver stood 88.4 um from a centre of
pins spread over 1,227.4 um), 41 endpoints at hold repair, 37 hold buffers, 46 nets routed again
with no violation, and the same flow figures as above.

Sign-off
--------

All three runs with ``--record``, with the flow, RTL and configurations of commit e16d81a (the
stage's pending rows were reworded after its run, with the same figures).

- The top-hat partition (database unchanged): ``SIGNOFF PASS morph_tophat``, 27 checks passed.
- The stage (database unchanged): ``SIGNOFF OPEN morph_stage``, 25 checks passed, slack and
  clocks open with the figures of the earlier record (setup -63.7 ps at SS, hold -55.0 ps at FF,
  clock slew 250.4 ps at TT, port-register skew 66.5 ps at SS).
- The top after the second pass: setup +2.8 ps at SS (``s_axis_tdata[12]`` into the top-hat
  partition), hold +10.6 ps at FF (``ring_out_data[11]``'s ``SI``), output hold +35.4 ps at FF;
  ``slack`` and ``electrical`` pass, as do ``routing``, ``lvs``, ``ir``, ``gatesim``, ``mutants``
  and the rest; ``clocks`` is open on the port-register skew (98.1 ps at SS, 71.8 ps at TT,
  56.0 ps at FF), ``drc`` on the 261 markers of M4.W.3 traced above, and ``levels`` on the stage's
  open run: ``SIGNOFF OPEN morph_top``, 26 checks passed. With the stage's own run now judging the
  GDS that the top holds, the top's ``power`` counts each partition at its own run's figure
  (106.3 mW a stage, 53.4 mW the top-hat partition): 480.1 mW in all, against 54.8 mW in the
  earlier run, and the static drop reads 1.72% on VDD (at ``u_stage0``) and 1.67% on VSS (at
  ``u_stage3``), against 2%.

Own checks and gate-level simulations
-------------------------------------

``make own-checks`` (1 thread) on the final netlists and SPEF of the three levels: 15 pass, 8
fail. Against the earlier record the top's hold buffers rose from 5.43% to 6.49% of its cell area
(37 hold buffers), its SLVT share fell from 25.93% to 25.43% of 1,927 cells, and flat hold at FF
moved from -33.7 to -32.0 ps; flat setup at SS (-172.1 ps at the top-hat partition's stream
inputs), flat hold at SS (-15.4 ps) and in shift mode (-51.6 and -57.2 ps), insertion (739.9 ps at
SS) and skew (299.0 and 205.1 ps) still fail, and the tap spread (15.9 and 10.5 ps), utilisation
and the floorplan pass. ``make scan-shift reset-xprop`` on the final netlists: every chain of the
three levels flushes, no control output is unknown after reset, and the spoilt inputs fail as they
should.

Left alone
----------

The top's port-register skew is left open: the stream inputs' budget against the cluster's true
mean needs about 70 ps from the top-hat partition's input paths or the cluster's tree. The stage's
supply vias on the register files were not changed, since a legal via height would step the M4
where the via meets the bar. The stage's port registers stay on their leaves, the port-leaf ECO
being short of its aim by two thirds and its repair phase stopping with RSZ-0074. ``make
signoff`` has not been run from a clean checkout: the top's database took its second physical ECO
pass after the trim and SLVT recovery, where ``make signoff`` runs both passes before them.
