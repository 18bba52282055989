=====================================
Run 3 and 8: bank placement timing
=====================================

The bank was placed at 53% start utilization with its port edge on the
spine side and the SRAM columns back to back at the far edge. Timing is at
SS with ideal clocks.

======  =========  ======  ======  =======  ======
Run     RTL        WNS ps  TNS ps  Hold ps  Cells
======  =========  ======  ======  =======  ======
3       21:50      +33.4   0       -3.3     53,214
8       614d560    +19.9   0       -6.7     52,785
======  =========  ======  ======  =======  ======

The worst placed paths of run 8 start at input ports, which the
constraints give half the period as input delay:

.. code-block:: text

   cfg_flush_cycles[15] -> u_writer.flush_due         +19.9 ps
   wr_valid             -> u_inflight.flight_count    +23.8 ps
   wr_valid             -> u_writer.received_count    +29.0 ps
   u_memreq.control_head -> u_livecount.fill_value    +31.2 ps

The bank meets the period at placement, which is what the trial netlist
needed. Registering ``cfg_flush_cycles`` and the ``wr_`` bus at the bank
input was asked for to leave margin for the clock tree and routing.
