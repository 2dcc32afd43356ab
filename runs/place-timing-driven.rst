place-timing-driven: global placement with timing
=================================================

On the first floorplan of the full netlist (GROUPS = 32, working tree before
commit 124f838; core 175.7 x 263.8 um at 51.9%) global placement was run
twice on the same floorplan database, at a density of 0.62.

.. list-table::
   :header-rows: 1

   * - global placement
     - clk_core WNS
     - clk_media WNS
     - run time
     - top 5% RUDY H / V
   * - plain
     - -381.4 ps
     - +105.3 ps
     - 3.3 s
     - 0.82 / 0.82
   * - timing driven
     - -6.4 ps
     - +284.7 ps
     - 22.3 s
     - 0.91 / 0.89

Without timing the placer spread the group table's state logic across the
north band, away from the write ingress head register that drives it. Timing
driven placement is kept. The density was later raised to 0.70, which gave 6%
less wire for the same congestion estimate.

The same runs showed the place stage failing as it must: an SDC line that
names no port stopped the floorplan (STA-0366), missing output delays on
``host_done_*`` left 8 unconstrained endpoints and stopped placement, a
staging macro turned R90 failed check_placement, and a register file supply
pin moved to a stray net failed the supply check.
