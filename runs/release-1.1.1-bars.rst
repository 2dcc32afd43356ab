release-1.1.1-bars
==================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 12 --release"`` on a clean checkout
of b6e4d2e, which adds to 0dc1ab6 the ``runs/signoff.csv`` that run
``release-1.1.1`` wrote, with documents and the spare power script, on the
build of run ``release-1.1.1`` (the same stage inputs; every stage stamp
matched, so no stage ran again).

.. code-block:: text

   PASS  record       23 of 23 items passed
   SIGNOFF PASS wgu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signed off, every own check passed

Under the release bars the mutants are drawn against the locked testbench
alone, and they passed (2 of 2 items; all 100%, control 95%). Every other
check passed as in run ``release-1.1.1``, and every own check of ``make
signoff`` passed again, the spare check and the scan port check among them.
The sign-off command took about 20 minutes.
