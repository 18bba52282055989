==============================================
Run 12 to 15: bank global and detailed route
==============================================

The bank was routed on M2 to M6, with the clock on M4 to M6, from its
clocked database. Global-route figures are after repair on global-route
parasitics. Routed figures are from the written SPEF at SS (setup and hold)
and FF (hold).

====  ============================  ======  =====  ================  ========  ==========
Run   Change                        WNS ps  TNS    Hold ps           Overflow  Router DRC
====  ============================  ======  =====  ================  ========  ==========
12    reserve 0.25 on M2 to M6      +9.6    0      +13.7             1 (M6)    n/a
13    reserve 0.15 on M5 and M6     +9.9    0      +13.3             0         n/a
14    detailed route of run 13      n/a     n/a    n/a               0         13
15    SRAMs 0.144 um apart, hold    +28.6   0      +15.5 SS +2.6 FF  0         0
      repair at SS and FF
====  ============================  ======  =====  ================  ========  ==========

Congestion: every overflow of run 12 lay on M6 over the free-list column,
within 2 um of its pin edge. The router named the read data of staging
SRAM 1 on its way to the burst-buffer registers:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_016791_ ... net:mem_r_data[316] ...
       comment: capacity:6 usage:7 congestion:1
   M6  384183  192701  50.16%  1 / 0 / 46

The SRAMs block M1 to M4, so M6 is the only horizontal layer over the
columns. Their wires run straight across, and the reserve on M5 and M6
was lowered to 0.15 while M2 to M4 keep 0.25. Overflow went from 50 to 0
(run 13). The access channels and the port edge were not hot.

Router violations: the 13 left in run 14 were M4 spacing faults between
SRAMs that touched or stood 0.020 um apart (M4 spacing 0.024, corner
spacing 0.040). SRAMs in a column now stand 0.144 um apart, three M4
tracks, so their pins stay on the grid, and the staging pair is one site
apart. Run 15 closed with 0 violations.

Clock fault found here: the clock stage had hung SRAM clock pins on the
nearest buffer named as a tree leaf, which included leaves behind the
writer's clock gate, so four SRAMs would have seen edges only while that
gate was open. The equivalence job reads the placed netlist and cannot
see this. Each SRAM now gets a BUFx8 fed from an ungated tree buffer;
slew at the SRAM pins is 43 to 44 ps at SS. Runs before run 15 may carry
the fault. Fast-corner hold misses (134 in an intermediate run, 86 at
SRAM pins) went to none once hold was repaired at both corners with 5 ps
in hand, for 5,307 hold buffers.

Not run on the routed bank: sign-off, DRC and LVS decks.
