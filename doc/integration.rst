Taaffeite-MORPH integration notes
=================================

Taaffeite-MORPH is handed over as one hard block, ``morph_top``, of 1,490.646 x 181.63 um. It holds
the top-hat partition ``u_tophat`` at the west end and the four stage partitions ``u_stage0`` to
``u_stage3`` eastward in cascade order, with the top's own logic in the channels and margins. The
pixel pipeline runs on ``clk`` at 1.125 GHz and the configuration ring on ``ring_clk`` at 250 MHz,
asynchronous to ``clk``. Signals are routed up to M7 in the top and up to M5 inside the
partitions, and M8 and M9 carry power.

The block is not signed off. Every level has been routed to GDS and run through the sign-off
command. The top-hat partition passes it; the stage partition and the top do not, and their open
items are listed in the README and in ``signoff/pending``.

Hand-off views
--------------

Every view is built by the repository's Makefile into ``build/LEVEL/results/asap7/LEVEL/base``,
where LEVEL is ``morph_top``, ``morph_stage`` or ``morph_tophat``. ``make signoff`` builds the
whole set from a clean checkout. It finishes both partitions, writes their views from the routed
databases, finishes the top and runs the sign-off command on each level.

=====================  ===================================  =================================  ==============================
view                   target                               file                               exists today
=====================  ===================================  =================================  ==============================
GDS, assembled         ``make signoff``                     ``6_final.gds`` of ``morph_top``   yes
GDS, partitions        ``make finish-LEVEL``                ``6_final.gds``                    yes
LEF, partitions        ``make abstract-LEVEL``              ``LEVEL.lef``                      yes, from the routed database
Liberty, partitions    ``make abstract-LEVEL``              ``LEVEL_slow.lib``,                yes, from the routed database
                                                            ``LEVEL_typ.lib``,
                                                            ``LEVEL_fast.lib``
netlist, synthesised   ``make synth-LEVEL``                 ``1_2_yosys.v``                    yes, without scan chains
netlist, routed        ``make finish-LEVEL``                ``6_final.v``                      yes
SPEF                   ``make finish-LEVEL``                ``6_final.spef``                   yes
SDC                    in the repository, by mode           ``morph_top_func.sdc``,            yes
                                                            ``morph_top_shift.sdc``
placed database        ``make place-LEVEL``                 ``3_place.odb``                    yes, all levels
=====================  ===================================  =================================  ==============================

The partition views come from the routed databases with their extracted parasitics. The
abstract target writes one Liberty view per corner, each in a separate session, because a view
written with several corners loaded carries the slow clock-to-output into the fast view.

Scan flops are swapped in after the floorplan and the chains are stitched after global placement.
The synthesised netlists therefore have no scan chains, and the first netlist with chains is the
routed one.

The committed SDCs take their port references from a Tcl helper of the sign-off command
(``at_mean_arrival``), so the helper must be present wherever they are read. Before the clock tree
the reference is the plain clock (``-clock clk``). After the tree the helper adds the register
nearest the mean clock arrival as a reference pin.

Pins
----

The pins are placed on the die edge at a pitch of 0.24 um. Within a group they follow the order of
the table, with bit 0 at the west end of a south group and at the bottom of a west or east group.
Positions are measured from the lower left corner of
the die, as placed in the top's placement.

=================  ===========================================  ============  =====  ==========================
group              pins                                         side          layer  position (um)
=================  ===========================================  ============  =====  ==========================
stream slave       ``s_axis_tdata[31:0]``, ``s_axis_tvalid``,   south         M5     x = 13.98 to 22.38
                   ``s_axis_tlast``, ``s_axis_tuser[0]``,
                   ``s_axis_tready``
stream master      ``m_axis_tdata[31:0]``, ``m_axis_tvalid``,   south         M5     x = 22.62 to 31.98
                   ``m_axis_tlast``, ``m_axis_tuser[4:0]``,
                   ``m_axis_tready``
test               ``scan_en``, ``test_mode``                   south         M5     x = 737.196, 737.436
core reset         ``rst_n``                                    south         M5     x = 744.300
clock              ``clk``                                      south         M5     x = 746.316
scan, top          ``scan_in[1:0]``, ``scan_out[1:0]``          south         M5     x = 760.96 to 761.68
scan, top-hat      ``scan_in[3:2]``, ``scan_out[3:2]``          south         M5     x = 126.73 to 127.45
scan, stages       ``scan_in[11:4]``, ``scan_out[11:4]``        south         M5     x = 398.89, 711.04, 1,023.18
                                                                                     and 1,335.32, 4 pins each
ring entry         ``ring_in_valid``, ``ring_in_data[31:0]``    west          M4     y = 32.22 to 39.90
ring clock, reset  ``ring_clk``, ``ring_rst_n``                 west          M4     y = 41.148, 41.388
ring exit          ``ring_out_valid``, ``ring_out_data[31:0]``  east          M4     y = 32.22 to 39.90
supply             ``VDD``, ``VSS``                             over the die  M9     every M9 strap (see Power)
=================  ===========================================  ============  =====  ==========================

The stream pins sit straight below the top-hat partition's stream ports, so the top's wire
between them is short. ``clk`` and ``rst_n`` are at mid-south, below the root of the ``clk``
H-tree and the top's register cluster (reset synchronisers, reset distribution and both return
stations). Each partition's scan pins sit straight below its scan ports. The ring pins take the heights of the partitions' ring ports, so the ring runs straight
from the west edge through the partitions to the east edge. The scan chains are listed in the
specification, section Scan.

Clocks
------

=============  ===========================  ==================================================
clock          period                       tree
=============  ===========================  ==================================================
``clk``        888 ps (func), 5 ns (shift)  H-tree script from the mid-south pin, 6 taps
``ring_clk``   4 ns (func), 5 ns (shift)    balanced CTS tree from the west pin
=============  ===========================  ==================================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks in both modes, and all levels
carry 5% early and late derates on cells and nets. The two clocks are asynchronous. Every
crossing between them lies inside the block, behind synchronisers, so the SoC needs no timing
relation between them.

The ``clk`` tree is planned at about 460 ps of insertion at SS, with a tap arrival spread of 30 ps
at SS and FF and a skew of 100 ps over the registers of both levels. The plan is in the
specification, section Clock structure. The built trees miss the insertion and skew plan; the
measured figures are in the README.

Port budgets of the top
-----------------------

The budgets are the specification's limits. Every input is driven by a ``BUFx4_ASAP7_75t_R``,
the clock and reset pins included, and each output drives 10 fF.

=============  =====================================  =========  ============  ========  ========  ==============
group          ports                                  direction  clock         max (ps)  min (ps)  shift max (ps)
=============  =====================================  =========  ============  ========  ========  ==============
stream slave   ``s_axis_tdata``, ``s_axis_tvalid``,   in         ``clk``       400       0         2000
               ``s_axis_tlast``, ``s_axis_tuser``
\              ``s_axis_tready``                      out        ``clk``       400       0         2000
stream master  ``m_axis_tdata``, ``m_axis_tvalid``,   out        ``clk``       400       0         2000
               ``m_axis_tlast``, ``m_axis_tuser``
\              ``m_axis_tready``                      in         ``clk``       400       0         2000
ring entry     ``ring_in_valid``, ``ring_in_data``    in         ``ring_clk``  1600      0         2000
ring exit      ``ring_out_valid``, ``ring_out_data``  out        ``ring_clk``  1600      0         2000
scan           ``scan_in``, ``scan_out``, even bits   in, out    ``clk``       100       0         2000
\              ``scan_in``, ``scan_out``, odd bits    in, out    ``ring_clk``  100       0         2000
test           ``scan_en``, ``test_mode``             in         ``clk``       held      held      2000
resets         ``rst_n``, ``ring_rst_n``              in         async         888       none      888
=============  =====================================  =========  ============  ========  ========  ==============

In shift mode both clocks run at 200 MHz, and each clocked pin gets 2 ns with a ``-min`` of 0.
``scan_en`` and ``test_mode`` are held at 0 by case analysis in func and at 1 in shift. The reset
pins are asynchronous. Each reaches only the first flop of its synchroniser, bounded by a
``set_max_delay`` of 888 ps that ignores clock latency, and has no hold check. In func the scan
pins are idle, so they get 100 ps and leave the long scan wiring in the top its share.

*Stream reference.* The specification times the stream ports from the ``clk`` pin with no
external clock latency. An output must then be valid 888 - 400 - 25 = 463 ps after the clock edge
at the pin at SS, and the planned tree places the stream output registers at the early end of its
skew window to reach about 459 ps. A ``-min`` of 0 means that SoC data at a stream input does not
change before the clock edge at the pin, and that the block's outputs do not change before it.
Hold on the 36 stream inputs will be closed inside the block with delay cells.

Partition port budgets
----------------------

All delays count from the mean clock arrival at the partition's own registers, in ps. Every port
is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, as at the top. In shift each port gets
a ``-max`` of 3000 and keeps its func ``-min``. ``scan_en`` and ``test_mode`` are held by case
analysis in both modes.

``morph_stage``
~~~~~~~~~~~~~~~

===================  =====================================  =========  ============  ========  ========
group                ports                                  direction  clock         max (ps)  min (ps)
===================  =====================================  =========  ============  ========  ========
link in              ``up_data``, ``up_last``, ``up_pad``,  in         ``clk``       500       -52
                     ``up_mark``, ``up_valid``
credit in            ``dn_credit``                          in         ``clk``       500       -52
link out             ``dn_data``, ``dn_last``, ``dn_pad``,  out        ``clk``       500       -30
                     ``dn_mark``, ``dn_valid``
credit out           ``up_credit``                          out        ``clk``       500       -30
reset                ``rst_n``                              in         ``clk``       450       -52
ring in              ``ring_in_valid``, ``ring_in_data``,   in         ``ring_clk``  2400      -122
                     ``ring_rst_n``
ring out             ``ring_out_valid``, ``ring_out_data``  out        ``ring_clk``  2400      -30
scan, ``clk`` chain  ``scan_in[0]``                         in         ``clk``       500       -52
\                    ``scan_out[0]``                        out        ``clk``       500       -30
scan, ring chain     ``scan_in[1]``                         in         ``ring_clk``  2400      -122
\                    ``scan_out[1]``                        out        ``ring_clk``  2400      -30
===================  =====================================  =========  ============  ========  ========

``morph_tophat``
~~~~~~~~~~~~~~~~

===================  ========================================  =========  ============  ========  ========
group                ports                                     direction  clock         max (ps)  min (ps)
===================  ========================================  =========  ============  ========  ========
stream in            ``s_axis_tdata``, ``s_axis_tvalid``,      in         ``clk``       490       -64
                     ``s_axis_tlast``, ``s_axis_tuser``,
                     ``m_axis_tready``
stream out           ``s_axis_tready``, ``m_axis_tdata``,      out        ``clk``       490       -64
                     ``m_axis_tvalid``, ``m_axis_tlast``,
                     ``m_axis_tuser``
return link in       ``ret_data``, ``ret_last``, ``ret_pad``,  in         ``clk``       500       -52
                     ``ret_mark``, ``ret_valid``
credit in            ``dn_credit``                             in         ``clk``       500       -52
link out             ``dn_data``, ``dn_last``, ``dn_pad``,     out        ``clk``       500       -30
                     ``dn_mark``, ``dn_valid``
credit out           ``ret_credit``                            out        ``clk``       500       -30
reset                ``rst_n``                                 in         ``clk``       450       -52
ring in              ``ring_in_valid``, ``ring_in_data``,      in         ``ring_clk``  2400      -122
                     ``ring_rst_n``
ring out             ``ring_out_valid``, ``ring_out_data``     out        ``ring_clk``  2400      -30
scan, ``clk`` chain  ``scan_in[0]``                            in         ``clk``       500       -52
\                    ``scan_out[0]``                           out        ``clk``       500       -30
scan, ring chain     ``scan_in[1]``                            in         ``ring_clk``  2400      -122
\                    ``scan_out[1]``                           out        ``ring_clk``  2400      -30
===================  ========================================  =========  ============  ========  ========

Derivation
~~~~~~~~~~

*Link setup.* A neighbour link is flop to flop in one cycle. Each end gets 500 ps as its external
delay, so each partition keeps 888 - 500 - 25 = 363 ps for its side of the link, which is clock-to-Q and
the port buffer at the sender and the path from the port to the first flop at the receiver. The
top is left 888 - 25 - 363 - 363 = 137 ps for the channel wire, the 30 ps tap spread and 34 ps of
OCV. The credits use the same split.

*Link and ring hold.* The hold budget is split between the two ends. The sender's ``-min`` output
delay covers its own port-register offset, and the receiver's negative ``-min`` input delay makes
it add the rest before its input register. The fastest clock-to-Q at FF is 21 ps (SDFHx1 in
SLVT), or 20 ps after the 5% early derate. ``ring_clk`` is not on the H-tree, so the ring takes a
tap spread of 100 ps in place of 30.

=======================================================  ====  =========
item                                                     link  ring
=======================================================  ====  =========
tap arrival spread at FF                                 30    100
OCV, 5% on about 340 ps of non-common clock a side       34    34
sender port-register offset                              30    30
hold uncertainty                                         8     8
less clock-to-Q                                          -20   -20
to cover                                                 82    152
sender, ``-min`` output delay                            -30   -30
receiver, ``-min`` input delay                           -52   -122
=======================================================  ====  =========

*Return link.* The ``ret_*`` inputs of the top-hat partition and its ``ret_credit`` output take the
link budget, with the top's return station as the far end. The top keeps 888 - 25 - 363 = 500 ps,
against about 320 ps of use: the station's clock-to-Q (about 60 ps), a repeated M6 hop of up to
520 um (about 195 ps at 0.375 ps/um) and 64 ps of tap spread and OCV.

*Reset.* ``rst_n`` of a partition comes from the top's first distribution register and goes
straight to the partition's port register, the second distribution stage, which then has a whole
cycle for the fan-out. With 450 ps at the port, the partition keeps 888 - 450 - 25 = 413 ps for the
wire to its port register, and the top has 450 ps for clock-to-Q, up to about 700 um of repeated
wire (260 ps) and 64 ps of tap spread and OCV. Hold is that of a link input (-52). ``ring_rst_n`` of a partition takes the ring budget.

*Ring setup.* A ring node gets 2400 ps at each side and keeps 4000 - 2400 - 25 = 1575 ps. The top
is left 3975 - 2 x 1575 = 825 ps between two nodes.

*Stream.* The top's share between its pins and the top-hat partition's stream ports is 90 ps:
26 ps of port buffer and wire (the pins lie right under the partition), 30 ps of tap spread and
34 ps of OCV. That gives 400 + 90 = 490 ps at the partition. Its clock may arrive 64 ps early or
late against the top's mean, so the ``-min`` is -64 on both directions.

*Scan.* A partition's ``scan_in[0]`` and ``scan_out[0]`` take the link budget and its ``scan_in[1]``
and ``scan_out[1]`` the ring budget. With 100 ps at the top pins, the top has
888 - 25 - 363 - 100 = 400 ps for up to 700 um of scan wire in func.

*Shift.* The top gives each pin 2000 ps. A partition port gets 3000 ps, the top's 2000 ps and up
to 1000 ps of top wiring, so the partition keeps 5000 - 3000 - 25 = 1975 ps. Hold does not depend
on the period, so the func ``-min`` values stay.

*Crossings.* Every path between ``clk`` and ``ring_clk`` in a partition is bounded by a
``set_max_delay`` of 888 ps that ignores clock latency, with hold removed, in both modes. The top's
reset pins are bounded the same way from the pin into their synchronisers.

Resets
------

Both reset pins are asynchronous and active low. Each passes a 2-flop synchroniser on its
clock, a distribution register in the top's cluster and a port register at every receiver, so
every partition and the top's own logic leave reset in the same cycle. Let the pin rise just after a clock edge, and let E1 be the
first rising edge of that clock at which the pin is sampled high.

==============  ================================================================  ==============  =========
reset           release                                                           latency         minimum
==============  ================================================================  ==============  =========
``rst_n``       ``s_axis_tready`` is 0 at every edge up to E5, and the first      N_core = 6      8 ``clk``
                transfer can happen at E6
``ring_rst_n``  a frame sampled at ``ring_in`` at E5 or later is taken, and one   N_ring = 5      8 ``ring_clk``
                sampled at E4 or earlier is dropped with ``ring_out_valid`` at 0
==============  ================================================================  ==============  =========

The minimum length is counted in cycles of the reset's clock, and the two resets may overlap
in any way. An asserted reset takes 4 edges to reach the partitions. From the fifth edge
``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` are 0. ``s_axis_tready`` is a plain flop
with no reset gating on its 400 ps path, so it can still be 1 in those cycles, and a beat
handshaken between the fall of ``rst_n`` and the fifth edge is lost with the rest of the pipeline.
Frames at ``ring_in`` in the same window of a ring reset are lost in the same way.

In a four-state simulation of the SoC both resets must be asserted together for at least 8 cycles
of ``ring_clk`` before either is released (see the specification, section Clocks and resets). What each reset clears and keeps is given in the
specification, section Clocks and resets, and the outcome of a reset in each phase of a commit in
the interface specification, section Resets.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The top's grid has M8 straps of 1.6 um at a pitch of
10.8 um along the die, and M9 straps of 1.6 um at a pitch of 21.6 um across it, ``VSS`` at
x = 5.08 + 21.6 k um and ``VDD`` at x = 8.28 + 21.6 k um, 68 of each. The M9 straps are the block's
supply pins. Via stacks join the M8 straps to every partition M5 strap that they cross, and the
top's cells in the channels and margins take M1 and M2 rails with M5 straps.

The SoC grid must land on all M9 straps of both nets. The IR check of the sign-off configuration
assumes that the lowest SoC straps run east to west over the block at a pitch of 21.6 um from
y = 10.8 um, which gives 8 landing points on each M9 strap and 544 for each net.

The static IR limit of 3% per rail is shared between the levels, because their drops add.

================  =====  ==========================================
level             limit  measured from
================  =====  ==========================================
``morph_top``     2%     the M9 straps to the partitions' M5 straps
``morph_stage``   1%     its M5 straps, where the via stacks land
``morph_tophat``  1%     its M5 straps, where the via stacks land
================  =====  ==========================================

The SRAM powers are the specification's figures, 2.5 mW for a fakeram_256x128 and 0.5 mW for a
fakeregfile_32x46.

================  ==========================  ===========
partition         macros                      macro power
================  ==========================  ===========
``morph_stage``   10 x 2.5 mW + 3 x 0.5 mW    26.5 mW
``morph_tophat``  8 x 2.5 mW                  20 mW
whole block       4 x 26.5 mW + 20 mW         126 mW
================  ==========================  ===========

The cell power will come from the activity of the sustained workload run and has not been
computed yet.

Assumptions to confirm
----------------------

The budgets above rest on these points, and integration must confirm each before the block is
accepted:

* The SoC grid lands on every M9 strap of ``VDD`` and ``VSS``, at least at the 8 rows assumed
  above.
* The arrival spread of ``ring_clk`` across the partitions' ``ring_clk`` pins stays within 100 ps
  at FF. The ring hold budgets of -30 and -122 ps are derived from that figure, and it must be
  confirmed on the built tree.
* No external clock latency is assumed on the stream ports. The SoC launches ``s_axis_*`` and
  ``m_axis_tready`` at most 400 ps and at least 0 ps after the ``clk`` edge at the block's pin, and
  captures the stream outputs with 400 ps counted from that same edge. If the SoC clocks its stream
  registers later than the pin, it must tell us the latency.
* Every input is driven no weaker than a ``BUFx4_ASAP7_75t_R`` and each output sees at most 10 fF.
* ``clk`` and ``ring_clk`` are asynchronous, and the reset pins are asynchronous and held for at
  least 8 cycles of their clock.
* In shift both clocks run at 200 MHz with 2 ns at each pin, and ``scan_en`` and ``test_mode`` are
  static (0 in func, 1 in shift).

Open
----

* Every level is routed to GDS and has had a whole sign-off run. The top-hat partition passes. The
  stage routes clean and passes ir, drc, lvs and its signal slew limit, and misses setup by
  64 ps, hold by 55 ps (the link receiver's port-fed registers) and the clock slew limit at one
  gated branch. The top was built again on that stage: it meets setup, and misses hold by 21 ps
  on the ring output into its ring exit registers and the port-register skew limit at its
  cluster's scan output (see the run records).
* No target writes the LEF and Liberty of ``morph_top`` itself yet.
* After the tree the committed top SDC counts the stream budgets from the mean register arrival,
  which is the sign-off command's reference, and not from the pin. No script checks the
  pin-referenced 463 ps yet.
* Insertion over both levels reaches 740 ps at SS against the 595 ps target; the H-tree's tap
  spread is 16 ps at SS.
* The top has 48.8 um of free height above the top-hat partition, which misses the target of at
  most 10 um for top channels. The block outline does not change with it.
* Cell power comes from sign-off's ``power`` check on each level (the stage 106.2 mW with its
  macros); the sustained workload's own figure has not been computed.
