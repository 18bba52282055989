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

Sign-off (run 31)
=================

The whole sign-off command was run on the routed top of run 30, with the
bank of run 28. Its items in the order they printed:

.. code-block:: text

   OPEN  size         fail cells: 70583 cells (at most 51000), buffers and ties aside
   FAIL  structure    fail unread_input: 92 unread inputs not listed
   PASS  equiv, bench, coverage, placement, rtl, grid, power, macros, gatesim, parasitics, corners
   FAIL  crossings    fail unlisted/func: 18223 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 2771 pins over; worst u_bank2/cfg_bank_id[0] 3.473 ns
   FAIL  slack        fail setup/func/SS: -0.89393 ns, u_bank0/rd_data[232] to
                      g_pair[0].u_rd_merge.payload_out[329]; 1539 of 74110 endpoints miss
                      fail setup/mbist/SS: -1.0685 ns, u_mbist.u_march.busy to
                      u_map_cache.g_way[2].u_sram.u_macro/wd_in[87]
                      fail setup/shift/SS: -0.51209 ns, u_w_fifo word to m_axi_wdata (1 ns bound)
                      fail hold/func/FF: -0.006017 ns, W FIFO scan inputs; 621 endpoints
   FAIL  ir           fail drop/VDD: 2.0594 % (at most 1.8), 14.4 mV at u_bank3 (357.858, 90.384)
   PASS  lvs          7 of 7 items passed, 6009 s

The unread inputs (tkeep, the zero sideband bits and request bits 55:32,
all defined as unused in ``doc/interface.rst``) and the crossings (reset
synchronisers, handshake and Gray-pointer synchronisers cleared by the link
state machines, FIFO words qualified by them, the asynchronous TAP reset,
static scan inputs and tied bank pins) are now listed in
``signoff/terek_cpk.toml``. Run alone afterwards on the same top, structure
passes 7 of 7 and crossings 12 of 12.

Slack, electrical, IR and size stand open in ``signoff/pending``. The
sign-off command's drop is at the workload's power, 232 mW at TT with the
banks' own runs, and 2.06% on VDD at bank 3 exceeds the top's 1.8% share;
the project's own combined figure (1.40% at 1.25 times the timer's power)
underestimates that power. The slew misses start at the banks' tied
``cfg_bank_id`` pins, which share tie cells across the die.

The run ended after 3 h 6 min at -j 6 (07:24 to 10:30) with SIGNOFF FAIL.
Its last items, printed after the lines above:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 8329 s   (25 of 30 all; 16 of 20 control)
   PASS  exceptions   3 of 3 items passed, 9011 s
   PASS  clocks       33 of 33 items passed, 9013 s (port skew 26 ps clk_core, 20 ps clk_mem)
   PASS  constrained  26 of 26 items passed, 9013 s
   PASS  sdc          34 of 34 items passed, 9016 s
   FAIL  routing      5 of 9 items passed, 9757 s
                      fail rules/Metal_Spacing/M4..M7: 13 markers, wires and pins
                      against the notch's obstructions at its inner corner and
                      south edge (x 282.8 to 390.3 um, y 384.0 to 394.7 um)
   PASS  drc          3 of 3 items passed, 11154 s (511 of 2,552 windows)
   OPEN  levels       build/signoff/cpk_bank/report.json says OPEN
   SIGNOFF FAIL terek_cpk (not signed off): 20 passed; failed: structure,
   crossings, routing, ir, slack, electrical; open: mutants, size, levels

Electrical also failed ``port_buffers``: s_axis_cmp_tuser[8], [10] and [11]
meet logic with no buffer between. Structure and crossings failed on the
configuration the run started with; their entries were added while it ran
(see above). The 13 routing markers are spacing to the notch's
obstructions, which the router reports as not counted (53 such markers in
the route and ECO logs) rather than as violations, so its 0 is not the
sign-off figure. The figures of this run are in ``runs/signoff.csv``.

Next steps, from the reports: move each bank's wide buses to the middle of
its port edge, away from the junctions where two banks meet; keep the W
FIFO's storage next to the AXI registers without overflowing the hub;
give each bank its own tie cells; repair the mbist and shift modes in
passes of their own; and end the rows under the notch one row lower so the
grid reaches their VSS rail.

Known weaknesses found on the way:

- The func and mbist setup exception on the scan data into the banks ends
  on the banks' scan_in pins. Sign-off times the banks as macros, where
  these are leaf pins, but in the own flat timing they are hierarchical
  pins and the exception does nothing, so flat timing shows the scan-in
  paths at -304 and -414 ps. Written with ``-through`` it would hold in
  both.
- The bank's view stamps hash every constraints file, so an edit of the
  top's SDC remakes the bank's views (with the same content).
- Global route ends with 24 to 270 gcell edges over capacity on the top;
  detailed routing closed each time, but the global-route figures are not
  clean.
