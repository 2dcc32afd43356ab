route-congestion: clearing the global-route overflow
====================================================

Every placement so far left one to four global-route edges one track over
capacity (runs ``route-macro-pitch`` and ``route-port-buffers``), so the
route stage stopped. The overflow stayed at the pin edge of staging column 2
(x 69.5 um), the R0 column whose 266 signal pins per macro face channel 0.
Each of those pins enters on M2 or M4, and the traffic between the two
channels crossed the macros on M6, the only horizontal layer above their
obstructions. The congestion report of one try:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:21 usage:22 congestion:1
   bbox = (68.9700, 86.0700) - (69.5400, 86.6400)

Four changes went in together, each at that cause:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - overflow after it
   * - M6 straps at 10.8 um instead of 5.4 um
     - frees M6 tracks over the staging block
     - 2 edges
   * - SRAM rows 2.16 um apart instead of 0.144 um
     - lets M2 and M4 cross the staging block between the rows
     - 1 edge
   * - placement density 0.62 instead of 0.70
     - spreads the channel logic from the pin edges
     - 1 edge
   * - M2 and M4 adjustments 0.30 and 0.05 instead of 0.45 and 0.10
     - keeps the horizontal tracks that the pins enter on
     - 0

The runs used the RTL of 124f838 and the flow of commit bc1bbbc, which holds
all four changes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed WNS at SS (clk_core, clk_media, pclk)
     - +48.0, +254.5, +5,216 ps
   * - routed and extracted, clk_core setup at SS, hold at FF
     - +48.0 ps, +6.5 ps
   * - global route overflow, detailed route markers
     - 0, 0 (after 3, 1, 1 and 0 in the last passes)
   * - wire
     - 1,003,413 um at global route
   * - clk_core latest arrival at SS, skew SS / FF
     - 246.3 ps, 29.9 / 20.5 ps
   * - port and return registers from their mean
     - 7.7 ps (clk_core, SS)
   * - scheduled macro pins, worst off plan
     - 14.0 ps (register file 3 ``wclk``, -61.0 ps at SS for -75)
   * - hold buffers
     - 4,292, 2.79% of 12,576 um2 (scan 2.07%, input ports 0.68%)
   * - SLVT share
     - 2.8% of 81,515 cells
   * - scan shift
     - 20 chains, all 18,393 flops

The clock report, the hold account, the SLVT share and the scan shift check
all pass on this layout. The sign-off command, run with ``--only
placement,electrical,slack,routing,lvs`` through a copy of the configuration
whose ``[files]`` named this layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   figures: ... setup_slack_ns=0.056719 hold_slack_ns=0.004001

The repair cells of the port strips and the slew on the ``scan_en`` tree, the
two failures of ``signoff-first-pass``, are gone. The two scan outputs lack a
buffer because the chains are stitched after the port buffers go in. The
other checks (grid and drop with half the M6 straps, DRC, clocks, gatesim,
equivalence and the rest) were not run on this layout.
