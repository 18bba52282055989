=====================================================
Runs 89 to 96: spine stage copies and hub registers
=====================================================

Cause
=====

The sign-off of run 80 (run 85) missed setup at SS by 207.8 ps in func
and mbist modes. Of its 262 failing func endpoints, 205 were inputs of
banks 0 and 3 fed from the four broadcast stages (bank requests -207.8
ps, write broadcast -178.7 ps, R broadcast -171.2 ps, pulses -103.0 ps)
and 14 were the flush limit into bank 0 (-169.3 ps). Each of these stages
drove all four banks from one register in the middle of the spine, so the
run of 220 to 300 um to a far bank had to fit the half period that the
bank's input budget leaves. The paths into those stages had 137 to 376 ps
to spare. The rest were hub paths: ``m_axi_awready`` into the AW FIFO's
count (-174.8 ps), the W FIFO's read pointer into ``m_axi_wdata``
(-165.0 ps), the AR and W FIFOs' entry clock-gate enables (-151.1 and
-144.3 ps), and in shift mode the AW FIFO's length bits across the
crossing into its count (-90.7 ps).

Changes
=======

- Every bank takes its own copy of the write, request and R broadcast
  stages and of the pulse stage, each loaded only with its own bank's
  valids, with the latency of the stage it replaces (9b1aef2, 21a4722).
  Every bank also takes a copy of the flush limit. The flow holds the
  copies of banks 0 and 3 beside those banks' pins, 10 um clear of the
  junction with the middle row, and those of banks 1 and 2 in the middle
  of the spine (202ac7e).
- The R FIFO's whole head word comes from its tag register, so the R data
  leaves a flop on its way to the copies and the map cache (5658ecc).
- The AXI master takes AW requests into a two-entry output slice, so the
  FIFO pop no longer waits for ``m_axi_awready`` (1e20ee5). The AW burst
  length moves to the top of the FIFO word and is read from the tag
  register on ``clk_mem`` (9413c5e). The crossing FIFOs read their head
  and load their entries through registered one-hot selects (18043b5,
  d447e64).
- Each map SRAM way registers the march's select (ea9e982, below).
- The ECO stage repairs the hold of the scan inputs with the margin of
  the other inputs (a58316c).

The RTL changes were made after the RTL freeze, on the figures above. The
unit benches of the memory arbiter, the spine, the MBIST and the map cache
and the top bench's four runs pass on each, with the same cycles and
figures as before (basic 66,838, workload 35,160 with 48.34 GB/s and
96.2% W use, errors 48,806, evict_rate 40,670 with 0 held cycles). The
change was reviewed as ``doc/design_review.rst`` section "Spine copy
review" records.

Layout trials
=============

Each trial was built from synthesis in a build folder of its own, on the
bank of run 73, and judged at global route before it was routed.

========================  =========  =========  =========  =========  =========
Figure                    run 89     run 90     run 91     run 92     run 93
========================  =========  =========  =========  =========  =========
copies                    4, at      4, far at  3, middle  4, far at  4, far at
                          pins       pins       shared     pins       pins
hub registers             no         no         yes        yes        yes
map select registers      no         no         no         no         yes
synthesis cells           78,847     78,847     77,171     79,711     79,468
placement setup           +99.4      +62.6      +53.2      +29.2      +37.4
clock tree setup          +18.0      +33.1      -65.2      +3.0       +0.2
global route setup        -36.1      -45.2      -65.5      -130.3     -35.0
global route TNS          -124.9     -168.4     -239.4     -7,552.8   -220.5
overflowed edges after    806        33         150        113        52
repair
router violations left    n/a        0          18         0          0
routed setup, func        n/a        -98.7      n/a        -138.9     -85.7
routed setup, mbist       n/a        -610.3     n/a        -475.3     -85.7
========================  =========  =========  =========  =========  =========

With a copy beside every bank's pins (run 89), the copies of banks 2 and 3
crowded the junctions of the east bank column: 806 gcell edges over
capacity, 517 of 1,417 overflow tracks at x 280 to 300 um, y 180 to
200 um, on nets into bank 2's write copy and the read-out merge of banks
2 and 3. Run 90 keeps the middle row's copies in the middle of the spine
and routed clean, with setup at global route within 50 ps. Run 91 shared
one copy between banks 1 and 2; its wires to bank 2's write pins and the
memory-write merge of banks 2 and 3 crowded the corner of bank 2 and the
notch (242 and 196 overflow tracks at x 280 to 300 um, y 360 to 400 um),
and 18 router violations stayed there after two reroutes, so banks 1 and
2 take their own copies again.

In runs 90 and 92 the ECO stage could not mend mbist mode. Its worst path
runs from the march's ``busy`` register through the select of the map
SRAMs' BIST multiplexers, 552 of them in four ways, to ``wd_in`` of a map
SRAM: -610.3 ps (run 90) and -475.3 ps (run 92) after routing, and -664.7
and -565.5 ps after 24 and 12 repair rounds. The select net's repeaters
drove slews of 100 to 285 ps. Run 80's repair had mended the same path.
Each way now registers the select (ea9e982). The march raises its chip
enable a cycle after the select and lowers it before the select falls, so
no access sees the lag. Runs 90 and 92 were stopped in their ECO stages.

Run 93 routed clean after its first round of the router, with setup at
-85.7 ps in func and mbist modes after routing. The ECO stage repaired it
on the extracted wires in 45 rounds over 32 minutes:

==========================  ===============  ===============
Figure                      run 80           run 93
==========================  ===============  ===============
flow setup, func SS         -212.1 ps        +0.1 ps
flow setup, mbist SS        -212.1 ps        -0.1 ps
flow hold, SS and FF        +14.3, +2.8 ps   +15.4, +10.1 ps
pins over a limit, flow     929              167
cells, routed               152,769          155,670
SLVT share, top             9.6%             6.2%
==========================  ===============  ===============

The top's whole sign-off on run 93 (run 94, ``-j 10 --record``, 125
minutes, with the bank's run 75 beside it) closes the setup gap to 2.8 ps. Its lines, with
the reasons of the pending rows as they stood before this record cut
out:

.. code-block:: text

   PASS  lock, size, structure, design, placement, crossings, equiv, rtl,
         bench, grid, coverage, gatesim, parasitics, corners, macros,
         power, mutants, drc, exceptions, sdc, constrained, clocks, lvs,
         ir, routing, goals
   OPEN  electrical  slew/func/SS: 301 pins over; worst max_length37644/A
                     0.5713 ns (at most 0.32)
                     slew/func/TT: 15 pins over; worst
                     clkbuf_2_0_0__044709_/A 0.4538 ns
                     slew/func/FF: 2 pins over (the same two buffers)
   OPEN  slack       setup/func/SS: -0.002756 ns,
                     u_mem_arbiter.u_order_queue.words[0][1] to
                     u_mem_arbiter.u_ar_fifo.g_entry[5].word[13]; 1 of 82499
                     endpoints miss
                     hold/func/FF: -0.001325 ns, u_bank1/mem_cr_addr[32] to
                     g_branch[1].u_cr_stage.payload_out[32]; 2 of 82488
                     endpoints miss
                     setup/mbist/SS and hold/shift/FF, hold/mbist/FF: the
                     same paths
   OPEN  levels      cpk_bank: no run of its own has judged this GDS
   SIGNOFF OPEN terek_cpk (not signed off): 26 passed; open: slack,
   electrical, levels

==========================  ===============  ===============
Figure                      run 85           run 94
==========================  ===============  ===============
setup, func SS              -207.8 ps        -2.8 ps
                            (262 endpoints)  (1 endpoint)
setup, mbist SS             -207.8 ps        -2.8 ps
                            (471 endpoints)  (1 endpoint)
setup, shift SS             -90.7 ps         passes
hold, FF                    +0.5 ps          -1.3 ps
                                             (2 endpoints)
slew, pins over at SS       1,145            301
capacitance, pins over      3                0
==========================  ===============  ===============

The sign-off's power (54.3 mW) and static drop (0.53% on VDD, 0.69% on
VSS) leave the banks out. ``make gds-top`` wrote the bank's GDS again in
this build folder, 104 bytes longer than the one that the bank's run 75
judged, so the command found no bank run for it: its level check says so,
and the banks' power (52.24 mW each in run 75) was not added. These two
figures are therefore not the design's. With the GDS that run 75 judged
put back, a run of the power, drop and level checks alone (run 96,
``--only power,ir,levels``) counts each bank with the 52.24 mW of its own
run: 263.3 mW in all, and a drop at peak of 1.68% on VDD and 1.09% on
VSS, within the top's share of 1.8%, as on run 80's layout. Its level
check stays open on the bank's run 75, which is open on its mutant bars. The
project's own combined analysis with the timer's power reads 1.60% and
2.15% on run 93, against 1.59% and 2.18% on run 80. ``runs/signoff.csv``
holds run 94's figures, whose ``power_mw`` is the top's without the banks.

The last misses are one hub path of 2.8 ps and two hold paths of 1.3 ps
out of bank 1, small enough for a scripted ECO on the routed database.
That ECO and a further sign-off did not fit in this session, so they stay
open. 175 of the 301 slew misses at SS are scan-enable pins of the hub's
crossing FIFO entries and the map cache's victim buffer, 54 are repair
buffers' inputs, and the two at FF are buffers of one gated clock's tree.

The project's own checks on run 93 (``make signoff-scripts
HANDOFF_RUN=93``) pass except flat timing: scan shift through all ten
chains (chain 8 now holds 33,365 flip-flops, chain 9 5,115), the chain
trace, the unknown-value checks, MBIST of all 36 macros started from the
TAP with IDCODE and BYPASS, SLVT (6.2% at the top, 5.5% over the chip),
the floorplan checks with 8.4 um channels, the notch pin order and the
hand-off views with their cross-check. The combined drop at 1.25 times
peak power reads 1.60% on VDD and 2.15% on VSS. Flat timing passes hold
(+15.4 ps) and shift mode, and misses setup at SS by 30.2 ps in func mode,
from the read merge's output select to ``m_axis_rd_tuser[2]`` and
``m_axis_rd_tdata`` against their port budget, and by 91.6 ps in mbist
mode, from ``bist_run``'s synchronizer into bank 0's march (review item
S6), which the bank's timing view passes in sign-off.

``make ci`` passed at ea9e982 from a clean clone with an empty HOME, 7 of
7 steps, in 52 minutes with ``CI_JOBS=4`` beside this sign-off.

Not done
========

- The eviction-rate requirement fails in the long regression (run 95, on
  15b3414)
  (``+test=evict_rate +seed=16 +long``): the stream is held for 12
  cycles. A probe of the bank's writer shows it needs about 32.5 cycles
  per 256 B page against the 32 that R13 allows. Its tail fold takes 19.6
  cycles per 256 B tail against the 12 of the specification's own-path
  table, and it waits about 12 cycles per image for the single burst
  buffer of the memory request unit before the next fold. The backlog
  grows by about half a cycle per page until a bank's 48 write-table
  credits run out (near cycle 37,500). With 2,000 overwrites the stream is
  held 4,178 cycles. The fix lies in the bank (an image close that does
  not hold the writer, or a second burst buffer) and needs the bank's
  layout and sign-off again, so it is not made here. The short sign-off
  run holds the stream for 0 cycles.
- The top bench checks no latency per bank (review item S8).
- The top bench's four runs still take about 45 s (run 87). No shorter
  run kept every mutant catch: map-table reads after 2 cycles in the whole
  basic run (60,757 cycles) is the run that lost the catch of mutant 27
  before, and the bench's stimulus draws from one random stream, so any
  change in cycle count redraws every later step.
