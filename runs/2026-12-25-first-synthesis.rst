First synthesis and the choice of CHORDS
========================================

We synthesised every unit at full size before fixing ``CHORDS``, because the
specification sets it after the first synthesis to come nearest the planned
124,000 cells.

The column pass was synthesised alone with Yosys and the ASAP7 SS RVT cells
(SRAMs as black boxes), and the row pass likewise for one chord. The stage
count below adds four or three row passes, the links, the merge and the ring
node with its commit handshake (about 1,300 cells).

==================================  ==============  ==============
unit                                CHORDS = 4      CHORDS = 3
==================================  ==============  ==============
column pass                         31,981          25,124
row passes                          4 x 6,286       3 x 6,286
stage                               about 58,400    about 45,200
engine (4 stages, top-hat, top)     about 242,000   about 190,000
SRAM macros                         72              60
==================================  ==============  ==============

Three chords come nearest the plan, so the RTL is built with ``CHORDS = 3``.
The first synthesis in the flow (ORFS, mixed Vt, 888 ps) then gave 62,374
cells for ``morph_stage``. Of these, 18,881 are flip-flops and 11,273 are
inverters, because every flop is mapped to ``DFFHQNx1`` (the only flop with a
scan twin has an inverted output), and a flop that feeds another flop gets an
inverter on its path.

The estimate of the plan was 24,000 cells a stage with 14,000 flops. The
column pass alone holds 10,928 flops at three chords (6,144 of them are the
forward extrema, the rest capture, alignment and output registers), and each
row pass 2,373 (forward-term history, register stack and result history). We
did not add or remove logic to move the count.

What was not checked: the counts at four chords come from unit synthesis,
not from the flow.
