=========================================================
Runs 86 to 88: bench run time, map fills and the TAP
=========================================================

1. Scope
========

The sign-off command runs the top's bench four times (basic, workload,
errors, evict_rate) and asks that the four runs take under 40 s together.
Run 70 took 63 s and the release 67 s. This record shortens the runs
without dropping a check, a case or a directed step, and without changing
the RTL. It follows run 70 (``r16_bench_time.rst``): the design's
evaluation takes nearly all of the run time, at about 3,900 simulated
``clk_core`` cycles per second in the command's build, so only fewer
simulated cycles help.

The bench of this record is commit f1ca563, on 945c36c. The command's
checks ran on 0b97e3d (run 86), whose basic run took map-table reads after
2 cycles instead of 10, and again on f1ca563 (run 87, section 5).
The cycle counts below come from local builds of the bench
(``tb/bench.mk``'s Verilator command, split into more C++ files) and from
the command's own runs, which agree to the cycle; the seconds of the local
builds are given for comparison only, because the runs shared the machine
with other work.

2. Where the cycles went
========================

The costs in run 70's bench (945c36c), taken from its run logs; the
number of fills is an estimate from the pages each run touches:

==========================================  =================  ===============
Item                                        clk_core cycles    Runs
==========================================  =================  ===============
map fills of pages new since reset, about   about 70 at 40,    basic,
1,500 in all                                under 30 at 2      evict_rate,
                                            (one at a time)    errors
map initialisations nothing overlaps        5 x 7,437          all four
MBIST after the first run: reset 1,867      about 18,000       evict_rate
cycles into BIST, restart wait 7,100,
then an initialisation
memory reset sweep, 8 resets                7,316              errors
reads of every page after the core reset    359 pages, 8,900   errors
==========================================  =================  ===============

The fills set the pace of every step that writes or reads new pages,
because the map cache installs one entry per DRAM read. At a read latency
of 40 ``clk_mem`` cycles the tail-image step of the basic run took 26,700
cycles for 352 fills, and the count-miss set-up 8,700 for 128.

The ``tck`` period is not a lever: the specification sets it at 20 ns or
longer (section on ports), the constraints time the TAP at 20 ns, and the
command needs a run at the design's 20 ns. The bench keeps 20 ns.

3. Changes
==========

The commits below, each with the cycles it saved in its message:

#. ``cpk_tb_dram.sv``: a read latency of its own for the map table
   (``map_r_latency``), by default that of every read (7118386).
#. Every run but the workload takes map-table reads after 2 ``clk_mem``
   cycles; slot pool, live-count and spill reads keep 40 in basic and
   evict_rate, so the two faults that a latency of 2 missed in run 69 (the
   AR FIFO's pointer reset and a live-count tag enable) see the same pool
   and count traffic as before. The power-ups that wait for the map
   initialisation, the errors run's core reset sweep and the reset out of
   test mode take write responses after 100 cycles, so these
   initialisations end after about 6,300 cycles instead of 7,437. The
   workload run keeps 40 and 1,000 in every step, so its figures, its
   activity and the initialisation time of the specification (7,437) are
   those of run 70 (c748fc2).
#. evict_rate: IDCODE by instruction, BYPASS and the unused code are
   shifted while the MBIST run is in progress, which also checks that the
   run bit holds while other instructions are loaded. The core reset during
   BIST comes 640 cycles into the run, and the restart check waits 5,124
   cycles and 400 more (the status capture follows some 12 ``tck`` periods
   later) instead of the measured run and 1,500 more. The initialisation in
   test mode already takes write responses after 100 cycles, so the one out
   of test mode does not wait for its writes (c68a88c).
#. errors: the failing lap and the lap after it write the pages of the 16
   lines of the step's first part, each three times, instead of 48 new
   lines. An abort does not touch the map, so the next lap commits on map
   entries that are cached or filled once, and the reads after the core
   reset cover 178 pages instead of 359. The memory reset sweep requests a
   read of a mapped page outside the traffic's set before each wait for a
   read burst, and its note now gives the waits for write and for read
   bursts apart (85d8425).
#. The specification's verification plan gives the DRAM latencies and the
   TAP steps of the eviction-rate run as the bench now applies them
   (0b97e3d).
#. basic: map-table reads after 10 cycles instead of 2, because at 2 the
   command's mutant check on 0b97e3d lost one catch (section 5.2). The
   basic run takes 66,838 cycles instead of 60,757 (f1ca563).

Nothing was removed from the runs. Every check of run 70 is still made,
and the step list of each run is the same; only the order of three TAP
shifts in evict_rate changed (after the run request instead of before it).

Tried and not kept, in the local builds:

- Writes answered after 20 ``clk_mem`` cycles instead of 100 in the steps
  that only wait for commits: basic 58,588 and errors 51,291 cycles
  (2,200 fewer each), but the eviction-rate run's second full-table lap
  was then held for 48,492 cycles (91,240 cycles in all), so the 100 stays.
- Map-table reads after 0 cycles instead of 2: basic 58,606 cycles, errors
  and evict_rate no shorter.
- The workload's audit started beside its last commits, before the quiet
  point: 410 cycles fewer, because the audit's reads wait for those
  commits. Taken back, to keep the workload run as it was.
- Write bursts of any bank instead of a random one in the memory reset
  sweep: the sweep waited 15 cycles in all for write bursts and 6,649 for
  read bursts, so this gained nothing and was taken back. With the stable
  page read of change 4 the read-burst waits are 3,841 cycles.

4. Checks of the directed steps
===============================

The directed steps check the same aims from the ports as in run 70. The
values of this bench (local build, the command's plusargs):

=========================  ============================================  ===============  ===============
Step                       Check                                         run 70 bench     this bench
=========================  ============================================  ===============  ===============
dropped pages              PAGES_DROPPED rises by 24, 256 beats to the   24               24
                           pools
count misses               at least 80 write-backs, at least 16 count    127,             127,
                           fills a bank                                  32/32/32/31      32/32/32/31
reads beside commits       90% of bank 0's write responses with a read   96 of 96         96 of 96
                           open
failing lap                192 aborts, no commit, next lap 192 commits   192, 0, 192      192, 0, 192
full write tables          no answer before lap one is taken, lap two    held 11,615      held 3,436
                           held at least 192 cycles
held read (R3)             new version commits during the hold           8 of 9           8 of 9
map initialisation         within the bench's bound                      7,437 (7,918)    6,312 (6,794)
MBIST                      done 11111, fail 00000, no restart            pass             pass
=========================  ============================================  ===============  ===============

The second full-table lap is held for less time, because the first lap's
commits no longer wait for 192 fills at a read latency of 40, so entries
come back closer to their image writes' responses. The workload run
reports ``FIGURE write_gbps 48.34`` and ``FIGURE w_use_pct 96.2`` as in
run 70, and the eviction-rate run holds the stream for 0 cycles.

5. Results
==========

5.1 Cycles and seconds per run
------------------------------

Simulated ``clk_core`` cycles (``FIGURE cycles``) and seconds per run.
"Before" is 945c36c, run 70's bench, with run 70's seconds in the
command's build (``r16_bench_time.rst``). The seconds of runs 86 and 87
are the wall times in the command's own bench logs.

==========  ==============  ==============  ==============  ===========  ===========  ===========
Run         cycles, before  cycles,         cycles,         s, run 70    s, run 86    s, run 87
                            0b97e3d         f1ca563                      (0b97e3d)    (f1ca563)
==========  ==============  ==============  ==============  ===========  ===========  ===========
basic       91,946          60,757          66,838          23.4         16.0         15.8
workload    35,160          35,160          35,160          9.4          10.3         8.3
errors      61,511          48,806          48,806          15.4         12.1         11.6
evict_rate  58,020          40,670          40,670          14.7         12.9         9.6
all         246,637         185,393         191,474         62.8         51.2         45.4
==========  ==============  ==============  ==============  ===========  ===========  ===========

Run 87 ran on an idle machine at about 4,200 simulated cycles a second,
and run 86 beside other work. 0b97e3d has 25% fewer cycles than 945c36c, and f1ca563 22%. The workload
run, unchanged in cycles, took 10.3 s in the command's build against 9.4 s
in run 70, so the machine (load average near 10 during the check) ran
about 9% slower than in run 70; at run 70's rate the four runs of 0b97e3d
would take about 47 s, and those of f1ca563 about 49 s. The local builds,
four runs side by side beside other work, took 111.9 s before and 87.5 s
for 0b97e3d (41.6, 16.6, 27.3 and 26.5 s against 28.5, 16.2, 24.1 and
18.7 s).

5.2 The command's checks
------------------------

The command's lock, design, bench, coverage and mutant checks ran on
0b97e3d (run 86, ``signoff run signoff/terek_cpk.toml --only
lock,design,bench,coverage,mutants -j 4``, 63 minutes):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1365 s
   PASS  bench        9 of 9 items passed, 1373 s
         note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   FAIL  mutants      1 of 2 items passed, 3544 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   figures: bench_cycles=35160 bench_write_gbps=48.34 bench_w_use_pct=96.2 bench_evict_held_cycles=0

Lock and design passed. The control draw passed with 17 of 20 caught (bar
14), as before; mutant 109 (a live-count tag enable of bank 0), which run
69 lost, is caught in the eviction-rate run. Over all modules the draw is
that of run 70's bench, and one catch was lost: mutant 27, the AR FIFO's
read-side pointer synchronizer held at 1 in reset, survived the basic run
with map-table reads after 2 cycles. The other survivors (2, 22, 23, 30)
survived run 70's bench too.

The command's repeat of mutant 27 in the basic run (its
``mutants/runs/27.log.cmd``, with one plusarg added) then failed the run
with map-table reads after 40, 20 and 10 cycles, at 76.4, 55.3 and
51.8 us, each on read data of a 4 KB page that matches no allowed version,
in the held channels. With 10, mutants 0, 5, 8, 11 and 96, which the basic
run caught on 0b97e3d, fail it again. f1ca563 makes 10 the basic run's
map-table latency. The same checks then ran on f1ca563 (run 87, ``-j 12``,
24 minutes on an otherwise idle machine) and pass:

.. code-block:: text

   PASS  bench        9 of 9 items passed, 564 s
         note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 651 s
   PASS  mutants      2 of 2 items passed, 1408 s
   figures: bench_cycles=35160 bench_write_gbps=48.34 bench_w_use_pct=96.2 bench_evict_held_cycles=0

The mutant check catches 26 of 30 over all modules and 17 of 20 in control
logic, with line coverage at 95.9% and branch coverage at 93.8%.

5.3 Continuous integration
--------------------------

``make ci`` ran from a clean clone of c0f3c8c with an empty HOME, which
holds this bench, and passed all seven steps in 27 minutes (46 at
5d9455e). Its bench and mutant step took 1,316 s, with the sign-off
command now on all 15 cores (b9b55ab); the runs took 44 s in its bench
check.

6. What failed or went unchecked
================================

- The four runs took 45 s in the command's bench check on f1ca563 (run
  87), against the 40 s it asks for, so the goal is not met. f1ca563 adds
  6,081 cycles to the basic run of 0b97e3d. At about 3,900 cycles a second, 40 s is about 156,000
  cycles, and the runs have 191,474. What remains is mostly fixed by the
  steps: four map initialisations of 6,312 to 7,437 cycles, the MBIST run,
  the restart wait and the initialisation after them in evict_rate (about
  19,000 together), the workload run (35,160, kept as it was because its
  figures and activity feed the power analysis, with an audit of about
  10,000 cycles that reads every page), about 1,000 map fills at 2 to 10
  cycles, and 3,841 cycles in which the memory reset sweep waits for read
  bursts, whose cause was not found.
- The mutant check over all modules failed on 0b97e3d (25 of 30 against
  26), and passes on f1ca563 (run 87). The long regressions were not run
  on f1ca563 (section 6.2).
- The gate-level bench of the top's sign-off (run 85) ran the bench of
  945c36c. The command's gatesim check then ran this bench on the routed
  netlists of run 80 (run 88, ``--only gatesim -j 12``) and passed, 8 of 8
  items in 667 s.
- The second full-table lap is now held 3,436 cycles instead of 11,615,
  still over the 192 the check asks. With writes answered after 20 cycles
  in the other steps, the same lap was held 48,492 cycles in a local run;
  the cause was not followed up.
- The stimulus changed where the map fills set the pace: commits of new
  pages wait less for their map entries in basic and evict_rate, the
  errors run's failing lap writes each of its pages three times, and one
  read of a stable page comes before each read-burst reset of the sweep.
  The cases and checks are those of run 70.
- The four-state simulator elaborated the bench of 0b97e3d without new
  warnings (``sim elab`` of the simulator); no run was made in it.
- The bank's sign-off uses its own bench (``tb/bank``), which did not
  change.

6.1 Longer regressions
----------------------

The runs of ``BENCH_LONG_RUNS`` (``tb/bench.mk``) ran on the local build
of 0b97e3d with the make target's plusargs, the basic run with
``+map_r_latency=10`` as f1ca563 sets it. Eight of nine pass:

================================  ==============  ==========================
Run                               cycles          verdict
================================  ==============  ==========================
basic, seed 11, long              144,606         pass
workload, seed 12, long           47,024          pass
hazards, seed 13, long            56,674          pass
errors, seed 14, long             44,995          pass
resets, seed 15, long             39,996          pass
evict_rate, seed 16, long         227,060         fail: stream held 12 cycles
spill, seed 17                    43,503          pass
jtag, seed 18                     29,120          pass
workload, seed 18                 35,130          pass
================================  ==============  ==========================

The long eviction-rate run (1,000 overwrites over 256 pages) fails the
allocation-stall check on 945c36c as well, with the stream held 2 cycles
(79,800 cycles); this failure predates the record. On 0b97e3d the stream
is held 12 cycles, and with ``+map_r_latency=40`` 0 cycles. In the same
long run the second full-table lap is held 148,529 cycles (51,933 with
``+map_r_latency=40``, 11,684 on 945c36c), which makes the run 227,060
cycles long; the cause was not followed up, and the check of that lap (at
least 192 cycles) passes.

6.2 Build of f1ca563
--------------------

The local build of f1ca563 ran the command's four plusargs entries side by
side, and all four pass: basic 66,838 cycles (27.2 s), workload 35,160
(14.7 s, ``FIGURE write_gbps 48.34``, ``FIGURE w_use_pct 96.2``), errors
48,806 (20.1 s) and evict_rate 40,670 (16.7 s, ``FIGURE evict_held_cycles
0``), 191,474 cycles in all. The long regressions were not run on it.
