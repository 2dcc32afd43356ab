ir-feed-points: static drop at the chip's feed points
=====================================================

The sign-off configuration now feeds each M7 strap only where a chip M8 strap
of its rail crosses it, one VDD and one VSS strap in every 21.6 um (192
points a rail, commit f58fbdd), instead of over the whole length of every
strap. The first full sign-off of the committed flow (run
``signoff-committed``, layout of 1c77fc5) failed the IR check:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.8824 % (at most 3), 27.2 mV at u_media_write.g_data[2].u_regfile.u_macro (167.054, 101.28)
         fail drop/VSS: 4.1346 % (at most 3), 28.9 mV at u_media_write.g_data[1].u_regfile.u_macro (167.054, 73.2)

The voltage file puts the drop at the four register files alone: 18 to
27 mV there, and at most 7.6 mV in any other 20 um tile. The current file
shows each register file's 2 mW entering through the M5 straps of the macro
grid (0.12 um wide, 3.9 ohm per um at the kit's 0.463 ohm a square) and only
two or three M6 crossings of each rail, with 1.1 to 1.7 mA through single V5
junctions of 11.8 ohm a cut. The feed point's current then runs along the M7
strap to the nearest M6 strap of its rail: 3.9 mA over 3.2 um of a 0.544 um
strap, about 9 mV.

Two grids were built from the floorplan with RTL 124f838 and judged with
``--only power,ir``:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
     - setup, hold (flow, extracted)
     - scheduled macro pins
   * - SRAM grid on the register files, M7 0.544 um (1c77fc5)
     - 3.88% VDD, 4.13% VSS
     - +65.6 ps, +2.1 ps
     - met, 8.8 ps worst
   * - register file grid (M5 0.312 um, M6 5.4 um), M7 0.544 um
     - 2.84% (19.9 mV)
     - +110.0 ps, -2.9 ps (``pclk``)
     - west SRAMs 16.3 ps off at SS
   * - register file grid, M7 1.088 um
     - 2.57% (18.0 mV)
     - +25.4 ps, +5.8 ps
     - met

The third grid is committed (e21a163). Power at the workload was 125.0 mW
in every case. The drop of the chip's own M8, M9 and bumps comes on top and
is not part of this figure.
