==================================
Run 4, 5 and 9: top placement
==================================

The top was placed on the L-shaped die with the banks as abstracts timed
by the placed bank's SS view.

======  =========  ======  =======  =====================================
Run     RTL        WNS ps  TNS ps   Worst endpoints
======  =========  ======  =======  =====================================
4       21:50      -196.2  -12,409  scan ports of banks 0 and 1, map SRAM
                                    address, R and AW FIFO read paths
5       22:20      +53     0        map SRAM address
9       d83fe93    +81.7   0        ``w_credit`` after the W FIFO
                                    pointer synchronizer
======  =========  ======  =======  =====================================

Run 4 showed four causes. The bank scan chains ran from the south pins to
bank 0 over about 550 um inside the 40% scan budget (-196 ps). The map
SRAM address came from about seven gates after ``cm_held`` (-139 ps). The
R FIFO read multiplexer and the logic behind it used the crossing bound
(-60 to -100 ps), and the AXI output registers were placed far from their
pins (-60 ps).

Fixes before run 5: the bank chains start and end beside the bank's clock
pin in the middle of its port edge, the AXI registers are held in a 20 um
strip at the hub's west edge. Later, at the size review, the per-bank
write-bus branch registers were removed, one spine stage driving all four
banks. Run 9, with 48 write-table entries and the 384 um die, meets the period at
placement with 81.7 ps to spare.
