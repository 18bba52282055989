==============================================================
Runs 134 to 139: map victim buffer, control reads and levels
==============================================================

1. Map victim buffer
====================

With every page evicting a dirty map entry, the four-entry victim buffer
ran at four evictions per write-back round trip, because each dirty
victim held its entry for about 1,350 cycles until its response. The
depth was made a parameter and the rate runs were probed in windows of
2,000 cycles at 32, 64 and 128 entries with the buffer's rules unchanged.

* New pages (``dirty_evictions``) and the worst map order reached 49.31 to
  49.43 GB/s at every depth from 32, with W use at 99.9% and at most 26
  entries in use, so on this RTL the W channel is their only other limit.
* Thrashing overwrites (``overwrite_rate +page_order=thrash``) still held
  the stream 2,603 cycles at 128 entries, where no install waited and the
  miss queue never filled. About half of the commits missed: the entry
  that the page's prefetch had installed was evicted clean by the set's
  other pages before the commit came, and each miss then read its line
  (about 92 cycles at 60 clk_mem) while the bank's later commits waited
  behind it. That is the second limit.
* Once clean victims were kept, 43 held cycles remained, from prefetches
  of pages held only in DRAM that the 4-entry prefetch queue dropped.

The buffer now has 64 entries, the 64 pages by which the thrashing order's
128 pages exceed their 64 ways, each needed again within 1,024 cycles. A
take frees its entry at once, also with its write-back out, and each entry
that is out keeps the number of its beat, so a response frees only its own
entries. Clean victims are kept where no dirty victim needs the room. The
buffer has one read port. A take reads its entry one cycle after stage 2,
and the write-back picks its entry a cycle ahead and builds a beat one
entry every two cycles. The prefetch queue has 8 entries. The map queue
model carries the new rules, cut to one page in flight so that each run
stays under five minutes, and its bad variants fail as before.

The rate runs of ``make bench-rates`` read DRAM after the latencies named,
with writes answered 1,000 clk_mem cycles after the last W beat. The
figures after the change come from 0d6d0c8, whose RTL is that of the
layout runs 134 (bank) and 139 (top).

===============================================  =============  =============
Run                                              4 entries      64 entries
===============================================  =============  =============
Worst map order, seed 30, reads after 100        15.99 GB/s     50.04 GB/s
New pages, seeds 32 and 33, reads after 100      17.68, 18.18   49.90, 49.92
Thrashing overwrites, seed 34, held cycles       89,658         0
Sign-off workload, seed 2, reads after 140       50.43 GB/s     50.87 GB/s
Top synthesis, cells                             86,774         101,627
===============================================  =============  =============

The workload figures count stream beats (64 bytes each), as the
specification defines 48 GB/s, where the bench had counted payload bytes,
0.8% lower on the workload's partial last beats.

2. Control reads and the spread overwrites
==========================================

At a read latency of 300 clk_mem cycles a control read takes 389 cycles
from the bank's issue to its beat, so overwrites spread over 256 pages a
bank, which need a live-count fill about every 44 cycles, need about 9
outstanding in each bank. The bank allowed 8. It now allows 16, and bank 0
of the spread run reaches 14. The top needed no change, because its
per-bank control-read queue and credit are one deep and the port allows
255 reads.

The spread run at 140 cycles had been held by the first writes' commits,
which were still fetching map lines one round trip at a time when its
overwrites began (6,384 of 6,611 held cycles on a bank without page
credits, 74 map-table reads during the overwrites). The run now starts
its overwrites once every write is answered and the port has had no AW
and no AR for 3,600 cycles.

=====================================================  ==========  =====
Run                                                    Before      After
=====================================================  ==========  =====
Top spread, seed 31, reads after 60 / 140 / 300        0 / 6,611   0 / 0
                                                       / 15,086    / 0
Bank spread, seed 10, reads after 390 (held cycles)    20,929      0
=====================================================  ==========  =====

3. Workload seed 28
===================

The sustained workload at 140 clk_mem cycles gives 47.81 GB/s on seed 28
(47.44 in payload bytes). Of its held cycles 4,897 are the W channel's row
credits, as in every workload run, and 2,704 come from pages 116 and 18,
which the shuffled order writes again at the start of round 3 while a
read of each still waits at the map for its round-2 version (1,586 and
1,120 cycles). The specification's rates exclude that case, because such
a read holds the page's next version, and with it the stream, until the
earlier write commits. A diagnostic copy of the bench whose writer
deferred such pages gave 50.75 GB/s and was not kept. The run stays in
the rate list as a listed miss.

4. Level check and views
========================

The bank's GDS was written by a date rule, so it was made again whenever
its DEF looked newer, and a bank GDS made on the way to the top's GDS took
the top's cell list, since the top's additions were target variables that
its prerequisites inherit. The bank GDS now follows a content stamp of
its DEF and script, the top's additions are private to its target, and
the GDS is written without timestamps, so the same DEF gives the same
bytes. Release runs write under ``build/signoff``, where the top's level
check looks for the bank's run. Touching the bank's DEF after its GDS
left the GDS as it was. The bank's timing views were already written one
corner a session, with only that corner's cell views loaded.

A second view was written again after the bank's sign-off: the bank's
synthesis hashed the whole design's file list, so every change of the
top's RTL synthesized the bank anew (at 08:33, during run 135, with the
same netlist). The bank is now synthesized from its own sources, named in
its design file, and a synthesis of those gave a netlist with the same
hash as the one that run 135 judged. The equivalence reference is built
from the same list. CI at ddebd36 failed its equivalence step, because a
clean build no longer made the whole-design list before the proof, and
passed that step with the bank's list (ea61ca5); the planted fault is
still found.

5. Layout
=========

Run 134 laid out both levels on the RTL before the victim buffer change,
with the control reads and the two flat-timing repairs of record 26. The
bank grew by 589 synthesized cells to 62,045 and its outline to 164.052 x
183.6 um (30,120 um2 against the 30,001 goal), and the die stayed 480.006
x 576 um. The top routed to -0.9 ps at SS and +10.1 ps of hold as the
layout tool reads it.

On the RTL with the 64-entry buffer, run 136's global route read -640.3 ps
and missed inside the buffer by up to 97 ps, which the buffer's timing
change then removed. Run 137 gave -195.6 ps and 1,277 overflowed edges,
and its detailed route rose again to 19,386 violations when it rerouted
its marked nets, so it was stopped. The buffer's 8,169 cells had taken
the hub's room beside the map SRAMs, and the W FIFO moved up the spine to
y = 289 to 473 um (39 to 403 um in run 134), so its words and the W
merge root crowded the west junction. Two changes were judged at global
route.

==========================================  =======  =========  ========
Run 137 and                                 WNS ps   TNS ps     Overflow
==========================================  =======  =========  ========
none (run 137)                              -195.6   -2,109.5   1,277
victim buffer in a region over the hub      -301.5   -169,830   20,000
(run 138)
target density 0.36 in place of 0.30        -59.7    -183.6     642
(run 139)
==========================================  =======  =========  ========

The region crowded the lower spine, and the denser placement kept the W
FIFO in the hub, so run 139 went on to detailed routing.

6. Bank sign-off
================

Run 135 is the bank's whole sign-off (``make signoff-bank``, ``-j 4
--record``, 107 minutes) on the layout of run 134. It ended SIGNOFF OPEN
with 27 checks passed, among them setup and hold in every mode at SS, TT
and FF, IR drop, mutants, DRC, LVS and the timing audit, and only the
outline goal open:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 3292 s
   PASS  mutants      2 of 2 items passed, 5465 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 30120 (at most 30001)
   SIGNOFF OPEN cpk_bank (not signed off): 27 passed; open: goals

Setup is +29.7 ps at SS and hold +1.5 ps at FF, and the workload's power
is 53.50 mW (an estimate, from the SRAMs' stated power).

7. The top's route
==================

Run 139 routed the top of the present RTL at the placement density of
0.36 (680f63a). Detailed routing came down from 63,135 violations to 16,
and its two reroutes of the marked nets left 27, all end-of-line
keep-outs on M5 and M6 within 0.3 um of bank 1's and bank 0's inner edge
at the junction of the two banks (x = 164.2 um, y = 373 to 387 um):

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:net45153 net:net61282
           bbox = (164.1950, 383.6800) - (164.2130, 383.6800) on Layer M6

The route fix stage moved the 192 cells of that 10 x 14 um area out and
rerouted their 434 nets, which left 1,827 violations, so the stage failed
and the run gave no final layout. The W FIFO stands at y = 161 to 412 um
(median 359), up the spine to the junction, as in run 134, where the same
junction routed clean on the smaller hub. The junction's soft blockage
and the W FIFO's place are the causes to work on. Neither the ECO stage
with its limit passes nor any sign-off check has run on a top of the
present RTL.

Run 146 tried a hard placement blockage of 1.08 um beside each bank's pin
edge and stopped in detailed placement, because the row-end cells beside
the banks lie under it (``DPL-0033``). The markers lie within 0.25 um of
the bank's edge, inside the 0.54 um that the row-end cells already keep
free, so they are wire ends and not cells, and a placement strip would
not reach them. Run 147 held the W FIFO in a region of the spine below
the junction (x = 170 to 270 um, y = 200 to 314 um), and its global route
overflowed 20,000 gcell edges, as the FIFO regions of record 25 did.
Run 148 ran the route fix stage of run 139 again with the area's cells
left in place and only their 434 nets and the marked ones rerouted. Its
violations swung between 19 and 1,477 for 11 minutes without reaching
zero, and it was stopped.

8. Level check
==============

Run 143 is the top's level check with its goals, run alone on the bank
of run 135 (``signoff run signoff/terek_cpk.toml --only levels,goals``).
The check now finds the bank's run on the GDS that the top merges, and
reads its verdict:

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 23 s
           fail cpk_bank: build/signoff/cpk_bank/report.json says OPEN

Run 126 had read "no run of its own has judged this GDS". The goals of
that run had no figures to judge, because the checks that measure them
were left out.

9. Flat timing
==============

Run 144 is ``make flat-timing`` on the routed top of run 134, which holds
the BIST pin register and the registered write count, with the bank of
run 134. The BIST run synchronizer now reaches bank 0's pin register
with +159.4 ps at SS in mbist mode (-36.3 ps into the march before), and
``m_axi_bvalid`` is no longer among the failing paths. Setup fails at SS
in func and mbist mode on two output ports of the top:

.. code-block:: text

   u_core_reset_sync.stage2$_DFF_P_ -> req_ready                  -29.6 ps
   u_read_merge.read_select[2]$_DFFE_PP_ -> m_axis_rd_tdata[65]   -21.6 ps
   register to register setup: +1.1 ps
   register to register hold:  +10.3 ps (SS), +2.9 ps (FF)

Shift mode and the fast corner pass. The layout tool had read -0.9 ps on
this layout, and no sign-off check has judged it.

10. Bank scan and MBIST
=======================

Run 145 is the project's scan shift, unknown-value and MBIST checks of
the bank's final netlist of run 134 (``make dft-scan-bank
dft-xcheck-bank dft-mbist-bank``). They passed:

.. code-block:: text

   chain 0  length  10583  inverting 1  compared  21359  mismatches      0
   chain 1  length  10583  inverting 1  compared  21359  mismatches      0
   15 outputs checked, 0 with unknown values
   run cycles 5125 (specification 5125), bist_done 1 bist_fail 0
   macros 8, each expected 2560 reads and 2560 writes, 0 differ

The MBIST count now includes the run pin's register, and the broken case
(``make dft-mbist-bad-bank``, a stuck bit) still fails as it must.

11. Not run and weaknesses
==========================

* The top of the present RTL has no finished layout, so its sign-off and
  the project's scan, unknown-value, TAP, MBIST, combined IR drop and
  hand-off checks were not run on it. The top's figures in the README come
  from run 125's layout and run 126's sign-off.
* The ECO stage's limit passes have been judged by sign-off only on run
  125's routed layout without fill (runs 141 and 142). Run 140, the
  stage from run 125's route fix stage, stopped on a short, and a further
  run of it with the passes' full extraction read -35.6 ps of hold at FF
  after its first pass and went back to its repair rounds, which had not
  ended when this record was written.
* The victim buffer does not carry new pages at the overwrite rate in
  which every overwrite evicts a dirty entry that is not needed again
  within 1,350 cycles, which would keep about 170 write-backs out.
* The map queue model holds one page in flight, two pages and a
  two-entry victim buffer, so the full buffer and the choice of a clean
  entry for a dirty victim are covered by the testbenches alone.
* The bank's timing views are written in func mode, where the march's
  start is constant, so mbist-mode arcs through other pins than
  ``bist_run`` are seen only by flat timing.
* The bank's hold is +1.5 ps at FF in its own sign-off, and +2.9 ps
  inside bank 3 at FF in flat timing (run 144).
* The top bench's four sign-off runs took 58 to 74 s in the three CI runs
  of this RTL (the last at ea61ca5).
* The review of the victim buffer (``doc/design_review.rst``, V1 to V8)
  found two high cases from the specification alone. The RTL's count of
  beats out prevents V1. The RTL also prevents V2, a take and an install
  or a write-back pick meeting on one entry, and the victim buffer's unit
  bench (``tb/unit/cpk_map_victims_tb.sv``) drives both cases. That bench
  runs the buffer at 4 entries, reaches the cases through the buffer's
  internal state, and is not part of the CI command. The map cache's
  unit bench, probed on seeds 1 to 3, met the install case in seeds 1
  and 3 and never an insert into a picked entry.
