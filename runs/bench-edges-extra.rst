Clock edges of the boundary and forward-off benches (run bench-edges-extra)
===========================================================================

The boundary and forward-off benches kept the old clock scheme after the main
bench was mended (run ``bench-edges-1100``). An edge monitor, bound to the
unit in scratch builds of both benches and not committed, recorded at every
``clk_core`` edge each other input of the unit that changed in the same time
step. Every run of both benches was built in Verilator and run on the RTL of
4a9a7c5 at 1.0 and 0.909 ns. With the benches of 0254fa3 the monitor counted
these core edges, over all runs of each bench, by the input that changed in
their step:

.. code-block:: text

   boundary, 0.909 ns: clk_media 666, pclk 82, media_ack_valid 25, media_wr_credit 23, media_ack_tag 14, media_ack_log 5, apb_sel 2
   forward-off, 0.909 ns: clk_media 671, pclk 81, media_ack_valid 9, apb_sel 3, media_rd_credit 2, media_wr_credit 2, media_ack_log 1,
                          media_ack_tag 1, apb_enable 1, apb_write 1, apb_wdata 1
   both, 1.0 ns: presetn, rst_media_n and rst_core_n at 200, 220 and 250 ns, on a falling clk_core edge in every run

Every run passed all the same. The forward-off bench's ``test=apb_reset``
fails at 0.6, 0.7 and 0.8 ns with "after presetn: CNT_FORWARDED reads 1, the
model counts 0", which run ``bench-period-1100`` had found at 0.8 ns.

Cause
-----

Both benches toggled ``clk_core`` every ``core_period_ns / 2`` from time
zero. At 1 ps precision 0.909 ns gives 455 ps, so a core edge met a
``clk_media`` edge, and the media model's outputs driven at it, every
56.9 ns, and now and then a ``pclk`` edge or an APB signal applied 0.3 ns
after one. At 1.0 ns every whole nanosecond is a falling core edge, which the
first reset pins met. ``test=apb_reset`` raised ``presetn`` a fixed 0.4 ns
after a rising core edge, which is the falling edge at 0.8 ns and 55 ps
before it at 0.909 ns.

Fix
---

Both benches take the main bench's scheme. Every ``clk_media`` and ``pclk``
edge and every delay of the two benches lies on a 5 ps grid. The ``clk_core``
half period is rounded to 5 ps and the clock starts 2 ps late, so its edges
lie 2 ps off that grid at any period. ``presetn`` in ``test=apb_reset`` rises
0.4 of a core period after a rising edge, rounded to 5 ps: 400 ps at 1.0 ns as
before, and 365 ps at 0.909 ns, 90 ps before the falling edge.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - core edges in the step of a ``clk_media`` or ``pclk`` edge, 0.909 ns
     - 748 (boundary), 752 (forward-off)
     - 0, 0
   * - input changes timed from another clock or from time zero in the step of a core edge, 0.909 and 1.0 ns
     - 69 and 18 (boundary), 21 and 30 (forward-off)
     - 0
   * - boundary bench, 6 runs, and forward-off bench, 10 runs, at 1.0 and 0.909 ns
     - 32 of 32 pass
     - 32 of 32 pass, every log equal line for line
   * - ``test=apb_reset`` at 0.6, 0.7 and 0.8 ns
     - fails
     - passes
   * - forward-off wait, mean and longest, at 1.0 and 0.909 ns
     - 68 and 78, 74 and 86 cycles
     - the same
   * - ``test=release_queue_full``, read that lands in the cycle of the release
     - offset 7 at 1.0 ns, 6 at 0.909 ns
     - the same

Two broken copies of the fixed benches fail: with the 2 ps start removed the
monitor counts the same coincidences as before, and with ``presetn`` back at
a fixed 0.4 ns ``test=apb_reset`` fails again at 0.6, 0.7 and 0.8 ns. Swept
over 0.6, 0.7, 0.8, 0.85, 0.9, 0.95, 1.1, 1.2 and 1.333 ns, the fixed
benches fail only where the old ones also fail, for reasons of their own
(the phase windows of the two release sweeps at 0.7 ns, the forward-off
model's wait bound at 0.6 ns, and acknowledges at every ``clk_media`` cycle
in ``test=rates`` with the core slower than the media clock at 1.333 ns).
The old forward-off bench also failed ``test=release_queue_full`` at
1.333 ns, and the fixed one passes it.

Left as they are
----------------

Some inputs still change in the step of a core edge, each timed from a core
edge: the host inputs that both benches drive at the edge, the forward-off
bench's ``host_rsp_ready``, which follows ``host_rsp_last`` and a mode set
after a wait on an edge (7 in ``test=flip_write`` and
``test=flip_apb_reset``), ``test_mode`` after a wait
on an edge in the boundary bench's ``test=first_commit`` and
``test=return_path``, and the cut of ``rst_media_n`` and ``presetn`` in
``test=return_path``. At 1.0 ns the release of both in ``test=return_path``
comes 100 ns after a core edge, which is again a core edge, with ``test_mode``
at 1 for one release of ``rst_media_n``. That run judges only ``return_out``,
which neither reset touches. A copy that applies each of these changes 1 ps
later passes every run of both benches at both periods, with equal figures
save a one-cycle change in a stall bound of ``test=flip_write`` and the
completions counted in the last step of ``test=return_path``. Neither bench
was run on a netlist.
