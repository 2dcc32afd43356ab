route-port-buffers: the stages on the placement with port buffers
=================================================================

The placement of the committed flow with a buffer on every port (RTL of
124f838, flow as at commit bdc4bed; placed clk_core +22.0 ps, clk_media
+36.0 ps) was taken through the clock, route and finish stages, with the
route stage's overflow check made a message, because global routing again
left three edges one track over capacity.

.. list-table::
   :header-rows: 1

   * - figure
     - route-macro-pitch (fix4)
     - route-port-buffers
   * - setup WNS at SS, routed and extracted
     - +119.5 ps
     - +33.0 ps
   * - hold WNS at FF
     - +2.8 ps
     - +5.6 ps
   * - clk_core latest arrival at SS
     - 255.0 ps
     - 244.9 ps
   * - clk_core skew SS / FF
     - 37.1 / 31.3 ps
     - 29.2 / 24.4 ps
   * - port and return registers from their mean
     - 9.8 ps
     - 11.3 ps
   * - scheduled macro pins
     - all within 10.0 ps
     - 10 misses, worst bank 3 low -42.1 ps at SS, -27.3 ps at FF
   * - hold buffers
     - 5,128, 3.34% of cell area
     - 4,577, 3.02%
   * - SLVT share
     - 4.5%
     - 3.0%
   * - router markers
     - 0
     - 0

The sign-off command, run with ``--only slack,electrical`` on this layout
through a copy of the configuration, passed slack (setup +27.5 ps, hold
+5.8 ps) and 12 of 13 electrical items. Freeing ``scan_en`` for the slew
repair cleared the 79 slew misses of the first pass. The one remaining item
is ``scan_out[0]``, which meets its chain's last flop with no buffer, because
the chains are stitched after the port buffers go in.

The schedule misses are SRAM ``clk`` pins and register file 1 ``wclk``. On
this tree the earliest tap nets lie 145 to 236 um from the far macros, and
the trunk's own M5 wire over that length costs about as much as the offset.
A repeater halfway along made it worse. Not yet tried: a trunk on M7 or with
a wider rule, or a dummy sink at each macro placed before the tree and
swapped for the pin after it. Even 27 to 42 ps early at FF the macro inputs
took only six hold buffers, so the -50 ps plan has margin.

Still open: the single-track overflows at the west edge of bank 0 low and
the foot of channel 0, where part of the bank read multiplexing is placed in
channel 0 and the traffic between the channels crosses the macros on M6, the
only horizontal layer over them. No layer adjustment cleared it, so the fix
belongs to placement. The clocks check was not run on this layout.
