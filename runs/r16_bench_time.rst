=========================================================
Runs 69 and 70: bench run time and directed-step checks
=========================================================

The top's four bench runs took 80 s in the sign-off command's own build
(run 43 figures, measured again on commit 0bcacfa), against the 40 s it asks
for. These runs find where the simulated cycles go, remove the waits that the
checks do not need, and add port checks to the directed steps of run 43.
The RTL is unchanged.

Where the time went
===================

The build runs at about 3.5 us of simulated time per second in every run, and
nearly all of that is the design's own evaluation (the act region of some
3,000 gated-clock triggers). Bench code takes a few percent, so only fewer
cycles help. A probe of the runs (credits, counters and DRAM traffic every
250 cycles, in a throw-away build) showed that most directed steps were bound
by map fills rather than by their own traffic.

The map cache has a single miss engine, which installs one entry per DRAM
fill. Every page that no commit or lookup has touched since reset therefore
costs one fill on the path of its commit or read, about 70 ``clk_core``
cycles at a read latency of 40 ``clk_mem`` cycles. The four pages of a map
line do not share a fill, as the bench comments had assumed. The steps
below spent most of their time that way. The last column is run 69, with
the read latency of 2 cycles of the next section in every run but the
workload (359 reads after the core reset).

=====================================  =====  ==========================  ==============
Step (run)                             fills  cycles, run 43              cycles, run 69
=====================================  =====  ==========================  ==============
tail images (basic)                    352    26,700                      9,900
count misses, set-up (basic)           128    8,725 (quiet point alone)   2,635
lap after the failing lap (errors)     192    12,445 (quiet point alone)  2,365
reads after the core reset (errors)    540    39,800                      8,900
full write tables (evict_rate)         192    16,800                      9,100
eviction set-up (evict_rate)           64     4,465 (quiet point alone)   1,405
=====================================  =====  ==========================  ==============

The wait of about 12,400 cycles in the errors run is this effect. The 192
pages of that lap are new, their commits each wait for the page's map entry,
and the fills come one at a time (commits and map reads both rose by about 7
every 500 cycles in the probe). The failing lap before it does not wait,
because an abort does not touch the map.

The held read of R3 saw no commit for the same reason. Its churn pages were
new, their map fills could not return while the held packet filled the read
path, and no commit was applied until they did.

Changes
=======

- The DRAM model returns read data after 2 ``clk_mem`` cycles instead of 40
  in the errors run, where a fill then takes under 30 cycles. Run 69 used 2
  in every run but the workload, and its mutant check lost two catches in the
  basic and eviction-rate runs (below), so those runs keep 40 in run 70.
- The lap after the failing lap writes the pages of the failing lap again.
  They are still unmapped, so the case is the same, and the errors run has
  192 fewer pages to read back after its core reset.
- In evict_rate the IDCODE, BYPASS and MBIST steps run during the power-up's
  map initialisation, so the core reset added below costs no more than the
  wait for that initialisation did.
- The initialisation after the core reset during MBIST runs in test mode,
  where its SRAM writes are lost, so the map rows keep the patterns of the
  interrupted march. A second core reset out of test mode now comes before
  the first page, and the eviction traffic follows with ``tck`` stopped and
  ``trst_n`` low, then ``trst_n`` alone. Run 43 wrote its first page after
  MBIST on those rows. With the whole eviction traffic on them, map
  write-backs of the pattern rows made the run 49,000 cycles longer, with no
  wrong read. Dropping ``test_mode`` during the first reset instead was
  tried and not kept, because a BIST start needs ``test_mode`` and the
  restart check could then not fail.
- Steps that only wait for commits take write responses after 100 cycles:
  the dropped pages, the set-up of the map write-back reset, the steps after
  the last core reset of the errors run and the first page after MBIST.
- The quiet-point poll reads its counters every 20 cycles instead of 50, and
  the MBIST poll idles 10 ``tck`` cycles between status reads instead of 50.

Checks of the directed steps
============================

Each directed step now checks from the ports that its stimulus reached its
aim. The values of runs 69 and 70 are listed below.

=========================  =============================================  ====================
Step                       Check                                          Runs 69 / 70
=========================  =============================================  ====================
dropped pages              PAGES_DROPPED rises by 24, and the slot        24, 256 beats
                           pools get the 256 beats of the whole pages
                           alone
count misses               at least 80 live-count write-backs in the      128 / 127, 31 or more
                           set-up, at least 16 count fills a bank in
                           the overwrite lap
reads beside commits       90% of bank 0's write responses come with a    96 of 96
                           page read open, at least 96 of them
failing lap                WRITE_ABORTS rises by 192, PAGES_COMMITTED     192, 0, 192
                           not at all, every armed burst failed, and the
                           next lap commits 192
full write tables          no image write answered before the first lap   0 answered,
                           is taken, the second lap held for at least     held 3,423 / 11,615
                           192 cycles
held read (R3)             the page's new version commits during the      8 of 9 committed,
                           hold (PAGES_COMMITTED read during the hold),   no write
                           and no AW reaches a 256 B unit of the held
                           read before its last R beat
=========================  =============================================  ====================

In R3 the churn pages are now written before the hold, so their map entries
are cached, and their overwrites commit while the read is held. Their
releases wait for the held read's last DRAM beat, as the interface
document requires, so the old slots are drawn again only after the hold.
The ninth commit of the hold came after it in both runs, and its cause was
not followed up.

Results
=======

Run 69 is the command's lock, design, bench, coverage and mutant checks on
this bench with the short read latency in basic, errors and evict_rate
(``--only lock,design,bench,coverage,mutants -j 4``, 58 minutes). Bench and
coverage pass, and the mutant check fails on the all-modules bar.

.. code-block:: text

   PASS  bench        9 of 9 items passed, 1317 s
         note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1834 s
   FAIL  mutants      1 of 2 items passed, 3374 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Two mutants that run 43 caught survived. One holds the AR FIFO's read-side
pointer synchronizer at 1 in reset (``u_mem_arbiter.u_ar_fifo``, all
modules), and one keeps a live-count tag enable of bank 0 on (control). Both
were repeated from the command's own mutant runs with ``+r_latency=40``: the
first fails the basic run at 73.6 us and the second fails the eviction-rate
run in the full-table reads. Every mutant that run 69 caught in the basic or
eviction-rate run, and every survivor, was then repeated with both runs at
40 (the errors and workload runs are unchanged). The counts below follow.

==============================  ===========  ===========  ====================
Draw                            run 43       run 69       basic, evict_rate
                                                          at 40 (run 70)
==============================  ===========  ===========  ====================
all modules (bar 26)            26 of 30     25 of 30     26 of 30
control logic (bar 14)          17 of 20     16 of 20     17 of 20
==============================  ===========  ===========  ====================

Run 70 is the bench of that last column, with the read latency of 40 written
into the bench for the basic and eviction-rate runs, under the command's
lock, design and bench checks. The command's own mutant check was not run on
it, because the runs it repeats are those of the table.

.. code-block:: text

   PASS  bench        9 of 9 items passed, 536 s
         note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow

The runs before and after are compared below, in the command's build on the
same machine (seconds) and in simulated ``clk_core`` cycles.

==========  ==============  ==============  ==============  =========  =========  =========
Run         cycles, run 43  cycles, run 69  cycles, run 70  s, run 43  s, run 69  s, run 70
==========  ==============  ==============  ==============  =========  =========  =========
basic       86,297          57,840          91,946          24.7       15.9       23.4
workload    35,190          35,160          35,160          9.9        9.8        9.4
errors      108,891         61,511          61,511          28.9       15.0       15.4
evict_rate  60,340          47,050          58,020          16.5       13.0       14.7
all         290,718         201,561         246,637         80.0       53.6       62.8
==========  ==============  ==============  ==============  =========  =========  =========

The workload run is unchanged, and ``FIGURE write_gbps`` reads 48.34 as
before, with ``FIGURE w_use_pct`` at 96.2. The eviction-rate run still holds
the stream for 0 cycles. Coverage passes on run 69's bench, and run 70 was
not run through the coverage check.

Weaknesses
==========

- The four runs take 63 s against 40 s. The basic run at a read latency of
  40 is 5,600 cycles longer than in run 43, most of it in the overwrite lap
  of the count misses (3,865 cycles to the quiet point against 805), which
  was not followed up. At a read latency of 2 in all three directed runs
  the bench takes 54 s, and the two mutants above would need other tests
  first. Of the remaining cycles, the five map initialisations that nothing
  else overlaps take 37,000, the workload's warm-up, window and audit
  24,000, and the TAP shifts at 20 ns and the MBIST runs 15,000.
- The held read's ninth commit and the lap-two timing of the full tables
  (entries taken as their commits free them, not as their image writes are
  answered) were observed but are not checked.
- The long regressions (``BENCH_LONG_RUNS``) were not run on this bench.
  ``test_jtag`` and ``test_resets`` use the changed steps.
- The bank's sign-off uses this bench, and its mutant check was not run
  again.
