==========================================================
Runs 44 to 57: spine timing plan, bank budgets, top repair
==========================================================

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

Bank port budgets (runs 44 to 47)
=================================

The bank gave 500 ps to every port. Its views showed outputs 460 to 650 ps
after the clock pin and input setup up to 119 ps. The budgets were split
by what each port needs and the bank was built again each time:

===  ===================================================  ========  ========  ==================
Run  Budget inside the bank                                Flow WNS  Hold      Sign-off slack
===  ===================================================  ========  ========  ==================
37   500 ps at every port                                 +34.4     +1.2      +41.2 / +2.0 ps
44   300 ps at every port                                 -138.7    -3.7      not run
45   300 ps registered ports, 400 ps others                -40.2     -3.4      not run
46   as 45, 500 ps decoded inputs, 450 ps ``mem_r_data``  +4.8      +0.6      +13.7 / -1.5 ps
47   as 46, hold repaired with 10 ps in hand              +5.0      +4.5      +11.9 / +6.3 ps
===  ===================================================  ========  ========  ==================

Run 44 failed on the inputs that feed logic in their first cycle
(``breq_kind`` -139 ps, ``mem_r_data`` -123 ps, ``mem_b_valid`` -118 ps).
Run 46 missed hold by 1.5 ps at FF on the write stream's port registers,
which the tighter budget puts at the pins. Run 47 passes the sign-off
command's slack and electrical checks. Its outputs come 70 to 100 ps
earlier than those of run 37 (``rd_data`` 549 to 460 ps, ``mem_w_data``
627 to 554 ps, at 2.9 fF) and the write stream's setup falls from 79 to
-19 ps; the decoded inputs lose 12 to 23 ps.

Top studies at global route (runs 48 to 56)
===========================================

Each change was judged at global route with global-route parasitics, on
top of the one before unless the table says otherwise:

===  ==================================================  ==========  ========  ==========
Run  Change                                              Setup SS    Overflow  TNS ps
===  ==================================================  ==========  ========  ==========
48   rebuild of commit 11a70ea (as run 38)               -1,227.1    127       -253,728
49   nets of 50 um and more on M4 to M7, W FIFO region   -1,043.8    12,467    -343,175
     in the hub east of the map SRAMs
50   the same nets on M4 to M7, no W FIFO region         -1,188.3    403       -283,471
51   a buffer beside every bank pin (10,388)             -1,022.2    109       -319,649
52   full design repair on the global routes             -559.4      20,000    -372,304
53   in place of 52: repeaters over a limit made         -531.5      126       -216,818
     stronger (1,786 cells)
54   bank of run 46; bank request stage, pulse stage     -448.3      376       -221,894
     and bank pulse registers at the plan's points
55   setup repair by sizing alone on the global routes   -201.1      1,042     -9,225
56   broadcast stages clocked 200 ps early               -187.0      6,693     -5,405
===  ==================================================  ==========  ========  ==========

The W FIFO region of run 49 packed its read multiplexer into the hub's
corner under bank 1 (619% of capacity there), and run 52's repair buffered
28,614 nets, most of them into or over the banks. Both were dropped. The
early clocks of run 56 moved the read data and bank request stages 271 and
288 ps forward but the write root 49 ps back, made the gate enables of
those stages the worst paths (-175 ps), missed hold by 507 ps at bank 3's
map stage and overflowed 6,693 edges, so they were dropped too. The flow of
run 55 was committed (2c55f27). Placement and global route still disagree
on it by 293 ps (+91.7 ps against -201.1 ps), against the 100 ps that the
plan allows.

The overflow of run 55 lies where two banks' buses turn into the spine:
at the junction of banks 2 and 3 (x 260 to 285 um, y 160 to 200 um) and of
banks 0 and 1 (x 140 to 160 um, y 320 to 390 um). The router reports 33
gcell edges short of free tracks and 8.4% of the die above its capacity.

Slew repair on the routed top (run 57)
======================================

The ECO stage had repaired timing alone, which left 2,686 pins over their
slew limit in run 42. Its new first step makes every repeater that drives
a net over its slew or load limit stronger in place and routes those nets
again. It was tried on the routed database of run 41 before the build.
