==========================================
Run 16: top clock tree against the banks
==========================================

The first top tree (run 11) balanced the top's registers against each
bank's latest register, about 65 ps after a typical one, which made the
tree 795 ps deep and needed about 16,000 hold buffers. The banks now come
off the tree, each gets its own buffer chain up the spine with the nearer
three delayed to match bank 0, and a shared delay ahead of the root puts
the top's registers 340 ps after the bank pins. The 340 ps is the routed
bank's median register latency.

======  ======  ========  =======  ============  ============================
Run     WNS ps  TNS ps    Hold ps  Hold buffers  Worst endpoints
======  ======  ========  =======  ============  ============================
11      -84.3   -1,315    +13.4    about 16,000  scan ports, read-merge gate
16      -97.3   -242.7    +6.7     10,099        six bank scan-port paths
======  ======  ========  =======  ============  ============================

Registers sit at a median of 765.7 ps, bank pins at 403.6 to 416.9 ps, and
the banks' median registers 0 to 30 ps before the top's. Only the scan
ports of banks 0 and 1 fail. They carry the 40% scan budget over about
550 um in functional mode, which no clock offset cures. A pipeline flop
at the hub for each bank chain, or a chain order that keeps the long wire
inside one clock period, is the fix still to be made. The top is timed at
SS only; its fast-corner hold was not checked.
