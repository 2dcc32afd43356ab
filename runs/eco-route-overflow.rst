ECO stage overflow at the gap mouth of bank 0 (run eco-route-overflow)
======================================================================

The ECO stage edits the routed design in the router's incremental session.
The macro clock retune opens it with ``follow_edits``, routes each round of
resized trunk drivers with ``follow_edits -detailed`` and closes it with
``global_route -end_incremental``. The hold repair that follows,
``repair_routed_timing``, opens a session of its own. The session routes
changed nets with congestion allowed, and the hook ``route_edits`` only
prints the overflow that it returns, so no rule of the flow judges it.

Run ``eco-route-overflow`` read ``build/wgu/5_1_eco.log`` of release 1.1.1
(stage inputs of 0dc1ab6, the same as c38032a) and the same log of release
1.1, rebuilt from d52bd95 by run ``setup-margin-1.1.1``, and the congestion
markers that each ``5_1_eco.odb`` keeps. It then ran ``flow/eco.tcl``
(unchanged between the two releases) again in scratch folders that read the
route stage's database, SPEF and SDC of a build and write their own outputs:
on release 1.1.1 as committed, on release 1.1.1 with the route stage's layer
settings applied first, and on each release with a line after
``close_routed_edits`` that lists the markers of the retune.

.. code-block:: text

   eco: round 1 found the worst pin 12.2 ps off its plan, 1 trunk drivers resized
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 16. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   eco: routed edits overflow 3.0, edges 3, violations 0, setup 67.8704833984375, hold 3.9347229003906254, tns 0.0
   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 130 tracks. ...
   [INFO RSZ-0032] Inserted 494 hold buffers.
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

The overflow is present before the ECO reroutes any net. The session's
model of the loaded routed design already lies 16 tracks over the adjusted
capacity ("Incremental routing of 0 nets"), although the route stage's last
global route ended with none. The router then moves nets around the
congestion in up to three passes and stops with three edges one track over.
Round 2 starts from those three and ends with the same three. The hold
repair's own session starts from 130 tracks over and ends with 8 edges. The
release 1.1.1 record gives only the three edges of the retune.

All of these edges lie in the channel between the two SRAMs of bank 0, at
the mouth of the gap between the SRAM rows (the lower SRAMs end at y =
86.16 um, the upper ones start at 88.32 um). The route stage's gap-mouth
adjustment halves M3 in a box that reaches from 2.0 um out in the channel to
0.15 um short of each pin edge (x = 49.8 to 51.7 um and 67.7 to 69.5 um).
The three edges of the retune lie 1.4 um and 1.0 to 2.1 um beyond those
boxes, on the channel side:

.. code-block:: text

   retune marker: Global route Horizontal congestion box 53.010 85.500 53.580 86.070 capacity:10 usage:3 congestion:1
   retune marker: Global route Horizontal congestion box 65.550 85.500 66.120 86.070 capacity:4 usage:3 congestion:1
   retune marker: Global route Horizontal congestion box 66.120 85.500 66.690 86.070 capacity:4 usage:3 congestion:1

The 8 edges after the hold repair (the markers kept in ``5_1_eco.odb``) are
two horizontal edges at x = 66.7 to 67.8 um in the same gcell row and six
vertical edges at x = 53.6 to 61.6 um, y = 77.5 to 85.5 um.

This is not new in release 1.1.1. Release 1.1 ran the same ``eco.tcl`` and
went further over at the same mouth. Its retune resized no trunk driver, and
the close of its session rerouted 13 nets and left 2 edges by 4 tracks (x =
69.0 and 66.7 um, y = 85.5 and 87.2 um). Its hold repair started 221 tracks
over and left 63 edges by 106 tracks. Of these, 50 lie at the same mouth
and in the row gap of the SRAM column east of it (x = 53 to 84 um, y = 81 to
88 um), and 13 further north (y = 143 to 157 um).

.. list-table::
   :header-rows: 1

   * - ECO stage
     - release 1.1 (d52bd95)
     - release 1.1.1 (0dc1ab6)
   * - overflow at the retune's first incremental route
     - 20 tracks, 13 nets routed
     - 16 tracks, 0 nets routed
   * - edges over after the retune
     - 2 edges, 4 tracks
     - 3 edges, 3 tracks
   * - overflow of the loaded routes at the hold repair
     - 221 tracks
     - 130 tracks
   * - edges over after the hold repair
     - 63 edges, 106 tracks
     - 8 edges, 8 tracks
   * - detailed routing after each route, final DRC
     - 0 violations, 0
     - 0 violations, 0
   * - ECO stage setup at SS, hold at FF (``eco hold``)
     - +106.8 ps, +13.8 ps
     - +69.2 ps, +12.7 ps

``eco.tcl`` as committed gave the same log in the scratch folder, figure for
figure (16 tracks, 3 edges, 494 hold buffers, +69.2 ps and +12.7 ps). With
the route stage's ``set_routing_layers``, layer adjustments and gap-mouth
region adjustments applied before the session, the overflow, the edges and
the slacks were the same again. So the capacity settings that the ECO
session leaves out are not the cause. Every detailed route after an
incremental route closed with 0 violations, the finish stage's check found
0, and the sign-off of run ``release-1.1.1`` passed routing and DRC.

Not established: where the session's starting 16 and 130 tracks come from.
A full global route of the routed database was tried in a scratch session,
to compare with the incremental model, but on a detailed-routed database the
router routed no net ("Routed nets: 0"), so that comparison could not be
made. The tracks actually used by the detailed wires in these gcells were not
counted.

Next release
------------

* The ECO stage should write the congestion markers of each of its global
  routes into its report and hold them to a written rule in
  ``flow/route_checks.tcl``, as the route stage does, with a case in ``make
  route-checks``. The rule can allow an edge one track over with free tracks
  where detailed routing then ends clean, but it must count the hold repair's
  route too, so that a release record gives 8 edges here and not 3.
* The gap-mouth adjustment at bank 0 stops 1 to 2 um short of the edges that
  overflow. Reaching about 4 um into the channel (the first value of
  ``gap_mouth_reach``) is the change to try, judged by the ECO stage's counts
  as well as by the route stage's two global routes.
