==================================================
Runs 29 to 31: top bench checks, routing, sign-off
==================================================

Bench checks (run 29)
=====================

The top's bench, coverage and mutant checks were run alone on the frozen
RTL with the bench's new directed steps (``--only
lock,design,bench,coverage,mutants``):

=================  ======================================  ===========
Check              Result                                  Bar
=================  ======================================  ===========
bench              4 runs pass, 60 s in all                40 s (note)
coverage           lines 95.7%, branches 93.4%             90%
mutants, all       25 of 30                                26 of 30
mutants, control   16 of 20                                14 of 20
=================  ======================================  ===========

Five survivors of the all-modules draw need more than a short run can
reach: a counter bit that matters above 2^30 counts, a class-3 slot number
of 4,096 or more in a map write-back, a live-count slot of 2,048 or more, a
synchroniser's reset value that only gives one cycle of extra space in an
empty FIFO, and a unit bit that no legal map entry sets together with the
others. Four control survivors mostly leak slots, which shows only when a
free list runs dry.

Routing (run 30)
================

The top's first global routes overflowed where the spine meets the hub and
at the two bank junctions. The spine was widened to 124.5 um (die 432 um,
nine bump pitches), the routing reserve lowered, long nets buffered every
100 um at placement, and the spine's broadcast stages kept in regions
midway between their farthest banks. The router then finished with 0
violations, and the routed repair in each mode took setup from -1,430 to
-971.5 ps at SS. Hold is met at both corners.

================  ==========  ==========  ==========  ========
Stage             Setup SS    Hold SS     Hold FF     Cells
================  ==========  ==========  ==========  ========
routed            -1,430 ps   -241.5 ps   -213.3 ps   n/a
after repair      -971.5 ps   +2.7 ps     +0.1 ps     138,663
================  ==========  ==========  ==========  ========

The trials on the way, at global route unless noted, were:

=====  =========================================  ==========  ==========  ========
Trial  Change                                     Overflow    WNS ps      Cells
=====  =========================================  ==========  ==========  ========
T12    die 384 um, spine 86.4 um                  185,053     n/a         n/a
T13    spine 124.5 um, die 432 um                 6,943       -206.9      195,961
T14    placement density 0.55 to 0.30             1,683       -390.5      159,492
T16    W FIFO in a region (taken back)            54,459      -679.4      205,183
T19    repair on plain tables, setup only         46          -1,221      130,075
T27    repeaters every 100 um, routed repair      65          -971.5      138,663
=====  =========================================  ==========  ==========  ========

Overflow is counted before repair. Until T19 the layout tool's default
repair buffered about 25,000 nets into and over the banks against
coupling, which no limit asks for, and the added buffers overflowed the
spine. Global-route parasitics of the nets into bank pins read slews up to
1.7 ns, so setup at global route cannot be judged there; T27 was judged on
extracted wires.

The misses are on the spine: bank outputs into the read and write merges
(u_bank0 to the write merge, -969 ps flat), the broadcast stages into the
far banks, and 545 nets routed at over three times their bounding box at
the hub's SRAM columns and the bank junctions. Flat timing with the banks'
netlists and parasitics agrees with the view-based figure within 3 ps
(-969.1 ps), and paths inside the banks keep +38.3 ps setup and +4.4 ps
hold. The combined drop on this top with the routed bank is 1.40% VDD and
1.52% VSS at 1.25 times peak (estimate: timer power with default
activity).
