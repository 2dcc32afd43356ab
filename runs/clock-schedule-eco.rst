clock-schedule-eco: macro clock schedule held on the routed layout
==================================================================

With the scan pins moved (run ``route-scan-ports``), the routed tree left
SRAM clock pins up to 18.6 ps off their planned latency at SS, against the
15 ps allowed. The tree stage had reported each pin within 5 ps as it hung
it, yet its own figures after the last pin read 13 to 19 ps off. Each pin
loads the tap net that it joins, and a pin moved between the root nets
(``clk_core``, ``clknet_0_clk_core``) and the next level shifts the whole
tree, so the pins hung earlier and the means both drift.

Four versions of the tree stage were run on the same placement (RTL
124f838, flow 09552b6 with the changes below). The figures are the worst
scheduled pin off its plan.

.. list-table::
   :header-rows: 1

   * - tree stage
     - after the tree stage (estimate)
     - routed and extracted
     - kept
   * - two passes (as before)
     - 19.7 ps, ``bank[3].u_high`` SS
     - 18.6 ps, 3 pins over 15
     - no
   * - up to five passes, each pin over 5 ps tuned again
     - 15.3 ps
     - 16.2 ps, 1 pin over 15
     - yes
   * - root nets barred as taps
     - 39.5 ps, every register file ``wclk`` too late
     - not routed
     - no
   * - five passes, then one more after repair and legalization
     - 11.9 ps
     - 17.9 ps early, register file 3 ``wclk``
     - yes

Barring the root nets stopped the swing but left the register files, which
stand 120 to 240 um from the root, with no tap early enough. Later passes that
only resized the driver left 17.5 ps, because resizing moves a long trunk by a
few ps only. The pass after repair catches what repair and legalization move.
The remaining difference is the routed extraction against the placement
estimate, up to 8 ps for a trunk of 100 um or more.

That last part is taken up on the routed database by a new ECO stage
(``flow/eco.tcl``, ``make eco``, commit 1c77fc5). It reads the router's
extraction, and gives the driver and the pin buffer of each pin still more
than 8 ps off the threshold flavours that bring it nearest. The flavours
share one footprint, so the routing stands.

.. code-block:: text

   eco: 2 macro clock pins more than 8 ps off their plan
   u_media_write.g_data[3].u_regfile.u_macro/wclk  -92.9 -59.9 -> -71.8 -53.3  BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_SL
   u_staging.bank[1].u_bank.u_low.u_macro/clk      -66.3 -44.9 -> -66.3 -44.9  BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL

The second pin is late and already on the fastest flavour, and stays 8.8 ps
off, within the limit. Slack did not move (clk_core +65.6 ps at SS, hold
+7.8 ps at FF before and after).

Figures of the committed flow (commit 1c77fc5, RTL 124f838), measured on the
routed database after the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed WNS at SS (clk_core, clk_media, pclk)
     - +50.5, +172.9, +5,030 ps
   * - global route overflow, detailed route markers
     - 0, 0
   * - extracted setup at SS (clk_core, clk_media, pclk)
     - +65.6, +167.5, +5,164 ps
   * - extracted hold at FF (clk_core, clk_media, pclk)
     - +7.8, +9.9, +2.1 ps
   * - design area, cells
     - 24,915 um2 (58%), 81,129 cells besides the macros
   * - clk_core latest arrival at SS, skew SS / FF
     - 239.9 ps, 24.2 / 20.2 ps
   * - port and return registers from their mean
     - 7.8 ps (clk_core, SS)
   * - scheduled macro pins, worst off plan
     - 8.8 ps (``bank[1].u_low`` ``clk``, -66.2 ps at SS for -75)
   * - hold buffers
     - 3,839, 2.52% of cell area
   * - SLVT cells
     - 2.9%

Not judged in this run: the sign-off command's checks, which run on this
layout in ``signoff-committed``.
