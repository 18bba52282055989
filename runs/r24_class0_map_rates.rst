=====================================================================
Run record 24: class 0 slots, the map pipeline and the rate runs
=====================================================================

1. Scope
========

This record covers the repairs of three faults and the layout of both
levels that carries them: class 0 running out of slots, so that an
overwrite never committed; write and overwrite rates that fell with the
DRAM read latency, because the map cache handled one miss at a time and
one operation every four cycles; and the writer's page time (run record
23). It also covers the rebuild of both levels on a new machine and the
combined IR drop on the workload's power. Runs 97 to 105 belong to it.

2. Rebuild from an empty build folder
=====================================

Run 97 rebuilt both levels at b806d03 from an empty build folder on a new
machine. The bank reached its views in 1.5 minutes and the top its final
views in 41 minutes. Every recorded figure repeated run 73's bank (+34.4 ps,
68,591 cells) and run 93's top (-35.0 ps at global route, +0.1 ps and
155,670 cells after the ECO). The bank's power and drop on that build
(``--only power,ir``) were 52.2 mW and 0.27%.

3. Faults and their tests
=========================

Each repair has a test that failed before it and passes after it. The
bank's tests are in ``make bench-bank-long`` and the top's in
``make bench-rates``, both outside the sign-off runs, whose run time is
limited. The top's rate runs answer writes 1,000 clk_mem cycles after the
last W beat and every read, the map table's included, after the latency
given.

==============================================  =====================  =====================
Run                                             b806d03                e2570ad
==============================================  =====================  =====================
bank class0 (every page two class 0 slots)      0 of 20 overwrites     20 of 20, slowest 70
                                                commit, FAIL           cycles
top slot_exhaustion seed 21                     overwrite never        PASS, longest hold
                                                commits, FAIL          266 cycles
top overwrite_rate seed 22, read 60             10,751 held, FAIL      0 held
top overwrite_rate seed 22, read 140            not run                0 held
top workload seeds 23 and 24, read 60           48.59, 48.56 GB/s      48.88, 48.77 GB/s
top workload seeds 25 and 26, read 100          48.44, 42.81 (FAIL)    48.66, 48.63 GB/s
top workload seeds 27 and 28, read 140          43.94, 42.45 (FAIL)    48.51, 48.10 GB/s
top workload seed 29, read 300, no reads        25.81 GB/s, FAIL       48.79 GB/s
top worst map order seed 30, read 100           15.28 GB/s, FAIL       18.98 GB/s, FAIL
bank rate seed 9 (cycles per 256 B page)        32.71, FAIL            24.07
top evict_rate seed 16 long                     12 held, FAIL          0 held
==============================================  =====================  =====================

The workload runs measure from the end of the first round to the end of the
fourth, so the first writes of the pages and their map misses count.

Class 0 holds 16,384 slots a bank now, with 14-bit slot numbers, the
93-bit map entry and the DRAM map of the interface. The bank's class 0
audit no longer counts free slots inside the bank, because the sign-off
command requires the bench to stay at the ports (run 99 failed its design
check on it); since the bank's 4,096 pages cannot hold all 16,384 slots, a
lost class 0 slot is now seen only by the allocator's unit bench.

The map cache issues up to one operation a cycle, with interlocks on the
sets of writers in flight, and keeps up to eight misses outstanding
(specification, section Map pipeline). The map queue model checks its
rules at two pages in one set. The worst map order still fails: each dirty
victim holds one of the four victim-buffer entries for about 1,300 cycles
until its write-back response. A 24-entry buffer with an install issue rule
raised that run to 45.39 GB/s, but added 8,800 cells at synthesis (93,062
against 84,259), so it was not laid out and the run stays a listed miss.

The sign-off workload and eviction-rate runs now read DRAM after 140
clk_mem cycles, the latency the specification states, and give 48.52 GB/s
and 0 held cycles on the laid-out RTL.

4. Bank layout
==============

Run 98 laid out the bank at f5853bb. It synthesized to 55,585 cells
(54,364 before), and at the 53% start utilization its outline grew from
149.148 to 152.388 um wide, 27,978 um2 against the 27,384 of the frozen
RTL. It routed with 0 violations, +13.8 ps setup and 70,282 cells.

Run 99, its first sign-off, failed design and gatesim on the bank bench's
reach into the allocator and failed the outline goal. Run 103, on the
bench that stays at its ports, is listed in section 6.

5. Top layout
=============

The wider bank took 6.5 um from the spine, and the map cache's new logic
(about 4,600 cells) settled in the spine west of the east junction. The
runs below were made on the top of e2570ad.

=====  ==============================================  =============================================
Run    Change                                          Result
=====  ==============================================  =============================================
100    none                                            global route -94.7 ps, 1,191 edges over and
                                                       1,134 short of tracks; detailed route ended
                                                       at 34 violations (east junction, notch corner)
101    map cache held in a region in the hub           placement -244 ps, global route 20,000 edges
                                                       over; stopped
102    soft blockages at 10% density at the two        global route -273.3 ps, 928 over, 30 short;
       junctions and bank 2's corner under the notch   detailed route stalled near 5,700; stopped
104    soft blockages at the two junctions only        global route -64.9 ps, 247 over, 4 short;
                                                       detailed route ended at 25 violations, all at
                                                       bank 2's corner under the notch
=====  ==============================================  =============================================

The route fix stage (``flow/terek_cpk/fix.tcl``) then moved the 247 cells
within 3 um of run 104's markers out of that area and rerouted 411 nets,
which left no violation. A first try of run 102's blockages as hard
partial blockages stopped at placement, where tap cells lay under them.
After run 104's detailed route the route script
was changed only in what follows its database write, and the global route
was repeated with the same figures, so the detailed route was not repeated.

The ECO stage then repaired the routed top from -229.9 ps setup and
-33.5 ps hold (with the inputs' hold margin) to the figures below, as the
layout tool reads them. The read merge of banks 2 and 3
(``g_pair[1].u_rd_merge``) holds the worst setup paths, because the east
junction's blockage keeps its cells off the junction where its banks'
pins meet.

=====================  ==========  ==========
Figure (run 104)       SS          FF
=====================  ==========  ==========
Setup, func and mbist  -40.3 ps    +201.2 ps
Hold, every mode       +11.1 ps    +9.9 ps
TNS                    -516.1 ps
Cells                  162,588
SLVT share             8.8%
=====================  ==========  ==========

The final DEF first carried the junction blockages as soft and partial at
once, which DEF does not allow, and the sign-off command's equivalence
check stopped on it (the first try of run 105). The ECO stage now takes
them out before it writes the views, and the same step was run on run
104's final database, which changed only the DEF's blockage section; the
GDS was streamed again from it.

The build folder of run 104 keeps the route fix, the ECO and the final
views, but its stages up to the detailed route were overwritten after the
ECO by a make run in a work tree whose flow scripts had been checked out
at an earlier commit. That run repeated run 100 and stopped at its 34
violations. The committed scripts rebuild run 104 from synthesis.

6. Sign-off
===========

The bank's whole sign-off (run 103, ``-j 4 --record``, 62 minutes) ended
open on its mutant bar and its outline goal:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, lvs, crossings,
         macros, equiv, bench, rtl, parasitics, electrical, corners, slack,
         power, routing, coverage, ir, gatesim, drc, exceptions, clocks,
         constrained, sdc
   OPEN  mutants  fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  goals    fail die_area_um2: 27978 (at most 27384)
   SIGNOFF OPEN cpk_bank (not signed off): 26 passed; open: mutants, goals

Its figures: +23.7 ps setup, +1.3 ps hold, 55,577 synthesized cells,
52.66 mW and 0.45% drop. The first run of the bank (run 99) failed design
and gatesim, because the class 0 audit read registers inside the bank. It
also failed power and IR, which were not analysed; both pass in run 103 on
the same layout. The bank's synthesized netlist was written again, with the
same cell count, by another work tree's synthesis while run 99 ran, which may
have caused them.

The bank's bench then gained two checks (class 1 slots numbered from 4,096
up in the spill run, and four-tail slots through a full live-count cache in
the counts run). The mutant check alone (run 106) then caught 26 of 30
over all modules and 16 of 20 in control logic, and the bank's whole
sign-off on that bench (run 107, ``-j 3 --record``, 95 minutes) ended open
on its outline goal alone, with the figures of run 103:

.. code-block:: text

   SIGNOFF OPEN cpk_bank (not signed off): 27 passed; open: goals

The top's sign-off (run 105, ``-j 9``) was killed by the kernel's
out-of-memory handler after 46 minutes, with 26 GB resident, while the
bank's sign-off, a mutant run and two bench builds ran beside it. Its
first 18 checks had ended:

.. code-block:: text

   PASS  lock, size, design, structure, placement, grid, bench, equiv,
         crossings, coverage, rtl, gatesim, macros, power, parasitics,
         corners
   OPEN  electrical  slew/func/SS: 503 pins over; worst rebuffer11003/A
                     0.8077 ns (at most 0.32); 83 at TT, 49 at FF
   OPEN  slack       setup/func/SS: -0.04122 ns,
                     u_mem_arbiter.u_r_fifo.rd_head_tag[515] to
                     rd_head_tag[141]; 32 of 84477 endpoints miss
                     setup/mbist/SS: the same

Hold passed at every corner and in every mode. Routing, DRC, LVS, IR,
clocks, the constraint and exception audit, mutants, goals and the level
check were not run on this top, and the run wrote no record, so the top's
rows of ``runs/signoff.csv`` are still those of run 94.

The CI run at 9827aa6 (from a clean clone, empty HOME, four jobs beside the
sign-off) passed lock, place, equivalence, both early sign-offs and the
floorplan check in 67 minutes. Its bench step, with coverage now, passed
design, bench and coverage and failed mutants: 24 of 30 over all modules,
with survivors 2, 12, 15, 24, 25 and 29. Of these, 2 is bit 30 of an event
counter, 25 a splice select that no legal length reaches, 12 bank 0's spill
address, which no sign-off run spills, and 24 a bit of a class 3 slot
number that only the 512th class 3 slot of bank 3 sets. A version of 15
applied by hand (the map's wait flag inverted at its output) fails the
basic run, so the drawn mutant acts otherwise, and it was not found how.

7. Combined IR drop
===================

``make ir-combined`` now reads each level's instance power from the
``power/instances.tsv`` of that level's sign-off run, the sustained
workload's power, and fails where a table is missing. Run 108 read the
tables of runs 103 (the bank, the same layout as run 107) and 105 (the
top), with the SRAMs at the power the requirements give, at 1.25 times that
power:

===============================  ==========  ==========
Drop at 1.25 x peak (run 108)    VDD         VSS
===============================  ==========  ==========
Bank, contact points to cells    0.74%       0.64%
Top cells                        0.74%       0.63%
Top and bank, at the worst bank  1.07%       1.69%
Limit                            3%          3%
===============================  ==========  ==========

The bank's own sign-off reads 0.45% at peak at its own feed points (run
107), which are the 912 VDD points of the 149.148 um bank; the list for the
wider bank (950) was written after it.

Flat timing of the routed top with the banks' netlists and parasitics
(``make flat-timing``, run 109) fails setup at SS by 106.6 ps in func and
mbist modes on a path to or from a port. Its register-to-register worst is
the R FIFO head's -40.3 ps, and every path into, out of and inside the
banks passes (+32.7 ps at the least). Hold passes by 1.0 ps at FF, and
shift mode passes at both corners.

8. Not checked
==============

* The review findings M3, M4, M6 to M8, M13 and M14
  (``doc/design_review.rst``) have no test.
* The bank bench no longer detects a lost class 0 slot, and a count-0
  live-count entry that is never freed is not checked by any bank run.
* The scan, unknown-value and MBIST simulations of the netlists, the
  hand-off views and the layout checks other than the notch pin table were
  not run on this layout, and the port path of flat timing's worst slack
  was not read.
* The top's sign-off did not reach routing, DRC, LVS, IR, clocks, the
  audit of constraints and exceptions, mutants and the level check.
* A check of the free-list spill stack's addresses in the bench's DRAM
  model, with the spill run moved to bank 0 and the hazards and resets runs
  added as an extra bench (run 110, mutants alone), caught mutant 12 but
  left 2, 15, 24, 25 and 29, so the top stayed below its bar (25 of 30,
  83.3%, in 35 minutes at five jobs). It was not kept, because its three
  runs would lengthen CI's mutant step by about half for one mutant.
