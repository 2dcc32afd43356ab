Release 2.0 under the release bars (run release-2.0-bars)
=========================================================

``make -k signoff THREADS=8 SIGNOFF_ARGS="-j 8 --release"`` on a clean
checkout of 685559f, the commit that holds the ``runs/signoff.csv`` of run
``release-2.0``, with the lock folder beside it, on the build of run
``release-2.0`` (the same stage inputs, so no stage was redone). Both
configurations ran under the release bars with every own check. The run took
58 minutes on eight cores.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wgu_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   extra benches on netlists: 228 of 272 runs passed, 44 failed
   signoff_1100: the sign-off command ended with SIGNOFF PASS
   signoff_1100: own checks missed, listed in signoff/pending: extra_gatesim
   signoff_1100: not signed off, every miss is listed in signoff/pending
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wgu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hold margin: hold_slack_func_FF_ns +13.5 ps meets the margin of 10 ps
   signoff: signed off, every own check passed

The sign-off command gave SIGNOFF PASS under the release bars for both
grades. The lock check compared the checkout with the lock and passed, and
the record compared 23 of 23 figures of each configuration with
``runs/signoff.csv``. Each report holds 122 figures, and every one equals that of run
``release-2.0`` (setup +25.2 and +113.5 ps, hold +13.5 ps, logic power 19.66
and 18.65 mW), but the coverage and mutant figures, which under the bars
count the design's own bench alone (below), and the RTL simulation time. Every own check of ``wgu_1100`` passed but ``extra-gatesim``,
whose 44 failing forward-off runs from seed 3 stay listed in
``signoff/pending``; its runs were not redone, since no netlist, bench or
model had changed since run ``release-2.0`` (1 s).

Under the bars, coverage and mutants count the design's own bench alone:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - ``wgu_1100`` and ``wgu``
   * - lines
     - 90%
     - 99.6% (1,101 of 1,105; not ``rtl/wgu_conflict.sv`` 222 and 223,
       ``rtl/wgu_group_table.sv`` 638 and 639)
   * - branches
     - 90%
     - 99.5% (376 of 378)
   * - mutants
     - 85%
     - 100% (30 of 30)
   * - control mutants
     - 70%
     - 90% (18 of 20)

Two control mutants survive the main bench alone:

.. code-block:: text

   note: survivor 93 (control): rtl/wgu_group_table.sv:510: u_group_table.done_kept[4] stuck at 0 in 'done_count <= done_popped;', in the logic of u_group_table.done_count
   note: survivor 111 (control): rtl/wgu_staging.sv:58: bit 0 of a constant inverted in 'forward_read <= 1'b0;', in the logic of u_staging.forward_read

Mutant 93 drops bit 4 of the done count in a cycle that pops, which only a
done queue holding 16 or more groups shows. The boundary bench's
``test=done_full`` catches it (run ``release-2.0``, where every bench counts:
one survivor), and the main bench, which is locked, never fills the queue so
far. Mutant 111 starts the forward data register's clock gate open for one
cycle after reset, so the register loads a word that no response carries
before a grant loads it again. No run of any bench catches it, and whether
any port can show it was not traced. Both are listed as open.
