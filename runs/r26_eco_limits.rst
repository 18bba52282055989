==================================================
Runs 140 to 142: slew limits on the constant trees
==================================================

1. Cause
========

The top's sign-off run 126 left electrical open with 133 pins over the
0.32 ns slew limit at SS, 21 at TT and 1 at FF, in all three modes alike.
The pins lie on 17 nets. Ten of them, with 122 of the pins, belong to the
repeater trees of ``scan_en`` and ``test_mode``: an INVx1, INVx2 or BUFx2
driving 6 to 18 loads (scan enables, clock-gate test enables or the tree's
next repeaters) over 40 to 166 um of routed wire (20 to 45 fF), in the hub
beside the R and W FIFOs, at the AXI master's write data on the west edge
and along the spine. The worst is the leaf net of the R FIFO's and W
FIFO's scan enables:

.. code-block:: text

   load_slew78519/A                                    0.3200  0.6307  -0.3107 (VIOLATED)
   u_mem_arbiter.u_r_fifo.g_entry[2].word[258]$_DFF_P_/SE  0.3200  0.6238  -0.3038 (VIOLATED)
   net1726  rebuffer1726/Y  INVx1  10 loads  166.0 um  40.5 fF

Both test ports are held by case analysis in every mode (``test_mode`` at
0 or 1, ``scan_en`` at 0 or 1), and the layout tool neither reports nor
repairs the slew of a net that case analysis holds constant. Its count
after the ECO's rounds (155 pins at or over a limit, 15 past it) therefore
never held these pins, while sign-off reads the slew of every net. With
the test ports' case analysis lifted, the layout tool read 133 pins over
on sign-off's own parasitics, the same count as sign-off, and 11 with it
set. On its own extraction it read 215 pins over with the case analysis
lifted, the 133 among them and the rest within 7% of the limit, so its
extraction is not optimistic against sign-off's.

The other 7 nets (11 pins) run north along the east edge of the spine
across the junction of banks 3 and 2: three of bank 3's ``mem_w_data``
outputs with 150 to 178 um of wire, and four repeaters driving 100 to
190 um with up to 80 um of it on M3. The repair rounds ended on them with
``RCX-0970`` (they mend nothing more), not on their round bound.

2. Change
=========

After the repair rounds the ECO stage reads slew and load with the test
ports' case analysis lifted (058db97). Every net within 3% of a limit
gets the smallest stronger repeater of its kind and flavour that brings
it within that margin. Where no size does, or where the driver cannot
grow (a bank output or a port buffer), a BUFx6f goes half way to the
loads over the limit, or right after the driver for all its loads. The
changed nets lose their wires, are placed, routed and extracted again,
and the pass repeats until no net is left within the margin. A mode that
then fails gets its repair rounds again, followed by one more pass. The
stage writes what is left over a limit, read the same way, to
``reports/6_final.limits.rpt``.

3. Runs
=======

Run 140 ran the ECO stage again from the route fix stage of run 125, at
058db97, with 4 threads in place of the Makefile's 6 (66 minutes). Its
repair rounds gave run 125's figures round by round, in mbist mode and
then in 47 rounds of func mode, to 155 pins at or over a limit. The first
limit pass then mended 32 nets with 25 stronger drivers and 7 buffers, 6
of these behind bank 3's ``mem_w_data`` outputs. It read the rounds' own
quick parasitics, and the second pass found 2 nets within the margin,
whose route left one short on M6 at (311.3, 137.5) um among bank 3's
write-data wires. A further detailed route of 28 rounds did not clear it,
and the final extraction stopped on it (``RCX-0577``), so run 140 gave no
layout.

Run 141 is the same script on the routed layout of run 125 with its fill
taken out, as the input of the stage. Its timing met, so no repair round
ran, and the first pass, on a full extraction, mended 32 nets as well
and left no net within the margin. The flow's checks passed, and the
stage read +1.1 ps of setup at SS and +10.1 ps of hold at FF. Run 142 is
``signoff run --only slack,electrical -j 2`` on that layout (29 minutes).
Since run 140, every limit pass starts from a full extraction, and a pass
whose route leaves a violation stops before it extracts (4ca143f).
Layout run 139 runs the stage with that script from its route fix stage (record 27).

The sign-off figures before and after are given in the table below.

================================  ==================  ==================
Figure                            Run 126             Run 142
================================  ==================  ==================
Slew, pins over at SS             133                 0
Slew, pins over at TT             21                  0
Slew, pins over at FF             1                   0
Worst slew at SS                  0.631 ns            0.301 ns
Capacitance, pins over            0                   0
Setup at SS, every mode           +8.6 ps             +8.5 ps
Hold at FF, every mode            +2.7 ps             +2.7 ps
================================  ==================  ==================

The worst slew after the change is at the read merge's root clock gate
(``u_rd_merge_root.u_gate.u_icg/SE``), and at TT and FF it is 0.251 and
0.245 ns. The slew and capacitance items passed in all three modes, 19
of 19 with the port buffer item. The layout has 7 more cells than that of
run 125 (173,925).

4. Not run
==========

Only the slack and electrical checks were run on the layout of run 141,
and its GDS was not streamed, so routing, DRC, LVS, IR drop and power
stand on the layout of run 125. Run 141's input had no soft blockages at
the junctions and no notch walls, which the stage removes before it
writes the final database, so its routes were not judged by the routing
check. The stages ran with 4 threads, while the Makefile pins 6, and were
started by hand with the Makefile's environment, so ``make route-top``
was not run. Run 140's rounds repeated run 125's exactly at 4 threads.

5. Flat timing
==============

The flat timing misses of run 127 were traced as below, and both were
then mended in the RTL at their cause (70b571d, section 6).

In mbist mode, ``u_bist_run_sync.stage2`` reaches bank 0's ``bist_run``
pin about 600 ps after its clock edge, through 9 repeaters from the hub, and
the march's start logic (``start = run && run_low && test_mode &&
!busy``) then feeds the march address (-36.3 ps). The bank's timing views
are written from ``cpk_bank_func.sdc``, where ``scan_mode`` is held at 0
and ``start`` is constant, so the view's setup arc on ``bist_run`` is that
of ``run_low`` alone. On the routed bank the worst path from ``bist_run``
has 272.7 ps of slack in func mode (into ``run_low``) and 108.7 ps in
mbist mode (into ``address[6]``), so the top's flow and sign-off read this
pin 164 ps easier in mbist mode than it is.

In func mode, ``m_axi_bvalid`` passes an AND2 into the 9-bit
``write_outstanding + aw_load - b_fire``, whose carry ripples through 8
FAx1 cells (about 330 ps), and then five hold buffers (156 ps) before the
count's bit 7 (-3.9 ps). The 0.8 ps miss on ``req_data[4]`` into the
configuration decoder runs through seven hold buffers.

6. Repairs
==========

The bank registers ``bist_run`` at its pin, in a register without reset
that follows the pin through reset, so a request held high across a reset
still starts no run. The bank's BIST then ends 5,125 cycles after the
first edge that sees the pin high, and the bank's MBIST bench counts the
pin register. The port's write count subtracts a B one cycle after it is
taken, from a register of ``b_fire``, so ``m_axi_bvalid`` no longer feeds
the count's adder. The count is then one too high for a cycle, which only
holds an AW back, and the drain waits for that register too.

Bank views written with ``scan_mode`` free, as the bank's flow
constraints leave it, would let the top's flow and sign-off see the mbist
arcs. That was not done, so the views still hide mbist-mode arcs other
than ``bist_run``, which flat timing alone judges.
