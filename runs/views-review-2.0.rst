Review of the release 2.0 hand-off views (run views-review-2.0)
===============================================================

The views in ``build/wgu/views/`` were timed in a chip session written for
the review, outside the repository, with the layout tool's timer on three
threads. The top ``chip_top`` holds the block's abstract and timing model as
``u_wgu0``, with each port wired to a top port of the same name, and reads
the kit's libraries of one corner, the grade's model and the grade's
hand-off constraints. The macro Liberty files were loaded in every case but
one. Flat timing of the block's netlist and SPEF in the same constraints was
taken in a second session at SS, and the flat records that ``make views``
left in ``build/wgu/views_chip/`` were read for FF. The findings are in
*Design review*, section Review of the release 2.0 hand-off views.

These views are not those of run ``views-2.0``. They were written from a
later database after the ECO stage, and their comparison gives ``host_*``
input setup 33.4 ps at SS in grade 1100 (34.9 ps in run ``views-2.0``) and a
``clk_core`` far-end latency of 234.830 / 279.209 ps at SS (236.315 /
277.645 ps in the integration notes). The figures below are of these views.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - what was changed in the chip session
     - scenes
   * - ``plain``
     - nothing: the grade's files as handed off
     - grade 1100, ``func`` and ``shift`` at SS and FF
   * - ``nomacro``
     - the SRAM and register file Liberty files left out
     - grade 1100, ``func`` at SS
   * - ``chiplat``
     - 30 ps of source latency on ``clk_core`` and ``clk_media`` for the
       chip's tree ahead of the block's pins, far-end clocks as written
     - grade 1100, ``func`` at SS and FF
   * - ``portmean``
     - far-end clocks moved to the port registers' mean of the clock report
       (``clk_core`` +3.5 ps at FF and -0.7 ps at SS, ``clk_media`` +6.0 and
       +4.1 ps, ``pclk`` +2.3 and -0.8 ps)
     - grade 1100, ``func`` at SS and FF

In ``plain`` the constraints read without error, with ``clk_core`` at
909 ps, 27.3 ps of setup and 8 ps of hold uncertainty, and every crossing and
reset bound at 909 ps. The minimum period check on the model's clock pin
gave:

.. code-block:: text

   Pin: u_wgu0/clk_core
            909.00   period
           -889.76   min period
   ---------------------------------------------------------
             19.24   slack (MET)

In ``nomacro`` the timer warned four times that the macro cells named by the
derates were not found, and every port slack was the same as in ``plain``.

Port slacks
-----------

Slacks in ps, setup / hold, grade 1100 in ``func``. The flat column is the
record of ``make views``.

.. list-table::
   :header-rows: 1

   * - port
     - corner
     - ``plain``
     - flat
     - ``chiplat``
     - ``portmean``
   * - ``host_rsp_ready``
     - SS
     - 33.4 / 90.5
     - 33.6 / 90.5
     - 63.4 / 60.5
     - 34.1 / 89.8
   * - ``host_wr_valid``
     - FF
     - 357.6 / 38.0
     - 357.6 / 38.0
     - 387.6 / 8.0
     - 354.1 / 41.5
   * - ``media_wr_credit``
     - SS
     - 440.8 / 104.9
     - 440.7 / 105.0
     - 470.8 / 74.9
     - 436.7 / 109.0
   * - ``media_wr_valid``
     - FF
     - 573.2 / 42.0
     - 573.8 / 41.7
     - 543.2 / 72.0
     - 579.2 / 36.0
   * - ``return_in[20]``
     - SS
     - 129.4 / 113.4
     - 133.5 / 109.8
     - 159.4 / 83.4
     - 130.1 / 112.7
   * - ``return_in[150]``
     - FF
     - 267.0 / 32.8
     - 270.2 / 29.3
     - 297.0 / 2.8
     - 263.5 / 36.3
   * - ``return_out[0]``
     - FF
     - 296.0 / 20.3
     - 296.3 / 20.3
     - 266.0 / 50.3
     - 299.5 / 16.8

With the chip's 30 ps left out of the far-end clocks, every input moves by
30 ps toward setup and every output toward hold, so the chip reads
``return_in[150]`` hold 2.8 ps and ``return_out[0]`` hold 50.3 ps (J1).
Moving the far end to the port registers' mean costs 3.5 ps of output hold
on ``clk_core`` and 6.0 ps on ``clk_media`` at FF (J2).

Return bus
----------

The flat session at SS traced bit 20 from pin to pin:

.. code-block:: text

   return_in[20] to u_return_path.east_stage[20]          setup 133.5   hold 109.8
   u_return_path.east_stage[20] to u_return_path.return_out[20]   setup 446.3
   u_return_path.return_out[20] to return_out[20]                 hold 79.2

The input path carries two hold buffers (62 ps at SS) beside the port
buffer, and the east stage's clock arrives at 237.5 ps early at SS. The bus
is registered twice on ``clk_core``, which gives the two cycles that the notes
state.

Scan shift
----------

In ``shift`` at 10 ns on every clock ``scan_in[0]`` had 5,297.0 ps of setup
and 245.3 ps of hold at SS (115.0 ps at FF), and ``scan_out[3]`` 5,443.5 ps and
56.6 ps at FF. ``scan_out[16]`` on ``clk_media`` had 61.1 ps of hold at FF.
Nothing was found wrong with the scan views; the budgets stated as fractions
of the period are finding J4.

Not checked
-----------

The grade 1000 files were compared with grade 1100 by text and read only
through the chip session of ``make views``. The ``shift`` cases other than
``plain``, a chip with its own registers and tree in place of far-end clocks,
another timer, and the LEF and GDS at a chip were not run. No file of
``flow/`` or of the notes was changed.
