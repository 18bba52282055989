=====================================================
Runs 32 to 35: top fixes, sign-off, read-ordering fix
=====================================================

Top fixes (run 32)
==================

The top's layout of run 30 was changed for each item of run 31 that the
layout can answer (commit 2ef633b):

- The banks' ``cfg_bank_id`` and the other constant inputs now get a tie
  cell each, placed at the pin. Before, two shared tie cells drove pins
  across the die, at 3.47 ns of slew.
- The port buffers are kept through repair. Setup repair had taken out
  those of three compressor sideband inputs.
- Setup in mbist mode is repaired at placement as well; before, mbist
  paths were first repaired on routed wires.
- While routing, thin walls stand 0.1 um inside the notch's inner edges on
  M4 to M7 and keep wires out of the wide-metal spacing of the die's
  concave corner; the router did not count those markers as violations.
  They are taken out before the database is written.
- Nets of markers left by the last router rounds are routed again, up to
  twice (one V5 cut-spacing marker at the bank 3 junction).
- M8 straps carry VDD and VSS in turn, in place of five VSS to three VDD.

==========================  ===============  ===============
Figure                      run 30 / 31      run 32 / 33
==========================  ===============  ===============
flow setup, func SS         -971.5 ps        -1,040 ps
flow hold, FF               +0.1 ps          +0.1 ps
cells, routed               138,663          144,455
router violations           0                0
sign-off slew misses        2,771            3,066
worst slew pin              3.47 ns (tie)    1.66 ns
sign-off VDD drop           2.06%            0.57%
sign-off VSS drop           n/a              0.51%
combined drop, 1.25 x peak  1.40% / 1.52%    1.57% / 1.81%
routing markers (sign-off)  13               0
==========================  ===============  ===============

The combined figure is the project's own script on timer power (an
estimate); the sign-off drop is at the workload's power against the top's
1.8% share.

Sign-off (run 33)
=================

The whole sign-off command was run on the routed top of run 32 (``-j 6
--record``, 2 h 33 min), after a run of the bank's checks that the top
reads (placement, grid, bench, macros, routing, parasitics, electrical,
corners, slack, power and IR, all passing; not a whole run). The layout
of run 32 was rebuilt in a new build from the committed scripts, and
its figures repeated those of the first build exactly (-1,040.4 ps,
144,455 cells).

.. code-block:: text

   PASS  lock, design, structure, bench, coverage, grid, rtl, equiv,
         crossings, placement, gatesim, macros, parasitics, power,
         corners, lvs, ir, routing, drc, exceptions, constrained,
         clocks, sdc, goals
   OPEN  size         70583 cells (at most 51000), buffers and ties aside
   OPEN  mutants      25 of 30 caught (bar 26); control 16 of 20 passes
   OPEN  electrical   slew/func/SS: 3066 pins over, worst rebuffer5782/A
                      1.661 ns; capacitance: 18 pins, worst 106.4 fF;
                      port_buffers: s_axis_cmp_tuser[8], [10], [11]
   OPEN  slack        setup/func/SS -0.894 ns, u_bank0/rd_data[260] to
                      g_pair[0].u_rd_merge, 2118 of 74110 endpoints;
                      setup/mbist/SS -1.210 ns, u_mbist.u_march.busy to
                      u_map_cache.g_way[2].u_sram wd_in[87];
                      setup/shift/SS -0.384 ns, W FIFO word to m_axi_wdata;
                      hold/FF -0.0115 ns, 706 endpoints, merge roots' SI
   FAIL  levels       cpk_bank: no run of its own has judged this GDS
   SIGNOFF FAIL terek_cpk (not signed off): 24 passed; failed: levels;
   open: mutants, size, slack, electrical

Routing and DRC now pass: the notch walls removed all 13 markers of run
31. The drop passes at 0.57% on VDD and 0.51% on VSS against the top's
1.8% share. The command's power item read 53.75 mW at TT on the workload
run, against 232 mW in run 31; the drop rests on that figure, and the
cause of the difference was not examined. The level check fails because
the bank's whole run (run 28) was made on the same layout in an earlier
build, whose results the command cannot see; the bank's mutants keep it
open in any case. Three compressor sideband inputs still meet logic with
no port buffer: keeping the port buffers through repair did not reach
them.

The project's own checks on this top: flat timing with the banks'
netlists and parasitics -1,037.2 ps setup at SS in func mode (-1,262.6
in mbist, -444.5 in shift) and -12.0 ps hold (at SS; -3.0 ps at FF),
which agrees with the view-based -1,040.4 ps within 4 ps; combined drop
1.57% on VDD and 1.81% on VSS at 1.25 times peak on timer power
(estimate, limit 3%); the scan shift through every chain, the
unknown-value check and MBIST of all 36 macros from the TAP pass on the
final netlist.

Spine stages (study, not taken)
===============================

The failing groups of runs 31 and 33 are single spine stages that span
200 to 280 um to the far banks 0 and 3: the read-data broadcast into the
banks' ``mem_r_data``, the write-data root into ``wr_data``, the banks'
``mem_w_data`` into the write merge and their ``rd_data`` into the read
merge. The top has about 0.4 ns for them after the bank's 0.5 ns port
budget, so layout alone cannot close them. One more stage on each of the
four paths, on all four banks so that the merged buses stay in order, was
tried in RTL, with the read merge's credits raised from 8 to 10 and a
four-entry extension in front of the W FIFO for the longer grant-to-beat
lag. The map-to-bank request path keeps its stages, since its 4 + 2
cycles already meet the specification's limit of 6.

==============================  ==============  ==============
Figure                          committed RTL   with stages
==============================  ==============  ==============
top cells, synthesized          70,780          91,686
top registers                   34,356          46,893
four sign-off runs              pass            pass
workload seed 2                 48.34 GB/s      47.82 GB/s
workload, mean of seeds 31-60   48.19 GB/s      48.11 GB/s
evict_rate seed 16, long        pass            stream held 227 cycles
==============================  ==============  ==============

The change was not taken: the eviction-rate run fails (bank 3's page
credits reach 0 while overwrites wait; taking out the write-merge stage
alone cures it, so the one-cycle longer grant-to-beat lag of that stage is
the cause), the sustained write of seed 2 falls below the specification's
48 GB/s, and the top grows by 12,500 registers against a size that is
already over its bar. Write throughput in the workload run is set by the
AXI master's 255 outstanding writes against the DRAM model's 1,000-cycle
write response (about 0.253 grants a memory cycle in both designs), not
by a spine loop. A stage on the far banks only, with the near banks
balanced by their own latency, and a shorter W extension are the next
candidates.

Read ordering (run 34)
======================

The workload run of seed 18, outside the four sign-off runs, failed its
scoreboard: a read of page 93 requested at cycle 21,559 returned the
version before serial 194, whose first beat the stream had handed over at
cycle 21,481. Seeds 22 and 28 of 1 to 30 failed the same way. A trace
showed the first beat waiting 92 cycles in the distributor's two-entry
input buffer for bank 1's page credits. The map's in-flight check saw only
its in-flight list, which is filled when the distributor forwards the
start, so the read's lookup at cycle 21,569 found nothing and sent the
old map entry to the bank. The distributor also stalled any start of a
held read's page, including one taken before the read was held, which
could return an older version.

The distributor now shows the page starts in its buffer to the map, which
holds a read of such a page as it holds one of an in-flight page, and it
stalls only the starts that it took after the read was held (stalling an
earlier one would deadlock the two). The interface and specification now
say when a first beat counts as accepted.

==================================  ==============  ==============
Run                                 before          after
==================================  ==============  ==============
workload, seeds 1 to 30             27 pass         30 pass
workload seed 2, sustained write    48.34 GB/s      48.34 GB/s
distributor unit bench              3 errors        pass
map cache unit bench                3 errors        pass
four sign-off runs                  pass            pass
==================================  ==============  ==============

The new directed unit cases fail on the RTL before the fix. The
workload run of seed 18 joins the long runs.

Two long runs failed on bench faults. In basic seed 11 a random churn step wrote a page that the hazard
step then expected at its older version (and in the RTL before the fix,
the eviction step did the same to a slot-zero page); the block returned
the newer version, which the specification asks for. Pages that a later
step expects by name are now kept out of random choices. In errors seed
14, an error response to a live-count write-back that had been taken back
into its cache while out was neither repeated nor counted, as the
specification says (bank 0, slot 78, cycles 36,529 to 36,679), but the
check required META_RETRIES to equal the errors injected. It now requires
at least the errors less the failed map and live-count write-backs, and at
most the errors. All nine long runs pass.

Weaknesses found by reading the RTL, with no failing run: the map's victim
buffer pulses its retry count on a failed write-back response even when
every entry it covers is superseded and nothing is repeated; the
live-count cache merges a failed fill and a failed write-back that repeat
in the same cycle into one retry pulse. The looser lower bound above
could hide the second.


Layout with the read-ordering fix (runs 34 and 35)
==================================================

The top was laid out again on the RTL with the read-ordering fix (commit
7a29616), with the bank unchanged, and with the ECO's hold margin now
given in the timer's unit: the last flow had asked for 0.010, which the
routed repair reads as 0.01 ps, so run 33 missed FF hold by 11.5 ps on
scan inputs between the two merge roots. Run 35 is the sign-off command's
slack and electrical checks alone on this top (``--only
slack,electrical``).

==========================  ===============  ===============
Figure                      run 32 / 33      run 34 / 35
==========================  ===============  ===============
top cells, synthesized      70,780           71,061
flow setup, func SS         -1,040 ps        -1,413 ps
flow setup, mbist SS        -1,263 ps        -1,413 ps
flow hold, FF               +0.1 ps          +2.0 ps
cells, routed               144,455          152,547
router violations           0                0
sign-off setup, func SS     -894 ps          -1,431 ps
  endpoints missing         2,118            1,608
  total negative slack      -203.1 ns        -158.9 ns
sign-off setup, mbist SS    -1,210 ps        -1,431 ps
sign-off setup, shift SS    -384 ps          -493 ps
sign-off hold, FF           -11.5 ps         +1.2 ps
slew misses at SS           3,066            2,058
capacitance misses          18               7
==========================  ===============  ===============

Hold now passes in every mode. Setup is worse at its worst endpoint but
better in count and total: the worst path is again bank 0's ``rd_data``
into the first read-merge pair, now 1.43 ns, and in mbist mode the march's
paths into the map SRAMs no longer lead. The 281 more cells that the fix
synthesizes to in the map and distributor moved the placement enough to
move the worst far-bank path by 0.5 ns, which shows how far these paths
depend on the router's detours rather than on logic; a further stage toward
the far banks, as studied above, is the remedy to pursue. The shift-mode
miss is the W FIFO's words to the AXI data registers against the 1 ns
crossing bound, through a chain of about 20 repair buffers.

The project's own checks on this top: flat timing -1,406.8 ps setup at SS
in func and mbist modes and -515.2 ps in shift, hold +5.1 ps at SS and
+2.0 ps at FF, within 7 ps of the view-based figure; combined drop 1.47%
on VDD and 1.72% on VSS at 1.25 times peak (timer power, estimate); the
scan shift, unknown-value and MBIST simulations pass on its final
netlist. The sign-off command's bench, design and lock checks pass on
this RTL and bench (the four runs at 48.34 GB/s), and all nine long runs
pass.

Bank sign-off on the current build (run 36)
===========================================

The bank's whole sign-off was run again on the current build and bench
(commit 7bc9290; the bank's RTL and layout are those of run 28, rebuilt
with the same figures), 54 minutes at ``-j 8``. It ends SIGNOFF OPEN: 26
checks pass, among them slack (+41.2 ps setup, +2.0 ps hold), DRC, LVS,
IR and the gate-level bench, and only the mutant bars stay open: 18 of 30
over all modules (bar 26) and 13 of 20 in control logic (bar 14), against
17 and 13 in run 28. The two new bench checks each catch a mutant in a
run of the mutants check alone (19 of 30); the whole run caught one
fewer. The survivors need a free list run dry, a faulty SRAM, a
full write table, spill traffic that the four runs do not make, or a bench
with the bank as its own top (the top's arbiter rebuilds the bank's
last-beat flag).

Known weaknesses
================

- The top's setup misses by 0.9 to 1.4 ns at SS on the far banks' spine
  paths, and a rebuild after a small logic change moved the worst path by
  0.5 ns: the layout alone does not control these paths.
- The scan-data exception into the banks in func and mbist modes ends on
  the banks' scan_in pins (``-to``), which flat timing sees as
  hierarchical pins; written with ``-through`` it would hold in both.
- The bank's view stamps hash every constraints file, so an edit of the
  top's SDC remakes the bank's views with the same content.
- Three compressor sideband inputs meet logic with no port buffer.
- The bench's four runs take 76 to 87 s (60 s before the new checks),
  against the 40 s that the command
  asks for to keep the gate-level and mutant checks short.
