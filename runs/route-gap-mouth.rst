route-gap-mouth: global routing overflow at the gap mouth of channel 0
======================================================================

Since the scan ports were buffered, every global route has left one or two
gcell edges a single track over the reserve, always at the pin edge of the
lower SRAM of bank 0 (``bank[0].u_low``, pin edge at x 69.66 um) or at the
mouth of the 2.16 um gap above it, with free tracks beside them. Detailed
routing has ended clean each time. This record covers the attempts to remove
that overflow rather than let it through.

Cause
-----

The congestion report names the nets through the hot edges. They are of two
kinds:

* write data nets such as ``_020175_``, each driving the same ``wd_in`` bit
  of the four lower SRAMs from the west band, which run along the pin edge
  from bank 0 to bank 1 and through the gap to banks 2 and 3;
* read data of banks 2 and 3 (``rd_out``) into the bank mux, whose AO221 and
  AO32 cells the placer puts in channel 0 at the height of the gap, around
  (55 to 67, 84 to 88) um, so the wires enter the gap at its mouth.

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:12 usage:14 congestion:2
       bbox = (69.5400, 85.5000) - (70.1100, 86.0700) on Layer -

The gcell column at x 69.54 to 70.11 um straddles the pin edge, so most of
it lies over the SRAM and keeps few vertical tracks.

Attempts
--------

Each attempt was judged at global routing on a saved tree-stage database,
with the flow of the day changed in a scratch copy (layout tool, 2 to 7
threads). The placements differ between rows as the flow moved on.

.. list-table::
   :header-rows: 1

   * - change
     - first global route
     - after the repairs
   * - none (flow of 9bbdc31)
     - 1 edge, 1 track
     - \-
   * - M3 cut by half at the gap mouths, over the pin-edge column
     - 0 on one placement, 1 on the next
     - \-
   * - M2, M3 and M4 blocked in the gap for global routing
     - 1 to 4 edges along the pin edge further south
     - \-
   * - bank 0 and 1 lower SRAMs moved by -0.24, +0.33 or +0.45 um against
       the gcell grid
     - 2 edges, unchanged
     - \-
   * - reserve on M2 and M3 cut from 0.30 and 0.25 to 0.25 and 0.20
     - 1 edge
     - 1 edge, 2 tracks
   * - channel cells within 6 um of the gap mouths held to 40% during
       global placement
     - 0 edges
     - 1 to 3 edges, 1 or 2 tracks
   * - the above, with the M3 mouth cut stopped short of the pin-edge column
       (the committed flow)
     - 0 edges
     - 1 edge, 1 track

The density at the mouths moved the bank mux cells off the mouth and cleared
the first global route, but the repairs after it add about 160 buffers for
setup and the hold buffers of a 15 ps margin, and the full route after them
puts one edge back at the pin-edge column. A smaller reserve everywhere
moved the edge and left it two tracks over.

The second hot spot of these runs, at (157.3, 171.6) um where the east rows
meet the north band, had a clear cause. The ``return_in`` port buffers were
held in the east port strip, which ends at the top of the staging block,
while the pins and the ``return_in`` stage lie above it. The stage now has a
box of the east region beside its pins (``return_stage_pattern``), as the
specification places it, and that spot has not come back.

Result
------

The route stage again lets up to two edges one track over the reserve go on,
fails on an edge two tracks over, on three or more edges, on a report that
it cannot read and on a missing report without a clean router log, and
requires detailed routing to end with no marker. ``make route-checks`` runs
that count on eight inputs. The same cases on the count of 9bbdc31, which
returned 0 for a missing report, gave:

.. code-block:: text

   route checks: no report, congested log gives 0, expected 1
   route checks: no report, no final table gives 0, expected error
   route checks: edge without its load gives 0, expected error
   route checks: empty report gives 0, expected error
   route checks: 4 of 8 cases wrong

The overflow at the mouth is not removed. A change of the structure would:
buffering each ``wd_in`` bit once per SRAM pair, so that no net runs along the
pin edge from one bank to the next, or placing the bank mux by region away
from the gap. Neither was tried.
