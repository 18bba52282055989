===========================================
Runs 73 to 79: release build and sign-off
===========================================

Run 73 is ``make signoff`` from an empty build folder on a new machine, at
commit 5d9455e. Its steps ran as the make file orders them, except that
the bank's sign-off (run 75) started once the bank's views were written,
beside the top's layout, and the project's own checks and the hand-off
views ran beside the bank's sign-off. The working tree held uncommitted
documents only (README, runs and doc files), which the hand-off views'
marks record as a modified tree. The top's sign-off is run 76, run 74 is
a trial of the top flow in a second build folder, run 77 a rebuild of the
top with one constraint written anew, and runs 78 and 79 trials on the
mbist path after the release.

Layout of both levels (run 73)
==============================

The bank came out of the same flow as run 37 and matches it in every
figure that its sign-off records: cell area 11,851.9 um2, the outline goal
of 27,383.6 um2, and +41.2 ps setup and +2.0 ps hold in sign-off (run 75).
The top repeated run 67 through detailed routing, to the picosecond and
the overflow count, and then took its ECO with one change.

==========================  ===============  ===============
Figure                      run 67           run 73
==========================  ===============  ===============
placement setup, SS         +62.5 ps         +62.5 ps
clock tree setup, SS        n/a              -13.1 ps
global route setup, SS      -253.0 ps        -253.0 ps
global route TNS            -13,343 ps       -13,343 ps
global route overflow       42, 173 after    42, 173 after
                            repair           repair
router violations, first    117,656          117,656
round, then last            0                0
flow setup, func SS         -218.3 ps        -218.8 ps
flow setup, mbist SS        -433.1 ps        -430.3 ps
flow hold, FF               +9.5 ps          +9.5 ps
cells, routed               151,511          152,648
==========================  ===============  ===============

Input-port hold
===============

The top's sign-off run 72 (on run 67) read hold misses of -13.5 ps at SS
and -8.3 ps at FF, all on the compressor stream and request inputs into
the hub's registers, where the ECO stage had read +9.5 ps. The ECO stage
now repairs the stream, request and DRAM inputs against minimum input
delays 30 ps earlier than the constraints give, and reports with the
constraints as written (060ed18). Its first mbist round opened at -90.7 ps
hold under the tightened delays and round 7 reached +9.5 ps. The flat
timing script, which reads the constraints as written, then gave the
input ports their first pass:

==============================  ==================  ==================
Flat timing, worst hold         run 67              run 73
==============================  ==================  ==================
func, SS                        -40.2 ps            +2.7 ps
func, FF                        -12.3 ps            +4.4 ps
==============================  ==================  ==================

Mux regions for the map SRAMs (run 74)
======================================

In mbist mode the worst path at SS runs from the march controller's
``busy`` register to the write data of map way 0. The register stands in
the hub (103, 130 um), the BIST input mux of ``wd_in[54]`` in the spine
between the bank columns (209, 356 um), and the macro's pins at its west
edge (45 um), so the select and the mux output cross about 500 um
between them:

.. code-block:: text

   u_mbist.u_march.busy$_DFFE_PP_/CLK                      774.6 ps
   max_length39912/Y (BUFx8)          fanout 39  47.3 fF   1427.2
   _078872_/Y (AO21x1)                                     1498.5
   load_slew49924/Y (BUFx3)                     44.3 fF   1883.8
   load_slew96525/Y (BUFx3)                     30.8 fF   2089.9
   u_map_cache.g_way[0].u_sram.u_macro/wd_in[54]           2117.9
   library setup time                                       -50.0
   slack                                                   -430.3 ps

Run 74 put the cells that drive the map SRAMs' inputs (240, with each
driving inverter's own mux) into two regions 6 um wide beside the ways'
pin channels, and built the top from the floorplan in a second build
folder. The whole placement moved, and its worst paths went back to the
R broadcast into bank 0:

==========================  ===============  ===============
Figure                      run 73           run 74
==========================  ===============  ===============
placement setup, SS         +62.5 ps         +13.1 ps
clock tree setup, SS        -13.1 ps         -138.9 ps
global route setup, SS      -253.0 ps        -632.1 ps
global route TNS            -13,343 ps       -22,990 ps
global route overflow       42, 173 after    162, 9,702 after
                            repair           repair
==========================  ===============  ===============

The stage stopped on the overflow limit, and the regions were not kept.
The global-route database was not written, so the mbist path of run 74
was not timed on global routes. The worst path of run 74 was the R
broadcast (``u_r_stage.payload_out[456]``) into bank 0, where a 16 fF
wire behind an INVx3 took 652 ps and a slew of 365 ps.

Slew at the routed top
======================

The layout tool's own count on run 73's routed top, with the flow's
extraction, is 1,124 pins over a limit at SS; 801 of them lie on nets
between top cells and 321 on nets to bank pins. The 25 worst nets carry
80 to 350 um of routed wire behind one driver, where placement had
repaired every net to at most 100 um of estimated wire. Fifteen of them
are driven from the spine between the bank columns (x 149 to 312 um),
mostly by repair buffers of the placement stage, and ten in the hub,
among them the map cache's way-entry registers. Strengthening the drivers
in place was tried on the routed database in run 61 and left the router
with 2,017 violations, so they stay open.

Bank sign-off (run 75)
======================

The bank's whole sign-off (``make signoff-bank``, ``-j 4 --record``, 98
minutes) repeated run 71 in every recorded figure: +41.2 ps setup, +2.0 ps
hold, 54,364 synthesized cells, 52.2 mW from the bank bench's workload and
the outline goal of 27,383.6 um2.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, equiv, lvs,
         crossings, macros, rtl, routing, coverage, parasitics, electrical,
         slack, corners, bench, power, ir, gatesim, drc, exceptions,
         constrained, clocks, sdc, goals
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
                      (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN cpk_bank (not signed off): 27 passed; open: mutants

The survivors are those of run 46 (3, 6, 16, 20 and 26 over all modules,
and 90, 94 and 103 in control logic), with the reasons given in
``runs/r15_bank_bench.rst``.

Top sign-off (run 76)
=====================

The top's whole sign-off (``make signoff-top``, ``-j 8 --record``, 143
minutes) ran after the bank's, on run 73's routed top:

.. code-block:: text

   PASS  lock, size, structure, placement, design, equiv, bench, crossings,
         grid, rtl, coverage, gatesim, parasitics, corners, macros, power,
         mutants, drc, exceptions, clocks, constrained, sdc, lvs, routing,
         goals
   OPEN  slack       setup/func/SS: -0.206 ns, u_r_stage.payload_out[140]
                     to u_bank0/mem_r_data[136]; 126 of 74116 endpoints miss
                     setup/mbist/SS: -0.39366 ns, u_mbist.u_march.busy to
                     u_map_cache.g_way[0].u_sram.u_macro/wd_in[54]; 398 of
                     74247 endpoints miss
                     setup/mbist/TT: -0.001771 ns, the same path
   OPEN  electrical  slew/func/SS: 1064 pins over; worst rebuffer5515/A
                     1.255 ns (at most 0.32)
                     capacitance/func/SS: 1 pins over; worst
                     u_mem_arbiter.u_aw_fifo.g_entry[7].word[4]/QN 46.86 fF
                     (at most 46.08)
   OPEN  ir          drop/VDD: 1.897 % (at most 1.8), 13.3 mV at u_bank2
   OPEN  levels      the bank is open
   SIGNOFF OPEN terek_cpk (not signed off): 25 passed; open: ir, slack,
   electrical, levels

Hold now passes in every mode and corner (+1.3 ps at FF, +15.0 ps at SS),
where run 72 missed by 8.3 and 13.5 ps on the input ports. Setup in shift
mode passes with +18.2 ps. The mutant bars are met (26 of 30 and 17 of
20), the bench's four runs took 67 s, and the workload run gives
48.34 GB/s with the stream held for 0 cycles in the eviction-rate run.
Power at TT is 267.5 mW, of which 228.3 mW is the macros' (the banks at
52.24 mW each from their own run, and the map SRAMs at their stated
power). ``make signoff-verdict`` then printed
``RELEASE FAIL, not signed off``, with both levels open.

The worst setup path of each mode at SS, from the command's reports:

.. code-block:: text

   func   u_r_stage.payload_out[140]/CLK                        796.1 ps
          rebuffer73911/Y (INVx13)          82.6 fF           1152.4
          u_bank0/mem_r_data[136]           slew 748 ps       1402.1
          u_bank0/clk_core                                    1382.4
          library setup time                                  -156.4
          slack                                               -206.0 ps

   mbist  u_mbist.u_march.busy/CLK                              776.2 ps
          max_length39912/Y (BUFx8)         fanout 39, 45 fF  1415.0
          _078872_/Y (AO21x1)                                 1484.8
          load_slew49924/Y (BUFx3)          42.0 fF           1854.8
          load_slew96525/Y (BUFx3)          30.0 fF           2055.5
          u_map_cache.g_way[0].u_sram.u_macro/wd_in[54]       2083.6
          library setup time                                   -50.0
          slack                                               -393.7 ps

   shift  u_mem_arbiter.u_aw_fifo.g_entry[7].word[34]/CLK         0.0 ps
          (1 ns crossing bound, latency ignored)
          u_mem_arbiter.u_axi_master.write_outstanding[5]/D     948.2
          library setup time                                   -33.6
          slack                                                +18.2 ps

The func path is the R broadcast into bank 0 of run 67: the INVx13 drives
the routed wire to the bank pin, which arrives with a 748 ps slew and takes
250 ps. The mbist path is the one of run 74's study.

Own checks and hand-off views (run 73)
======================================

``make signoff-scripts HANDOFF_RUN=73`` ran on run 73's layouts beside the
bank's sign-off:

====================================  ===========================================
Check                                 Result
====================================  ===========================================
Scan chains, shift, unknown values,   pass on both routed netlists
MBIST from the TAP
SLVT share                            5.0% bank, 10.3% top, 6.9% chip (limit 35%)
Notch pin order                       576 and 35 pins as documented
Combined IR at 1.25 x peak            1.84% VDD, 2.12% VSS (limit 3%), estimate
Flat timing, func and mbist at SS     fails: -540.7 ps, scan_in into the banks'
                                      SI pins; register to register -218.9 ps
Flat timing, shift, and all at FF     pass; hold +2.7 ps (SS), +4.4 ps (FF)
Hand-off views                        24 views, every cross-check passes
====================================  ===========================================

The views' marks record a modified tree, because the documents of this
record were not yet committed. The continuous-integration command
(``.ci/run`` with an empty ``HOME``) passed all seven steps on a clone at
5d9455e in 46 minutes, 36 of them in the top bench with its mutants,
against the 20 minutes it aims at.

Scan-input exception written through the bank pins (run 77)
===========================================================

The flat timing fails on the scan inputs because their setup exception in
func and mbist modes ends ``-to`` the banks' hierarchical ``scan_in`` pins,
which are endpoints only while the banks are timing views. Written
``-through`` those pins, the flat timing of run 73's layout at SS in func
mode reads -218.9 ps, the register-to-register figure, with no scan path
left. The layout tool's timing of the routed top reads the same worst
slack, total and hold with either form (-218.8 ps, -9,616.0 ps, +9.5 ps in
func; -430.3 ps in mbist). Run 77 built the top again from synthesis with
the changed constraints in a second build folder: the synthesized netlist,
every stage's database through global route, and the final DEF and
netlist came out byte for byte as in run 73. The sign-off command's
constraint checks on run 73's layout with the changed constraints
(``--only sdc,exceptions,constrained,slack -j 8``, 70 minutes) pass sdc,
exceptions and constrained, and read the same slack as run 76, with the
same failing endpoints:

.. code-block:: text

   OPEN  slack        60 of 63 items passed
         fail setup/func/SS: -0.206 ns, 126 of 74116 endpoints miss
         fail setup/mbist/SS: -0.39366 ns, 398 of 74247 endpoints miss
         fail setup/mbist/TT: -0.001771 ns, 1 of 74247 endpoints miss
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          34 of 34 items passed

The hand-off views were written again from run 73's layouts at that commit
(9a5c2e1, ``HANDOFF_RUN=73``), with the changed constraints in the top's
SDC views, and their 77 cross-checks pass with a clean tree in every
mark.

With the changed constraints committed (a66d2b6), ``make flat-timing`` on
run 73's layout gives:

==============================  ==================  ==================
Flat timing, worst setup        release (5d9455e)   a66d2b6
==============================  ==================  ==================
func, SS                        -540.7 ps           -218.9 ps
mbist, SS                       -540.7 ps           -430.3 ps
shift, SS                       +2.3 ps             +2.3 ps
func and mbist, FF              +24.4 ps            +152.7 ps
==============================  ==================  ==================

The script still fails at SS, now on the paths that sign-off misses, and
hold is unchanged (+2.7 ps at SS, +4.4 ps at FF).

Map SRAM muxes moved after global placement (runs 78 and 79)
============================================================

Run 74's regions changed the whole placement. Runs 78 and 79 kept run
77's global placement and, at the start of the detailed placement stage,
moved each cell that drives a map SRAM input to 2 um outside the way's
pin channel, level with the pin, before any repeater was placed. Run 78
moved the driver and one cell behind it, which left the mux of the worst
path in the spine, because timing-driven global placement had already put
repeaters between it and the pins; its figures show the disturbance
alone. Run 79 walked back through every repeater to the mux (2,258 moves,
with cells shared between pins of several ways moved once for each).

==========================  ===============  ===============  ===============
Figure                      run 73           run 78           run 79
==========================  ===============  ===============  ===============
placement setup, SS         +62.5 ps         +71.6 ps         +55.2 ps
clock tree setup, SS        -13.1 ps         +3.2 ps          -48.6 ps
global route setup, func    -260.8 ps        -271.4 ps        -424.0 ps
global route TNS, func      -14,640 ps       -25,310 ps       -30,672 ps
global route setup, mbist   -384.8 ps        -514.3 ps        -424.0 ps
map SRAM pins, mbist        -384.8 ps        -514.3 ps        -339.4 ps
global route overflow       42, 173 after    51, 380 after    28, 132 after
                            repair           repair           repair
==========================  ===============  ===============  ===============

The global-route figures were taken with the layout tool's timer on each
run's global routes in func and mbist modes, in a session of their own.
They differ by up to 11 ps from the stage reports (-253.0, -276.8 and
-413.6 ps in func mode). With the muxes at the pins
the mbist paths into the map SRAMs gained 45 ps only, since the mux of
``wd_in[56]`` serves ways in both columns and the march's select still
runs from the hub to every mux through one BUFx8 with a fanout of 39. The
worst func path of run 79 became a bank request into bank 0, where an
INVx2 drives 11.9 fF of routed wire at a 337 ps slew and takes 607 ps,
the same fault as the R broadcast in runs 73 and 74. Neither move was
kept. A weak repeater on a long spine wire, which the strengthening at
global route leaves in place, is the common cause of the worst paths in
every run of this series.
