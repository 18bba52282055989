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
of run 32 was rebuilt in this session from the committed scripts, and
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

