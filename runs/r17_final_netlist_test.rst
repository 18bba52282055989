================================================
Test features on the routed netlists of run 41
================================================

Scope
=====

The project's test checks were run on the routed netlists of both levels
in the layouts of run 41 (``build/flow/cpk_bank/final/cpk_bank.v`` and
``build/flow/terek_cpk/final/terek_cpk.v``, top routed on commit 19e8dab),
with the benches and scripts of commit 0bcacfa and the changes below, seed 1
and three simulator threads:

.. code-block:: text

   make dft     DFT_BANK_DEPS= DFT_TOP_DEPS= DFT_THREADS=3
   make dft-bad DFT_BANK_DEPS= DFT_TOP_DEPS= DFT_THREADS=3

The layouts are a read-only copy, and their stamps no longer match the
current sources, so both dependency lists were emptied to keep make from
rebuilding the flow into them (``make -n`` showed synthesis of both levels
otherwise). The netlist variables kept their defaults (stage ``final``).

Changes
=======

The top's MBIST bench read IDCODE but never selected BYPASS. It now reads
IDCODE twice (by the first data scan after Test-Logic-Reset, and after
loading IR 0x1) and shifts a 32-bit word through IR 0xF and through the
unused code 0x5, which must return the word one bit late behind a captured
0. With ``+tap_only`` the bench stops after these steps. Its broken input
(``dft-tap-bad``) is the top's RTL with the BYPASS register two bits long
and MBIST_CTRL left at one bit.

A chain trace (``dft-chains``) was added, to answer from the netlists
whether any chain crosses between ``clk_core`` and ``clk_mem``. It follows
every chain from ``scan_in`` to ``scan_out`` through buffers, inverters and
bank instances, traces every flip-flop's clock back to a port, and compares
each chain with the layout's chain report. Its broken inputs are the bank
with two links of chain 0 swapped and the top with the first flip-flop of
chain 9 moved onto a ``clk_core`` leaf net.

``make dft-table`` writes the specification's chain table from the two
chain reports, and the test section of the specification was rewritten for
test engineering.

Results
=======

Every check of ``make dft`` passed, and every broken input of ``make
dft-bad`` failed on the fault that it carries. The times are those that the
targets print (wall clock, one simulation at a time).

=====================  =======================================  ========  ============
Check                  Result                                   Time      Broken input
=====================  =======================================  ========  ============
chains, bank           2 chains of 9,210, clk_core              2 s       fails
chains, top            10 chains, one clock each, 66 tck flops  6 s       fails
scan shift, bank       2 chains, 0 mismatches                   9 s       fails
scan shift, top        10 chains, 0 mismatches                  1,139 s   none
unknown values, bank   15 outputs known                         0 s       none
unknown values, top    17 outputs known                         13 s      fails (RTL)
MBIST, bank            5,124 cycles, 8 macros                   3 s       fails
MBIST and TAP, top     IDCODE, BYPASS, 36 macros, 11111/00000   18 s      fails (3)
=====================  =======================================  ========  ============

The chain trace was run again after a last tidy of its script (a variable
left unused), with the same lines on all four inputs.

``make dft`` took 19 min 49 s and ``make dft-bad`` 59 s, with a peak of
about 1.5 GB. The top's shift took 914 s in an earlier run of the same
target while the machine was less loaded.

No chain crosses between the clocks. The trace found every flip-flop of
chains 0 to 8 on ``clk_core`` (inside the banks on the bank's
``clk_core`` pin, which traces to ``clk_core``), every flip-flop of chain 9
on ``clk_mem``, and the 66 flip-flops without scan on ``tck``:

.. code-block:: text

   chain  6  clock clk_core   flops      0  banks u_bank3 chain 0   inverters 2
   chain  8  clock clk_core   flops  29269  banks -                 inverters 414
   chain  9  clock clk_mem    flops   5024  banks -                 inverters 176
   flops without scan on tck: 66
   scan flops 34293, on traced chains 34293, chains 10, chains with more than one clock 0
   CHAINS PASS

The top's shift ran all ten chains together on one 100 MHz clock into
both ``clk_core`` and ``clk_mem``. Chain 8 has an odd length and inverts:

.. code-block:: text

   chain 7  length   9210  inverting 0  compared  78790  mismatches      0  first -1
   chain 8  length  29269  inverting 1  compared  58731  mismatches      0  first -1
   chain 9  length   5024  inverting 0  compared  82976  mismatches      0  first -1
   shift cycles 87999, simulated time 880000 ns
   SCAN PASS

The unknown-value check of the top passed after the minimum resets, the map
initialisation and a short burst of traffic:

.. code-block:: text

   cycles checked: clk_core 6824, clk_mem 5459, tck 341
   transfers: read stream beats 7, DRAM write bursts 1029, DRAM read bursts 5
   17 outputs checked, 0 with unknown values
   XCHECK PASS

The bank's controller took exactly the specified run, and the top's TAP
steps and MBIST ran as below. The top bench polls, so it sees ``done`` within
its polling interval, not at the run's end:

.. code-block:: text

   run cycles 5124 (specification 5124), bist_done 1 bist_fail 0
   idcode after reset 0c9a0001
   idcode 0c9a0001
   bypass ir f: in b38e4d1b out 671c9a36, expected 671c9a36
   bypass ir 5: in b38e4d1b out 671c9a36, expected 671c9a36
   status before the run: done 00000 fail 00000
   status after a request with test_mode 0: done 00000 fail 00000
   status done 11111 fail 00000
   run seen done within 6300 clk_core cycles of the request, 7 polls (run 5124 cycles)
   macros 36, each expected 2560 reads and 2560 writes, 0 differ
   MBIST PASS

The broken inputs failed as below. The stuck bits named exactly the map
controller (fail 00001) and bank 2 (fail 01000), and the two-bit BYPASS
failed on both codes with IDCODE still correct:

.. code-block:: text

   FAIL chain 0: 6310 flops traced, report lists 9210
   FAIL chain 9: clocks clk_core, clk_mem
   chain 0  length   9210  inverting 0  compared  18613  mismatches   7563  first 9209
   m_axis_rd_tvalid unknown in 14820 of 14820 samples, first in cycle 1
   status done 11111 fail 00001
   status done 11111 fail 01000
   bypass ir f: in b38e4d1b out ce39346c, expected 671c9a36
   ERROR IR f is not a one-bit register that captures 0

=====================================  ===============  ===============
Item                                   Before           After
=====================================  ===============  ===============
IDCODE on the final top                read after IR    also after reset
BYPASS on the final top                not exercised    0xF and 0x5
Chain clocks from the netlist          not checked      traced, none mixed
Broken inputs in ``dft-bad``           5                8
=====================================  ===============  ===============

Not run
=======

- Capture, test pattern generation and fault coverage. No pattern set
  exists, and no bench pulses a capture edge.
- Timed simulation. All runs use zero-delay cell models, so the port timing
  of shift and the TAP is taken from the constraints and not simulated.
  The changes of ``scan_en`` and ``test_mode`` are timed in no mode.
- The shift-mode slack of the scan paths alone. Run 42 reports only the
  worst shift path (-408 ps at SS, a W FIFO word into ``m_axi_wdata``).
- The BYPASS fault at gate level. Its broken input is RTL, since a two-bit
  register cannot be made by editing the netlist's connections alone.
- Other seeds, the TAP's Pause states, and ``tck`` at other periods than
  20 ns.
- MBIST at the functional period is simulated without delays, while the
  mbist mode misses setup at SS by 1.43 ns in run 42.
