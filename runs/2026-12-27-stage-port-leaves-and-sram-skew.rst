The stage's physical ECO: port-register leaves, SRAM clock delays and clock splits
=================================================================================

This record follows ``2026-12-27-top-repair-and-port-clocks.rst``. It takes the stage's routed
database (``base``: ``s15`` with its Vt and placement ECOs) through a physical ECO in two phases
(``make eco-route-morph_stage``, ``FLOW_VARIANT`` ``s17``), which then became the stage's
``base``. Flow figures are the flow's timer on extracted parasitics unless a line says otherwise;
"sta" figures come from sessions that load the database, sign-off's Liberty, SDC and the
extracted SPEF as ``signoff run`` does, one corner a session; sign-off figures are
``signoff run``'s.

What the port-leaf trial left
-----------------------------

sta on the trial database of the earlier record (``s16p``, after its root phase) showed three
causes for its small gain:

- Its new leaf buffers stood at their registers' centre, so each tapped a tree net with a stub of
  10 to 40 um. Seven stubs on ``clknet_2_3_0_clk_regs`` slowed the subtree below it:
  ``clkbuf_3_7_0_clk_regs`` took 55.4 ps at SS against 35.9 ps before, and every register there
  came about 20 ps later, the mean with them.
- The port registers are scan-chain neighbours of plain registers: ``u_sender.link_data[0]``,
  moved from its leaf to one 123 ps earlier at SS, and the ``SI`` of
  ``g_row[2].u_row_pass.forward_select_first[0]``, still on that leaf, missed hold by 81.7 ps at
  SS.
- The clock split that took chord 2's ``buffer_b[122]`` off its long leaf delayed it by 25 ps,
  so its path into chord 2's extrema bank 1 read -72.9 ps at SS.

The flow's extraction (``flow/eco_extract.tcl``) and sign-off's gave the same SPEF for the trial
database, byte for byte apart from the date line, so these figures are sign-off's parasitics.

The SRAMs' write paths
----------------------

The stage's worst setup paths end at the chord SRAMs' write inputs (sta, signed-off database):
chord 2's extrema bank 1 at -63.7 ps and chord 1's bank 0 at -44.3 ps at SS, the four other
chord banks within 0 to 2.2 ps. Their clocks were set at the tree step 50 ps ahead of the
registers that drive them, but the ``buffer_b`` and ``back`` gated branches came out late:
bank 1 of chord 2 is clocked at 244 ps at SS, its ``buffer_b`` registers at 437 to 462 ps. Their
read paths had 410 to 612 ps of setup to spare at SS, their write inputs 88 to 178 ps of hold at
SS and 17.9 to 77.9 ps at FF. ``flow/sram_delay.tcl`` (``ECO_SRAM_DELAYS``, root phase) puts
BUFx2 cells in series in each named SRAM's clock, until its clock comes that much later at SS:
80 ps for chord 2's bank 1, 60 for chord 1's bank 0, 25 for the four others.

The first version put the cells at the input of the SRAM's last clock buffer, beside the macro.
Its session measured 103.1 ps for chord 2's bank 1 (7 cells), but extracted it read 191 ps: the
first cell drove the long wire from the tap, and a net whose pins change loses its extracted
parasitics, so the session had timed that wire as none. Hold at that bank's write inputs then
read -85.3 ps at SS and -69.4 ps at FF (sta), and that database went no further than the repair
phases below. The
cells now go at the input of the first of the SRAM's own clock buffers (from the macro up, those
with one load each), beside the leaf, where they drive only that buffer: 4, 3, 1, 1, 1 and 1
cells, 93.7, 71.0, 25.9, 25.8, 25.2 and 25.3 ps at SS as measured in the session.

The root phase
--------------

Beside the SRAM delays, the root phase takes:

- The port registers' new leaves (``flow/port_clock.tcl``), each buffer now at the pin of the
  tree net that it taps, so that the net takes one input pin and no stub. The choice of nets is
  the trial's: 76 registers on 23 leaves.
- The clock splits of ``flow/eco_split.tcl``, for register clock pins over 66 ps of slew at SS
  (``ECO_SPLIT_CLOCK_SLEW``; sign-off's limit is 60 ps at TT, and the worst pin after the ECO
  read 62.2 ps at SS and 57.7 ps at TT, so a pin just under 66 ps at SS may miss at TT): 9 on
  chord 2's ``buffer_b`` leaves, 1 on ``ring_reset_n``, and one slew split on the row gates'
  ``SE`` net.
- The nets to route again are now only those that an instance left or joined where its cell and
  place stayed: with every net of such an instance, the first version's SRAM delays sent all 300
  nets of each of the six SRAMs back to the router (2,018 nets). The root phase removed the
  wires of 44 nets, the incremental global route rerouted 87, and detailed routing ended with no
  violation.

Extracted (sta), the port registers stood -3.0 to 42.9 ps from the mean at SS (limit 44.4),
-4.1 to 38.5 ps at TT and -5.0 to 35.9 ps at FF; the worst clock slew at a register was 57.7 ps
at TT (``u_input_buffer.g_quarter[2].pixels[3]``). Before repair, setup read -37.5 ps at SS
(``u_receiver.arrived_valid``, now clocked earlier) and hold -58.8 ps at FF (``SI`` of
``g_row[0].u_row_pass.forward_start[2]``) and -44.4 ps at the receiver's ``arrived[21]``.

The repair phase
----------------

Three stops on the way, each now handled in ``flow/eco_route.tcl`` or ``flow/port_hold.tcl``:

- RSZ-0074 in the setup repair's buffering (the earlier record): setup is repaired by sizing and
  Vt alone (``ECO_SETUP_SKIP_BUFFERING``).
- GRT-0703 in the port hold repair, on ``net11155``: a hold cell of the global-route step whose
  guides miss its output pin. ``remove_buffers``, which took each trial cell out again, merges two
  nets, and the incremental global route then merges their routes. A trial cell now goes by
  database edits (its loads back on its input net, the cell and its net deleted). Before that fix
  the repair phase also ran with placement estimates for the nets that it changes, over the
  extracted parasitics of the others (``ECO_REPAIR_PARASITICS``), and stopped at the same place,
  so that setting is not shown to be needed; the run below used it.
- ``repair_timing -hold`` keeps a pass's cells only if the worst hold slack improves. With the
  receiver's port-fed registers as the worst (-19.5 ps, held by their setup), the first complete
  repair kept 10 hold cells for 639 endpoints. The port-fed endpoints that the port hold repair
  leaves now have their hold checks set aside (``set_false_path -hold``) while
  ``repair_timing -hold`` runs, and restored after it.

In the run that became the stage's ``base``: setup repair on 113 endpoints, 51 cells resized, one
cloned (flow +0.3 ps at SS); port hold repair mended 4 endpoints with 36 cells and left 33;
``repair_timing -hold`` went from -64.3 ps on 251 endpoints to +5.0 ps; 350 new or resized cells
legalised; detailed routing with no violation (7 minutes 38 seconds, 8 threads), then finish and
GDS.

The stage's sign-off
--------------------

``signoff run signoff/morph_stage.toml --record`` on the new ``base`` (flow and configuration of
commit 35f8af0; the pending rows then reworded with the same figures). A first run was stopped
at its ``clocks`` check, which failed only on the pending row for the stage's clocks, since
nothing failed under it any more; the row was removed and the run started again.

- ``SIGNOFF OPEN morph_stage``, 26 checks passed, ``slack`` open.
- ``clocks`` passes: port-register skew 42.8 ps at SS (``u_sender.link_valid``), 38.5 ps at TT and
  35.9 ps at FF, against 44.4 ps; clock slew 57.7 ps at TT against 60 (it was 66.5 ps of skew and
  250.4 ps of slew).
- ``slack``: setup -12.4 ps at SS on 9 endpoints, -50.4 ps in all (``step`` into the input
  buffer's bank 2 ``ce_in``; it was -63.7 ps on 49 endpoints, -853.4 ps in all); hold -17.4 ps
  at FF on 29 endpoints in both modes, -328.6 ps in all (``up_data[1]`` into
  ``u_receiver.arrived[1]``; it was -55.0 ps), and hold at SS now met (+10.6 ps). Output setup
  and hold, pulse width and minimum period pass at every corner.
- ``routing`` (0 of 70,520 nets open, no violation), ``lvs``, ``drc`` (258 rules, no marker),
  ``electrical``, ``placement`` and ``ir`` (0.86% on VDD, 0.92% on VSS, against 1%) pass;
  ``power`` 106.5 mW at TT on the workload.

The receiver's registers are what keeps the stage open. Their input budget lets the data change
52 ps before the reference register's clock; at FF they are clocked up to 36 ps after the mean,
with the derates' spread on top, so hold needs a longer path than setup at SS allows once the
path has its delay cells: the port hold repair left 33 of them, at -16.7 to +3.6 ps of hold
(under its 5 ps margin) with 5.9 to 54.3 ps of setup (flow's timer), since each further cell it
tried either gained no hold or took setup below its margin. On ``arrived[1]`` (sta) the input
takes four delay cells (two HB4xp67, one HB3xp67 and the input buffer): 104 ps for a rising edge
at FF, where hold needs 17.4 ps more, and 303 ps for a falling edge at SS, where 21.5 ps of
setup are left; the reference register (``g_row[2].u_row_pass.g_stack_entry[13].value[12]``,
behind a clock gate) is clocked at 243.9 ps at FF, the receiver's register at 310.5 ps.

The top on the stage's new views
--------------------------------

The stage's views (``make abstract-morph_stage``, one corner a session) kept the clock-tree paths
of the earlier views: the minimum ones within 0.01 ps, the maximum ones within 4.3 ps (463.6 and
516.5 ps at SS against 461.9 and 514.5; 311.4 and 335.4 ps at FF against 315.7 and 333.6), so the
top's trees stand as built. The top ran the ECO chain of ``make signoff`` again from its routed
database (``5_3_fillcell.odb``): Vt ECO, two physical ECO passes (16 hold buffers and 25 changed
cells in the first, 39 in the second; both routed with no violation), the hold trim (5 swaps on
the stream and ``m_axis_tready`` input buffers), SLVT recovery (281 swaps, from 40.35% to 25.78%
of 1,928 cells), finish and GDS. The second pass
stopped after writing its database and SDC, on a script line that a comment change in
``flow/eco_route.tcl`` had shifted while it ran (only the removal of its SPEF was left), and the
chain went on from the trim.

``signoff run signoff/morph_top.toml --record`` (flow of commit 35f8af0): ``SIGNOFF OPEN
morph_top``, 26 checks passed; open ``clocks``, ``drc`` and ``levels``.

- ``slack`` passes: setup +2.6 ps at SS (``s_axis_tdata[12]`` into the top-hat partition), hold
  +11.3 ps at FF (``ring_entry_data[30]``'s ``SI``), output hold +39.6 ps at FF; ``electrical``
  passes (0.291 ns worst slew at SS).
- ``clocks``: port-register skew 98.1 ps at SS, 71.8 ps at TT, 56.0 ps at FF on the two ends of
  the cluster's scan chain, as before; clock slew 28.2 ps at TT.
- ``drc``: the 261 markers of M4.W.3 at the stage's supply vias, as before.
- ``levels``: the stage's run is open (``slack``); the top-hat partition's passes.
- ``power`` 480.9 mW at TT; ``ir`` 1.73% on VDD (at ``u_stage0``) and 1.68% on VSS (at
  ``u_stage3``) against 2%; ``routing``, ``lvs``, ``gatesim``, ``mutants``, ``bench`` and the rest
  pass.

Own checks and gate-level simulations
-------------------------------------

``make own-checks`` (2 threads) on the final netlists and SPEF of the three levels: 15 pass, 8
fail, the same items as before. The stage's hold buffers are now 2.42% of its cell area (2,870
cells) and its SLVT share 12.80%; the top's 6.55% and 25.78%; the stage's utilisation 56.0%.
Flat setup at SS -170.0 ps (the top-hat partition's ``u_slave.spare_data[4]``), flat hold -18.4
ps at SS and -29.8 ps at FF, in shift mode -53.4 and -56.5 ps; insertion 741.4 ps at SS; skew
300.5 ps at SS and 202.3 ps at FF: these still fail. The tap spread (15.9 and 10.5 ps), insertion
at FF (505.8 ps), utilisation and the floorplan pass. ``make scan-shift reset-xprop`` (3 threads):
every chain of the three levels flushes, no control output is unknown after reset, and the
spoilt inputs fail as they should.

A bias for the port leaves (trial)
----------------------------------

``PORT_CLOCK_BIAS_PS`` aims the new leaves that much before the mean, since the new leaf nets
have no parasitics when the leaves are chosen. A trial with 30 ps (``s18``) moved only 40
registers on 12 leaves: the rule that a leaf must get at least half-way to its aim rejected the
other 11, since the aim had moved by the bias and the half-way measure had not. It was stopped
in its root phase. The half-way rule now counts the bias too; the option stays off, and has not
run since.

The top's port registers
------------------------

sta on the top's signed-off database: its 78 ``clk`` registers fall in two groups, 42 from 80 to
85 ps before the mean at SS and 36 from 95 to 100 ps after it, with none between, since the
cluster's tree follows the top-hat partition's insertion on one branch and the stages' on the
other. The budgets' reference register (``u_return_station1.dn_last``, chosen by
``at_mean_arrival``) therefore stands far before the mean, and the stream inputs into the top-hat
partition meet setup by 2.8 ps only against it. Any register within sign-off's 44.4 ps of the
mean would become the reference and cost those inputs at least 36 ps. Putting the cluster's chain
between two partition chains would take the top's registers off its ports, but the scan ports
and the scan-shift check pair ``scan_in[i]`` with ``scan_out[i]`` chain by chain. The item stays
open: it needs the cluster's tree, or the top-hat partition's clock at the top, planned again.

Left alone
----------

The receiver's hold stays open: delay cells with a smaller ratio between SS and FF (SLVT buffers
in the port hold repair's list), or the receiver's clock still nearer the mean, were not tried.
The stage's remaining setup (9 endpoints, into the input buffer's bank 2) could take a small
delay of that SRAM's clock, whose write inputs had 128 ps of hold at FF; it was not run, since the
top would then have needed its chain again. The top's port-register skew and M4 markers stay as
traced. ``make signoff`` has not been run from a clean checkout.
