=============================================================
Runs 48 to 63: spine timing plan, bank budgets, top repair
=============================================================

Cause of the top's setup miss
=============================

The routed top of run 41 misses setup by 1.4 ns, while its placement met
with 59 ps to spare. The worst paths were read against the length they
span on the die. Repeater stages of 40 um and more on the routed top
(``make spine-figures``, run 41) take 83 ps per 100 um on M4 to M7 with x3
to x5 cells and 58 ps with x6 and larger, but 116 to 136 ps with x1 and x2
cells or on M2 and M3. The failing spine paths ran far worse than either:

.. code-block:: text

   u_bank0/rd_data[158]     (cpk_bank)        0.64 ns  87 fF  slew 0.75 ns
   rebuffer5703/Y           (INVx2)           0.83 ns  98 fF  slew 0.78 ns
   rebuffer5702/Y           (INVx2)           0.90 ns  24 fF
   g_pair[0].u_rd_merge.payload_out[255]/D    slack -1.426 ns

Bank 0's pin lies 62 um from the first repeater (``rebuffer5703``, put in
by setup repair at placement), and the global route gave that span 100 fF,
five times the estimate. The paths that miss run two to five times the
Manhattan length of their segment round the bank pin fields, with 1.0 to
7.5 ps per um against the plan's 0.87. The specification's spine timing
plan (section Floorplan, Spine timing plan) lists every segment: the
longest runs 331 um (pulses to bank 3) and 463 um (pulses from bank 0, to
registers that the placer had put in the hub), and every one fits its
share of the period with 10% to spare at the measured figure. No segment
needs a further stage, so the RTL was not changed.

Bank port budgets (runs 48 to 51)
=================================

The bank gave 500 ps to every port. Its views showed outputs 460 to 650 ps
after the clock pin and input setup up to 119 ps. The budgets were split
by what each port needs and the bank was built again each time:

===  ====================================================  ========  ========  ==================
Run  Budget inside the bank                                Flow WNS  Hold      Sign-off slack
===  ====================================================  ========  ========  ==================
37   500 ps at every port                                  +34.4     +1.2      +41.2 / +2.0 ps
48   300 ps at every port                                  -138.7    -3.7      not run
49   300 ps registered ports, 400 ps others                -40.2     -3.4      not run
50   as 49, 500 ps decoded inputs, 450 ps ``mem_r_data``   +4.8      +0.6      +13.7 / -1.5 ps
51   as 50, hold repaired with 10 ps in hand               +5.0      +4.5      +11.9 / +6.3 ps
===  ====================================================  ========  ========  ==================

Run 48 failed on the inputs that feed logic in their first cycle
(``breq_kind`` -139 ps, ``mem_r_data`` -123 ps, ``mem_b_valid`` -118 ps).
Run 50 missed hold by 1.5 ps at FF on the write stream's port registers,
which the tighter budget puts at the pins. Run 51 passes the sign-off
command's slack and electrical checks. Its outputs come 70 to 100 ps
earlier than those of run 37 (``rd_data`` 549 to 460 ps, ``mem_w_data``
627 to 554 ps, at 2.9 fF) and the write stream's setup falls from 79 to
-19 ps; the decoded inputs lose 12 to 23 ps.

Top studies at global route (runs 52 to 60)
===========================================

Each change was judged at global route with global-route parasitics, on
top of the one before unless the table says otherwise:

===  ==================================================  ==========  ========  ==========
Run  Change                                              Setup SS    Overflow  TNS ps
===  ==================================================  ==========  ========  ==========
52   rebuild of commit 11a70ea (as run 38)               -1,227.1    127       -253,728
53   nets of 50 um and more on M4 to M7, W FIFO region   -1,043.8    12,467    -343,175
     in the hub east of the map SRAMs
54   the same nets on M4 to M7, no W FIFO region         -1,188.3    403       -283,471
55   a buffer beside every bank pin (10,388)             -1,022.2    109       -319,649
56   full design repair on the global routes             -559.4      20,000    -372,304
57   in place of 56: repeaters over a limit made         -531.5      126       -216,818
     stronger (1,786 cells)
58   bank of run 50; bank request stage, pulse stage     -448.3      376       -221,894
     and bank pulse registers at the plan's points
59   setup repair by sizing alone on the global routes   -201.1      1,042     -9,225
60   broadcast stages clocked 200 ps early               -187.0      6,693     -5,405
===  ==================================================  ==========  ========  ==========

The W FIFO region of run 53 packed its read multiplexer into the hub's
corner under bank 1 (619% of capacity there), and run 56's repair buffered
28,614 nets, most of them into or over the banks. Both were dropped. The
early clocks of run 60 moved the read data and bank request stages 271 and
288 ps forward but the write root 49 ps back, made the gate enables of
those stages the worst paths (-175 ps), missed hold by 507 ps at bank 3's
map stage and overflowed 6,693 edges, so they were dropped too. The flow of
run 59 was committed (2c55f27). Placement and global route still disagree
on it by 293 ps (+91.7 ps against -201.1 ps), against the 100 ps that the
plan allows.

The overflow of run 59 lies where two banks' buses turn into the spine:
at the junction of banks 2 and 3 (x 260 to 285 um, y 160 to 200 um) and of
banks 0 and 1 (x 140 to 160 um, y 320 to 390 um). The router reports 33
gcell edges short of free tracks and 8.4% of the die above its capacity.

Slew repair on the routed top (run 61)
======================================

The ECO stage had repaired timing alone, which left 2,686 pins over their
slew limit in run 42. Its new first step makes every repeater that drives
a net over its slew or load limit stronger in place and routes those nets
again. It was tried on the routed database of run 41 before the build.
The strengthened repeaters (2,013) and the cells that legalization moved
(2,424 in all) lost their wires and were routed again. The router left
2,017 violations after eight rounds and stopped, and extraction refused
the layout for its 664 shorts. The step was taken out of the ECO stage
(c0f01dc), and repeaters over a limit are made stronger on the global
routes alone.

Routed top on the new flow (runs 62 to 64)
==========================================

The flow of run 59 was built from an empty build folder with the bank of
run 51 (commit 2c55f27 and its successors). Each build stopped before the
ECO stage:

===  ========  ================================================  =========  ================  =========================
Run  Commit    Change                                            GR setup   GR overflow       Detailed route
===  ========  ================================================  =========  ================  =========================
62   2c55f27   flow of run 59                                    -223.6 ps  761, then 1,756   not started (limit 1,500)
                                                                            after repair
63   0cbddd2   setup repair by threshold swaps alone, limit      -223.6 ps  761, then 1,756   2,438,570 then 1,001,044,
               2,000                                                                          stopped: shorts on M5 to
                                                                                              M7
64   827ae91   only nets of 100 um and more on M4 to M7 (2,350)  -332.1 ps  590, then 1,007   624,573 to 13,262 in seven
                                                                                              rounds, stopped
===  ========  ================================================  =========  ================  =========================

Run 38's layout began detailed routing at 61,022 violations and closed. In
run 64 the worst places were the junctions of banks 2 and 3 (x 280 to
285 um, y 181 to 194 um) and of banks 0 and 1 (x 148 to 150 um, y 374 to
376 um), where the router found more nets than tracks. A bank pin buffer
1.5 um from the pin makes every pin net drop from M4 or M6 to the buffer's
M1 pins inside the pin field, 14 pins to the um of port edge, and the
layer range put the long nets on the layers those drops cross. Both were
taken out (100b824), which keeps the repair on the global routes and the
stage regions.

Two more builds used the bank of run 51:

===  ========  ================================================  =========  ================  =========================
Run  Commit    Top flow                                          GR setup   GR overflow       Detailed route
===  ========  ================================================  =========  ================  =========================
65   100b824   repair on the global routes, stage regions        -338.9 ps  281, then 1,145   123,366 to 2,535 in nine
                                                                                              rounds, stopped
66   0bcacfa   the flow of run 41                                -993.0 ps  167               68,632 to 802 in three
                                                                                              rounds, 1,038 after two
                                                                                              reroutes
===  ========  ================================================  =========  ================  =========================

Run 66 is the flow that routed run 41 clean; with the bank of run 51 its
router markers lay all along the port edges of banks 0 and 1, 0.1 um east
of the pins (x 149.57 um). Synthesized under the tighter budgets, that
bank had grown from 149.148 to 149.472 um, so its pins stood 0.324 um
further east and the spine was 0.65 um narrower, and the bank also broke
its outline goal (27,443 um2 against 27,384). The budgets were put back
to 500 ps at every port (8c8cf31), which rebuilds the bank of run 37 byte
for byte, and the split is recorded as tried.

Routed top of run 67
====================

The top flow of commit 100b824 (repair on the global routes, stage
regions, no pin buffers, no layer range) was built on the bank of run 37
(commit bb8fda9, which rebuilt that bank byte for byte). It is the first
top on the new flow that routes clean:

==========================  ===============  ===============
Figure                      run 38 (41)      run 67
==========================  ===============  ===============
placement setup, SS         +59.0 ps         +62.5 ps
global route setup, SS      -1,227.1 ps      -253.0 ps
global route TNS            -253,728 ps      -13,343 ps
global route overflow       127              42, 173 after
                                             repair
router violations, first    61,022           117,656
round, then last            0                0
flow setup, func SS         -1,409.2 ps      -218.3 ps
flow setup, mbist SS        n/a              -433.1 ps
flow hold, FF               +2.0 ps          +9.5 ps
flow TNS, func SS           -225,500 ps      -10,285 ps
cells, routed               150,470          151,511
==========================  ===============  ===============

Its worst path in func mode is the R broadcast into bank 0, where a
strong repeater still drives the last 86 fF to the pin:

.. code-block:: text

   u_r_stage.payload_out[140]/CLK                        797.8 ps
   rebuffer73911/Y (INVx13)      86.3 fF   slew  45 ps   1166.4
   u_bank0/mem_r_data[136]                 slew 747 ps   1416.0
   library setup time at the bank pin     -156.3 ps
   slack                                                -218.3 ps

The placement, global-route and routed setup of this run agree within
34 ps at global route and routing (-253.0 and -218.3 ps) but not with the
placement (+62.5 ps), so the plan's aim of agreeing within 100 ps on the
worst paths is met between global route and routing only. The ECO's
repair rounds ended after round 12 was undone, with 7,876 pins at or over
a limit by the layout tool's reading.

Run 68 built the flow of run 41 on the same bank beside run 67, as a
fallback. Its global route repeated run 38 exactly (-1,227.1 ps, 127
edges over), and it was stopped in detailed routing once run 67 had
routed clean.

Sign-off of both levels (runs 71 and 72)
========================================

The bank's whole sign-off (run 71, ``-j 4 --record``, 73 minutes) ran on
the bank of run 37 with the bank's own testbench of runs 44 to 47:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, lvs, crossings,
         equiv, electrical, parasitics, corners, slack, coverage, routing,
         rtl, bench, power, macros, ir, gatesim, drc, exceptions, clocks,
         constrained, sdc, goals
   OPEN  mutants    fail all: 83.333 % (at least 85), 25 of 30 caught
                    (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN cpk_bank (not signed off): 27 passed; open: mutants

Its slack (+41.2 ps setup, +2.0 ps hold) is that of run 37, as the layout
is the same. Its power figure is now taken from the bank bench's workload
(52.2 mW, one bank at a quarter of the stream), where run 37 used the top
bench's (44.75 mW).

The top's whole sign-off (run 72, ``-j 8 --record``) ran on the routed top
of run 67. The machine it ran on was stopped before its routing, levels
and goals checks had reported, so the run has no verdict and wrote no
record. The lines it had printed by then:

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, equiv, crossings,
         coverage, rtl, bench, gatesim, macros, power, parasitics, corners,
         mutants, exceptions, clocks, constrained, sdc, drc, lvs
   OPEN  slack       setup -205.9 ps at SS in func mode (138 endpoints,
                     u_r_stage into u_bank0/mem_r_data[136]) and -396.4 ps in
                     mbist mode (410 endpoints, the march's busy into the
                     map SRAMs' write data); hold -13.5 ps at SS and -8.3 ps
                     at FF on the compressor stream and request inputs
   OPEN  electrical  1,004 pins over their slew limit at SS (worst
                     rebuffer5515/A, 1.254 ns), 1 over its capacitance limit
                     (46.72 fF against 46.08 fF)
   FAIL  ir          drop 1.897% of VDD at u_bank2 against 1.8%

The top's IR drop rose from a pass in run 42 because the banks' power now
comes from the bank bench's workload (52.2 mW a bank against 44.75 mW).
The release build repeats this sign-off on its own layout
(``runs/r19_release.rst``).
