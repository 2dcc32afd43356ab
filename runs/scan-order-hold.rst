scan-order-hold: chains in clock tree order and hold margins by stage
=====================================================================

Release 1.0 carries 9,226 hold buffers (720.7 um2, 5.52% of cell area), and
7,198 of them sit on shift paths, where a scan flop feeds the next with no
logic between. This run stitches the chains again along the built tree and
sets each stage's hold margin from what the later stages took from it.

The flow of commit 5a69220 ran on the RTL of release 1.0 (bc48470), with
``make cts``, ``make eco`` and ``make finish`` (4 threads on 4 cores), and
then the sign-off slack check alone. The floorplan and placement stages
reran because their scripts changed, and gave a ``3_place.def`` equal byte
for byte to that of run ``release-1.0``. The tree that the stage built before
the new stitch is the same as that of release 1.0, figure for figure.

Cause
-----

The placement stitch follows the rows, before any tree exists. On the
release 1.0 placement and tree, with setup repaired and before any hold
repair, 8,409 of the 18,377 shift paths joined flops on different leaf nets
and 2,036 had less than 10 ps of hold at FF. The hold slack of a shift path
fits

.. code-block:: text

   17.7 ps + (launch arrival - capture arrival) - 0.05 x (unshared clock path)

with the derates on the clock path below the last net that the two flops
share as the last term. The arrivals of the two flops differed by less than
2 ps on most paths, so the loss came from where the branches part.

.. list-table::
   :header-rows: 1

   * - where launch and capture clocks part
     - shift paths
     - unshared clock path (median)
     - slack (median)
     - under 10 ps
   * - same leaf net
     - 9,968
     - none
     - 18.5 ps
     - none
   * - one net above the leaves
     - 3,880
     - 41 ps
     - 15.3 ps
     - none
   * - two or three nets above
     - 1,518
     - 77 to 114 ps
     - 12.2 to 13.3 ps
     - 14 to 23%
   * - four to seven nets above
     - 3,011
     - 153 to 207 ps
     - 5.8 to 19.8 ps
     - 46 to 75%

Hop length added about 1 ps from hops under 2 um to hops of 2 to 5 um, where
nearly all of them lie. In release 1.0 the tree stage bought 2,094 scan
buffers, the repair after global routing, at 15 ps, another 3,669, most of
them on paths at 12 to 15 ps that the later stages would have passed, and the
ECO stage 1,431.

Fix
---

* The tree stage walks each clock tree from its port, through buffers,
  inverters and clock gates, with the branches of each net latest first by
  mean arrival at FF and the flops of one leaf net nearest first, and cuts the
  walk into the chains of that clock (commit cb76847). Ports, clocks, lengths,
  synchronizer pairs and the return flop rule stay as stitched at placement.
  The long wires to the scan port buffers get ``repair_design``.
* Hold margins 6.5, 9.5 and 11 ps at the tree, route and ECO stages, in place
  of 10, 15 and 12 ps (commit 5a69220). The derivation is in the
  specification, section Hold margin.

.. code-block:: text

   scan: chain 0 on clk_core, 1024 flops, 977 shift paths within a leaf net, 2137 um
   scan: chain 15 on clk_core, 1023 flops, 953 shift paths within a leaf net, 7971 um
   scan: chain 16 on clk_media, 890 flops, 848 shift paths within a leaf net, 1331 um
   scan: 0 buffers left without loads removed

On the same tree, a hold repair to 10 ps bought 2,081 scan buffers with the
placement stitch and 10 with the new one. Shift paths within one leaf net
rose from 9,968 to 17,475, and those under 10 ps before repair fell from 2,036
to 8. The scan wire grew from 39.4 to 51.6 mm.

Figures
-------

Hold buffers by cause (hold account script, on each stage's database):

.. list-table::
   :header-rows: 1

   * - database
     - release 1.0
     - this run
   * - tree stage, scan
     - 2,094 (154.7 um2)
     - 6 (0.4 um2)
   * - tree stage, input ports
     - 1,363 (113.7 um2)
     - 1,238 (109.0 um2)
   * - tree stage, other
     - 2 (0.2 um2)
     - 2 (0.2 um2)
   * - tree stage, total
     - 3,459 (268.6 um2, 2.13%)
     - 1,246 (109.6 um2, 0.88%)
   * - after the route stage, total
     - 7,664
     - 1,884
   * - after the ECO stage, scan
     - 7,198 (544.4 um2)
     - 188 (13.9 um2)
   * - after the ECO stage, input ports
     - 1,984 (173.0 um2)
     - 1,878 (172.2 um2)
   * - after the ECO stage, other
     - 44 (3.2 um2)
     - 45 (3.3 um2)
   * - after the ECO stage, total
     - 9,226 (720.7 um2, 5.52%)
     - 2,111 (189.4 um2, 1.51%)

Hold at FF by the flow's own summaries, ``clk_core`` / ``clk_media`` /
``pclk``:

.. list-table::
   :header-rows: 1

   * - point
     - release 1.0
     - this run
   * - tree stage after repair (placement)
     - +9.9 / +10.1 / +11.7 ps
     - +6.9 / +11.0 / +7.1 ps
   * - route stage after repair (global routes)
     - +11.7 / +14.6 / +10.7 ps
     - +10.1 / +10.5 / +11.9 ps
   * - route stage, extracted
     - +10.7 / +12.7 / +7.9 ps
     - +9.9 / +11.3 / +10.7 ps
   * - ECO stage, extracted
     - +12.2 / +14.7 / +14.9 ps
     - +13.1 / +14.2 / +14.1 ps
   * - sign-off, both modes
     - +13.5 ps
     - +12.9 ps

Tree figures after the tree stage's repair (the stage's own lines):

.. code-block:: text

   repaired: clk_core  ss mean 228.7 ps, latest 260.9 ps, skew 19.5 ps, 1228 port registers within 3.9 ps of their mean
   repaired: clk_core  ff mean 144.9 ps, latest 166.5 ps, skew 19.5 ps, 1228 port registers within 3.5 ps of their mean
   repaired: clk_media ss mean 144.2 ps, latest 158.2 ps, skew 6.5 ps, 359 port registers within 2.8 ps of their mean
   repaired: clk_media ff mean 90.8 ps, latest 102.4 ps, skew 9.8 ps, 359 port registers within 4.4 ps of their mean
   repaired: pclk      ss mean 96.4 ps, latest 106.7 ps, skew 3.9 ps, 77 port registers within 2.2 ps of their mean
   repaired: pclk      ff mean 60.4 ps, latest 67.3 ps, skew 3.9 ps, 77 port registers within 2.1 ps of their mean

Release 1.0 read 261.0 ps latest, 19.4 / 19.6 ps skew and 4.7 / 3.0 ps port
offset on ``clk_core``. The worst scheduled pin was 5.1 ps off its plan at SS
and 3.8 ps at FF after the tree stage (4.7 and 3.8 ps in release 1.0), and
5.1 ps after the ECO stage's retune.

The floorplan check, run on the tree stage's DEF, passed its chain rows:
20 chains, 18,397 of 18,397 flops, no fault in chain order. The scan shift
simulation of the final netlist passed ("SCAN PASS: 20 chains, 18397
flops"). The sign-off slack check passed 36 of 36 items, with setup +45.7 ps
at SS in ``func`` (release 1.0 +74.5 ps) and +250.2 ps in ``shift``, hold
+12.9 ps at FF in both modes and +36.5 ps at SS. The hold margin script
passed on its figures. The placed cells fell from 87,066 to 80,150 and the
design area from 25,439 to 24,918 um2.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1386 s
   figures: period_ns=1 setup_slack_ns=0.045733 hold_slack_ns=0.01291
   hold margin: hold_slack_func_FF_ns +12.9 ps meets the margin of 10 ps
   hold margin: hold_slack_shift_FF_ns +12.9 ps meets the margin of 10 ps

The clock report on the ECO stage's database met every target (``clk_core``
latest 256.4 ps at SS, skew 25.8 / 16.5 ps, port registers within 6.1 ps of
their mean, every scheduled pin within 5.1 ps of its plan), the schedule
neighbour check passed in both modes, and SLVT stands at 3.2% of cells.

The worst hold path at sign-off is a shift path,
``u_media_read.entries[2][39]`` to ``u_media_read.entries[15][39]``. On the
shift paths under 17 ps, sign-off read 0.3 ps worse than the ECO stage's
extraction in the median and at most 1.1 ps worse, more than the 0.7 ps of
release 1.0. The ECO stage left no end under 13.0 ps, so this did not
reach the margin, but a repair that raises only the ends under its margin
would need 11.5 ps there.

What else moved
---------------

* The new chain ends lie where the walk is cut, away from the scan ports, and
  setup at SS opened at -108.5 ps on ``scan_out[1]`` (11 endpoints) after
  ``repair_design`` had buffered 56 nets. Setup repair closed it, removing
  170 buffers and inserting 307, against none either way in release 1.0.
* Setup at SS after the ECO stage is +38.9 ps, against +69.2 ps. The worst
  path is the same (``u_intent.build_log_index[0]`` to
  ``u_intent.record_addr[45]``), with 29 ps more in its adder cells, seven of
  which setup repair left on LVT where release 1.0 had them on SLVT.
* The repair on the routed extraction found 4 ends under 11 ps and bought
  227 buffers, 167 of them on shift paths, for ends that met the margin by a
  few ps. On release 1.0's routed database the same repair bought 1,505
  buffers at 12 ps and 10 when told to raise only the ends under the margin.
* Global routing after the repairs left the same edge one track over the
  reserve at the gap mouth of bank 0 as release 1.0.

The stitch was also tried on a synthesized netlist of the gated RTL of
release 1.1 (384 clock gates), placed by the same flow and with a tree built,
in a scratch folder. It found every flop through the gates and kept the chain lengths.
Before hold repair, 48 shift paths had less than 10 ps against 8,302 with
the placement stitch, but the scan wire doubled, from 37.3 to 71.7 mm, since
the flops under one gate spread further than those of one row. That netlist
is not routed here.

Not run: the rest of sign-off (``make signoff``), the macro hold check, the
hold account and schedule documents of the layout, and a route of the gated
netlist.
