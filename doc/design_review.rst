===========================
Terek-CPK design review
===========================

.. sectnum::
   :suffix: .

Plan review
===========

The plan was reviewed against the requirements before design work started.
Each finding below is a case worked through the plan that failed, with its
severity, the change made and the run that covers it. Bench runs are those of
the top-level testbench, and model runs are those of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pages A and B have tails in one tail slot. Overwriting A frees the slot
       with A's old slots, it becomes another page's body slot, and a read of B
       returns that page's bytes. Keeping the slot forever leaks class 0.
     - high
     - Live count per tail slot, kept in DRAM and cached per bank. The slot is
       freed at count zero once it is closed.
     - bench basic (R1 case); model lifecycle, bad-r1
   * - R2
     - Two versions of one page in flight. Both take the previous version from
       the map, so it is freed twice and the first new version never.
     - high
     - Write table per bank in acceptance order, one AWID per bank, previous
       version returned by the map at commit.
     - bench basic (R2 case, slot audit); model lifecycle, bad-r2
   * - R3
     - A read looks up version 0 and waits under read-stream back-pressure.
       Version 1 commits, version 0's slots are reused, and the read returns
       another page. AXI does not order an AR against a later AW.
     - high
     - A pending-free entry is released only after every read of its page
       looked up before its commit has its last DRAM beat.
     - bench basic (read held during an overwrite); model lifecycle, bad-r3,
       bad-other, bad-short
   * - R4
     - A dirty map entry is evicted and its write-back waits for arbitration.
       A miss on the page reads the stale entry from DRAM.
     - high
     - Victim buffer until the write-back's OKAY, searched by every miss.
     - bench basic (R4 case); model mapcache, bad-r4
   * - R5
     - Tail partial beats and a map write-back per page take a 1,800 B page to
       30.1 W beats for 28.1 beats of data, 51.4 GB/s on W.
     - high
     - Tail image written once per slot, write-backs merged by DRAM line, W
       budget derived per page for a stated page mix.
     - bench workload (FIGURE write_gbps, FIGURE w_use_pct)
   * - R6
     - A clk_core reset alone empties the memory side in mid-burst, so WVALID
       falls before WREADY or the next burst completes the old one.
     - high
     - Memory side keeps running, sends AW only with the whole burst in its
       FIFO, drains and discards responses. The core leaves reset only then.
     - bench errors (reset tests)
   * - R7
     - A clk_mem reset alone loses queued writes, their commits never come and
       the table fills. An SLVERR on B commits bad data.
     - high
     - Every write completes with a status. An error, or a memory reset, aborts
       the page and keeps the previous version.
     - bench errors (memory reset included); model lifecycle, bad-r7
   * - R8
     - With tck stopped and trst_n low a synchronous TAP keeps a random MBIST
       request. A request held across a core reset restarts BIST in traffic.
     - medium
     - TAP on asynchronously reset flip-flops, BIST multiplexers only in
       test mode, a controller starts only after seeing its request low.
     - bench evict_rate (TAP and MBIST phases)
   * - R9
     - After a core reset a mid-page beat is taken as a first beat and its
       remaining beats overwrite a live entry. A read packet stops without
       tlast.
     - medium
     - Beats are discarded until a marked first beat, and a page whose beat
       count does not match its length is dropped. A cut packet ends without
       tlast, as specified.
     - bench errors (reset tests)
   * - R10
     - About 2,600 wires cross the spine below bank 0. A 30 um spine has 1,926
       vertical tracks, and M7 over a bank is reachable only through 12 um
       channels.
     - high
     - Spine at least 67.5 um from 64.2 tracks per um at 60% use, 105.3 um as
       built.
     - top global route (overflow, spine track use)
   * - R11
     - About 2,670 pins on a 132 um edge need 2,406 pin slots on M4 and M6 at
       two tracks a pin.
     - medium
     - Port edge is the bank's long side, 183.6 um, 3,329 slots for 2,612
       pins.
     - bank pin placement and the floorplan check (pin pitch and side)
   * - R12
     - All SRAM pins lie on one edge, so abutted columns leave inner macros'
       pins without access, and two staging SRAMs stacked are 168 um.
     - medium
     - Columns back to back with pin edges outwards and an access channel at
       each, bank rows 192 um apart.
     - bank global route, no overflow at the macro pin edges
   * - R13
     - 32 pending-free entries cover 1,024 cycles. The block's own commit path
       adds 20 to 320 cycles and needs up to 41 entries for one eviction per
       32 cycles.
     - medium
     - Depth derived in the specification. It must be at least 43 at the
       testbench's 1,250-cycle write latency, and it is set to 48. The same
       rate also sizes the bank's live-count cache and response records,
       which the first derivation left out: the 16-entry cache held the
       stream until a 32-entry write-back buffer and 64 response records
       were added.
     - bench evict_rate (fails on any held stream cycle)

Second review
=============

A second review of the plan worked six more cases through it. Each was fixed
in the plan by the rule named, which the specification states.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Version 1 of a page has a 100 B tail waiting in the open tail slot, and
       version 2 (2,048 B, no tail) gets its write response first. Committing
       in response order lets version 1 replace version 2 and point at freed
       slots.
     - high
     - Commit only from the oldest entry in flight, once all of its body and
       tail writes have responded.
     - bench basic (case 1); model lifecycle, bad-order
   * - S2
     - A read looks up the old slots in the hub, the newer version commits,
       and the read reaches the bank after the commit and reads the old
       version. An earlier read that waits at the bank still carries the old
       slots.
     - high
     - In-flight page lists at the map, checked at the lookup. A matching read
       waits at the map and is looked up again after the commit.
     - bench basic (case 2); model lifecycle, bad-lookup
   * - S3
     - Versions 2 and 3 of a page are accepted back to back. Version 2 aborts,
       its slots are freed, and version 3's commit frees them again, while
       version 1's slots are never freed.
     - high
     - Previous version taken from the map at commit, so an aborted version is
       skipped and version 3 releases version 1.
     - bench errors (case 3, slot audit); model lifecycle, bad-abort
   * - S4
     - A core reset loses the dirty map entries, free lists and live counts,
       and a read after it returns another page's bytes from a stale DRAM map.
     - high
     - A core reset discards every stored page. The map table is cleared
       before any port accepts, and nothing else in DRAM is read before it is
       rewritten.
     - bench errors (every earlier page unmapped after the reset)
   * - S5
     - A map write-back fails (or a memory reset answers it with an error),
       the victim entry is dropped, and DRAM maps the page to reused slots.
     - high
     - Map, live-count and free-list accesses are repeated on error and their
       on-chip copy is released only after OKAY. ``META_RETRIES`` counts the
       repeats.
     - bench errors (case 5), evict_rate; model mapcache, bad-victim
   * - S6
     - After a core reset the compressor sends a whole, correct page, and the
       rule "drop up to the next tlast" discards it without an error.
     - medium
     - First beats carry a marker in tuser. After a reset, beats are discarded
       only until a marked beat, and the page starting there is stored.
     - bench errors and evict_rate (case 6)

Model checking
==============

The protocol models found the cases below while they were built. Each is
resolved in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A live-count entry is dropped at count zero in the cycle its write-back
       gets an error response. The write-back is repeated with count 0 after
       the slot's next owner has written its count, and the slot is later
       freed early or never.
     - high
     - A write-back of a dropped entry is never repeated.
     - model pipeline, bad-retry; live-count unit testbench with
       ``+seed=4`` or ``+errors=30``
   * - M2
     - A dropped page appends its tail and aborts while its slot is open. The
       slot reaches count zero while open and is not freed when it closes.
     - medium
     - A dropped page appends no tail and changes no live count.
     - model lifecycle, bad-drop; bench basic (badly framed pages in random
       traffic, slot audit)

Later decisions
===============

The decisions below changed the plan after the reviews. Each was checked in
the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Case
     - Severity
     - Decision
     - Covered by
   * - D1
     - With an 8-entry W FIFO, 4-beat bursts and AW sent only when the whole
       burst is in the FIFO, W idles about a fifth of the time, short of
       51.2 GB/s.
     - high
     - W FIFO of 16 entries.
     - arbiter unit testbench (W use 100% up to a grant-to-beat lag of 7);
       bench workload
   * - D2
     - Taking the previous version at acceptance needs the newest in-flight
       version and fails on aborts (S3).
     - high
     - The map returns the previous version at commit, and the pending-free
       entry is reserved at acceptance and filled at the acknowledge.
     - model lifecycle, bad-r2, bad-abort
   * - D3
     - A bank-side in-flight check misses commits that pass the read in the
       spine (S2).
     - high
     - In-flight check at the map cache.
     - model lifecycle, bad-lookup
   * - D4
     - Ordering a register read response behind earlier page reads would hold
       the request port for whole packets.
     - low
     - Register responses go out at the next packet boundary. Their order
       against earlier page reads is free.
     - bench basic (register reads mixed with page reads)
   * - D5
     - A 512 B slot written as one 8-beat burst crosses a 256 B boundary.
     - low
     - DRAM bursts are at most 4 beats, and a 512 B slot is two bursts.
     - bench (the DRAM model fails any burst crossing 256 B)
   * - D6
     - Map set ``page[9:2]`` with tag ``page[13:10]`` makes the four pages of
       one map-table line one cache key.
     - high
     - ``page[1:0]`` is stored with the tag and compared in the hit test.
     - bench workload (the four pages of each line cached together)

Spine timing plan review
========================

The spine timing plan (specification, section Floorplan) was reviewed in the
same way, against the requirements and the plan alone, before any layout was
built on it. No RTL change followed from the plan, so the findings were met
in the plan's text, the constraints and the flow, or are left open.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The R broadcast row used the 550 ps share of ``mem_r_data``, but the
       valids and response of the same stage have the 500 ps share: 290 ps
       allowance, 37 ps of margin at bank 0 (290 um).
     - low
     - Table row split into data and control.
     - routed top, sign-off slack
   * - T2
     - ``wr_valid`` is not among the ports registered at the pin in the
       bank's constraints (it enables the beat register's clock gate), so it
       has the 400 ps share, not 300 ps as the plan said.
     - low
     - Plan stated the 400 ps share for ``wr_valid``. The split was later
       withdrawn, since the bank grew past its outline under it, and every
       port has 500 ps again.
     - bank sign-off slack (run 51)
   * - T3
     - On-chip variation was applied to the wire alone. With 5% on the
       launching clock-to-output too (115.5 ps), pulses to bank 3 miss their
       allowance by 4 ps, and a derate of the clock paths takes a further
       20 to 30 ps from every segment.
     - medium
     - None in the plan; the flow times every segment with the derates of
       the constraints.
     - routed top, sign-off slack (open)
   * - T4
     - The plan's 83 ps per 100 um is the median of x3 to x5 stages, but
       69% of the measured stages on M4 to M7 are x1 and x2 (136 ps per
       100 um). At that rate bank requests, pulses and R broadcast miss by
       75 to 242 ps.
     - high
     - Bank pin buffers (BUFx4) and the strengthening of repeaters over a
       limit; no rule keeps spine repeaters at x3 or more.
     - routed top, sign-off slack (open)
   * - T5
     - The text put bank 0 250 um and bank 3 270 um from the request stage
       at the middle of the middle row; from that point they lie 303 and
       222 um away.
     - low
     - Text corrected; the stage's region holds it there.
     - floorplan script
   * - T6
     - The pulse rows take one pin per bank, but the pulse pins span 6 to
       8 um of the port edge, so bank 3 lies up to 339 um from the pulse
       stage: 295 ps against 290 ps.
     - medium
     - None; the narrow pulse buses are timed in the layout.
     - routed top, sign-off slack (open)
   * - T7
     - Nets of 50 um and more keep to M4 to M7, whose vertical layers are M5
       and M7 alone (36.4 tracks per um), so the 4,784 spine nets would use
       98% of the spine's vertical tracks there, not 60%.
     - high
     - None; the router keeps to the range as far as it can, and the spine's
       M3 stays about half used (49% in run 59).
     - global route overflow (open)
   * - T8
     - ``cfg_flush_cycles`` and ``bist_run`` reach bank 0 from the hub with
       no spine stage, over 527 to 601 um, which the table left out (459 to
       524 ps against 490 ps).
     - medium
     - None; a stage per bank for the static configuration is the remedy.
     - routed top, sign-off slack (open)
   * - T9
     - The internal core reset reaches every top register and the banks'
       reset registers in one cycle, up to 719 um from its synchronizer,
       which the plan does not budget (about 705 ps against 710 ps).
     - medium
     - None; the reset is timed as a data path in every mode.
     - routed top, sign-off slack (open)
   * - T10
     - The pulses-from-bank row measures the run to a register in the hub,
       while the text puts that register beside the bank's pins.
     - low
     - The table gives the run as the placed top of run 41 had it; the
       register's region now puts it beside the pins.
     - floorplan script
   * - T11
     - The bank's minimum port delays are 0 against the mean clock arrival,
       so a spine register clocked before the bank's mean could miss hold
       at a bank input register that stands at the pin.
     - medium
     - Hold across the boundary is timed at the top against the bank's
       fast view, and the ECO repairs it.
     - routed top, sign-off hold

Spine copy review
=================

The spine's broadcast stages were split into a copy for each bank
(specification, section Floorplan). The change was reviewed against the
requirements and the plan alone after its first global route (run 89) and
before its layout was signed off. Each finding is listed below with its
disposition.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The R data that the copies load comes from the R FIFO's read
       multiplexer, not a register, so the run to bank 0's read copy is
       not a whole-cycle segment: -29.0 ps into that copy and -45.2 ps
       into the map cache's fill entry at global route (run 90).
     - high
     - The FIFO's whole head word is taken from its tag register, which
       samples the next head on a pop.
     - global routes of runs 91 to 93 (no read path among their misses),
       sign-off run 94
   * - S2
     - Four copies bring the top to 78,847 cells, above its planned
       78,000.
     - medium
     - Banks 1 and 2 shared one copy in run 91 (77,171 cells), whose wires
       to bank 2's write pins left the corner of bank 2 and the notch
       unroutable. They take their own copies again, and the top
       synthesizes to 79,468 cells, 1.9% above the plan and within its
       ceiling (specification, section Size).
     - synthesis of run 93, sign-off size
   * - S3
     - Every added register joins the top's ``clk_core`` scan chain, which
       grows by the copies' registers.
     - low
     - The chain table of the specification follows the routed netlist
       (chain 8 holds 33,365 flip-flops in run 93).
     - scan shift simulation of the routed top (run 93)
   * - S4
     - The bank interface text still called the payload fields shared by
       all four banks.
     - low
     - Text corrected: banks 1 and 2 share theirs, and the bank must never
       use a field without its valid.
     - document
   * - S5
     - The RTL changes after its freeze with no record of why.
     - medium
     - The change, its cause (run 85's setup misses) and this review are
       recorded in the README and the run record.
     - document
   * - S6
     - ``bist_run`` still reaches the banks from the TAP's synchronizer
       with no spine stage (review item T8).
     - low
     - The bank registers ``bist_run`` at its pin, so the top's wire has
       the cycle to the register.
     - flat timing in mbist mode, +159.4 ps (run 144)
   * - S7
     - The R copies carried ``mem_r_last`` and ``mem_r_null``, which the
       bank does not use.
     - low
     - The copies carry data and response only, and the top ties both
       pins low.
     - equivalence, bench
   * - S8
     - The top bench checks no latency per bank, so equal latency through
       the copies rests on end-to-end checks.
     - low
     - None yet.
     - open

Slot count, writer and map pipeline review
==========================================

Three changes were reviewed against the requirements and the plan alone
before their layout: class 0 sized for its worst case with 14-bit slot
numbers, the writer's second rotated register with the memory request
unit's queue entry, and the map pipeline with one operation a cycle and a
miss queue. The review checked the class worst cases, the address map, the
image reuse rule and the map's ordering, staleness and deadlock rules and
found them sound. Its findings are listed below with their disposition.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Every page misses the map cache and evicts a dirty entry. Each victim
       holds one of the four victim-buffer entries until its write-back
       response, about 1,300 cycles, so installs and commits run at one per
       about 325 cycles against one per 79 at 48 GB/s.
     - high
     - The victim buffer has 64 entries, a take frees its entry at once,
       and clean victims are kept where no dirty victim needs the room, so
       a commit whose prefetched entry was evicted takes it back instead of
       reading the map table (specification, Map victim buffer depth).
     - worst-order and new-page rate runs (50.04, 49.90, 49.92 GB/s),
       thrashing overwrites (0 held cycles)
   * - M2
     - With the buffer nearly full, every install that is ready issues when
       one entry frees, and all but one meet a full buffer at s2 and spend
       their cycle of the SRAM port.
     - medium
     - None yet. The case needs a nearly full buffer, which the 64-entry
       buffer makes rarer.
     - open
   * - M3
     - Random overwrites over all 4,096 pages of a bank at one per 32
       cycles need about 40 live-count write-back entries (32 exist) and
       about 72 response records (64 exist) at the bench's write latency.
     - high
     - The write-back buffer has 64 entries, the bank 128 response records
       and the port takes 511 writes, as derived in the specification
       (Writes in flight).
     - overwrite_spread rate run, bank spread run
   * - M4
     - The sustained workload needs about 68 response records a bank
       against 64, by the plan's burst estimate.
     - medium
     - The bank has 128 records since M3's fix.
     - workload and rate runs
   * - M5
     - A read held for a page in flight could be looked up before the
       commit's write and settle after the page left the in-flight list.
     - high
     - None needed: the list is emptied at the commit's s2 and reads are
       checked at their s2, which the interlock orders after the commit's
       write. The specification now states this.
     - map queue model (read finds the newest committed entry), bench
   * - M6
     - Reads outstanding at a commit acknowledge lengthen the write-table
       hold beyond the depth's 1,536 cycles when long reads run beside the
       overwrites.
     - medium
     - A commit acknowledge waits only for the outstanding reads of its own
       page, so reads of other pages add no hold. A read of the overwritten
       page itself still adds the rest of its read time.
     - rate run overwrite_rate +reads (seed 31, 0 held cycles)
   * - M7
     - Frees that arrive while a spill waits for its response can overrun
       the free list's 32 entries of headroom when a class is only freed.
     - medium
     - None yet.
     - open
   * - M8
     - A parked commit or read has no bound on its wait: a prefetch can take
       the freed queue entry, or another install can evict the page again.
     - medium
     - None yet. Nothing can deadlock, but progress is not bounded.
     - open
   * - M9
     - The read was said to have one operation in the pipeline and also to
       be issued in every free cycle.
     - low
     - Text corrected to what the RTL does.
     - document
   * - M10
     - The own-path table gives 20 cycles for the image bursts, which one
       data buffer cannot meet.
     - low
     - The queue entry removes the wait at the second burst. The table
       stays an estimate, and the bank's rate run measures 24.07 cycles a
       page.
     - bank rate run
   * - M11
     - The plan stated no DRAM read latency.
     - low
     - The Budgets section and the integration notes state them.
     - rate runs at 60 to 300 clk_mem cycles
   * - M12
     - The repeat of a failed merged write-back was not defined.
     - low
     - Text states that only lanes not superseded are sent again.
     - map unit testbench, map queue model
   * - M13
     - A bank burst that has reached the arbiter but has no grant when
       ``rst_mem_n`` is asserted is not defined.
     - low
     - None yet.
     - open
   * - M14
     - The conditions of the 6-cycle latency assertion are not defined for
       back-to-back reads.
     - low
     - None yet.
     - open
   * - M15
     - The spread overwrites of M3 still hold the stream when reads take
       longer than 60 ``clk_mem`` cycles: 6,868 held cycles at 140 and
       16,668 at 300 (``overwrite_spread``, seed 31). The bank alone passes
       up to 250 cycles of read latency and is then limited by its 8
       control reads outstanding. With 16 the bank passes at 375 cycles,
       but the top still holds 6,792 cycles at 140.
     - high
     - The bank allows 16 control reads, derived from the longest read
       latency (specification, Writes in flight). The top's 6,611 cycles
       at 140 came from the run's start, while the first writes' commits
       still fetched map lines, and the run now waits for an idle port.
     - overwrite_spread at 60, 140 and 300, bank spread run at 390

Map victim buffer review
========================

The 64-entry victim buffer and its rules (specification, Map cache
entries, Map pipeline, Map victim buffer depth) were reviewed against the
requirements and the specification alone, after the RTL and before the
top's layout. The review worked takes, clean victims, merged beats,
responses, memory resets and the sizes through the rules and found the
faults below. Their disposition is listed with them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Beat numbers have 7 bits, and a take frees its entry while its beat
       stays out, so nothing in the text stops a 129th beat from reusing
       the number of one still out, whose response would then free the
       wrong entry.
     - high
     - The RTL opens no beat while 128 are out (its count of beats out),
       so a number is never reused while out. The specification does not
       yet say so.
     - open (text), thrashing overwrites run
   * - V2
     - A take reads and frees its entry one cycle after s2. An install at
       s2 in that cycle with a dirty victim and no free entry may pick the
       same clean entry, and a write-back pick of the entry may read a new
       victim written into it.
     - high
     - The RTL prevents both. An insert's write of an entry wins over a
       take's release of it in the same cycle, so the dirty victim stays
       valid in the entry that the take reads and frees. A picked entry
       is read only after a held take, only while still live, and not at
       all once an insert has written it since the pick (``pick_stale``).
     - victim buffer unit bench (4 entries), outside CI
   * - V3
     - The map queue model holds at most one valid victim entry, so a full
       buffer, a dirty victim replacing a clean entry, two entries of one
       line in one beat and beat number reuse are never reached.
     - medium
     - None yet. A model of three pages (two in one line) and two entries
       is needed, within the five-minute limit.
     - open
   * - V4
     - The depth is sized from a page every 79 cycles, the workload's mean
       page. Pages from 1,920 B at 48 GB/s arrive every 40 cycles, which
       needs 34 entries, or 68 where prefetch and commit both evict, and
       about 10 miss-queue entries at 300 ``clk_mem``.
     - medium
     - None yet.
     - open
   * - V5
     - Overwrites at the R13 rate over more pages than the map cache holds
       need about 51 fills outstanding at 300 ``clk_mem`` against 8, about
       169 dirty entries against 64, and 0.81 W beats a cycle against 0.8.
     - medium
     - None yet. The specification states that new pages at the overwrite
       rate are not carried, but not the working set and latency limit of
       R13.
     - open
   * - V6
     - When both the prefetch and the commit miss, a page costs about 9
       map port cycles in 8 at the overwrite rate, against the 3 that the
       text prices for hits.
     - medium
     - None yet.
     - open
   * - V7
     - The error table says that a map write-back error is repeated, while
       a taken-back entry's error is not.
     - low
     - Text states the exception, and that such an error still counts in
       ``META_RETRIES``, as the RTL does.
     - document
   * - V8
     - 115 bits per entry leave no room for the entry's valid, clean and
       out states.
     - low
     - Text gives the entry's state bits beside its 115 data bits.
     - document
