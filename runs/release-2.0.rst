Release 2.0 sign-off of both grades (run release-2.0)
=====================================================

``make -k signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean
checkout of b1fc834, with the build folder empty on a fresh machine, so that
every stage was built from committed files: synthesis to GDS in 5 minutes,
release 1.0's layout for the frozen check in 7, the sign-off of ``wgu_1100``
(909 ps) with the project's own checks, and the sign-off of ``wgu``
(1,000 ps) on the same layout with its hold margin. The whole run took 53
minutes on eight cores. Both configurations wrote their rows of
``runs/signoff.csv``. The checkout had no lock folder beside it, so the lock
check had nothing to compare in this run (N/A); run ``release-2.0-bars``
compares it.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 906 s
   PASS  mutants      2 of 2 items passed, 1170 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgu_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   extra benches on netlists: 228 of 272 runs passed, 44 failed
   signoff_1100: the sign-off command ended with SIGNOFF PASS
   signoff_1100: own checks missed, listed in signoff/pending: extra_gatesim
   signoff_1100: own checks missed, not listed: none
   signoff_1100: not signed off, every miss is listed in signoff/pending
   SIGNOFF PASS wgu: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   hold margin: hold_slack_func_FF_ns +13.5 ps meets the margin of 10 ps
   signoff: signed off, every own check passed

The sign-off command gave SIGNOFF PASS for both configurations. Of the
project's own checks of ``wgu_1100`` every one passed but ``extra-gatesim``,
whose 44 failing runs are listed in ``signoff/pending`` (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``wgu_1100`` (909 ps)
     - ``wgu`` (1,000 ps)
     - run ``grade-1100-signoff``, 909 ps / 1,000 ps
   * - setup at SS, ``func`` / ``shift``
     - +25.2 / +264.9 ps
     - +113.5 / +355.9 ps
     - +25.2 / +264.9 ps, +113.5 / +355.9 ps
   * - hold at FF, both modes
     - +13.5 ps
     - +13.5 ps
     - +13.5 ps
   * - logic power at the workload (limit 22.0 / 27.7 mW)
     - 19.66 mW
     - 18.65 mW
     - 19.66 / 18.65 mW
   * - total power
     - 114.5 mW
     - 110.2 mW
     - 114.5 / 110.2 mW
   * - static IR drop (limit 3%)
     - 2.74%
     - 2.64%
     - 2.74% / 2.64%
   * - ``clk_core`` latest arrival, skew, port registers about their mean
     - 258.5, 39.4, 13.6 ps
     - the same layout
     - 258.7, 38.5, 13.7 ps
   * - placed cells, cell area
     - 64,633, 11,266.8 um2
     - the same layout
     - 64,638, 11,267.1 um2
   * - wire length
     - 777,020 um
     - the same layout
     - 776,917 um
   * - sustained writes (limit 1,540 / 1,400), burst, forwarded reads, forward latency
     - 1442, 1000, 200, 5
     - 1320, 1000, 200, 5
     - the same
   * - coverage, lines and branches; mutants, control mutants
     - 99.8%, 99.7%; 100%, 95%
     - 99.8%, 99.7%; 100%, 95%
     - the same
   * - own checks
     - hold buffers 2.12% of cell area (3,487), SLVT 3.8% of cells, 20
       chains of 18,402 flops shift, every register within 40 um of each
       spare kind, every clock target met, 82.1% of registers behind a gate
     - hold margin +13.5 ps
     - the same

The layout is the floorplan, placement, tree and route of 857ad15 (the route
stage's DEF is equal byte for byte) with the ECO stage of 2332143, which
holds its routes to no overflow (run ``eco-route-2.0``). Every figure that
the record holds is within 0.02% of run ``grade-1100-signoff``. One figure of
that run that the record does not hold is worse by more than 2%: the
``clk_core`` skew among unscheduled sinks, 39.4 ps against 38.5 ps (limit
80 ps).

Cause of the skew change
------------------------

The old ECO stage was run again on the same route stage's database (a
worktree of 6c2a751, the checkout of run ``grade-1100-signoff``), with
finishing, and ``signoff run signoff/wgu_1100.toml --only clocks`` on it gave
a skew of 38.5 ps, the figure of that run. The two final DEFs differ in
these points only:

- The retune resized the same two trunk drivers in both (worst scheduled pin
  6.6 ps off its plan). No clock cell differs.
- The new stage routed 187 signal nets again through the four gcells that the
  retune left over, and its hold repair, on that routing, placed 5 fewer
  hold buffers (3,487); 1,023 signal nets are wired differently.
- One clock net differs, ``clknet_leaf_94_clk_core`` (13 sinks), in its
  patches and vias only: its wire is the same length on each layer.

So the 0.9 ps of skew comes through the extraction of the clock wires beside
the rerouted signal nets and the one re-patched leaf; which pair of sinks sets
the skew in each layout was not traced. The port registers' spread (13.6 ps
against 13.7) and the latest arrival (258.5 against 258.7 ps) did not grow.

Extra benches on the netlists
-----------------------------

``make extra-gatesim`` ran every run of the boundary bench (6) and of the
forward-off bench (11) on the synthesized and the final netlist of this
layout, at 0.909 and 1.0 ns, from three random starts and from all ones: 272
runs in 23 s with eight jobs.

.. list-table::
   :header-rows: 1

   * - netlist
     - period (ns)
     - boundary passed / failed
     - forward-off passed / failed
   * - synthesized
     - 0.909 and 1.0
     - 24 / 0 at each
     - 33 / 11 at each
   * - final
     - 0.909 and 1.0
     - 24 / 0 at each
     - 33 / 11 at each

Every boundary run passes from every start, since the bench judges no output
until the core reset has acted (run ``boundary-random-start``). Every
forward-off run fails from seed 3, on both netlists at both periods, and
passes from the other three starts:

.. code-block:: text

   fail final/wgu_forward_off_tb/test=release_media_reset at 0.909 ns: fails from seed3, passes from seed1, seed2, ones:
        BENCH FAIL at 1.4 ns: response beat for unknown read 4d1 (BENCH FAIL: 2 errors in test release_media_reset)

The forward-off bench takes a ``host_rsp`` beat whenever ``host_rsp_valid``
and ``host_rsp_ready`` are high, from its first edge, and ``host_rsp_valid``
holds its start value until the core reset has acted (run
``extra-gatesim``). The bench was not changed, so the 44 runs stay in the
check as failures and are listed in ``signoff/pending``.

Not run here
------------

The release bars (run ``release-2.0-bars``), and the hand-off views, which
run ``views-release-2.0`` wrote on this layout.
