Hold trim, ECO splits, and the ECO's reading of the port budgets
==================================================================

This record follows ``2026-12-26-regrid-and-route.rst``. It closes the top-hat partition's
setup by a Vt trim judged one corner at a time, adds buffer splits for long routed nets and far
clock sinks to the physical ECO, and takes the stage and the top through routing, ECO, finish and
sign-off again.

Why the ECO and sign-off read the stream inputs apart
-----------------------------------------------------

Sign-off read the top-hat partition's worst setup path at -9.5 ps (``s_axis_tdata[0]`` into
``u_slave.spare_data[0]``), the flow's ECO sessions at -5.0 ps on the same database and SPEF.
The port budgets come from ``at_mean_arrival`` in the SDC, which picks, when the SDC is read,
the register whose clock arrival lies nearest the mean. A probe in the manner of sign-off (one
corner's Liberty, the final database, sign-off's SPEF, then the SDC) and one in the flow's
manner were compared:

===========================  ====================================  ==================
session                      reference register at SS              worst setup, SS
===========================  ====================================  ==================
sign-off                     ``u_original.queue_word[2][27]``      -9.5 ps
flow's ECO session           ``u_original.queue_word[0][99]``      -5.0 ps
===========================  ====================================  ==================

Both computed the same mean arrival (207.07 ps at SS). The ECO sessions read the SDC before the
SPEF, so the choice was made on estimated wires; and they loaded ``5_route.sdc`` first, whose
delays name the tree stage's reference register (``u_original.read_word[4]``) as a literal pin
and cannot be unset. ``flow/eco.tcl`` and ``flow/eco_route.tcl`` now load the database with an
empty SDC and read the project's SDC after the SPEF. With both corners loaded the choice still
differs from a single-corner session's, since the helper then picks the register nearest the
mean at every corner.

Hold trim (``make trim-LEVEL``)
-------------------------------

On the paths that missed setup, hold at FF had room: the worst hold slack through the same
start and end points ranged from +16.1 to +50.3 ps (probe on sign-off's SPEF), against setup
misses of -0.7 to -9.5 ps. The ECO could not use it, because its two-corner session reads those
ports differently from sign-off, and hold repair's delay cells are barred from setup repair.

``flow/hold_trim.tcl`` runs in single-corner sessions, as sign-off does. At SS it lists the
endpoints below ``TRIM_SETUP_MARGIN`` (2 ps), and for each combinational cell on the worst path
the setup gain of one Vt step faster (R to L, L to SL) and the worst hold slack through the cell
after the swap. At FF it takes the endpoints worst first and keeps one swap each, the largest
gain whose hold through the cell stays at ``HOLD_SLACK_MARGIN`` (10 ps) at both corners. Rounds
repeat until one keeps nothing. A Vt swap keeps the cell's layout, so no wire changes.

On the top-hat partition's routed database (the first ECO round of the earlier record) one round
kept 19 swaps (11 delay cells, 8 logic cells) and the second found no endpoint below 2 ps::

    [INFO FLW-0995] Hold trim: hold1546 to HB4xp67_ASAP7_75t_L for u_slave.spare_data[0]$_DFFE_PP_/D
                    (setup -9.4 ps, gain 32.9 ps, hold 10.3 ps here)
    [INFO FLW-0995] Hold trim: _12877_ to AO21x1_ASAP7_75t_L for u_slave.head_data[22]$_DFFE_PP_/D
                    (setup -1.1 ps, gain 9.4 ps, hold 12.5 ps here)
    [INFO FLW-0997] Hold trim: 19 swaps kept this round.

Sign-off (``signoff run signoff/morph_tophat.toml``, both modes, extracted parasitics) then read
setup +2.9 ps at SS and hold +7.2 ps at FF, so the partition's slack passes; ``slack`` failed only
because its pending row had nothing left to cover, and the row was removed. Clocks (one pin,
128.6 ps) and electrical (three pins, up to 0.46 ns) stay open on this database.

ECO splits (``flow/eco_split.tcl``)
-----------------------------------

The three slew misses are 96 um nets from one BUFx16f to another, routed down from the bank pin
channels to the logic strip and up again; the clock miss is a register 40 um from its leaf
buffer. The physical ECO's ``repair_design`` left all four. The ECO now splits, after
``repair_design``:

* each signal net with input pins over ``ECO_SPLIT_SLEW`` (288 ps, 90% of the limit), by a
  BUFx4f midway between the driver and the centroid of those pins, which it then drives;
* the register clock pins of a leaf net over ``ECO_SPLIT_CLOCK_SLEW`` (50 ps), by one SLVT BUFx4
  at their centroid; partitions' clock pins are left to the top's trees.

On the top-hat partition's database it chose 8 signal nets and the one clock pin. A first trial
of the second ECO round ran beside the stage's detailed route and was stopped when memory ran
short (10.3 GB for the top-hat partition's router beside 31 GB for the stage's).

The top-hat partition signed off
--------------------------------

Once the stage's detailed route had passed its memory peak, the second ECO round ran on the
trimmed database (``make eco-route-morph_tophat``, 4 threads, every net routed again on its
guides), then ``make trim-morph_tophat``, finish, the views (one corner a session) and
sign-off. Its log::

    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 15 nets.
    [INFO FLW-0983] ECO split (slew): eco_split_83098 on net842 at (139.3, 63.3) um drives wire842/A
    [INFO FLW-0983] ECO split (clock): eco_split_93099 on clknet_leaf_28_clk at (91.3, 76.5) um drives
                    u_original.bank_address[3][2]$_DFFE_PP_/CLK
    [INFO FLW-0984] ECO split: 9 buffers inserted.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0971] Physical ECO: wires of 13989 nets removed for routing again.
    [INFO FLW-0962] Detailed route has no violations after 0 mend rounds.

The router read 5,735 violations after its first pass and none after its seventeenth; the step
took 24 minutes with the extraction before it. The trim then kept
3 swaps in its first round and found no endpoint below 2 ps in its second. The first sign-off
run failed only on the pending rows for ``clocks`` and ``electrical``, which had nothing left to
cover; with them removed, ``signoff run signoff/morph_tophat.toml`` (both modes, extracted
parasitics) read::

    SIGNOFF PASS morph_tophat: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

==================================  ===========================  ===========================  ===========================
sign-off item                       first ECO round              first round, hold trim       second round (splits), trim
==================================  ===========================  ===========================  ===========================
setup, SS                           -9.5 ps, 13 endpoints        +2.9 ps                      +2.5 ps
hold, FF                            +7.2 ps                      +7.2 ps                      +7.5 ps
clock slew, TT (limit 60 ps)        128.6 ps, 1 pin              128.6 ps, 1 pin              23.7 ps
signal slew, SS (limit 0.32 ns)     0.46 ns, 3 pins              0.46 ns, 3 pins              0.298 ns, none over
checks passing                      24                           24 (slack failed on its      27, SIGNOFF PASS
                                                                 pending row only)
==================================  ===========================  ===========================  ===========================

The project's per-level checks on the signed-off database (``make -f checks/checks.mk
own-cell-mix-morph_tophat own-floorplan-morph_tophat``)::

    PASS hold_buffers_morph_tophat 1.88% (351 cells, 35.0 of 1864.5 um2)
    PASS slvt_morph_tophat 11.81% (1540 of 13044)
    PASS floorplan_morph_tophat 49.7%

The database took two physical ECO rounds with a trim after each; ``make signoff`` runs one
round, with the splits and the SDC order already in it, and one trim, and was not run from a
clean checkout here. The utilisation (49.7% against 53%) and the area above the partition at
the top stay as the earlier records give them.

The stage and the top
---------------------

The stage's detailed route (``s9`` database, 12 threads) was run again from its global route,
since it had been stopped after pass 5. It repeated the earlier run exactly up to there (57,341,
14,332, 12,330, 4,273, 2,987, 2,544) and went on: 2,154 after pass 6, 1,736 after pass 8, 1,607
and 1,222 after passes 9 and 10, then 1,109, 935, 864, 763 and 703 after passes 11 to 15, each
pass 12 to 22 minutes, 5 h 14 min in all (peak 35.5 GB). The last pass's count::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0     32      0      9      0
    EOL                 22      0      7      0      8      0      2
    Metal Spacing       35      0     35      0     34      0      2
    Recheck              5      0      6      0      1      0      0
    Short              141      3    101      1     41      1      1
    eolKeepOut         111      0     36      0     60      0      9

The mend stage (``flow/drt_mend.tcl``) started on those 703 violations as the session ended;
its result, and the stage's Vt ECO, finish, views and sign-off, did not run within it. The
stage's recorded sign-off and the top's stay at ``2026-12-26-stage-and-top-routed.rst``, and the
top was not built again on the new stage.

A dry run of the top's new steps on the current views (the stage's global-route views and the
top-hat partition's trimmed views) routed the top's physical ECO clean (880 violations after the
first pass, none after the fourth) and showed why the top misses setup at the top-hat partition's
stream inputs (-33 to -48 ps at SS, flow's timer): the top's register cluster, which gives the
top's port budgets their reference, follows the partitions' mean insertion at SS (311.7 ps), but
the top-hat partition's own tree is about 107 ps shorter than the stage's (clock-tree paths in
the views: 226.1 against 333.2 ps at SS, 168.2 against 214.0 ps at FF). Its registers thus
switch before the cluster, and its 490 ps input budget is spent 52 ps early. The trim found
nothing to swap there (one SLVT input buffer on each path).

``CTS_ROOT_DELAY_PS`` (``flow/cts_repair.tcl``, off by default) puts buffers between a
partition's clock port and its tree. A trial on the top-hat partition from its placed database
(``FLOW_VARIANT = r7``, 90 ps asked) added 4 BUFx4 and 100.0 ps to the mean arrival at SS; after
the tree's repair, hold stood at -41.4 ps against -16.9 ps without it (flow's timer). It went
no further than global route and is not in the signed-off build.
