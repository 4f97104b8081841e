FLUSH and commit order, outlines, and the top-hat partition laid out again
==========================================================================

The RTL changed after its freeze (commit 89914a6), so the top-hat partition was laid out again
from synthesis. The machine of this session had an empty build folder, so the stage is being
built again as well, on a new outline. Runs on 29 December, commits 89914a6 to the one that adds
this record.

FLUSH and commit order at the stream slave
-------------------------------------------

The stream slave opened a stripe only when the pad unit took its first beat from the 2-beat input
buffer, and judged every FLUSH against that state. The commit's drain waited on the same
``stripe_open`` and on the original delay, and ``hold_stripes`` kept any buffered stripe from
starting until after the mark. A beat handshaken at ``s_axis`` well before a FLUSH or a commit
frame, but still waiting in the buffer, was therefore treated as taken after it.

Three bench runs were added to the generated cases (``model/make_cases.py``), one for each way it
broke, and run at the top-hat level with ``signoff run signoff/morph_tophat.toml --only bench``
on the RTL before the change (``FAIL bench 12 of 15 items passed``)::

    flush_after_beat:  ERROR: watchdog expired at cycle 9001 (program counter 24, input 129, output 128)
    commit_after_beat: output beat 128 (row 2 beat 0) at cycle 4165: expected data 62605cff tuser 1f
                       tlast 0, got data 00000000 tuser 01 tlast 0
    flush_during_fill: output beat 128 (row 2 beat 0) at cycle 3492: expected data 478d7983 tuser 1e
                       tlast 0, got data 478d7983 tuser 1f tlast 0
                       ring frame at cycle 4697: expected 57e00110 (data mask ffff), got 57e001d0

In each run the FLUSH or commit reaches the ``clk`` side well outside the synchroniser delay
after the beats (115, 416 and 28 cycles) and while they wait in the buffer. The runs show the
full buffer at the ports (``s_axis_tready`` 0 in the step notes of the second and third), and a
scratch copy of the bench, not kept, probed the buffer inside the partition in all three.

The fix gives each buffer entry a flush mark and a commit mark. A FLUSH marks the youngest
buffered beat and is raised when that beat leaves the buffer, or at once with the buffer empty,
so two FLUSHes with a beat between them stay apart. The commit's HOLD marks the youngest buffered
beat in the same way. Marked beats may start their stripe during the hold, and the drain waits
until no marked beat is left. The rules that stand are kept: a FLUSH with no open stripe and no
buffered beat does nothing, and a beat pushed in the cycle of the FLUSH or HOLD counts as after
it, which is inside the order-free window.

After the change (``--only bench``): 15 of 15 items pass. At the top-hat level ``--only
lock,design,bench,coverage,mutants`` passes, with three mutant survivors noted by the command
(``rtl/morph_original_fifo.v`` lines 253 and 145, ``rtl/morph_tophat.v`` line 216). CI on commits
28ffbdc and 8e976d1 (``.ci/run`` on a clean clone): 19 passed, 0 failed (1,213 s on the second).

Utilisation check and outlines
------------------------------

``flow/check_floorplan.tcl`` passed anything within 6 points of 53%. It now holds a partition to
53% within half a row of core height, 0.53 x 0.135 um / core height: 0.045 points in a stage and
0.059 in the top-hat partition. Its first runs on the placed databases of this session (3_3,
before timing repair) failed both partitions::

    Utilisation 53.48% (cells 11036 um2, macros 14351 um2, core 47470 um2), target 53% +- 0.05 points
    FAIL: Utilisation 53.48% is outside 53% +- 0.05 points.
    Utilisation 48.69% (cells 1696 um2, macros 11236 um2, core 26558 um2), target 53% +- 0.059 points
    FAIL: Utilisation 48.69% is outside 53% +- 0.059 points.

The stage's core is now 159.57 um tall (591 rows, was 158.22), which gives 53.04% of the same
netlist, and the CI run's placement reads the same figure. The die grows to 181.63 um, and the
stage's power sources were written again by ``signoff/power_sources.py``.

For the top-hat partition two shorter cores were taken to global route (4 threads each), both
with the base partition's cells and settings:

================================  ===========  ===================================================
core height                       placed       global route
================================  ===========  ===================================================
120.69 um (as before)             48.69%       0 overflow
110.97 um (411 rows)              52.93%       4,512 congestion markers after 25 rounds, stopped
110.70 um (410 rows), registers   53.06%       5,174 congestion markers after 25 rounds, stopped
in the strip (below)
================================  ===========  ===================================================

The markers lie on the delay's ``read_data`` nets in the strip, which is about 24 um tall at
110.70 um. The partition keeps 120.69 um, and its utilisation stays open under the own check's
key ``floorplan_morph_tophat``. The routed stage's utilisation (56.0% on the old outline) is
listed under ``floorplan_morph_stage``.

The top-hat partition's tree in the strip
------------------------------------------

On the first placement of this session 44 registers of the original delay (``bank_address``,
``bank_enable``, ``bank_write``) stood in the bank pin channels up to y = 119.6 um, beside the
bank pins that they drive. The tree builder took the span of its sinks and put its root
``clkbuf_0_clk`` at (91.2, 60.2) um and a first-level buffer at (130.1, 60.2) um, both in pin
channels. On global-route parasitics, before repair, the stream inputs then read (flow's timer,
``find_timing_paths``)::

    slow worst hold -24.7 ; s_axis setup -56.5 hold 90.6
    fast worst hold -80.2 ; s_axis setup 109.4 hold 23.8

The budgets' reference register stood below ``clkbuf_1_1_0_clk``, a stage of 94.2 ps at SS and
67.2 ps at FF that was mostly wire, against 45.8 and 36.4 ps on the stream slave's side, and
two delay cells of its hold repair (``HB4xp67``, 122 and 130 ps at SS) cost the stream inputs
their setup. ``CTS_STRIP_REGISTERS`` (``flow/channel_strays.tcl``) now moves every register in a
channel into the strip below its channel's mouth before the tree: 45 moved, and 2 went back into a
channel after legalisation (FLW-1061). The root then stands at (108.8, 19.4) um, near the clock
pin, and every register within y = 37.5 um::

    slow worst hold 30.5 ; s_axis setup -17.3 hold 66.1
    fast worst hold -7.8 ; s_axis setup 151.0 hold -7.8

with no global-route overflow. The build from the committed configuration gave the same figures.

The top-hat partition, routed
-----------------------------

The first build from the committed configuration (commit 033754d, 6 threads) routed with no
violation, and the chain then ran as ``make signoff`` runs it for this partition: Vt ECO (30
swaps), physical ECO (13 splits; port hold mended 43 endpoints with 65 cells, 0 left), hold trim
(13 swaps over three rounds, the worst the stream slave's ``head_data[0]`` at -43.3 ps of setup
before it), second physical ECO (port hold 6 endpoints with 6 cells), trim (2 swaps), finish. Each
detailed route ended with no violation and no mend round. ``signoff run
signoff/morph_tophat.toml -j 5`` on it passed ``slack`` (36 of 36 items), ``clocks``,
``electrical``, ``routing``, ``lvs`` and ``drc``, and failed on function::

    FAIL  equiv   fail outputs: 1 of 110 outputs differ from the synthesised netlist: ring_out_data[0]
    FAIL  rtl     fail outputs: 1 of 110 outputs differ from the RTL: ring_out_data[0]
                  fail registers: 233 of 1945 registers' next states differ from the RTL: ...
    FAIL  gatesim 13 of 22 items passed
                  final/test=workload: ERROR: ring frame at cycle 112: expected 36000001
                  (data mask ffff), got 36000000

The synthesised netlist passed every gate-level run. In the final netlist the inverter that
drives ``ring_out_data[0]`` took its input through three wire buffers (``wire1433`` to
``wire1431``) from the QN of ``u_config.u_node.ring_out_data[12]``, where the placed database had
``ring_out_data[0]``'s own QN. A copy of the tree step with a trace between its hooks showed the
change in the scan restitch: the old chain ended on ``ring_out_data[0]``, whose QN net reached
``scan_out[1]`` through those buffers and also fed the inverter, and ``drive_scan_output`` walked
back through every buffer and moved the first one's input to the new chain end, the inverter with
it. The walk now stops at the first net that feeds anything else and joins the new end there
(``flow/scan_lib.tcl``, commit 58c6e74). With the fix the trace keeps ``ring_out_data[0]``'s QN,
and ``signoff run --only equiv`` and ``--only rtl`` on that tree database (copied in as a final
database in a scratch results folder) pass, 6 of 6 items each. The same ``--only equiv`` on the
stage's tree database of this session passes, so the stage's route stands. The partition was
built again from its tree step.

The top-hat partition, built again
----------------------------------

From its placement (commit 033754d, whose scripts up to placement differ from 58c6e74 only by
that fix, which joins the placed chain at the scan outputs' tie cells as before) the partition
was built again from the tree step with commit 58c6e74 on 10 threads, through the same chain:
detailed route 17 minutes with no violation; physical ECO with port hold on 41 endpoints (55
cells, 0 left); trim 24 swaps over three rounds; second physical ECO with port hold on 13
endpoints (15 cells); trim 1 swap; finish. Each detailed route ended with no violation.
``signoff run signoff/morph_tophat.toml -j 8 -v --record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS morph_tophat: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ======================  ======================  =====================
figure                     signed off before       first build (033754d)   built again (58c6e74)
=========================  ======================  ======================  =====================
setup at SS                +2.5 ps                 +3.0 ps                 +2.5 ps
hold at FF (registers)     +7.5 ps                 +4.4 ps                 +3.8 ps
output hold at FF          --                      +0.4 ps                 +1.8 ps
clock slew at TT           23.7 ps                 20.4 ps                 20.3 ps
port-register skew, SS     --                      12.5 ps                 12.3 ps
IR drop VDD, VSS           passed                  not run (bench failed)  0.71%, 0.70%
equiv, rtl, gatesim        pass                    fail                    pass
cell area (um2)            1,864.5                 --                      1,860.7
=========================  ======================  ======================  =====================

``runs/signoff.csv`` holds the figures of the last run. Own checks on its final database:
``hold_buffers_morph_tophat`` 1.88%, ``slvt_morph_tophat`` 12.14% (pass) and
``floorplan_morph_tophat`` 49.68% (fail, listed). The hold margin is smaller than in the earlier
signed-off database (+7.5 ps); setup is the same.

The stage
---------

The stage was built on its new outline by ``make route-morph_stage`` on 8 threads. Global route
ended with no overflow in 23 minutes (setup -112.0 ps and hold -47.1 ps on global-route
parasitics, the step's own report), and detailed route with no violation after 7 passes in 46
minutes (37,787 after the first pass), with no mend round::

    [INFO FLW-0962] Detailed route has no violations after 0 mend rounds.

On the 158.22 um outline the clean-checkout build's detailed route had taken 4 h 37 min on 10
threads, with 6 violations after 15 passes and 7 to 10 after three mend rounds. The stage's ECO
chain (Vt ECO, placement ECO, physical ECO, finish) was started after it and had not finished when
this record was written, so neither its sign-off, its views nor the top have been built on this
RTL and outline.

The stage's physical ECO was started after its Vt ECO and placement ECO (636 Vt swaps; the
placement ECO found no ``hold14266`` in this build and applied no move), stopped to give its
cores to the top-hat partition's second build, and started again on 5 threads.

Not run
-------

- The stage's physical ECO, finish, views and sign-off on the new outline, and the top on the
  new views: the top's recorded figures in the README are those of the earlier builds.
- Flat timing, insertion and skew over both levels, and the scan and reset gate-level
  simulations, on the new top-hat partition (they need the top).
- Mutants at the stage and top levels ran in CI (pass); coverage at every level ran in CI.
