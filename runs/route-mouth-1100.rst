First global route at 909 ps (run route-mouth-1100)
===================================================

The route stage fails when its first global route leaves any gcell edge over
its adjusted capacity. The first builds at 909 ps stopped there, each with
edges one track over and free tracks beside them, at the pin edge of bank 0's
lower SRAM (x 69.66 um) and at the mouths of the gap between the SRAM rows.
Each build below ran ``make finish THREADS=8`` (or the place, tree and route
scripts with four threads in a scratch folder) from the same synthesis.

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   violation type: Horizontal congestion   capacity:6 usage:7    bbox = (68.9700, 19.3800) - (69.5400, 19.9500)
   violation type: Vertical congestion     capacity:16 usage:17  bbox = (67.8300, 85.5000) - (68.4000, 86.0700)
   violation type: Vertical congestion     capacity:12 usage:13  bbox = (50.7300, 86.6400) - (51.3000, 87.2100)

Cause
-----

The nets through these edges are SRAM read data on their way to the bank
mux, write data and addresses along the pin edge, and the commit mux outputs
to the media write stage. The mux gates sit against the pin edges of the
west channel, split between the bottom of the channel (about 1,250 gates
below y = 40 um) and the height of the row gap (about 860), so the read data
of one row runs along the pin-edge column to reach them, and the data of
banks 2 and 3 crosses bank 0's lower SRAM on M6 at the bottom of the die.

The shape is release 1.1.1's as well. Its placement (release 1.1.1's
``3_place.odb``) put 1,033 mux gates below y = 40 um and 1,003 above, against
1,254 and 858 here, and its first route passed with no edge over. The same
RTL synthesized and placed at 1,000 ps (build ``exp1000``) left 2 edges by 3
tracks, so the period is not the cause; the overflow follows from small
changes of the netlist at a spot that has been one track from its capacity
since release 1.1 (run ``route-gap-mouth``). Placement with the macro
latencies or the gate lead left out did not move the mux (median height of
``forward_data`` 24 and 25 um against 25 um).

Fix
---

During global placement, a strip along each SRAM pin edge, past the 2 um
halo, is held to 40% density, as the gap mouths already are. That leaves the
pin-edge columns to the pins' own wires and spreads the mux gates across the
channel.

.. list-table::
   :header-rows: 1

   * - build
     - placed WNS (ps)
     - tree stage WNS, hold (ps)
     - first global route
   * - 7a56ade (first placement)
     - -34.5
     - +2.8, +6.6
     - 2 edges, 2 tracks
   * - RTL 4a9a7c5, flow 7ee8094
     - -22.3
     - +29.0, +6.7
     - 3 edges, 3 tracks
   * - the same at 1,000 ps
     - -6.8
     - +34.2, +7.4
     - 2 edges, 3 tracks
   * - strips of 3 um
     - -23.1
     - +17.4, +6.7
     - 1 edge, 1 track
   * - strips of 5 um (857ad15)
     - +7.1
     - +13.5, +6.6
     - none

The 3 um strips were tried first and left one edge at the mouth above bank
0's lower SRAM. A halved M3 reserve at the mouths cut to 0.4 was started
beside the 5 um strips and stopped after placement, once the strips had
passed, so it was not judged. The build of 857ad15 went on through the route
stage: its second global route, after repair on the global routes, also had
no edge over, and detailed routing ended with 0 violations, at +19.2 ps setup
and +10.1 ps hold on the stage's own extraction (``clk_core``, SS and FF).

.. code-block:: text

   place: 8 SRAM pin edges held to 40% over 5.0 um during global placement
   placed: clk_core worst slack 7.1 ps, total negative 0.0 ps over 0 endpoints
   [INFO GRT-9011] Tightest area (99.2, 4.6) (101.5, 6.8) um: 119% of what detailed routing can fill; 1.8% of the die is above 100%.
   extracted: clk_core  setup WNS 19.2 ps, TNS 0.0 ps over 0 endpoints at SS, hold WNS 10.1 ps at FF

The repair's incremental route inside the stage reported 3 edges over before
the second full route cleared them, and the ECO stage's hold repair left 9
edges one track over, which no rule of the flow judges (run
``eco-route-overflow``); detailed routing after it was clean.
