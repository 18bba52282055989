=========================================
Runs 44 to 47: the bank's own testbench
=========================================

Until run 43 the bank was judged by the top-level testbench, which reaches a
bank only through the distributor, the map and the arbiter. Run 43 left the
bank at 21 of 30 mutants over all modules and 13 of 20 in control logic
(bars 26 and 14). The bank now has a testbench of its own, written from the
new section on the bank interface in the specification, and
``designs/cpk_bank.json`` names it as the bank's sign-off bench.

The bench
=========

``tb/bank/tb_cpk_bank.sv`` holds the bank once as ``dut`` with its default
parameters and drives it only at its ports. ``cpk_bank_spine.sv`` plays the
distributor (row and page credits, framing and drops, shared fields random
between beats), the map (one request at a time, acknowledges with the
replaced entry, reads held while their page is in flight, at most 8 reads
open) and the read-out checker. ``cpk_bank_dram.sv`` plays the arbiter and
DRAM: AW, AR and control-read credits, grants spaced by the burst length,
B responses in order with a set latency, R beats on a bus that carries
random data and responses between the bank's own beats, and error responses
by region. ``cpk_bank_ref.sv`` is the bank-side reference: versions in
acceptance order, the map, a DRAM image and the slots of every live version.

The checks are the following. Every W beat comes exactly 2 cycles after its
grant plus its place in the burst, with ``mem_w_last`` on the last beat only,
and with the strobes of its region. No DRAM write touches a slot, or a tail's
bytes in a slot, of a version that is live or still being read. A commit
comes only for the oldest page in flight, after every body burst and image
burst of the page has had an OKAY response since its acceptance, with the
page's bytes in DRAM; an abort only for a drop or after a write error. Every
AR burst matches the burst plan of its read, every page-read beat gives one
read-out or skip beat 3 cycles later, and every read-out beat matches the
version the read named, with its kind, keep, last and length. The event
pulses are checked cycle by cycle, the retry pulses against the error counts,
and every credit is back at the end of each run.

The release and counts runs end with a class 0 audit. After a drain, every
class 0 slot is either held by a mapped page or free. The audit writes the
pages that are mapped again so that each holds two slots, then writes exactly
as many new pages of 513 to 575 bytes, each taking a body slot and a tail slot
of its own, as there are free slots. A slot lost earlier in the run leaves the
last page without a slot, and the drain fails.

The runs and their times are listed below, measured alone in Verilator
(``make bench-bank``) and each also passing in the four-state simulator.

===========  ======================================================  ========  =======
Run          Content                                                 Cycles    Time
===========  ======================================================  ========  =======
basic        every length class and tail position, unmapped reads,   19,959    0.6 s
             overwrites with reads, drops of each shape, flush
             times 0 and 4,000, one page read twice
random       1,100 pages over 48 pages, 4% drops, errors on pool     125,918   5.1 s
             writes, live-count write-backs, control reads and page
             reads, random latencies and credit delays
table        150 pages against a 600-cycle write latency with a      57,000    2.0 s
             tail slot each, so the table is full with its oldest
             page at every entry, then 110 pages one at a time
release      14 rounds of 12 overwrites whose releases a held read   176,245   5.6 s
             keeps back, with 3 drops behind them; class 0 audit
counts       320 new pages against a 900-cycle write latency, so     183,114   6.8 s
             the victim buffer fills; misses with slow fills;
             write-back and fill errors; class 0 audit
spill        260 class 1 pages freed, three spills (one failing),    43,236    1.6 s
             300 class 1 pages taken again through three fills
mbist        March C- cut short by test mode, a whole run of 5,100   10,718    0.3 s
             to 5,140 cycles, a request held across reset, traffic
             after the reset
workload     the bank's share of the sustained workload (below)      43,052    2.2 s
===========  ======================================================  ========  =======

The eight runs take 24.2 s together, against 40 s. The workload run offers
pages of 3,500 to 4,095 bytes at 0.75 beat a cycle, one page per four page
times as in the block's bank order, with a W share of 0.2 beat a cycle and a
write latency of 1,250 cycles. It prints ``FIGURE write_gbps 11.74`` (the
bank's quarter of 48 GB/s, less the first beats' share of the window),
``FIGURE w_use_pct 94.2`` and ``FIGURE held_cycles 0``, and fails on any
cycle in which a page waits for credits.

Coverage
========

The bank bench alone reaches 99.24% of the bank's lines (1,439 of 1,450)
and 99.06% of its branches (635 of 641) in the command's coverage check, with
no exclusion. The branches not reached are the free-list fill's error and
short-space arms, the control-read refusal of a list fill, two unused state
codes and the march's compare failure.

Mutants
=======

The command's lock, design, bench, coverage and mutant checks were run on
the new bench three times. Run 44 had no mutant check. Run 45 ended at 25 of
30 and 16 of 20, and its survivor 92 (the march's ``down`` flag inverted)
showed a fault in the bench: the mbist run made a new reference after its
core reset, which dropped the count of failed checks, so the run printed
BENCH PASS after four failed checks. The reference now keeps the count
across the reset, and run 46 is the mutant check of the corrected bench, in
which the mbist run's length check catches survivor 92.

==========================  ===============  ===============  ===============
Figure                      run 43           run 45           run 46
==========================  ===============  ===============  ===============
bench                       top, 4 runs      bank, 8 runs     bank, 8 runs
bank mutants, all           21 of 30         25 of 30         25 of 30
bank mutants, control       13 of 20         16 of 20         17 of 20
mutant check time           about 50 min     628 s            632 s
==========================  ===============  ===============  ===============

Every run-43 survivor that the bank's ports can reach is now caught: the
abort's free job done flag (by the commit order check, after a release job
took the table's read port), a victim-buffer entry taken out of turn (lost
evictions leave fresh slots' counts unwritten, and their fills bring garbage
back), the class 1 spill commit (the list runs dry behind a spill that never
committed), a live-count entry whose fill flag drops early or whose fill is
never applied (the audit), the control-read tail pointer, ``mem_w_last`` and
the in-flight entry cleared while the table is full.

Survivors
=========

The survivors of run 46 are listed below with the reason that no bench
under the command's rules reaches them.

=========  =====================================================================
Mutant     Reason
=========  =====================================================================
3          The march's fail flag can only rise on a read that differs from
           what was written, which needs a faulty SRAM. The bench may not
           reach inside the design or replace the macro's model.
6          ``gen`` of in-flight entry 25 differs only in a cycle where a page
           is accepted into entry 25 while the writer finishes entry 25. An
           entry is accepted again only after its release, which comes after
           its writer finished, so no legal page stream makes both happen.
16         The class 0 list SRAM's write enable stuck on while not in test
           writes the push bus into the word being read or spilled. That word
           has just been read and is written again before it is next read.
20         The fill buffer is loaded in every wait cycle instead of the
           response cycle alone. The response cycle loads it last, with the
           right data, so the buffer holds the same words when they are used.
26         Staging SRAM 2 enabled in every cycle only adds reads. Every
           reader takes SRAM data in the cycle after its own read, so the
           extra reads change no output.
90         SRAM 1 also reads when the fold reads pair 1. SRAM 1's data is
           not selected for a pair 1 read and is read afresh before any use.
94         The held tail-placement registers load in every cycle. Their value
           is used only in a cycle after a load of the same data, except
           after two commit acknowledges in consecutive cycles, which one
           request outstanding at a time rules out.
103        The BIST chip enable of staging SRAM 1 stuck on only adds reads
           in BIST's idle cycles, whose data the march does not compare.
=========  =====================================================================

The control bar of 14 is met with 17. The bar of 26 over all modules is not:
five of the thirty mutants in that draw (3, 6, 16, 20 and 26) change no
output under any input that the interface allows, so 25 is the most that
a bench under the command's rules can catch in this draw. The command lists
them as survivors because its proofs did not finish, and mutant 26 falls
under its rule for a RAM's idle pins, whose analysis did not finish on the
bank either. The command's own lines for run 46:

.. code-block:: text

   PASS  bench        11 of 11 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 87 s
   OPEN  mutants      1 of 2 items passed, 632 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
         equivalent, 1 set aside)
         control: 85 % (at least 70), 17 of 20 caught (1 others proved
         equivalent)

Run 47 repeats the lock, design, bench and coverage checks on the bench
after two unused fields were taken out of the reference.

Unchecked and weaknesses
========================

- The audit covers class 0 only. A lost slot of classes 1 to 3 shows only
  where the run frees and takes that class again (the spill run for class 1).
- The bench drives no core reset during traffic and no memory-side reset;
  those stay with the top-level bench.
- Map acknowledges come 2 to 24 cycles after their request and reads are
  never issued for a page in flight, as the map does; the bank's own
  read-wait rule for reads of an older entry across a newer acceptance is
  reached only through reads held in DRAM.
- The bench's cycle counts come from Verilator's random generator; the
  four-state simulator runs the same tests with other random draws, and all
  eight pass in both.
- ``runs/signoff.csv`` still holds the bench figures of the top-level bench;
  it is rewritten by a recorded sign-off.
