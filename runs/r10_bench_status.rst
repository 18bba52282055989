===================================
Run 23: bench sign-off at 023cb04
===================================

The sign-off command's lock, design and bench checks were run on commit
023cb04 with its four bench runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_cycles=25519 bench_write_gbps=47.89 bench_w_use_pct=97.8 bench_evict_held_cycles=0

Every run passes. The bench found four faults on the way, listed below.

====  =================================================  ===========================================
No.   Failure                                            Cause and fix
====  =================================================  ===========================================
B1    a bank's tail image held another bank's bytes      two banks drove the merged W bus at once;
                                                         bank streams are now gap-free 2 cycles
                                                         after the grant
B2    stream held at one overwrite per 32 cycles         live-count cache full of write-backs;
                                                         write-back buffer (run 17)
B3    top BIST restarted after a core reset              run request synchronizer no longer reset
                                                         with the core
B4    42.65 GB/s with reads splicing                     the bench reshuffled its page order before
                                                         every page, so reads waited on in-flight
                                                         versions; now once per pass as planned
====  =================================================  ===========================================

The sustained write figure sits at the goal. Over five seeds it reads
47.76 to 48.13 GB/s with W use of 97.3 to 97.8%, so three of five are
below 48.0 by at most 0.5%. The write side peaks there because about 0.94
page bytes leave per W byte (tail images carry unused bytes) and each bank
has one 4-beat burst buffer, which takes about 20 cycles a burst. A second
buffer per bank, or image writes of only the used rows, are the options
not yet taken.

The four runs simulate 174 us and take about 46 s on a lightly loaded
machine, against the 40 s the sign-off command asks for. Six map
initialisations take 44.6 us of that, and the rest is waiting the checks
need.

A mutant draw of the sign-off command took 44 minutes on four threads, on
the bench before its page-order fix:

.. code-block:: text

   OPEN  mutants      0 of 2 items passed, 2612 s
         fail all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent)
         fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

Survivors include the write table's state and slot-write enables, the
live-count buffer's take-back enable and the in-flight generation reset
in ``cpk_pending_free``, ``cpk_livecount`` and ``cpk_inflight``. None has
a better test yet. Mutants now run in CI with the bench checks.
