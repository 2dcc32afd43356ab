Placed timing at 1.1 GHz (run grade-1100-place)
===============================================

The first placements with ``clk_core`` at 909 ps. Each was made from a clean
synthesis at the grade's period, with the flow of its commit, eight threads
on eight cores (``make finish THREADS=8 PIN="taskset -c 0-7"``, which stopped
at the route stage's first global route; see run ``route-mouth-1100``). The
placed figures are setup at SS with scan flops, clock gates, 5% OCV, 27.3 ps
of uncertainty and the planned macro clock latencies on the macro clock pins,
clocks ideal.

First placement
---------------

Commit 7a56ade, with release 1.2's RTL folded in and the macro latencies set,
gave -34.5 ps over four endpoints:

.. code-block:: text

   ideal clocks: 384 clock gates lead their registers by 60 ps while clocks are ideal
   placed: clk_core worst slack -34.5 ps, total negative -108.7 ps over 4 endpoints
   -34.5  u_staging.forward_data[91]$_DFF_P_/D <- u_staging.forward_read_bank[0]$_DFF_P_/QN
   -16.8  u_group_table.older[560]$_DFFE_PP_/SI <- scan_in[14]

The forward bank mux register captured at -60 ps: the lead set on each clock
gate's clock pin also reached the registers behind the gate, so every one of
the 15,100 gated registers was timed 60 ps early at capture and at launch.
With those clock pins set back to zero the same path has +25.5 ps. The flow
now sets them to zero (7ee8094), and the table below times the placement of
7a56ade again with that correction.

Path table
----------

``make path-table`` times the rows of the 1.1 GHz path table (specification,
section Long paths at 1.1 GHz). Before: the placement of 7a56ade, timed again
with the gated registers at zero. Middle: RTL of 4a9a7c5 with the flow of
7ee8094. After: the build of 857ad15, which adds the pin-edge strips of run
``route-mouth-1100``.

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.2 sign-off, 1.0 GHz
     - before
     - RTL changes
     - after
   * - ``decision_media``
     - +63.9
     - +63.7
     - +63.7
     - +58.7
   * - ``done_count`` from ``host_done_ready``
     - +65.0
     - +71.5
     - +178.2
     - over +106.4
   * - ``decision_forward``
     - +79.5
     - +56.6
     - +69.0
     - +79.6
   * - ``event_forwarded``
     - +84.8
     - +66.3
     - +69.5
     - +81.5
   * - response gate enables from ``host_rsp_ready``
     - +93.6
     - +179.8
     - +110.8
     - +115.4
   * - any register from ``host_rsp_ready``
     - +102.3
     - +48.4
     - +82.5
     - +78.2
   * - ``sequence_current``
     - +161.4
     - +175.1
     - +170.7
     - +186.9
   * - ``return_in`` to ``east_stage``
     - +191.4
     - +226.6
     - +234.5
     - +227.9
   * - decision register to an SRAM address
     - +179.6
     - +202.5
     - +141.5
     - +136.9
   * - any register to an SRAM address
     - +177.8
     - +125.0
     - +92.8
     - +119.6
   * - scan outputs, ``func``
     - +204.2
     - -51.3
     - -22.3
     - +10.9
   * - worst ``clk_core``, ``func``
     - +63.9
     - -51.3 (7 endpoints)
     - -22.3 (3 endpoints)
     - +7.1 (none)
   * - worst ``clk_core``, ``shift``
     - +378.6
     - \-
     - +4,517.7
     - +4,535.7

The fixes are in the specification's table. The placed figures of the
decision path do not show release 1.2's 65 to 70 ps loss, which was measured
on the routed layout with propagated clocks. At placement the cone itself
limits the path, before and after the exit register took the AO32x1 out of
it, so its effect is judged on the routed layout (run ``grade-1100-trial``).
The done counter's path from the ready pin gained 107 ps, and the counter's
worst path now starts at the table state.

The tree stage of the final build repaired ``clk_core`` to +13.5 ps at SS
with hold at +6.6 ps at FF, on estimated parasitics.

Not checked here: routed timing and the sign-off, which run
``grade-1100-trial`` gives for the 1.1 GHz grade on the same build.
