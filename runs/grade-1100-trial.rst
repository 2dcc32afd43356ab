Trial sign-off at 1.1 GHz (run grade-1100-trial)
================================================

The build of 857ad15 went through every stage to GDS at 909 ps (``make
finish THREADS=8``), and the sign-off command judged it under ``wgu_1100``
(``signoff run signoff/wgu_1100.toml -j 8``, working tree of 857ad15 with
the benches of that commit). The run was made to see where the layout stands
at the new grade, ahead of closure.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 662 s
   FAIL  power        4 of 5 items passed, 764 s
           fail period/clk_core: the workload test=workload runs clk_core at 1 ns, and the mode func signs it off at 0.909 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 764 s
   ERROR goals        6 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wgu_1100 (not signed off): 26 passed; failed: power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults

Cause
-----

The sign-off command runs every bench with the period of the first clock of
the design description, and ``wgu_1100`` read ``design.json``, whose
``clk_core`` is 1.0 ns. Its bench, coverage, mutants and gate-level runs
therefore ran at 1.0 ns, and the power check refused the workload's
activity for a 909 ps mode, which left IR drop and the logic power goal
without a figure. The record check fails because ``runs/signoff.csv`` has no
row for ``wgu_1100`` yet.

Fix
---

``make grade-design`` writes ``build/wgu_1100/design.json``, the design
description with ``clk_core`` at 0.909 ns (``scripts/grade_design.py``), and
``wgu_1100`` reads it, so its benches run at 0.909 ns. ``make ci`` and ``make
signoff-1100`` build it first. With it, the benches of 857ad15 failed at
0.909 ns as the design review's F2 foretold (run ``bench-period-1100``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (1.0 GHz)
     - this run (909 ps)
   * - setup at SS, ``func`` / ``shift``
     - +63.9 / +378.6 ps
     - +25.2 / +264.9 ps
   * - hold at FF
     - +12.3 ps
     - +13.5 ps
   * - ``clk_core`` latest arrival
     - 275.8 ps
     - 258.7 ps
   * - skew, port registers about their mean
     - 34.5 ps, 12.4 ps
     - 38.5 ps, 13.7 ps
   * - placed cells, cell area
     - 64,587
     - 64,638, 11,267 um2
   * - wire length
     - 756,738 um
     - 776,917 um
   * - coverage, mutants (bench at 1.0 ns)
     - 99.8%, 99.7%; 100%, 95%
     - 99.8%, 99.7%; 100%, 95%

Equivalence (6 of 6), the RTL proof (7 of 7), crossings, constraints,
exceptions, clocks, electrical, routing, DRC, LVS, grid, placement, macros
and the frozen check of pins, pin order and outline against release 1.0
passed. Not judged: power, IR drop and the logic power goal at the 1.1 GHz
workload, and the sign-off of ``wgu`` on the same layout. The project's own
checks were not run on this build.
