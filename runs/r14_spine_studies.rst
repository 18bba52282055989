===================================================================
Runs 37 to 42: clean rebuild, spine studies, port buffers, sign-off
===================================================================

Clean rebuild (runs 37 and 38)
==============================

Both levels were built again from an empty build folder on commit
8ae82e4. The flow repeated the earlier build exactly: the bank's GDS,
abstract and timing views came out byte for byte the same in two builds,
and the top's placement (+59.0 ps), global route (-1,227.1 ps setup at
SS, 127 gcell edges over) and routed result after the ECO (-1,413.2 ps,
152,547 cells, run 38) are those of run 34. The bank's whole
sign-off on this build (run 37, ``-j 8``, 55 minutes) ends as run 36 did:

.. code-block:: text

   PASS  26 checks, among them slack (+41.2 ps setup, +2.0 ps hold),
         drc, lvs, ir, gatesim, coverage and equiv
   OPEN  mutants      18 of 30 caught (bar 26); control 13 of 20 (bar 14)
   SIGNOFF OPEN cpk_bank (not signed off): 26 passed; open: mutants

Spine stage placement (run 39 and three trials)
===============================================

The top's worst paths are single spine stages that span 190 to 280 um
to the far banks: bank 0's ``rd_data`` into the first read-merge pair
node, bank 3's buses into the second, and the broadcast stages (read
data, write root, bank requests) into banks 0 and 3. In the layout of
run 34 the placer put each pair node beside its nearer bank, so the far
bank's bus ran about 190 um inside the bank's 0.5 ns port budget; bank
0's ``rd_data[158]`` drove 87 fF unbuffered, and the routed repair put
26,456 of its cells back because their routes did not fit. Four ways of
holding the stages in the spine were tried, each judged at global route
with the merge nodes and stages in placement regions:

=====  ==================================================  ==========  ===============  =========================
Trial  Change against run 38                               Setup SS    Short edges      Detailed route
=====  ==================================================  ==========  ===============  =========================
A      pair nodes midway between their banks, W FIFO in    -790 ps     peak 599% at     not started
       a region of the hub                                             the hub's edge
B      pair nodes at their banks' port edges               -395 ps     1,194, peak      281k to 140k, stopped
                                                                       275%
C      three columns: pair nodes halfway between their     -645 ps     33, peak 145%    270k, 31k, then 198k
       banks' pins in the side columns, broadcast stages                                at iteration 11, stopped
       and read root in the middle; the broadcast
       stages clocked 200 ps early
D      C, with no rows within 10 um of a bank's port       -779.3 ps   3, peak 133%;    223k to 1,014 in five
(39)   edge or in the strips above the banks                           2,720 edges      iterations, then 185 to
                                                                       over (run 38:    507 for 17 more, stopped
                                                                       127)
=====  ==================================================  ==========  ===============  =========================

In trial B the bank-to-pair paths came within 99 to 243 ps, but the
broadcast stages still missed banks 0 and 3 by 240 to 395 ps, while the
paths into those stages had 197 to 294 ps to spare; that slack is what
trial C moved by clocking the stages early (from the clock port on
trunks of their own, like the banks, at 572 to 591 ps against a register
median of 775 ps). In C the broadcast paths to bank 3 still missed by
645 ps: their repeaters stood 1 to 5 um from the pins of banks 2 and 3,
where the routes had to go round the pin wires, and carried two to four
times the wire of the placement estimate, which had given the same
paths 254 ps to spare. Trial D kept those rows free and cut the short
edges from 33 to 3, but its router markers settled at the two bank
junctions (x 149 to 151 and 280 to 283 um, y 183 to 192 um) and round the
east pair nodes. Repair on the global routes of C was tried once and
added 53,659 buffers on 50,777 nets, and was not kept.

Every version that holds the stages where their timing wants them puts
cells where four banks' buses turn into the spine, and none routed. The
scripts of trials A to C were not kept; trial D is run 39. The layout of
run 34 stays, and the remedy for these paths remains a further stage
toward the far banks in the RTL (``runs/r13_top_fixes.rst``).

Port buffers (runs 40 and 41)
=============================

On the layout of run 34 four inputs reached logic without a port buffer
(``s_axis_cmp_tuser[9]`` and ``[10]``, ``trst_n`` and ``scan_en``;
``req_data[59]`` also had two loads after placement). Timing-driven global
placement had already put a buffer behind each of them, so the port
buffering passed them over, and repair later took that buffer out or split
it. ``scan_en`` is held constant in every mode, so neither step buffers it.

Run 40 kept every port's buffer or inverter from the end of the design
repair at placement, with an explicit buffer on ``scan_en``, and checked
that no input meets logic directly. The check named the five ports above
on the placement of run 38 and none on its own. The change moved the
placement (+41.7 ps against +59.0 ps) and the global route (-1,432.8 ps,
99 edges over), and detailed routing left 8 violations at bank 3's
upper corner (x 282.3 to 283.2 um, y 183.6 to 185.4 um) after 64
iterations and two reroutes of the marked nets, so it was not taken.

Run 41 leaves placement and routing as they are and gives each such input
a buffer beside its port in the ECO stage, on the routed database, before
the repair rounds. Both nets are routed again incrementally.

==========================  ===============  ===============
Figure                      run 38           run 41
==========================  ===============  ===============
inputs without a buffer     4                0
flow setup, func SS         -1,413.2 ps      -1,409.2 ps
flow setup, func FF         -494.6 ps        -487.9 ps
flow hold, FF               +2.0 ps          +2.0 ps
cells, routed               152,547          150,470
router violations           0                0
==========================  ===============  ===============

The four rerouted nets and the buffers took 23 router violations in the
first iteration and none in the second. ``req_data[59]`` reached one
buffer again by the end of routing. The repair rounds of run 41 then took
a different course (37 rounds against 59) and ended 2,077 cells smaller.

The project's own checks on run 41: the scan shift through every chain,
the unknown-value check and MBIST of all 36 macros from the TAP pass on
the final netlists of both levels; flat timing with the banks' netlists
and parasitics gives -1,402.4 ps setup at SS in func and mbist modes and
-431.4 ps in shift, and hold +5.7 ps at SS and +2.0 ps at FF, within 7 ps
of the view-based figures; the combined drop at 1.25 times peak is 1.48%
on VDD and 1.87% on VSS (timer power, estimate; limit 3%); the SLVT
share is 7.5% at the top and 5.9% over the chip. Two of the checks failed
first. The floorplan check reported scan chain 8 broken at
``u_map_cache.g_way[2].port_addr[0]``, where the repair had put a kit
clock inverter (CKINVDCx20) on the scan path, which the chain trace did not
count as an inverter; it now does, and still fails on its broken inputs.
The notch pin check found six south-edge rows of the interface's pin
table 0.3 um off and five pins on M5 where the table gave M7: the table
had been written from a layout before the banks moved to x = 282.852 um.
It was written again from run 41 with the same pin order.

Top sign-off (run 42)
=====================

The whole sign-off command was run on the routed top of run 41 (commit
19e8dab, ``-j 6 --record``, 2 h 25 min), in the same build as the bank's
run 37. It ends SIGNOFF OPEN with no failed check, where run 33 had failed
its level check:

.. code-block:: text

   PASS  lock, design, structure, equiv, bench, coverage, crossings,
         placement, gatesim, rtl, grid, parasitics, corners, power, lvs,
         macros, ir, routing, drc, exceptions, clocks, constrained, sdc,
         goals
   OPEN  size         70861 cells (at most 51000), buffers and ties aside
   OPEN  electrical   slew/func/SS: 2686 pins over; worst rebuffer12602/A
                      1.462 ns (at most 0.32); capacitance: 14 pins over,
                      worst rebuffer60402/Y 69.97 fF (at most 46.08)
   OPEN  slack        setup/func/SS -1.4263 ns, u_bank0/rd_data[158] to
                      g_pair[0].u_rd_merge.payload_out[255]; 1607 of
                      74116 endpoints miss; setup/mbist/SS -1.4263 ns;
                      setup/shift/SS -0.40843 ns, W FIFO word to
                      m_axi_wdata[248]
   OPEN  mutants      25 of 30 caught (bar 26); control passes
   OPEN  levels       cpk_bank: build/signoff/cpk_bank/report.json says OPEN
   SIGNOFF OPEN terek_cpk (not signed off): 24 passed; open: mutants,
   size, slack, electrical, levels

==========================  ===============  ===============
Figure                      run 35           run 42
==========================  ===============  ===============
setup, func SS              -1,431 ps        -1,426 ps
  endpoints missing         1,608            1,607
setup, mbist SS             -1,431 ps        -1,426 ps
setup, shift SS             -493 ps          -408 ps
hold, FF                    +1.2 ps          +1.2 ps
slew misses at SS           2,058            2,686
capacitance misses          7                14
inputs without a buffer     3                0
==========================  ===============  ===============

Hold passes in every mode and corner, and every input now has a port
buffer. The repair rounds of run 41 left more slew misses than those of
run 34 (2,686 against 2,058), led by repair buffers' inputs at 1.46 ns;
where the added misses lie was not examined. The command's power item read 233.75 mW at TT on the workload run, and the
top's IR drop passes against its 1.8% share.

Bench for the mutant survivors (run 43)
=======================================

Run 37 left 12 survivors in the bank's draw. New directed steps answer
those that a short run can reach: six dropped pages of nearly 4 KB a
bank followed by a whole page (a drop that keeps its staging rows leaves
the page stuck), live counts filled again from DRAM after their
write-backs, a lap of bank 0's write table committed while reads of a
4 KB page continue and a second lap that needs every entry back, a whole
lap of failing pages before the lap that must commit, and two laps of
64 B pages against a 2,000-cycle write latency to fill the write tables.
Run 43 is the command's lock, design, bench, coverage and mutant checks
alone on this bench (commit 9555639), at both levels.

==========================  ===============  ===============
Figure                      runs 37 / 42     run 43
==========================  ===============  ===============
bank mutants, all           18 of 30         21 of 30
bank mutants, control       13 of 20         13 of 20
top mutants, all            25 of 30         26 of 30
top mutants, control        16 of 20         17 of 20
bench, four runs            69 s             75 s
==========================  ===============  ===============

At the top both bars are now met. The command's mutant check of run 43
still failed on one item, because the pending row for the top's mutant
bars was listed while nothing failed under it; the row has been taken
out. Bench and coverage pass at both levels.

The bank's newly caught mutants are the pending-free read-wait countdown
and the lost staging rows of a dropped page (basic run), and a response
record's kind bit (errors run). The bench's run times were measured
alone on a loaded machine; the command asks for 40 s in all.

The bank's remaining survivors: the march's fail flag needs a faulty
SRAM; three SRAM enables stuck on in the BIST multiplexer only add reads
or writes that the model answers harmlessly; the free-list fill buffer
and the held tail-placement registers are loaded again with the same
data; the bank's last-beat flag is rebuilt by the top's arbiter; four
mutants only leak a slot or a count entry, which shows once a free list
of 8,192 slots runs dry; the class-1 spill commit needs more than 224
free class-1 slots in one bank (about 23,000 cycles of 1 KB pages); the
control-read tail pointer needs fills that alternate between count lines
of different counts; an extra fold read on a staging SRAM changes only
an unused output; and two in-flight table accept enables need a full
table at every entry while the oldest page still waits.

Known weaknesses
================

- The top's setup misses by 1.4 ns at SS on the far banks' spine paths;
  the layout alone does not control these paths (above).
- The scan-data exception into the banks in func and mbist modes ends on
  the banks' scan_in pins (``-to``), which flat timing sees as
  hierarchical pins; written with ``-through`` it would hold in both.
- The bench's four runs take 63 s against the 40 s that the command asks
  for (runs 44 and 45, ``runs/r16_bench_time.rst``). Five map
  initialisations of 7,437 cycles, the workload's window and audit, the
  MBIST and TAP steps and one map fill for every page first touched after a
  reset make up most of it. A read latency of 2 cycles in the basic and
  eviction-rate runs would bring it to 54 s, but two mutants then survive.

Runs 44 and 45 took up the other bench items of this list. The held read
(R3) now sees its page's new version commit during the hold, the directed
steps check from the ports that their stimulus reached its aim, and the wait
of the errors run was found to be one map fill per new page at each commit,
which the map cache makes one at a time.
