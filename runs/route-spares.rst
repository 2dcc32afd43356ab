Write data per SRAM row with the spare cells (run route-spares)
================================================================

Run ``route-spares`` took commit da252fb, the write data buffered once per
SRAM row (run ``route-first-overflow``) joined with the spare cells and the
scan port buffers, from floorplan to finish on three threads. The route
stage now fails on any edge over capacity at either global route, and it
passed: neither route wrote a congestion report, and detailed routing ended
with no violation.

.. code-block:: text

   spares: 52 clusters, 884 cells
   place: 472 write data buffers, one per SRAM row of each shared wd_in net
   repaired: clk_core  setup WNS 49.4 ps, TNS 0.0 ps over 0 endpoints at SS, hold WNS 9.5 ps at FF
   [INFO DRT-0199]   Number of violations = 0.
   eco hold: clk_core  setup WNS 69.2 ps at SS, hold WNS 12.7 ps at FF

The hold loss at the first route that run ``route-first-overflow`` saw (-87.4 ps
at the ``return_in`` stage) did not come back on this placement: hold after
the route stage's repair was +9.5 ps. Its cause is not known. The sign-off
command, the views and the own checks were not run on this layout.
