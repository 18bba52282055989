=============================
Terek-CPK integration notes
=============================

.. sectnum::
   :suffix: .

Block
=====

``terek_cpk`` is the compressed-page packer of a CXL memory expander. It
takes compressed pages from the compressor on a 512-bit stream, stores them
in DRAM through a 512-bit AXI4 master and returns them on a second stream
when a request names them. It is a hard macro in ASAP7, built for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), and holds four hardened bank
partitions ``cpk_bank`` and 36 SRAM macros. Its ports, registers and
packets are given in the Terek-CPK interface document, and its behaviour in
the Terek-CPK specification.

The block is not signed off (`Known limits and open items`_). The top's
figures below come from its last finished layout (run 125, commit ade0998)
and its sign-off (run 126), and the bank's from its layout of run 134 and
its sign-off (run 135), as named in each table.
Figures that rest on the SRAMs' typical-only timing view or on their stated
power are estimates.

Placement in the chip
=====================

Outline
-------

The block is an L with the compressor in its northeast notch. Its outline
is given below in the block's frame (run 125).

==========================  ==============================================  ===
Item                        Value                                           Run
==========================  ==============================================  ===
Shape                       L, vertices (0, 0), (480.006, 0),               125
                            (480.006, 384), (316.596, 384),
                            (316.596, 576), (0, 576) um
Bounding box                480.006 x 576 um (276,483 um2)                  125
Die area                    245,109 um2                                     125
Notch                       x 316.596 to 480.006, y 384 to 576 um           125
                            (163.41 x 192 um)
Orientation built           R0                                              125
Signal layers               M1 to M7                                        125
Supply layers               M8 and M9 over the whole L                      125
==========================  ==============================================  ===

The power grid covers the block on M8 and M9, so no chip wire can cross
it. The outline width follows from the bank width (163.404 um, run 125) and
can change when the bank is synthesized again. The bank columns take a
whole number of bump pitches, so the bank's growth from 152.388 um took
the die from 432 to 480 um wide and the notch's west edge from x = 279.612
to x = 316.596 um. The bank of run 134 is 164.052 um wide, so the die
stays 480.006 um wide and the notch's west edge and the east banks'
origin move to x = 315.954 um.

Pin edges and the compressor
----------------------------

The signal pins lie on four edges, listed below (run 125). Pins on the hub's
west edge and the notch's west inner edge use M4 and M6, and pins on the
south edges use M5 and M7.

=========================  ========================================  ======  ==========
Edge                       Ports                                     Pins    Layers
=========================  ========================================  ======  ==========
West, y 0 to 192 um        DRAM port (``m_axi_*``)                   1,214   M4, M6
South, x 0 to 316.596 um   read stream, request port, clocks,        708     M5, M7
                           resets, scan, JTAG
Notch west, x 316.596 um   ``s_axis_cmp_tdata``, ``tkeep``           576     M4, M6
Notch south, y 384 um      ``s_axis_cmp_tvalid``, ``tready``,        35      M5, M7
                           ``tlast``, ``tuser``
=========================  ========================================  ======  ==========

The compressor is placed in the notch and abuts the block at the notch's
two inner edges. Its pins must face the block's pins in the same order and
on the same layers, as listed in the Terek-CPK interface document, section
Notch pins. That table is written from the layout by
``make notch-pins-doc``, and ``make check-notch-pins`` compares the layout
with it. The block's notch obstructions stand 0.08 um off the inner edges
on the pin layers, and its wires keep 0.1 um from them on M4 to M7. The
compressor's wires along these edges must keep the layer spacing to the
block's pins, which the chip's DRC checks once both layouts are merged.

Bumps and bank alignment
------------------------

Supply comes only from package bumps on a 48 um array over the block. In
the block's frame the bumps lie at x = 48i (i = 0 to 10) and
y = 24 + 48j (j = 0 to 11), and VDD and VSS alternate by column with VDD on
even i. The sixteen points over the notch lie outside the block, which
leaves 116 bumps on it (64 VDD, 52 VSS, run 125), those of the two outer
columns on the die's east and west edges. The chip must place the block so
that these points fall on chip bumps of the same net.

Every bank sees the same bumps in its own frame, at x = 0, 48, 96 and
144 um (VDD, VSS, VDD, VSS) and y = 24, 72, 120 and 168 um. The banks are
placed as listed below (run 125). The mirrored banks lie about the bump
column at x = 240 um.

========  =================  ======  ======================  ===============
Instance  Origin (um)        Orient  Bump columns over it    Bump rows over it
========  =================  ======  ======================  ===============
u_bank0   (0, 384)           R0      x 0, 48, 96, 144        y 408 to 552
u_bank1   (0, 192)           R0      x 0, 48, 96, 144        y 216 to 360
u_bank2   (316.596, 192)     MY      x 480, 432, 384, 336    y 216 to 360
u_bank3   (316.596, 0)       MY      x 480, 432, 384, 336    y 24 to 168
========  =================  ======  ======================  ===============

Power
=====

Hook-up
-------

The block has one supply domain with the nets VDD and VSS and no power
switches. Each bump column carries six M9 straps of its net, 2.0 um wide
and 3.0 um apart (17 um in all, under the 16 um bump pad). M8 straps
2.0 um wide every 3.0 um, VSS and VDD in turn, carry the current across to
the bump columns. The M7 straps join the banks' M6 supply pins (912 VDD and
950 VSS joins a bank) and the grid of the hub and spine, which reaches the
cells on M1 and M2 rails. The chip connects the block at the bumps alone.

Drop and power
--------------

The static drop limit is 3% per rail at 1.25 times peak power, which is
2.4% at peak power. The top takes 1.8% of it and each bank 0.6%. The
results are listed below. Every figure is an estimate, because the power
of the 36 SRAMs is their stated power (2.0 mW per 256x128 macro and
0.7 mW per 256x32 macro, 51.2 mW in all).

=======================================  ===========  =========================  ===
Figure                                   Limit        Result                     Run
=======================================  ===========  =========================  ===
Both levels, 1.25 x peak, per rail       3%           1.04% VDD, 1.25% VSS       131
Bank, contact points, 1.25 x peak        share        0.75% VDD, 0.75% VSS       131
Bank, bank pins to cells, peak           0.6%         0.42%                      128
Top, bumps to cells and bank pins, peak  1.8%         0.51% VDD, 0.69% VSS       126
=======================================  ===========  =========================  ===

The combined figure adds both levels' drop per rail on the power of the
sustained workload from each level's own sign-off run, with the SRAMs at
their stated power (``make ir-combined``). The bank's share is its drop from
the top's contact points to its cells.

Clocks
======

Frequencies and modes
---------------------

The block has three clock inputs, each with a single pin on the south edge.
``clk_mem`` is asynchronous to ``clk_core``, and ``tck`` is asynchronous to
both. The chip needs no phase relation between them. The periods and the
uncertainty that the block is timed with are listed below. Jitter and
skew that the chip adds at the clock pins must fit in these figures.

==========  ==================  ===================  ==================  ============
Clock       func, mbist         shift                Setup uncertainty   Hold
==========  ==================  ===================  ==================  ============
clk_core    1.0 GHz (1.000 ns)  100 MHz (10 ns)      30 ps               8 ps
clk_mem     800 MHz (1.250 ns)  100 MHz (10 ns)      25 ps               8 ps
tck         50 MHz (20 ns)      50 MHz (20 ns)       30 ps               8 ps
==========  ==================  ===================  ==================  ============

Timing also carries 5% on-chip variation early and late, and 10% on the
SRAM macros.

Latency at the pins
-------------------

Port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. To use the budgets as given, the chip's tree must
reach its interface registers at that mean, and so reach the block's clock
pin earlier by the latency below. The sign-off clock check keeps the registers
on port paths near the mean (run 76). The latencies below were measured at
SS on the routed top of run 73 with its parasitics (``make clock-latency``).

==========  =========================================  ===============
Clock       Point                                      Latency at SS
==========  =========================================  ===============
clk_core    top registers, mean                        744.2 ps
clk_core    bank clock pins, midway early and late     379.7 to 409.4 ps
clk_mem     top registers, mean                        503.7 ps
tck         TAP registers, mean                        454.1 ps
==========  =========================================  ===============

The latencies at TT and FF were not measured.

Resets
======

Each clock has an active-low reset input. ``rst_core_n`` and ``rst_mem_n``
may be driven asynchronously, because each is synchronized in its own
domain by two flip-flops. ``trst_n`` resets the TAP asynchronously, also
with ``tck`` stopped. The minimum low times are listed below.

=========== ===================================== ====================================
Reset       Minimum low time                      Clears
=========== ===================================== ====================================
rst_core_n  16 clk_core cycles and 16 clk_mem     core logic, core FIFO pointers, banks
rst_mem_n   16 clk_mem cycles and 16 clk_core     AXI master, memory FIFO pointers
trst_n      1 tck period, or asynchronous alone   TAP, IR, MBIST run request
=========== ===================================== ====================================

Both ``clk_core`` and ``clk_mem`` must run while either reset is low,
because the two sides complete a handshake across the crossing before the
core logic leaves reset. The resets may be released in any order. The core
logic leaves reset only after the memory side has left its own reset and
drained. The DRAM controller must be reset by the same ``rst_mem_n``, so
that no response to a transaction from before a memory reset arrives after
it. A memory reset alone keeps the stored pages, and a core reset discards
them. The outcome at the ports of each reset during traffic is given in the
Terek-CPK interface document, section Resets during traffic.

DRAM latency
============

The block sustains 48 GB/s of writes and one overwrite every 32 cycles in
each bank with the DRAM response times below. Longer read latencies lower
the rate of pages whose map entries are not cached. The rates assume that no
page is written again while a read of it waits at the map for an earlier
write of it, because such a read holds the page's next version, and with it
the stream, until that write commits (interface, Compressor stream).

=================================================  ======================
DRAM response                                      Latency (clk_mem)
=================================================  ======================
Write response after the burst's last W beat       1,000
Read data after the AR, page reads beside writes   up to 140
Read data after the AR, writes alone               up to 300
=================================================  ======================

Overwrites spread over many pages of a bank release tail slots whose live
counts are not cached, and each release then fills a count line by a
control read. Each bank keeps up to 16 control reads outstanding, which
covers these fills at 300 clk_mem cycles (specification, section Writes in
flight).

Page orders in which every page misses the map cache and evicts a dirty
entry keep the rates too, because the map's victim buffer holds 64 entries
(specification, section Map victim buffer depth). New pages at the
overwrite rate in which every overwrite evicts a dirty entry would need
about 170, and are not carried.

Port timing
===========

Budgets
-------

A budget is the part of the period that the chip may use outside the block.
An input budget is the external delay after the clock edge at the block's
registers, and an output budget is the time that the chip needs before the
next edge. Minimum delays are 0 on every port. The budgets by mode are
listed below (limits of the top's sign-off configuration and the top's
constraints).

====================================  ==========  =====================  ==============
Ports                                 Clock       func, mbist            shift
====================================  ==========  =====================  ==============
``s_axis_cmp_*``                      clk_core    400 ps                 4.0 ns (40%)
``req_*``                             clk_core    500 ps                 4.0 ns (40%)
``m_axis_rd_*``                       clk_core    450 ps                 4.0 ns (40%)
``m_axi_*``                           clk_mem     560 ps                 4.0 ns (40%)
``scan_in[8:0]``, ``scan_out[8:0]``   clk_core    400 ps (40%)           4.0 ns (40%)
``scan_in[9]``, ``scan_out[9]``       clk_mem     500 ps (40%)           4.0 ns (40%)
``scan_en``, ``test_mode``            both        400 ps, 500 ps (40%)   4.0 ns (40%)
``tms``, ``tdi``, ``tdo``             tck         8.0 ns (40%)           8.0 ns (40%)
====================================  ==========  =====================  ==============

In func and mbist modes setup is not checked from the chain inputs into the
banks or from the banks' chain outputs to the ports, while hold is checked.
The reset inputs have a maximum delay of 1 ns to their synchronizers and no
hold check. ``scan_en`` and ``test_mode`` are constant within a mode.

Drivers and loads
-----------------

Every input is timed as driven by ``BUFx4_ASAP7_75t_R``, the clock inputs
included, and every output with a load of 4 fF. Every input reaches a port
buffer before any logic (run 73). The stream and request outputs come from
flip-flops. A chip whose drivers, loads or wires at the pins exceed these
must time the ports with its figures against the block's timing views.

Clock-domain crossings
======================

Every crossing is inside the block and needs no constraint at chip level.
The crossings and their constraints are listed below. Crossings between
``clk_core`` and ``clk_mem`` and between ``tck`` and ``clk_core`` have a
maximum delay of 1 ns without clock latency and no hold check.

=============================  ==============  ===================================
Crossing                       Direction       Scheme
=============================  ==============  ===================================
W FIFO, 16 entries             core to mem     Gray pointers through two-stage
                                               synchronizers, words read only
                                               below the synchronized pointer
AW and AR FIFOs, 8 entries     core to mem     as the W FIFO
B and R FIFOs, 8 entries       mem to core     as the W FIFO
Reset handshake, four flags    both ways       two-stage synchronizers
MBIST run request              tck to core     two-stage synchronizer
MBIST done and fail flags      core to tck     two-stage synchronizers
``rst_core_n``, ``rst_mem_n``  pin to domain   two-stage reset synchronizers,
                                               1 ns from the pin
``trst_n``                     pin to TAP      asynchronous clear, 1 ns from
                                               the pin
=============================  ==============  ===================================

The synchronizers of the FIFO pointers are cleared by each side's link
state machine while it clears its own pointers. In func and mbist modes
``scan_in`` is static, because ``scan_en`` is held at 0. The 1 ns bound
held in every mode in run 76 (+18.2 ps in shift mode at SS) and holds
again in run 94, since the AW FIFO's burst length is read from a register
on ``clk_mem`` and the AW pop no longer waits for ``m_axi_awready``.

Test
====

The test ports are listed below. The test modes, the MBIST procedure and
the TAP instructions are given in the Terek-CPK specification, section
Test. Chain lengths are those of the routed netlists of run 73.

==================  =====================================================
Port                Use
==================  =====================================================
``test_mode``       1 in shift and mbist modes, 0 in functional mode
``scan_en``         scan shift enable, also the clock gates' test enable
``scan_in[9:0]``    chains 2b and 2b + 1 for bank b (9,210 flip-flops
                    each), 8 for the top's clk_core logic (29,269), 9 for
                    the top's clk_mem logic (5,024)
``scan_out[9:0]``   chain outputs, defined only while ``test_mode`` is 1
``tck``, ``tms``    IEEE 1149.1 TAP clock and mode select
``tdi``, ``tdo``    TAP data, ``tdo`` changes on the falling ``tck`` edge
``trst_n``          TAP reset, asynchronous
==================  =====================================================

Scan shifts at 100 MHz on ``clk_core`` and ``clk_mem``, and capture uses
the functional clocks. The chains are not balanced, so a load takes 29,269
shift cycles. ``scan_out`` can be unknown in functional mode, and the chip
must not read it there. MBIST of all 36 macros is started from the TAP in
mbist mode, and a core reset must follow it before functional use.

Power-up
========

The block starts as follows.

#. With the supplies up and ``clk_core`` and ``clk_mem`` running,
   ``rst_core_n`` and ``rst_mem_n`` are held low for their minimum times,
   and ``trst_n`` is held low while ``tck`` may be stopped.
#. After the resets are released, the two sides complete their handshake
   within a few cycles and the core logic leaves reset. Each bank leaves
   reset one cycle after the top's units.
#. The map cache invalidates its 1,024 rows (256 cycles) and writes zero
   to the whole map table, 1,024 four-beat bursts from address 0. The DRAM
   controller must accept writes by then.
#. ``STATUS[0]`` rises, and ``s_axis_cmp_tready`` and ``req_ready`` go
   high. The first beat with the first-beat marker then starts the first
   accepted page. Unmarked beats before it are discarded, and every page
   reads as unmapped.

The initialization takes the time below, measured by the testbench with
its DRAM model. The time depends on the write response time of the DRAM.

===========================================  ===============  ===========
Figure                                       clk_core cycles  Run
===========================================  ===============  ===========
End of reset to ``STATUS[0]``                7,437            43 (bench)
Bound of the testbench                       7,918            43 (bench)
===========================================  ===============  ===========

A core reset repeats the initialization. A memory reset alone does not.

Hand-off views
==============

``make handoff`` writes the views of both levels from their routed layouts
into ``build/handoff/``, one folder a level, and ``make handoff-check``
checks that they agree. The views of run 73 and its bank are listed below,
where ``L`` is ``cpk_bank`` or ``terek_cpk``.

=========================  ===================================================
File                       Content
=========================  ===================================================
``L.gds``                  layout streamed from the routed DEF with the kit's
                           cell layouts; the top's holds the bank four times.
                           The fakeram SRAMs ship no layout, and the kit has
                           no metal-fill rules, so the GDS has no fill.
``L.lef``                  abstract for use as a block. The top's blockages
                           are polygons of the L, so the notch stays free.
``L.v``                    routed netlist
``L_ss.lib``, ...          timing view of one corner in func mode (SS, TT
                           and FF), each written in a session of its own
``L_ss.spef``, ...         routed parasitics under each corner's name; the kit
                           has one set of extraction rules, so the three
                           files hold the same parasitics
``L_func.sdc``, ...        constraints of each mode as the timer holds them
=========================  ===================================================

Every text view names the commit and the run it was built from in its first
comment line (``make handoff HANDOFF_RUN=NAME``), and
``build/handoff/manifest.txt`` lists the SHA-256 of every view. The check
compares each view's ports and directions with the netlist, places every LEF
pin on the outline on the DEF's layer, finds a Liberty arc for every port
that a mode times, holds Liberty input capacitance within 10% of the SPEF,
and reads the marks. On the views of run 73 its 77 checks pass, and
``make handoff-check-bad`` finds each of five faults planted in a copy.

The timing views model func mode only, and ``write_timing_model`` leaves out
the exceptions on the scan ports, so the top's scan arcs keep setup checks
that func mode waives. The hand-off SDC files name internal register pins
as clock references and so resolve only against the netlist. Liberty
figures through the SRAMs rest on their typical-only view and are estimates.

Verification
============

The checks that were run on the release's layouts (run 73) are listed
below.

============================================  ===============================  ======
Check                                         Result                           Run
============================================  ===============================  ======
Bank sign-off, func, shift, mbist at SS, FF   27 checks pass, mutants open     75
Top sign-off                                  25 checks pass; slack,           76
                                              electrical, IR and levels open
Bench and coverage, both levels               pass                             75, 76
Mutants, top (bars 26 of 30, 14 of 20)        26 of 30, 17 of 20               76
Mutants, bank (bars 26 of 30, 14 of 20)       25 of 30, 17 of 20               75
Scan shift, unknown values, MBIST from TAP    pass on the routed netlists      73
Flat timing with the banks' netlists          -540.7 ps setup at SS on the     73
                                              scan inputs, -218.9 ps register
                                              to register; hold passes
Sustained write                               48.34 GB/s (at least 48)         76
Continuous integration (``make ci``)          7 of 7 steps pass, 46 minutes    5d9455e
============================================  ===============================  ======

The top's sign-off passes routing, DRC, LVS, equivalence, crossings,
clocks, constraints, power and the gate-level bench. Setup is judged at SS
and hold at FF. DRC across the abutment with the compressor, chip-level
timing of the ports and a drop analysis with the chip's package have not
been run.

Known limits and open items
===========================

The open items are listed below with their reasons. They are those of the
sign-off command's pending list and the project status.

=============================  ==========================================  =====
Item                           Status and reason                           Run
=============================  ==========================================  =====
Top layout                     the top of the present RTL leaves router    139
                               violations at the junction of banks 0
                               and 1, so it has no finished layout or
                               sign-off
Slew                           133 pins over at SS on the layout of run    126
                               125, 0 there after the ECO stage's limit    142
                               passes
Bank outline                   164.052 x 183.6 um (30,120 um2) against     135
                               the 30,001 um2 goal
Level check                    open while the bank's sign-off is open on   143
                               its outline goal
Sustained write                47.81 GB/s on one of six workload seeds     bench
                               at a read latency of 140 clk_mem cycles,
                               where two pages are written again while
                               a read of each waits at the map, a case
                               that the rates exclude
Flat timing                    -29.6 ps at SS into the outputs req_ready   144
                               and m_axis_rd_tdata on the layout of run
                               134
Bench run time                 58 to 74 s against the 40 s that the        CI
                               sign-off command asks for
SRAM views                     typical-only timing and stated power, so    n/a
                               timing through the SRAMs, power and drop
                               are estimates
=============================  ==========================================  =====

Setup and hold pass at every corner and in every mode as the sign-off
command times the top of run 125 with the banks' timing views (run 126),
+8.6 ps of setup at SS and +2.7 ps of hold at FF, and the bank's own
(run 135) +29.7 ps and +1.5 ps.
