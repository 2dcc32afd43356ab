signoff-first-pass: the sign-off command on the first routed layout
===================================================================

The first routed layout (run ``route-macro-pitch``, fix3) was judged by the
sign-off command in full, with ``-j 4``, through a copy of
``signoff/wgu.toml`` whose ``[files]`` named that layout's netlist, DEF and
GDS. The layout came from the RTL of commit 124f838 and the flow scripts as
they stood before commit 077c538, with the macro placement that commit
19b49ca holds and the route stage's overflow check turned into a message
(four global-route edges were one track over capacity).

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: region placement (6): hold13181, rebuffer7486 and 4 more
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       11 of 11 items passed
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 79 pins over; worst rebuffer528/A 0.4249 ns (at most 0.32)
         fail slew/shift/SS: 79 pins over
         fail port_buffers: 298 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL (not signed off): 26 passed; failed: placement, electrical, record

   figures: synth_cells=67711 die_area_um2=44756 core_area_um2=42911
   cell_area_um2=12554 wire_length_um=7.4342e+05 power_mw=124.17
   setup_slack_ns=0.11739 hold_slack_ns=0.002312

The run took 92 minutes on four cores, while other runs
shared the machine. ASAP7 has no LVS deck, so the lvs check traced the GDS's
metal and vias to the cells' pins, and the two macros, which have no layout,
were taken as their LEF pins. In the rtl check 62 of 57,826 compare points
rest on random cycles rather than on a proof.

Setup and hold pass in both modes at SS and FF with extracted parasitics and
5% OCV. The static drop is 1.20% on VDD and 1.18% on VSS, with the grid fed
over every M7 strap, since the configuration does not yet give the chip's
feed points.

The three failures and their fixes:

* Six repair cells lay inside a port strip (a placement region) without
  being members of its group, which check_placement refuses. The stages now
  add any such cell to the strip's group before each legalization
  (``join_port_strips`` in ``flow/setup.tcl``).
* The 79 slew misses are all on the ``scan_en`` tree: the stages repaired
  slew under the functional case analysis, which hides those loads. The
  route stage now frees ``scan_en`` for ``repair_design`` as it already did
  for hold.
* 298 ports met logic with no buffer. Placement now puts a buffer on every
  port, inside the strip of the port's register.

With the port buffers the placement changed, and the next clock stage
stopped on its own schedule check: the register file ``wclk`` pins could be
brought only 20.8 ps short of their -50 ps plan at FF from the nearest tap,
236 um of M5 away. The route stage still stops on its single-track
overflows. Neither fix has therefore been judged by the sign-off command yet.

``record`` failed because ``runs/signoff.csv`` has no row yet: no run of the
project's own configuration has reached a routed layout, so none could be
recorded.
