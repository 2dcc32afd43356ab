Hand-off views of both speed grades (run views-2.0)
===================================================

``make views`` with the flow of commit db69ea9 on the build of 857ad15, the
layout that run ``grade-1100-signoff`` signed off at both grades, with every
stage stamp matching the committed flow (no layout stage was redone). It
wrote the LEF, the SPEF at SS and FF, the netlist, the skew schedule and the
GDS once, and for each grade (1100 with ``clk_core`` at 909 ps, 1000 with
1,000 ps) the timing models and hand-off constraints of both modes at SS and
FF, the flat timing of the netlist in those constraints and the chip
sessions. Every view passed its check, and both comparisons ended with no
miss:

.. code-block:: text

   sdc check: wgu_1100_func_ss.sdc on wgu.v, 64650 cells, 1726 ports, setup timed at 1721 and hold at 1718, largest difference 0.0005 ps (host_done_tag[3] slack_max)
   liberty: clk_core minimum period 889.8 ps
   schedule: 16 pins in build/wgu/views/wgu_schedule.txt, within 0.05 ps of build/wgu/clock_report.log (limit 0.5)
   compare: grade 1100 (clk_core 909 ps), 24 groups, 3 clocks and 2 test controls in 4 scenes, model / flat (difference) in ps, bounds 10 ps at inputs, 3 ps at outputs and clock latencies, 5 ps of input hold optimism, 0 misses
   compare: grade 1000 (clk_core 1000 ps), 24 groups, 3 clocks and 2 test controls in 4 scenes, model / flat (difference) in ps, bounds 10 ps at inputs, 3 ps at outputs and clock latencies, 5 ps of input hold optimism, 0 misses

With no view output left in the build and the clock report removed, ``make
views THREADS=4 PIN="taskset -c 8-11"`` wrote and checked both grades in
2 min 22.5 s (the LEF and both SPEF files 11 s, the eight models 52 s, the
eight hand-off constraints with their checks and flat timing 54 s, the
clock report and schedule 11 s, the GDS 6 s, the eight chip sessions and
both comparisons 9 s), and both tables came out equal to those of the first
run at three threads.

The two grades differ only in setup slack: 88.3 ps less at 909 ps at every
``clk_core`` port group (91 ps of period less 2.7 ps of uncertainty), and
91.0 ps less at the reset pins, whose bound of one core period takes no
uncertainty. Every difference between model and flat timing, every latency and
every load is the same at both grades. The tables of both chip sessions are
in the integration notes, section Release 2.0.

For the integration notes the same run took three figures of the layout.
The skew schedule ran the clock report again on the database after the ECO
stage, whose log was older than that database. The scan shift simulation of
the final netlist, with the command of ``make scan-flush`` at three threads,
gave "SCAN PASS: 20 chains, 18402 flops" (chains 0 to 2 of 1,025 flops, 3
to 15 of 1,024, 16 and 17 of 890, 18 of 118 and 19 of 117). The spare check
of ``make spare-check`` gave "918 spare and tie cells in 54 clusters,
122.82 um2" with every register within 34.3 um of each kind.

Clock latencies
---------------

The comparison now holds each clock pin's earliest and latest latency of
both edges, through the model's clock tree arcs in the chip session and over
the block's sinks in flat timing. A first trial on the same layout took both
with the hand-off constraints' derates in place:

.. code-block:: text

   flat    clk_core rise   167.40 (u_staging.bank[2].u_bank.u_high.u_macro/clk)   298.11 (u_staging.forward_data[69]$_DFF_P_/CLK)
   model   clk_core rise   176.10   284.40
   flat    pclk rise        95.04   122.44
   model   pclk rise        99.89   117.14

The model's tree arcs are written without the block's derates, as its other
delay arcs are, and the timer adds them to the pin's latency without the
chip's derates, so the model read the nominal tree against a derated one
(284.4 against 298.1 / 1.05 = 283.9 ps). Both sides are now taken with the
derates off, which measures what the arcs carry.

.. list-table::
   :header-rows: 1

   * - ``clk_core``, ``func`` at SS, rising edge
     - earliest, model / flat
     - latest, model / flat
   * - with the derates of the hand-off constraints
     - 176.1 / 167.4 (+8.7)
     - 284.4 / 298.1 (-13.7)
   * - with the derates off (this run)
     - 176.4 / 176.2 (+0.2)
     - 284.1 / 283.9 (+0.2)

The largest difference of this run is 0.7 ps, at the falling edge of
``clk_media``, against the 3 ps bound. A clock pin's latency reaches every
clock-to-output arc whole, so it takes the output bound.

Input hold
----------

The model read input hold up to 4.2 ps more slack than flat timing
(``apb_addr[3]``, 18.0 fF of port net, at SS in both modes), against 3.4 ps
in release 1.1.1 and 7.9 ps in release 1.0. Over the 737 timed inputs of
``func`` at SS the optimism follows the port net's capacitance (correlation
0.94): 0.3 ps at most below 4 fF, 3.1 ps from 4 to 8 fF, 3.4 ps from 8 to
12 fF and 4.2 ps above. The two timings of ``apb_addr[3]`` show where it
comes from:

.. code-block:: text

   flat   17.90   65.76   22.15  123.56 v apb_addr[3] (in)
          74.22   11.71  135.27 v input4/A (BUFx2_ASAP7_75t_R)
   model  17.90   56.87   27.16  128.56 v apb_addr[3] (in)

The model gives the pin the whole port net as one capacitance, so the
chip's ``BUFx4`` drives 17.9 fF with no resistance between and takes
27.2 ps, where flat timing sees the same net behind its wire and takes
22.2 ps. The model's arc still holds the wire's own delay to the port
buffer, measured from the pin. The data arrives 5.0 ps later in the model,
and the arc gives back 0.8 ps, which leaves 4.2 ps. Setup at the same port
reads 4.6 ps pessimistic for the same reason.

A mend in the model was tried and dropped: a copy with the smallest pin
capacitance of ``apb_addr[3]`` and ``return_in[20]`` set to their buffers'
input (0.6 fF) read their hold 33.0 and 24.4 ps pessimistic, because the
driver's delay into the wire's capacitance depends on the chip's driver and
a Liberty pin holds no resistance. The figure is bounded instead. The
comparison fails on more than 5 ps of input hold optimism in a group or at
any port, and the integration notes ask the chip for that margin on hold at
the block's inputs through the model.

Checks seen to fail
-------------------

Each new check failed on a bad input, on the grade 1100 views:

.. code-block:: text

   make views-check-shifted-latency (max_clock_tree_path of clk_core +5 ps)
   MISS 1100_func_ss clk_core latest rise: model 289.1 ps, flat 283.9 ps, off by 5.2 ps, bound 3 ps
   MISS 1100_func_ss clk_core latest fall: model 296.9 ps, flat 291.7 ps, off by 5.3 ps, bound 3 ps
   make views-check-shifted-hold (hold_rising of host_wr_valid -6 ps)
   MISS 1100_func_ss host_* input hold optimism: model 64.5 ps, flat 64.3 ps, port host_wr_valid 5.9 ps optimistic, bound 5 ps
   model copy with test_mode 0.1 fF heavier, through the chip session
   MISS 1100_func_ss test_mode smallest load: model 19.367 fF, flat 19.267 fF, bound 0.05 fF
   copy of the flat record with test_mode timed, and one with a port of no group
   MISS 1100_func_ff test_mode: timed (model INF INF, flat 812.500000 INF), where the constraints hold it by case analysis
   MISS 1100_shift_ss spare_in: in no group
   SDC check on a copy of wgu_1100_func_ss.sdc with CORE_PERIOD put back
   Error: env.sdc, 6 can't read "::env(CORE_PERIOD)": no such element in array

``make views-check-shifted`` (setup arc of ``host_wr_valid`` +30 ps) still
fails only the ``host_*`` input setup group. Each shifted target passes only
when the comparison exits 1 with its own miss and no other.

Not checked: the views in a timer other than the layout tool, the LEF in a
chip router and the GDS in a chip's merge; the hand-off constraints of
grade 1000 with their port filters read by another tool; a ``shift`` model
made to fail again. The flat timing is of the block alone, as in earlier
releases. ``make signoff`` was not run, because the layout and the sign-off
inputs did not change.
