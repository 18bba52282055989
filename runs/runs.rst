=====================
Terek-CPK run table
=====================

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at SS (0.63 V, 100 C) with 5% on-chip variation, 10% on
the SRAM macros, and the specification's uncertainty, in functional mode.
Figures through the SRAMs rest on their typical-only view and are estimates.
Records of the runs are in the files named in the last column.

===  =========  ============  ========  ======  =======  =======  ========  ===  =======  =========================
Run  Level      Stage         RTL       WNS ps  TNS ps   Hold ps  Overflow  DRC  Cells    Record
===  =========  ============  ========  ======  =======  =======  ========  ===  =======  =========================
1    cpk_bank   synthesis     21:45     n/a     n/a      n/a      n/a       n/a  53,806   r01_first_synthesis.rst
2    terek_cpk  synthesis     21:50     n/a     n/a      n/a      n/a       n/a  78,203   r01_first_synthesis.rst
3    cpk_bank   placed        21:50     +33.4   0        -3.3     n/a       n/a  53,214   r02_bank_placement.rst
4    terek_cpk  placed        21:50     -196.2  -12,409  -6.5     n/a       n/a  108,753  r03_top_placement.rst
5    terek_cpk  placed        22:20     +53     0        n/a      n/a       n/a  n/a      r03_top_placement.rst
6    cpk_bank   synthesis     614d560   n/a     n/a      n/a      n/a       n/a  48,956   r04_write_table_depth.rst
7    terek_cpk  synthesis     d83fe93   n/a     n/a      n/a      n/a       n/a  70,360   r05_top_size.rst
8    cpk_bank   placed        614d560   +19.9   0        -6.7     n/a       n/a  52,785   r02_bank_placement.rst
9    terek_cpk  placed        d83fe93   +81.7   0        -6.5     n/a       n/a  95,840   r03_top_placement.rst
10   cpk_bank   clock tree    614d560   +5.4    0        +9.4     n/a       n/a  56,919   r06_clock_trees.rst
11   terek_cpk  clock tree    d83fe93   -84.3   -1,315   +13.4    n/a       n/a  112,087  r06_clock_trees.rst
12   cpk_bank   global route  cd88151   +9.6    0        +13.7    1         n/a  57,826   r07_bank_route.rst
13   cpk_bank   global route  cd88151   +9.9    0        +13.3    0         n/a  57,696   r07_bank_route.rst
14   cpk_bank   routed        cd88151   n/a     n/a      n/a      0         13   n/a      r07_bank_route.rst
15   cpk_bank   routed        69dec20+  +28.6   0        +2.6     0         0    n/a      r07_bank_route.rst
16   terek_cpk  clock tree    69dec20+  -97.3   -242.7   +6.7     n/a       n/a  n/a      r08_top_clock.rst
17   cpk_bank   synthesis     b8a30c2   n/a     n/a      n/a      n/a       n/a  54,138   r09_victim_buffer.rst
18   cpk_bank   placed        b8a30c2   +29.0   0        -6.7     n/a       n/a  57,866   r09_victim_buffer.rst
19   cpk_bank   routed        b8a30c2   +41.3   0        +0.8     0         0    67,359   r09_victim_buffer.rst
20   terek_cpk  synthesis     b8a30c2   n/a     n/a      n/a      n/a       n/a  71,146   r09_victim_buffer.rst
21   terek_cpk  placed        b8a30c2   +29.0   0        n/a      n/a       n/a  96,474   r09_victim_buffer.rst
22   terek_cpk  clock tree    b8a30c2   -88.6   -491.2   +7.6     n/a       n/a  106,882  r09_victim_buffer.rst
24   cpk_bank   sign-off      b8a30c2   -182.2  n/a      n/a      0         0    67,359   r11_bank_signoff.rst
25   cpk_bank   routed        e6b0b46   +27.0   0        +1.1     0         0    65,843   r11_bank_signoff.rst
26   cpk_bank   sign-off      e6b0b46   +44.9   0        +0.9     0         0    65,843   r11_bank_signoff.rst
27   cpk_bank   routed        e6b0b46   +34.4   0        +1.2     0         0    68,591   r11_bank_signoff.rst
28   cpk_bank   sign-off      e6b0b46   +41.2   0        +2.0     0         0    68,591   r11_bank_signoff.rst
29   terek_cpk  bench checks  e6b0b46   n/a     n/a      n/a      n/a       n/a  n/a      r12_top_signoff.rst
30   terek_cpk  routed        e6b0b46   -971.5  -234.7k  +0.1     n/a       0    138,663  r12_top_signoff.rst
31   terek_cpk  sign-off      e6b0b46   -1,069  n/a      -6.0     n/a       13   138,663  r12_top_signoff.rst
32   terek_cpk  routed        e6b0b46   -1,040  -282.2k  +0.1     n/a       0    144,455  r13_top_fixes.rst
33   terek_cpk  sign-off      e6b0b46   -1,210  n/a      -11.5    n/a       0    144,455  r13_top_fixes.rst
34   terek_cpk  routed        7a29616   -1,413  -227.4k  +2.0     n/a       0    152,547  r13_top_fixes.rst
35   terek_cpk  slack checks  7a29616   -1,431  n/a      +1.2     n/a       n/a  152,547  r13_top_fixes.rst
36   cpk_bank   sign-off      7bc9290   +41.2   0        +2.0     0         0    68,591   r13_top_fixes.rst
37   cpk_bank   sign-off      8ae82e4   +41.2   0        +2.0     0         0    68,591   r14_spine_studies.rst
38   terek_cpk  routed        8ae82e4   -1,413  -227.4k  +2.0     n/a       0    152,547  r14_spine_studies.rst
39   terek_cpk  global route  8ae82e4+  -779.3  -78.8k   -88.6    2,720     n/a  132,714  r14_spine_studies.rst
40   terek_cpk  global route  8ae82e4+  -1,433  -277.3k  -813.7   99        8    122,738  r14_spine_studies.rst
41   terek_cpk  routed        19e8dab   -1,409  -225.5k  +2.0     n/a       0    150,470  r14_spine_studies.rst
42   terek_cpk  sign-off      19e8dab   -1,426  n/a      +1.2     n/a       0    150,470  r14_spine_studies.rst
43   both       bench checks  9555639   n/a     n/a      n/a      n/a       n/a  n/a      r14_spine_studies.rst
44   cpk_bank   bench checks  0bcacfa   n/a     n/a      n/a      n/a       n/a  n/a      r15_bank_bench.rst
45   cpk_bank   bench checks  0bcacfa   n/a     n/a      n/a      n/a       n/a  n/a      r15_bank_bench.rst
46   cpk_bank   bench checks  0bcacfa   n/a     n/a      n/a      n/a       n/a  n/a      r15_bank_bench.rst
47   cpk_bank   bench checks  0bcacfa   n/a     n/a      n/a      n/a       n/a  n/a      r15_bank_bench.rst
69   terek_cpk  bench checks  0bcacfa+  n/a     n/a      n/a      n/a       n/a  n/a      r16_bench_time.rst
70   terek_cpk  bench checks  0bcacfa+  n/a     n/a      n/a      n/a       n/a  n/a      r16_bench_time.rst
===  =========  ============  ========  ======  =======  =======  ========  ===  =======  =========================

The RTL column gives the commit, or the time of day for runs on RTL that
was not yet committed. A commit marked + had uncommitted RTL changes of
the same hour on top, except in runs 39 and 40, where the uncommitted
changes are the layout scripts that their record describes, in runs 48 to
61 and 66, where they are the layout scripts and constraints of their
record, and in runs 69 and 70, where they are bench changes only. Run 40's DRC
is the count that its detailed route left. The hold column of routed runs gives the worse of SS
and FF, and DRC is the router's own violation count. Placement timing uses ideal clocks, with the banks
at the top represented by the placed bank's SS view. Sign-off rows give the command's worst
slack over every mode at SS (setup) and FF (hold), and DRC the markers of its routing check. Cells at placement
include repair buffers, taps excluded.
