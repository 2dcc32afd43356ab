release-1.0: whole sign-off from a clean checkout of 6376c5c
============================================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` ran on a fresh clone
of commit 6376c5c (RTL bc48470), from synthesis through every stage to GDS,
then the sign-off command and the project's own checks. The layout is the
same as that of run ``closure-eco-retune``: the final DEF and netlist are
equal byte for byte. The run took 78 minutes, 17 of them in the flow.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 667 s
   PASS  slack        36 of 36 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1392 s
   PASS  routing      5 of 5 items passed, 1980 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  mutants      2 of 2 items passed, 2371 s
   PASS  clocks       22 of 22 items passed, 3204 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off command ended with SIGNOFF PASS
   signoff: own checks missed, listed in signoff/pending: none
   signoff: own checks missed, not listed: none
   signoff: listed own keys whose check passed, to be removed: none
   signoff: signed off, every own check passed

The own checks, in the order that ``make signoff`` runs them:

.. code-block:: text

   floorplan check: all passed
   clock report: every target met
   hold account: hold buffers take 5.52% of cell area, within the budget
   macro hold: every macro input holds at FF as built
   schedule neighbors: no offset takes hold from a path of a port register or return flop in the func mode
   schedule neighbors: no offset takes hold from a path of a port register or return flop in the shift mode
   vt share: SLVT 2.8% of cells, within the limit of 35%
   hold margin: hold_slack_func_FF_ns +13.5 ps meets the margin of 10 ps
   hold margin: hold_slack_shift_FF_ns +13.5 ps meets the margin of 10 ps
   XCHECK PASS
   SCAN PASS: 20 chains, 18397 flops

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die
     - 169.02 x 253.53 um, 173.34 x 257.85 um (44,696 um2, goal 44,700)
   * - synthesized cells, placed cells, utilization
     - 68,060, 87,066, 59.4%
   * - setup slack at SS, ``func`` / ``shift``
     - +74.5 ps / +249.8 ps
   * - hold slack at FF, both modes
     - +13.5 ps (+36.1 ps at SS)
   * - power at the workload, static drop
     - 126.2 mW, 2.64% on VDD (18.5 mV), 2.29% on VSS, at 192 feed points a rail
   * - wire
     - 818,889 um
   * - coverage, mutants
     - 99.8% lines, 99.8% branches; 100% of the mutants, 90% of the control mutants
   * - worst scheduled pin, SS / FF
     - 3.2 ps / 5.0 ps off its plan (15 ps allowed)
   * - ``clk_core``, ``clk_media``, ``pclk`` skew at SS / FF
     - 25.8 / 17.6 ps, 9.4 / 9.9 ps, 4.5 / 4.6 ps
   * - ``clk_core`` latest arrival at SS
     - 257.3 ps
   * - port and return registers from their mean
     - 6.0 ps
   * - hold buffers
     - 5.52% of cell area
   * - global routing after the repairs
     - 1 gcell edge one track over the reserve, let through; 0 detailed routing markers

The coverage figures are those of the command's coverage check in this run
(1,023 of 1,025 lines, 404 of 405 branches), which agree with the
testbench's own run on the same RTL. ``runs/signoff.csv`` was written by
this run and committed after it.

Not done in this run: the release bars (``--release``), which were run
separately on the same layout (run ``release-1.0-bars``), and the views,
made by ``make views`` on the layout of run ``closure-eco-retune``, which is
the same.
