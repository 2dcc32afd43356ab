closure-eco-retune: macro clocks tuned both ways, hold margin, fixed outline
============================================================================

``make finish THREADS=8`` ran in the working tree with the flow of commit
8b8eb84 and the RTL of bc48470 (the reset bypass as a kept mux), from
synthesis to GDS. The project's own checks and ``signoff run --only
slack,electrical,crossings,clocks`` then ran on that layout.

Changes
-------

* The core keeps 169.020 x 253.530 um. The netlist of bc48470 is 54 um2
  larger, and the area rule had grown the die to 173.556 x 258.390 um
  (44,845 um2), over the 44,700 um2 of the outline goal.
* The tree stage trims each macro clock driver in size and flavour at the
  two best taps, and the buffer beside each pin is LVT.
* The ECO stage retunes every scheduled pin more than 4 ps off its plan on
  the routed extraction, by flavour and then by trunk driver size, routes the
  resized drivers again and measures anew (two rounds were needed here). It
  then repairs hold on the extraction to 12 ps and routes what it changed.
* Hold margins of 10 ps in the tree stage and 15 ps after global routing.
* The channel cells near the gap mouths are held to 40% density during
  global placement, and the ``return_in`` stage has a box beside its pins
  (see run ``route-gap-mouth``).

Clock schedule
--------------

Worst scheduled pin at each corner, against 15 ps allowed:

.. list-table::
   :header-rows: 1

   * - run
     - worst at SS
     - worst at FF
   * - ``signoff-m7-width`` (flow 9bbdc31)
     - 18.1 ps late, ``bank[0].u_low`` ``clk``
     - 11.6 ps late, ``bank[0].u_low`` ``clk``
   * - this run, after the route stage
     - 16.1 ps early, register file 0 ``wclk``
     - 10.0 ps early, register file 0 ``wclk``
   * - this run, after the ECO stage
     - 3.2 ps early, ``bank[3].u_low`` ``clk``
     - 5.0 ps early, register file 3 ``rclk``

.. code-block:: text

   eco: round 1 found the worst pin 16.1 ps off its plan, 3 trunk drivers resized
   eco: routed edits overflow 14.0, edges 11, violations 0, setup 68.955322265625, hold 7.6534576416015625, tns 0.0
   eco: round 2 found the worst pin 5.6 ps off its plan, 0 trunk drivers resized
   eco: worst scheduled pin 5.0 ps off its plan after the retune
   clock report: every target met

The overflow figure of the routed edits is the global route's view of the
whole design after the edits, and is reported only; detailed routing of the
edits ended with no marker, and the ECO stage's DRC check found none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-m7-width``
     - this run
   * - die
     - 173.34 x 257.85 um
     - 173.34 x 257.85 um
   * - setup at SS, ``func`` / ``shift`` (sign-off slack check)
     - +101.0 / +269.6 ps
     - +74.5 / +249.8 ps
   * - hold at FF, both modes (sign-off slack check)
     - +3.8 ps
     - +13.5 ps
   * - hold at FF after the ECO stage (flow's extraction, ``clk_core``)
     - +0.9 ps
     - +12.2 ps
   * - ``clk_core`` latest arrival at SS, skew SS / FF
     - 251.1 ps, 28.6 / 27.6 ps
     - 257.3 ps, 25.8 / 17.6 ps
   * - port and return registers from their mean
     - 10.9 ps
     - 6.0 ps
   * - hold buffers (hold account)
     - 2.65% (scan 1.83%, ports 0.81%)
     - 5.52% (scan 4.17%, ports 1.32%), 9,226 buffers
   * - SLVT share
     - 4.0%
     - 2.8%
   * - global routing overflow
     - 1 edge let through
     - 0 at the first route, 1 edge one track over after the repairs
   * - design area, utilization
     - 58.2%
     - 25,439 um2, 59%

Sign-off checks run on this layout:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 188 s
           fail other/rst_media_n: rst_media_n: matches no crossing that an earlier entry has not taken
   PASS  electrical   13 of 13 items passed, 579 s
   PASS  slack        36 of 36 items passed, 581 s

The crossings check failed only on the entry of scheme "other" for
``rst_media_n``, which nothing matched any more: the raw media reset now
reaches only the first stages of its two synchronizers. The entry was
removed (commit 4988c6e). The clocks check had not ended when the run was
left for the clean-checkout sign-off. The own checks passed: clock report,
hold account, macro hold, schedule neighbours in both modes, SLVT share and
floorplan check. The hold buffer share doubled, mostly on the shift paths,
whose repair now aims at 15 ps; it stays within the 10% budget.
