Clock edges of the main bench at 0.909 ns (run bench-edges-1100)
================================================================

Run ``grade-1100-signoff`` failed one gate-level run at 0.909 ns, on the
final netlist only, from every start:

.. code-block:: text

   fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL at 25565770 ns, core cycle 28094:
   CNT_ACK_ERRORS reads 2 after an acknowledge sampled at the clk_media edge 1 after rst_core_n rose with test_mode at 1, expected 1

The same run passed on the RTL and on the synthesized netlist at 0.909 ns,
and on the final netlist at 1.0, 0.95, 0.92 and 0.9 ns.

Cause
-----

The main bench drove ``clk_core`` with a half period of ``core_period_ns /
2``, ``clk_media`` from 0.31 ns with a half period of 0.625 ns and ``pclk``
from 0.77 ns, and applied stimulus 0.2 ns after ``clk_media`` edges. At 1 ps
precision 0.4545 ns becomes 455 ps, so the clock ran at 910 ps and its rising
edges met ``clk_media`` rising edges, and the stimulus timed from them, every
113.75 ns; at 1.0 ns they never meet. An edge monitor in a copy of the bench
found the one reset pin change in the step of a core edge with ``test_mode``
at 1:

.. code-block:: text

   COINCIDE rst_core_n / clk_core rise at 25478.635 ns, test_mode 1

With ``test_mode`` at 1 the reset pin reaches the flops directly, so the pin
and the clock changed in one time step, a race that the final netlist, with
its clock buffers, resolved differently from the RTL. Moved to a core edge
plus -400 to +100 ps the release passed; at exactly 0 ps it failed, on the
RTL too once forced there.

Fix
---

Every ``clk_media`` and ``pclk`` edge and every stimulus delay of the main
bench lies on a 5 ps grid. The ``clk_core`` half period is rounded to 5 ps
and the clock starts 2 ps later, so its edges lie 2 ps off that grid at any
period. At 1.0 ns only ``clk_core`` and the stimulus timed from it move, by
2 ps, and every log of the bench at 1.0 ns (RTL, synthesized and final
netlist) gives the figures of before. At 0.909 ns the clock still applies
910 ps.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - gate-level ``test=core_reset`` on the final netlist, 0.909 ns
     - fails from every start
     - passes from every start
   * - ``bench`` and ``gatesim`` of ``wgu_1100``
     - 17 of 17, 23 of 24
     - 17 of 17, 24 of 24
   * - ``bench`` and ``gatesim`` of ``wgu``
     - 17 of 17, 24 of 24
     - 17 of 17, 24 of 24
   * - sustained writes at 0.909 ns, 4, 5 and 16 lines
     - 1460; 1545, 1508, 1415
     - 1442; 1546, 1510, 1416

A copy of the fixed bench that puts that release back on a core edge fails
again from every start. From 0.6 to 1.333 ns no clock edges coincide in the
main bench and no reset pin with ``test_mode`` at 1 meets a core edge.

Left as they are
----------------

Some pin changes still fall in the step of the edge that timed them: the
first cut and release of ``test=core_reset`` on ``clk_media`` edges, resets
after an APB access on ``pclk`` edges, ``test_mode`` switches, and host
inputs cleared while the core is held in reset. Each is a ``test_mode`` 0
input to a synchronizer or a signal that no running flop samples, and a copy
that applies each 1 ps later passes all twelve runs at both periods.

The boundary and forward-off benches use the old clock scheme, so their
clocks' edges also meet at 0.909 ns; none of their runs failed, and they run
only on the RTL (the sign-off's gate-level check runs the main bench).
``test=return_path`` of the boundary bench changes ``rst_media_n`` and
``presetn`` with ``test_mode`` at 1 on ``clk_core`` edges, and passed on the
final netlist from three starts at both periods. From a random start (seed 3)
every run of the boundary bench fails at cycle 1 on the final netlist
("return_out differs from the two-stage model at clk_core cycle 1"), and on
the RTL with random initialisation in 4 of 6 seeds, because it judges
``return_out`` before the core reset has acted. The sign-off command runs that
bench only in its coverage and mutant runs on the RTL, where it passed, so
this is not seen there; it is listed as a weakness of the bench.
