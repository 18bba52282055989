===================================================
Runs 80 to 85: top power grid and route detours
===================================================

Top power grid (run 80)
=======================

The top's sign-off of release 1.0 (run 76) read 1.897% static drop on VDD
against the top's share of 1.8%, and 0.79% on VSS. Both worst points are
the banks. Every bank's middle lies under a VSS bump column (x 72 and
360 um), as the bump plan places them, so a bank's VSS current reaches M9
almost straight above it, while its VDD current crosses about 48 um of M8
from the VDD columns on either side. M8 gave both nets four straps in each
24 um period. VDD now takes five of the eight (12fa652). The period stays
24 um, so each bank row sees the same straps.

The top was built again from its power grid in a second build folder,
with the bank, the netlist and every other script unchanged (run 80). The
placement and everything after it changed with the grid, so its timing is
a new draw of the same flow:

==========================  ===============  ===============
Figure                      run 73           run 80
==========================  ===============  ===============
global route setup, SS      -253.0 ps        -202.9 ps
global route overflow       42, 173 after    38, 101 after
                            repair           repair
router violations, first    117,656          89,484
round, then last            0                0
flow setup, func SS         -218.8 ps        -212.1 ps
flow setup, mbist SS        -430.3 ps        -212.1 ps
flow hold, FF               +9.5 ps          +2.8 ps
pins over a limit, flow     1,103            929
cells, routed               152,648          152,769
==========================  ===============  ===============

The top's whole sign-off on run 80 (run 85, ``-j 8 --record``, 140
minutes, with the bank's run 75 beside it) reads the drop within the top's
share on both rails. Its only failed item is the pending row of the old
drop, which the command asks to remove:

.. code-block:: text

   PASS  lock, size, structure, design, placement, equiv, grid, bench,
         coverage, rtl, crossings, power, macros, gatesim, parasitics,
         corners, lvs, mutants, drc, exceptions, constrained, clocks, sdc,
         routing, goals
   FAIL  ir          fail pending/*: nothing fails under the pending row
                     terek_cpk:ir: remove the row
   OPEN  slack       setup/func/SS: -0.20782 ns, u_breq_stage.payload_out[0]
                     to u_bank3/breq_entry[0]; 262 of 74116 endpoints miss
                     setup/shift/SS: -0.090654 ns,
                     u_mem_arbiter.u_aw_fifo.g_entry[7].word[34] to
                     u_mem_arbiter.u_aw_fifo.rd_count[2]; 4 endpoints miss
                     setup/mbist/SS: -0.20782 ns, the same path as func;
                     471 of 74247 endpoints miss
   OPEN  electrical  slew/func/SS: 1145 pins over; worst rebuffer5814/A
                     0.9739 ns (at most 0.32)
                     capacitance/func/SS: 3 pins over; worst _078965_/Y
                     56.42 fF (at most 46.08)
   OPEN  levels      the bank's run 75 says OPEN
   SIGNOFF FAIL terek_cpk (not signed off): 25 passed; failed: ir; open:
   slack, electrical, levels

The figures that changed against run 76:

==========================  ===============  ===============
Figure                      run 76           run 85
==========================  ===============  ===============
drop, VDD, peak             1.897%           1.68%
drop, VSS, peak             0.79%            1.09%
setup, func SS              -206.0 ps        -207.8 ps
                            (126 endpoints)  (262 endpoints)
setup, mbist SS             -393.7 ps        -207.8 ps
                            (398 endpoints)  (471 endpoints)
setup, mbist TT             -1.8 ps          +40.7 ps
setup, shift SS             +18.2 ps         -90.7 ps
hold, FF                    +1.3 ps          +0.5 ps
slew, pins over at SS       1,064            1,145
capacitance, pins over      1                3
power at TT                 267.5 mW         266.3 mW
==========================  ===============  ===============

The worst func path is now the bank request stage into bank 3. Its output
passes three repeaters that drive 19, 70 and 41 fF of routed wire and
reaches ``breq_entry[0]`` with a 326 ps slew. The march's select into the
map SRAMs' write data, 186 ps better than in run 76, is no longer the worst
mbist path. Shift mode now fails on the AW FIFO's read count, whose head
tag is read from the FIFO's words across the crossing. In func mode the
same register also misses its DRAM port budget from ``m_axi_awready``
(-174.8 ps). The layout is a new
draw of the same flow, so these moves are not the grid's doing.

The project's own checks on run 80 pass as in run 73, except flat timing:
scan shift through every chain, the chain trace, the unknown-value checks,
MBIST of all 36 macros from the TAP with IDCODE and BYPASS, SLVT (9.6% at
the top, 6.7% over the chip), the floorplan checks, the notch pin order,
and the 77 checks of the hand-off views. The combined drop at 1.25 times
peak power reads 1.59% on VDD and 2.18% on VSS (1.84% and 2.12% in run
73). Flat timing fails setup at SS by 212.4 ps in func and mbist modes and
by 114.7 ps in shift mode, on the paths above, and hold by 5.4 ps at SS and
0.8 ps at FF on ``scan_in[8]`` into the read merge's scan input, an input
that the ECO stage does not repair with the 30 ps margin it gives the
stream, request and DRAM inputs.

Route detours (runs 73 and 80)
==============================

Sign-off's 1,064 slew violators of run 76 sit on nets whose routed wire
is far longer than their pins' spread. Their median net has 76 um of
half-perimeter and 178 um of routed wire, 782 of them carry more than
150 um, and only 123 span more than 100 um. ``make route-detours`` lists
the nets whose wire exceeds twice their half-perimeter plus 50 um:

==========================  ===============  ===============
Figure                      run 73           run 80
==========================  ===============  ===============
detoured nets, global       675              792
route
detoured nets, routed       517              597
wire beyond their spread,   84,661 um        95,186 um
routed
==========================  ===============  ===============

303 of run 76's slew violators lie on such nets. Two-pin nets with 50 to
90 um of spread are routed over 430 to 485 um. The last net of the func
path that fails sign-off shows how. ``rebuffer73911`` stands in the spine
at (151.9, 307.1) um and drives bank 0's ``mem_r_data[136]`` pin at
(148.9, 394.4) um, 90 um away. Its route runs down M7 in the spine to
y = 190 um, west on M6 through the channel under bank 1, up M7 over bank 1
to y = 377 um, and east through the channel between banks 1 and 0 to the
pin: 438 um, with an 83 fF load and a 748 ps slew at the pin.

The detoured nets gather in three places, the same in both runs:

- the junction of banks 2 and 3 at the spine's east edge (x 260 to
  300 um, y 160 to 220 um);
- the junction of banks 0 and 1 at its west edge (x 140 to 160 um,
  y 340 to 400 um);
- the map SRAMs' pin channel in the hub (x 40 to 80 um, y 140 to
  190 um).

At each junction one bank's ``wr_data`` pins (the top 38 um of its port
edge) meet the next bank's ``mem_r_data`` pins (the bottom 37 um), 1,024
pins at 14 a micron on M4 and M6 within 40 um of the gap. The global
router's overflow is reported at the gcells next to those pin fields and
in the 8.4 um channels between the banks, and the nets that find no
vertical track in the spine beside the pin fields turn into the channels
and run over the neighbouring bank on M7.

Second global routes and length limits (runs 81 to 84)
======================================================

The four trials start from run 73's clock-tree database and change only
the global route. Runs 81 and 82 route a second time with the slacks that
the first global route gives, run 82 with a greatest length on each net
that the first route detoured (701 nets): 1.3 times its half-perimeter plus
30 um, which the router routes first and gives way last. Run 83 sets the
same limits but routes again with the placement's slacks, and run 84 sets
limits in three rounds on every net longer than 1.5 times its
half-perimeter plus 40 um (about 2,000 a round). Each then takes the
flow's repair on the global routes:

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         run 73      run 81      run 82      run 83      run 84
=============================  ==========  ==========  ==========  ==========  ==========
overflow before repair         42          67          70          893         63
detoured nets before repair    701         447         442         644         605
wire beyond their spread (um)  133,315     79,356      78,341      127,547     129,115
pins over a limit              3,575       2,445       2,348       3,567       3,137
setup before repair, SS (ps)   -1,317.8    -747.1      -924.6      -975.3      -757.3
setup after repair, SS (ps)    -253.0      -454.6      -566.2      -320.0      -467.9
TNS after repair (ps)          -13,343     -17,037     -7,593      -19,397     -18,357
overflow after repair          173         50          125         839         561
pins over a limit after        1,427       1,606       1,281       1,462       1,369
repair
=============================  ==========  ==========  ==========  ==========  ==========

A second route timed on the global routes cuts the detours by a third
before repair, and run 82 halves the total negative slack after it, but
every trial ends with a worse worst path than run 73 once the repair has
sized the repeaters. The repair then works on other nets, and the wire
beyond the nets' spread returns to between 83,000 and 123,000 um. None of
the trials was kept. The junctions lack vertical tracks beside the pin
fields, which no routing order supplies.
