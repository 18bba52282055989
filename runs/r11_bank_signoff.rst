==========================================
Runs 24 to 28: first sign-offs of the bank
==========================================

The routed bank of run 19 went through the whole sign-off command for the
first time (run 24). It failed on four items, none of them in function:

.. code-block:: text

   FAIL  structure    fail constant_output: 14 constant outputs not listed under [[allow]]
                      fail unread_input: 2 unread inputs not listed: mem_r_last, mem_r_null
   FAIL  equiv        fail outputs: 2 of 1414 outputs differ: scan_out[0], scan_out[1]
   FAIL  lvs          fail gds/cells: 257192 cells differ between the GDS and the database
   FAIL  slack        fail setup/mbist/SS: -0.18221 ns, u_mbist.u_march.busy to
                      u_staging.g_sram[1].u_sram.u_macro/wd_in[124]; 279 of 37990 endpoints miss

The constant outputs are the read address's byte offset (bits 5:0), the
region bits that no bank address sets (33 and 31:28) and the read packet's
zero sideband bits (15:13); the unread inputs are the shared read bus's
flags, which the bank does not use. They are listed with their reasons in
``signoff/cpk_bank.toml``, as are the scan ports added in layout. The GDS
was older than the routed DEF. The mbist-mode miss is the march's busy flag
fanning out to the SRAMs' write-data mux selects: the flow repaired in func
mode alone and never saw it. A flow mode (``cpk_bank_flow.sdc``) now leaves
``scan_mode`` and ``scan_en`` free at the functional period, so synthesis
and every repair see the BIST paths and the shift hold too.

The bank was then rebuilt from the RTL of e6b0b46, which writes tail images
only up to their last written byte (run 25), and signed off again (run 26).
Every check passed but two:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 430 ports meet logic with no buffer or pad between:
                      bist_run, breq_entry[14], breq_entry[15], breq_entry[17], ...
   FAIL  mutants      fail all: 17 of 30 caught (1 others proved equivalent, 1 set aside)
                      fail control: 13 of 20 caught (1 others proved equivalent)

Both levels now buffer every port before repair (run 27). The mutant
survivors are listed in ``mutants/mutants.csv`` of the run; they include the
pending-free abort path, the in-flight generation and accept enables, the
live-count write-back take, the memory request record kinds, and the march's
fail flag, and have no better test yet.

======  ============================  ======  ======  =======  =====  ======  ========
Run     Bank                          WNS ps  Hold    Cells    DRC    Mode    Sign-off
======  ============================  ======  ======  =======  =====  ======  ========
19, 24  b8a30c2, func repair          +41.3   +0.8    67,359   0      func    4 fail
25, 26  e6b0b46, flow mode            +27.0   +1.1    65,843   0      flow    2 fail
27, 28  e6b0b46, port buffers         +34.4   +1.2    68,591   0      flow    open
======  ============================  ======  ======  =======  =====  ======  ========

WNS and hold are the flow's own at SS after routing, in the mode it
repairs in; the sign-off command's timing of run 26 passed setup and hold
in func, shift and mbist modes at SS and FF. Figures through the SRAMs rest
on their typical-only view and are estimates, as are power and IR drop.

Run 26 took 105 minutes at four jobs. The timing audit of each mode
(exceptions, constraints, clocks) took about 50 minutes, and the mutant
check ended after 86 minutes. The bench runs took 94 s in all on the loaded
machine (about 46 s on a quiet one), against the 40 s the command asks for.

Run 28 signed off the bank of run 27 with the grid fed where the top's M7
straps meet the bank's M6 pins (912 VDD and 950 VSS points, written by
``make power-sources``). Every check passed but mutants, which is on the
pending list, so the verdict is open:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 912 points of power.sources; VSS at the 950 points
   OPEN  mutants      0 of 2 items passed
   figures: bench_write_gbps=48.34 synth_cells=54364 power_mw=44.881 setup_slack_ns=0.041238
            hold_slack_ns=0.002009
   SIGNOFF OPEN cpk_bank (not signed off): 26 passed; open: mutants

Its figures are the first rows of ``runs/signoff.csv``, written by the
sign-off command's ``--record`` option. The bank's draw is its own, over
the bank's modules, and still catches 17 of 30 and 13 of 20: the new bench
checks answered the top's draw (run 29), and this draw's survivors have no
better test yet.
