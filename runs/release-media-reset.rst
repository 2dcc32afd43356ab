Wait released during a media reset (run release-media-reset)
============================================================

With ``CTRL.FORWARD_DISABLE`` at 1 a read that matches a SEALED group waits
in the decision stage until the group is released, and then the exit
register ``decision_released`` pushes it into the media read queue. The push
is refused while the queue is full, which ``test=release_queue_full`` covers
(design review, H1), and while a media reset holds the queue's core side,
which no run reached. The forward-off bench gets ``test=release_media_reset``
for the second case.

The run
-------

A one-line group is SEALED and its line is on media with the acknowledge
held. A read of that line waits on it, and a read of a released group's line
is decided behind it. The acknowledge is let go at the fixed phase of the two
clocks that the bench's release sweeps use, and ``rst_media_n`` falls 0.1 ns
after the third, fourth and fifth core edge after the clock edge at which the
acknowledge enters the crossing, one attempt each. The hold then reaches the
core in the cycle of the release, in the next cycle, and in the first cycle
of the exit to media, in which the push is refused. ``rst_media_n`` stays low
for 100 ns. The run checks that the stall count read during the reset does
not move afterwards (the wait ended inside the reset), that nothing reached
media before the reset ended, that ``CNT_READS_DROPPED`` does not move, that
the released read then reaches media once, ahead of the read behind it, with
the right word on ``return_out``, and that the counters match the reference
model after each attempt. The three offsets were chosen from a sweep of 1 to
10 in a scratch copy with the exit register, the hold and the push traced:

.. list-table::
   :header-rows: 1

   * - offset (core edges)
     - at 0.8, 0.909, 0.95, 1.0 and 1.1 ns
   * - 1, 2
     - the reset reaches the core before the acknowledge, which is lost, so
       the group is released only by the replay after the reset
   * - 3, 4, 5
     - the hold reaches the core 0, 1 and 2 cycles after the release, and
       the read leaves about 9 ns after the reset ends
   * - 6 to 10
     - the read is pushed before the hold and dropped with the queue
       (``CNT_READS_DROPPED`` rises), none sent to media

Counting the core edges from the clock edge at which the acknowledge enters
the crossing, and not from the acknowledge at the port, gives the same cycles
at every period tried. Counted from the port, the window was offsets 5 to 7
at 1.0 ns and 4 to 6 at 0.909 ns, because the acknowledge takes 8 core
cycles to release the group at 1.0 ns and 7 at 0.909 ns.

.. code-block:: text

   attempt 2: rst_media_n fell 5 core edges after the acknowledge entered the crossing, read 005 sent 9.8 ns after the reset ended, stall cycles 436
   attempt 2: forwarded 0, media reads 6, stall cycles 436 (model 0, 6, 412 to 436)
   test release_media_reset: 6 reads taken, 6 media reads, 4 completions, 3786 ns
   BENCH PASS

Mutants
-------

Two broken copies of ``rtl/wgu_conflict.sv``, outside the repository, stand
for a released read that the reset drops or sends twice. The first completes
a released read while the media reset holds the queue
(``decision_released & (media_push_ready | media_hold)``). The second marks a
released read that saw the hold and does not complete it at its first
accepted push, so it is pushed again in the next cycle.

.. list-table::
   :header-rows: 1

   * - copy
     - earlier runs, 1.0 and 0.909 ns
     - ``test=release_media_reset``, 1.0 and 0.909 ns
   * - drop
     - 28 of 28 pass at each (main bench 12, boundary 6, forward-off 10)
     - fails, 10 errors: "read 001 not finished after 2000 cycles",
       "CNT_MEDIA_READS reads 3 after 6 reads bound for media"
   * - repeat
     - 28 of 28 pass at each
     - fails, 10 errors: "read 001 sent to media twice", "CNT_MEDIA_READS
       reads 3, the model counts 2"
   * - H1's copy, a released read completed without ``media_push_ready``
     - (fails ``test=release_queue_full``)
     - fails, 10 errors

Each check of the run also failed once on a broken copy of the bench: the
offsets 1 and 2 of the sweep ("the read still waited during the media
reset"), offsets 6 to 10 ("CNT_READS_DROPPED rose from 0 to 1"), a first
offset of 20 ("a read reached media before the media reset ended", and 0 of 3
held), and the order check inverted.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - forward-off bench runs
     - 10
     - 11 (the limit is 12)
   * - forward-off bench, all runs at 1.0 and 0.909 ns
     - 10 of 10 pass
     - 11 of 11 pass, the first ten logs equal line for line
   * - reads released during a media reset and held, 1.0 and 0.909 ns
     - none run
     - 3 of 3 at each
   * - simulation time of the new run, 1.0 and 0.909 ns
     - \-
     - 3.79 and 3.77 us, under 0.1 s of CPU each

Sign-off checks
---------------

On da0a90e, ``signoff run signoff/wgu_1100.toml --only coverage,mutants``
ran every bench at 0.909 ns, the new run among them, and ``--only bench``
passed under both configurations (17 of 17 items each, the main bench alone).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 558 s
           note: survivor 111 (control): rtl/wgu_staging.sv:58: bit 0 of a constant inverted in 'forward_read <= 1'b0;', in the logic of u_staging.forward_read

Lines are at 99.8% (1,103 of 1,105) and branches at 99.7% (377 of 378),
mutants at 30 of 30 and control mutants at 19 of 20, the figures of run
``bench-period-1100``, with the same survivor.

Not checked
-----------

The stall counts of the three attempts at 1.0 ns are at the top of the
reference model's range (144 of 136 to 144), as in ``test=media_reset``,
because the release follows the acknowledge by 8 core cycles at the phase
that the bench fixes, and the model allows exactly 8. The model keys line
acknowledges by tag and marks a group released at its acknowledge on the
port, so an acknowledge that the reset loses (offsets 1 and 2) breaks the
model rather than the unit. That case is not a run. The read queue was empty
at each reset, so a released read held together with reads that the reset
drops from the queue was not tried. The new run was not run on a netlist.
