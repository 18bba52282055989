============================
Run 10 and 11: clock trees
============================

The first clock trees were built on the placed databases of runs 8 and 9
and timed with propagated clocks.

======  =========  ======  ======  =======  ============================
Run     Level      WNS ps  TNS ps  Hold ps  Note
======  =========  ======  ======  =======  ============================
10      cpk_bank   +5.4    0       +9.4     repaired after the tree
11      terek_cpk  -84.3   -1,315  +13.4    clk_core skew 441 ps
======  =========  ======  ======  =======  ============================

The top's tree was not balanced against the banks' insertion delay, and
its worst paths after the tree are ``scan_in`` to bank 0 (-84 ps),
``m_axis_rd_tready`` straight into a clock-gate enable in the read merge
(-81 ps), and the flush-cycles register to bank 0 (-44 ps). The RTL
changes for the second and third are in progress, and the balanced top
tree is the next run. No routing has been run yet.
