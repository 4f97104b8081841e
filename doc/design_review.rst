Design review
=============

The plan was reviewed against the requirements alone, in passes over ordinary operation, limits
and mode changes, and budgets. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it with its state. Every bench run named below is
one case of the top-level testbench, checked beat by beat and frame by frame against the model,
and runs with the RTL assertions enabled.

First review round
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - Stripes 16 pad rows apart, stages 0 and 1 an opening at h = 31. A commit copied per
       partition takes effect only in the bypass stages, so the next stripe runs a set nobody
       configured, and a longer lag can fill the original delay and stall the input.
     - high
     - One in-band commit. The top-hat partition drains the chain, checks the lag and sends a
       switch mark, and every partition switches as the mark passes its input.
     - commit run, which commits during back-to-back stripes and has one commit refused for lag
     - passing
   * - R2
     - A grown lag re-emits positions and a shrunk one skips them (2,082 mod 64 = 34 breaks the
       framing). Pad stored as 255 poisons a following dilation.
     - high
     - Switch only on a drained chain. Every lag is whole rows plus one constant. Pad is flagged
       per row and read as the active neutral value, and 16 pad rows follow the switch.
     - commit run, with a lag that grows and one that shrinks, and erosion to dilation
     - passing
   * - R3
     - A ring reset after one commit, a core reset alone, or a ring write during a pending commit
       leaves a torn or wrong active set.
     - high
     - Four-phase request and acknowledge per partition, staged registers frozen and writes
       refused with a sticky bit while pending, and a table of registers after each reset.
     - resets run, with each reset alone and both in mid-traffic and in several commit phases,
       and the commit run for writes during a pending commit
     - passing
   * - R4
     - ``ring_rst_n`` rises and a write follows in the next ring cycle. The frame is lost in the
       reset pipeline.
     - medium
     - Release latencies N_ring = 5 and N_core = 6 are specified, and earlier frames are dropped
       with ``ring_out_valid`` low.
     - resets run, with a frame at ring edge 4 (dropped) and 5 (taken), and a beat offered across
       the core release and taken at E6, for the core reset alone and for both
     - passing
   * - R5
     - ``tlast`` at beat 40, tuser at row 90 of a 120-row stripe, or a short last stripe while the
       DMA waits. The framing of every later stripe shifts or the chain never drains.
     - medium
     - The stream slave fills, drops and ends stripes by fixed rules with sticky bits, and FLUSH
       ends a stripe on request.
     - malformed run
     - passing
   * - R6
     - Erosion w = 5, h = 1, a 0 at column 64 in a row of 200. Block 60 to 64 crosses the segment
       edge, so columns 61 to 65 read 200.
     - high
     - A second forward extremum restarts at the segment start for blocks across an edge, and the
       row end counts as an edge with neutral pixels beyond it.
     - chord_sweep run, with single dark and bright pixels at every segment edge, block phase and
       column 255, and the row-pass unit test. The sweep puts w = 1, 5, 9 and 19 on chord 3, which
       a 3-chord stage drops, and w = 19 is in no other run.
     - passing in chord_sweep, w = 19 and the unit test open
   * - R7
     - Chords h = 31 and h = 9 with a common lag. Pushes of the h = 31 chord overtake its pops from
       word 482 on.
     - high
     - The backward scan starts a fixed window before the block's first pop, not when the block
       completes.
     - RTL assertion that no extrema slot is written before it is read, in every bench run, and
       the bank schedule checker for every odd h. At 3 chords the runs reach h = 31 but not 17,
       21, 27 or 29.
     - passing
   * - R8
     - Four chords with one lag all read the same word of different rows, so one bank gets 5
       accesses in a frame.
     - medium
     - Chord c is staggered by c words, backward reads follow a per-frame bank order, and per-bank
       frame tables for 3, 4 and 5 chords are checked.
     - RTL assertion that no bank gets two requests in a cycle, in every bench run, and the bank
       schedule checker
     - passing
   * - R9
     - A radius-15 disk (w = 31, 27, 21, 9). The forward term has no storage for its 30-beat wait,
       and the chords finish 2.75 beats apart, so the merge mixes pixels 11 columns apart.
     - medium
     - A forward-term delay of 128 - 2 r pixels and a result delay of r pixels per chord, in the
       cell estimate and the lag.
     - chord_sweep run with the radius-15 disk of 3 chords (31 x 13, 23 x 23, 13 x 31), stalls run
       with a radius-3 disk, and the row-pass unit test
     - passing in chord_sweep and stalls, unit test open
   * - R10
     - 12 banks in a 266 um row leave 10.9 um per shared pin channel for 534 nets, where about
       16 um is needed. The top-hat partition has 11.1 um.
     - high
     - Pin channels of at least 16 um (26.5 um in a stage at 3 chords, 21.5 um in the top-hat,
       kept nearly empty there), a stage 300 um wide and the top-hat 220 um, die 1,490.6 x 181.6.
     - global route of each partition with no overflow, congestion map kept
     - top-hat: 0 overflows at placement and after the tree, detailed routing and sign-off's
       routing check clean; stage: 91 overflows after the tree at a 20% layer adjustment, left to
       detailed routing, which had not finished at this commit
   * - R11
     - 266 x 150 um at 53% leaves 3,885 um2 for cells, and 10,240 scan flops alone take 3,732 um2.
     - high
     - The outline follows from the placed area at 53%: 300.0 x 159.6 um for a stage core. The
       top-hat core stays 220.1 x 120.7 um, since the 53% outline did not route.
     - utilisation check, to 53% within half a row of core, on the placed stage in CI and on
       every final database in the own checks (flow/check_floorplan.tcl)
     - stage: 53.04% placed (passing), routed not yet measured on this outline (56.0% on the
       158.2 um outline); top-hat: 48.7% placed, open (a 110.7 um core overflowed global route)
   * - R12
     - Stage 1 to stage 2 at FF. OCV on about 340 ps of non-common clock and the sender's 30 ps
       port-register offset leave 34 ps of hold uncovered.
     - medium
     - Link hold budget of 102 ps less clock-to-Q, split between the sender's and the receiver's
       ``-min`` delays.
     - flat timing at FF across every link
     - open: partition SDCs carry the split (-30 ps and -52 ps); flat timing needs the routed
       levels
   * - R13
     - One top tap for return stations spread from x = 193 to 1,297 um is at least 552 um from one
       of them, and top insertion reaches 660 ps.
     - medium
     - The top's registers sit in one cluster beside the clock root, and the return path crosses
       the die in two repeated M6 hops.
     - tap report, flat insertion and skew at SS and FF
     - open: the cluster is placed beside the clock root; the H-tree is not built yet

Second review round
-------------------

Every case below held for the plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - All stages at h = 1, then stage 0 committed to h = 31. At the switch stage 0's output jumps
       30 rows back, and those rows of the finished stripe leave again as real rows.
     - high
     - From the switch until the mark leaves a stage, every output beat is a pad beat.
     - commit run, with exactly this commit during back-to-back stripes
     - passing
   * - S2
     - Four stages at h = 31 with the top-hat output. The commit is refused, no mark is sent, and
       the four stages stay frozen until a reset.
     - high
     - A refused commit sends a CANCEL mark, and every partition acknowledges without copying.
     - commit run, which commits this set and then a smaller one that fits
     - passing
   * - S3
     - A ring reset after two stages have switched leaves half an opening, and a core reset during
       the drain leaves the request unanswered and the staged registers frozen.
     - high
     - Holding registers in the ``clk`` domain taken during the guard, CANCEL_CHECK after a core
       reset, and a SWITCH mark only while node 0's request stands.
     - resets run, with each reset and both in several commit phases
     - passing
   * - S4
     - With about 580 ps of insertion a stream output is valid after the 463 ps that a 400 ps
       output delay leaves, unless an external latency is assumed that nobody guarantees.
     - high
     - Ports timed from the ``clk`` pin. Total insertion planned near 450 ps with the stream
       registers at the early end of the skew window.
     - flat timing of the stream ports after CTS at SS with no external latency
     - open: needs the built clock tree
   * - S5
     - Stage 0 unfreezes while the mark is still on its way, takes h = 31, and node 0's copy keeps
       h = 3. The next lag check passes at 100 rows, and the input stalls for good.
     - high
     - Node 0 alone decides acceptance and refuses configuration writes and commits until its
       commit has closed.
     - commit run, with a write refused while pending and a commit that must use the size that runs
     - passing
   * - S6
     - At h = 31 a backward scan started (h + 1) / 2 rows before the first pop pushes words 481 to
       495 before they are popped, and one output row repeats the next.
     - high
     - The scan starts exactly 32 h steps before the first pop, so push m follows pop m.
     - the extrema slot assertion of R7 in every bench run, at h = 31 on images that are not
       vertically smooth, and the bank schedule checker
     - passing

Found while writing the specification
-------------------------------------

These cases came up while the specification was written and were fixed there before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - D1
     - Row pass with the right term taken at min(x + r, 255). Erosion with w = 13 at x = 255 has
       the window 249 to 255, but g[255] covers 247 to 255. The same holds for w = 29, 33, 37, 39,
       43, 45, 53 and 55.
     - high
     - Column 256 counts as a segment edge with neutral pixels beyond it. A column past 255 takes
       g at 255 only when the block of 255 reaches it.
     - chord_sweep run, with all nine of these widths and pixels near column 255
     - passing
   * - D2
     - A ring reset while the commit frame travels. The stages that the frame has reached already
       hold a copy and wait for a mark, and the others never see the commit. A SWITCH mark would
       switch only the first ones and leave the engine half switched.
     - high
     - The top-hat partition sends a CANCEL mark and sets COMMIT_CANCELLED when its request falls
       before the launch. After the launch every stage finishes with its holding copy.
     - resets run, ring reset with the commit frame on the ring and near the mark launch
     - passing
   * - D3
     - A core reset in the same window. A stage that gets the commit frame after the release waits
       for a mark that never comes, so its staged registers stay frozen.
     - high
     - After a core reset with its request still high, the top-hat partition sets
       COMMIT_CANCELLED, runs the guard and the drain again and sends a CANCEL mark.
     - resets run, core reset with the commit frame on the ring and during the drain
     - passing
