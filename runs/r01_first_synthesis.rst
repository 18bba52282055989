=====================================
Run 1 and 2: first synthesis counts
=====================================

Both levels were synthesized at the slow corner with registers kept one
to one and scan flip-flop twins available, before any clock gating.

=========  ======  =========  ==========  =====
Level      Cells   Registers  Area um2    SLVT
=========  ======  =========  ==========  =====
cpk_bank   53,806  12,062     14,680      4.4%
terek_cpk  78,203  36,138     20,401      1.7%
=========  ======  =========  ==========  =====

Both are about twice the planned 26,000 and 17,000 instances. A unit by
unit count of the top showed where: the memory arbiter 32,339 cells (16,233
registers, of which the 16-entry W FIFO holds 9,232 and the R FIFO 4,144),
the map cache 15,748 and the read merge 9,354. Most registers were storage
loaded with an enable, and every such bit cost a multiplexer cell.

Cause and fix: the storage had no clock gates. Every register group of 8
bits or more that loads with an enable was moved behind ``cpk_clock_gate``
with its test enable on ``scan_en``. The map cache fell from 15,617 to
11,132 cells and the bank from 48,904 to 44,265 at 32 entries (run 6 has
the 48-entry figure). The top's remaining size is in r05_top_size.rst.
