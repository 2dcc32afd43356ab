release-1.2-bars
================

Both configurations under the release bars: ``signoff run
signoff/wgu.toml -j 12 --release`` and then ``signoff run
signoff/wgu_1_2.toml -j 12 --release`` on a clean checkout of 746d98c, the
commit that holds the ``runs/signoff.csv`` of run ``release-1.2``, on the
build of that run (the same stage inputs and the same 1.2 layout), after
``make eco-source`` had made the patched copy. The own checks were not run
again; run ``release-1.2`` ran them on the same layouts.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wgu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wgu-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the bars, coverage and mutants count the design's own bench alone. For
``wgu-1.2`` that is the locked bench on the patched RTL, with the bit at 0.
The reports gave 99.8% of lines and 99.7% of branches of release 1.1.1's RTL
for ``wgu``, and 99.5% and 99.5% of the patched RTL for ``wgu-1.2``, against
the bar of 90%, and 100% of the mutants and 95% of the control mutants for
both. The record compared 23 of 23 figures of
each configuration with ``runs/signoff.csv`` and passed. The two runs took 20
and 22 minutes.
