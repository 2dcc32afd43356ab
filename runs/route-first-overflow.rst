route-first-overflow: write data buffered once per SRAM row
===========================================================

Release 1.1's first global route, before the repairs, left one gcell edge one
track over the reserve at the pin edge of bank 0's lower SRAM (x 69.66 um),
and the route stage let up to two such edges through. On the netlist of this
branch the flow of 0c7d09c left two edges there at the first route and two
again after the repairs, so the route stage stopped:

.. code-block:: text

   Total          5658761       1323692           23.39%             0 /  1 /  2
   global route: 2 gcell edges at most one track over the reserve
   Total          5658774       1326607           23.44%             1 /  1 /  2
   Error: route.tcl, 120 global route after repair: 2 gcell edges over capacity

   violation type: Vertical congestion
       srcs: net:_018655_ net:_018659_ net:_020130_ ... net:_020175_ ...
       comment: capacity:13 usage:14 congestion:1
       bbox = (69.5400, 85.5000) - (70.1100, 86.0700) on Layer -

Cause
-----

Each write data bit drives the same ``wd_in`` pin of the four SRAMs that hold
its half of the line, two in each row. The net left the west band, ran along
the pin edge of column 2 from bank 0 to bank 1 and turned east through the
gap between the rows to banks 2 and 3. The hot edges lie in the gcell column
that straddles that pin edge and at the mouth of the gap, and most of the
nets through them are such write data nets (``_020175_`` among them).

Fix
---

After global placement the place stage finds every net with ``wd_in`` loads
in both SRAM rows and gives each row a BUFx4 of its own, put down 3 um from
the pin edge of that row's SRAM nearest the driver and driving only the row's
pins. The detailed placement after ``repair_design`` legalizes them. They are
marked dont_touch because setup repair takes buffers out of failing paths,
which would join the rows again; their output nets stay free for hold
buffers. The placement gave 472 buffers (20 of the 256 nets already had a
driver per row from placement), and all 472 were still in the routed
database.

The route stage now fails on any edge over capacity at either route.
``make route-checks`` has the case "overflowed first route", a report with
one edge one track over. With the route checks of 0c7d09c it passes, with
those of this branch it fails:

.. code-block:: text

   0c7d09c:  route checks: overflowed first route gives 0, expected 1
             route checks: 1 of 8 cases wrong
   807d5f8:  route checks: overflowed first route gives 1, as expected
             route checks: all 8 cases right

Result
------

Both runs took ``make floorplan place cts route THREADS=3`` on the same
synthesized netlist. The "before" column is the flow of 0c7d09c, the "after"
column that of bdca113.

.. list-table::
   :header-rows: 1

   * - figure
     - before (0c7d09c)
     - after (bdca113)
   * - first global route
     - 2 edges, 1 track over
     - 0
   * - global route after the repairs
     - 2 edges, 1 track over (stage stopped)
     - 0
   * - detailed route markers
     - not reached
     - 0
   * - placed cells (3_place.def)
     - 64,798
     - 65,270
   * - cells after the tree stage
     - 67,602
     - 68,358
   * - hold buffers of the tree stage
     - 869
     - 1,285
   * - ``clk_core`` after the tree, setup WNS SS / hold WNS FF
     - +17.6 / +6.8 ps
     - +21.3 / +6.5 ps
   * - ``clk_core`` at the first global route, setup / hold
     - +7.7 / -4.5 ps
     - +20.0 / -87.4 ps
   * - ``clk_core`` after the repairs, setup / hold
     - not reached
     - +69.9 / -6.8 ps
   * - ``clk_core`` extracted, setup / hold
     - not reached
     - +59.1 / +8.2 ps
   * - cells after the route stage
     - not reached
     - 73,462 (4,981 hold buffers in its repair)

The tightest area of both routes is still the pin edge of column 2, at 121%
and 122% of what detailed routing can fill (``GRT-9011``), so a later
placement can bring the overflow back.

Not checked
-----------

Hold at the first global route fell to -87.4 ps, where the flow of 0c7d09c
read -4.5 ps, and the route stage's hold repair then added 4,981 buffers. A
probe on the tree-stage database put the worst hold end at the ``return_in``
stage (``u_return_path.east_stage[252]``, -107.4 ps, clock 285.3 ps at FF),
not at an SRAM. The cause was not found, and it is not known whether the
write data buffers play a part. The hold buffer share, the ECO and finish
stages, the clock report and the sign-off command were not run on this
layout, and the route stage itself missed the 9.5 ps hold aim by 16 ps
before extraction.
