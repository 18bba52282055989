======================
Run 7: top-level size
======================

After clock gating the top synthesizes to 70,360 cells with 34,165
registers at RTL d83fe93, against 51,000 allowed (1.5 times the
specification's planned 34,000). The remaining registers are the
architecture's storage:

==========================================  =========
Storage                                     Registers
==========================================  =========
W crossing FIFO, 16 x 577                   9,232
R crossing FIFO, 8 x 518                    4,144
Read merge output FIFO, 8 x 610             4,880
Spine merge trees and stages (512-bit)      about 6,000
Map cache pipeline, victims, in-flight      3,835
==========================================  =========

The W FIFO depth is what lets the W channel run back to back across the
crossing (the arbiter's unit bench measured 100% W use with 16 entries at a
grant-to-beat latency of up to 7 cycles). The size miss is listed in
signoff/pending, and the planned size is corrected in the specification.
