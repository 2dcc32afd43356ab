Runs
====

Each row is one run of a stage that decided something. WNS and TNS are
setup slack at SS with 5% OCV and the clock uncertainty, hold is the worst
hold slack at FF, and area is the design area as the layout tool reads it
(cells and macros). A dash is a figure that the stage does not give. RTL
names the commit whose RTL the run used. Where the flow scripts of the run
were not yet committed, the row says so and the record gives the state.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``syn-groups`` (GROUPS 32)
     - before 124f838
     - synthesis
     - -76 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 23,890
   * - ``syn-groups`` (GROUPS 24)
     - 124f838
     - synthesis
     - -22 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 22,040
   * - ``place-timing-driven`` (plain)
     - before 124f838
     - placement
     - -381.4
     - \-
     - \-
     - \-
     - \-
     - 26,344
   * - ``place-timing-driven`` (timing driven)
     - before 124f838
     - placement
     - -6.4
     - -6.4
     - \-
     - \-
     - \-
     - 26,344
   * - ``place-channels`` (channels capped)
     - before 124f838
     - placement
     - -124.0
     - -1,241.5
     - \-
     - \-
     - \-
     - \-
   * - ``place-port-strips`` (free)
     - before 124f838
     - placement
     - -16.5
     - -26.5
     - \-
     - \-
     - \-
     - \-
   * - ``place-port-strips`` (strips)
     - before 124f838
     - placement
     - +11.6
     - 0
     - \-
     - \-
     - \-
     - \-
   * - ``place-groups-24``
     - 124f838
     - placement
     - +54.9
     - 0
     - \-
     - \-
     - \-
     - 24,285
   * - ``clock-schedule`` (cts3)
     - 124f838
     - clock tree
     - +32.3
     - 0
     - +5.0
     - \-
     - \-
     - 24,703
   * - ``route-macro-pitch`` (route1)
     - 124f838
     - global route
     - +21.3
     - 0
     - -18.6
     - 1 edge
     - \-
     - \-
   * - ``route-macro-pitch`` (fix1)
     - 124f838
     - detailed route
     - +45.8
     - 0
     - +7.2
     - 3 edges
     - 7
     - \-
   * - ``route-macro-pitch`` (fix3)
     - 124f838
     - finish
     - +119.3
     - 0
     - +3.7
     - 4 edges
     - 0
     - 24,931

   * - ``route-port-buffers``
     - 124f838
     - finish
     - +33.0
     - 0
     - +5.6
     - 3 edges
     - 0
     - \-
   * - ``route-congestion``
     - 124f838
     - finish
     - +48.0
     - 0
     - +6.5
     - 0
     - 0
     - 24,954
   * - ``route-scan-ports`` (pins under bank 0)
     - 124f838
     - global route
     - \-
     - \-
     - \-
     - 2 edges, stopped
     - \-
     - \-
   * - ``route-scan-ports`` (pins east, 09552b6)
     - 124f838
     - finish
     - +54.9
     - 0
     - +4.2
     - 0
     - 0
     - \-
   * - ``clock-schedule-eco`` (five passes)
     - 124f838
     - finish
     - +75.1
     - 0
     - +5.3
     - 0
     - 0
     - \-
   * - ``clock-schedule-eco`` (1c77fc5, with the ECO)
     - 124f838
     - ECO and finish
     - +65.6
     - 0
     - +2.1
     - 0
     - 0
     - 24,915
   * - ``ir-feed-points`` (register file grid, M7 0.544 um)
     - 124f838
     - finish
     - +110.0
     - 0
     - -2.9
     - 0
     - 0
     - \-
   * - ``ir-feed-points`` (e21a163, M7 1.088 um)
     - 124f838
     - finish
     - +25.4
     - 0
     - +5.8
     - 0
     - 0
     - \-
   * - ``signoff-committed``
     - 124f838
     - sign-off of 1c77fc5
     - +71.7
     - 0
     - +3.7
     - \-
     - 0
     - \-
   * - ``signoff-clean-checkout``
     - d244f5e
     - sign-off of 11a59c7
     - +52.4
     - 0
     - +5.0
     - 1 edge
     - 0
     - 24,991
   * - ``signoff-m7-width``
     - d244f5e
     - sign-off of 9bbdc31
     - +101.0
     - 0
     - +3.8
     - 1 edge
     - 0
     - \-
   * - ``signoff-first-pass``
     - 124f838
     - sign-off of fix3
     - +117.4
     - 0
     - +2.3
     - \-
     - \-
     - \-
   * - ``route-gap-mouth``
     - bc48470
     - global route, scratch copies
     - \-
     - \-
     - \-
     - 0 to 3 edges
     - \-
     - \-
   * - ``closure-eco-retune``
     - bc48470
     - GDS of 8b8eb84, slack, electrical and crossings
     - +74.5
     - 0
     - +13.5
     - 1 edge
     - 0
     - 25,439
   * - ``release-1.0``
     - bc48470
     - sign-off of 6376c5c
     - +74.5
     - 0
     - +13.5
     - 1 edge
     - 0
     - 25,439
   * - ``release-1.0-bars``
     - bc48470
     - sign-off of 76d24be, release bars
     - +74.5
     - 0
     - +13.5
     - 1 edge
     - 0
     - 25,439
   * - ``views-reset-bound``
     - bc48470
     - timing models and chip session on the layout of 6376c5c
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``scan-order-hold``
     - bc48470
     - GDS of 5a69220, sign-off slack check
     - +45.7
     - 0
     - +12.9
     - 1 edge
     - 0
     - 24,918
   * - ``gate-trial-1``
     - gated, before 90faabd
     - GDS of 95459c8, route tolerance raised
     - +90.6
     - 0
     - +12.2
     - 1 edge
     - 0
     - 24,752
   * - ``gate-trial-2``
     - gated, before 90faabd
     - GDS of 95459c8 with cb76847 and 5a69220, route tolerance raised
     - +92.4
     - 0
     - +11.8
     - 4 edges
     - 0
     - 23,526
   * - ``gate-trial-3``
     - 31bfa92
     - GDS with the flow of 6869f5e, route tolerance raised
     - +34.5
     - 0
     - +13.6
     - 1 edge
     - 0
     - 23,397
   * - ``release-1.1``
     - 31bfa92
     - sign-off of f885e3c, SIGNOFF PASS, record written
     - +116.7
     - 0
     - +13.5
     - 0 after the repairs
     - 0
     - 23,332
   * - ``release-1.1-bars``
     - 31bfa92
     - sign-off of 059d588, release bars
     - +116.7
     - 0
     - +13.5
     - 0 after the repairs
     - 0
     - 23,332
   * - ``route-first-overflow`` (write data per SRAM row)
     - 31bfa92
     - route
     - +59.1
     - 0.0
     - +8.2
     - 0 at both routes
     - 0
     - 23,693
   * - ``scan-port-buffers`` (route rule loosened in a scratch copy)
     - 31bfa92
     - views
     - +47.6
     - 0.0
     - +13.0
     - 2 at both routes
     - 0
     - \-
   * - ``spare-cells``
     - 31bfa92
     - finish
     - +47.2
     - 0.0
     - +13.5
     - 2 at the first route, 0 after the repairs
     - 0
     - \-
   * - ``release-1.1.1-try-1``
     - 31bfa92
     - sign-off (fail)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``route-spares`` (write data per SRAM row with the spare cells, da252fb)
     - 31bfa92
     - finish
     - +69.2
     - 0.0
     - +12.7
     - 0 at both routes
     - 0
     - \-
   * - ``release-1.1.1``
     - 31bfa92
     - sign-off of 0dc1ab6, SIGNOFF PASS, record written
     - +66.2
     - 0
     - +12.3
     - 0 at both routes
     - 0
     - 23,578
   * - ``release-1.1.1-bars``
     - 31bfa92
     - sign-off of b6e4d2e, release bars
     - +66.2
     - 0
     - +12.3
     - 0 at both routes
     - 0
     - 23,578
   * - ``rebuild-1.1`` (tag ``v1.1``, d52bd95)
     - 31bfa92
     - sign-off from the tag, fresh build
     - +116.7
     - 0
     - +13.5
     - 0 after the repairs
     - 0
     - 23,332
   * - ``setup-margin-1.1.1`` (release 1.1 rebuilt from d52bd95)
     - 31bfa92
     - finish, final layout timed at SS
     - +116.8
     - 0
     - +13.8 (ECO stage)
     - 1 at the first route, 0 after the repairs
     - 0
     - 23,332
   * - ``setup-margin-1.1.1`` (release 1.1.1, 0dc1ab6)
     - 31bfa92
     - final layout timed at SS
     - +66.3
     - 0
     - +12.7 (ECO stage)
     - 0 at both routes
     - 0
     - 23,578
   * - ``hold-buffers-1.1.1`` (without the write data buffers)
     - 31bfa92
     - ECO (trial), hold buffers 2.28% of cell area
     - +47.2
     - 0.0
     - +13.5
     - 2 at the first route (let through), 0 after the repairs
     - 0
     - 23,511
   * - ``hold-buffers-1.1.1`` (without the spare cells)
     - 31bfa92
     - ECO (trial), hold buffers 4.63% of cell area
     - +66.1
     - 0.0
     - +12.5
     - 0 at both routes
     - 0
     - 23,693
   * - ``hold-buffers-1.1.1`` (scan port buffers not held, no scan wire buffers)
     - 31bfa92
     - ECO (trial), hold buffers 2.16% of cell area
     - +33.6
     - 0.0
     - +13.5
     - 3 at the first route (let through), 1 after the repairs
     - 0
     - 23,566
   * - ``eco-route-overflow`` (ECO stage again on the route database of 0dc1ab6)
     - 31bfa92
     - ECO
     - +69.2
     - 0.0
     - +12.7
     - 3 after the retune, 8 after the hold repair
     - 0
     - \-
   * - ``eco-1.2-layout`` (try 2, change script on release 1.1.1's final database)
     - 1.2 patch
     - change routed
     - \-
     - \-
     - \-
     - 0 at the change's route
     - 2
     - 23,578
   * - ``eco-1.2-layout`` (try 4, chain links, with its sign-off)
     - 1.2 patch
     - change routed, sign-off of that layout
     - +63.6
     - 0
     - +12.3
     - 0 at the change's route
     - 0
     - 23,578
   * - ``eco-1.2-layout`` (try 6, a79b499)
     - 1.2 patch
     - change routed
     - +42.2 (layout's own timing, ``decision_media``)
     - 0
     - +28.9 at the changed registers
     - 0 at the change's route
     - 0
     - 23,578
   * - ``release-1.2`` (``wgu-1.2``)
     - 1.2 patch
     - sign-off of a79b499, SIGNOFF PASS for ``wgu`` and ``wgu-1.2``, record written
     - +63.9
     - 0
     - +12.3
     - 0 at the change's route
     - 0
     - 23,578
   * - ``release-1.2-bars`` (``wgu`` and ``wgu-1.2``)
     - 1.2 patch
     - sign-off of 746d98c, release bars
     - +63.9
     - 0
     - +12.3
     - 0 at the change's route
     - 0
     - 23,578
   * - ``grade-1100-place`` (first placement at 909 ps, 7a56ade)
     - 691dd4d
     - route stage, stopped at the first global route
     - -34.5 placed (-51.3 with gated registers at zero); +2.8 tree
     - -108.7 placed
     - +6.6 tree, estimated
     - 2 at the first global route
     - \-
     - 23,485
   * - ``grade-1100-place`` (RTL changes, flow of 7ee8094)
     - 4a9a7c5
     - route stage, stopped at the first global route
     - -22.3 placed; +29.0 tree
     - -53.5 placed
     - +6.7 tree, estimated
     - 3 at the first global route
     - \-
     - 23,487
   * - ``route-mouth-1100`` (RTL of 4a9a7c5 at 1,000 ps)
     - 4a9a7c5
     - route stage, stopped at the first global route
     - -6.8 placed; +34.2 tree
     - -6.8 placed
     - +7.4 tree, estimated
     - 2 at the first global route
     - \-
     - 23,508
   * - ``route-mouth-1100`` (3 um pin-edge strips, scratch flow)
     - 4a9a7c5
     - route stage, stopped at the first global route
     - -23.1 placed; +17.4 tree
     - -58.2 placed
     - +6.7 tree, estimated
     - 1 at the first global route
     - \-
     - 23,477
   * - ``route-mouth-1100`` and ``grade-1100-trial`` (857ad15, 5 um strips)
     - 4a9a7c5
     - GDS, then a sign-off of ``wgu_1100`` with its benches at 1.0 ns
     - +7.1 placed; +19.2 routed; +25.2 sign-off
     - 0
     - +13.5 sign-off
     - 0 at both global routes of the route stage; 9 after the ECO stage's hold repair
     - 0
     - 23,611 (routed)

   * - ``grade-1100-signoff`` (``wgu_1100``, a444ca3)
     - 4a9a7c5
     - sign-off of the layout of 857ad15, SIGNOFF FAIL on one gate-level run
     - +25.2
     - 0
     - +13.5
     - 0 at both global routes of the route stage
     - 0
     - 23,611
   * - ``grade-1100-signoff`` (``wgu`` at 1.0 GHz, a444ca3)
     - 4a9a7c5
     - sign-off of the same layout, SIGNOFF PASS
     - +113.5
     - 0
     - +13.5
     - 0 at both global routes of the route stage
     - 0
     - 23,611
   * - ``grade-1100-signoff`` (``wgu_1100`` and ``wgu``, 6c2a751)
     - 4a9a7c5
     - sign-off of the same layout, SIGNOFF PASS for both, record written
     - +25.2
     - 0
     - +13.5
     - 0 at both global routes of the route stage
     - 0
     - 23,611
   * - ``eco-route-2.0`` (ECO stage routes judged, every track counted)
     - 4a9a7c5
     - ECO stage and finish on the route stage of 857ad15, unchanged
     - +19.2 (ECO stage)
     - 0
     - +13.8 (ECO stage)
     - 0 at every global route of the route and ECO stages, after 187 nets were routed again
     - 0
     - 23,644 (final)
   * - ``extra-gatesim`` (extra benches on the netlists of 857ad15, 80c6d13)
     - 4a9a7c5
     - gate-level runs of both extra benches, 144 of 256 passed, each failure in the first 2.5 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``views-2.0`` (both grades, db69ea9)
     - 4a9a7c5
     - hand-off views of the layout of 857ad15, chip sessions of both grades with 0 misses
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``views-review-2.0`` (grade 1100 views in the build folder, 01cd4be)
     - 4a9a7c5
     - chip sessions of the review of the hand-off views, six findings (J1 to J6)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``boundary-random-start``
     - 4a9a7c5
     - boundary bench on the RTL from six random starts, 1.0 and 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``bench-edges-extra``
     - 4a9a7c5
     - boundary and forward-off benches on the RTL with an edge monitor, 1.0 and 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``release-media-reset``
     - 4a9a7c5
     - forward-off bench on the RTL and two broken copies, 1.0 and 0.909 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``views-release-2.0`` (both grades, views written again on the released layout)
     - 4a9a7c5
     - hand-off views with the fixes J1 to J6, chip sessions of both grades with 0 misses, 30 ps of chip latency read as flat timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``release-2.0`` (``wgu_1100`` and ``wgu``, clean checkout of b1fc834, fresh build)
     - 4a9a7c5
     - sign-off of both grades, SIGNOFF PASS for both, record written; own checks pass but the 44 listed extra bench runs
     - +25.2 (+113.5 at 1.0 GHz)
     - 0
     - +13.5
     - 0 at every global route of the route and ECO stages
     - 0
     - 23,644 (final)
   * - ``release-2.0-bars`` (``wgu_1100`` and ``wgu``, clean checkout of 685559f, --release)
     - 4a9a7c5
     - both grades under the release bars, SIGNOFF PASS for both, lock and record (23 of 23) pass; every own check passes but the 44 listed extra bench runs
     - +25.2 (+113.5 at 1.0 GHz)
     - 0
     - +13.5
     - as ``release-2.0``
     - 0
     - 23,644 (final)
   * - ``port-faults`` (four boundary tests on the RTL of release 2.0 and of the mends)
     - d9bb1f8, 7d33460
     - boundary bench on both RTLs, 1.0 and 0.909 ns, four starts: 0 of 32 and 32 of 32 pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``eco-port-buffers`` (the chip session's APB misses; a north strip over the pins, then the ECO move)
     - 7d33460
     - strip over the pins: route stage, stopped at the first global route; ECO move: final, views 0 misses
     - -110.7 placed (strip); +15.2 sign-off (move)
     - -980.5 placed (strip); 0
     - +11.8
     - 2 at the first global route (strip); 0 (move)
     - 0 (move)
     - 24,278 (final, move)
   * - ``views-release-2.1`` (both grades, views on the layout of run ``release-2.1``)
     - 7d33460
     - hand-off views, sdc checks within 0.001 ps, chip sessions of both grades with 0 misses
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``release-2.1`` (``wgu_1100`` and ``wgu``, clean checkout of 01b964d, fresh build)
     - 7d33460
     - sign-off of both grades, SIGNOFF PASS for both, record written; own checks pass but the 44 listed extra bench runs
     - +15.2 (+103.5 at 1.0 GHz)
     - 0
     - +11.8
     - 0 at every global route of the route and ECO stages
     - 0
     - 24,278 (final)
   * - ``release-2.1-bars`` (``wgu_1100`` and ``wgu``, clean checkout of eb776e5, --release)
     - 7d33460
     - both grades under the release bars, SIGNOFF PASS for both, lock and record (23 of 23) pass; every own check passes but the 44 listed extra bench runs
     - +15.2 (+103.5 at 1.0 GHz)
     - 0
     - +11.8
     - as ``release-2.1``
     - 0
     - 24,278 (final)

The overflow column counts global-route edges over their adjusted capacity
after repair. Each such edge still had free tracks, and detailed routing
closed with the DRC count given.

Each run named in the table has its record in this folder, in the file of
that name (for example ``syn-groups.rst``).
