Taaffeite-MORPH interface
=========================

The engine takes stripes of 8-bit luma on an AXI4-Stream slave and returns the filtered stripe,
or its top-hat, with a threshold mask on an AXI4-Stream master. A configuration ring on its own
clock sets the four stages and the top-hat partition. This document gives what is seen at the
ports and registers of each level, and the outcome wherever two requests meet. The function is
given in the specification, and this document refers to its sections by name.

Every input is sampled at the rising edge of the clock named in the tables. A reset input of a
partition is synchronous to its clock and active low. The top reset pins are asynchronous.

Ports
-----

``morph_top``
~~~~~~~~~~~~~

==================  =========  =====  ============  ==================================================
name                direction  width  clock         description
==================  =========  =====  ============  ==================================================
``clk``             in         1                    pixel clock, 1.125 GHz (func), 200 MHz (shift)
``rst_n``           in         1      async         core reset, active low
``ring_clk``        in         1                    ring clock, 250 MHz (func), 200 MHz (shift)
``ring_rst_n``      in         1      async         ring reset, active low
``s_axis_tdata``    in         32     ``clk``       4 pixels, ``[7:0]`` leftmost
``s_axis_tvalid``   in         1      ``clk``       input beat valid
``s_axis_tready``   out        1      ``clk``       input beat taken when both are 1, 0 in reset
``s_axis_tlast``    in         1      ``clk``       last beat (63) of a row
``s_axis_tuser``    in         1      ``clk``       ``[0]``, first beat of a stripe
``m_axis_tdata``    out        32     ``clk``       4 output pixels, ``[7:0]`` leftmost
``m_axis_tvalid``   out        1      ``clk``       output beat valid, 0 in reset
``m_axis_tready``   in         1      ``clk``       output beat taken when both are 1
``m_axis_tlast``    out        1      ``clk``       beat 63 of every row
``m_axis_tuser``    out        5      ``clk``       ``[0]`` first beat of a stripe, ``[4:1]`` mask of
                                                    pixels 3 to 0
``ring_in_valid``   in         1      ``ring_clk``  frame present
``ring_in_data``    in         32     ``ring_clk``  frame
``ring_out_valid``  out        1      ``ring_clk``  frame present, 0 in ring reset
``ring_out_data``   out        32     ``ring_clk``  frame, 7 ring cycles after it entered
``scan_en``         in         1      both          scan shift enable
``test_mode``       in         1      static        test mode, test enable of every clock gate
``scan_in``         in         12     per chain     chain inputs, see the specification, section Scan
``scan_out``        out        12     per chain     chain outputs
==================  =========  =====  ============  ==================================================

``morph_tophat``
~~~~~~~~~~~~~~~~

``morph_tophat`` has no parameter. Node 0 shadows the operation, the chord enable and ry of
CHORD 0 to 2 of every stage, the same 3 chords that the stages are built with.

==================  =========  =====  ============  ==================================================
name                direction  width  clock         description
==================  =========  =====  ============  ==================================================
``clk``             in         1                    pixel clock
``ring_clk``        in         1                    ring clock
``rst_n``           in         1      ``clk``       core reset, synchronised at the top
``ring_rst_n``      in         1      ``ring_clk``  ring reset, synchronised at the top
``s_axis_*``        as top            ``clk``       stream slave, as ``morph_top``
``m_axis_*``        as top            ``clk``       stream master, as ``morph_top``
``dn_data``         out        32     ``clk``       link to stage 0, 4 pixels
``dn_last``         out        1      ``clk``       beat 63 of a row
``dn_pad``          out        1      ``clk``       pad beat (pad row or fill beat)
``dn_mark``         out        1      ``clk``       switch mark, beat 0 of a pad row only
``dn_valid``        out        1      ``clk``       beat present
``dn_credit``       in         1      ``clk``       one pulse per entry freed in stage 0
``ret_data``        in         32     ``clk``       return from stage 3
``ret_last``        in         1      ``clk``       beat 63 of a row
``ret_pad``         in         1      ``clk``       pad beat
``ret_mark``        in         1      ``clk``       returning mark
``ret_valid``       in         1      ``clk``       beat present
``ret_credit``      out        1      ``clk``       one pulse per returned beat that the output takes
``ring_in_valid``   in         1      ``ring_clk``  frame from the top entry register
``ring_in_data``    in         32     ``ring_clk``  frame
``ring_out_valid``  out        1      ``ring_clk``  frame to stage 0
``ring_out_data``   out        32     ``ring_clk``  frame
``scan_en``         in         1      both          scan shift enable
``test_mode``       in         1      static        test mode
``scan_in``         in         2      per chain     ``[0]`` ``clk`` chain, ``[1]`` ``ring_clk`` chain
``scan_out``        out        2      per chain     as ``scan_in``
==================  =========  =====  ============  ==================================================

``morph_stage``
~~~~~~~~~~~~~~~

``morph_stage`` has the parameter ``CHORDS`` (default 3, the built value). The RTL accepts 3 and 4.

==================  =========  =====  ============  ==================================================
name                direction  width  clock         description
==================  =========  =====  ============  ==================================================
``clk``             in         1                    pixel clock
``ring_clk``        in         1                    ring clock
``rst_n``           in         1      ``clk``       core reset, synchronised at the top
``ring_rst_n``      in         1      ``ring_clk``  ring reset, synchronised at the top
``up_data``         in         32     ``clk``       link from the previous partition
``up_last``         in         1      ``clk``       beat 63 of a row
``up_pad``          in         1      ``clk``       pad beat
``up_mark``         in         1      ``clk``       mark, ``up_data[0]`` = 1 for CANCEL
``up_valid``        in         1      ``clk``       beat present
``up_credit``       out        1      ``clk``       one pulse per entry freed in the 16-entry buffer
``dn_data``         out        32     ``clk``       link to the next partition
``dn_last``         out        1      ``clk``       beat 63 of a row
``dn_pad``          out        1      ``clk``       pad beat
``dn_mark``         out        1      ``clk``       mark
``dn_valid``        out        1      ``clk``       beat present
``dn_credit``       in         1      ``clk``       one pulse per entry freed downstream
``ring_in_valid``   in         1      ``ring_clk``  frame from the previous node
``ring_in_data``    in         32     ``ring_clk``  frame
``ring_out_valid``  out        1      ``ring_clk``  frame to the next node
``ring_out_data``   out        32     ``ring_clk``  frame
``scan_en``         in         1      both          scan shift enable
``test_mode``       in         1      static        test mode
``scan_in``         in         2      per chain     ``[0]`` ``clk`` chain, ``[1]`` ``ring_clk`` chain
``scan_out``        out        2      per chain     as ``scan_in``
==================  =========  =====  ============  ==================================================

Links
~~~~~

A sender may drive ``valid`` only while its credit count is above 0, and every beat takes one
credit. The receiver returns one ``credit`` pulse for every entry that it frees. The credit count
resets to the receiver's depth, 16 for a stage and for ``ret_*``. Every row is 64 beats with
``last`` on beat 63, and ``mark`` appears only on beat 0 of a pad row. On a pad beat the data
pixels carry no meaning, and a stage sends them as 0. After a core reset a stage sends nothing for
its first 44 steps. It then sends pad rows (data 0, mark 0), starting at beat 0 of a row, until the
output of its first input beat.

Ring frames
-----------

A frame is one ``ring_clk`` cycle with ``valid`` = 1. The ring carries one frame a cycle, in
order, with no flow control.

========  ========  =============================================================================
bits      field     meaning
========  ========  =============================================================================
[31:29]   op        0 none, 1 write, 2 read, 3 commit, 4 to 7 reserved and ignored
[28]      done      sent as 0, set by the node that executed a write or answered a read, and never
                    cleared
[27:25]   hops      0 at node 0 addresses node 0, k + 1 at entry addresses stage k
[24:21]   register  register offset
[20:16]   zero      sent as 0, forwarded as received
[15:0]    data      write data, or the register value put in by the node that answers a read
========  ========  =============================================================================

The frame passes the top entry register, node 0, stages 0 to 3 and the top exit register, one
ring cycle each. A node forwards a frame with op 0 unchanged and every other frame with
hops - 1 (mod 8). A node executes a write or answers a read only when hops = 0, and sets done. A
commit is acted on by every node whatever its hops. A frame with hops of 5 or more at entry
reaches no node and leaves with done = 0 and hops reduced by 5.

A frame leaves on ``ring_out`` 7 ring cycles after it was sampled at ``ring_in``, unless node 0
drops it (see Meetings). A dropped frame leaves nothing on ``ring_out``.

Ring registers
--------------

Registers hold 16 bits. Unused bits and unused offsets read 0, whatever was written to them. A
write to an unused offset is ignored and done is set. A read of a staged register returns the
staged value, which is the value last written and not necessarily the active one. Staged registers
take effect only through a commit.

Node 0, ``morph_tophat``
~~~~~~~~~~~~~~~~~~~~~~~~

======  =========  ================  ======  =====  =======================================================
offset  register   field             bits    reset  access
======  =========  ================  ======  =====  =======================================================
0       CONTROL    mode              [1:0]   0      read and write, staged
1       HEIGHT     height            [15:0]  0      read and write, staged, 0 means no height limit
2       THRESHOLD  threshold         [7:0]   0      read and write, staged
3       FLUSH                                       write only, acts at once, data ignored, reads 0
15      STATUS     pending           [0]     0      read only
\                  REFUSED           [1]     0      read, write 1 to clear, ring domain
\                  LAG_REFUSED       [2]     0      read only, ``clk`` domain
\                  COMMIT_CANCELLED  [3]     0      read only, ``clk`` domain
\                  EARLY_TLAST       [4]     0      read only, ``clk`` domain
\                  LATE_TLAST        [5]     0      read only, ``clk`` domain
\                  EARLY_TUSER       [6]     0      read only, ``clk`` domain
\                  MISSING_TUSER     [7]     0      read only, ``clk`` domain
\                  FLUSHED           [8]     0      read only, ``clk`` domain
======  =========  ================  ======  =====  =======================================================

The staged registers and REFUSED are reset by the ring reset only. Bits 2 to 8 are sticky in the
``clk`` domain, read through synchronisers, and cleared only by the core reset. A sticky bit that
is set and cleared in the same cycle stays set. The active mode, HEIGHT and THRESHOLD reset to 0
with the core reset.

Stage nodes 1 to 4, ``morph_stage``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =============  ==============  =================  =====  ==============================================
offset      register       field           bits               reset  access
==========  =============  ==============  =================  =====  ==============================================
0           CONTROL        operation       [1:0]              0      read and write, staged. 0 bypass, 1 erosion,
                                                                     2 dilation, 3 bypass
\                          chord enable    [6:4]              0      read and write, staged, bit 4 + c enables
                                                                     chord c
1 + c       CHORD c        rx              [4:0]              0      read and write, staged, w = 2 rx + 1
\                          ry              [11:8]             0      read and write, staged, h = 2 ry + 1
15          STATUS         pending         [0]                0      read only
\                          WRITE_REFUSED   [1]                0      read, write 1 to clear
==========  =============  ==============  =================  =====  ==============================================

There is one CHORD register for each c from 0 to CHORDS - 1, at offsets 1 to 3 as built. Offset 4
and CONTROL bit 7 are unused, and node 0 does not shadow them either, so its lag check sees exactly
the set that the stages will run. All stage registers are in the ring domain and reset by the ring
reset only. The active registers reset to bypass with no chord enabled and all radii 0 with the
core reset.

Meetings
--------

The tables give the outcome wherever two requests can meet on one register or resource. "Order
free" means that either outcome of the two listed is correct, and a testbench must accept both.

Ring requests
~~~~~~~~~~~~~

==============================================  ==================================================================
case                                            outcome
==============================================  ==================================================================
write, then commit (any frames apart)           the write is in the committed set
commit, then write to a staged register         node 0 is pending from the cycle after it took the commit, so the
                                                write is dropped at node 0 (not forwarded) and REFUSED is set
two commits                                     the first is taken, the second is dropped at node 0 and REFUSED
                                                is set, and it has no effect anywhere
commit after the previous one has closed        taken normally, once pending reads 0
write while pending, other than FLUSH           dropped at node 0, REFUSED set (a write of 1 to
                                                REFUSED is dropped too)
FLUSH while pending                             executed, done set
read while pending                              answered with the staged (frozen) value, done set
write to a frozen stage register                refused, WRITE_REFUSED set, forwarded with done = 0. Node 0 never
                                                forwards such a write, so this is seen only after a fault
write, then read of the same register           the read returns the written value
commit refused by the lag check                 CANCEL mark, LAG_REFUSED set (COMMIT_CANCELLED is not), the old
                                                set keeps running and the staged registers reopen when pending
                                                falls
commit of a set with mode 0 or 3                never refused for lag
==============================================  ==================================================================

Commits and the stream
~~~~~~~~~~~~~~~~~~~~~~

A commit applies to every stripe whose first beat is taken at ``s_axis`` after the commit frame,
and the stripe that is open when it arrives finishes under the set that it started with. The only
exception is the order-free window in the table.

==============================================  ==================================================================
case                                            outcome
==============================================  ==================================================================
commit while a stripe is open                   the stripe finishes and drains under the old set, the mark follows
                                                its last output row, and the next stripe runs under the new set
commit and the first beat of a stripe within    order free: the stripe runs under the old set and the commit waits
the synchroniser delay (a few ``clk`` cycles)   for it, or the beat waits and the stripe runs under the new set
first beat of a stripe offered during a commit  the beat waits in the 2-beat input buffer until 16 pad rows have
                                                followed the mark row, then the stripe starts under the new set
commit with no stripe and no input              the pad unit sends pad rows to carry the mark, and the commit
                                                completes without input
commit while the input waits inside a stripe    the commit waits until the stripe ends (HEIGHT rows, a tuser beat
                                                or FLUSH), pending stays 1
commit while ``m_axis_tready`` is 0             the drain waits until the original delay is empty, so the commit
                                                waits, and no data is lost
FLUSH during a commit with a stripe open        the stripe ends at once and the commit continues
FLUSH with a stripe open, no commit             the stripe ends as in the specification, section Stream format
FLUSH with no open stripe                       nothing, FLUSHED stays as it was
FLUSH and an input beat within the              order free: the beat is the last of the stripe, or the first of
synchroniser delay                              the next stripe (which then waits 16 pad rows)
mark on its way and a new stripe                a stripe may start once 16 pad rows have followed the mark row,
                                                before the mark returns, under the new set. While that stripe
                                                waits for input, the mark waits and pending stays 1
HEIGHT changed by a commit                      applies from the first stripe that starts after the mark
mode and threshold changed by a commit          a beat takes the mode and threshold as it leaves the return buffer
                                                and keeps them while it waits for ``m_axis_tready``. The drain has
                                                taken every beat of the old set out of the buffer before the switch
mode 0 or 3 with a chain lag over 128 rows      runs without a stall, because the beat count limits the input only
                                                at 16,382 beats, more than the chain can hold
==============================================  ==================================================================

Malformed input
~~~~~~~~~~~~~~~

The output of every case is given in the specification, section Stream format. At the ports:

===========================================  ==================  ===============================================
case                                         ``s_axis_tready``   rows out
===========================================  ==================  ===============================================
missing tuser on the first beat              normal              the stripe, with ``tuser[0]`` on its first beat
``tlast`` on beat k < 63                     may be 0 while the  the filled row, 64 beats, fill beats 0, mask 0
                                             63 - k fill beats
                                             are sent
no ``tlast`` on beat 63                      1 while dropping    the row ends at beat 63, dropped beats give none.
                                                                 LATE_TLAST is set even if nothing is dropped
FLUSH while beats are dropped                1 while dropping    the stripe ends, and dropping goes on up to the
                                                                 next beat with ``tlast`` or tuser
tuser on a beat being dropped                0 once the input    the stripe ends, the beat starts the next one
                                             buffer is full,
                                             until 16 pad rows
                                             have passed
tuser while a stripe is open                 as above            the short stripe, with a filled last row if
                                                                 it was partial
tuser and ``tlast`` on one beat in a stripe  as tuser            short stripe, then a one-beat first row filled
                                                                 with 63 fill beats (EARLY_TLAST)
malformed input during a commit              as without          the commit waits for the stripe end as above
===========================================  ==================  ===============================================

The input buffer holds 2 beats, so ``s_axis_tready`` falls two beats after the slave stops taking
beats from it. A testbench must accept any stall of ``s_axis_tready`` while fill beats are sent.

Resets
~~~~~~

The release latencies N_core = 6 and N_ring = 5, the minimum length of 8 cycles and the registers
after each reset are given in the specification, section Clocks and resets. No port takes a
transfer while the logic behind it is in reset. A frame sampled in the first cycle at N_ring is
taken, and a beat offered at E6 after a core reset is taken unless the input is stalled by a
reason unrelated to the reset.

The assertion of a reset takes 4 edges to reach the partitions, and the outputs go to 0 at the
fifth. ``s_axis_tready`` is a plain flop with no reset gating on its path, so it can still be 1 in
those cycles. A beat handshaken between the fall of ``rst_n`` and that fifth edge is lost with the
rest of the pipeline, and a testbench must not expect it at the output. Frames taken at
``ring_in`` in the same window of a ring reset are lost in the same way. The rule for four-state
simulation is in the specification, section Clocks and resets.

The commit phases in the next table are:

* P1, commit frame on the ring, not yet at every node,
* P2, HOLD and guard time,
* P3, drain and lag check,
* P4, mark sent, not yet returned,
* P5, mark returned, pending not yet 0.

==============================  ====================================================================  ===================================================
event                           core reset alone                                                      ring reset alone
==============================  ====================================================================  ===================================================
idle                            active registers to defaults, staged kept                             staged to defaults, active kept
during a stripe                 the stripe is lost, output stops, ``tready`` and ``tvalid`` 0 in      the stripe goes on under the active set, frames in
                                reset, no partial row leaves after it, the first beat may be taken    flight on the ring are dropped
                                at E6
P1                              commit cancelled by a CANCEL mark after a new guard and drain,        commit cancelled by a CANCEL mark, COMMIT_CANCELLED
                                COMMIT_CANCELLED, active defaults, staged keep the new set, stripes   set (LAG_REFUSED as well only if the lag check had
                                wait until 16 pad rows have followed that mark row                    already failed), staged to defaults, old set keeps
                                                                                                      running. A frame not yet at node 0 is lost, and no
                                                                                                      commit happens
P2                              as P1                                                                 as P1
P3                              as P1                                                                 as P1
P4                              as P1 in every partition (none stays switched), COMMIT_CANCELLED      the commit completes, active is the committed set,
                                                                                                      staged are defaults
P5                              active defaults, COMMIT_CANCELLED and a CANCEL mark only if node 0's  commit already complete, staged to defaults
                                request is still high
==============================  ====================================================================  ===================================================

A ring reset that comes about when the mark is sent, within the synchroniser delay (3 ``clk``
cycles) of the launch, is order free between the P3 and the P4 outcome. Either the old or the new
set is then active, and COMMIT_CANCELLED is set only with the old one.

Both resets together give the defaults in the active and staged registers, clear every sticky bit
and drop the commit, in every phase and during a stripe. With overlapping but unequal resets, each
reset has the effect of its column for the time it acts alone, and the result is the same as with
both.

A commit frame sent during a core reset is taken by node 0 and cancelled after release with a
CANCEL mark (COMMIT_CANCELLED). A FLUSH during a core reset does nothing. A read of STATUS during a
core reset returns the ``clk``-domain bits as 0 once their synchronisers have caught up.

Link requests
~~~~~~~~~~~~~

A credit pulse and a beat in the same cycle on one link are independent. A sender whose count is
0 holds its beat until a credit arrives, and the stage does not step in that cycle.
