Release 2.1 under the release bars (run release-2.1-bars)
=========================================================

``make -k signoff THREADS=8 SIGNOFF_ARGS="-j 8 --release"`` on a clean
checkout of eb776e5, the commit that holds the ``runs/signoff.csv`` of run
``release-2.1``, with the lock folder beside it and the build of run
``release-2.1`` copied in. Every stage stamp matched the committed flow, so
no stage was redone, and the sign-off command judged the layout of run
``release-2.1``. The run was pinned to cores 7 to 14 and took 91 minutes.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 2562 s
           note: survivor 93 (control): rtl/wgu_group_table.sv:530: u_group_table.done_kept[4] stuck at 0 in 'done_count <= done_popped;', in the logic of u_group_table.done_count (Yosys's $mux, pin A, bit 4 of 6)
           note: survivor 111 (control): rtl/wgu_staging.sv:58: bit 0 of a constant inverted in 'forward_read <= 1'b0;', in the logic of u_staging.forward_read
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wgu_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff_1100: the sign-off command ended with SIGNOFF PASS
   signoff_1100: own checks missed, listed in signoff/pending: extra_gatesim
   signoff_1100: not signed off, every miss is listed in signoff/pending
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wgu: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hold margin: hold_slack_func_FF_ns +11.8 ps meets the margin of 10 ps
   signoff: signed off, every own check passed

Under the bars the coverage and mutant checks count the design's own bench
alone: lines 99.6% (1,115 of 1,119) and branches 99.5% (379 of 381), and
100% of the mutants with 90% of the control mutants (18 of 20), the figures
of release 2.0's bars. The two control survivors are those of release 2.0:
mutant 93, which the boundary bench's ``test=done_full`` catches when every
bench counts, and mutant 111, which no bench catches. The record compared 23
of 23 figures of each configuration within its tolerance, and the lock check
passed against the lock folder.
