=========================
Terek-CPK specification
=========================

.. sectnum::
   :suffix: .

Design
======

Terek-CPK is the compressed-page packer of a CXL memory expander. Compressed
4 KB pages arrive on a 512-bit stream and are packed into DRAM slots of four
size classes (512 B, 1 KB, 2 KB and 4 KB). The whole 512 B units of a page
(its body) fill slots of the largest classes that fit, and the rest (its tail,
0 to 511 bytes) is appended at a byte offset in a 512 B tail slot shared with
the tails of other pages. A read request names a page, and the block returns
the page's compressed bytes on a second 512-bit stream.

The design is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). The top level ``terek_cpk`` holds four identical hardened partitions
``cpk_bank`` and the shared units. Page ``p`` belongs to bank ``p[1:0]``.

The main figures are listed below.

=============================  =========================================
Item                           Value
=============================  =========================================
Pages                          16,384 (14-bit page number)
Compressed length              1 to 4,096 bytes
Slots per bank                 16,384 in class 0, 8,192 in classes 1 to 3
Write throughput               48 GB/s sustained (0.75 beat a cycle)
DRAM port                      AXI4, 512-bit data, 800 MHz, 51.2 GB/s
Map cache                      4 ways x 256 sets, 1,024 entries
SRAM macros                    36 (8 per bank, 4 at the top)
Cells, plan                    about 121,000 placed
Cells, first synthesis         about 44,000 a bank, 78,000 at the top
=============================  =========================================

Each bank contains the units below.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
``cpk_writer``         staging ring, body bursts, tail fold and image close
``cpk_staging``        four 256x128 SRAMs, one 512-bit row a cycle
``cpk_allocator``      class pick and head pop, spare tail slot, spill, fill
``cpk_freelist``       one class: SRAM list, prefetch buffer, head, bump
``cpk_livecount``      live-count cache and write-back buffer
``cpk_pending_free``   write table, read waits, release and free job
``cpk_inflight``       write progress, commit and abort requests
``cpk_bank_memreq``    burst requests, response records, W streamer
``cpk_read_splicer``   read bursts and tail alignment by the second rotator
``cpk_bank_mbist``     March C- on the bank's eight SRAMs
=====================  ======================================================

The top contains the units below.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
``cpk_distributor``    stream framing, bank credits, first-beat acceptance
``cpk_cfg_decode``     request-port packets, registers, event counters
``cpk_map_cache``      page map cache, in-flight lists, victim buffer, init
``cpk_mem_arbiter``    write grants, read order, crossing FIFOs, AXI master
``cpk_read_merge``     read-stream queue, register responses
``cpk_spine_*``        register stages between the banks and the hub
``cpk_tap``            IEEE 1149.1 TAP
``cpk_mbist``          March C- on the four map SRAMs
=====================  ======================================================

Ports, packet formats, registers and the outcome of colliding requests are
specified in the interface document.

Size
----

The top is planned at 78,000 cells at first synthesis, because its
crossing FIFOs, read-merge queue and spine stages hold most of its
registers as storage. Its counts are compared with the plan below. Routed
counts are given with and without the repair buffers and tie cells, because
the plan counts the synthesized logic.

=========================================  =========  ===========
Top count                                  Cells      Run
=========================================  =========  ===========
Planned at first synthesis                 78,000     n/a
Synthesized, RTL of run 41                 71,053     41
Routed, buffers and ties aside             70,861     42
Routed, with buffers and ties              150,470    41
Synthesized, RTL of run 125                86,774     125
Synthesized, RTL of run 139                101,627    139
=========================================  =========  ===========

The RTL of run 139 is 23,627 cells (30.3%) above the plan, within the
ceiling of 1.5 times. The per-bank copies of the spine's broadcast
stages (section Floorplan), the hub's registered FIFO selects, AW output
slice, R head registers and R beat register, the map pipeline's miss queue
and the 93-bit map entry added 6,205 registers to the 34,359 of run 41's
RTL. The RTL of run 139 has 14,853 cells and 7,244 registers more than
that of run 125, nearly all of them in the 64-entry map victim buffer
(section Budgets). Each of its entries holds 115 bits of data (map entry,
page, dirty bit and beat number) beside its valid and out state bits.

Cell counts leave out the four banks, the four map SRAMs and the tap
cells. The bank synthesizes to 62,045 cells with 21,166 registers and
routes to 76,512 cells (run 134).

The register tables below are generated from the synthesized netlists of
the top of run 139 and the bank of run 134 by ``make register-counts-doc``,
which counts every register by the instance prefix of its unit.

.. Register tables, written by scripts/register_counts.py
   (make register-counts-doc) from the synthesized netlists. Edit the
   script's unit list, not these tables.

The registers of each bank unit are listed below.

==========================  =========
Bank unit                   Registers
==========================  =========
``cpk_writer``                  1,609
``cpk_staging``                     0
``cpk_allocator``                 489
``cpk_freelist`` (four)           400
``cpk_livecount``               2,332
``cpk_pending_free``            5,621
``cpk_inflight``                  783
``cpk_bank_memreq``             4,998
``cpk_read_splicer``            3,670
``cpk_bank_mbist``                693
``cpk_bank`` own registers        571
Bank                           21,166
==========================  =========

The registers of each top unit, without the banks, are listed below.

===============================  =========
Top unit                         Registers
===============================  =========
``cpk_distributor``                  1,185
``cpk_cfg_decode``                     354
``cpk_map_cache``                   12,999
``cpk_mem_arbiter``                 17,915
``cpk_read_merge``                   5,519
``cpk_spine_*``                      9,200
``cpk_tap``                             46
``cpk_mbist``                          560
resets and status synchronizers         30
Top                                 47,808
===============================  =========

The storage below holds 86% of the top's registers.

============================================  =========
Storage                                       Registers
============================================  =========
W crossing FIFO, 16 x 577                         9,232
R crossing FIFO, 8 x 518                          4,144
Read merge queue and output slots, 9 x 609        5,481
Spine merge trees and stages (512-bit)            9,200
Map cache pipeline, victims, in-flight lists     12,999
Storage, total                                   41,056
============================================  =========

.. End of the register tables

Clocks, modes and resets
========================

Clocks
------

The block has three clocks. ``clk_mem`` is asynchronous to ``clk_core``, and
the DRAM port crosses between them in Gray-pointer FIFOs (W 16 entries, AW, AR,
B and R 8 entries).

==========  ========================  ========================================
Clock       Period                    Domain
==========  ========================  ========================================
clk_core    1.000 ns (10 ns shift)    every unit but the DRAM side of the port
clk_mem     1.250 ns (10 ns shift)    AXI master and the far side of the FIFOs
tck         20 ns                     TAP
==========  ========================  ========================================

The W FIFO has 16 entries rather than 8 because a burst's AW is sent only when
all of its beats are in the FIFO. With 8 entries and 4-beat bursts the pointer
round trip through the synchronizers leaves W idle about a fifth of the time.
R beats are held for one ``clk_mem`` cycle in the AXI registers at the pins
before they enter the R FIFO, which stands further into the hub than the
port's input budget reaches. The ready output reserves a FIFO entry for the
held beat.

Modes
-----

The three timing modes are listed below. The BIST multiplexers in front of the
SRAMs switch only while ``test_mode`` is 1. Capture uses the functional clocks.

=======  =========  ========  ===================================================
Mode     test_mode  scan_en   Use
=======  =========  ========  ===================================================
func     0          0         functional operation
shift    1          1         scan shift at 100 MHz on clk_core and clk_mem
mbist    1          0         memory BIST at clk_core speed, started from the TAP
=======  =========  ========  ===================================================

Resets
------

Each clock has an active-low reset input. ``rst_core_n`` and ``rst_mem_n`` are
synchronized in their own domain by two flip-flops, and all logic resets
synchronously. The TAP is reset asynchronously by ``trst_n``.

No port accepts a transfer while the logic behind it is in reset. The pin is
sampled at the first rising edge, the synchronized reset is low after the
second and the logic resets at the third. ``s_axis_cmp_tready``, ``req_ready``
and ``m_axis_rd_tvalid`` are therefore 0 after the third rising edge of
``clk_core`` with ``rst_core_n`` low, and ``m_axi_awvalid``, ``m_axi_wvalid``
and ``m_axi_arvalid`` are 0 after the third rising edge of ``clk_mem`` with
``rst_mem_n`` low. A transfer that completes at an edge where the pin is
already low is not accepted.

The two sides of the DRAM port run a four-flag handshake across the crossing
(``core_down``, ``core_ack``, ``mem_down``, ``mem_ack``). Once a reset has been
sampled, the handshake completes by itself, whatever the length of the pin
pulse. The internal ``clk_core`` reset (``core_rst_n``) is released only when
both sides are idle, and each bank leaves reset one cycle after the top units.

Reset of clk_core alone
~~~~~~~~~~~~~~~~~~~~~~~

The memory side keeps running. It completes the W beats of every AW it has
issued, issues no new AW or AR, accepts and discards every B and R, and counts
the outstanding writes and reads down to zero. It then clears its FIFO
pointers and acknowledges, and ``core_rst_n`` rises. With nothing outstanding
this takes about 7 ``clk_core`` and 6 ``clk_mem`` cycles after the pin is
released, and outstanding responses add their return time.

After the reset the map cache initialises itself. It invalidates its 1,024 rows
(256 cycles) and writes zero to the whole map table (1,024 four-beat bursts),
repeating any burst that gets an error response. ``STATUS[0]`` then rises,
and the compressor stream and the request port start accepting. A core reset
therefore discards every stored page, and after it every page reads as
unmapped. Free lists restart from empty with the bump counters at 0, and no
live count is read from DRAM for a newly opened tail slot, so nothing else in
DRAM needs to be rebuilt.

The testbench measures 7,437 ``clk_core`` cycles from the end of reset to
``STATUS[0]`` and bounds it at 7,918 (6.5% more), so that a slower
initialisation shows as a failure. The bound is the testbench's own and not
a limit of the design.

Traffic in flight is handled as follows. A page cut on the compressor stream
is not stored, and its remaining beats are discarded up to the next beat with
the first-beat marker. A read packet cut on the read stream ends without
``tlast`` (the decompressor is reset with the block). A register read waiting
for its response is lost.

Reset of clk_mem alone
~~~~~~~~~~~~~~~~~~~~~~

The AXI valids and readies are 0 after the third ``clk_mem`` edge with the pin
low, and the outstanding counts are cleared. The core side
answers every outstanding and queued write with one B of SLVERR, and every
outstanding and queued read with its number of R beats of SLVERR. A bank burst
that is streaming is consumed and answered too. Credits to the banks are held
back until the memory side is out of reset, and answers still owed are given
before any later response of the same requester.

The core logic treats these answers as error responses (section on error
handling). Page writes abort and keep the previous version (``WRITE_ABORTS``),
map, live-count and free-list accesses are repeated (``META_RETRIES``), and page
reads are marked with kind 1 (``READ_ERRORS``). Stored pages survive a memory
reset. The DRAM controller must be reset by the same ``rst_mem_n``, so no
response to a transaction from before the reset arrives after it.

Both resets
~~~~~~~~~~~

The two sequences compose. The core side stays in reset until the memory side
has left its own reset and drained, so ``core_rst_n`` rises only after both.
A reset that arrives while one side waits for the other to lower an
acknowledge is held until that acknowledge is low and then restarts the
handshake.

TAP reset
~~~~~~~~~

``trst_n`` resets the TAP asynchronously, also with ``tck`` stopped. It
selects IDCODE and clears the MBIST run request. A BIST controller starts only
on a run request that it has seen low since its own reset, so a request left
high across a core reset does not start a run in traffic.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum lengths below are the specification's and are what the testbench
applies. The logic itself needs each reset low across two rising edges of its
own clock, because the handshake holds the internal reset until the crossing
is clear. The 16-cycle figures add margin for the second synchronizer stage,
the bank's reset register and the drain of the spine stages.

=========== ===================================== ====================================
Reset       Minimum low time                      Clears
=========== ===================================== ====================================
rst_core_n  16 clk_core cycles and 16 clk_mem     core logic, core FIFO pointers, banks
rst_mem_n   16 clk_mem cycles and 16 clk_core     AXI master, memory FIFO pointers
trst_n      1 tck period, or asynchronous alone   TAP, IR, MBIST run request
=========== ===================================== ====================================

Operation
=========

Page write
----------

A page starts with a beat whose ``tuser[31]`` is 1, which carries the length
and the page number. The distributor forwards it to bank ``page[1:0]`` when
that bank has row credits for all ``ceil(len/64)`` beats and a page credit, and
when no read of the same page that was held at the map before the beat was
taken is still held. Otherwise it waits in the distributor's two-entry input
buffer, and the stream waits once that is full.
The map records the page in the bank's in-flight list and queues a prefetch
of its map entry.

The bank writes every incoming beat to its staging ring (240 rows), allocates
the body slots in one cycle per class, highest class first, and writes the
body as 4-beat bursts straight from the ring. The tail is read from the ring,
rotated to its offset by the 256-bit byte rotator and folded into the open
tail image (rows 240 to 255, images A and B). The fold holds up to three
32-byte units between a staging read and the merge (the source register and
two rotated registers), so it reads one unit a cycle while its writes are
granted. A slot closes when a tail does
not fit, when it reaches 512 bytes, or when ``FLUSH_CYCLES`` have passed since
its first tail.

When the slot closes, its image is written to DRAM up to the last byte written,
in ``ceil(F/64)`` beats for a fill of ``F`` bytes. The first four beats go as
one burst to the slot's first 256 bytes and the rest as a second burst, so a
fill of 256 bytes or less takes a single burst. The last beat is strobed only
for the bytes below the fill, because staging bytes above it were never
written. The image buffer is reused only after its last burst has been read
out of staging. The memory request unit reads a burst into its data buffer
before the AW, and it takes one more burst request while that buffer is busy,
so the writer can start the next fold before an image's first burst is
granted.

When every body burst and the tail slot's image write of the oldest page in
flight have an OKAY response, the bank sends a commit request with the new map
entry. The map writes the entry and returns the previous one, which the bank
keeps in the page's write-table entry until it can be released.

Page read
---------

The map cache looks up the page (filling a miss from the map table), checks
the bank's in-flight list, and sends the entry to the bank over ``breq``. The
bank requests the body slots in descending class order and then the whole tail
slot, each in 4-beat bursts. Body beats pass through, and tail beats are
aligned by the second rotator. The read merge forwards the packet to the read
stream. Page reads return whole packets in the order their requests were
accepted, because every page read uses ARID 0 and a read-order FIFO says
which bank may issue next.

Pipelines and fixed latencies
-----------------------------

The fixed latencies below hold without contention. The testbench asserts
each of them.

=========================================  ===============================
Path                                       Latency (clk_core cycles)
=========================================  ===============================
Class pick to next pick of the same page   1 (head register reloaded)
Request accepted to bank ``breq`` (hit)    at most 6 (decode 1, map 4,
                                           spine 1)
``mem_r_valid`` at a bank to rd output     exactly 3 (RD_BANK_LATENCY)
Bank to read merge, bank to arbiter        2 merge stages, equal per bank
Top to bank (wr, breq, mem_r, pulses)      1 stage, equal per bank
=========================================  ===============================

Every bank has the same latency on every spine path, so the merged write and
read-out buses stay collision free and in order. The map cache issues up to one
operation a cycle and keeps up to 8 misses outstanding (section on the map
pipeline).

Slot lifecycle
==============

Versions and the write table
----------------------------

Each accepted page is a new version of that page. A bank keeps one write-table
entry per accepted page, in acceptance order, ``PENDING_FREE_ENTRIES`` deep
(legal 16 to 48). The distributor holds one page credit per entry. An entry is
in flight from acceptance to its commit or abort acknowledge, then pending
free, then released in order. The map also keeps a per-bank list of the page
numbers in flight, filled at acceptance and emptied in order by commit and
abort requests.

The rules below keep every slot owned by at most one live version and make
every read return the newest version of its page.

#. Commit and abort are made strictly in acceptance order, only from the oldest
   entry in flight, and only when all of that page's body bursts and its tail
   slot's image write have responded. A bank has one commit or abort request
   outstanding at a time.
#. The previous version of a page is the one the map holds when the commit is
   applied. Because commits of one bank are applied in acceptance order, this
   is exactly the version that the new one replaces. An aborted version never
   reaches the map, so the next version's commit releases the version before
   it.
#. A read is checked in the cycle of its lookup against the map's in-flight
   list and against the page starts that the distributor has taken but not
   yet forwarded. A read of a page in flight is held at the map and looked up
   again until nothing matches, and while it is held the distributor forwards
   no version of that page that it took after the hold began.
#. A pending-free entry is released only after every read of its own page
   that was looked up before its commit acknowledge has received its last
   DRAM beat. The bank records the pages of its outstanding reads (at most 8)
   in dispatch order. At the acknowledge the entry stores the number of reads
   up to and including the youngest one of its page, and counts it down on
   each finished read, because reads finish in dispatch order. An aborted
   entry waits for no read.

   A read of another page is never under the previous version's slots. Body
   slots belong to one version. A tail slot shared with other pages stays
   allocated while its live count is above zero, and the version that such a
   read looked up keeps its tail counted until its own entry's free job, which
   starts only after that entry's wait for the read. A read held at the map for
   a version in flight is looked up after that version's commit, so it reads
   the new version and holds no entry.
#. A tail slot is freed only when its live count is zero and it is no longer
   the open slot.
#. An evicted dirty map entry stays in the victim buffer until its write-back
   has an OKAY response or a miss takes it back into the cache, where it is
   dirty again, and a miss searches the victim buffer before it reads DRAM.

Release
-------

Release is in table order. An aborted entry is released at once. A committed
entry whose previous version was mapped runs a free job first, which frees the
previous version's body slots and decrements the live count of its tail slot.
The page credit returns one cycle after the release.

Tail slots and live counts
--------------------------

A tail slot is drawn from class 0 through the allocator's spare register and
opened with a live count of 0. Each appended tail adds 1. A release of a
version whose tail is in the slot, or an abort of such a version, subtracts 1.
A slot whose count is 0 and that is closed is freed to class 0.

A dropped page (bad framing) allocates its body slots but is never folded, so
it appends no tail and changes no live count. Its body slots are freed by the
abort. This keeps the count of an open slot above zero, because every other
tail in an open slot belongs to a page that cannot commit or abort before the
slot is closed and written.

Counts are held in DRAM (16 bits per tail slot) and cached per bank in a
16-entry fully associative cache with a 64-entry write-back buffer, like the
map's victim buffer. A write-back waits about 1,350 cycles for its response,
and overwrites whose counts miss the cache send up to 1.5 write-backs per
32 cycles per bank (section Writes in flight). The buffer keeps those waits
out of the cache, which would otherwise stall the writer (R13). The cache
follows the rules below.

* The open slot's entry is created with count 0, dirty and pinned, without a
  fill, because a slot taken from the free list has no valid DRAM count.
* A decrement that misses the cache and the buffer allocates an entry at once
  with count -1 and issues the line fill. Later decrements add to it, and the
  DRAM value is added when the fill returns.
* Entries are evicted ahead of need. Whenever fewer than 4 entries are free,
  or an operation needs an entry and none is free, one entry that is not
  open, not filling and not at count 0 is evicted a cycle, never in a cycle
  with a decrement hit. A clean entry is dropped. A dirty entry moves to a
  free buffer entry, and its cache entry is free in the same cycle. A dirty
  victim waits while the buffer is full.
* Each buffer entry sends its write-back with a 2-byte strobe and is freed on
  OKAY. A failed write-back is sent again.
* A decrement that misses the cache but finds its slot in the buffer takes
  the count back, minus 1, into a cache entry without a fill. A write-back
  not yet sent is cancelled. One already sent is marked superseded: it is no
  longer searched, it is freed at its response, and an error response to it
  is neither repeated nor counted, because a late repeat would overwrite the
  newer count.
* An entry whose count is 0, that is not open and not filling, is freed to
  class 0 and dropped without a write-back.
* A failed fill is repeated.

The bank keeps 128 response records for its writes in flight (body bursts,
tail images, spills and live-count write-backs), sized in the section Writes
in flight.

Map cache entries
-----------------

The map cache's set is ``page[9:2]`` and its tag holds ``page[13:10]`` and
``page[1:0]``, so the four pages of one map-table line share a set and are
told apart by the tag. A row of a way holds the flags valid, dirty and the
6-bit tag in bits 127 to 120 and the map entry from bit 0 up
(``ENTRY_BITS`` bits, at most 120). Replacement takes the lowest invalid way,
else a round-robin counter shared by all sets.

An install evicts a victim into the victim buffer (``VICTIM_ENTRIES``, 64
entries, sized in the section Budgets). A dirty victim takes a free entry,
else a clean one, which is dropped. A clean victim takes a free or clean entry
if there is one and is dropped otherwise, because DRAM holds its value. Only
dirty entries are written back. Victim entries of one DRAM line that wait in
the victim buffer together are written back in one beat with a 16-byte strobe
lane per page.

The buffer has one read port. A take at s2 reads its entry in the next cycle
and frees it then, and the queue entry's data is in from that cycle on. In
other cycles the write-back reads the entry that it picked in the cycle
before, so that the read select comes from a register, and it moves one entry
every two cycles. The first dirty entry that is not out opens a beat, the
waiting entries of its line join it, and the beat is sent when none is left.
An entry is out from the cycle in which it joins a beat, and it stores the
beat's 7-bit number, so that up to 128 beats can be out and each response
finds its own entries. An OKAY response frees them. After an error response
they are sent again in a new beat, and the retry event pulses.

A miss that finds its page in the victim buffer takes the entry back, dirty or
clean as it was, and the entry is freed, also while its write-back is out.
That write-back's response then finds no entry, and an error on it is not
repeated, because the cache holds the page as dirty and its newer value is
written back later.

Map pipeline
------------

Every operation passes the stages below. Issue registers the SRAM access in
the port registers beside each macro.

=======  ====================================================================
Stage    Work
=======  ====================================================================
issue    pick one operation, set address, chip enable and write enable
s0       port registers drive the four macros
s1       read data of the four ways valid, registered into s2
s2       tag compare, bank request, miss handling, install or commit write
=======  ====================================================================

The operations are installs, commits, aborts, the page read and prefetches,
issued in that order of priority. Commits and installs are writers. A writer
in s2 owns the SRAM port for its write in that cycle whether it hits or not,
so no operation issues then. An operation whose set equals that of a writer
in s0 or s1 waits, so every operation reads its set after the writes of all
writers issued before it. A bank's commit or abort and the prefetch queue
head each have at most one operation in the pipeline. Commits and aborts of
one bank stay in acceptance order, because a bank has one request
outstanding. Reads are taken one at a time. A read is issued once, and if its
lookup at s2 finds a write in flight for its page, no read credit or no
read-order space, it is issued again in every free cycle from then on, so
several copies of it can be in the pipeline, and it takes turns with
prefetches. The first copy that passes s2 settles the read and flips its
generation bit, and the copies still in the pipeline are ignored at s2.

A commit or abort takes its page off the bank's in-flight list at its s2, in
the cycle in which a commit's row write is chosen, and a read is checked
against the list at its own s2. A read copy that reaches s2 after the commit
has therefore been issued after the commit's write, because the interlock
holds it while the commit is in s0 or s1 and no operation issues while the
commit is in s2.

An operation that misses at s2 searches the victim buffer and the miss queue
(``MISS_ENTRIES``, 8 entries) for its page. A page in the victim buffer is
taken back into a free queue entry, whose data is in one cycle later.
Otherwise a free entry is allocated for a fill, unless an entry already holds
the page or none is free. A commit or read that missed waits for that entry,
or for any entry if the queue was full, to be freed and is then issued again.
A prefetch leaves the queue head once its page has an entry, and is issued
again if the queue was full. Map-table reads are sent in allocation order with
their own ARID, and their R beats return in that order. A failed fill pulses
the retry event and is sent again behind the later ones, so installs can
complete out of order. An entry whose data is in issues an install, which
takes the victim from the set it reads at s1, sends it to the victim buffer
and writes the row at s2. If the victim is dirty and the victim
buffer has no free or clean entry, the install leaves without writing and is
issued again. The install frees its entry.

A page enters the cache only through its own queue entry, and at most one
entry holds a page. Fill data is never stale. An evicted dirty entry stays in
the victim buffer until its write-back has an OKAY response, and a miss
searches the buffer before it allocates a fill. An entry taken back while its
write-back is out is dirty in the cache, so it leaves the cache again only as
a dirty victim, whose write-back is sent after the earlier one on the same ID
and is answered after it.

Nothing in the map can deadlock. Installs have the highest priority and need
only a free or clean victim-buffer entry, and the buffer drains on the W and B
channels, using its read port in every cycle in which no take reads it. Fills
need only the AR and R channels, and the map accepts an R beat in every cycle.
Every queue entry is therefore installed, and each install frees the entry
that waiting commits and reads wait for. A read that waits for a write in
flight waits for a commit, which has priority over it. The prefetch queue
drops when full and holds nothing up.

At the rate of R13 (a page every 8 cycles over the four banks) each page's
prefetch and commit take 3 of every 8 port cycles. A hit drives ``breq`` 4
cycles after its issue.

Error handling
--------------

Error responses are handled as shown below. Every repeated access pulses the
bank's or the map's retry event, which ``META_RETRIES`` counts.

===================================  ==========================================
Event                                Action
===================================  ==========================================
Body burst B not OKAY                page aborts after all its responses
Tail image burst B not OKAY          every page with a tail in that image aborts
Abort                                new body slots freed, tail count -1,
                                     map unchanged, ``WRITE_ABORTS`` + 1
Dropped page                         aborted without a DRAM write, not counted
                                     in ``WRITE_ABORTS``
Map fill or write-back error         repeated; a write-back whose entries
                                     were all taken back is not repeated,
                                     and its error still counts in
                                     ``META_RETRIES``
Live-count fill or write-back error  repeated (not for a superseded one)
Free-list spill or fill error        repeated; a spill leaves the SRAM only
                                     after OKAY, a fill is used only after OKAY
Map-table initialisation error       the failed burst and those after it are
                                     sent again, and ``META_RETRIES`` counts
                                     one per failed burst
Page read beat not OKAY              packet marked kind 1 from that beat on,
                                     ``READ_ERRORS`` + 1 per packet
===================================  ==========================================

Budgets
=======

Write channel per page
----------------------

The compressor stream delivers 48 GB/s, or 0.75 beat per ``clk_core`` cycle.
The DRAM W channel carries 51.2 GB/s, or 0.8 beat per ``clk_core`` cycle, so
the W beats of a page may exceed its input beats by at most
0.8 / 0.75 - 1 = 6.7%. A page of length ``L`` arrives as
``n = ceil(L/64)`` beats. Its W beats are the items below.

==========================  ==========================================  =================
Item                        W beats per page                            Bound
==========================  ==========================================  =================
Body                        8U                                          exact
Tail image                  ceil(F/64) per closed slot, shared by its   T/64 + T/F
                            tails
Map write-back              one per evicted dirty entry, merged by      0 to 1
                            line
Live-count write-back       one per evicted dirty count entry           about 2 per slot
Free-list spill             one per 16 slots above 224 in a list        0 in steady state
==========================  ==========================================  =================

Here ``F`` is the fill of a closed tail slot in bytes. Because a tail's last
input beat is usually partial and the image packs tails at byte offsets, the
tail image costs about as many W beats as the tail's input beats. The fixed
overhead ``h`` of a page must stay below ``n / 15``. At ``h = 2`` this holds
for pages of 1,920 bytes and more, so smaller pages can't sustain 48 GB/s and
the throughput is stated for the mix below.

The sustained workload of the testbench writes pages of 3,500 to 4,095 bytes
(uniform, no multiple of 512), in bank order 0, 1, 2, 3, over 32 pages per bank
(page ``4 s + b``), each bank's order shuffled every round, so every write
after the first round overwrites a page. Reads run beside it, at most two
waiting and 24 outstanding, and every 16th read is of the page being written.
Its figures, from the length distribution and in-order packing of tails, are
estimates below.

=========================================  ===========
Figure (per page, mean)                    Value
=========================================  ===========
Length                                     3,798 B
Input beats                                59.8
Body W beats                               54.9
Tail image W beats (1.36 tails, 391 B)     4.8
Live-count write-backs (two per slot)      1.5
Map write-backs (128 pages fit the cache)  0
W beats, total                             61.2
W beats per input beat                     1.023
W use at 48 GB/s                           95.9%
=========================================  ===========

A worst-case page order that evicts one dirty map entry per page adds one beat
and brings W use to 97.5%. The run prints ``FIGURE write_gbps`` and
``FIGURE w_use_pct`` for the measured window. The rate counts 64 bytes for
every accepted beat, a page's partial last beat included, because the
stream's rate above is stated in beats.

The sustained rate and the overwrite rate of the next section hold with the
DRAM latencies below, at which the testbench's workload and eviction-rate runs
are made. The rates assume that no page is written again while a read of it
waits at the map for an earlier write of it, because such a read holds the
page's next version, and with it the stream, until that write commits
(interface, Compressor stream).

=================================================  ======================
DRAM response                                      Latency (clk_mem)
=================================================  ======================
Write response after the burst's last W beat       1,000
Read data after the AR, page reads beside writes   up to 140
Read data after the AR, writes alone               up to 300
=================================================  ======================

Map victim buffer depth
-----------------------

A dirty victim holds its victim-buffer entry from its eviction until its
write-back has an OKAY response, about 1,350 cycles at the write latency of
1,000 ``clk_mem`` cycles, unless a miss takes it back first. The depth follows
from the two rates as shown below.

==============================================  ============================  =======
Case                                            Entries held                  Entries
==============================================  ============================  =======
Sustained rate, one dirty eviction per 4 KB     1,350 / 79 = 17, or 34 where  34
page (a page every 79 cycles)                   a page's prefetch and its
                                                commit both evict
Overwrite rate, 16 map sets of eight pages,     the 128 pages exceed their    64
each written again every 1,024 cycles           64 ways by 64, each needed
                                                again before its write-back
                                                could be answered
==============================================  ============================  =======

``VICTIM_ENTRIES`` is therefore 64. A clean victim is kept only in an entry
that no dirty victim needs. A commit whose prefetched entry was evicted before
the commit then takes the entry back in a few cycles instead of reading the
map table. Such a read would hold the bank's commits for a read round trip,
about 100 cycles at 60 ``clk_mem``, against one commit every 32 cycles, and
the write table of 48 entries has about 150 cycles to spare at the overwrite
rate.

The miss queue holds a fill for the read latency and about 35 cycles of
crossing and install, up to 410 cycles at 300 ``clk_mem``. At one fill per
page at 48 GB/s that is 410 / 79 = 5.2 entries, so ``MISS_ENTRIES`` = 8 covers
the longest read latency of the DRAM response table. Commits that miss in the
orders above take their entries back from the victim buffer rather than
reading DRAM. The prefetch queue has 8 entries, because at the overwrite rate
with every page evicting, installs and commits that miss take most port
cycles, and a prefetch dropped for a page held only in DRAM costs its commit a
map-table read.

The buffer does not carry new pages at the overwrite rate in which every
overwrite evicts a dirty entry that is not needed again within 1,350 cycles.
That traffic keeps about 1,350 / 8 = 170 write-backs out, and each needs its
entry for a repeat after an error.

The rate runs of the testbench (``make bench-rates``) that evict a dirty map
entry per page give the figures below on the RTL of run 139, with writes
answered after 1,000 ``clk_mem`` cycles.

==========================================================  ==========  ==============
Run                                                         Read        Result
                                                            (clk_mem)
==========================================================  ==========  ==============
``+test=workload +seed=30 +page_order=worst +no_reads``     100         50.04 GB/s
``+test=dirty_evictions +seed=32``                          100         49.90 GB/s
``+test=dirty_evictions +seed=33``                          100         49.92 GB/s
``+test=overwrite_rate +seed=34 +page_order=thrash``        60          0 held cycles
==========================================================  ==========  ==============

W use is 99.9% in the first three, so the W channel is their limit.

Pending-free depth
------------------

Each bank must take one overwrite every 32 cycles without stalling the stream.
A write-table entry is held from acceptance to release, so the depth must
cover that time: ``N >= ceil(t_hold / 32)``. The holding time is the DRAM write
latency plus the block's own commit path. The own path is estimated below for
the eviction-rate run (256 B pages, one page per bank every 32 cycles).

==============================================  ====================
Step                                            clk_core cycles
==============================================  ====================
Wait for the slot's second tail (two per slot)  32
Tail fold (8 units of 32 B)                     12
Image bursts: request, grant, 8 beats           20
W FIFO crossing and AW issue                    10
B crossing and routing back to the bank         10
Commit check, map request, map, acknowledge     8
Free job, release and page credit               8
Own path, total                                 about 100
==============================================  ====================

With a commit latency of 1,000 ``clk_core`` cycles the holding time is about
1,100 cycles and ``N >= 35``. The testbench answers writes after 1,000
``clk_mem`` cycles (1,250 ``clk_core`` cycles), which gives about 1,350 cycles
and ``N >= 43``. ``PENDING_FREE_ENTRIES`` must therefore be at least 43, and
a depth of 32 would cover only 1,024 cycles. The depth is set to 48, the upper
end of the accepted range, which covers 1,536 cycles, 14% above the estimate.
Page reads of other pages add no holding time. A read of the overwritten page
that is looked up before the acknowledge adds the rest of its read time, which
the estimate does not include.
Each entry costs about 440 cells per bank. The eviction-rate run measures the
holding time and fails on any cycle in which the stream is held. The estimate
assumes that no write waits for a write-back entry, a response record or the
port's limit of outstanding writes. These are sized in the next section.

Writes in flight
----------------

Overwrites spread over the pages of a bank release tail slots whose live
counts are mostly not among the 16 cached. Each such release costs a count
fill and, while the count stays above zero, a write-back. Every write keeps
its write-back entry, its response record and its place on the port from
issue to its response, about 1,350 cycles at the write latency of 1,000
``clk_mem`` cycles (1,250 cycles and about 100 of crossing and issue). With
256 B pages two tails share a slot. The writes of one overwrite are listed
below for the worst window, in which every release leaves a count above zero.

============================================  ======  =======  ==========
Write per overwrite (256 B pages)             Bursts  Records  Write-back
                                                                entries
============================================  ======  =======  ==========
Released slot's count                         1       1        1
Half the count of a closed slot               0.5     0.5      0.5
Half a tail image (8 beats in two bursts)     1       0.5      0
Total                                         2.5     2        1.5
============================================  ======  =======  ==========

At one overwrite per 32 cycles per bank the sizes follow as below.

==============================  ================================  ====
Resource                        Need                              Size
==============================  ================================  ====
Live-count write-back buffer    1.5 x 1,350 / 32 = 63.3 per bank  64
Response records                2 x 1,350 / 32 = 84.4 per bank    128
Writes outstanding on the port  4 x 2.5 x 1,350 / 32 = 422        511
Control reads outstanding       390 / 44 = 8.9 per bank           16
==============================  ================================  ====

The record pointers wrap, so the record count is rounded up to a power of
two. The port's write count has 9 bits and stops at 511. The arbiter's write
counts per source also hold the bursts waiting in the AW and B crossing
FIFOs, so they have 10 bits. IDs are unchanged, because responses are ordered
per ID and no count is kept per transaction. The same writes need 0.69 W
beat a cycle against the channel's 0.8. Reads keep their limit of 255,
because the count fills add about 0.1 read a cycle for the four banks, so
about 35 are out at the longest read latency.

The control reads are mostly count fills, and a bank needs one about every
44 cycles in the spread run. A control read is outstanding from its issue at
the bank to its beat. At the longest read latency of the DRAM response
table, 300 ``clk_mem`` cycles (375 ``clk_core`` cycles) with writes alone,
that is about 390 cycles, because the spine, the arbiter and the crossing
FIFOs add about 15. Fills come in bursts when several releases miss
together, and the bank's own spread run at a read latency of 390 cycles
reaches 14 outstanding. The control-read queue of the memory request unit
(``CONTROL_DEPTH``) therefore has 16 entries, a power of two because its
pointers wrap.

With these sizes the spread run (``overwrite_spread``, seed 31) holds no
cycle at read latencies of 60, 140 and 300 ``clk_mem`` cycles.

Slot counts
-----------

A slot of an overwritten version is freed only after the new version has
committed, so a page being written holds two sets of slots. Class 0 serves
both the 512 B body parts and the tail slots. A page of 513 to 1,023 bytes
whose tail has a slot of its own therefore holds two class 0 slots, and every
other class holds at most one slot of a page. The worst case of each class in
one bank is derived below for 4,096 pages and a write table of 48 entries,
each of which can hold one set of slots beside the page's committed set.

=======  ====================================================  ======  ========
Class    Slots held at most                                    Total   Provided
=======  ====================================================  ======  ========
0        2 x 4,096 pages + 2 x 48 table entries + open tail    8,290   16,384
         slot + spare tail slot
1 to 3   4,096 pages + 48 table entries                        4,144   8,192
=======  ====================================================  ======  ========

No class can run out, so a page never waits for a slot that only its own
commit could free. Slot numbers are 14 bits wide in every class, and the bump
counter of a free list stops at the number of slots its class provides. The
spill stack of each free list has room for 1,024 beats of 16 slot numbers,
which holds every slot of class 0.

Floorplan
=========

The die is an L around the compressor, which sits in the northeast notch. It
is three bank rows high on the west and two on the east. Banks 0 and 1 are
placed R0 in the west column and banks 2 and 3 MY in the east column, so every
bank's port edge faces the spine between the columns. The hub holds the
arbiter, crossing FIFOs and AXI registers against the west edge, and the map
cache, decoder, read merge and TAP against the south edge.

The figures below are those of the top's layout of run 41 and of the bank
of run 37 that it instantiates, with ``PENDING_FREE_ENTRIES`` at 48. The
flow recomputes the bank width from the synthesized area on every run, so the
width moves with the RTL, and the die width follows from it by the bump
alignment rule.

Bank outline
------------

The bank's height comes from the bank row pitch and its width from the
standard-cell area at the start utilization. The floorplan step sums the
area of the synthesized standard cells, adds the row area that the SRAM
columns block, and divides the sum by the height. The derivation is shown
below.

=================================  ===========================================
Item                               Value
=================================  ===========================================
Row pitch of the bank rows         192 um (four bump pitches)
Height H                           183.600 um (680 rows of 0.27 um)
Channel between bank rows          192 - 183.6 = 8.4 um (limit 12)
Standard-cell area A               10,619.8 um2 (17,499.5 um2 synthesized,
                                   less 6,879.7 um2 of the eight SRAMs)
Blocked row area B                 9,835.2 um2
Start utilization                  53%
Core width                         (A / 0.53 + B) / H = 162.704 um, rounded
                                   up to 3,014 sites of 0.054 um: 162.756 um
Margins                            0.216 um west, 1.080 um east
Width W                            164.052 um
Free row area                      162.756 x 183.6 - B = 20,046.8 um2,
                                   of which A fills 53.0%
=================================  ===========================================

The outline frozen with the RTL was 149.148 um wide. The 14-bit slot
numbers, the memory request unit's queue entry, the write path sized for
spread overwrites (section Writes in flight) and the record of outstanding
read pages and the 16 control reads added cell area, and the flow keeps
the start utilization, so the bank is 14.904 um wider. The bank columns
then take ten bump pitches instead of nine, and the spine is 151.9 um wide
instead of 127.2 um.

The blocked area is counted row by row over the union of five boxes: the
two SRAM columns widened by their 0.54 um halos and the three access
channels. Both columns are taken at the free-list column's height,
y = 6.48 to 174.912 um. The union covers x = 0.216 to 58.310 um in 624 rows,
and only the halos in the two rows at each end.

The port edge carries the 2,622 pins of the bank's port list. Pins go on M4
and M6 at every second track (0.096 um and 0.128 um), which is
18.2 pins per um, so the ports need at least 143 um of edge. The 183.6 um edge
offers 3,329 pin slots, of which 78.8% are used. Pins run from the south in
the order ``mem_r_``, ``rd_``, ``mem_w_``, ``mem_b_``, ``mem_aw_``, ``mem_ar_``,
``mem_cr_``, reset, ``cfg_``, ``bist_``, ``breq_``, ``map_``, ``wr_``, so the
hub's buses enter low and the distributor's bus high. The clock pin is at the
middle of the edge, with each scan chain's pins beside it, one chain below and
one above, because each chain covers one half of the bank.

Every signal pin of both SRAM macros lies on the macro's west edge on M4,
which is its long edge (84 um and 42 um). The macros therefore stand in
columns with their pin edges facing outwards, each with an access channel that
is closed to placement.

==========================  =================  ======  =========================
Column                      x (lower left)     Orient  Pin edge, access channel
==========================  =================  ======  =========================
Staging 0, 1                5.616              R0      west, 0.216 to 5.616
Staging 2, 3                22.410             MY      east, 39.130 to 44.550
Free list 0 to 3            44.550             MY      east, 52.910 to 58.310
==========================  =================  ======  =========================

The macros of a column stand 0.144 um apart, so the staging columns span
y = 6.48 to 174.624 um and the free-list column y = 6.48 to 174.912 um. The
base 6.48 um is three times 2.16 um, a multiple of both the row height and the
M4 pitch, so the macro pins sit on M4 tracks. The staging SRAMs are nearest
the writer and splicer, and the free-list SRAMs face the allocator.

Spine
-----

At its busiest cross-section, the hub's north edge, the spine carries 4,784
nets (counted by the top's first global route): the write and read broadcast
buses, the merged write and read-out buses, and the request and map ports.
Long top-level runs are vertical on M3, M5 and M7, which give 27.8, 20.8 and
15.6 tracks per um, 64.2 in all. At 60% track use the spine must be at least
4,784 / (64.2 x 0.6) = 124.2 um wide, and the flow takes 124.5 um. An estimate
of 2,600 wires (67.5 um) overflowed the spine there by up to three times its
capacity.

Spine timing plan
-----------------

Every spine path is one register-to-register segment. It runs from a top
register group to a bank's pins, from a bank's pins to a top register group,
or between two top groups. The bank's constraints give every port half the
period (500 ps), and the spine's wire takes the other half.

A split by what each port needs was tried (runs 48 to 51): 300 ps inside the
bank where a register stands at the pin, 450 ps for the R data, which is
rotated in the cycle it arrives, 500 ps for the requests and responses
decoded in that cycle, and 400 ps elsewhere. The bank met it and its
outputs came 70 to 100 ps earlier, but synthesis under it grew the bank to
149.472 um, past its outline of 149.148 um, and the top no longer routed
(runs 65 and 66). The even split therefore stands. The ports that bound
it are those decoded or rotated in their first cycle (``breq_valid``,
``breq_kind``, ``mem_b_*``, ``mem_r_*``), and registering them at the pin
is what a larger spine share needs.

A spine segment into a bank input has the spine's 500 ps less the
launching register's clock-to-output time (110 ps) and a spare of 100 ps
(10% of the period), 290 ps. A segment out of a bank output has 500 ps less
the capturing register's setup time (50 ps), the clock uncertainty (30 ps)
and the same spare, 320 ps. A segment between two top registers has the
whole period less all four, 710 ps.

The wire delay of a segment is taken from repeater stages measured on the
routed top of run 41 (``make spine-figures``). The table gives the median
stage of 40 um and more, by layer group and repeater size, at SS and with
the extracted wires.

========  ===========  ======  ==========  ========  ==============
Layers    Repeater     Stages  Length um   Stage ps  ps per 100 um
========  ===========  ======  ==========  ========  ==============
M2, M3    x1 to x2     310     91.6        105.3     125.4
M2, M3    x3 to x5     223     88.2        97.9      116.1
M4 to M7  x1 to x2     5,306   68.3        92.0      136.2
M4 to M7  x3 to x5     1,607   91.8        81.3      83.0
M4 to M7  x6 and up    199     107.4       66.0      57.6
========  ===========  ======  ==========  ========  ==============

The plan's figure is 83 ps per 100 um, for repeaters of x3 to x5 on M4 to M7
about 90 um apart, with 5% added for on-chip variation, so 87 ps per 100 um.
The merge nodes add their AND-OR gate (40 ps). The segments are listed
below with the Manhattan length from the register group's median place in
the placed top of run 41 to the farthest pin of the bus at each bank.

===================  ======  ======  ======  ======  =======  =========  =====
Segment              Bank 0  Bank 1  Bank 2  Bank 3  Delay    Allowance  Spare
                     um      um      um      um      ps       ps         ps
===================  ======  ======  ======  ======  =======  =========  =====
Write broadcast      299     107     98      258     260      290        30
Bank requests        316     124     200     209     276      290        14
R broadcast          290     98      115     264     253      290        37
Pulses to bank       187     80      139     331     289      290        1
Memory-write merge   251     77      44      236     259      320        61
Read-out merge       264     72      63      238     270      320        50
Write requests       22      33      13      35      31       320        289
Read requests        13      88      12      61      77       320        243
Count reads          35      25      19      47      41       320        279
Map port             52      54      18      39      47       320        273
Pulses from bank     463     281     183     51      404      320        -84
===================  ======  ======  ======  ======  =======  =========  =====

Only the pulses from bank 0 exceed their allowance, because the placed top
of run 41 put their register in the hub, 463 um from the pins. Held beside
the bank's pulse pins (within 25 um, 22 ps), the register sends the pulses
to the hub over a whole period (463 um, 404 ps against 710 ps). With that
register in place every segment fits its allowance with the 10% spare
kept, so on the placed top of run 41 no segment needed a further stage.
Map lookup to a bank's request port takes 5 cycles for each bank
(map 4, request stage 1), and 6 from the request's acceptance. The merge
roots and the pair nodes already stand in the middle bank row (y 225 to
300 um), within one row of every bank, and the read-out and memory-write
roots each send one merged bus to the hub.

The routed top of run 41 was far from this plan. Its worst paths ran two
to five times the segment length round the bank pin fields and drove up to
117 fF from a x1 or x2 repeater, 1,000 to 7,500 ps per mm against the
plan's 870. The flow strengthens on the global routes every repeater that
drives a net over its slew or load limit, and repairs setup there by
threshold swaps. A buffer beside every bank pin and a layer range of M4 to
M7 for long nets were tried as well, and each left the top unroutable at
the bank junctions (runs 63 and 64). With one broadcast stage for all four
banks, the routed top of run 80 still missed setup at SS by 207.8 ps, on
the bank requests, write broadcast, R broadcast and pulses into banks 0
and 3 (sign-off run 85).

The broadcast stages are therefore copied. Every bank takes its own copy
of the write, request, R data and pulse stages and of the flush limit
(``FLUSH_CYCLES``), as the table below gives. A copy loads only with its
own bank's valids and has the latency of the stage it replaces, so every
latency of the pipeline table stands for every bank. The copies of banks
0 and 3 stand beside those banks' pins for their bus, 10 um clear of the
junction with the middle row, and those of banks 1 and 2 stand in the
middle of the spine, where the shared stages stood. One copy shared by
banks 1 and 2 crowded the corner of bank 2 and the notch with its wires
to bank 2's write pins and left it unroutable (run 91).
The run from the distributor, the map cache or the R FIFO to a far copy
is then a segment between two top registers with the whole period less
clock-to-output, setup, uncertainty and spare (710 ps), and only a stub of
10 to 40 um is left of the segment into the far bank's input. The R data
leaves the R FIFO through a two-way select between an even and an odd head
register, which are loaded from the read pointer alone, so that segment
starts at a flop too and a pop drives no wide select.

===================  ===========================  ==========================
Stage                Banks 0 and 3                Banks 1 and 2
===================  ===========================  ==========================
Write broadcast      beside the ``wr_data`` pins  middle of the spine
Bank requests        beside the ``breq`` pins     middle of the spine
R broadcast          beside the ``mem_r`` pins    middle of the spine
Pulses to bank       with the write copy          middle of the spine
Flush limit          with the write copy          middle of the spine
===================  ===========================  ==========================

Die, notch and bump alignment
-----------------------------

The package bumps form a 48 um array. VDD and VSS alternate by column, so a
vertical shift by any pitch keeps the pattern. A mirrored bank sees the same
bumps in its own frame as an R0 bank when the mirror axis lies on a bump
column, because mirroring about column k maps column k - i to k + i, which has
the same polarity. The banks are flush with the die's west and east edges, so
the axis lies at ``D / 2``, where ``D = 2W + S`` is the width of the bank
columns. With bump columns on the die edges the axis is a column when ``D`` is
a multiple of 96 um, and with the array set 24 um in from the edges when ``D``
is 48 modulo 96. The flow takes the least multiple of 48 um that leaves the
spine at least 124.5 um wide and sets the array accordingly.

With W = 164.052 um, ``2W + 124.5 = 452.6`` um, so ``D = 480`` um (ten
pitches, a multiple of 96). The bump columns then lie on x = 48k (k = 0 to
10), the axis is column 5 (x = 240), and the spine is 480 - 2 x 164.052 =
151.9 um wide. The bump rows lie at y = 24 + 48k (k = 0 to 11), so every bank sees the
same four rows (y = 24, 72, 120 and 168 in its own frame). Each bump has a
16 um square pad on M9, centred on its column. Bank rows start at y = 0, 192
and 384, whole multiples of the bump pitch.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         480.006 x 576 um (8,889 sites wide,
                            three bank rows of 192 um)
Notch                       x 315.954 to 480.006, y 384 to 576
                            (164.1 x 192 um)
Die area                    244,985 um2
Bank 0                      (0, 384) R0
Bank 1                      (0, 192) R0
Bank 2                      (315.954, 192) MY
Bank 3                      (315.954, 0) MY
Hub                         x 0 to 164.052, y 0 to 192
Channels                    8.4 um between bank rows, 8.4 um strip
                            between bank 2 and the notch
Map SRAMs                   ways 0, 1 at x 45.36 R0, ways 2, 3 at
                            x 62.154 MY, y 21.6 to 189.6
Bumps                       columns x = 48k, rows y = 24 + 48k,
                            VDD on even columns, 16 um pads on M9
AXI registers               kept within x 0 to 20 um of the west edge
==========================  ==========================================

The top's pins are placed by interface. The DRAM port (1,214 pins) uses the
west edge of the hub on M4 and M6. The read stream, request port, clocks,
resets, scan and JTAG (708 pins) use the south edge on M5 and M7. The
compressor's ``tdata`` and ``tkeep`` (576 pins) use the notch's west inner edge
on M4 and M6, and its ``tvalid``, ``tready``, ``tlast`` and ``tuser`` (35 pins)
use the notch's south inner edge on M5 and M7.

Bank interface
==============

``cpk_bank`` is placed four times without parameter overrides. Every port is
on ``clk_core``, and the top's units reach a bank only through register
stages in the spine, so no flow across the boundary has a same-cycle ready.
Flows use valid pulses with credits, or a grant followed by a stream. This
section is what a driver of the bank must keep, and the bank's testbench is
written from it. The port widths are those of the interface document.

Ports
-----

The ports of the page stream and the map are listed below. Fields other than
the valids may hold any value in a cycle without their valid.

================  ===  =====  ====================================================
Port              Dir  Width  Use
================  ===  =====  ====================================================
wr_valid          in   1      one beat of a page for this bank
wr_data           in   512    page bytes, byte 0 in bits [7:0]
wr_first          in   1      first beat of a page
wr_last           in   1      last beat of a page
wr_page           in   14     page number, read with wr_first
wr_len            in   13     length, 1 to 4,096, read with wr_first
wr_drop           in   1      with wr_last: the page is discarded
wr_row_credit     out  1      pulse, one staging row freed
wr_page_credit    out  1      pulse, one write-table entry released
breq_valid        in   1      one map item
breq_kind         in   2      0 read, 1 commit acknowledge, 2 abort acknowledge
breq_page         in   14     page of the item
breq_entry        in   93     read: the page's entry; commit: the entry replaced
map_valid         out  1      pulse, one commit or abort request
map_kind          out  1      0 commit, 1 abort
map_page          out  14     page of the request
map_entry         out  93     commit: the new entry; abort: 0
================  ===  =====  ====================================================

The ports of the memory side are listed below. ``mem_r_data`` and
``mem_r_resp`` may hold any value between this bank's beats, and
``mem_b_resp`` changes in every cycle. The top ties ``mem_r_last`` and
``mem_r_null`` low.

================  ===  =====  ====================================================
Port              Dir  Width  Use
================  ===  =====  ====================================================
mem_aw_valid      out  1      pulse, one write burst
mem_aw_addr       out  34     byte address, 64-byte aligned
mem_aw_len        out  2      beats - 1
mem_aw_credit     in   1      pulse, one AW place freed
mem_w_gnt         in   1      pulse, stream the oldest burst not yet granted
mem_w_valid       out  1      one W beat
mem_w_data        out  512
mem_w_strb        out  64
mem_w_last        out  1      last beat of the burst
mem_b_valid       in   1      one write response of this bank
mem_b_resp        in   2      OKAY, or an error
mem_ar_valid      out  1      pulse, one page-read burst
mem_ar_addr       out  34     64-byte aligned, in the bank's slot pool
mem_ar_len        out  2      beats - 1
mem_ar_last       out  1      last burst of the page read
mem_ar_null       out  1      unmapped page, one beat of no data
mem_ar_credit     in   1      pulse, one AR place freed
mem_cr_valid      out  1      pulse, one control read of one beat
mem_cr_addr       out  34     live-count line or spill stack beat
mem_cr_credit     in   1      pulse, the control-read place freed
mem_r_valid       in   1      one page-read beat of this bank
mem_r_ctl_valid   in   1      one control-read beat of this bank
mem_r_data        in   512
mem_r_resp        in   2
mem_r_last        in   1      not used by the bank
mem_r_null        in   1      not used by the bank
================  ===  =====  ====================================================

The read-out, configuration, event and test ports are listed below.

==================  ===  =====  ==================================================
Port                Dir  Width  Use
==================  ===  =====  ==================================================
rd_valid            out  1      one read-out beat
rd_skip             out  1      a page-read beat that gives no read-out beat
rd_data             out  512    0 without rd_valid and outside rd_keep
rd_keep             out  64     0 without rd_valid
rd_last             out  1      last beat of a packet
rd_user             out  32     as m_axis_rd_tuser, 0 without rd_valid
cfg_bank_id         in   2      static, selects the bank's DRAM regions
cfg_flush_cycles    in   16     FLUSH_CYCLES, registered at the port
cfg_evt_commit      out  1      pulse, one cycle after each commit acknowledge
cfg_evt_abort       out  1      pulse, with each abort request after an error
cfg_evt_read_error  out  1      pulse, with the last beat of each kind 1 packet
cfg_evt_retry       out  1      pulse, one for each access repeated after an error
bist_run            in   1      level, a rising edge starts a run
bist_done           out  1      the last run has ended
bist_fail           out  1      the last run found a fault
scan_en             in   1      0 in every functional run
scan_mode           in   1      the top's test_mode
scan_in             in   2      chain inputs
scan_out            out  2      0 in the RTL, the chains are stitched in layout
==================  ===  =====  ==================================================

Reset and credits
-----------------

``rst_core_n`` is active low and synchronous. The bank registers it once, so
its registers take their reset values at the second rising edge with the pin
low, and the pin must be low across at least two edges. After the reset the driver holds the credits below, and the bank
returns each one with a one-cycle pulse when the resource is free again.

=================  =====  ======================================================
Credit             Reset  Returned
=================  =====  ======================================================
staging rows       240    ``wr_row_credit``, one row a pulse, in ring order
write-table        48     ``wr_page_credit``, one cycle after an entry's release
AW places          2      ``mem_aw_credit``, once the burst's last W beat is taken
AR places          2      ``mem_ar_credit``, once the burst has left for DRAM
control-read       1      ``mem_cr_credit``, once the read has left for DRAM
=================  =====  ======================================================

Page stream
-----------

A page's first beat may be sent only when the driver holds a write-table
credit and one row credit for each of the page's ``ceil(len/64)`` beats. One
row credit is spent on every beat, and one write-table credit on every first
beat. The beats of a page follow each other in order, with gaps allowed, and
no beat of another page of this bank comes between them. The first beat is
accepted one cycle after it is driven, because the stream is registered at
the port.

A good page has exactly ``ceil(len/64)`` beats and ``wr_last`` on the last.
A badly framed page ends with ``wr_last`` and ``wr_drop`` together on any of
its first ``ceil(len/64)`` beats. The bank takes its slots and its write-table
entry, writes nothing to DRAM and asks the map to abort it.

Map
---

The bank sends one request at a time, for its pages in acceptance order, and
the next only after the acknowledge of the one before. A page that was
dropped, or one of whose writes had an error response, is aborted, and every
other page is committed. A commit is requested only after every body burst of
the page and every image burst that holds its tail have had an OKAY response,
so the new entry's bytes are in DRAM when the map takes it. ``map_entry`` of a
commit follows the map entry format, with the fields of unused classes, and
the tail fields of a page without a tail, at 0.

The map answers each request with one acknowledge on ``breq``, in any later
cycle: kind 1 with the entry that the commit replaced (0 for a page that was
not mapped), or kind 2 with entry 0 for an abort. ``breq`` carries one item a
cycle, and every item is taken in its cycle.

A read (kind 0) carries the page's entry as the map holds it, or 0 for an
unmapped page. The map holds a read of a page that has a version in flight,
from that version's first beat to its commit or abort request, and at most 8
reads are outstanding from the read to the last beat of its packet. The slots
of a replaced version are reused only after the acknowledge of its
replacement's commit and after every read of the page sent before that
acknowledge has had its last DRAM beat.

Memory writes
-------------

Each write burst is one ``mem_aw_valid`` pulse and needs an AW credit. A burst
has 1 to 4 beats and never crosses 256 bytes. The bank writes three regions of
its own. Page bodies and tail images go to its slot pool, with every strobe set
except on an image's last beat, whose strobes are the bytes below the image's
fill (a prefix of the beat). A live-count write-back is one beat to the count's
line, with the count in every 16-bit lane and the strobe on the slot's 2 bytes.
A free-list spill is one beat of 16 slot numbers with every strobe set.

The arbiter grants each burst once, in AW order and only after its AW, with a
``mem_w_gnt`` pulse. The bank drives the burst's first beat on ``mem_w_valid``
exactly 2 cycles after the grant and the others in the cycles after it, with
``mem_w_last`` on the last beat and 0 in every other cycle. A grant must
therefore come at least as many cycles after the previous one as the previous
burst has beats. Each burst gets one ``mem_b_valid`` response, in AW order.

Memory reads
------------

A page read is requested as bursts in the bank's read order, each a
``mem_ar_valid`` pulse with an AR credit. The bursts are those below, in this
order, and ``mem_ar_last`` marks the last one of the page.

#. The body slots from the highest class down, each in 4-beat bursts of 256
   bytes (``2^(c+1)`` bursts for a class ``c`` slot).
#. The whole tail slot in two 4-beat bursts, for a page with a tail.
#. One beat at offset 448 of the tail slot, for a tail whose offset is not a
   multiple of 64 and whose last output beat would otherwise come after the
   slot's eighth beat (``O/64 + ceil(T/64) = 8``). Its bytes are taken from
   the slot's eighth beat, so an error response on it marks nothing.
#. For an unmapped page, one burst of one beat with ``mem_ar_null`` and
   address 0 instead of all of the above.

The top returns this bank's page-read beats on ``mem_r_valid`` in AR order and
its control-read beats on ``mem_r_ctl_valid`` in control-read order, at most
one beat a cycle on the shared bus. A control read is one beat, and up to 16
may be outstanding.

Every ``mem_r_valid`` beat gives exactly one ``rd_valid`` or ``rd_skip`` beat 3
cycles later, and nothing else drives them. Packets leave in read order, in the
read stream's packet format, and a packet's last beat leaves with the read's
last DRAM beat. An output beat is of kind 1 when it leaves with, or after, the
first DRAM beat of the read that holds page bytes and had an error response;
the bytes of kind 1 beats are not defined. An unmapped page gives one beat of
kind 2.

Retries
-------

The bank repeats a live-count fill, a free-list fill or a spill that had an
error response, and a live-count write-back that had one unless it was
superseded. Each repeat gives one ``cfg_evt_retry`` pulse, so the pulses lie
between the control-read and spill errors and that number plus the live-count
write-back errors.

Test
----

A BIST run starts on a rising ``bist_run`` while ``scan_mode`` is 1, once
``bist_run`` has been seen low since the reset. The pin is registered, so
``bist_done`` rises 5,125 cycles after the first edge that sees
``bist_run`` high at the pin, with ``bist_fail`` set if any read differed. A run stops
without ``bist_done`` when ``scan_mode`` falls. The SRAMs then hold the BIST
pattern, so a reset must come before functional use.

Power grid and IR drop
======================

Power comes only from the package's VDD and VSS bumps. The static drop limit
is 3% per rail at 1.25 times peak power. The drop is linear in current, so
this is 2.4% at peak power, which is what sign-off measures. It is shared
between the levels, because their drops add.

==============================  ===========  ==============
Level                           Share        At 0.63 V
==============================  ===========  ==============
Top (bumps to bank pins)        1.8%         11.3 mV
Bank (bank pins to cells)       0.6%         3.8 mV
Total at peak power             2.4%         15.1 mV
Total at 1.25 x peak power      3.0%         18.9 mV
==============================  ===========  ==============

Peak power is all four banks writing at line rate with a tail on every page,
reads splicing, and every map way read each cycle. The sustained workload
provides this activity. Each 256x128 macro counts 2.0 mW and each 256x32
macro 0.7 mW, 51.2 mW for all 36. The plan expects about 0.25 W in all, or
about 0.4 A per rail.

The grid layers are shown below. M8 and M9 carry only power, so their straps
are as wide as the kit allows (2.0 um, with 1.0 um between long edges).

=========  ======================  ==================================================
Layer      Level                   Shapes
=========  ======================  ==================================================
M1, M2     bank and top            rails 0.018 um, pitch 0.54 um, along the rows
M5         bank and top            straps 0.12 um, pair pitch 2.7 um
M6         bank and top            straps 0.288 um, pair pitch 4.8 um (bank supply
                                   pins)
M7         top                     straps 0.544 um on every multiple of 6 um in the
                                   spine and channels; over each bank every 3 um
                                   (VDD on multiples of 6 um, VSS between), joined
                                   to the bank's M6 pins
M8         top                     straps 2.0 um every 3.0 um, five of every eight
                                   on VDD
M9         top                     six straps 2.0 um, 3.0 um apart, on each bump
                                   column (17 um, under the bump pad)
=========  ======================  ==================================================

The M6 pitch of 4.8 um divides 192 um, and the M7 and M8 pattern is its own
mirror image about x = 216, so all four banks see the same grid in their own
frames (912 VDD and 950 VSS joins from M7 to a bank's M6 pins). The SRAMs' M4
supply bars are joined from the M5 straps. The M8 and M9 via stacks sit on
fixed columns, which the spine's track budget counts.

M8 carries the current across to the bump columns. Every bank's middle lies
under a VSS column, so its VDD current crosses about 48 um of M8 from the
VDD columns on either side and its VSS current almost none. VDD therefore
takes five of the eight straps in each 24 um period (VDD, VSS, VDD, VDD,
VSS, VDD, VSS, VDD from the bottom). With four each, sign-off read 1.897%
drop on VDD and 0.79% on VSS at the top (run 76), and with five on VDD
1.68% and 1.09% (run 85). Sign-off feeds the top at the M9 straps under each
bump pad and each bank at its joins to the top's M7, both listed in
``signoff/*.sources.toml`` (written by ``make power-sources``). The project's
own script adds the two levels' drop per rail against 3% at 1.25 times peak
power (``make ir-combined``).

Test
====

The block is tested through ten scan chains, which hold every flip-flop on
``clk_core`` and ``clk_mem``, and through memory BIST of all 36 SRAM macros,
which is started and read through an IEEE 1149.1 TAP. There is no boundary
scan. The test ports are listed below. Their directions and widths are given
in the interface document.

==============  ============================================================
Port            Use in test
==============  ============================================================
test_mode       1 in the shift, capture and mbist modes, 0 in func
scan_en         1 while shifting, 0 in capture and mbist
scan_in[9:0]    scan input of chain i at bit i
scan_out[9:0]   scan output of chain i at bit i
clk_core        shift and capture clock of chains 0 to 8, BIST clock
clk_mem         shift and capture clock of chain 9
tck             TAP clock, 20 ns or longer
tms, tdi        TAP inputs, sampled on the rising edge of tck
tdo             TAP output, changes on the falling edge of tck
trst_n          TAP reset, asynchronous, active low
==============  ============================================================

Test modes
----------

The states of the inputs in each test mode are listed below. The reset pins
reach the logic only through synchronizer flip-flops on the chains, so in
shift and capture they act as ordinary data inputs. The shift benches hold
them low.

=========  =========  =======  ============================  ===========================
Mode       test_mode  scan_en  clk_core and clk_mem          Resets and TAP
=========  =========  =======  ============================  ===========================
shift      1          1        one 100 MHz clock, in phase   all three resets held low
capture    1          0        one pulse of one of the two   all three resets constant
mbist      1          0        1.0 ns and 1.25 ns            released, TAP on tck
=========  =========  =======  ============================  ===========================

Scan chains
-----------

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Bank ``b`` holds
chains ``2b`` and ``2b + 1``, which are its own chains 0 and 1. Chain 8 holds
the top's ``clk_core`` logic and chain 9 the top's ``clk_mem`` logic. The
chains of the routed layouts are listed below. The table is generated from
the layouts' chain reports (``scan_chains.txt`` of each level) by ``make
dft-table``, which rewrites the lines between the two comment markers.

.. scan chain table: start

=====  =========  =======  ========  ==========  ===========
Chain  Clock      Length   Inverts   Partition   Local chain
=====  =========  =======  ========  ==========  ===========
0      clk_core   9,210    no        u_bank0     0
1      clk_core   9,210    no        u_bank0     1
2      clk_core   9,210    no        u_bank1     0
3      clk_core   9,210    no        u_bank1     1
4      clk_core   9,210    no        u_bank2     0
5      clk_core   9,210    no        u_bank2     1
6      clk_core   9,210    no        u_bank3     0
7      clk_core   9,210    no        u_bank3     1
8      clk_core   33,365   yes       terek_cpk   8
9      clk_mem    5,115    yes       terek_cpk   9
=====  =========  =======  ========  ==========  ===========

The 10 chains hold 112,160 scan flip-flops. The longest has 33,365, so a
complete load or unload takes 33,365 shift cycles (333.6 us at 100 MHz).

.. scan chain table: end

The chains follow these rules.

* No chain crosses between clocks. In the routed netlists every flip-flop of
  chains 0 to 8 traces back through the clock tree to ``clk_core`` (inside a
  bank to its ``clk_core`` pin, which the top drives from ``clk_core``), and
  every flip-flop of chain 9 to ``clk_mem``.
* The 66 flip-flops on ``tck`` (the TAP and the synchronizers of the BIST
  status) stay off the chains, because the TAP is reset asynchronously by
  ``trst_n`` and ASAP7's scan flip-flops have no asynchronous reset.
* No chain ends on the first stage of a synchronizer, and the chains of one
  clock within one partition differ in length by at most one flip-flop.
* Every clock gate is an ICG cell whose test enable is ``scan_en``, so every
  gated clock runs during shift.
* Each flip-flop shifts through its inverting output, and the buffers and
  inverters that the layout puts on the scan paths invert an even number of
  times. A chain of odd length therefore delivers its data inverted.

A chain's last flip-flop may be one without a reset, so ``scan_out`` is
defined only once a shift has loaded it while ``test_mode`` is 1. In
functional mode it can be unknown after reset, and the integration must not
read it there.

The SRAM macros are not on the chains and have no bypass, so test pattern
generation must treat their read data as unknown.

Shift
-----

``test_mode`` and ``scan_en`` are 1 for the whole shift. All ten chains shift
together. The tester drives ``clk_core`` and ``clk_mem`` as one 100 MHz clock
with a 50% duty cycle and their rising edges together, which is how shift is
timed. This is allowed because no scan path runs between the two clock
domains, so the skew between the two clock trees lies on no shift path. The
chains use the rising edge only.

The port timing of the shift mode is given below. It is relative to the
rising edge of the chain's clock as it reaches the registers (the clock
tree's mean insertion delay), not as it reaches the clock pin.

=================================  ===============================================
Signal                             Timing in shift
=================================  ===============================================
scan_in                            may change from the rising edge on, stable from
                                   4 ns after it until the next rising edge
scan_out                           changes after the rising edge, valid from 6 ns
                                   after it until the next rising edge
=================================  ===============================================

Every timing mode holds ``scan_en`` and ``test_mode`` constant, so the delay
of a change of either through its buffer tree is not timed. The test program
should leave at least one shift period (10 ns) between such a change and the
next edge of either clock.

A bit applied at ``scan_in[i]`` before rising edge ``n`` appears at
``scan_out[i]`` after edge ``n + L - 1``, where ``L`` is the chain's length,
and is inverted where the table says so. The shift benches, which use
zero-delay cell models, change ``scan_in`` and read ``scan_out`` at the
falling edge.

Capture
-------

Capture uses the functional clocks. ``scan_en`` falls to 0 after the last
shift edge, ``test_mode`` stays at 1, one rising edge is applied, and
``scan_en`` returns to 1 for the next shift. A capture must pulse only one of
``clk_core`` and ``clk_mem`` while the other stays low, because hold between
the two clocks is timed in no mode. Their functional paths cross only through
two-stage synchronizers and Gray-pointer FIFOs, which are timed by a 1 ns
bound alone.

The capture state (``test_mode`` 1, ``scan_en`` 0) is the state of the mbist
mode. Its timing at the functional periods therefore also covers capture, and
a capture at the functional period is valid only where the mbist mode meets
setup. With ``trst_n`` low, every signal from the TAP into the ``clk_core``
logic is constant.

TAP
---

The TAP has the standard 16-state controller and a 4-bit instruction
register, which captures 0001 and shifts least significant bit first, as do
all data registers. ``trst_n`` resets it asynchronously, also with ``tck``
stopped, and five rising edges of ``tck`` with ``tms`` at 1 reach
Test-Logic-Reset from any state. Either way IDCODE is selected and the
MBIST run bit is cleared. ``tdo`` is driven 0 outside Shift-IR and Shift-DR,
and it is never high impedance. The ports are timed at a ``tck`` period of
20 ns, with ``tms`` and ``tdi`` arriving up to 8 ns after the rising edge and
``tdo`` sampled 8 ns before the next one.

The instructions are listed below.

=============  =======  ======  ==========================  ======================
Instruction    IR code  Length  Capture-DR                  Update-DR
=============  =======  ======  ==========================  ======================
IDCODE         0x1      32      0x0C9A0001                  none
MBIST_CTRL     0x8      1       the run bit                 bit 0 to the run bit
MBIST_STATUS   0x9      10      fail[4:0], done[4:0]        none
BYPASS         0xF      1       0                           none
BYPASS         others   1       0                           none
=============  =======  ======  ==========================  ======================

The IDCODE fields are listed below.

==========  ==============  ========
Bits        Field           Value
==========  ==============  ========
31:28       version         0x0
27:12       part number     0xC9A0
11:1        manufacturer    0x000
0           fixed           1
==========  ==============  ========

The MBIST_STATUS bits are listed below. Bit 0 is shifted out first. Each bit
passes two ``tck`` synchronizer stages, so it settles two rising edges of
``tck`` after it changes.

=======  ====================  =======================================
Bit      Name                  Meaning
=======  ====================  =======================================
0        done[0]               map controller has finished its run
1 to 4   done[1 + b]           bank ``b`` controller has finished
5        fail[0]               map controller found a mismatch
6 to 9   fail[1 + b]           bank ``b`` controller found a mismatch
=======  ====================  =======================================

Memory BIST
-----------

Five controllers run March C- in parallel on the macros listed below, all at
``clk_core`` speed. Each controller writes and reads all of its macros in the
same cycle, so a fail bit names a controller and not a macro or an address.

=====================  ===============================================  ========  ========
Controller             Macros                                           done bit  fail bit
=====================  ===============================================  ========  ========
``u_mbist``            four 256x128 map SRAMs                           0         5
``u_bank<b>.u_mbist``  four 256x128 staging SRAMs and four 256x32       1 + b     6 + b
                       free-list SRAMs
=====================  ===============================================  ========  ========

The map SRAMs are ``u_map_cache.g_way[0..3].u_sram.u_macro``. In each bank
the staging SRAMs are ``u_staging.g_sram[0..3].u_sram.u_macro`` and the
free-list SRAMs ``u_allocator.g_class[0..3].u_list.u_sram.u_macro``.

The algorithm has six elements: up (w0), up (r0, w1), up (r1, w0), down (r0,
w1), down (r1, w0), down (r0). It runs once on a solid background and once on
a checkerboard, in which bit ``i`` of the word at address ``a`` is ``i[0] xor
a[0]`` for data 0 and its complement for data 1. Every macro therefore sees
2,560 reads and 2,560 writes. A run takes 5,124 ``clk_core`` cycles, counted
from the first rising edge at which the controller sees the run request to
the edge that sets ``done``: 5,120 operations and four cycles to drain the
compare pipeline.

A controller starts only on a rising run request that it has seen low since
its own reset, while ``test_mode`` is 1 and no run is in progress. A request
with ``test_mode`` at 0 starts nothing, and ``test_mode`` falling during a run
stops it with ``done`` left at 0. A start clears ``done`` and ``fail``, and
both then hold until the next start or core reset, also after the request
falls. ``fail`` is set by any mismatch during the run.

The test procedure is as follows.

1. Run ``clk_core``, ``clk_mem`` and ``tck`` with periods of 1.0 ns, 1.25 ns
   and 20 ns. Hold ``scan_en`` and ``test_mode`` at 0, every functional valid at 0 and
   every ready of the DRAM port at 0.
2. Hold ``rst_core_n`` and ``rst_mem_n`` low for their minimum lengths (section
   on resets) and ``trst_n`` low for at least one ``tck`` period, then release
   all three. ``clk_mem`` must run, because the core leaves reset only after
   its handshake with the memory side.
3. Move the TAP to Run-Test/Idle. A 32-bit data scan then reads IDCODE, which
   must be 0x0C9A0001. MBIST_STATUS reads 0 in all ten bits.
4. Set ``test_mode`` to 1 and keep it there until step 8.
5. Load IR 0x8 and shift one data bit of 1. The run bit rises at Update-DR and
   reaches all five controllers through two ``clk_core`` synchronizer stages.
6. Wait in Run-Test/Idle for at least 5,124 ``clk_core`` cycles (5.124 us,
   257 periods of ``tck``), then load IR 0x9 and shift 10 data bits. Repeat
   the status read until all five ``done`` bits are 1. A bank's status takes
   one spine stage more on its way to the TAP, so a few ``tck`` periods may
   pass beyond the run time. The benches give up after four times the run
   time.
7. The macros pass when ``done`` is 11111 and ``fail`` is 00000. Load IR 0x8
   and shift a 0 to drop the request, which keeps the status.
8. Set ``test_mode`` to 0 and hold ``rst_core_n`` low for its minimum length
   before functional use. The DRAM port must accept and answer writes for this
   reset to end, because the memory side first completes the initialisation
   bursts presented after step 2. The SRAMs then hold the checkerboard, and
   functional accesses during the run were lost. The map cache initialises
   itself after the reset.

A second run needs the run bit written 0 and then 1.

Test verification
-----------------

The checks below are the project's own and run on the routed netlists of
both levels with zero-delay cell models (``make dft``). Each one also runs on
a broken input, on which it must fail and name the fault (``make dft-bad``).

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Check
     - Content
     - Broken input
   * - chain trace
     - every chain followed from ``scan_in`` to ``scan_out`` through buffers,
       inverters and banks, the clock of every flip-flop and bank traced to a
       clock port, one clock per chain, the chain report's order, every scan
       flip-flop on a chain, flip-flops without scan on ``tck`` only
     - bank with two links of chain 0 swapped; top with one flip-flop of
       chain 9 moved onto ``clk_core``
   * - scan shift
     - bank alone and top with its four banks, all chains at once, both
       clocks from one 100 MHz clock, random data, zeros and ones, each
       block the longest chain plus 64 cycles, every ``scan_out`` bit
       compared
     - bank with two links of chain 0 swapped
   * - unknown values
     - control outputs known after the bank's reset, and at the top after
       the minimum resets, while idle, through the map initialisation and in
       a short burst of traffic
     - top RTL with the read merge's slot valids left unreset
   * - bank MBIST
     - no start with ``scan_mode`` 0, run of exactly 5,125 cycles from the
       pin, ``done`` and ``fail`` held after it, 2,560 reads and writes at
       each of the 8 macros
     - one read bit of one free-list macro stuck at 0
   * - top MBIST and TAP
     - IDCODE after reset and through IR 0x1, BYPASS through IR 0xF and 0x5,
       status clear, no start with ``test_mode`` 0, run through MBIST_CTRL,
       status polled to 11111 and 00000, 2,560 reads and writes at each of the
       36 macros, no unknown ``tdo`` bit, every IR capture 01
     - a stuck read bit in a map macro (status fail 00001) and in a bank 2
       macro (01000); top RTL with a two-bit BYPASS register

Capture, test pattern generation and fault coverage are not covered, and no
check simulates the test timing of the ports.

Model checking
==============

The slot lifecycle and the map were model-checked with three Murphi models in
``model/murphi``. ``make model`` generates, compiles and runs them with two
threads and a limit of five minutes a run, and prints each run's states and
time. It also runs twenty-four known-bad variants, each of which must stop on
its own error, to show that the checks can fail.

The message model (``cpk_messages.m``) holds one bank, the map, the
distributor and the memory port as message exchanges. Any message a state
does not expect is an error. It checks slot ownership (no slot held by two
live versions or freed twice, live counts equal to the tails they count),
data (a read is looked up at the newest committed version with no newer one in
flight, and its slots hold that version when DRAM returns them), order (commits
and aborts in acceptance order) and deadlock. Every DRAM access may return an
error, which also covers a memory reset. The model runs in two
configurations. The pipeline model (``cpk_bank_pipeline.m``) is the live-count
cache and the tail slot free path cycle by cycle, with its registered
responses, decrement register, eviction ahead of need and drop as the bank has
them (2 entries keeping 1 spare, where the bank has 16 keeping 4),
and free writer, free engine and memory inputs in every cycle. In its second
configuration it also holds the class 0 free list cycle by cycle (SRAM ring,
prefetch buffer, head register, bump counter, spare tail slot and the shared
push port), which the allocator pops for bodies and tail slots in the same
cycles as the cache frees slots into it. It checks that every slot is in
exactly one place at all times.

The message model's map cache has one line, one fill outstanding and takes
its victim at the miss. It stands for the map as the bank sees it, and the map
queue model (``cpk_map_queue.m``) checks that the map of the Map pipeline
section keeps the same contract. That model has 2 pages in the one set of a
one-way cache, so every install evicts the other page. It holds the
pipeline of 3 operations with its read copies and generation bit, the miss
queue, fills returned in send order with a failed fill sent again last, the
install that takes its victim at stage 2, the 2-entry victim buffer with
clean and dirty victims and take-back that frees an entry whose write-back is
out, beats built one entry at a time, 2 beats outstanding, one accepted page
in flight, and a commit, a read and a prefetch that may each wait for a queue
entry. A commit must return the newest committed entry as the previous
version, which the message model's ownership rules rely on, and a read must
find the newest committed entry. The map must hold the newest committed entry
of every page at all times, no two queue entries may hold one page, and a page
must be in at most one of the row, the queue and the searched victim entries.
A response that no entry waits for is an error, and so is deadlock. The model
runs with 2 queue entries, so fills can complete out of order, and with 1
entry, so a miss finds the queue full and waits for any entry. With two pages a dirty victim
never meets another page's entry in the buffer, so the choice of a free or
clean entry for a victim is checked by the map cache unit testbench and the
rate runs only.

The pipeline model holds write-backs in the cache entries, as the bank did
before its write-back buffer was added. The buffer and its take-back rule
are not modelled. They are checked by the live-count unit testbench only,
including a write-back that fails after its count was taken back.

The runs and their sizes are listed below, with the figures of one run of
``make model``. The whole target, with the known-bad variants, took 13 minutes
33 seconds on two threads.

=========== ============================================== =========== =======
Run         Configuration                                  States      Time
=========== ============================================== =========== =======
lifecycle   2 pages, 4 slots, 2 tail positions, 2 table    1,913,098   66 s
            entries, 1 read, exact map, all page shapes,
            drops, errors
mapcache    as lifecycle with a 1-line map cache, 1 victim 2,832,243   118 s
            entry, body-only pages, 2 reads
pipeline    2 cache entries, 3 class-0 slots, counts to 1, 106,124     25 s
            2 write-backs and 1 fill outstanding
counts      as pipeline with 2 slots, counts to 2 and 2    33,482      5 s
            fills outstanding
allocator   as pipeline with the class 0 free list and 1   570,448     161 s
            write-back outstanding
queue       2 pages in 1 set of 1 way, 2 queue entries, 2  13,226,959  148 s
            victim entries, 2 write-back beats, 3 pipeline
            stages, 1 page in flight, commits, reads,
            prefetches, errors
queue-full  as queue with 1 queue entry                    13,212,378  128 s
=========== ============================================== =========== =======

The known-bad variants and the check that stops each are listed below.

=================  ===========================================  ============================
Variant            Rule broken                                  Stops on
=================  ===========================================  ============================
bad-r1             tail slot freed with the old slots           free slot still held
bad-r2             previous version taken at acceptance         body slot held twice
bad-r3             release before earlier reads finish          read's version released
bad-other          wait counts reads of other pages only        read's version released
bad-short          wait stops one read before the page's last   read's version released
bad-r4             miss ignores the victim buffer               map not newest
bad-r7             error response commits                       read finds slot unwritten
bad-order          commit from any finished entry               commit out of order
bad-lookup         no in-flight check at the map                read of an in-flight page
bad-abort          previous version = newest accepted           free slot still held
bad-victim         victim dropped on a write-back error         map not newest
bad-drop           dropped page appends its tail                closed empty slot not freed
bad-retry          dropped entry's write-back repeated          count differs from tails
bad-miss           decrement miss starts at 0                   count differs from tails
bad-dirty          entry dirtied during write-back dropped      count differs from tails
bad-spare          spare register filled in a pick cycle        slot in two places
bad-entry          miss allocates beside the page's entry       two entries for one page
bad-search         fill allocated without a victim search       page in two places
bad-evict          install drops a dirty victim                 map not newest
bad-park           commit retired when it waits for an entry    map not newest
bad-take           take-back leaves its entry in a beat         response not expected
bad-reread         read retired when it waits for an entry      read not newest
bad-copy           old read copies not ignored at stage 2       read not held
bad-refill         failed fill taken as data and sent again     fill not expected
=================  ===========================================  ============================

The models found two faults while they were built, both resolved in this
specification. A dropped page that appended its tail could leave an open slot
at count zero that nothing freed on close, so a dropped page appends no tail.
A failed write-back of a live-count entry that had been dropped was repeated
with a stale count and could land after the next owner's write-back, so such a
write-back is never repeated (the ``bad-retry`` variant is the bank as first
written). The commit-order rule was confirmed by the ``bad-order`` variant,
which reproduces the deferred-tail case. The map queue model found no fault
in the map as specified.

The models leave the following out. The message model has one bank, so read
order across banks is left to the testbench. In the message model classes are
one pool of slots. The pipeline model has class 0 only, and spill and fill of
the free list are not modelled. The write table's free job is atomic in the
message model and absent from the pipeline model, whose free engine issues
decrements and body frees directly. The pipeline model's cache has 2 entries,
and counts above 1 are explored only with 2 slots, because eviction ahead of
need with 3 slots and counts to 2 ran past five minutes. The models accept a
page only when free slots exist for it, so slot exhaustion is not explored.
The design needs no such rule, because every class has more slots than its
worst case (class 0 holds at most 8,290 of its 16,384 slots, see Slot counts).
Acceptance and entry into the map's in-flight list are one step, so the map's
two-cycle window in which a just-accepted page is not yet seen is not modelled
(the order in that window is free, and the read-wait rule keeps its slots).
In the message model map write-backs are not merged by line, there is no
prefetch, and live counts are exact.

The sizes of the map queue model and of the map are listed below, with what
the smaller sizes leave out. With two accepted pages in flight the two queue
runs passed at 35.7 million states but took 408 and 358 seconds in an earlier
run of ``make model``, so the model holds one.

==================  ========  ==================  ================================
Size                Model     Map                 Left out in the model
==================  ========  ==================  ================================
pages, ways of set  2, 1      64, 4               replacement among ways, a victim
                                                  that meets another page's entry
                                                  in the buffer
miss queue entries  2 or 1    8                   two misses outstanding after the
                                                  first install, because the row
                                                  then holds one of the two pages
victim entries      2         64                  a full buffer and two entries
                                                  waiting for one beat, because
                                                  at most one entry is valid at
                                                  a time
beats out           2         128                 a third beat out
pipeline stages     3         3                   none
pages in flight     1         up to 48            a read held by a page other
                                                  than that of the next commit,
                                                  two versions of one page in
                                                  flight
==================  ========  ==================  ================================

The limits on the queue and the buffer follow from the two pages, because the
row holds one of them from the first install on and a page is in at most one
place. A second entry joins a beat only after the beat's first entry was taken
back and the other page was evicted.

The model has one set, so a writer in the pipeline holds every
issue, and the set compare of the interlock between different sets is not
checked. For the same reason the busy checks of installs and commits are
covered by the interlock, and an install never finds the victim buffer full
at stage 2, so these paths are not reached. Each operation acts at stage 2 in
issue order on the state of that moment, issue picks any ready operation in
place of the priority order, and a fill reads the table at its response. Aborts,
read credits, read order and the distributor's hold are not modelled. Entries
are counted modulo 2, so a copy two commits old is not told from the newest,
because 3 versions ran past five minutes. The unexpected-message checks for
an install, a commit and a prefetch at stage 2 were not seen to fail.

Liveness is checked only as the absence of deadlock.

Verification plan
=================

The self-checking top-level testbench is written from this specification and
the interface document. It drives the design only through its ports and
compares every read with a reference model of the page versions. Each run ends
with BENCH PASS or BENCH FAIL. The runs below make up the plan, and the last
column names the review findings each covers.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Content
     - Covers
   * - basic
     - register reset values, unused addresses, reserved packets, unmapped
       reads, random traffic over 48 pages of 1 to 4,096 bytes with
       overwrites, reads of written, in-flight and unwritten pages, badly
       framed pages of each kind, register writes during traffic, 25%
       back-pressure on the read stream and every AXI channel, slot audit,
       COUNTER_CLEAR, a read held by back-pressure while its page and eight
       others of its bank are overwritten, the page's new version committing
       during the hold and no write reaching the read's slots before its
       last DRAM beat, map lookup latency, two pages sharing a tail slot
       with one overwritten, three back-to-back versions of pages and an
       audit, a version with a tail followed by one without, reads accepted
       while a newer version is in flight, seven pages of one map set evicted under AW and W
       back-pressure, six dropped pages of nearly 4 KB a bank followed by a
       whole page (24 drops counted, only the whole pages written), live
       counts filled from DRAM after their write-backs (at least 16 fills a
       bank), a lap of a write table committed beside reads (90% of bank 0's
       write responses with a read open) and a second lap after them
     - R1, R2, R3, R4, S1, S2
   * - workload
     - sustained workload (section on the write channel), ``FIGURE
       write_gbps`` and ``FIGURE w_use_pct``
     - R5, throughput, peak-power activity
   * - errors
     - SLVERR and DECERR on body bursts, tail images and read beats, an
       aborted version followed by a newer one, a whole lap of failing pages
       (192 aborts, no commit) followed by a lap of the same pages that must
       commit, errors on map write-backs and
       fills, random errors on every region, memory reset while a map
       write-back is out; then memory reset alone at the minimum length in
       each of the first cycles of a write and of a read burst, core reset
       alone with a page cut on the compressor stream, a packet cut on the
       read stream and a read burst out, core reset in each of the first
       cycles of a map initialisation burst, both resets together, the first
       transfer after each reset
     - R6, R7, R9, S3, S4, S5, resets
   * - evict_rate
     - power-up with tck stopped and trst_n low, then during the map
       initialisation IDCODE, MBIST of all macros with IDCODE, BYPASS and
       unused codes shifted while it runs, and
       a core reset during MBIST with the run bit high, then a core reset
       out of test mode; with tck stopped and trst_n low again, the first
       whole page after that reset, commit latency of a lone page, 256 B
       overwrites paced at one every 8 cycles in bank order against a 1,000
       clk_mem write latency, failing on any held stream cycle, two laps of 64 B pages with their own tail images
       against a 2,000 clk_mem write latency, the first taken before any
       response and the second held for released entries, so that every
       write-table entry is taken again while the next one waits; then
       trst_n alone
     - R8, R13, S6, TAP, MBIST
   * - bank
     - the bank's own testbench (``tb_cpk_bank``, section on the bank
       interface) in nine runs: every length class and tail position, drops
       and flush times (basic), mixed traffic with errors on every region
       (random), a full write table at every entry and pages one at a time
       (table), releases held by a read with aborts behind them (release),
       live-count evictions, take-backs, fills and their errors, then spread
       256 B overwrites against a write latency of 1,300 to 1,400 cycles that
       must keep at least 60 of the 64 write-back buffer entries in use, once
       with every write-back answered OKAY and once with half of them failed
       (counts), a class 1 free list spilled and filled back (spill), March C-
       cut short and whole (mbist), March C- over SRAM models with bit 0 of
       one row stuck at 0, which must end with ``bist_fail`` set (bist_fault),
       and the bank's share of the sustained workload (workload); release and
       counts end with a class 0 audit that gives every page two class 0 slots
       and counts the free slots against those held. A further run outside
       sign-off (class0, ``make bench-bank-long``) writes all 4,096 pages with
       two class 0 slots each, then 20 overwrites that must each commit within
       5,000 cycles
     - bank sign-off, R1, R2, R3, R13

The DRAM model of the testbench answers writes 1,000 ``clk_mem`` cycles after
the last W beat, or 100 in the directed steps that only wait for commits and
in the map initialisations that a run waits for, except in the workload run
(2,000 in the full-table laps), and stores the data only with an OKAY
response. It returns read data 40 ``clk_mem`` cycles after the AR, or 2 in
the errors run and for the map table in the eviction-rate run (10 in the
basic run), whose time would otherwise go mostly into map fills of pages
not touched since reset. It checks every AXI rule of the
port (stable payload, burst size and length, no 256 B crossing, ``wlast``, IDs
and regions, no valid in reset). A read accepted in cycle ``r`` may return the
newest version accepted before ``r``, or a version accepted from ``r`` until
its first beat, and the scoreboard allows exactly that range.

The bank's testbench plays the distributor, the map and the arbiter at the
bank's ports and checks at every DRAM write that no slot of a live version is
written, at every live-count write-back that the count is not below the tails
of the newest committed versions in its slot, at every commit that the new
entry's bytes are in DRAM and answered OKAY, and every read-out beat against
the version it names. Its workload run offers one page per four page times at
0.75 beat a cycle, with a W share of 0.2 beat a cycle and a write latency of
1,250 cycles, and fails on any cycle in which a page waits for credits. Its
rate run, outside sign-off (``make bench-bank-long``), sends 2,000 overwrites
of 256 B pages without gaps with a write latency of 20 cycles, a W share of
0.2 beat a cycle and every grant at least 3 cycles after its AW. It fails when
the mean commit interval after the first 100 pages exceeds 32 cycles (24.07
cycles in ``r23_writer_rate.rst``).

The spread runs, also outside sign-off, write a range of pages once with
256 B each and then overwrite a random page of each bank in turn at one per
32 cycles per bank, so most released tails miss the live-count cache. The
top's run (``overwrite_spread``, ``make bench-rates``) sends 1,200 overwrites
over pages 0 to 1,023 with every read returned after 60 ``clk_mem`` cycles.
The bank's run (``spread``, ``make bench-bank-long``) sends 600 overwrites
over 256 pages of its bank with a write latency of 1,250 cycles. Both fail on
any cycle in which the stream is held.

Unit testbenches cover each unit alone (allocator, writer, bank, read
splicer, map cache, distributor, decoder, read merge, arbiter, spine, MBIST and
TAP), and a unit testbench of the live-count cache checks it against a
reference model with slot reuse and write-back and fill errors. Each ends with
UNIT PASS or UNIT FAIL. The models' counterexamples are directed cases of the
basic and errors runs. The live-count write-back repeated after a drop needs
a full count cache and fast slot reuse, so it is a case of the live-count unit
testbench. With the rule taken out that testbench fails with ``+seed=4`` and
with ``+errors=30``, and passes with its default arguments.
