release-1.1-bars
================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 12 --release"`` on a clean checkout
of 059d588, which adds to f885e3c the ``runs/signoff.csv`` that run
``release-1.1`` wrote, with documents and run records, on the build of run
``release-1.1`` (the same stage inputs, so no stage ran again).

.. code-block:: text

   PASS  record       23 of 23 items passed
   SIGNOFF PASS wgu: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars the mutants are drawn against the locked testbench
alone, without the boundary bench, and they passed (2 of 2 items). Every other
check passed as in run ``release-1.1``.
