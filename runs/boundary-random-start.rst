Boundary bench from a random start (run boundary-random-start)
==============================================================

The boundary bench was built in Verilator as the sign-off command builds it
(``--x-initial unique --x-assign unique``) and run on the RTL of 4a9a7c5
with ``+verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 6, at
1.0 and 0.909 ns. Seeds 1, 2, 3 and 6 failed every one of its six runs at
both periods, and seeds 4 and 5 passed:

.. code-block:: text

   BENCH FAIL at 1.4 ns in test rates: return_out differs from the two-stage model at clk_core cycle 1 (test_mode 0, bits 392179995bc5cacdfbc34914868b5a18b29758d4de73fcff74cd097c205cce08ab78cd3d)

Run ``bench-edges-1100`` saw the same message from seed 3 on the final
netlist.

Cause
-----

The bench's model of the core reset synchronizer started as if the pin had
been low for two edges already, so it held the return stages cleared from the
first ``clk_core`` edge and compared ``return_out`` with zero from the
second. From a random start the synchronizer's flops hold any value until
they have sampled the pin twice, and the interface holds the domain in reset
from the third edge after the pin falls (interface, section Clocks and
resets). Until then ``return_out`` is whatever its register started with.
The bench also took a response beat or a completion that a random output
register showed in those edges, although no check failed on one.

Fix
---

The model counts the edges at which the synchronizer has sampled the pin and
knows its output only from the third edge, or at once with ``test_mode`` at 1.
Nothing is judged until the first edge at which the model holds the domain in
reset: not ``return_out``, and no response beat or completion is recorded.
From that edge on every check is as before, and each later core reset is
modelled as it was.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - six runs, random starts of seeds 1 to 6, 1.0 ns
     - 12 of 36 pass (seeds 4 and 5)
     - 36 of 36 pass
   * - the same at 0.909 ns
     - 12 of 36 pass
     - 36 of 36 pass
   * - six runs from the bench's own start, 1.0 and 0.909 ns
     - 12 of 12 pass
     - 12 of 12 pass, logs equal line for line
   * - first edge at which ``return_out`` is judged
     - 2
     - 4

Three broken RTL copies of the return path, outside the repository, show that
the checks after reset still fail on a wrong word: ``return_out`` with bit 7
inverted (``test=return_path`` 5,050 errors at 1.0 ns and 5,391 at 0.909 ns,
``test=rates`` 1,563 and 1,696), stages that the core reset does not clear
(``test=return_path`` 659 and 723 errors, the first at cycle 3, also from a
random start of seed 3), and ``return_out`` held at 1 in reset (654 and 718
errors, the first at cycle 3 from seed 3).

Not checked
-----------

The fixed bench was not run on a netlist, because the sign-off command runs
only the main bench at gate level and no netlist simulation of this bench was
built here. The forward-off bench has the same weakness and was not changed:
from random starts of seeds 1 to 6 it fails every run in seeds 1, 2, 3, 5 and
6 at both periods, at its first edges, with "response beat for unknown read",
because it takes response beats before the core reset has acted.
