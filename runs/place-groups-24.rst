place-groups-24: placement of the committed RTL
===============================================

The RTL of commit 124f838 (GROUPS = 24, 67,723 synthesized cells, 10,115 um2
of cells) placed on the designed floorplan, with scan flops swapped in and
stitched into 20 chains.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 169.074 x 253.800 um, 51.9% at the start, 56.6% placed
   * - bands
     - west 30.834 um, staging 108.88 x 168 um, east 29.36 um, north 83.80 um
   * - channels
     - 20 um, rows of 295 sites
   * - components
     - 81,518, of them 7,012 taps
   * - chains
     - 16 on clk_core, 2 on clk_media, 2 on pclk, every flop on a chain

.. list-table::
   :header-rows: 1

   * - clock
     - WNS
     - TNS
     - worst path
   * - clk_core
     - +54.9 ps
     - 0
     - u_write_in.head_beat[286] to u_group_table.state[53]
   * - clk_media
     - +251.7 ps
     - 0
     - u_media_write.read_binary[5] to u_media_write.fetch_header[41]
   * - pclk
     - +5,250 ps
     - 0
     - u_apb_regs.apb_rdata[17] to scan_out[19]

The two paths that the plan's review asked for (R2): decision register to
SRAM address +286.7 ps, SRAM output to the forward bank mux register
+274.7 ps, both at SS with ideal clocks. The floorplan check passed every
item, with channel 0 holding 1,397 registers (905 of ``u_commit``) and
channel 1 holding 1,804 (1,280 of ``u_media_write``).

A later run moved the register file column up until neither end lay under an
M6 strap, which removed four missing-via warnings of the grid. On that
floorplan clk_core was +27.7 ps, within the spread of the placer.

The picture in the README is of this placement. Placement, the floorplan
check, the path report and the picture take about 1.5 minutes on 8 threads
and 1.4 GB.
