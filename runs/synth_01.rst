First synthesis and the lane count
==================================

ORFS synthesis of the whole RTL (commit e5146f3) at 1176 ps with the SS
libraries, LVT cells, no adder map and ``DFFHQx4`` barred, flat, gave 72,177
cells and 10,130 um2 of standard-cell area, against the plan's 49,000. Cells
by unit, from ``synth_stat.txt``:

================ ======== ===========
Unit             Cells    Plan
================ ======== ===========
lane (each)      7,012    5,500
row buffer       13,422   8,500
egress           7,221    1,500
sequencer        11,954   3,500
crossbar         4,287    6,000 with the bank wrappers
bank wrappers    7 x 540
ingress and CRC  2,388    3,500
assembler        740      1,500
reciprocal       1,315    2,500
================ ======== ===========

The excess lies mostly outside the lanes: the sequencer's issue stage and op
queue, the row buffer's single wide read port, and the 16-entry output FIFO.

Projection by lane count, with 7,070 cells a lane and the rest unchanged
(a three-lane datapath would also need the split-word operand stage, which
is not counted):

====== ================= ===========================
Lanes  Synthesized cells Placed cells (x 1.063, est.)
====== ================= ===========================
3      65,100            69,200
4      72,177            76,710 (measured)
5      79,250            84,200
6      86,300            91,700
====== ================= ===========================

The hierarchical synthesis of ``synth-02``, which keeps the lanes' broadcast
operand registers apart, gave 74,588 cells and 79,342 placed cells
(``place-03``), which moves every row of the projection up by about 2,400
synthesized cells. Three lanes would then place at about 72,000.

No lane count in the range brings the block near 52,000 placed cells. Three
lanes come nearest, but need a datapath the plan has not worked out (two
broadcast values a cycle across a split word) and would save about 8%. The
block stays at four lanes, and the revision of the plan that the lane rule
asks for is open, with the area excess, in the README.
