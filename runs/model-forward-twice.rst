Two changes of FORWARD_DISABLE in one model run (run model-forward-twice)
=========================================================================

The pipeline model had been run with at most one change of the core's copy of
``FORWARD_DISABLE``. An earlier run with two changes was stopped at 1.6
million states after 286 s. This run let both two-change configurations run to
the end, each alone with ``MODEL_TIME_LIMIT=10800`` (three hours) and two
threads, with rumur 2025.02.02 and the C built with ``-O2 -mcx16``, on the
model of this commit. A fifth cover was added first,
``decision_at_second_change``: a new read decided in the cycle of the second
change, which holds trivially where fewer than two changes are allowed.

.. code-block:: text

   model pipeline_forward_twice: pass, 2103508 states in 341 s
   model pipeline_forward_twice_cleared: pass, 2269460 states in 440 s
   model pipeline: pass, 751338 states in 135 s
   model pipeline_forward_set: pass, 1236712 states in 253 s
   model pipeline_forward_cleared: pass, 1402664 states in 234 s
   model fault_forward_dropped: counterexample found (read decided with forwarding on sent to media)
   model fault_waiting_read_forwarded: counterexample found (read decided with forwarding off reads staging)

Both two-change runs ended decided, with no error, no deadlock and every cover
reached:

.. code-block:: text

   cover "decision_at_release" hit 1579424 times
   cover "forward_at_release" hit 1078056 times
   cover "decision_at_setting_change" hit 6461952 times
   cover "release_and_change_at_decision" hit 618464 times
   cover "decision_at_second_change" hit 3634904 times

The three runs of ``make model`` on the pipeline model and the two
counterexamples of the bit were run again after the cover was added, with the
state counts of before. The times are longer than in the protocol model
document because the machine was shared with a layout run.

A copy of the model whose cycle rule allows only one change, run with
``FORWARD_OFF_CHANGES`` at 2 and no timeout, failed on the new cover alone
(1 error, ``cover "decision_at_second_change" not hit``), so the cover is seen
to fail where no second change can be reached.

The message model was not run again; it has no ``FORWARD_DISABLE``.
