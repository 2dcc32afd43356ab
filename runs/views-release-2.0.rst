Hand-off views of the released layout (run views-release-2.0)
=============================================================

The fixes of *Design review*, section Review of the release 2.0 hand-off
views, were applied to the flow (commits 1706fcf, 07f5591 and a06b7ac), and
``make views THREADS=4 PIN="taskset -c 8-11"`` was run on the build of the
released layout, whose stage stamps matched. The final database, netlist,
GDS and DEF and the database after the ECO stage were marked old (``-o``),
so no layout stage and no clock report could be redone. The LEF, SPEF,
models, netlist and GDS were up to date. The eight hand-off constraints,
their checks with flat timing, the schedule and the eight chip sessions were
written again in 46 s:

.. code-block:: text

   sdc check: wgu_1100_func_ss.sdc on wgu.v, 64645 cells, 1726 ports, setup timed at 1721 and hold at 1718, largest difference 0.0004 ps (media_ack_log slack_max)
   schedule: 16 pins in build/wgu/views/wgu_schedule.txt, within 0.05 ps of build/wgu/clock_report.log (limit 0.5)
   compare: grade 1100 (clk_core 909 ps), 24 groups, 3 clocks and 2 test controls in 4 scenes, model / flat (difference) in ps, bounds 10 ps at inputs, 3 ps at outputs and clock latencies, 5 ps of input hold optimism, 0 misses
   compare: grade 1000 (clk_core 1000 ps), 24 groups, 3 clocks and 2 test controls in 4 scenes, model / flat (difference) in ps, bounds 10 ps at inputs, 3 ps at outputs and clock latencies, 5 ps of input hold optimism, 0 misses

All eight SDC checks passed, with the largest difference 0.0010 ps
(``media_wr_valid`` in ``shift`` at FF). ``make views-table`` then wrote the
tables of the integration notes, section Release 2.0, from these views.

Chip sessions
-------------

Worst slack in ps, model / flat, grade 1100 in ``func``, and the largest
difference at one port over both modes and corners. Grade 1000 differs only
in setup slack, 88.3 ps more at every ``clk_core`` group and 91.0 ps more at
the reset pins.

.. list-table::
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
     - largest at one port
   * - ``host_*``
     - 33.4 / 33.6
     - 17.5 / 17.3
     - 122.2 / 122.3
     - 26.4 / 26.4
     - -1.4 (``host_rd_addr[44]``)
   * - ``return_*``
     - 104.8 / 104.9
     - 17.6 / 15.9
     - 137.4 / 137.8
     - 18.3 / 18.3
     - -4.1 (``return_in[20]``)
   * - ``media_*``
     - 440.8 / 440.7
     - 23.5 / 23.8
     - 373.4 / 374.1
     - 36.7 / 36.3
     - -1.0 (``media_wr_data[67]``)
   * - ``apb_*``
     - 5298.4 / 5302.9
     - 19.2 / 18.2
     - 5277.1 / 5277.5
     - 50.0 / 49.9
     - -4.6 (``apb_addr[3]``)
   * - ``scan_*``
     - 78.7 / 78.6
     - 26.7 / 26.7
     - 77.2 / 77.7
     - 56.6 / 56.7
     - -1.0 (``scan_out[18]``)
   * - resets
     - 568.8 / 568.9
     - \-
     - \-
     - \-
     - -0.6 (``rst_media_n``)

The clock latencies agree within 0.7 ps (``clk_media`` falling edge) and the
loads of the test controls within 0.00 fF. The comparison now prints the
far-end targets:

.. code-block:: text

   clock      corner sinks  latest  mean of all   far-end source        ports  port mean     port less all
   clk_core   SS     16531  299.3   257.0         234.830 / 279.209     1231   256.4         -0.6
   clk_media  SS     1792   180.0   158.9         145.960 / 171.845     361    163.0         +4.1
   pclk       SS     241    122.4   109.7         101.405 / 117.890     81     108.9         -0.8
   clk_core   FF     16531  191.0   159.5         147.237 / 171.837     1231   163.1         +3.6
   clk_media  FF     1792   115.1   97.6          90.402 / 104.868      361    103.6         +6.0
   pclk       FF     241    76.3    67.3          61.896 / 72.297       81     69.6          +2.3

The models give ``clk_core`` a minimum period of 889.8 / 493.2 ps in
``func`` at SS / FF in grade 1100 and 892.5 / 495.9 ps in grade 1000, 1,162.5
/ 765.9 ps in ``shift`` at both, and tree arcs of 166.4 to 282.0 ps at SS.

Chip latency at the pins
------------------------

A scratch chip session outside the repository read the grade 1100 ``func``
files at SS and FF through a wrapper that set ``clk_core_pin_latency`` and
``clk_media_pin_latency`` to 30, sourced the hand-off constraints and gave
``clk_core`` and ``clk_media`` 30 ps of source latency. Flat timing of the
netlist was read the same way. A second chip session gave the clocks the
30 ps and left the variables unset, as the files of run ``views-review-2.0``
would have.

.. list-table::
   :header-rows: 1

   * - port, FF, setup / hold (ps)
     - no chip latency
     - 30 ps, variables set
     - flat, 30 ps, variables set
     - 30 ps, variables unset
   * - ``host_wr_valid``
     - 357.6 / 38.0
     - 357.6 / 38.0
     - 357.6 / 38.0
     - 387.6 / 8.0
   * - ``return_in[150]``
     - 267.0 / 32.8
     - 267.0 / 32.8
     - 270.2 / 29.3
     - 297.0 / 2.8
   * - ``return_out[0]``
     - 296.0 / 20.3
     - 296.0 / 20.3
     - 296.3 / 20.3
     - 266.0 / 50.3
   * - ``media_wr_valid``
     - 573.2 / 42.0
     - 573.2 / 42.0
     - 573.8 / 41.7
     - 543.2 / 72.0

With the variables set every port slack of the chip session was within
0.0001 ps of the session without chip latency, and flat timing within
0.0002 ps of its record, at both corners. The comparison of the two gave
"12 groups, 3 clocks and 2 test controls in 2 scenes ... 0 misses". With the
variables unset it gave 32 misses, every input 30 ps toward setup and every
output 30 ps toward hold. The flat session also passed the SDC check against
the committed port slacks, largest difference 0.0004 ps.

Checks seen to fail
-------------------

The three shifted targets still fail the comparison with their own miss
alone, and so pass:

.. code-block:: text

   make views-check-shifted
   MISS 1100_func_ss host_* input setup: model 33.4 ps, flat 33.6 ps, port host_wr_valid off by -29.9 ps, bound 10 ps
   make views-check-shifted-latency
   MISS 1100_func_ss clk_core latest rise: model 290.2 ps, flat 285.0 ps, off by 5.2 ps, bound 3 ps
   MISS 1100_func_ss clk_core latest fall: model 298.2 ps, flat 292.9 ps, off by 5.3 ps, bound 3 ps
   make views-check-shifted-hold
   MISS 1100_func_ss host_* input hold optimism: model 63.0 ps, flat 62.8 ps, port host_wr_valid 5.9 ps optimistic, bound 5 ps

The new parts failed on bad inputs: the comparison with a copy of the clock
report without the ``clk_media`` line at FF ("compare: no line of clk_media
at ff"), and the model table with a copy of ``wgu_1000_shift_ff.lib`` whose
tables start at a slew of 2 ps ("models: clk_core min_clock_tree_path ...
starts at a slew of 2") and with one whose ``max_clock_tree_path`` arcs were
renamed ("models: no max_clock_tree_path at clk_core").

Not checked
-----------

The comparison was not made to fail on a hand-off file without its far-end
latency lines. The pin latency variables were read by the layout tool only,
and the ``shift`` files and grade 1000 were not run with a chip latency. The
input hold optimism of 4.2 ps given in the notes is that of run
``views-2.0`` and was not measured again. ``make signoff`` was not run,
because the layout and the sign-off inputs did not change.

Again on the build of run release-2.0
-------------------------------------

``make views THREADS=4`` and ``make views-table`` were run on 685559f in a
copy of the build of run ``release-2.0`` (a fresh build of the same layout
from a clean checkout), with no layout stage redone. Every view was written
again, the eight SDC checks passed with the same largest differences
(0.0004 ps at ``media_ack_log``, 0.0010 ps at ``media_wr_valid``), both
chip sessions gave 0 misses, and every table that ``make views-table`` wrote
is equal, line for line, to the tables in the integration notes.
