rebuild-1.1
===========

Release 1.1 rebuilt from its tag as the README describes: ``git worktree add
../wgu-1.1 v1.1`` beside a checkout of main, then ``make -C ../wgu-1.1 signoff
THREADS=8 SIGNOFF_ARGS="-j 12"`` on a fresh build, which ran every stage of
release 1.1's flow and built release 1.0's layout from commit 76d24be for the
frozen check.

.. code-block:: text

   PASS  record       23 of 23 items passed
   SIGNOFF PASS wgu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signed off, every own check passed

The figures equalled those of run ``release-1.1``: setup +116.7 ps at SS, hold
+13.5 ps at FF, logic power 17.75 mW, 61,952 placed cells, 10,954.4 um2 of
cells. The record that the tag holds was compared and passed, so the flow of
release 1.1 rebuilds its layout exactly on this machine. Release 1.0 was not
signed off again this way; its layout was rebuilt by ``make v1.0-layout`` for
the frozen checks of runs ``release-1.1.1`` and ``rebuild-1.1``.
