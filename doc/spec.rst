.. |F_STAGE| replace:: 44
.. |STAGE_CELLS| replace:: 62,361
.. |TOPHAT_CELLS| replace:: 10,823
.. |TOP_CELLS| replace:: 378

Taaffeite-MORPH specification
=============================

Taaffeite-MORPH is a grayscale morphology engine for image stripes 256 pixels wide with 8-bit
luma. A stripe enters on an AXI4-Stream slave at 4 pixels a beat, passes four identical stage
partitions in cascade, and comes back to the top-hat partition, which forms the result and sends
it out on an AXI4-Stream master. Each stage applies one erosion, dilation or bypass with a flat
structuring element made of up to ``CHORDS`` centred rectangles. An opening or a closing takes
two stages.

Every stage steps once for each beat that it takes and emits one beat for it, so the engine
sustains 4 pixels per cycle, one stripe row per 64 cycles, at 1.125 GHz. We implement it
hierarchically in ASAP7 with two hardened partition types and a thin top.

=================  ======================  =========================================  ================================  ================
level              instances               contents                                   macros                            cells
=================  ======================  =========================================  ================================  ================
``morph_stage``    ``u_stage0..u_stage3``  ring node, column pass, row pass, merge    4 + 2 x CHORDS fakeram_256x128,   |STAGE_CELLS|
                                                                                      CHORDS fakeregfile_32x46
``morph_tophat``   ``u_tophat``            stream slave, pad unit, original delay,    8 fakeram_256x128                 |TOPHAT_CELLS|
                                           top-hat, threshold, stream master, node 0
``morph_top``      top                     return stations, ring entry and exit,      5 partitions                      |TOP_CELLS| own
                                           reset synchronisers, H-tree
=================  ======================  =========================================  ================================  ================

``CHORDS`` is 3. The architecture planned 4 and accepts 3 to 6, with the final value set by the
first synthesis. That counted about 58,000 cells a stage at 4 chords and 45,000 at 3, so the
engine comes to about 242,000 cells at 4 chords and 190,000 at 3, and 3 is nearest the planned
124,000. A stage then holds 10 fakeram_256x128 (4 input banks and 2 extrema banks a chord) and 3
fakeregfile_32x46, and the engine 4 x 13 + 8 = 60 SRAM macros.

RTL freeze: the synthesised RTL is frozen at commit de56ca0, its last change. Line and branch
coverage stand at 99.8% in CI, and the misses that the routed levels still show in sign-off come
from their clock trees, routing and power grids, not from the RTL. A later RTL change must name
the report that calls for it. One has since: at commit 0580224 the RTL checks (assertions) arm
only after six cycles of reset in a row, because the top's final netlist failed gate-level
simulation from one random start, where the reset synchronisers' random contents reached the
partitions as a short reset pulse and the checks armed on it
(``runs/2026-12-27-top-repair-and-port-clocks.rst``). The arming registers drive only the
assertions, which synthesis removes, so no netlist changed.

The RTL implements 3 and 4 chords and is built with 3. The bank schedule below also gives the
tables for 5 chords, which fit the banks, so the schedule covers 3 to 5. Six chords would need
more than 16 accesses a frame in 4 banks, which no schedule can give.

Function
--------

A stripe is H rows of 256 columns. A beat carries 4 pixels of one row, ``tdata[7:0]`` the
leftmost. Beat b of a row holds columns 4b to 4b+3, and a row is exactly 64 beats.

Chord c is a centred rectangle of width w = 2 rx + 1 (rx 0 to 31) and height h = 2 ry + 1
(ry 0 to 15). The structuring element of a stage is the union of its enabled chords. With 3 chords
a disk of radius 15 is taken as 31 x 13, 23 x 23 and 13 x 31 (w x h).

* Erosion: out[y][x] = min over enabled c of min { in[y+dy][x+dx] : abs(dx) <= rx_c, abs(dy) <= ry_c }.
* Dilation: the same with max.
* Bypass: out = in.

Pixels outside the stripe (rows below 0 or at H and above, columns below 0 or above 255) take the
neutral value of the operation, 255 for erosion and 0 for dilation, so they never change the
result. With no chord enabled, erosion gives 255 and dilation gives 0 everywhere. Stage k takes
the output image of stage k-1. Stripes never interact, because at least 16 pad rows separate them
and ry is at most 15.

The top-hat partition combines the original pixel o and the stage 3 result r for every real pixel.

====  ==============  ==========================
mode  name            output
====  ==============  ==========================
0     result          r
1     white top-hat   o - r, saturating at 0
2     black top-hat   r - o, saturating at 0
3     result          r
====  ==============  ==========================

The mask bit of a pixel is 1 when the output is above THRESHOLD. ``m_axis_tuser[1+i]`` is the
mask of pixel i of the beat (``tdata[8i+7:8i]``), and ``m_axis_tuser[0]`` is 1 on the first
output beat of every stripe. The output has exactly the rows and beats of the accepted input, and
``m_axis_tlast`` is set on beat 63 of every row.

Stream format
-------------

A stripe starts with ``s_axis_tuser[0]`` on its first beat, a row ends with ``tlast`` on beat 63,
and a stripe ends after HEIGHT rows (1 to 65,535) or, with HEIGHT = 0, where the next stripe
starts. The stream slave in the top-hat partition enforces this format, so malformed input never
shifts the framing of a later row or stripe.

A fill beat is a pad beat inside a real row. Its pixels are replaced by the neutral value at the
input of every stage, so the real pixels of that row are computed as if the filled columns lay
outside the stripe. Its output beat has ``tdata`` = 0 and mask 0, and the original delay holds 0
for it.

Every case below sets its sticky bit in the top-hat STATUS register (see the interface
specification, section Ring registers).

=====================================  =================================================================  ==============
input                                  what the slave does and what comes out                             sticky bit
=====================================  =================================================================  ==============
first beat of a stripe has tuser = 0   the stripe starts there anyway, output is normal                   MISSING_TUSER
``tlast`` on beat k < 63               63 - k fill beats end the row, the output row has 64 beats with    EARLY_TLAST
                                       beats k+1 to 63 at 0 and mask 0
no ``tlast`` on beat 63                the row ends at beat 63, later beats are taken and dropped up to   LATE_TLAST
                                       and including the next beat with ``tlast``, output is 64 beats
tuser = 1 on a beat being dropped      dropping ends, the beat is handled as an early tuser               LATE_TLAST
tuser = 1 while a stripe is open       the open row is filled if it holds 1 to 63 beats, the stripe       EARLY_TUSER
                                       ends, pad rows follow and the beat starts the next stripe after
                                       16 pad rows (it waits in the input buffer)
tuser = 1 at a row boundary with       normal end of a stripe, no error                                   none
HEIGHT = 0
FLUSH written while a stripe is open   the open row is filled, the stripe ends, pad rows follow           FLUSHED
FLUSH with no open stripe              nothing                                                            none
=====================================  =================================================================  ==============

An early tuser counts as an error when the open row is partial, or when HEIGHT is not 0 and the
stripe has fewer than HEIGHT rows. A beat that carries both ``tuser`` and ``tlast`` first ends the
open stripe as above and then is the first beat of a one-beat row of the new stripe. FLUSH is meant
for a DMA that sends a short last stripe and then waits for its result.

LATE_TLAST is set by beat 63 without ``tlast`` even when nothing is dropped after it, for example
when the next beat carries tuser or no further beat comes. FLUSH does not end the dropping, so
after a FLUSH the input is still dropped up to the next beat with ``tlast`` or tuser.

Pad unit and drain
------------------

The pad unit sends rows to stage 0. Before a stripe, between stripes and after the last one it
sends at least 16 pad rows, in which every beat has ``pad`` = 1 and data 0. A stripe may start
only at a row boundary, only when a beat is offered, after at least 16 pad rows since the previous
stripe ended or since the last mark row, and only while no commit holds stripes back (see Commit).
The mark row itself is not counted, so 16 whole pad rows follow it. Inside a stripe, with no beat
offered, the pad unit sends nothing and the chain waits.

Outside a stripe, with no beat offered at a row boundary, the pad unit goes on sending pad rows
while the chain holds real beats, so every stripe drains. It then stops and the chain holds still.
From the launch of a mark until the mark has returned it sends pad rows whenever no stripe is
open. A stripe that starts before the mark returns moves the mark only with its own beats, so
pending stays 1 while that stripe waits for input.

The stream slave holds up to two beats in its input buffer. A beat that must wait stays there,
and ``s_axis_tready`` falls only when the buffer is full. After a core reset the pad unit starts
with 16 pad rows as after a stripe, and the buffer takes the first beats meanwhile, so the first
transfer can still happen at E6 (see Clocks and resets).

The original delay is a FIFO of 8 fakeram_256x128 banks, 8,192 beats or 128 rows. In modes 1 and 2
every beat of a real row is written when it is accepted (fill beats as 0) and read when the beat at
the same position returns on ``ret_*``. A returned row whose beat 0 has ``pad`` = 1 is a pad row
and is dropped whole. Every other row is real, and each of its beats pops the FIFO and leaves on
``m_axis_*``.

In modes 0 and 3 no original is stored. A separate count of real beats in flight (taken and not yet
returned) runs in every mode, and the drain and the commit use it to tell that the chain holds no
stripe. In modes 1 and 2 the count stops the input at 8,192 beats, when the FIFO is full. In modes
0 and 3 its limit lies above what the chain can hold, so there it never holds the input back (see
Lag check).

The output stage takes the mode and the threshold with each beat as it leaves the return buffer,
so a commit that switches them cannot change a beat that is still waiting for ``m_axis_tready``.

Links
-----

A link between partitions carries ``data[31:0]``, ``last``, ``pad``, ``mark`` and ``valid``
forward and ``credit`` back, one pulse for each freed receiver entry. Both ends are flops with no
logic between them, and a neighbour link takes one cycle. The receiver registers the link, then
holds the beats in a buffer of 16 entries, and returns a credit from a flop. The sender registers
the returned credit before its counter, which resets to the depth of its receiver (16).

The credit loop of a stage link is about 11 cycles, so 16 entries keep a stage stepping every
cycle, with a 2-cycle link too. Eight entries would hold the chain to 88 cycles a row. The top-hat
``ret_*`` receiver has the same input register and 16 entries, followed by a head register.

Every row on a link is 64 beats with ``last`` on beat 63. ``mark`` is set only on beat 0 of a pad
row, and ``data[0]`` of a mark beat is 1 for CANCEL and 0 for SWITCH.

The return path from stage 3 to the top-hat partition passes two register stations in the top and
takes 3 cycles each way, including the receiver's input register.

Stage
-----

Step and lag
~~~~~~~~~~~~

A stage steps when its input buffer holds a beat and it has a credit for its output. The step is
a register, loaded from the buffer and credit state of the next cycle, because it enables nearly
every flop of the stage. All its state advances only on a step. The lag of a stage is the number of
steps between taking a beat and emitting the beat of the same position.

    lag = 64 R + F_STAGE, with R = h_max + 1

h_max is the largest h over the enabled chords, and 1 in bypass or with no chord enabled. The
fixed part F_STAGE does not depend on the configuration and is made up as follows.

=============================  ====================
part                           fixed steps
=============================  ====================
column pass (after 64 R)       F_COLUMN = 6
row pass                       F_ROW = 37
merge register                 1
stage, into the sender         F_STAGE = |F_STAGE|
=============================  ====================

Because every lag is whole rows plus one constant, a configuration change never moves the beat
index of the output. ``pad``, ``last`` and ``mark`` are delayed with the data. After a core reset
the stage sends nothing for its first |F_STAGE| steps, so its output starts at beat 0 of a row.

At the stage input the pixels of every pad beat are replaced by the neutral value of the active
operation.

Input buffer
~~~~~~~~~~~~

Four fakeram_256x128 banks hold 64 rows. A word is 16 pixels (4 beats), so a row is 16 words. Word
i of row y is stored in bank i mod 4 at address (y mod 64) x 4 + i / 4. The row count starts at 0
after a core reset and at the mark row after a switch.

The column pass computes minima only. For dilation the pixels are complemented as they are written,
and the column results are complemented back as they leave, so inside the column pass the neutral
value is always 255 and a forced neutral word is all ones.

Flops next to the banks hold four fields for each of the 64 rows: pad row, fill start, mark and
cancel. The fill start is the beat index of the first pad beat after beat 0 of a real row (0 when
the row has none), because fill beats always run from an early ``tlast`` to the end of the row. A
row flagged pad is read as 255 whatever was written, so a pad row written under one operation is
neutral under the next. A switch flags every row pad.

Every read is captured in the cycle after its access, through the bank-select mux, whether or not
the stage steps in that cycle, because fakeram drives X on its output in a cycle without
``ce_in``. A bank is enabled only in a step cycle.

Bank schedule
~~~~~~~~~~~~~

All bank traffic follows a fixed schedule in frames of 4 steps, so no access ever waits. A frame
has phases 0 to 3, one step each. A single-port bank serves one access a step, so at most 4 a
frame, and the limit holds for every bank, not for the group.

Every frame holds these accesses to the input banks:

* W, the row write of the word completed in the previous frame, always in phase 0.
* Fc, the forward read of chord c (one word).
* Ec and Oc, the two backward reads of chord c, one even and one odd word of a row.

That is 1 + 3 x CHORDS accesses in 16 slots, 10 at 3 chords, 13 at 4 and all 16 at 5. We label a
frame by u, the index of the word that W writes, so W uses bank u mod 4.

Each chord keeps its own word count, which runs at u + 4 - c (mod 16). In the frame where that
count is i, chord c reads word i of its forward row and pops word i of its extrema, and its
backward scan is in local frame j = i mod 8, which selects the word pair that it reads. Chord c is
thus c words behind chord 0. Its column result is delayed by 3 - c frames, so every chord leaves
the column pass aligned with chord 3, with 3 chords as with 4.

Every chord keeps to one input-bank access a phase. Its forward word and its second backward word
pass one 4-to-1 bank mux into one capture register. Its first backward word always comes from the
same bank pair, {0, 2} or {1, 3}, and passes a 2-to-1 mux into a second register.

**CHORDS = 3 and 4.** The backward scan reads words 2j and 2j+1 in local frame j, and the frame
is the same for every u. The table below gives the access in each bank, cycle by cycle, for the
four values of u mod 4. Chords 0 and 1 read the even word in phase 2 and the odd word in phase 3,
and chords 2 and 3 the other way round. Chords of even and odd c are in opposite j parity, so
every bank gets exactly two backward reads a frame, and the stagger puts the forward reads in four
different banks. With 3 chords the entries of chord 3 are idle. The checker also confirms that
the table holds for every other choice of the word offsets.

=====  =====  ======  ======  ======  ======
u      phase  bank 0  bank 1  bank 2  bank 3
=====  =====  ======  ======  ======  ======
0      0      W       .       .       .
\      1      F0      F3      F2      F1
\      2      E0      O2      E1      O3
\      3      E2      O0      E3      O1
1      0      .       W       .       .
\      1      F1      F0      F3      F2
\      2      E1      O3      E0      O2
\      3      E3      O1      E2      O0
2      0      .       .       W       .
\      1      F2      F1      F0      F3
\      2      E0      O2      E1      O3
\      3      E2      O0      E3      O1
3      0      .       .       .       W
\      1      F3      F2      F1      F0
\      2      E1      O3      E0      O2
\      3      E3      O1      E2      O0
=====  =====  ======  ======  ======  ======

**CHORDS = 5.** Five chords fill all 16 slots, and the natural word order cannot do it. With pairs
(2j, 2j+1) the backward reads go to banks {0, 1} or {2, 3}, so the write and forward reads would
have to fill a pattern that alternates between frames, while their banks only rotate by one bank a
frame. We therefore read the pairs of a row in this order, one even and one odd word a frame.
This table keeps the offsets of the first plan, in which chord c reads forward the word u - c - 1
and pops the word u - c - 3, with j = (u - c - 3) mod 8.

=============  =====  =====  =====  =====  =====  ======  ======  ======
local frame j  0      1      2      3      4      5       6       7
=============  =====  =====  =====  =====  =====  ======  ======  ======
words          0, 1   2, 5   6, 3   4, 7   8, 9   10, 13  14, 11  12, 15
=============  =====  =====  =====  =====  =====  ======  ======  ======

No word is read more than 8 frames after its place in natural order, the same bound as 2j, 2j+1,
so the extrema window below is unchanged. The phases of chords 2 and 3 change with the parity of u.
This table is checked but not implemented, and the RTL accepts only ``CHORDS`` = 3 or 4.

=====  =====  ======  ======  ======  ======
u      phase  bank 0  bank 1  bank 2  bank 3
=====  =====  ======  ======  ======  ======
0      0      W       O4      E0      O2
\      1      F3      F2      F1      F0
\      2      E1      O0      E3      F4
\      3      E2      O1      E4      O3
1      0      E3      W       E0      O4
\      1      F0      F3      F2      F1
\      2      F4      O2      E1      O0
\      3      E2      O1      E4      O3
2      0      E0      O2      W       O4
\      1      F1      F0      F3      F2
\      2      E3      F4      E1      O0
\      3      E4      O3      E2      O1
3      0      E0      O4      E3      W
\      1      F2      F1      F0      F3
\      2      E1      O0      F4      O2
\      3      E4      O3      E2      O1
=====  =====  ======  ======  ======  ======

``model/bank_schedule.py`` holds the tables as data for 3, 4 and 5 chords, with the RTL's word
offsets and extrema phases for 3 and 4. It derives the bank of every access from the addressing
above for all 16 values of u, and fails on a bank with two accesses in a step, more than 4 in a
frame, a chord with two accesses in a step, a missing or extra access, a backward pair that is not
one even and one odd word, an extrema bank conflict, a slot written before it is popped, and a row
read before it is written. It prints the tables and exits with 1 on any error. An RTL assertion
checks in every bench run that no bank gets two requests in a cycle.

Extrema banks
~~~~~~~~~~~~~

Each chord has two fakeram_256x128 extrema banks that hold the backward column extrema of one
block. Slot s (0 to 16h - 1) is in bank s mod 2 at address s / 2, so the bank is the parity of
the word. The slot of row k of a block and word i is k x 16 + i in even blocks and
(h - 1 - k) x 16 + i in odd blocks. With this alternation push m of a block lands in the slot that
pop m of the previous block freed.

In every frame each extrema bank of a chord has at most one push (phase 1), one pop (phase 2) and
one read-back of the same word one row lower, which carries the running backward extremum
(phase 3). A pair read from the input banks in frame f is combined with its read-back of frame f
and pushed in phase 1 of frame f + 1. Because every pair is one even and one odd word, the two
read-backs and the two pushes of a frame go to different banks. An RTL assertion checks in every
bench run that no slot is pushed again before it has been popped.

Column pass
~~~~~~~~~~~

Each chord runs van Herk/Gil-Werman down the stripe with blocks of h rows, aligned so that a block
starts at the row where the last switch mark entered (or at row 0 after a core reset). With
a = ry, output row y needs g[y + a], the forward running extremum from the start of its block, and
hb[y - a], the backward extremum to the end of its block. The column result is min (max for
dilation) of the two.

g is held in flops, 16 words (2,048 bits) a chord, and updated one word a frame from the forward
read of row y + a. The 16 words form 4 groups by word index mod 4, and each group is a 4-word
shift register behind its own clock gate, written once every 4 frames. The tail of a group then
holds the same word of the previous row, which is the one the update needs, so no 16-to-1 select
is built. hb is popped from the extrema banks in forward order, one word a frame.

The backward scan of a block reads its rows from the last to the first at 2 words a frame and
pushes the running extremum. For the block that starts at row s, the first read is in the frame
of word 8 of the chord's row s + R - 1, and the first pop in the frame of word 0 of row s + R + a.
That is exactly 32 h steps (8 h frames) between them, so the scan of one block lasts as long as
half the block's rows take to arrive, and it ends as the block's pops begin.

*Push after pop.* Take the first pop of a block at step 0. Pop m of the previous block, row k and
word i (m = 16 k + i), is in phase 2 of frame m - 16 h. The slot it frees takes the word i of the
k-th row that the new scan reads, which is read in frame 8 k + i / 2 - 8 h and pushed in phase 1
of the next frame. Then

    push m - pop m = 32 h - 2 m + 3 - 2 (i mod 2) >= 3 for m <= 16 h - 1,

so push m follows pop m by at least 3 steps, and the checker finds the same for every odd h from
1 to 31. Every pop of the new block comes at least 29 steps after its push. Starting the scan
(h + 1) / 2 rows before the first pop instead would put push m ahead of pop m for the last 15
words of every block.

*Row availability.* Input row r word i is written in phase 0 of frame 16 r + i + 1. In the chord's
own count, row L word i falls in frame 16 L + i + c - 3, and output row y is popped in row y + R.
The scan of block n therefore starts in frame 16 (nh + R - 1) + c + 5, while the block's last row,
nh + h - 1, is complete in frame 16 (nh + h). With R = h_max + 1, at least h + 1, the scan starts
c + 5 frames or more after that, and the checker finds every word written at least 12 frames
before the scan reads it. One row less would read the last words of a row 4 frames before they are
written. The forward read of row y + a always finds a complete row, because a < R.

At a switch every row of the input buffer is flagged pad and the block schedules restart with the
mark row as row 0. The accesses of the step after the switch are dropped. The lag is whole rows
for every configuration, so rows never need to be held longer than R.

Row pass
~~~~~~~~

Each chord runs the same scan along the row on its column result v, with blocks of w = 2 r + 1
pixels (r = rx) aligned at column 0. The forward extremum g restarts at every block start. A
32x46 register file reverses the stream in 64-pixel segments (16 beats, two segments held, one
4-pixel write and one read a cycle), and the backward scan Hb runs on the reversed segment,
restarting at every block end and segment end. A 64-pixel register stack, written in alternating
direction, returns Hb to forward order.

A block that crosses a segment edge (64, 128, 192) has a second forward extremum F2 that restarts
at the segment start. Column 256 counts as a segment edge as well, and the columns from 256 up are
neutral pixels, so nothing is clipped.

    out[x] = min(Hb[x - r], T[x + r])

* Hb[i] = min v[i .. min(block end, segment end)], and neutral for i < 0.
* T[x + r] = F2[x + r] when the block of x - r crosses an edge after x - r, else g[x + r].

The right term must not be taken at min(x + r, 255). That would stretch the window back to the
start of the last block, which is wrong for w = 13, 29, 33, 37, 39, 43, 45, 53 and 55. For
example, erosion with w = 13 at x = 255 has the window 249 to 255, but g[255] covers 247 to 255.

The RTL builds the right edge as follows. A column x + r past 255 takes g at column 255 when the
block of column 255 reaches x + r, and the neutral value otherwise. That is the rule above, because
the block of 255 reaches x + r only when x - r starts that block, and g[255] then covers exactly
x - r to 255. F2 is never needed past 255, since r <= 31 puts x - r right of 192 for every window
that reaches 256. A column whose window starts left of column 0 takes T alone.

Hb[i] is ready 128 pixels after v[i] (64 to fill the segment, 64 to reverse it), and T[x + r]
at x + r. The forward term therefore waits 128 - 2 r pixels, in a 32-beat history read 28 - r/2
steps back (an odd r takes two lanes of the next beat). The chord result, ready at x + 128 - r, is
delayed by another r pixels through an 8-beat history, so that every chord leaves with the same
lag. The lag of the row pass, F_ROW, is therefore the same for every r.

Merge and output
~~~~~~~~~~~~~~~~

The merge takes min for erosion or max for dilation over the enabled chords, and its result is
registered. With no chord enabled it outputs the neutral value. Bypass runs as chord 0 alone at
1 x 1, so it has the lag of h_max = 1. A pad beat leaves with data 0, apart from ``data[0]`` of
a mark beat, and every receiver replaces or drops its pixels.

From a SWITCH until the mark itself leaves the stage, every output beat has ``pad`` = 1 and
``mark`` = 0, with ``last`` on beat 63 as usual. The chain was drained before the mark, so no real
data is lost, and the jump of the output position at the switch never re-emits rows of the
previous stripe.

Configuration ring
------------------

The ring runs on ``ring_clk`` at 250 MHz, asynchronous to ``clk``. A frame is one ring cycle with
``valid`` = 1. The ring passes the top entry register, node 0 (top-hat), nodes 1 to 4 (stages 0 to
3) and the top exit register, one ring cycle each, so a frame taken at ``ring_in`` leaves on
``ring_out`` 7 ring cycles later. There is no flow control. Each node acts on a write or a read
addressed to it, answers reads in place and forwards every frame. The frame format, the addressing
and the registers are given in the interface specification, sections Ring frames and Ring
registers.

Commit
~~~~~~

A commit is one event for the whole engine. The staged registers in the ring domain take every
write. A commit copies them into the active registers in the ``clk`` domain of every partition at
one point of the pixel stream, the switch mark. Node 0 sees every write first and alone decides
whether a set is accepted. It keeps a shadow of the fields that set each stage's lag (operation,
chord enable and ry, for the same 3 chords that the stages have), computes the lag check of the
staged set in the ring domain, and keeps its one-bit result in a flop.

A commit applies to every stripe whose first beat is taken after it, and the stripe that is open
when it arrives finishes under the set that it started with. A first beat that meets the commit
within the synchroniser delay is order free, as listed in the interface specification.

1. **Acceptance.** Node 0 takes a commit frame when it is not pending, raises its request and
   forwards the frame with done = 1. When pending, it drops the frame and sets REFUSED.
2. **Refusal while pending.** While pending, node 0 drops every write except one to its own FLUSH
   register, and sets REFUSED. A dropped frame does not leave on ``ring_out``. FLUSH executes, so
   a waiting DMA can still end its stripe and let the commit drain. Reads pass.
3. **Stage request.** A stage raises its request on a commit frame when it is not pending (it sees
   only accepted ones). While its request or its synchronised acknowledge is high, its staged
   registers are frozen, and a write to them is refused with WRITE_REFUSED and forwarded with
   done = 0.
4. **Holding.** The ``clk`` side of each partition sees the request through its own synchroniser,
   copies the frozen staged registers into ``clk``-domain holding registers in one cycle (HOLD),
   and waits for the mark (WAIT_MARK). The copy is a qualified crossing, because the staged
   registers cannot change from the commit frame until the acknowledge.
5. **Drain.** The top-hat ``clk`` side copies its own staged registers and the lag-check bit, then
   stops taking stripes and waits until the open stripe has ended, no real beat is in flight and
   at least 64 ``clk`` cycles have passed since its HOLD. That guard lets the commit frame reach
   node 4 (4 ring cycles, 18 ``clk`` cycles) and its synchroniser (3 ``clk`` cycles) with more
   than 40 cycles to spare.
6. **Check and mark.** With the holding mode at 1 or 2 the top-hat partition applies the lag check
   (below). It then sends the mark on beat 0 of the next pad row. The mark is SWITCH when the
   check passes, no cancel is due and its own synchronised request is still high. The top-hat
   partition then copies its holding registers into its active registers as the mark leaves.
   Otherwise the mark is CANCEL, with LAG_REFUSED set if the check failed.
7. **Switch.** Each stage applies the mark as it takes the mark beat. A SWITCH copies holding to
   active, and a CANCEL discards the holding copy. The stage then raises its acknowledge (ACK).
   Stripes may start again once 16 pad rows have followed the mark row.
8. **Return.** When the mark comes back on ``ret_*`` the top-hat partition raises its acknowledge.
9. **Close.** Each ring side drops its request when it sees the acknowledge, and each ``clk`` side
   drops the acknowledge and returns to IDLE when it sees the request low.

Node 0 is pending while its request, its synchronised acknowledge or its synchronised ``clk``-side
busy flag (FSM not IDLE) is high. A stage's pending bit is the same for its own partition. A stage
always finishes its handshake at least 2 rows (its smallest lag) before the mark returns to the
top-hat partition, so a stage is never frozen when node 0 is not pending, and WRITE_REFUSED only
guards against a fault.

A ring reset clears every request. A ``clk`` side already in HOLD or later finishes with the mark
that comes. When the top-hat partition sees its request fall after its HOLD and before the launch,
including the launch cycle, it sends a CANCEL mark and sets COMMIT_CANCELLED. A stage that had
missed the commit frame then simply lets the mark pass. After the launch every stage finishes with
its holding copy, so the engine is never half switched. A SWITCH is only sent when the request is
still high, and then no ring reset has happened since the commit frame, and the guard has given
every stage its holding copy.

A core reset puts every ``clk`` side into CANCEL_CHECK and loads the default active registers.
Staged registers are untouched. A ``clk`` side whose request is low goes to IDLE. A stage whose
request is still high acknowledges at once without copying. The top-hat partition, if its request
is still high, sets COMMIT_CANCELLED, runs the guard and the drain again, sends a CANCEL mark and
acknowledges when the mark returns. A stage that receives the commit frame only after the reset has
ended thus still gets a mark to acknowledge. Stripes are held back from the reset until 16 pad rows
have followed that mark, as for any commit.

FLUSH crosses into the ``clk`` domain by its own four-phase request and acknowledge, so a ring
reset cannot produce a false flush. A second FLUSH before the first has crossed is absorbed by it.

Lag check
~~~~~~~~~

A set whose chain lag exceeds the original delay would fill the FIFO before the first result
returns, and the input would stall for good. The top-hat partition accepts a set with mode 1 or 2
only if

    sum over the 4 stages of (h_max + 2) <= 128 rows (8,192 beats).

The first real beat of a stripe returns only after stage 0 has taken the sum of the four stage
lags in further beats, and all of them may be real beats held in the FIFO. The check gives each
stage one row more than its 64 (h_max + 1), and that row covers |F_STAGE| with the stage's
16-entry receiver and 2 link registers (44 + 16 + 2 = 62 <= 64 beats). The receivers, links,
stations and the top-hat return buffer hold beats only in transit and drain whenever the input
stalls, so only the stage lags must fit, and they come to at most 64 x 124 + 4 x 44 = 8,112 beats,
80 below the FIFO depth. For example h = 31 in all four stages gives 132 rows and is refused, and
31, 31, 31 and 25 give 126 rows and pass.

Mode 0 and mode 3 never fail the check. There the count of beats in flight stops the input only at
16,382 beats, while the four stages hold at most 4 x (64 x 32 + 44) = 8,368 beats and the transit
buffers about 100 more. A set that the check would refuse in mode 1 or 2 therefore runs in mode 0
without a stall.

Clocks and resets
-----------------

=============  ==============  ===========================  ================================
clock          pin             period                       domain
=============  ==============  ===========================  ================================
``clk``        south, mid-die  888 ps (func), 5 ns (shift)  pixel pipeline, active registers
``ring_clk``   west edge       4 ns (func), 5 ns (shift)    ring nodes, staged registers
=============  ==============  ===========================  ================================

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and ``test_mode`` are 1 and
both clocks shift at 200 MHz. Every flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous one.

``rst_n`` and ``ring_rst_n`` are asynchronous at the top pins. Each passes a 2-flop synchroniser
on its own clock and a distribution register in the top's cluster. A second distribution register
stands at the reset input of every receiver (each partition, each return station and the top's
ring entry and exit), so every flop of the domain leaves reset in the same cycle. The wire from the
cluster and the fan-out inside a receiver get a cycle each. Synchroniser flops are not reset. While a reset is active inside, ``s_axis_tready``, ``m_axis_tvalid`` and
``ring_out_valid`` are 0.

*Release.* Let the reset pin rise just after a clock edge, and let E1 be the first rising edge of
its own clock at which the pin is sampled high. The four register stages make the internal reset
high from E4, and the logic leaves reset at E5.

* Core: ``s_axis_tready`` is 0 at every edge up to E5, and the first transfer can happen at E6
  (N_core = 6).
* Ring: a frame sampled at ``ring_in`` at E5 or later is taken, and one sampled at E4 or earlier is
  dropped with ``ring_out_valid`` at 0 (N_ring = 5).

*Assertion.* Let E1 now be the first edge at which the falling pin is sampled low. The internal
reset reaches the partitions after E4, their flops are cleared at E5, and the outputs above are 0
from E5 on. ``s_axis_tready`` is a plain flop, so that no reset gating sits on the 400 ps input
path, and it stays as it was until E5. A beat handshaken between the fall of the pin and E5 (about
4 cycles) is taken and then lost with the rest of the pipeline. Frames on the ring in that window
are lost in the same way.

*Minimum length.* Each reset must be held for at least 8 cycles of its own clock, and the two may
overlap in any way. The pulse passes the four register stages with its width unchanged, less up
to one cycle for sampling an asynchronous pin, so every flop of the domain sees at least 7 reset
edges. Every flop is cleared by one edge, and the 2-flop synchronisers of that domain, which are
not reset, show current values of the other domain after 2 edges, so 7 edges cover both with
margin.

In a four-state simulation the synchronisers and the ring side's request start unknown. There
both resets must be asserted together for at least 8 cycles of ``ring_clk`` before either is
released, so that the ring reset has passed its four register stages and cleared the request
before the ``clk`` side leaves reset. Otherwise the ``clk`` side's commit state takes the unknown
request and stays unknown in a gate-level simulation. In silicon the same early release can let
a request left over from power-up set COMMIT_CANCELLED, which a later core reset clears.

A core reset alone clears the pixel pipeline, the links, the return stations, the original delay
and the ``clk``-domain sticky bits, cancels a commit in progress and loads the default active
registers. The ring keeps working and the staged registers and shadows are kept. A stripe in
flight is lost and must be sent again.

A ring reset alone clears the ring nodes, the staged registers, the shadows, the requests and the
ring-domain sticky bits, and drops frames in flight. The pixel pipeline keeps running on its active
registers, and a commit in progress ends as described under Commit.

==================================  ========================  ============================  ===========
register                            after core reset          after ring reset              after both
==================================  ========================  ============================  ===========
stage active CONTROL, CHORD         default (bypass)          kept, or the committed set    default
                                                              if a SWITCH mark has left
stage staged CONTROL, CHORD         kept                      default                       default
top-hat active mode, HEIGHT,        default (0)               kept, or the committed set    default
THRESHOLD                                                     if a SWITCH mark has left
top-hat staged registers, shadows   kept                      default                       default
STATUS bits 2 to 8 (``clk``)        0, then                   kept, and COMMIT_CANCELLED    0
                                    COMMIT_CANCELLED if a     set if the reset cancels a
                                    request was high          commit (see Commit)
STATUS REFUSED, WRITE_REFUSED       kept                      0                             0
==================================  ========================  ============================  ===========

Floorplan
---------

The block is a strip about 8.2 times as long as it is tall, between the CNN accelerator to the north
and the NoC to the south. The partitions follow the data flow from west to east.

.. code-block:: text

   +-------------------------------------------------------------------------------+
   |              +-------------+ +-------------+ +-------------+ +-------------+ |
   |  +---------+ |  u_stage0   | |  u_stage1   | |  u_stage2   | |  u_stage3   | |
   |  |u_tophat | | 302 x 162   | | 302 x 162   | | 302 x 162   | | 302 x 162   | |
   |  |222 x 123| |             | |             | |             | |             | |
   |  +---------+ +-------------+ +-------------+ +-------------+ +-------------+ |
   +-------------------------------------------------------------------------------+
       stream pins                    clk, rst_n, top cluster          not to scale

=====================  ======================  ===============================================
item                   size (um)               place (lower left, um)
=====================  ======================  ===============================================
die                    1,490.646 x 181.63
``u_tophat``           222.210 x 122.85        x = 9.984, y = 9.984
``u_stage0..3``        302.184 x 161.73 each   x = 242.160, 554.304, 866.448, 1,178.592, y = 9.984
channels and margins   9.984                   between partitions, west, south and over the stages
=====================  ======================  ===============================================

Each partition is its core and a margin of 1.08 um that keeps cells off its pins. The north
margin over the stages is 9.92 um and the east margin 9.85 um. Over the top-hat partition the top
has 48.8 um of free height, because the die height follows the stage and the top-hat partition is
shorter. Matching the heights would drop the top-hat partition to about 36% utilisation, so we
leave that area to the top. This margin misses the target of at most 10 um for top channels and
stays open.

*Pin channels.* A fakeram_256x128 is 16.72 x 84 um with its 267 signal pins on the left edge in
M4. Two banks face each other across a shared channel, which must let 534 nets turn south to the
logic strip. The vertical layers give 27.8 tracks/um on M3 (0.036 um pitch) and 20.8 on M5
(0.048 um). M5 straps of 0.12 um in pairs every 2.16 um block 8 of 45 tracks, which leaves 17.1.
With the 25% global-route derate of the kit, 44.9 tracks/um become 33.7, so the channel needs
534 / 33.7 = 15.9 um. We use at least 16 um.

*Widths.* A stage with 4 chords would have 12 banks and 6 channels, 12 x 16.72 + 6 x 16 =
296.6 um, so 300 um. We keep that width at 3 chords, where the 10 banks leave 5 channels of
26.5 um each, because the extra width lowers the height and the channels were the congested part
of the first placements. The top-hat partition has 8 banks and 4 channels,
8 x 16.72 + 4 x 16 = 197.8 um, which gave 200 um and channels of 16.5 um at first. Global routing
of that outline overflowed 3,852 times over the banks, because logic and placement buffers in one
channel were wired to the next channel across the banks, and 1,024 read and 128 write bits of the
delay cross its logic strip. The top-hat partition is now 220.05 um wide with channels of 21.5 um
that the placer keeps nearly empty, and it keeps its first height, so its strip stays 34 um tall.
Its utilisation is 48.7% against the target of 53%. The core that gives 53% (110.70 um tall) leaves
a strip of about 24 um, and global routing of it kept about 5,000 congested edges on the delay's
read buses after 25 rounds, where the 120.69 um core has none.

*Heights from area.* Utilisation is cells plus macros over the core area, 53% in both partitions.
It is judged on the placed netlist before timing repair: the synthesised cells with their scan flops,
taps and tie cells. The core height is a whole number of rows of 0.27 um, so the target holds to
half a row, 0.53 x 0.135 um / core height (0.045 points in a stage, 0.059 in the top-hat
partition). The tree, the repairs and the hold cells come on top of this area after placement, and
the check also reads them on a final database.

=====================================  ==================  ==================
item                                   ``morph_stage``     ``morph_tophat``
=====================================  ==================  ==================
cells at first synthesis               62,361              10,823
standard-cell area, placed (um2)       11,043              1,696
macro area (um2)                       14,351.2            11,235.8
core at 53% (um2)                      47,914              24,400
core width x height (um)               300.024 x 159.57    220.050 x 120.69
utilisation, placed                    53.04%              48.7%
=====================================  ==================  ==================

The top's own logic is 378 cells
(148 flops, 59.4 um2), which stands in the channels and margins.

*Inside a stage.* The 10 banks stand in one row along the north edge, in mirrored pairs with their
pin sides facing a shared channel. The 4 input banks sit in the middle and each chord's two extrema
banks above its logic. The register files stand in the logic strip along the south half. ``up_*``
and ``ring_in_*`` are on the west edge, ``dn_*`` and ``ring_out_*`` on the east edge, ``clk`` and
``ring_clk`` at mid-width of the south edge.

*Inside the top-hat partition.* The 8 banks stand along the north edge in the same pairs. The
stream ports are on its south edge at its west end, above the top stream pins. ``dn_*`` and
``ret_*`` are on its east edge.

*Top pins.* Stream on the south edge below the top-hat partition. ``clk`` and ``rst_n`` at
mid-south (x = 735). Ring entry, ``ring_clk`` and ``ring_rst_n`` on the west edge, ring exit on
the east edge. Scan on the south edge.

*Top cluster.* The return stations, the reset synchronisers and first distribution registers stand in one
cluster in the south margin beside the clock root, so one tap serves them. The ring entry and exit
registers are on ``ring_clk`` at the west and east ends.

*Return path.* Stage 3's ``dn_*`` turns in the east margin and runs west on M6 over the stages,
with repeaters in the channels, to ``u_return_station0`` in the cluster (about 720 um).
``u_return_station1`` follows it in the cluster and drives about 520 um west to the top-hat
partition's ``ret_*``. At about 0.375 ps/um for repeated M6 at SS the hops take 270 ps and 195 ps.
With 90 ps clock-to-Q and about 20 ps setup the longer hop needs 380 ps, under half a cycle.
The path is 3 cycles, against the limit of 8, and the credit returns the same way.

Partitions route M1 to M5 and the top routes up to M7. M8 and M9 carry power.

Clock structure
---------------

The ``clk`` H-tree is a Tcl script at the top. Its trunks run on M6 (horizontal) and M7
(vertical) with three times the minimum width and twice the minimum spacing, and share those
layers with the return bus. The plan gave double width, which the kit's deck forbids (a width may
not be an even multiple of the minimum, rules M6.W.3 and M7.W.3). Its
buffers stand in channels and margins only, because the partitions cover the rest. It has six taps:
the ``clk`` pin of each partition and one for the top cluster, whose small tree is built by CTS to
the internal latency of the top-hat partition, whose inputs the cluster and the stream ports feed.
The return station registers that take stage 3's data hang on a branch of their own at the
stage's internal latency.

From the root at the ``clk`` pin three branches of four buffers each, all in the south margin,
end in a driver for a pair of taps: the top-hat partition and stage 0 in the west, stage 1 and the
cluster in the middle, stages 2 and 3 in the east. Each pair driver feeds a leaf buffer beside
each of its taps, so every root-to-tap path has the same buffers, and a branch nearer the root
runs out past its pair and back so that all have about the same wire. The script trims the early
branches at SS.

==============================  ==========================================================
item                            target
==============================  ==========================================================
tap arrival spread              30 ps at SS and FF
insertion, root to tap          about 220 ps at SS (built: about 300 to 346 ps)
insertion inside a partition    about 230 ps at SS
total insertion                 about 460 ps, 450 ps to the latest register, against 595 ps
skew                            100 ps over all registers of both levels
SRAM clock pins                 about 50 ps (at FF) ahead of the registers that drive them
stream port registers           early end of the skew window, about 350 ps at SS
==============================  ==========================================================

Clocking every SRAM about 50 ps ahead of its input registers meets the 50 ps hold of the fakeram
inputs without chains of hold buffers, and it also shortens the read paths.

The stream ports are timed from the ``clk`` pin with no assumed external latency, since chip
integration has not promised any. An output must then be valid by 888 - 400 - 25 = 463 ps after
the pin edge at SS. With 580 ps of insertion it would miss by more than 117 ps. The plan therefore
shortens total insertion to about 460 ps, with the latest register at 450 ps, and places the
stream output registers at the early end of the 100 ps skew window. They are SLVT scan flops driving a BUFx4 next to the pin.

=========================================  ======
stream output, SS                          ps
=========================================  ======
clock to the output register               350
OCV, 5%                                    18
clock-to-Q, SLVT flop, light load          66
BUFx4 and route to the pin                 25
arrival                                    459
required                                   463
=========================================  ======

This is the plan for the clock tree. The tree is not built yet, and the figures are estimates from
the kit's SS tables. The margin is only 4 ps, so the stream outputs are the first paths we check
after CTS. The stream input registers sit at the same early end. Their hold at FF, with a ``-min``
input delay of 0, is closed with delay cells on the 36 stream inputs, counted in the hold-buffer
budget.

``ring_clk`` has its own balanced tree built by CTS from the west pin, with a tap at each
partition's ``ring_clk`` pin and at the entry and exit registers. The ring links are checked for
hold like the neighbour links.

*Neighbour link hold.* A link has no logic between its flops, so at FF the data path alone must
cover the difference of the two clocks.

=======================================================  ======
item                                                     ps
=======================================================  ======
tap arrival spread                                       30
OCV, 5% on about 340 ps of non-common clock a side       34
sender port-register offset                              30
hold uncertainty                                         8
total, less clock-to-Q                                   102
=======================================================  ======

The fastest clock-to-Q of a scan flop at FF is 21 ps (SDFHx1 in SLVT), or 20 ps after the 5%
early derate, so the two sides must add 82 ps of delay together. The sender's ``-min`` output
delay of -30 ps covers its own port-register offset, and the receiver's ``-min`` input delay of
-52 ps makes it add the rest before its input register. The same split holds for the credits and
for the return link. Flat timing at FF checks every link.

Power grid
----------

Partitions have M1 and M2 rails and M5 straps in VDD and VSS pairs of 0.12 um every 5.4 um, and
over each of the stage's register files three more pairs of 0.216 um, a quarter pitch apart. The
straps join the macros' M4 supply bars where they cross them, and the
rails through stacks of at most three cuts in a row. The straps are the power pins. The top has M8 straps of 0.8 um every 5.4 um
and M9 straps of 1.6 um every 21.6 um, with via stacks down to every partition M5 strap that the
M8 straps cross (arrays of at most four rows, so that the M6 and M7 pads of a stack stay within
the deck's 640 nm), and M1 and M2 rails with M5 straps in the channels and margins for its own
cells. The SoC grid feeds the top at its M9 straps, and the top
feeds each partition at the via stacks.

The static IR limit of 3% per rail is shared between the levels, because their drops add. A
partition may drop 1% from its M5 pins and the top 2% from its M9 straps to the partition pins.

================  ==========================  ===========
partition         macros                      macro power
================  ==========================  ===========
``morph_stage``   10 x 2.5 mW + 3 x 0.5 mW    26.5 mW
``morph_tophat``  8 x 2.5 mW                  20 mW
whole block       4 x 26.5 mW + 20 mW         126 mW
================  ==========================  ===========

The cell power comes from the activity of the sustained workload run. Sign-off's power analysis
of the routed stage (``runs/2026-12-26-stage-and-top-routed.rst``) gave the macros 77.9 mW, three
times the plan: about 5.7 mW a bank and 6.7 mW a register file, which on 6.1 x 16.8 um is what
sets the stage's grid.

Budgets
-------

==========================================  =================================================
path                                        budget
==========================================  =================================================
bank read (218 ps, plus 10% derate on       888 ps less 25 ps uncertainty
typical-only data), bank mux, register
neighbour link, flop to flop                1 cycle, hold 102 ps less clock-to-Q, split above
return hop, up to 720 um of repeated M6     1 cycle, about 270 ps of wire at SS
reset distribution, cluster to receivers    1 cycle
reset fan-out inside a receiver             1 cycle
clock insertion                             about 460 ps, against 595 ps
stream ports at the top                     400 ps in and out, from the ``clk`` pin
ring ports at the top                       1.6 ns in and out
hold buffers                                under 10% of cell area, at each level
SLVT cells                                  at most 28% of cells, at each level
static IR                                   1% in a partition, 2% in the top
utilisation                                 53% in both partitions
top channels                                at most 10 um
==========================================  =================================================

Scan
----

Scan chains are separate by clock domain and by partition. Every partition has ``scan_in[1:0]``
and ``scan_out[1:0]``, bit 0 for its ``clk`` chain and bit 1 for its ``ring_clk`` chain, tied to 0
in the RTL and stitched by scan insertion. The top connects them to ``scan_in[11:0]`` and
``scan_out[11:0]``.

=======  ==================  ============
bit      chain               clock
=======  ==================  ============
0        top own logic       ``clk``
1        top own logic       ``ring_clk``
2, 3     ``u_tophat``        ``clk``, ``ring_clk``
4 + 2k   ``u_stage<k>``      ``clk``
5 + 2k   ``u_stage<k>``      ``ring_clk``
=======  ==================  ============

Clock gates are ICGs with their test enable on ``test_mode``. Synchroniser flops are scan flops
too. Resets are synchronous, so the reset distribution registers are ordinary scan flops and need
no bypass in test.

Sign-off names
--------------

===============================  ======================================================
item                             name
===============================  ======================================================
levels                           ``morph_top``, ``morph_stage``, ``morph_tophat``
configuration                    ``signoff/<level>.toml`` with ``signoff/<level>.limits.toml``
modes                            ``func``, ``shift``
clocks                           ``clk``, ``ring_clk``
top port prefixes                ``s_axis_``, ``m_axis_``, ``ring_in_``, ``ring_out_``,
                                 ``scan_``, with ``test_mode``, ``rst_n``, ``ring_rst_n``
throughput figure                the workload run prints ``FIGURE row_cycles N``, the mean
                                 cycles per output row over the inner rows of its stripes,
                                 recorded as ``bench_row_cycles`` with a limit of 64
===============================  ======================================================
