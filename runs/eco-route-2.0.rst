ECO stage global routes held to no overflow (run eco-route-2.0)
================================================================

On the build of 857ad15 the ECO stage's incremental global routes were only
reported. Its retune routed each round of resized trunk drivers with edges
over, and the hold repair left 9 gcell edges one track over, all in channel 0
at the gap between the SRAM rows (x 53.6 to 67.8 um, y 75.8 to 93.5 um):

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 48. ...
   eco: routed edits overflow 17.0, edges 15, violations 0, ...
   eco: routed edits overflow 15.0, edges 10, violations 0, ...
   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 242 tracks. ...
   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

The stage now clears the router's congestion markers before each of its
routes and counts them after it (``check_edit_route`` and ``marker_count`` in
``flow/route_checks.tcl``), with the edges that the retune's route returns.
Run on the route stage's database of 857ad15 with the stage otherwise as it
was, the check stopped the stage at the first round:

.. code-block:: text

   Error: eco.tcl, 201 eco retune round 1: 15 gcell edges over capacity after the incremental route

``make route-checks`` holds the count to four more cases on a block of its
own (no markers, an edge from the route alone, three markers in two kinds,
markers cleared), and 12 of 12 cases pass.

Cause
-----

Every run started over before it had routed a net ("Incremental routing of
0 nets"). An incremental route keeps the detailed wires of the nets it does
not change, and the router counts them against the capacity that the route
stage's shares leave (M2 0.30, M3 0.25, M4 0.05, M5 0.20, M6 0.10 and M7 0.20,
and half of M3 at the gap mouths). The detailed router had used part of that
reserve, so at the mouth of channel 0 the kept wires already lay over it. A
probe that only resized one trunk driver at (63.2, 85.9) um, beside the bank
mux of the four SRAMs of banks 0 and 1 (43 AO221 and AO32 gates within 6 by
5.5 um), started 5 tracks over with the stage's shares and 1 over with none.
The nets in the marked gcells are the read data of bank 1's lower SRAM into
the mux, the mux's outputs and write data buffers.

Tried
-----

Each try was judged at the route stage's first global route or at the ECO
stage, on the tree of 857ad15.

.. list-table::
   :header-rows: 1

   * - change
     - route stage, first global route
     - ECO stage
   * - gap-mouth box 4 um into the channel (``gap_mouth_reach`` 4.0)
     - 2 edges over at the box's north end (x 66.1 to 67.3, y 89.5 um)
     - not reached
   * - gap-mouth box across the channel (17 um)
     - 125 edges over, all in channel 0 at y 80 to 90 um
     - not reached
   * - nets through the marked gcells routed again with the route stage's
       shares, the boxes widened one gcell a round
     - unchanged
     - 13, 3, 2 and 5 edges after four rounds, 932 nets
   * - no trunk resizing in the retune
     - unchanged
     - 8 edges at the retune's close, 1 edge after four rounds of rerouting
   * - the ECO stage's routes count every track
     - unchanged
     - 2 and 2 edges in the retune's rounds, 0 after 187 nets were routed
       again, 0 at the hold repair

A box that reaches further into the channel takes the tracks that the route
stage itself needs there, so the first global route overflows, and routing
the nets again against the same shares does not converge, because the kept
wires still lie over them.

Fix
---

The route stage keeps its shares, so that its detailed router and the ECO
stage have a reserve. The ECO stage routes its edits into that reserve: its
global routes count every track (an adjustment of 0 on M2 to M7). Where one of
its routes still leaves an edge over, every signal net whose guides cross such
a gcell loses its wires and is routed again, globally in a session of its own
and then in detail. Clock nets keep their wires, so the tree and the macro
clock schedule stay as tuned. The rerouted route must leave no edge over and
detailed routing no violation, or the stage stops.

Result
------

Build of this commit, ``make finish THREADS=8``. The route stage's DEF is the
same file as that of 857ad15, so placement, tree and route are unchanged.

.. code-block:: text

   eco retune round 1: 2 gcell edges over capacity, 2 marked
   eco retune round 2: 2 gcell edges over capacity, 2 marked
   eco retune reroute round 1: 187 signal nets near 4 gcells, 0 edges over
   eco retune: 187 nets routed again, no gcell edge over capacity
   eco hold repair: 0 gcell edges over capacity marked
   eco hold: clk_core  setup WNS 19.2 ps at SS, hold WNS 13.8 ps at FF

.. list-table::
   :header-rows: 1

   * - ECO stage
     - 857ad15
     - this commit
   * - edges over after the retune
     - 10 (not judged)
     - 0
   * - edges over after the hold repair
     - 9 (not judged)
     - 0
   * - hold buffers inserted by the hold repair
     - 576
     - 571
   * - setup at SS, hold at FF (``eco hold``, clk_core)
     - +19.2, +13.8 ps
     - +19.2, +13.8 ps
   * - detailed routing violations
     - 0
     - 0

Not covered: the overflow of the kept wires themselves, which the router
reports when a session opens (``GRT-1276``, 159 tracks at the hold repair of
this build), is no route of the stage and is not judged. Every edge so
reported has free tracks, and detailed routing and the sign-off's routing
and DRC checks judge the wires.
