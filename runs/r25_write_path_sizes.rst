=====================================================================
Run record 25: write path sizes, the read wait and the top's hub
=====================================================================

1. Scope
========

This record covers three repairs and the layout that carries them: the
write path sized for overwrites whose live counts are not cached, a
release that waits only for reads of its own page, and the map's victim
buffer for page orders in which every page evicts a dirty map entry. It
also covers the trials at global route that led to the two changes of the
top's crossing FIFOs. Runs 111 onward belong to it.

2. Faults and their tests
=========================

Each repair has a test that failed before it and passes after it. The top's
tests are rate runs of ``make bench-rates``, the bank's are in
``make bench-bank-long``, outside the sign-off runs. Writes are answered
1,000 clk_mem cycles after the last W beat.

=============================================  =====================  =====================
Run                                            Before                 After
=============================================  =====================  =====================
top overwrite_spread seed 31, read 60          7,184 held, FAIL       0 held
bank spread seed 10                            21,316 held, FAIL      0 held
top overwrite_rate seed 31, read 140, reads    8,575 held, FAIL       0 held
                                               (149 reads)            (102 reads)
=============================================  =====================  =====================

Spread overwrites release tail slots whose live counts are not cached, so
each release costs a count fill and a write-back. At one overwrite per 32
cycles per bank and about 1,350 cycles per write, a bank needs 63 live-count
write-back entries, 85 response records, and the port about 422
outstanding writes. The write-back buffer now has 64 entries, the memory
request unit 128 records and the port allows 511 outstanding writes, with
255 reads (specification, section Writes in flight). The same run at a read
latency of 140 clk_mem cycles still holds the stream 6,868 cycles; it stays
in the rate runs as a failing run and in the pending list
(``overwrite_spread_latency``). The bank alone passes up to 250 cycles and
then runs out of its 8 outstanding control reads; the limit at the top was
not found.

A write-table entry waited for every read of its bank that was looked up
before its acknowledge. It now waits only for the bank's outstanding reads
of the committed page, from an eight-entry record of the pages of the
bank's outstanding reads, because only such a read can be under the old
version's slots. The message model checks the new rule with two bad
variants (a wait on other pages' reads, and a wait one read short), which
fail as they must. The top's held-read case in the basic run now takes the
old version's slots again while the read is held, because a release that
waited for no read had passed it before.

3. Bank layout
==============

The three write path resources and the read record took the bank from
55,577 to 61,445 synthesized cells (21,122 registers). At the 53% start
utilization its outline is 163.404 x 183.6 um, 30,001 um2 against the
27,979 um2 goal, which stays in the pending list. The top's bank span went
from nine to ten bump pitches, so the die is 480 um wide and the spine
153.2 um.

4. Map victim buffer
====================

Every dirty victim holds a victim-buffer entry for about 1,300 cycles until
its write-back response. At 48 GB/s of 4 KB pages a page arrives every 79
cycles, so a page order that evicts one dirty entry per page needs about 17
entries, and about 33 where both the prefetch and the commit miss. The
third design, tried on the RTL of this record and not laid out, keeps 64
entries in one pool. A take frees its entry at once, also while its
write-back is out, a commit that finds its page in the buffer writes the
row from there, and an entry stays searchable after its response until a
dirty victim needs the room. The map queue model carried its rules, and its
bad variants failed as they must.

The rate runs below read DRAM after 100 clk_mem cycles with writes alone,
the thrashing overwrites after 60. The pool's figures come from the same
tests on its own branch, at seeds 31 and 33.

=============================================  =================  ==============  ==============
Run                                            4 entries          24 entries      64-entry pool
=============================================  =================  ==============  ==============
worst map order, seed 30                       18.98 GB/s         45.39 GB/s      45.25 GB/s
new pages (dirty_evictions), seeds 32 and 33   17.68, 18.18 GB/s  not run         45.51 GB/s
thrashing overwrites, seed 34 (held cycles)    89,658             not run         1,462
top synthesis (cells)                          84,259             93,062          101,777
=============================================  =================  ==============  ==============

On the four entries the new-page runs also leave 17 and 22 pages
uncommitted at the end of the bench's 30,000-cycle wait for commits, a
second failure of those runs.

With 64 entries no install waited for room and at most 22 dirty entries
were held in the new-page run, whose W use stayed at 92%, so the limit then
lies outside the buffer and was not found. A stream of new pages at the
overwrite rate would need about 163 entries. None of the three designs met
the rates, so the top keeps its four entries, the design with 17,518 more
cells is not laid out, and the rates stay in the pending list
(``map_worst_order``).

5. The top's hub at global route
================================

Runs 112 to 122 were global routes of the top on the RTL of 73887fb with
the bank of run 98, each from synthesis or the floorplan, to find why the
top had lost 40 ps since the layout before the map repairs. Run 112 gave
run 104's figures. Its worst paths were bank 3's write data into the merge
with bank 2 (-64.9 ps, through an INVx1 with 414 ps of slew across the
east junction's blockage) and the R FIFO's head register, whose pop
selected the next head in all 518 bits across the hub (-32.2 ps).

======  ====================================================  =======  =========  ========
Run     Change from run 112                                   WNS ps   TNS ps     Overflow
======  ====================================================  =======  =========  ========
112     none                                                  -64.9    -134.3     247
113     R FIFO in a region east of the map ways               -225.3   -6,905     n/a
114     merge of banks 2 and 3 in a region north of the       -214.2   -52,490    n/a
        east junction
115     FIFO head in even and odd registers (head pair)       -347.7   -11,080    324
116     head pair, R FIFO words in the strip beside the       -262.3   n/a        11,595
        AXI registers
117     head pair, first stages of the end banks' outputs     -463.8   -11,597    42
        beside their pins
118     run 117 with R beats registered at the pins           -436.7   -214,319   1,108
119     first stages of the end banks' outputs alone          -344.2   -5,736     24
120     run 118 with the W and R FIFOs in regions             -558.9   -126,371   20,000
121     head pair and R beats registered at the pins          -121.6   -441.0     1,554
122     run 121 with stages at every bank's write and         -161.1   -6,500     10,152
        read-out pins
======  ====================================================  =======  =========  ========

Every change moved the hub's FIFOs as a whole, and a path family that had
passed then failed: the DRAM port's R inputs into the R FIFO's words
(runs 115 and 117, -347 and -464 ps), the W FIFO's read into the AXI
registers (118 to 120), or the AR FIFO's write side. Regions for the
FIFOs crowded the hub and overflowed (116, 120), and stages at the banks'
pins overflowed the pin strips (122). Runs 113 to 120 and 122 were not
kept. Two changes remove a path family whatever the placement and were
kept: the head pair, which leaves the pop only the read pointer to load,
and the register for R beats at the pins, which gives the R FIFO's words a
whole clk_mem cycle from the port. In run 121 no hub path was among the
misses, only the banks' paths into the junction merges.

With the repaired bank (section 3) the die grew to 480 um and the spine to
153.2 um, and the global routes of main (runs 123 and 124, before and after
the read record) gave -20.1 and -50.6 ps, 38 and 117 edges over, with only
bank 3's paths into the merge with bank 2 among the misses.

6. Layout
=========

Run 125 laid out both levels at ade0998. The bank routed with 0
violations, +24.0 ps setup and +3.5 ps hold, and 76,888 cells. The top's
global route was that of run 124. Its detailed route left no violation, so
the route fix stage changed nothing, and the ECO stage repaired setup and
hold in 47 rounds on mbist mode and func mode, which also took the pins over
their slew or load limit from 559 to 155, as the layout tool counts them.

=====================  ==============  ==========
Figure (run 125)       SS              FF
=====================  ==============  ==========
Setup, func and mbist  +1.9 ps         +236.3 ps
Hold, every mode       +14.5 ps        +10.1 ps
Cells                  173,918
SLVT share             6.6%
Top route time         55 minutes
=====================  ==============  ==========

The wider spine took the misses off the hub and the junctions: run 125
meets 1.0 GHz at SS as the layout tool reads it, where run 104 missed by
40.3 ps. Flat timing of this layout with the banks' netlists and
parasitics (run 127, ``make flat-timing``) reads -3.9 ps in func mode on
the DRAM port's ``m_axi_bvalid`` into the outstanding-write count, which
is now 9 bits wide, and -36.3 ps in mbist mode from the BIST run
synchronizer into bank 0's march address; register to register it reads
+3.5 ps, and hold +0.7 ps at FF.

7. Sign-off
===========

The bank's whole sign-off (run 111, ``-j 4 --record``, 103 minutes, at
ade0998) ended with 25 checks passed, its outline goal open, and two
failures:

.. code-block:: text

   FAIL  ir       drop/VDD: 0.70914 % (at most 0.6), 4.96 mV at input8037 (162.027, 3.51)
                  drop/VSS: 0.87586 % (at most 0.6), 6.13 mV at input7852 (162.027, 14.58)
   FAIL  mutants  all: 76.667 % (at least 85), 23 of 30 caught
   OPEN  goals    die_area_um2: 30001 (at most 27979)
   SIGNOFF FAIL cpk_bank (not signed off): 25 passed; failed: mutants, ir; open: goals

Its figures: +30.4 ps setup, +2.5 ps hold, 61,437 synthesized cells, 53.50
mW. The drop failed because the feed points of ``signoff/cpk_bank.sources.toml``
were those of the 152.388 um bank, which left the new 11 um at the bank's
east edge without a feed point, and the script that writes them took the
bump columns 24 um in from the die edges, as for nine pitches. With the
columns on the die edges for ten pitches and the points written again, the
drop check alone (run 128) passed with 0.419% on VDD and 0.416% on VSS.

The new RTL drew new mutants. The bank bench gained a ninth sign-off run
(``bist_fault``, an SRAM row with a stuck bit that the BIST must find and
hold) and a part of the counts run that fills the 64-entry live-count
write-back buffer, with half the write-backs failing in a repeat, and
checks every write-back count against the reference. The mutant check
alone then caught 27 of 30 (90%) and 16 of 20 in control logic. Survivors
17, 20 and 27 look equivalent at the ports: the free-list SRAM's extra
writes land only on rows being read, whose words are used up; the fill
buffer's extra loads are overwritten when the response comes; and the
staging SRAM's readers take its data exactly one cycle after the read. The
catches of 25 and 26 rest on the seed of the counts run. The bank's
design, bench and coverage checks passed on that bench (run 129).

The top's sign-off (run 126, ``-j 6 --record``, 199 minutes, at 5ea93b5 on
the layout of run 125) ran alone beside the bank's check runs:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, placement, bench, coverage,
         gatesim, rtl, grid, power, crossings, macros, parasitics, corners,
         ir, mutants, drc, exceptions, clocks, constrained, sdc, routing, lvs
   OPEN  electrical  slew/func/SS: 133 pins over; worst load_slew78519/A
                     0.6307 ns (at most 0.32); 21 at TT, 1 at FF
   FAIL  slack       nothing fails under the pending row terek_cpk:slack:
                     remove the row
   OPEN  levels      cpk_bank: no run of its own has judged this GDS
   FAIL  goals       die_area_um2: 2.7648e+05 (at most 2.4883e+05)
   SIGNOFF FAIL terek_cpk (not signed off): 25 passed; failed: slack, goals;
         open: electrical, levels

The outline goal counts the die's bounding box, 480 x 576 um, which the
wider bank set, and stays in the pending list. The level check found no
bank run that judged the bank GDS in the top's build, because the top's GDS
step wrote the bank's GDS again after run 111 had judged its own copy; the
bank's whole run must be made on the GDS that the top merges.

Setup and hold met in every mode and corner: +8.6 ps of setup at SS and
+2.7 ps of hold at FF. The top's own drop was 0.51% on VDD and 0.69% on
VSS at peak, and its mutant check caught 26 of 30 over all modules and 17
of 20 in control logic, with the new draw's survivors 2, 12 and 24 among
the four. The pending row for setup is removed.

8. The project's own checks
===========================

The own checks ran on the layout of run 125.

======  ==========================  ===========================================
Run     Command                     Result
======  ==========================  ===========================================
127     ``make flat-timing``        fails setup at SS in func (-3.9 ps) and
                                    mbist mode (-36.3 ps); shift passes, and
                                    hold passes everywhere (+0.7 ps at FF)
130     ``make dft``                chains, scan shift of both levels'
                                    netlists, unknown values after reset and
                                    MBIST on the final netlists pass (64
                                    minutes, most of it the top's scan shift)
131     ``make ir-combined``        1.04% VDD and 1.25% VSS at 1.25 x peak
                                    against 3%, on the workload power of runs
                                    111 and 126
132     ``make checks``             SLVT share, bank density, channels (8.4
                                    um), pin sides, bump alignment and the
                                    notch pin order pass
133     ``make handoff``,           the hand-off views of both levels are
        ``make handoff-check``      built and agree with each other and the
                                    netlists
======  ==========================  ===========================================

The combined drop script and the feed-point script took the bump columns
24 um in from the die edges, which held for nine pitches only. Both now
follow the grid's rule. The broken-input runs of these two checks
(``ir-combined-bad-run`` and the feed points' own failure on a missing
strap) were not run again after the change.

9. Weaknesses and items not run
===============================

The rate runs of ``make bench-rates`` at 8b11df1, the laid-out RTL, pass
but for five: the spread overwrites at 140 cycles (section 2), the three
map eviction runs (section 4) and the worst map order, now 15.99 GB/s
(18.98 before), and one workload seed at a read latency of 140 cycles,
47.44 GB/s against 48 (48.10 on the RTL before). The other five workload
seeds give 49.67 to 50.31 GB/s, and the overwrite runs hold no cycle. Which
of this record's changes took the two figures down was not traced.


* The spread-overwrite rate run at a 140-cycle read latency still holds
  the stream, and its limit at the top was not found.
* Rates when every page evicts a dirty map entry stay far below 48 GB/s
  on the four-entry victim buffer. The 64-entry pool of section 4 reached
  45.5 GB/s, and its remaining limit lies outside the buffer.
* The record of outstanding read pages relies on the global limit of 8
  page reads outstanding, which no RTL assertion checks, and a read of
  the overwritten page itself still lengthens that entry's hold, which
  the depth of 48 does not count.
* The peak of outstanding writes was not measured in a bench run, so the
  10-bit arbiter counts are argued, not tested at their limit.
* The bank bench's catches of mutants 25 and 26 rest on the seed of the
  counts run, and the SRAM models carry a stuck-bit switch for the
  ``bist_fault`` run, which every simulation compiles.
* The top bench's new held-read check is stricter than the scoreboard
  range that the verification plan states, and rests on rule 3.
* CI was not run again at this commit.
