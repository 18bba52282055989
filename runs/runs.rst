=====================
Terek-CPK run table
=====================

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at SS (0.63 V, 100 C) with 5% on-chip variation, 10% on
the SRAM macros, and the specification's uncertainty, in functional mode.
Figures through the SRAMs rest on their typical-only view and are estimates.
Records of the runs are in the files named in the last column.

===  =========  ============  ========  ======  ========  =======  ========  =========  =======  =========================
Run  Level      Stage         RTL       WNS ps  TNS ps    Hold ps  Overflow  DRC        Cells    Record
===  =========  ============  ========  ======  ========  =======  ========  =========  =======  =========================
1    cpk_bank   synthesis     21:45     n/a     n/a       n/a      n/a       n/a        53,806   r01_first_synthesis.rst
2    terek_cpk  synthesis     21:50     n/a     n/a       n/a      n/a       n/a        78,203   r01_first_synthesis.rst
3    cpk_bank   placed        21:50     +33.4   0         -3.3     n/a       n/a        53,214   r02_bank_placement.rst
4    terek_cpk  placed        21:50     -196.2  -12,409   -6.5     n/a       n/a        108,753  r03_top_placement.rst
5    terek_cpk  placed        22:20     +53     0         n/a      n/a       n/a        n/a      r03_top_placement.rst
6    cpk_bank   synthesis     614d560   n/a     n/a       n/a      n/a       n/a        48,956   r04_write_table_depth.rst
7    terek_cpk  synthesis     d83fe93   n/a     n/a       n/a      n/a       n/a        70,360   r05_top_size.rst
8    cpk_bank   placed        614d560   +19.9   0         -6.7     n/a       n/a        52,785   r02_bank_placement.rst
9    terek_cpk  placed        d83fe93   +81.7   0         -6.5     n/a       n/a        95,840   r03_top_placement.rst
10   cpk_bank   clock tree    614d560   +5.4    0         +9.4     n/a       n/a        56,919   r06_clock_trees.rst
11   terek_cpk  clock tree    d83fe93   -84.3   -1,315    +13.4    n/a       n/a        112,087  r06_clock_trees.rst
12   cpk_bank   global route  cd88151   +9.6    0         +13.7    1         n/a        57,826   r07_bank_route.rst
13   cpk_bank   global route  cd88151   +9.9    0         +13.3    0         n/a        57,696   r07_bank_route.rst
14   cpk_bank   routed        cd88151   n/a     n/a       n/a      0         13         n/a      r07_bank_route.rst
15   cpk_bank   routed        69dec20+  +28.6   0         +2.6     0         0          n/a      r07_bank_route.rst
16   terek_cpk  clock tree    69dec20+  -97.3   -242.7    +6.7     n/a       n/a        n/a      r08_top_clock.rst
17   cpk_bank   synthesis     b8a30c2   n/a     n/a       n/a      n/a       n/a        54,138   r09_victim_buffer.rst
18   cpk_bank   placed        b8a30c2   +29.0   0         -6.7     n/a       n/a        57,866   r09_victim_buffer.rst
19   cpk_bank   routed        b8a30c2   +41.3   0         +0.8     0         0          67,359   r09_victim_buffer.rst
20   terek_cpk  synthesis     b8a30c2   n/a     n/a       n/a      n/a       n/a        71,146   r09_victim_buffer.rst
21   terek_cpk  placed        b8a30c2   +29.0   0         n/a      n/a       n/a        96,474   r09_victim_buffer.rst
22   terek_cpk  clock tree    b8a30c2   -88.6   -491.2    +7.6     n/a       n/a        106,882  r09_victim_buffer.rst
24   cpk_bank   sign-off      b8a30c2   -182.2  n/a       n/a      0         0          67,359   r11_bank_signoff.rst
25   cpk_bank   routed        e6b0b46   +27.0   0         +1.1     0         0          65,843   r11_bank_signoff.rst
26   cpk_bank   sign-off      e6b0b46   +44.9   0         +0.9     0         0          65,843   r11_bank_signoff.rst
27   cpk_bank   routed        e6b0b46   +34.4   0         +1.2     0         0          68,591   r11_bank_signoff.rst
28   cpk_bank   sign-off      e6b0b46   +41.2   0         +2.0     0         0          68,591   r11_bank_signoff.rst
29   terek_cpk  bench checks  e6b0b46   n/a     n/a       n/a      n/a       n/a        n/a      r12_top_signoff.rst
30   terek_cpk  routed        e6b0b46   -971.5  -234.7k   +0.1     n/a       0          138,663  r12_top_signoff.rst
31   terek_cpk  sign-off      e6b0b46   -1,069  n/a       -6.0     n/a       13         138,663  r12_top_signoff.rst
32   terek_cpk  routed        e6b0b46   -1,040  -282.2k   +0.1     n/a       0          144,455  r13_top_fixes.rst
33   terek_cpk  sign-off      e6b0b46   -1,210  n/a       -11.5    n/a       0          144,455  r13_top_fixes.rst
34   terek_cpk  routed        7a29616   -1,413  -227.4k   +2.0     n/a       0          152,547  r13_top_fixes.rst
35   terek_cpk  slack checks  7a29616   -1,431  n/a       +1.2     n/a       n/a        152,547  r13_top_fixes.rst
36   cpk_bank   sign-off      7bc9290   +41.2   0         +2.0     0         0          68,591   r13_top_fixes.rst
37   cpk_bank   sign-off      8ae82e4   +41.2   0         +2.0     0         0          68,591   r14_spine_studies.rst
38   terek_cpk  routed        8ae82e4   -1,413  -227.4k   +2.0     n/a       0          152,547  r14_spine_studies.rst
39   terek_cpk  global route  8ae82e4+  -779.3  -78.8k    -88.6    2,720     n/a        132,714  r14_spine_studies.rst
40   terek_cpk  global route  8ae82e4+  -1,433  -277.3k   -813.7   99        8          122,738  r14_spine_studies.rst
41   terek_cpk  routed        19e8dab   -1,409  -225.5k   +2.0     n/a       0          150,470  r14_spine_studies.rst
42   terek_cpk  sign-off      19e8dab   -1,426  n/a       +1.2     n/a       0          150,470  r14_spine_studies.rst
43   both       bench checks  9555639   n/a     n/a       n/a      n/a       n/a        n/a      r14_spine_studies.rst
44   cpk_bank   bench checks  0bcacfa   n/a     n/a       n/a      n/a       n/a        n/a      r15_bank_bench.rst
45   cpk_bank   bench checks  0bcacfa   n/a     n/a       n/a      n/a       n/a        n/a      r15_bank_bench.rst
46   cpk_bank   bench checks  0bcacfa   n/a     n/a       n/a      n/a       n/a        n/a      r15_bank_bench.rst
47   cpk_bank   bench checks  0bcacfa   n/a     n/a       n/a      n/a       n/a        n/a      r15_bank_bench.rst
48   cpk_bank   routed        0bcacfa+  -138.7  -588.6k   -3.7     n/a       n/a        70,579   r18_spine_plan.rst
49   cpk_bank   routed        0bcacfa+  -40.2   -13.1k    -3.4     n/a       n/a        n/a      r18_spine_plan.rst
50   cpk_bank   routed        0bcacfa+  +4.8    0         +0.6     n/a       n/a        n/a      r18_spine_plan.rst
51   cpk_bank   slack check   0bcacfa+  +11.9   n/a       +6.3     n/a       n/a        72,524   r18_spine_plan.rst
52   terek_cpk  global route  11a70ea   -1,227  -253.7k   -378.0   127       n/a        124,653  r18_spine_plan.rst
53   terek_cpk  global route  0bcacfa+  -1,044  -343.2k   -387.2   12,467    n/a        125,055  r18_spine_plan.rst
54   terek_cpk  global route  0bcacfa+  -1,188  -283.5k   -608.5   403       n/a        124,653  r18_spine_plan.rst
55   terek_cpk  global route  0bcacfa+  -1,022  -319.6k   -126.6   109       n/a        133,199  r18_spine_plan.rst
56   terek_cpk  global route  0bcacfa+  -559.4  -372.3k   -136.9   20,000    n/a        165,872  r18_spine_plan.rst
57   terek_cpk  global route  0bcacfa+  -531.5  -216.8k   -119.1   126       n/a        133,199  r18_spine_plan.rst
58   terek_cpk  global route  0bcacfa+  -448.3  -221.9k   -291.8   376       n/a        131,750  r18_spine_plan.rst
59   terek_cpk  global route  0bcacfa+  -201.1  -9.2k     -291.1   1,042     n/a        132,233  r18_spine_plan.rst
60   terek_cpk  global route  0bcacfa+  -187.0  -5.4k     -506.6   6,693     n/a        134,798  r18_spine_plan.rst
61   terek_cpk  ECO trial     0bcacfa+  n/a     n/a       n/a      n/a       2,017      n/a      r18_spine_plan.rst
62   terek_cpk  global route  2c55f27   -223.6  -7.0k     -182.0   1,756     n/a        131,170  r18_spine_plan.rst
63   terek_cpk  detail route  0cbddd2   -223.6  -7.0k     -182.0   1,756     1,001,044  131,170  r18_spine_plan.rst
64   terek_cpk  detail route  827ae91   -332.1  -14.5k    -114.1   1,007     13,262     131,277  r18_spine_plan.rst
65   terek_cpk  detail route  100b824   -338.9  -5.3k     -672.0   1,145     2,535      124,029  r18_spine_plan.rst
66   terek_cpk  detail route  0bcacfa+  -993.0  -234.2k   -714.5   167       1,038      126,628  r18_spine_plan.rst
67   terek_cpk  routed        bb8fda9   -218.3  -10.3k    +9.5     173       0          151,511  r18_spine_plan.rst
68   terek_cpk  detail route  0bcacfa   -1,227  -253.7k   -378.0   127       n/a        124,653  r18_spine_plan.rst
69   terek_cpk  bench checks  0bcacfa+  n/a     n/a       n/a      n/a       n/a        n/a      r16_bench_time.rst
70   terek_cpk  bench checks  0bcacfa+  n/a     n/a       n/a      n/a       n/a        n/a      r16_bench_time.rst
71   cpk_bank   sign-off      bb8fda9   +41.2   0         +2.0     0         0          68,591   r18_spine_plan.rst
72   terek_cpk  sign-off      bb8fda9   -396.4  n/a       -8.3     n/a       n/a        151,511  r18_spine_plan.rst
73   cpk_bank   routed        5d9455e   +34.4   0         +1.2     0         0          68,591   r19_release.rst
73   terek_cpk  routed        5d9455e   -218.8  -9.6k     +9.5     173       0          152,648  r19_release.rst
74   terek_cpk  global route  5d9455e+  -632.1  -23.0k    -510.9   9,702     n/a        121,627  r19_release.rst
75   cpk_bank   sign-off      5d9455e   +41.2   0         +2.0     0         0          68,591   r19_release.rst
76   terek_cpk  sign-off      5d9455e   -393.7  n/a       +1.3     n/a       0          152,648  r19_release.rst
77   terek_cpk  routed        5d9455e+  -218.8  -9.6k     +9.5     173       0          152,648  r19_release.rst
78   terek_cpk  global route  9a5c2e1+  -276.8  -22.9k    -277.1   380       n/a        125,567  r19_release.rst
79   terek_cpk  global route  9a5c2e1+  -413.6  -25.1k    -322.1   132       n/a        125,688  r19_release.rst
80   terek_cpk  routed        12fa652   -212.1  -19.4k    +2.8     101       0          152,769  r21_top_grid_detours.rst
81   terek_cpk  global route  1da9510+  -454.6  -17.0k    -237.2   50        n/a        n/a      r21_top_grid_detours.rst
82   terek_cpk  global route  1da9510+  -566.2  -7.6k     -167.8   125       n/a        n/a      r21_top_grid_detours.rst
83   terek_cpk  global route  1da9510+  -320.0  -19.4k    -192.6   839       n/a        n/a      r21_top_grid_detours.rst
84   terek_cpk  global route  1da9510+  -467.9  -18.4k    -185.4   561       n/a        n/a      r21_top_grid_detours.rst
85   terek_cpk  sign-off      12fa652   -207.8  n/a       +0.5     n/a       0          152,769  r21_top_grid_detours.rst
86   terek_cpk  bench checks  0b97e3d   n/a     n/a       n/a      n/a       n/a        n/a      r20_bench_time.rst
87   terek_cpk  bench checks  f1ca563   n/a     n/a       n/a      n/a       n/a        n/a      r20_bench_time.rst
88   terek_cpk  gate bench    3ce2435   n/a     n/a       n/a      n/a       n/a        152,769  r20_bench_time.rst
89   terek_cpk  global route  9b1aef2+  -36.1   -124.9    -196.2   806       n/a        128,422  r22_spine_copies.rst
90   terek_cpk  global route  a58316c   -45.2   -168.4    -56.7    33        n/a        127,868  r22_spine_copies.rst
91   terek_cpk  global route  588f5f1   -65.5   -239.4    -109.7   150       n/a        125,151  r22_spine_copies.rst
92   terek_cpk  global route  21a4722   -130.3  -7.6k     -274.4   113       n/a        128,253  r22_spine_copies.rst
93   terek_cpk  routed        ea9e982   +0.1    0         +10.1    52        0          155,670  r22_spine_copies.rst
94   terek_cpk  sign-off      ea9e982   -2.8    n/a       -1.3     n/a       0          155,670  r22_spine_copies.rst
95   terek_cpk  bench long    15b3414   n/a     n/a       n/a      n/a       n/a        n/a      r22_spine_copies.rst
96   terek_cpk  power, IR     ea9e982   n/a     n/a       n/a      n/a       n/a        155,670  r22_spine_copies.rst
97   cpk_bank   routed        b806d03   +34.4   0         +1.2     0         0          68,591   r24_class0_map_rates.rst
97   terek_cpk  routed        b806d03   +0.1    0         +10.1    52        0          155,670  r24_class0_map_rates.rst
98   cpk_bank   routed        f5853bb   +13.8   0         +1.0     0         0          70,282   r24_class0_map_rates.rst
99   cpk_bank   sign-off      f5853bb   +23.7   n/a       +1.3     n/a       0          55,577   r24_class0_map_rates.rst
100  terek_cpk  route stop    e2570ad   -94.7   -1,184    -170.9   1,191     34         138,589  r24_class0_map_rates.rst
101  terek_cpk  global route  e2570ad+  -663.2  n/a       n/a      20,000    n/a        159,113  r24_class0_map_rates.rst
102  terek_cpk  route stop    e2570ad+  -273.3  n/a       n/a      928       5,688      138,542  r24_class0_map_rates.rst
103  cpk_bank   sign-off      dd73d24   +23.7   n/a       +1.3     n/a       0          55,577   r24_class0_map_rates.rst
104  terek_cpk  routed        e2570ad+  -40.3   -516.1    +9.9     247       0          162,588  r24_class0_map_rates.rst
105  terek_cpk  sign-off      86bef8d   -41.2   n/a       pass     n/a       n/a        162,588  r24_class0_map_rates.rst
106  cpk_bank   mutants       ee73463   n/a     n/a       n/a      n/a       n/a        n/a      r24_class0_map_rates.rst
107  cpk_bank   sign-off      ee73463   +23.7   n/a       +1.3     n/a       0          55,577   r24_class0_map_rates.rst
108  both       IR combined   86bef8d   n/a     n/a       n/a      n/a       n/a        n/a      r24_class0_map_rates.rst
109  both       flat timing   86bef8d   -106.6  -680.4    +1.0     n/a       n/a        n/a      r24_class0_map_rates.rst
110  terek_cpk  mutants       ee73463+  n/a     n/a       n/a      n/a       n/a        n/a      r24_class0_map_rates.rst
112  terek_cpk  global route  73887fb   -64.9   -134.3    -91.9    247       n/a        138,992  r25_write_path_sizes.rst
113  terek_cpk  global route  73887fb+  -225.3  -6,905    -735.1   n/a       n/a        138,526  r25_write_path_sizes.rst
114  terek_cpk  global route  73887fb+  -214.2  -52,490   -514.1   n/a       n/a        139,229  r25_write_path_sizes.rst
115  terek_cpk  global route  73887fb+  -347.7  -11,080   -633.8   324       n/a        139,291  r25_write_path_sizes.rst
116  terek_cpk  global route  73887fb+  -262.3  n/a       -203.3   11,595    n/a        n/a      r25_write_path_sizes.rst
117  terek_cpk  global route  73887fb+  -463.8  -11,597   -727.8   42        n/a        138,823  r25_write_path_sizes.rst
118  terek_cpk  global route  73887fb+  -436.7  -214,319  -778.0   1,108     n/a        138,848  r25_write_path_sizes.rst
119  terek_cpk  global route  73887fb+  -344.2  -5,736    -514.4   24        n/a        141,895  r25_write_path_sizes.rst
120  terek_cpk  global route  73887fb+  -558.9  -126,371  -202.3   20,000    n/a        147,800  r25_write_path_sizes.rst
121  terek_cpk  global route  f9e71b1   -121.6  -441.0    -75.7    1,554     n/a        134,444  r25_write_path_sizes.rst
122  terek_cpk  global route  f9e71b1+  -161.1  -6,500    -218.6   10,152    n/a        166,714  r25_write_path_sizes.rst
123  terek_cpk  global route  c1cd1e6   -20.1   -38.2     -172.2   38        n/a        143,164  r25_write_path_sizes.rst
124  terek_cpk  global route  9c32429   -50.6   -89.8     -69.4    117       n/a        139,350  r25_write_path_sizes.rst
125  cpk_bank   routed        ade0998   +24.0   0         +3.5     n/a       0          76,888   r25_write_path_sizes.rst
125  terek_cpk  routed        ade0998   +1.9    0         +10.1    117       0          173,918  r25_write_path_sizes.rst
111  cpk_bank   sign-off      ade0998   +30.4   n/a       +2.5     n/a       0          61,437   r25_write_path_sizes.rst
126  terek_cpk  sign-off      5ea93b5   +8.6    n/a       +2.7     n/a       0          86,766   r25_write_path_sizes.rst
127  both       flat timing   ade0998   -3.9    -5.3      +0.7     n/a       n/a        n/a      r25_write_path_sizes.rst
128  cpk_bank   IR drop       ade0998   n/a     n/a       n/a      n/a       n/a        n/a      r25_write_path_sizes.rst
129  cpk_bank   bench checks  9dd44b5   n/a     n/a       n/a      n/a       n/a        n/a      r25_write_path_sizes.rst
130  both       scan, DFT     ade0998   n/a     n/a       n/a      n/a       n/a        n/a      r25_write_path_sizes.rst
131  both       IR combined   ade0998   n/a     n/a       n/a      n/a       n/a        n/a      r25_write_path_sizes.rst
132  both       floorplan     ade0998   n/a     n/a       n/a      n/a       n/a        n/a      r25_write_path_sizes.rst
133  both       hand-off      ade0998   n/a     n/a       n/a      n/a       n/a        n/a      r25_write_path_sizes.rst
134  cpk_bank   routed        3613f57   +29.2   0         +2.9     n/a       0          76,512   r27_victims_levels.rst
134  terek_cpk  global route  3613f57   -208.2  -212.4    -357.2   480       n/a        138,192  r27_victims_levels.rst
134  terek_cpk  routed        3613f57   -0.9    -0.9      +10.1    480       0          163,904  r27_victims_levels.rst
135  cpk_bank   sign-off      3613f57   +29.7   n/a       +1.5     n/a       0          62,037   r27_victims_levels.rst
136  terek_cpk  global route  4ff04ad   -640.3  -4,294.2  -288.9   n/a       n/a        n/a      r27_victims_levels.rst
137  terek_cpk  global route  0d6d0c8   -195.6  -2,109.5  -106.2   1,277     n/a        162,468  r27_victims_levels.rst
138  terek_cpk  global route  0d6d0c8+  -301.5  -169,830  -186.3   20,000    n/a        174,990  r27_victims_levels.rst
139  terek_cpk  global route  680f63a   -59.7   -183.6    -46.0    642       n/a        157,791  r27_victims_levels.rst
139  terek_cpk  routed        680f63a   n/a     n/a       n/a      642       1,827      n/a      r27_victims_levels.rst
140  terek_cpk  routed        ade0998   n/a     n/a       n/a      n/a       1          n/a      r26_eco_limits.rst
141  terek_cpk  routed        ade0998   +1.1    0         +10.1    n/a       0          173,925  r26_eco_limits.rst
142  terek_cpk  sign-off      058db97   +8.5    n/a       +2.7     n/a       n/a        n/a      r26_eco_limits.rst
143  terek_cpk  level check   68be690   n/a     n/a       n/a      n/a       n/a        n/a      r27_victims_levels.rst
144  both       flat timing   3613f57   -29.6   -75.2     +2.9     n/a       n/a        n/a      r27_victims_levels.rst
145  cpk_bank   scan, DFT     3613f57   n/a     n/a       n/a      n/a       n/a        n/a      r27_victims_levels.rst
146  terek_cpk  placed        d8fd586+  n/a     n/a       n/a      n/a       n/a        n/a      r27_victims_levels.rst
147  terek_cpk  global route  d8fd586+  -270.0  -46,387   -194.4   20,000    n/a        173,711  r27_victims_levels.rst
148  terek_cpk  routed        ddebd36+  n/a     n/a       n/a      642       19         n/a      r27_victims_levels.rst
===  =========  ============  ========  ======  ========  =======  ========  =========  =======  =========================

The RTL column gives the commit, or the time of day for runs on RTL that
was not yet committed. A commit marked + had uncommitted RTL changes of
the same hour on top, except in runs 39 and 40, where the uncommitted
changes are the layout scripts that their record describes, in runs 48 to
61 and 66, where they are the layout scripts and constraints of their
record, in runs 69 and 70, where they are bench changes only, in runs
74, 77, 78 and 79, where they are the layout scripts and constraints of their
record, and in runs 81 to 84, which changed only the global route of run 73's
clock-tree database by trial scripts, and in run 89, where it is the flow's
region script, in runs 101, 102 and 104, where it is the layout scripts
of their record, and in run 110, where it is an extra bench and a bench
check that were not kept, and in runs 113 to 120 and 122, where they are the
RTL and layout scripts of the trials that their record lists, and in runs
138, 146 and 147, where it is the trial region or blockage of their record,
and in run 148, where it is the trial route fix of its record. Runs 90 and 92 were routed and stopped in their ECO stages.
Runs 100 and 102 stopped in detailed routing, with the WNS of their global
route and the router's last violation count. Run 105 stopped after 18 of
its checks, and its hold column says that every hold check passed. Runs 136 and
137 were stopped in detailed routing, and run 138 at global route. Run 139
stopped in its route fix stage with the violation count in its DRC column,
run 146 in detailed placement, and run 148 in its route fix stage, whose
DRC column gives its lowest count. Run 140
stopped in its ECO stage on a short that its second limit pass left, and
run 141 ran that stage on run 125's routed layout without fill. Run 142
ran the slack and electrical checks alone.
Run 68 repeated run
38 on the bank of run 37 and was stopped in detailed routing once run 67
had routed. Run 72 was cut off before its routing check. Run 73 built both
levels in one make run from an empty build folder. Run 40's DRC
is the count that its detailed route left. The hold column of routed runs gives the worse of SS
and FF, and DRC is the router's own violation count. Placement timing uses ideal clocks, with the banks
at the top represented by the placed bank's SS view. Sign-off rows give the command's worst
slack over every mode at SS (setup) and FF (hold), and DRC the markers of its routing check. Cells at placement
include repair buffers, taps excluded.
