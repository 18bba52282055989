=====================================================
Run record 23: the writer's page time on 256 B pages
=====================================================

1. Scope
========

R13 asks that every bank take one overwrite every 32 cycles without holding
the stream. The long eviction-rate run of the top's bench
(``+test=evict_rate +seed=16 +long``) held the stream for 12 cycles on
b806d03, while its short sign-off run held none. This record finds where the
bank's writer spends its cycles on 256 B pages, mends the two causes and
gives the runs before and after. No synthesis or layout was run for it.

2. Cause
========

The writer's cycles were counted with a probe bound into ``cpk_writer`` in a
local build of the bank's testbench. The probe is not part of the project.
It ran on the new rate run of that testbench (section 4), which sends 256 B
overwrites without gaps, so that two tails fill each image.

The writer needed 32.7 cycles a page on b806d03. Its fold took 20.0 cycles a
tail, of which about 6 were spent with the read held by the fold's own
register count. The fold kept at most two units between its staging read and
its merge, because a read's data must find a free register even when no
write is granted, so it read two units in three cycles. At each image close
the writer also waited 11.6 cycles at the second burst, because the memory
request unit took a burst only while its one data buffer was free, and the
buffer stayed busy until the first burst's W grant. The backlog of about
half a cycle a page used up the bank's 48 write-table entries in the top's
long run.

3. Mend
=======

The memory request unit takes one more burst request while its buffer is
busy (9a91b77). The request waits in a queue entry and loads the buffer when
the held burst starts to stream, at the time a direct request would. The
buffer, the AW rule and the strobes are unchanged, and an image is still
reused only after its last burst has been read out of staging.

The fold has a second rotated register (38088c2), so it keeps up to three
units and reads one unit a cycle while its writes are granted. The rotator
output only fans out to both registers, and the register is picked after
them.

The probe figures on the bank's rate run are listed below.

=========================  ==========  ===========  ==========
Figure (cycles)            b806d03     9a91b77      38088c2
=========================  ==========  ===========  ==========
Fold, per tail             20.0        23.3         17.0
Wait at close, per image   11.6        0.0          0.1
Page time                  32.7        30.2         24.1
=========================  ==========  ===========  ==========

With the queue entry alone, the queued burst reads staging during the next
fold, which takes staging cycles from the fold and adds 3.3 cycles to it.
The second rotated register takes those back.

4. Runs
=======

The bank's testbench has a rate run, outside sign-off
(``make bench-bank-long``). It queues 2,000 overwrites of 256 B pages with
a write latency of 20 cycles, a W share of 0.2 beat a cycle and every grant
at least 3 cycles after its AW, and fails when the mean commit interval
after the first 100 pages exceeds 32 cycles. The runs are listed below,
with their wall times on the shared machine.

=============================================  =========  ==================  ======
Run                                            RTL        Result              Time
=============================================  =========  ==================  ======
top, evict_rate seed 16 long                   b806d03    held 12, FAIL       63 s
top, evict_rate seed 16 long                   9a91b77    held 0, PASS        16 s
top, evict_rate seed 16 long                   38088c2    held 0, PASS        67 s
top, the same with 2,000 evictions             38088c2    held 0, PASS        34 s
bank, rate seed 9                              b806d03    32.71, FAIL         1.1 s
bank, rate seed 9                              9a91b77    30.21, PASS         1.3 s
bank, rate seed 9                              38088c2    24.07, PASS         1.3 s
=============================================  =========  ==================  ======

The long top runs differ in time because of their last phase, in which
the full write tables hold the second lap for released entries. That phase
took 3,115 cycles to go quiet on 9a91b77 and 20,185 on 38088c2, against
22,705 on b806d03, and it passes on all three. Its wait was not analysed
for this record.

The sign-off runs of both testbenches pass on 9a91b77 and 38088c2. The
top's four runs (``make bench-all``) simulate 65,252, 35,025, 54,388 and
40,680 cycles on 38088c2, in 62 s together, against 71,772, 34,752, 50,771
and 40,680 on 9a91b77. They were not run on b806d03. The writer and bank
unit testbenches pass with seed 1 on 9a91b77 and with seeds 1 to 3 on
38088c2.

5. Not checked
==============

The bank was not synthesized or placed for this record, so its timing and
register counts are those of run 37. The two changes add about 330
registers a bank by count of the RTL. The paths that got longer are the
following:

* the rotated registers to the staging write data and the carry, by a
  256-bit 2:1 select,
* the rotator output, which now loads two registers,
* the fold's write grant to the rotated registers' clock-gate enables, by a
  pointer compare,
* the writer's burst request to the memory request unit's buffer address
  and fill row, by a 2:1 select.

The fold still takes 17.0 cycles a tail in the rate run, against the 12 of
the own-path table, because ring writes, image reads and writes to the pair
it reads take staging cycles from it.
