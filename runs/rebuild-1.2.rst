Release 1.2 rebuilt from its commit (run rebuild-1.2)
=====================================================

Release 1.2 was rebuilt as the README says, from a fresh build folder: a
worktree of faf609b in ``/var/tmp/wgu-releases/wgu-1.2``, a folder that holds
no lock of a later release, and ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8"``
under ``taskset`` on eight cores that other runs shared. Release 1.2's own
``make signoff`` synthesized and built release 1.1.1's layout, unpacked and
built release 1.0's layout for the frozen check, made the metal change of
release 1.2 on the 1.1.1 layout and signed off both configurations with their
own checks. It took 75 minutes.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wgu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: signed off, every own check passed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wgu-1.2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff_1_2: signed off, every own check passed

Without ``--record`` the sign-off command compared each configuration's
figures with the ``runs/signoff.csv`` of that commit, the file that run
``release-1.2`` wrote, and passed. Every one of the 42 recorded figures (21
for each configuration) is equal to the recorded value, not only within the
command's 2%: setup +66.2 and +63.9 ps, hold +12.3 ps, power 109.889 and
109.892 mW, logic power 18.35 mW, wire length 755,648 and 756,738 um, and
the rest. The frozen check of the metal change counted no cell added,
removed, moved or resized.

The one difference from run ``release-1.2`` is the lock check. That run had
the lock of its time beside its checkout and passed it, while here the
worktree has none, so the check had nothing to compare, as the README's
rebuild procedure intends. The lock of release 1.2 was not compared in this
run.
