Scan chains by clock leaf, and both partitions rebuilt
======================================================

Both partitions were rebuilt from synthesis of the current RTL (the checks armed at the first
reset and the chain ends of commit c6014b4), the top-hat partition with the flow of commit b352e59 and the stage with that of 744096e (the
leaf balance off). The top-hat partition's tree buffers were checked afterwards to trace back
to the ports they were built for.

Diagnosis
---------

The stage's routed run of the previous record stalled at 147 detailed-routing violations under
the input banks' channel mouths. Its global-route database held 1,864 cells in the 25 x 18 um
below one mouth, 199 of them hold buffers. Counting what every hold buffer of the stage drives
(an odb script over ``5_1_grt.odb``)::

    10139 SDFHx1/SI
       94 INVx1/A
       61 AOI21x1/A1
       57 HB4xp67/A
       48 SDFHx1/D
       ...

Nearly all of the 8.33% of cell area in hold buffers sat on shift paths. The chains were stitched
by location after global placement, before the tree; each step from QN straight to SI joins two
flops that the tree later clocks from different leaves, and at FF the spread of the leaves is
larger than the flop's clock-to-output.

Fix
---

``flow/scan_restitch.tcl`` runs in the tree step's hook, ahead of repair: each chain is stitched
again with the tree in place, the flops of one leaf net in a row (nearest first), the leaves in a
snake through 10 um bands, and the chain-end rule of the first stitch kept. Buffers that fed only
SI pins are removed. The shared procedures moved to ``flow/scan_lib.tcl``.

``flow/keepouts.tcl`` also gives the stage a 35% placement blockage under each channel mouth
(18 um deep, 10 um past the channel on either side), removed after global placement like the
channel blockages, and repair_design runs after the tree with a 30% slew margin.

``flow/leaf_balance.tcl`` moves a clk leaf whose registers sit more than 15 ps from the mean to
another net of the tree. Its first version counted ring_clk buffers as clk's, since both names
end in ``_clk``, and in the stage moved a clk leaf onto a ring_clk net: 270 buffers of gated
branches then traced back to ring_clk. It now takes only buffers that trace to the clk port and
stops with FLW-0951 if any tree buffer traces to another port afterwards. In the stage the
leaves of clk drive clock gates rather than registers, so the balance is off there.

Figures
-------

===============================================  ==================  =================
figure                                           before              after
===============================================  ==================  =================
stage, hold buffers, share of cell area (tree)   8.33%               1.39%
stage, cells after the tree                      76.5k               68.0k
stage, hold after tree repair (FF, flow)         -20.6 ps            -37.6 ps, 39 ends
stage, global-route overflow at 20%              91                  50
top-hat, hold buffers after the tree             --                  0 inserted
top-hat, sign-off setup at SS                    -103.5 ps, 2 ends   -15.2 ps, 7 ends
top-hat, sign-off hold at FF                     -87.1 ps, 125 ends  -38.5 ps, 91 ends
top-hat, port registers over 44.4 ps             68 of 187           0
top-hat, clock pins over 60 ps slew at TT        3 (138 ps)          1 (108.7 ps)
top-hat, signal pins over 0.32 ns slew at SS     116 (1.03 ns)       20 (0.43 ns)
===============================================  ==================  =================

The stage's hold after tree repair is the flow's own estimate: 39 endpoints at link inputs that
repair_timing leaves (RSZ-0064). The top-hat partition's figures after are from
``signoff run signoff/morph_tophat.toml -j 4 --out build/signoff-morph_tophat --record`` on its
routed database after the Vt-swap ECO (0 detailed-routing violations, 35 cells swapped)::

    PASS  lock, placement, size, structure, grid, design, equiv, crossings, lvs, routing,
          macros, power, coverage, parasitics, corners, bench, constrained, exceptions, sdc,
          ir, gatesim (16 of 16), rtl, mutants, drc (3 of 3 items)
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        31 of 36 items passed
    OPEN  clocks       14 of 16 items passed
    SIGNOFF OPEN morph_tophat (not signed off): 24 passed; open: slack, clocks, electrical

    fail setup/func/SS: -0.015165 ns (at least 0), ret_valid to u_output.input_valid$_SDFF_PN0_/D;
         7 of 5000 endpoints miss, by 0.06188 ns in all
    fail hold/func/FF: -0.038472 ns (at least 0), s_axis_tdata[29] to
         u_slave.spare_data[29]$_DFFE_PP_/D; 91 of 4988 endpoints miss, by 1.292 ns in all
    fail slew/func/TT (clocks): 108.7 ps (at most 60), u_original.bank_address[3][2]$_DFFE_PP_/CLK;
         1 of 1948 pins over
    fail slew/func/SS (electrical): 20 pins over; worst wire821/A 0.4315 ns (at most 0.32)

The stream inputs' hold misses are left by repair_timing because their D pins also end setup
paths from inside the partition. A mending step that put delay cells behind the port buffers was
tried on the tree database and found no input with the 150 ps of setup slack a cell that it
asked for (117.7 ps at ``s_axis_tdata[29]``), so it is not in the flow.

The top's register cluster
--------------------------

The top was placed and routed again on the top-hat partition's new views and the stage's views
written from its tree database (``ABSTRACT_SOURCE = 4_cts``, one corner a session), to start it
while the stage routed. After the tree its setup at SS read -510.2 ps, and at global route
-269.8 ps on ``u_tophat/ret_data[17]``. The cells of the worst paths, located in
``5_1_grt.odb``::

    u_return_station1.dn_data[17]$_DFF_P_/QN  727.7    5.9
    wire2407                                   594.2    8.4
    wire1895                                   239.7   53.5
    _313_                                      170.0    8.4
    place1205                                  108.0  134.2   (north margin)
    place1203                                   40.4  133.9
    u_tophat/ret_data[17]                      (east edge of the top-hat partition)

and the hop from station 0 to station 1, both in the cluster, ran east to x = 1,245 um and back
west to x = 401 um through 15 repeaters. The cluster's registers are gathered after global
placement (region constraints had made it diverge), and the cells between them and the
partitions stayed where the registers had first stood. ``flow/morph_top/clusters.tcl`` now moves
the cells whose nets reach only cluster members onto them (30 cells) and runs global placement
again for every other cell with the cluster held. At global route (same views)::

    before   worst -269.8 ps, 4 endpoints beyond -70 ps (ret_data[17], dn_data[14], dn_data[16],
             u_stage3/dn_credit)
    after    worst  -87.7 ps  u_return_station0.dn_last (stage 3 into the cluster)
                    -30.8 ps  u_stage3/dn_credit
                     -1.7 ps, -1.2 ps on two more; hold +10.3 ps

Stage detailed routing
----------------------

The stage's detailed routing (8 threads, from the global route with 50 overflows, all in global
cells that the banks' lower edges cover) went, pass by pass::

    47,435   8,167   6,033   992   461   227   122   45   42   38   32   32
    4 (12 passes)   6   6   3 (23 passes and on)

against 47,386, 8,331, 6,978 and a stall at 147 in the previous run. The last three violations
lie at the lower end of the pin edge of input bank 2 (``u_input_buffer.g_bank[2]``, x = 137.0 to
137.7 um, y = 75.3 to 76.8 um)::

    Metal Spacing  M3  write_data[87] to the macro   (136.980, 75.299) - (136.998, 75.312)
    Metal Spacing  M4  bank_2[47] to the macro       (137.708, 76.080) - (137.749, 76.104)
    Short          M4  write_data[59] with the macro (137.701, 76.752) - (137.708, 76.776)

The global-route cells there straddle the bank's lower edge (75.312 um against a cell boundary
at 75.24 um), which leaves wires within a spacing of the macro. The router's stubborn-tile
passes, which alone change anything now, took 14 to 20 minutes each up to pass 53, and pass 60
had run for over 50 minutes when the run was left; it had not ended, so there is no routed
database of the stage.
A run capped at about 20 passes, with the three nets mended by ECO or a routing keep-out along
the banks' lower edges, is the next step.

A global route with the layer adjustment raised to 50% in a 12 x 9.5 um box at each bank's
lower pin corner overflowed 79 times in place of 50; it is not in the flow.
