release-1.0-bars: the release bars on the release layout
========================================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --release"`` ran on a fresh clone
of commit 76d24be, with a copy of the build folder of run ``release-1.0``.
76d24be differs from 6376c5c only in documents, run records and the
``runs/signoff.csv`` that run ``release-1.0`` wrote, so the content stamps of
every stage matched and no stage was built again; the sign-off command and
the own checks ran on the layout of ``release-1.0``. With ``--release`` an
open item fails, and without ``--record`` the record check compares the run
with ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 470 s
   PASS  slack        36 of 36 items passed, 2222 s
   PASS  ir           2 of 2 items passed, 3164 s
   PASS  drc          3 of 3 items passed, 3425 s
   PASS  mutants      2 of 2 items passed, 3513 s
   PASS  clocks       22 of 22 items passed, 4572 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off command ended with SIGNOFF PASS
   signoff: own checks missed, listed in signoff/pending: none
   signoff: own checks missed, not listed: none
   signoff: listed own keys whose check passed, to be removed: none
   signoff: signed off, every own check passed

The figures are those of run ``release-1.0``: setup +74.5 ps at SS, hold
+13.5 ps at FF, 126.24 mW, 818,890 um of wire, 68,060 synthesized cells. The
run took 81 minutes, longer than ``release-1.0`` because CI ran beside it for
its first 21 minutes.
