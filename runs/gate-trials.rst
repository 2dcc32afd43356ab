Gate trials
===========

Three flows of the clock-gated RTL, each to GDS, before the release run. They
decided the chain order, the hold cells and the fix of the chain ends. The
route stage's tolerance was raised for these trials alone, so that each went
on to GDS for its figures; the committed route stage kept its rule.

gate-trial-1
------------

RTL: the gated RTL as it stood before its stores were written back in release
1.0's form (not committed; 50,718 synthesized cells, 384 gates). Flow: 95459c8
(gate lead at placement), chains stitched by rows at placement, hold margins
10, 15 and 12 ps.

* Placement: worst setup +18.5 ps at SS, 384 gates set 60 ps early.
* Tree: ``clk_core`` skew 24.7 ps at SS, latest 265.2 ps, port registers
  within 7.8 ps of their mean. The tree builder balanced the gated branches
  with the free-running ones. The worst path after the tree was the enable of
  ``u_write_in``'s first skid gate, -98.9 ps, and setup repair ended at
  +21.0 ps.
* Hold: the tree stage repaired 9,235 ends with 10,645 buffers and the route
  stage added 6,557. Hold account of the final layout: 19,071 buffers, 12.64%
  of cell area, 15,426 of them on shift paths.
* Clock report on the routed database: every target met, ``clk_core`` skew
  33.1 ps (SS) and 26.2 ps (FF), port registers within 11.4 ps, gated
  branches -8.0 to +13.8 ps from the port registers' mean at SS; 15,098 of
  18,397 registers behind a gate (82.1%).

Diagnosis: chains stitched by rows before the tree join flops of different
gates and branches, so most shift paths cross a clock difference.

gate-trial-2
------------

As gate-trial-1, with the chains stitched again in tree order and the margins
6.5, 9.5 and 11 ps (cb76847, 5a69220; run ``scan-order-hold``).

* Hold buffers: 1,830 at the tree stage and 1,768 after global routing.
  Hold account: 4,058 buffers, 3.17% of cell area (shift paths 341, input
  ports 2,400, others 1,313).
* Global routing after repair: four edges one track over the reserve at the
  pin edge of bank 0's lower SRAM (x 67.3 to 70.1 um, y 68.4 to 87.2 um); the
  route stage stopped.
* 64,151 placed cells.
* The power check's workload failed on the final netlist (a forwarded read's
  data differed from the staged data). The same restitch wrote this layout's
  chains as gate-trial-3's (see its diagnosis), but this failure was not
  traced; the release run, with the restitch checked, passed every
  gate-level run.

Diagnosis: the input ports now hold most hold buffers, each input needing
about two BUFx2 at FF.

gate-trial-3
------------

RTL of main at 31bfa92 (the final gated RTL and the reset bypass of kit
cells), chains in tree order, and hold repair with the kit's delay cells
(HB1xp67 to HB4xp67).

* Hold buffers: 1,152 at the tree stage, 1,670 after global routing, 498 in
  the ECO stage. Hold account: 3,320 buffers, 1.96% of cell area (shift paths
  321, input ports 1,086, others 1,908). Hold after the ECO stage +13.6 ps at
  FF, setup +34.5 ps at SS.
* Global routing after repair: one edge one track over the reserve, at the
  same pin edge.
* 62,987 placed cells.
* Gate-level simulation of the final netlist failed every run at the first
  check of the return path: ``return_out[21]`` followed
  ``u_write_in.skid_second[180]``. The synthesized netlist had passed all 48
  gate-level runs.

Diagnosis: the chains are stitched again in the tree stage, and the last flop
of each chain is found by walking back from its ``scan_out`` buffer. The walk
went on through a repair buffer that fed both the scan port and logic
(``east_stage[21]``, the old end of chain 14, drove the AND gate of
``return_out[21]`` through it), and the restitch moved that buffer's input to
the new end of the chain, ``skid_second[180]``. The walk now stops at the
first net that carries anything but the scan path, and the restitch checks
that every input pin other than a scan input keeps its driver, and that a pin
it moves lies on the path to a ``scan_out`` port alone.
