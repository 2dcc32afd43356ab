clock-schedule: trees and the macro clock schedule
==================================================

All runs start from the placed database of ``place-groups-24``.

The first trees, with the sixteen macro clock pins taken off, were built
with the buffers the tool picked (RVT). The latest clk_core arrival at SS
was 346.1 ps, 4 ps under the 350 ps limit before any routing. Built from
SLVT buffers the same tree arrived at 237.0 ps, so the tree uses SLVT
buffers (about 1,000 cells, 1.2% of all cells).

Hanging each macro clock pin by one buffer on a tree net of the right
arrival failed twice. The nets near the register file column were too late,
and one buffer driving a 50 to 70 um leaf wire put ``wclk`` 0 to 28 ps late
instead of 50 ps early. The stage now hangs each pin from two buffers, one at
the driver of a tap net and one beside the pin, with the wire between them
routed as a trunk on M5 to M7, from taps up to the whole core away. The plan
gave about 90 ps early at SS for 50 ps at FF. The SLVT chains that met 50 ps
at FF gave 69 to 75 ps at SS, so the SS plan is 75 ps, which is what the same
tap gives.

.. list-table::
   :header-rows: 1

   * - pins
     - SS (plan)
     - FF (plan)
   * - SRAM ``clk``, 8 pins
     - -68.4 to -74.4 ps (-75)
     - -46.9 to -52.9 ps (-50)
   * - register file ``wclk``, 4 pins
     - -72.0 to -81.4 ps (-75)
     - -42.2 to -51.2 ps (-50)
   * - register file ``rclk``, 4 pins
     - +2.4 to +6.6 ps (0)
     - -3.9 to -1.1 ps (0)

After the tree and repair (run cts3) clk_core had 1,007 buffers at depth 6
to 7, skew 17.8 ps at SS and 23.7 ps at FF, the latest arrival at 246.6 ps at
SS, and the port and return registers within 7.2 ps of their own mean. Setup
was +32.3 ps at SS and hold +5.8, +5.0 and +5.3 ps at FF on the three clocks,
with 3,174 hold buffers, most of them on shift paths (repaired with
``scan_en`` free).

The routed figures are in ``route-macro-pitch.rst``.
