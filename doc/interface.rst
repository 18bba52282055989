======================
Terek-CPK interface
======================

.. sectnum::
   :suffix: .

Overview
========

``terek_cpk`` takes compressed pages on an AXI4-Stream input, stores them in
DRAM through an AXI4 master, and returns them on an AXI4-Stream output when a
read request names them. Configuration and status registers are reached by
packets on the same 64-bit request port. Every functional port except the
DRAM port is on ``clk_core``. The DRAM port is on ``clk_mem``.

All streams use the AXI valid and ready rules. A transfer takes place at a
rising clock edge where valid and ready are both 1. Outputs of the block never
depend on an input of the same cycle, except that a stream's payload is held
while its valid is 1 and its ready is 0.

Top-level ports
===============

Clocks, resets and test
-----------------------

The clock, reset and test ports are listed below. Resets are active low, and
their required minimum lengths are given in the specification.

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
clk_core        in    1      core clock, 1.0 GHz
clk_mem         in    1      DRAM port clock, 800 MHz, asynchronous to clk_core
tck             in    1      TAP clock, 50 MHz
rst_core_n      in    1      core reset, synchronized inside
rst_mem_n       in    1      DRAM port reset, synchronized inside
trst_n          in    1      TAP reset, asynchronous
scan_en         in    1      scan shift enable
test_mode       in    1      1 in shift and mbist modes
scan_in         in    10     chains 2b, 2b+1: bank b; 8: top clk_core;
                             9: top clk_mem
scan_out        out   10     chain outputs, defined only while test_mode is 1
tms, tdi        in    1      IEEE 1149.1 TAP inputs (tck)
tdo             out   1      TAP output, changes on the falling tck edge
==============  ====  =====  =================================================

Compressor stream
-----------------

The compressor stream ports are listed below (clk_core).

==================  ====  =====  =============================================
Port                Dir   Width  Description
==================  ====  =====  =============================================
s_axis_cmp_tdata    in    512    page bytes, byte 0 in bits [7:0]
s_axis_cmp_tkeep    in    64     not used; the length sets the valid bytes
s_axis_cmp_tlast    in    1      last beat of a page
s_axis_cmp_tuser    in    32     sideband, see below
s_axis_cmp_tvalid   in    1
s_axis_cmp_tready   out   1      from a flip-flop
==================  ====  =====  =============================================

The sideband is read on a page's first beat only.

=========  =====================================================
tuser      Field
=========  =====================================================
[12:0]     len, compressed length in bytes (1 to 4,096)
[15:13]    zero
[29:16]    page number
[30]       zero
[31]       first-beat marker
=========  =====================================================

Read stream
-----------

The read stream ports are listed below (clk_core). All outputs come from
flip-flops.

==================  ====  =====  =============================================
Port                Dir   Width  Description
==================  ====  =====  =============================================
m_axis_rd_tdata     out   512    page bytes, or a register value
m_axis_rd_tkeep     out   64     valid bytes of the beat
m_axis_rd_tlast     out   1      last beat of a packet
m_axis_rd_tuser     out   32     on every beat, see the packet format
m_axis_rd_tvalid    out   1
m_axis_rd_tready    in    1
==================  ====  =====  =============================================

Request port
------------

The request port is listed below (clk_core). ``req_ready`` comes from a
flip-flop and does not depend on ``req_valid``.

==========  ====  =====  ======================================================
Port        Dir   Width  Description
==========  ====  =====  ======================================================
req_valid   in    1
req_data    in    64     request packet, see the packet format
req_ready   out   1      low in reset, during map initialisation, while a
                         register read waits, and when the two-entry request
                         buffer is full
==========  ====  =====  ======================================================

DRAM port
---------

The DRAM port is an AXI4 master on ``clk_mem``. Every burst has size 6
(64 bytes a beat), burst type INCR, 1 to 4 beats, and never crosses a 256-byte
boundary. The write and read channels are listed below.

=================  ====  =====  ================================================
Port               Dir   Width  Description
=================  ====  =====  ================================================
m_axi_awid         out   4      0 to 3: bank, 4: map cache
m_axi_awaddr       out   34     byte address
m_axi_awlen        out   8      0 to 3
m_axi_awsize       out   3      6
m_axi_awburst      out   2      1 (INCR)
m_axi_awvalid      out   1      sent only when all beats of the burst are ready
m_axi_awready      in    1
m_axi_wdata        out   512
m_axi_wstrb        out   64     all ones, except map and live-count updates
                                and the last beat of a tail image (the bytes
                                below the fill)
m_axi_wlast        out   1
m_axi_wvalid       out   1      no gap inside a burst
m_axi_wready       in    1
m_axi_bid          in    4
m_axi_bresp        in    2      OKAY, or an error that the block handles
m_axi_bvalid       in    1
m_axi_bready       out   1
m_axi_arid         out   4      0: page reads, 4: map cache, 8+b: bank b control
m_axi_araddr       out   34
m_axi_arlen        out   8      0 to 3
m_axi_arsize       out   3      6
m_axi_arburst      out   2      1 (INCR)
m_axi_arvalid      out   1
m_axi_arready      in    1
m_axi_rid          in    4
m_axi_rdata        in    512
m_axi_rresp        in    2
m_axi_rlast        in    1      not used; the block counts beats
m_axi_rvalid       in    1
m_axi_rready       out   1
=================  ====  =====  ================================================

The DRAM controller must return B responses in issue order per AWID and R
beats in issue order per ARID, as AXI requires. It needs no ordering between
an AR and an AW to the same address, because the block never uses read data
from a location that one of its writes in flight may change. It must be reset by ``rst_mem_n``, so that
no response to a transaction from before a memory reset arrives after it.

Up to 511 writes and 255 reads may be outstanding on the port.

DRAM address map
----------------

The block uses the DRAM regions below. Addresses are byte addresses.

==================  ==================================  ============  ================================
Region              Base                                Size          Content
==================  ==================================  ============  ================================
Map table           0x0_0000_0000                       256 KB        page ``p`` at ``16p``, low 93
                                                                      bits the map entry, rest 0
Live counts         0x0_0004_0000 + bank x 0x8000       32 KB a bank  16-bit count of tail slot ``s``
                                                                      at ``2s``
Free-list spill     0x0_0008_0000 + bank x 0x4_0000     64 KB a       stack of 64-byte beats, 16 slot
                    + class x 0x1_0000                  class         numbers of 32 bits each
Slot pools          0x1_0000_0000 + bank x 0x0400_0000  64 MB a bank  class 3 at +0x000_0000 (4 KB),
                                                                      class 2 at +0x200_0000 (2 KB),
                                                                      class 1 at +0x300_0000 (1 KB),
                                                                      class 0 at +0x380_0000 (512 B)
==================  ==================================  ============  ================================

A map-table line (64 bytes) holds the entries of pages ``4k`` to ``4k + 3``.
Victim entries of one DRAM line that wait in the victim buffer together are
written back in one beat with a 16-byte strobe lane per page. A live-count
write-back is one beat with a 2-byte strobe.

The map entry (93 bits) has the fields below. An all-zero entry means that
the page is not mapped.

=========  =================================================================
Bits       Field
=========  =================================================================
[0]        mapped
[13:1]     len
[27:14]    class 0 slot (512 B body part), 0 to 16,383
[41:28]    class 1 slot, 0 to 8,191
[55:42]    class 2 slot, 0 to 8,191
[69:56]    class 3 slot, 0 to 8,191
[83:70]    tail slot (a class 0 slot), 0 to 16,383
[92:84]    tail offset ``O``
=========  =================================================================

For a page of length ``L``, ``U = L[12:9]`` and ``T = L[8:0]``. A page of 4,096
bytes uses one class 3 slot. Otherwise class 2 is used when ``U[2]`` is 1,
class 1 when ``U[1]`` is 1 and class 0 when ``U[0]`` is 1, the largest slot
holding the first bytes. A tail (``T`` > 0) lies at offset ``O`` of its tail
slot, with ``O + T <= 512``. Unused slot fields are 0.

Notch pins
----------

The compressor sits in the die's northeast notch and meets the block at the
notch's two inner edges. Its pins must face the block's pins listed below, in
the same order and on the same layers.

.. Notch pin table, written by scripts/check_notch_pins.tcl
   (make notch-pins-doc) from the top's layout. Edit the floorplan, not
   this table.

The notch's west inner edge lies at x = 316.596 um and its south inner
edge at y = 384.000 um. The compressor's pins on them are listed below,
along the west edge from south to north and along the south edge from west to
east. Bits of a run follow each other in the order given. Positions are pin
centres in um along the edge (y on the west edge, x on the south edge).

=====  =======================  =====  ========  ========  ==============
Edge   Pins                     Count  First     Last      Layers
=====  =======================  =====  ========  ========  ==============
west   s_axis_cmp_tdata[0:511]  512    385.020   553.596   293 M4, 219 M6
west   s_axis_cmp_tkeep[0:63]   64     553.884   574.620   37 M4, 27 M6
south  s_axis_cmp_tvalid        1      317.628   317.628   1 M5
south  s_axis_cmp_tready        1      322.236   322.236   1 M5
south  s_axis_cmp_tlast         1      326.844   326.844   1 M5
south  s_axis_cmp_tuser[0:31]   32     331.452   474.396   20 M5, 12 M7
=====  =======================  =====  ========  ========  ==============

.. End of the notch pin table

Packet formats
==============

Compressor stream
-----------------

A page is exactly ``ceil(len/64)`` beats, starting with a marked beat and ending
with ``tlast``. Bytes beyond ``len`` in the last beat are ignored. Pages of
different banks may follow each other without gaps. The distributor takes
beats into a two-entry input buffer and forwards a page's first beat only when
the page's bank has staging room for the whole page and a free write-table
entry, and when no read of the same page that was held at the map before the
beat was taken is still held. Once the buffer is full, ``tready`` stays low and
the whole stream waits. A first beat taken with ``tready`` is accepted: a read
of that page requested afterwards returns this version or a newer one.

Badly framed input is handled as shown below. Every beat is still taken with
``tready``, and each badly framed page counts once in ``PAGES_DROPPED``.

=======================================  ==================================================
Input                                    Outcome
=======================================  ==================================================
tlast before ``ceil(len/64)`` beats      page dropped
No tlast on beat ``ceil(len/64)``        page dropped, later unmarked beats discarded
Marked beat with len 0 or above 4,096    page dropped, no beat of it forwarded
Marked beat in mid-page                  open page dropped, the marked beat starts a page
Unmarked beat where a page must start    discarded, not counted
=======================================  ==================================================

After reset and after any drop, unmarked beats are discarded until a marked
beat, and a marked beat always starts a page.

Request port
------------

A request is one 64-bit word. Bits [63:62] select the kind.

======== ================ ====================================================
[63:62]  Kind             Fields
======== ================ ====================================================
0        page read        [13:0] page; other bits ignored
1        register write   [61:56] address, [31:0] data; other bits ignored
2        register read    [61:56] address; other bits ignored
3        reserved         accepted and dropped
======== ================ ====================================================

Requests are decoded in the order they are accepted. After a register read is
accepted, ``req_ready`` stays low until its response has left on the read
stream, so at most one register read is outstanding.

Read stream
-----------

A page read returns one packet. The sideband is the same on every beat of a
packet, except that the kind of a page packet changes to 1 at its first beat
with a read error.

=========  =====================================================
tuser      Field
=========  =====================================================
[12:0]     len (0 for an unmapped page, 4 for a register value)
[15:13]    zero
[29:16]    page number, or the register address in [21:16]
[31:30]    kind: 0 page, 1 page with read error, 2 unmapped page,
           3 register read response
=========  =====================================================

The packets of each kind are shown below.

=============  =======  =====================================================
Kind           Beats    Content
=============  =======  =====================================================
0 page         ceil(L   page bytes in order. ``tkeep`` is all ones except on
               /64)     the last beat, where it marks the low ``L mod 64``
                        bytes (all 64 when 0). Bytes with ``tkeep`` 0 are 0.
1 read error   same     as kind 0. The kind is 1 from the first beat whose
                        DRAM data had an error response to the last beat. The
                        bytes of kind 1 beats are not defined.
2 unmapped     1        ``tkeep`` 0, ``tlast`` 1, len 0
3 register     1        ``tdata[31:0]`` value, rest 0, ``tkeep`` 0x000F,
                        ``tlast`` 1, len 4, address in [21:16]
=============  =======  =====================================================

A register response is placed on the stream only at a packet boundary, so it
never splits a page packet.

Registers
=========

Registers have a 6-bit address and 32 bits of data. Other addresses read 0,
and writes to them are ignored. Writes to read-only registers are ignored.

========  ================  ======  ===========  ============================================
Address   Name              Access  Reset        Description
========  ================  ======  ===========  ============================================
0x00      ID                RO      0x4350_4B01  block identifier
0x01      FLUSH_CYCLES      RW      512          [15:0] tail slot flush time in clk_core
                                                 cycles, 0 acts as 1; [31:16] read 0
0x02      SCRATCH           RW      0            free for software
0x08      PAGES_COMMITTED   RO      0            page writes committed
0x09      WRITE_ABORTS      RO      0            page writes aborted by a DRAM error
0x0A      PAGES_DROPPED     RO      0            badly framed pages dropped
0x0B      READ_ERRORS       RO      0            read packets of kind 1
0x0C      META_RETRIES      RO      0            map, live-count and free-list accesses
                                                 repeated after an error response
0x0D      STATUS            RO      0            [0] initialisation done
0x0F      COUNTER_CLEAR     WO      (reads 0)    writing 1 to bit i clears register
                                                 0x08 + i (i = 0 to 4)
========  ================  ======  ===========  ============================================

Counters are 32 bits and wrap. A counter read reflects events up to two cycles
before the read reaches the head of the request buffer. A clear loses no
event, because the counter is set to the events counted in the clearing cycle.
A new ``FLUSH_CYCLES`` value reaches the banks a few cycles after the write
and applies also to a tail slot that is already open. A slot's timer expires
when it has counted at least ``FLUSH_CYCLES`` cycles. The slot then closes when
its writer is idle, with the first write request of its tail image (the bank's
``mem_aw_valid``) at most 10 cycles after the expiry, or before its next tail,
never in the middle of a page body. The 10 cycles are 6 plus one per beat of
that burst, and each cycle in which incoming beats hold the bank's staging
port, or earlier writes or a missing AW credit hold its write requests, can add
one. ``STATUS[0]`` reads 1 whenever a request can be accepted.

Bank partition ports
====================

``cpk_bank`` is a hardened partition, instantiated four times without
parameter overrides. All its ports are on ``clk_core`` and lie on one edge.
Every bus between a bank and the top passes through register stages in the
spine, so no handshake across the boundary has a same-cycle ready. Flows use
valid pulses with credits, or a grant followed by a stream. The ports are
listed below.

====================  =====  ======  ========================================================
Port                  Dir    Width   Description
====================  =====  ======  ========================================================
clk_core              in     1
rst_core_n            in     1       synchronous reset, one cycle after the top's units
wr_valid              in     1       a beat of a page for this bank
wr_data               in     512     valid with wr_valid
wr_first              in     1       first forwarded beat of a page
wr_last               in     1       last forwarded beat of a page
wr_page               in     14      valid with wr_first
wr_len                in     13      valid with wr_first
wr_drop               in     1       with wr_last: discard the page
wr_row_credit         out    1       pulse: one staging row freed
wr_page_credit        out    1       pulse: one write-table entry freed
mem_aw_valid          out    1       pulse: one write burst request
mem_aw_addr           out    34
mem_aw_len            out    2       beats - 1
mem_aw_credit         in     1       pulse: one AW queue place freed (2 at reset)
mem_w_gnt             in     1       pulse: stream the oldest granted burst now
mem_w_valid           out    1       a fixed number of cycles after mem_w_gnt, no gaps
mem_w_data            out    512
mem_w_strb            out    64
mem_w_last            out    1
mem_b_valid           in     1       a write response for this bank, in its issue order
mem_b_resp            in     2       shared
mem_ar_valid          out    1       pulse: one page-read burst request
mem_ar_addr           out    34      64-byte aligned, inside the bank's slot pool
mem_ar_len            out    2
mem_ar_last           out    1       last request of the page
mem_ar_null           out    1       unmapped page, one synthetic beat returns
mem_ar_credit         in     1       pulse (2 at reset)
mem_cr_valid          out    1       pulse: one control read of one beat
mem_cr_addr           out    34
mem_cr_credit         in     1       pulse (1 at reset)
mem_r_valid           in     1       a page-read beat for this bank
mem_r_ctl_valid       in     1       a control-read beat for this bank
mem_r_data            in     512     shared
mem_r_resp            in     2       shared
mem_r_last            in     1       shared, not used by the bank
mem_r_null            in     1       shared, not used by the bank
rd_valid              out    1       a read-stream beat
rd_skip               out    1       a page-read beat consumed without a read-stream beat
rd_data               out    512     0 while rd_valid is 0
rd_keep               out    64      0 while rd_valid is 0
rd_last               out    1
rd_user               out    32      as m_axis_rd_tuser
breq_valid            in     1
breq_kind             in     2       0 read, 1 commit acknowledge, 2 abort acknowledge
breq_page             in     14
breq_entry            in     93      read: the entry; commit: the previous entry; abort: 0
map_valid             out    1       pulse: commit or abort request, one outstanding
map_kind              out    1       0 commit, 1 abort
map_page              out    14
map_entry             out    93      commit: the new entry
cfg_bank_id           in     2       static, tied at the top
cfg_flush_cycles      in     16      static between register writes
cfg_evt_commit        out    1       one-cycle event pulse, counted at the top
cfg_evt_abort         out    1       same
cfg_evt_read_error    out    1       same
cfg_evt_retry         out    1       same
bist_run              in     1       level
bist_done             out    1
bist_fail             out    1
scan_en               in     1
scan_mode             in     1       the top's test_mode
scan_in               in     2       the bank's two chains
scan_out              out    2       the bank's two chains, defined only in test
====================  =====  ======  ========================================================

The bank keeps these rules at its boundary.

* Every ``mem_r_valid`` beat produces exactly one ``rd_valid`` or ``rd_skip``
  exactly 3 cycles later, and nothing else drives them.
* A page's last read-out beat leaves in the slot of its last DRAM beat, so a
  read frees its splicer queue entry before its packet ends.
* ``breq`` items are handled in the cycle they arrive, reads into a queue of 8.
  The global limit of 8 page reads outstanding keeps the queue from overflowing.
* After ``mem_w_gnt`` the bank sends exactly ``len + 1`` beats of its oldest
  granted burst, starting a fixed number of cycles after the grant.
* Page-read bursts are requested in the bank's read order. The top issues them
  to DRAM in global read order.

Requests that meet
==================

Requests can meet on one page, one slot or one shared resource. The outcome
of each case is given below, or that the order is free. The term "looked up"
means the cycle in which the map cache checks the read against the pages in
flight and reads its entry.

Same page
---------

The cases where requests meet on one page are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write after write
     - Versions of a page are applied in the order their first beats were
       accepted. A later read returns the newest one that did not abort.
   * - Write aborted, then a newer write
     - The aborted version is never visible. The newer version replaces the
       version that was mapped before the aborted one.
   * - Read during a write
     - A read looked up while a version of its page is in flight waits at the
       map until that version commits or aborts, and then returns it (or, if
       it aborted, the version before it). While the read waits, no new
       version of the page is accepted, so the read is not starved.
   * - Read and write accepted close together
     - A read returns the version committed last before it is looked up. This
       is at least the newest version accepted before the read request (unless
       that version aborted) and may be any version accepted up to the lookup.
       A version accepted up to two cycles before the lookup may be missed.
   * - Read during an overwrite's release
     - A read looked up before a commit returns the old version whole. The old
       version's slots are not released until the read's last DRAM beat has
       arrived, also under read-stream back-pressure. Reads of other pages do
       not delay the release.
   * - Two reads of one page
     - Both return whole packets, in request order.
   * - Read of a page never written, or after a core reset
     - One beat of kind 2.
   * - Read with a DRAM read error
     - The packet is marked kind 1 from the failing beat to its end, and
       ``READ_ERRORS`` counts it once.
   * - Write with a DRAM write error
     - The page aborts, the previous version stays, and ``WRITE_ABORTS``
       counts it.

Same slot
---------

No slot is ever given to two live versions. A slot of an overwritten version
is freed only after the new version has committed and every read of the page
looked up before that commit has its last beat. A shared tail slot is freed
only when no live version has a tail in it. None of these cases is visible at
the ports except as the outcomes above.

Shared resources
----------------

The cases where requests meet on a shared resource are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Page reads of different banks
     - Packets return in request order.
   * - Register read and earlier page reads
     - The order is free. The response is placed at the next packet
       boundary, before or after packets of page reads requested earlier.
   * - Register read and later requests
     - No request is accepted until the response has left.
   * - Register write and page reads
     - Applied in request-port order. The order against the compressor
       stream is free.
   * - Register read of a counter during events
     - The value counts the events up to two cycles before the read is
       processed.
   * - COUNTER_CLEAR during events
     - Events of the clearing cycle count in the new value, and none is lost.
   * - FLUSH_CYCLES write during traffic
     - The new value applies to the open tail slot within a few cycles. A slot
       already open longer than the new value closes at the writer's next idle
       cycle or before its next tail.
   * - Pages of one bank when its staging ring or write table is full
     - The stream waits at the first beat of that page, and pages of other
       banks behind it wait too.
   * - Write grants on the DRAM port
     - Round robin over the four banks and the map cache at burst boundaries.
   * - MBIST during functional traffic
     - MBIST runs only with ``test_mode`` 1. Functional SRAM accesses in that
       time are lost, and a core reset must follow before functional use.

Resets during traffic
---------------------

The outcome of each reset at the ports is listed below. The minimum lengths
are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - rst_core_n alone
     - ``s_axis_cmp_tready``, ``req_ready`` and ``m_axis_rd_tvalid`` are 0 after
       the third clk_core edge with the pin low. A page cut on the compressor
       stream is lost, and its remaining unmarked beats are taken and
       discarded after the reset. A read packet cut on the read stream ends
       without ``tlast``. Requests not yet answered are lost. The DRAM port
       completes the W data of every AW already sent and discards the
       responses of all outstanding transactions. After the reset the block
       initialises the map table, every page reads as unmapped, and the ports
       accept again when ``STATUS[0]`` is 1. The first complete page after the
       reset is stored.
   * - rst_mem_n alone
     - ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid`` are 0 after the
       third clk_mem edge with the pin low. Outstanding and queued writes are
       answered internally with an error, so their pages abort and keep their
       previous version. Outstanding and queued page reads are answered with
       errors, so their packets are marked kind 1. Map, live-count and
       free-list accesses are repeated after the reset. Stored pages survive.
       The compressor stream and request port may pause but keep accepting.
   * - Both
     - As rst_core_n alone. The core logic leaves reset only after the DRAM
       port has left its reset and drained.
   * - trst_n
     - The TAP resets asynchronously, also with tck stopped, and the MBIST run
       request is cleared. Functional ports are not affected.
