Stage grid, channel strays and clock-gate clusters
==================================================

This record follows ``2026-12-26-hold-trim.rst``. The stage's detailed route, with 0.216 um
straps, had ended its last pass (15) with 703 violations after 5 h 14 min. Three causes were
found and fixed, and the stage was built again from its floorplan: its detailed route then
ended clean in 45 minutes. Figures name the build (``FLOW_VARIANT``) that made them; the
routed build is ``s14``.

Grid: narrow straps, dense pairs over the register files only
--------------------------------------------------------------

The routed stage of ``2026-12-26-stage-and-top-routed.rst`` had 0.12 um straps and routed to 4
violations in 2 h; the 0.216 um straps that followed, for the register files' drop, cost the
router its convergence. ``flow/pdn_partition.tcl`` now takes the width and number of the extra
pairs over a master (``PDN_DENSE_WIDTH``, ``PDN_DENSE_SPLIT``), so that the wide straps stand
over the files alone. The own estimate (``flow/ir_estimate.tcl``; not sign-off; the stage's
global-route database with each grid rebuilt, sources every 5.4 um along every strap,
2 threads) read at the worst register file:

=============================================================  ==============  ==========
grid (M5 pairs every 5.4 um)                                   register file   worst cell
=============================================================  ==============  ==========
0.216 um, one more 0.216 um pair over each file (before)       7.99 mV         2.57 mV
0.12 um, one more 0.216 um pair over each file                 10.54 mV
0.12 um, three more 0.12 um pairs over each file               7.73 mV
0.12 um, two more 0.216 um pairs over each file                6.86 mV
0.12 um, three more 0.216 um pairs over each file (chosen)     5.01 mV         1.83 mV
=============================================================  ==============  ==========

The chosen grid has nine extra pairs in all (core offsets 28.65 to 271.65 um, printed by the
grid script), and ``signoff/power_sources.py`` writes their source points.

Channel strays
--------------

With the new grid alone (``s12``), global route was not converging: 10,117, 5,520, 4,442, 4,201
and 4,142 congested gcells after rounds 5 to 25, most of them ``capacity:0`` edges over input
banks 1 and 2, where M1 to M4 are blocked and M5 runs vertical. On the tree database, 458 nets
had pins in two bank channels, with 845 cells standing in a channel on such a net (read-mux
selects and gates in another bank's channel, two-pin nets from one channel to the next).
``flow/channel_strays.tcl`` moves every movable cell that stands in a channel on such a net into
the strip below its own channel's mouth: once after global placement (``s13``: 372 nets, 661
cells) and again before global route, with the legaliser in between (186 nets and 326 cells,
then 81 and 108, then none). Global route then read 2,844, 1,617, 2,823, 1,869 and 1,411
congested gcells after rounds 5 to 25, still not converging.

Clock-gate clusters
-------------------

The rest gathered at the row-pass register files. Each of their entries has a clock gate, and an
entry's bits spread over the whole file, so global placement puts every gate at one centroid:
30 of row 1's 32 forward-entry gates and their branch roots (BUFx12) stood in 5 x 4 um at
(122, 8) um, and the global router counted 208 wires on gcell edges of 17 to 21 tracks there,
each root net with the tree's non-default rule. The earlier detailed route's violations had
gathered at the same places (250 of the 703 in the 20 um square at (120, 0) um).
``flow/cts_prepare.tcl`` now spreads gates that stand within ``CTS_GATE_SPREAD`` (3 um) of one
another, in groups of six or more, on a square grid of that pitch round their centroid (152
gates in 8 groups; the largest move, 27.6 um, where rows 0 and 1 formed one group of 64), and
the stage's tree has no non-default rule (``-apply_ndr none``).

With both (``s14``), global route ended without overflow after 7 extra rounds (M2 38.0%, M3
36.1%, M4 40.5%, M5 13.7% used; 868,984 um), and the detailed route (10 threads) ended clean:

::

    passes 0 to 14: 36,779  7,569  6,102  769  376  256  205  152  109  91  45  27  26  26  0
    routing 39 min 54 s, step 44 min 50 s, peak 16.5 GB
    [INFO FLW-0962] Detailed route has no violations after 0 mend rounds.

against 57,341, 14,332, 12,330, 4,273 ... 703 after pass 15 in 5 h 14 min (12 threads, 36 GB)
on the build with 0.216 um straps.

Timing at global route
----------------------

The flow's timer on global-route parasitics read -460.1 ps of setup for ``s14`` (TNS -34.5 ns)
after slew repair. The worst path starts at chord 2's ``buffer_b[122]`` (at 160, 75 um, under
the input banks) and ends at chord 2's extrema bank 1 (at 284 um): three wire buffers carry it
east, its compare chain (six MAJx2) stands 60 um up that bank's channel, it comes down to an
AOI21 at the mouth and goes up again to ``wd_in[122]``. The launch clock arrived at 562 ps, the
SRAM's at 251 ps: the gate ``u_gate_buffer_b`` (ICGx1), held at its placed location, drove 22.2
fF to its branch's root buffer at 348 ps of slew (174 ps). Two trials on ``s14``'s placement
went through the tree and global route only:

==============================================================  ============  ==========  ==========
trial                                                           setup (ps)    TNS (ps)    hold (ps)
==============================================================  ============  ==========  ==========
``s14``                                                         -460.1        -34,512     -71.9
gated roots beside their gates (``s15m``)                       -356.7        -25,739     -54.8
and SRAM clocks from their fan-in registers (``s15``)           -347.4        -26,719     -59.5
==============================================================  ============  ==========  ==========

With the roots beside their gates (``CTS_GATE_ROOTS``) the gate's output took 46 ps. The
fan-in target (``SRAM_CLOCK_REFERENCE = fanin``: each SRAM 50 ps ahead of the mean FF arrival of
the registers that drive it) gave targets from 167 to 235 ps against 205 ps for the mean at the
tree, since the tree's estimate does not yet see the gated branches' routed wires; it changed
little. In ``s15`` 177 of the 300 worst endpoints were extrema-bank write pins. Neither trial
was routed in this session: ``s15``'s detailed route was started twice and stopped both times
after its first pass (37,240 violations) to give the machine to the routed build's ECO, the
top and their sign-off runs.

Routed stage: ECO and sign-off
------------------------------

The Vt ECO (``make eco-morph_stage``) swapped 713 cells on ``s14``'s routed database, and finish
and the views followed. ``signoff run`` on it (both modes, extracted parasitics)::

    SIGNOFF OPEN morph_stage (not signed off): 24 passed; open: slack, clocks, electrical
    PASS  ir     drop/VDD 0.80614 % (at most 1), 5.64 mV at sram_clock10825 (265.086, 22.95)
                 drop/VSS 0.95386 % (at most 1), 6.68 mV at sram_clock10833 (221.454, 158.76)
    PASS  routing, drc, lvs, gatesim, mutants, bench, power, rtl
    fail setup/func/SS: -0.20765 ns, u_column_pass.g_chord[2].u_chord.buffer_b[122]$_DFF_P_/QN to
         u_column_pass.g_chord[2].u_chord.u_extrema.g_bank[1].u_sram.u_macro/wd_in[123];
         41 of 39489 endpoints miss, by 2.134 ns in all
    fail hold/func/SS: -0.058366 ns, ...g_chord[1]...u_extrema.g_bank[0]...rd_out[116] to
         ...g_chord[1].u_chord.back_even[116]$_DFF_P_/D; 458 of 39486 endpoints miss
    fail hold/func/FF: -0.072346 ns, scan_in[0] to g_row[0].u_row_pass.forward_data[9]$_DFFE_PP_/SI;
         105 of 39486 endpoints miss
    fail slew/func/TT (clocks): 283.24 ps (at most 60), ...g_chord[2].u_chord.buffer_b[54]$_DFF_P_/CLK;
         86 of 18883 pins over
    fail slew/func/SS (electrical): 8 pins over; worst clkbuf_0_...g_chord[0].u_chord.back_clock/A
         0.418 ns, ...u_gate_back.u_icg/GCLK 0.4052 ns (at most 0.32)

Against the stage's run of ``2026-12-26-stage-and-top-routed.rst``: setup -207.7 against -359.1
ps (41 endpoints against 214), hold -72.3 against -141.8 ps at FF, clock slew 283.2 against
335.8 ps, signal slew 0.418 against 1.33 ns (8 pins against 749), static drop 0.95% against
4.74%, router violations 0 against 4. The worst setup path, from sign-off's report::

    clkbuf_leaf_22_clk/Y                                   0.1448
    ...u_gate_buffer_b.u_icg/GCLK (ICGx1)  22.96 fF 0.3642 0.1718  0.3166
    clkbuf_0_...buffer_b_clock/Y ... clkbuf_4_13__f_...    0.0918 ... 0.4970
    ...buffer_b[122]$_DFF_P_/CLK                           0.1742  0.0575  0.5545
    ... six MAJx2, NAND2x2, AOI21x1, BUFx2                                 1.2525 arrival
    SRAM clk via sram_clock_tap10838, sram_clock10837                      1.1026
    slack                                                                 -0.2076

The data path takes 698 ps; the launch clock arrives 340 ps after the SRAM's, 172 ps of it in
the ICGx1 that drives 23 fF. The hold misses at SS come from the same branches: the read data of
an extrema bank reaches ``back_even`` registers behind ``u_gate_back`` before their late clock.
The gated roots beside their gates and the SRAM clocks from their fan-in registers (the ``s15``
trial above) act on both.

The physical ECO (``make eco-route-morph_stage``: repair_design 168 buffers on 156 nets, 18
splits, setup repair to -45.5 ps and 766 hold buffers to -22.9 ps in its two-corner session)
removed the wires of 6,868 nets and was still in ``global_route -end_incremental``, on one
thread, after 42 minutes; it was stopped, and the database above is the Vt ECO's.

Own checks and gate-level simulations on the routed levels (``make own-checks``, ``make
scan-shift reset-xprop``; the top on this stage's views, see below):

::

    PASS scan shift morph_stage: 2 of 2 chains flushed; PASS reset xprop morph_stage
    PASS scan shift morph_top: 12 of 12 chains flushed; PASS reset xprop morph_top
    PASS scan shift morph_tophat: 2 of 2 chains flushed; PASS reset xprop morph_tophat
    FAIL flat_setup_ss_func -207.8ps; PASS flat_setup_ss_shift 307.0ps
    FAIL flat_hold_ss_func -58.4ps; FAIL flat_hold_ss_shift -41.5ps (m_axis_tuser[1])
    PASS flat_setup_ff_func 77.4ps; PASS flat_setup_ff_shift 506.2ps
    FAIL flat_hold_ff_func -52.0ps; FAIL flat_hold_ff_shift -52.0ps (ring_out_data[25])
    PASS tap_spread_ss 15.3ps; PASS tap_spread_ff 13.6ps
    FAIL insertion_ss 809.8ps; PASS insertion_ff 536.5ps
    FAIL skew_ss 373.2ps; FAIL skew_ff 237.0ps (u_tophat/u_output.buffer[1][30] to
         u_stage0/...g_chord[2].u_chord.buffer_b[54])
    PASS hold_buffers: stage 1.71%, top-hat 1.88%, top 4.71%
    PASS slvt: stage 12.97%, top-hat 11.81%; FAIL slvt_morph_top 47.99%
    PASS floorplan: stage 55.7%, top-hat 49.7%, top 0 misses

The top on the new stage
------------------------

The top was built again from its floorplan on ``s14``'s views and the top-hat partition's
signed-off views, routed, and taken through its Vt ECO, physical ECO, hold trim and finish. Its
floorplan started from the top's synthesis database of the earlier session, and that database
holds the partitions' LEF masters as they were read then: the top was laid out against the
stage's earlier abstract, with 0.216 um straps (VDD at x = 104.160 to 104.376 um where the
stage now has 0.12 um at 104.112 to 104.232 um). Its timing read the new Liberty views, which
are not kept in the database. Sign-off (``signoff run``, both modes, extracted parasitics)::

    fail setup/func/SS: -0.12978 ns, u_return_station1.dn_data[3]$_DFF_P_/QN to
         u_tophat/ret_data[3]; 73 of 698 endpoints miss, by 5.725 ns in all
    fail hold/func/FF: -0.050463 ns, u_stage3/ring_out_data[25] to ring_out_data[25]$_SDFF_PN0_/D;
         16 of 696 endpoints miss
    fail output_hold/func/FF: -0.005608 ns, u_stage2/scan_out[1] to scan_out[9]
    fail lef/morph_stage (macros): 2 differences from the LEF that the layout was made with: pin
         VSS, pin VDD
    fail shorts (lvs): 1 shorts: VDD to ring_data[114] to ring_data[18] to ring_data[50]
    fail rule/M5.AUX.3 (drc): 7715 of 'M5 may not bend' at (243.48, 29.68) in morph_top ...
    fail rule/M5.W.3: 176 at (329.86, 170.08) ...; rule/M4.W.3: 261 at (1447.16, 17.18) ...;
         rule/M5.S.2: 8; the deck ran on 570 of the die's 2850 windows
    fail morph_stage (levels): build/signoff/morph_stage/report.json says OPEN
    PASS electrical, clocks, ir (1.46% on VDD, 1.39% on VSS), routing, gatesim, equiv, bench,
         mutants, power
    SIGNOFF FAIL morph_top (not signed off): 21 passed

Sign-off also failed ``ir``, ``clocks`` and ``electrical`` on their pending rows alone ("nothing
fails under the pending row"), which were removed from ``signoff/pending`` after the run had
read them.

The ``macros`` and ``lvs`` failures follow from the stale abstract: the top's via stacks stand
on the stage's old strap positions. The first M5 bend lies at x = 243.48 um, 1.32 um into stage
0 (placed at x = 242.16 um), which is the left edge of the stage's first strap (0.12 um centred
at 1.38 um, where the old one was 0.216 um wide), and the M5 width markers lie at a strap's
upper end; the M4 width markers over stage 3's third register file have not been read. The
M6.W.2 markers of the earlier run (2,110) are gone with the four-row stacks. ``make`` builds the top's synthesis database after the
partitions' views, so a clean build does not meet this; the top must be built again from its
synthesis step on the new views. Electrical and clock slew now pass at the top (0.36 ns and
219.6 ps before), and ir too. The worst setup path starts in the top's register cluster, which
follows the partitions' mean insertion through twelve BUFx4 delay cells (0.3032 to 0.6130 ns
at SS), and ends at the top-hat partition's input, whose own tree is the shortest: the return
stations that feed it could take their clock from an earlier point of that chain.
