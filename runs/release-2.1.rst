Release 2.1 sign-off of both grades (run release-2.1)
=====================================================

``make -k signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean
checkout of 01b964d, with the build folder empty and the lock folder beside
the checkout, so that every stage was built from committed files: synthesis
to GDS, release 1.0's layout for the frozen check, the sign-off of
``wgu_1100`` (909 ps) with the project's own checks, and the sign-off of
``wgu`` (1,000 ps) on the same layout with its hold margin. The whole run
took 109 minutes on eight cores. Both configurations wrote their rows of
``runs/signoff.csv``. The final DEF is equal byte for byte to that of the
build on which run ``eco-port-buffers`` and run ``views-release-2.1`` were
made.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 473 s
   PASS  gatesim      24 of 24 items passed, 1677 s
   PASS  mutants      2 of 2 items passed, 2346 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgu_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   extra benches on netlists: 292 of 336 runs passed, 44 failed
   signoff_1100: the sign-off command ended with SIGNOFF PASS
   signoff_1100: own checks missed, listed in signoff/pending: extra_gatesim
   signoff_1100: own checks missed, not listed: none
   signoff_1100: not signed off, every miss is listed in signoff/pending
   SIGNOFF PASS wgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   hold margin: hold_slack_func_FF_ns +11.8 ps meets the margin of 10 ps
   signoff: signed off, every own check passed

The sign-off command gave SIGNOFF PASS for both configurations. Of the
project's own checks of ``wgu_1100`` every one passed but ``extra-gatesim``,
whose 44 failing runs are listed in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``wgu_1100`` (909 ps)
     - ``wgu`` (1,000 ps)
     - release 2.0 (run ``release-2.0``), 909 ps / 1,000 ps
   * - setup at SS, ``func`` / ``shift``
     - +15.2 / +213.8 ps
     - +103.5 / +304.8 ps
     - +25.2 / +264.9 ps, +113.5 / +355.9 ps
   * - hold at FF, both modes
     - +11.8 ps
     - +11.8 ps
     - +13.5 ps
   * - logic power at the workload (limit 22.0 / 27.7 mW)
     - 19.77 mW
     - 18.77 mW
     - 19.66 / 18.65 mW
   * - total power
     - 114.5 mW
     - 110.3 mW
     - 114.5 / 110.2 mW
   * - static IR drop (limit 3%)
     - 2.74%
     - 2.64%
     - 2.74% / 2.64%
   * - ``clk_core`` mean arrival at SS, skew, port registers about their
       mean (sign-off)
     - 241.8, 45.3, 17.1 ps
     - the same layout
     - 258.5, 39.4, 13.6 ps
   * - ``clk_core`` latest arrival at SS (clock report)
     - 284.1 ps
     - the same layout
     - \-
   * - placed cells, cell area, registers
     - 69,488, 11,901.0 um2, 19,469
     - the same layout
     - 64,633, 11,266.8 um2, 18,402
   * - wire length
     - 825,546 um
     - the same layout
     - 777,020 um
   * - sustained writes (limit 1,540 / 1,400), burst, forwarded reads,
       forward latency
     - 1442, 1000, 200, 5
     - 1320, 1000, 200, 5
     - 1442, 1000, 200, 5; 1320, 1000, 200, 5
   * - coverage, lines and branches; mutants, control mutants
     - 99.8%, 99.7%; 100%, 95% (own bench alone 99.6%, 99.5%; 100%, 90%,
       survivor 111)
     - \-
     - 99.8%, 99.7%; 100%, 95%
   * - own checks
     - hold buffers 2.71% of cell area, SLVT 4.3% of cells, 20 chains of
       19,469 flops shift, the 40 scan port buffers within 3.3 um of their
       pins, every register within 40 um of each spare kind (952 spare and
       tie cells in 56 clusters), every clock target met, 83.0% of registers
       behind a gate, the floorplan check and the four-state reset check
       pass
     - hold margin +11.8 ps
     - hold buffers 2.12%, SLVT 3.8%, 18,402 flops

Against release 2.0 the new layout carries 1,067 more registers, nearly all
of them the 41-bit log base of each of the 24 slots, and 4,855 more placed
cells. The setup margin at 909 ps fell by 10.0 ps: the worst path is the
same kind as release 2.0's, ``host_done_ready`` into the done counter
(``u_group_table.done_count[5]``), followed by the 32-bit counters of the
registers. Skew rose from 39.4 to 45.3 ps (limit 80) and the port registers'
spread from 13.6 to 17.1 ps (limit 30); the tree was built by the same
scripts on the larger netlist, and which sinks set the two figures was not
traced. Hold buffers rose from 2.12% to 2.71% of cell area (budget 3.0%),
most of the rise on paths that the hold account gives as other (1.49%) and
input ports (1.03%).

Extra benches on the netlists
-----------------------------

``make extra-gatesim`` ran every run of the boundary bench (10) and of the
forward-off bench (11) on the synthesized and the final netlist, at 0.909 and
1.0 ns, from three random starts and from all ones: 336 runs in 110 s with
eight jobs.

.. list-table::
   :header-rows: 1

   * - netlist
     - period (ns)
     - boundary passed / failed
     - forward-off passed / failed
   * - synthesized
     - 0.909 and 1.0
     - 40 / 0 at each
     - 33 / 11 at each
   * - final
     - 0.909 and 1.0
     - 40 / 0 at each
     - 33 / 11 at each

Every run of the four new boundary tests passes on both netlists. Every
forward-off run fails from seed 3 and passes from the other three starts, as
in release 2.0:

.. code-block:: text

   fail final/wgu_forward_off_tb/test=release_media_reset at 1.0 ns: fails from seed3, passes from seed1, seed2, ones: BENCH FAIL at 1.5 ns: response beat for unknown read 4d1 (BENCH FAIL: 2 errors in test release_media_reset)

Not run here
------------

The hand-off views, which run ``views-release-2.1`` wrote on the same
layout, and the release bars (run ``release-2.1-bars``).
