release-1.1
===========

The sign-off run of release 1.1: ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8
--record"`` on a clean checkout of f885e3c (RTL of 31bfa92), with the layout
of release 1.0 rebuilt from commit 76d24be for the frozen check. The stages
that ran before the sign-off command, and their figures:

* Synthesis: 50,541 cells, 18,397 registers, 384 clock gates.
* Floorplan: the 1,726 signal pins of release 1.0 placed from
  ``flow/pins_1.0.txt``.
* Tree stage: chains stitched again in tree order, every logic input kept its
  driver; hold repaired to 6.5 ps with the kit's delay cells.
* Route stage: the first global route left one edge one track over the
  reserve (let through, since the route is done again), the full route after
  the repairs left none; detailed routing ended with 0 markers.
* ECO stage: setup +106.8 ps at SS and hold +13.8 ps at FF on the routed
  extraction (``clk_core``).

Sign-off command
----------------

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, placement,
         frozen (3 of 3), grid, lvs, macros, crossings (9 of 9), electrical,
         parasitics, corners, slack, power, rtl, routing, gatesim (24 of 24),
         ir, drc, mutants, exceptions, clocks, constrained, sdc, goals (7 of 7)
   SIGNOFF PASS wgu: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

Figures (``build/signoff/wgu/report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, ``func`` / ``shift``
     - +74.5 / +249.8 ps
     - +116.7 / +394.7 ps
   * - hold at FF, both modes
     - +13.5 ps
     - +13.5 ps
   * - power at the workload
     - 126.2 mW
     - 109.3 mW
   * - macros (Liberty and stated power)
     - 91.6 mW
     - 91.5 mW
   * - logic, ``power_mw - macro_power_mw``
     - 34.7 mW
     - 17.75 mW
   * - flops, clock network, combinational
     - 19.05, 8.84, 6.78 mW
     - 7.65, 4.48, 5.63 mW
   * - IR drop, worse rail
     - 2.64%
     - 2.64% (18.4 mV)
   * - placed cells, synthesized cells
     - 87,066, 68,060
     - 61,952, 50,541
   * - cell area, utilization
     - 13,062 um2, 59.4%
     - 10,954 um2, 54.4%
   * - coverage, lines / branches
     - 99.8% / 99.8%
     - 99.8% / 99.7%
   * - mutants, all / control
     - 100% / 90%
     - 100% / 95%

Own checks
----------

Every own check of ``make signoff`` passed: the floorplan check, the clock
report (``clk_core`` latest 272.2 ps at SS, skew 39.6 / 22.0 ps, port
registers within 12.1 ps, worst scheduled pin 3.5 ps at SS and 5.0 ps at FF,
15,098 of 18,397 registers behind gates), the hold account (2,426 buffers,
1.46% of cell area: input ports 0.72%, shift paths 0.18%, others 0.55%), the
macro hold check, the schedule neighbours in both modes, the SLVT share
(5.9%), the hold margin (+13.5 ps in both modes), the four-state reset check
and the scan flush (20 chains).

Hand-off views
--------------

``make views`` on a copy of this run's build rebuilt every view; the chip
session gave 2 misses, both at ``scan_in[13]`` input setup at SS (10.0 ps
pessimistic against a bound of 10 ps), see *Integration of the write-group
unit*, section Release 1.1. It is listed in ``signoff/pending``.

Release bars
------------

The run under the release bars is run ``release-1.1-bars``: SIGNOFF PASS, with
the record of this run compared (23 of 23).
