=================================
Run 6: write-table depth
=================================

``PENDING_FREE_ENTRIES`` sets the depth of each bank's write table, which
holds a page from acceptance to the release of its old slots. The bank
was synthesized at three depths on the same RTL.

=======  ======  =========  ========  =====
Entries  Cells   Registers  Area um2  SLVT
=======  ======  =========  ========  =====
16       39,432  12,435     13,254    1.8%
32       44,265  14,482     14,176    3.3%
48       48,956  16,529     15,115    1.5%
=======  ======  =========  ========  =====

Sixteen entries come nearest the planned 26,000 instances, but the depth
may not fall below what one overwrite per 32 cycles per bank needs. The
bench's ``evict_rate`` run measured a commit 1,315 clk_core cycles after a
page's last beat, with the DRAM model answering writes 1,000 clk_mem cycles
after the last W beat. At one overwrite per 32 cycles that keeps 41 pages
in flight per bank, so 32 entries held the compressor stream for 8,262 of
11,175 cycles. The depth is set to 48, the largest legal value and the
first that covers the 42 entries needed with room for the commit path
under load. The bank widens from 129.4 to 139.4 um and the die from 336 to
384 um (the next multiple of the bump pitch that keeps the spine at least
67.5 um wide).
