Scan port buffers held beside their pins (run scan-port-buffers)
================================================================

In release 1.1 setup repair moved the ``scan_in[13]`` port buffer 99 um from
its pin to the first flop of the chain that the restitch had made, and the
chip session then read that port's input setup 10.0 ps off flat timing. The
flow now fixes every scan port buffer beside its pin after placement, joins
the restitched chains to the buffers, puts a buffer every 30 um on the wire
from a port buffer to its chain's end, and only then keeps the port buffers
from repair. ``make scan-ports`` fails where a port buffer is missing, shares
its port's net or lies over 10 um from its pin.

The first try kept the buffers from repair already at placement, and the tree
stage stopped when the restitch reconnected a ``scan_out`` buffer's input::

  [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance scan_out_buffer_0

Run ``scan-port-buffers`` took commit 0c7d09c from floorplan to the views on
four threads, in a scratch copy whose route stage let two edges one track
over through after the repairs, as release 1.1's first route did (the
committed rule stopped there with those two edges at the pin edge of bank 0's
lower SRAM).

.. code-block:: text

   scan: 261 buffers on the wires to the scan port buffers, the longest wire 347 um
   scan port buffers: 40 within 10.0 um of their pins, the furthest 3.3 um
   eco hold: clk_core  setup WNS 47.6 ps at SS, hold WNS 13.0 ps at FF
   func   SS     scan_*    160.9 / 160.1 (+0.9)     83.3 / 83.8 (-0.5)       142.3 / 143.7 (-1.4)     139.4 / 139.0 (+0.4)     -1.6 (scan_out[0])
   compare: 24 groups in 4 scenes, model / flat (difference) in ps, bounds 10 ps at inputs and 3 ps at outputs, 0 misses

The chip session was within its bounds at every port and group in both
modes at SS and FF. The layout of this run is not the release layout, since
its route rule was loosened, so the ``views_check`` row stays in
``signoff/pending`` until the views of a committed layout pass.

On release 1.1's final database the new check fails, as it should::

  scan port buffers: 11 misses, such as scan_in[11] has no port buffer; scan_in[12] buffer 106.0 um from its pin; scan_in[13] has no port buffer; ...
