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
was routed in this session; ``s15``'s detailed route was stopped in pass 1 to give the machine
to the routed build's ECO and the top.
