Link credits and the row rate
=============================

The first bench run of the whole engine passed every output beat but printed
``FIGURE row_cycles 88.00`` against the specification's 64.

The ratio 88/64 = 11/8 pointed at a credit loop. A stage link carries a beat
from the sender's output flop to the receiver's input register, through the
receive buffer and the step register, and returns its credit through a flop
on each side. That loop takes 11 cycles, and the receivers held 8 beats, so
every stage stepped on 8 of 11 cycles.

The stage receivers (and the top-hat sender's credit count for stage 0) now
hold 16 beats, which also covers a link of two cycles each way (13 cycles).
The lag allowance of one row a stage still holds, 44 + 16 + 2 = 62 beats of
64.

==========================  ========  =======
figure                      before    after
==========================  ========  =======
receiver depth (beats)      8         16
``row_cycles`` (workload)   88.00     64.00
==========================  ========  =======

The workload run that measured it is the bench's ``+test=workload`` under
Verilator (commit b527f7c).
