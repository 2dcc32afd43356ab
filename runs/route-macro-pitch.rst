route-macro-pitch: routing and the macro pitches
================================================

Global routing on the tree of ``clock-schedule`` first overflowed on M6
(872 edges) at x 60 to 100 um, y 0 to 120 um. M6 is the only horizontal
layer over the SRAMs, whose obstructions cover M1 to M4. The nets over the
hot spot are SRAM read data of banks 2 and 3 running to gates that the
placer put in channel 0, and gates in channel 0 driving loads in channel 1.
Layer adjustments of 0.45, 0.25, 0.10, 0.20, 0.10 and 0.20 on M2 to M7 left
one to six edges one track over with free tracks on every try, so they
trade the hot spot between places. The cause is placement and is still open.

Detailed routing then stopped on the register files:

.. code-block:: text

   [ERROR DRT-0073] No access point for
   u_media_write.g_data\[1\].u_regfile.u_macro/rdata_out[0] (fakeregfile_64x64)

The files stood 28.000 um apart, which is 583.33 M4 pitches, so files 1 and
2 lay off the M4 track grid and every eighth pin had no access point. Routing
off track did not help. With the files 28.032 um apart (on the grid) detailed
routing closed with seven spacing violations, all between the macros' own
M4 metal: the lower SRAM's top pin against the upper SRAM, and 32 nm between
the register files' obstructions where wide metal wants 72 nm. The SRAM rows
now stand three M4 pitches (0.144 um) apart and the register files 28.080 um
apart.

.. list-table::
   :header-rows: 1

   * - run
     - macros
     - clk_core WNS (SS)
     - hold (FF)
     - DRC
   * - route1
     - files 28.000 um apart
     - +21.3 ps (global route)
     - -18.6 ps before repair
     - stopped (DRT-0073)
   * - fix1
     - files 28.032 um apart
     - +45.8 ps
     - +7.2 ps
     - 7
   * - fix3
     - SRAM rows 0.144 um apart, files 28.080 um apart
     - +119.3 ps
     - +3.7 ps
     - 0

The first routed timing repeated the global-route estimate, because the
extraction did not reach the timer until the SPEF was written and read back.
The route stage and the clock and hold scripts now read the SPEF for each
corner. On fix3 the detailed route went from 8,626 violations after the
first pass to 0, with 743,424 um of wire; the finish stage found no DRC
marker and merged a GDS in which the two macros are empty cells, because the
kit has no GDS for them.

Measured on fix3 by the project's scripts, extracted at SS and FF:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latest
     - skew
     - port registers off their mean
   * - clk_core
     - SS
     - 255.2 ps
     - 36.0 ps
     - 8.9 ps
   * - clk_core
     - FF
     - 164.0 ps
     - 31.2 ps
     - 7.6 ps
   * - clk_media
     - SS
     - 153.0 ps
     - 5.9 ps
     - 2.5 ps
   * - pclk
     - SS
     - 85.3 ps
     - 4.5 ps
     - 2.3 ps

Every scheduled pin was within 10.5 ps of its plan. Hold buffers took
419 um2, 3.34% of the cell area (scan 1.95%, input ports 1.15%, other 0.24%,
macro paths 2 buffers, scheduled skew none). The SLVT share was 4.5%.

The floorplan changes were made in a copy of the flow and then carried into
``flow/macros.tcl``. Still open: the single-track overflows, which the route
stage as written treats as a failure.
