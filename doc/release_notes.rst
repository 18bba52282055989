==============================
Terek-CPK release notes, 1.0
==============================

.. sectnum::
   :suffix: .

Release
=======

Release 1.0 of ``terek_cpk`` is the implementation of the compressed-page
packer at full size: the RTL, its testbenches and models, the constraints of
each level by mode, the layout flow of the bank partition ``cpk_bank`` and
the top, the sign-off configurations and the documents. Its figures come
from ``make signoff`` run from an empty build folder on the code of commit
5d9455e. The commits after it up to the release commit change documents,
run records and the pending list only. The runs are recorded in
``runs/r19_release.rst``.

The release is not signed off. The bank's sign-off ends open on one mutant
bar, and the top's on setup, slew, IR drop and its level check
(`Open items`_). The hand-off views are built from the release's routed
layouts and pass their cross-check.

Contents
========

The files of the release are listed below by folder. Build products,
netlists, layouts and views are not part of the repository. They are
rebuilt by the commands of `Rebuilding`_.

====================  ==========================================================
Folder                Content
====================  ==========================================================
``rtl/``              RTL of both levels, one module per file
``tb/``, ``model/``   top-level bench, the bank's own bench, unit benches, DFT
                      benches, reference and protocol models
``constraints/``      SDC of each level in func, shift and mbist modes, and the
                      bank's flow constraints
``flow/``             floorplan, power grid, placement, clock tree, routing and
                      ECO scripts of both levels
``scripts/``          own checks, hand-off views, pictures and generators
``signoff/``          sign-off configurations, locked limits, pending list
``doc/``              specification, interface, integration notes, design
                      review, these notes
``runs/``             run table and run records
``tools/``            synthesis script, layout hooks and the tools' notes
====================  ==========================================================

The hand-off views that ``make handoff`` writes for each level are GDS,
LEF, the Verilog netlist, Liberty and SPEF at SS, TT and FF, and the SDC of
each mode. They are described in the integration notes, section Hand-off
views.

Figures
=======

The release's main figures are listed below with the run that measured
them. Figures through the SRAM macros rest on their typical-only timing
view, and power and drop on their stated power, so they are estimates.

==============================  ======================  ==============================  ======
Figure                          Target                  Release 1.0                     Run
==============================  ======================  ==============================  ======
Bank setup and hold at SS, FF   met                     +41.2 ps, +2.0 ps               75
Top setup at SS, func           met                     -206.0 ps (126 endpoints)       76
Top setup at SS, mbist          met                     -393.7 ps (398 endpoints)       76
Top setup at SS, shift          met                     +18.2 ps                        76
Top hold at FF                  met                     +1.3 ps                         76
Sustained write                 at least 48 GB/s        48.34 GB/s                      76
Top cells (logic)               78,000 planned          70,861                          76
Bank cells (synthesized)        52,000 planned          54,364                          75
Outline                         432 x 576 um, bank      as planned (goals pass)         75, 76
                                149.148 x 183.6 um
Power at TT, workload           n/a                     267.5 mW                        76
Top IR drop at peak             at most 1.8%            1.897%                          76
Combined drop, 1.25 x peak      at most 3%              1.84% VDD, 2.12% VSS            73
Slew pins over, top, SS         0                       1,064                           76
Mutants, bank / top             26 of 30, 14 of 20      25 / 17, 26 / 17                75, 76
Bench time, top                 at most 40 s            67 s                            76
==============================  ======================  ==============================  ======

Open items
==========

Each open item is listed below with its best figure and what limits it.
Each stands in ``signoff/pending``.

=====================  ==================================================================
Item                   Best figure and limit
=====================  ==================================================================
Top setup, func        -206.0 ps. The R broadcast's last repeater drives the routed wire
                       to bank 0's pin, which arrives with a 748 ps slew. Routes run two
                       to three times the placement's estimate round the banks' pin
                       fields, and repair on the routed top cannot add repeaters there
                       without breaking the route.
Top setup, mbist       -393.7 ps. The BIST input muxes of the map SRAMs are placed in
                       the spine, about 250 um from the SRAMs, so the march's select and
                       the mux outputs both cross the hub. Regions for the muxes moved
                       the whole placement and left 9,702 edges over at global route
                       (run 74).
Top slew and load      1,064 pins over at SS on nets of 80 to 350 um of routed wire
                       behind one driver, and one pin 0.8 fF over its capacitance limit.
                       Strengthening the drivers on the routed database broke the route
                       (run 61).
Top IR drop            1.897% against 1.8%, with each bank at its own bench's power
                       (52.24 mW). The drop passed with the banks at the top bench's
                       44.75 mW (run 42).
Bank mutants           25 of 30 against 26. The five survivors need a faulty SRAM or
                       change no output under any legal input, so no bench under the
                       sign-off command's rules reaches them. The top's level check
                       waits on this item.
Flat timing            -540.7 ps on the scan inputs into the banks, whose exception ends
                       on hierarchical pins. Written through those pins it holds flat and
                       the layout is rebuilt unchanged (run 77), after the release.
Bench time             67 s against 40 s, mostly five map initialisations and the
                       workload's warm-up.
=====================  ==================================================================

Rebuilding
==========

The release is rebuilt from a clean checkout with the installed tools and
the ``signoff`` command:

.. code-block:: text

   make signoff          # layout of both levels, sign-off of the bank and the
                         # top, own checks, hand-off views, verdict
   make handoff HANDOFF_RUN=NAME
   make ci               # the continuous-integration checks

Layout and synthesis run at six threads and repeat exactly at that count.
On a 15-core machine the layout of both levels took 52 minutes, the bank's
sign-off 98 minutes at ``SIGNOFF_JOBS=4`` and the top's 143 minutes at
``SIGNOFF_JOBS=8``. The continuous-integration checks took 46 minutes.
