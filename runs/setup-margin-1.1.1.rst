Setup margin of release 1.1.1 against release 1.1 (run setup-margin-1.1.1)
===========================================================================

Setup at SS in ``func`` mode fell from +116.7 ps (release 1.1) to +66.2 ps
(release 1.1.1) at sign-off. Run ``setup-margin-1.1.1`` rebuilt release 1.1
from d52bd95 in a worktree on a fresh build, ``make synth floorplan place cts
route eco finish THREADS=4`` pinned to four cores. The stage figures that
run ``release-1.1`` gives came out equal (one edge one track over at the
first global route, ECO stage ``clk_core`` setup +106.8 ps at SS and hold
+13.8 ps at FF, 2,426 hold buffers, 23,332 um2 of design area). Release 1.1.1
is the build of 0dc1ab6, whose stage inputs equal those of c38032a.

Both final layouts were timed at SS in sessions of their own, one corner
each. A session of the flow's layout tool on ``6_final.odb`` with the flow's final extraction
(``5_1_eco.spef``) gave +113.6 and +61.8 ps. An OpenROAD session that reads
``6_final.def``, extracts it with OpenRCX and the sign-off's via resistances
and reads the committed SDC with the sign-off's Liberty copies gave +116.8 and
+66.3 ps. Its 1.1.1 path equals the one in the sign-off's
``timing/func/SS/setup.rpt`` of run ``release-1.1.1`` (the same reference
register at 257.2 ps, capture clock at 206.5 ps and arrival at 1087.7 ps), so
the figures below are from that session.

The worst path is the same in both releases and passes the same cells: the
input ``host_done_ready`` through an OA21, five full adders, an XNOR2 and an
AND2 of the done counter to ``u_group_table.done_count[5]``. Its capture
clock is the same (206.3 and 206.5 ps, early). The data path is 45.2 ps
slower, and the reference clock of the input delay is 5.3 ps later.

.. list-table::
   :header-rows: 1

   * - worst path at SS (``func``)
     - release 1.1 (d52bd95)
     - release 1.1.1 (0dc1ab6)
   * - reference register, late clock
     - ``u_commit.issue_base[28]``, 251.9 ps
     - ``u_intent.u_crc.odd_part[22]``, 257.2 ps
   * - port to ``D`` after the 400 ps input delay
     - 385.3 ps
     - 430.5 ps
   * - capture clock at ``done_count[5]``, early
     - 206.3 ps
     - 206.5 ps
   * - library setup time, uncertainty
     - 22.3, 30.0 ps
     - 22.5, 30.0 ps
   * - slack
     - +116.8 ps
     - +66.3 ps

Data path
---------

Five cells of the path have a slower threshold flavour in release 1.1.1, and
they make 43.8 of the 45.2 ps:

.. list-table::
   :header-rows: 1

   * - cell
     - release 1.1
     - release 1.1.1
   * - ``rebuffer4597`` (INVx1)
     - SL, 12.9 ps
     - L, 15.4 ps
   * - ``_077214_`` (FAx1)
     - L, 31.0 ps
     - R, 43.4 ps
   * - ``_077217_`` (FAx1)
     - L, 28.7 ps
     - R, 36.3 ps
   * - ``_077222_`` (XNOR2x1)
     - L, 30.1 ps
     - R, 42.9 ps
   * - ``_077223_`` (AND2x2)
     - L, 24.7 ps
     - R, 33.2 ps

The flavours were set by the route stage. After the tree stage release 1.1
had ``_077214_`` and ``_077217_`` on R, ``XNOR2x2_R`` and ``AND2x2_R``, and
release 1.1.1 had the two adders on R with ``XNOR2x1_L`` and ``AND2x2_L``.
The route stage's setup repair on global routes then moved release 1.1's
four cells to L and moved release 1.1.1's XNOR2 and AND2 back to R. That
repair sizes every cell together for slack and area once the target is met,
and with the default margin it aims at less than 1% of the period on global
routes. It ended far above that in both releases, at a different point:

.. code-block:: text

   release 1.1
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    9.504 |        0.0 |      0 | u_group_table.state\[32\]$_SDFFE_PP0P_/D
          1s |       0 |    2416 |        0 |      0 |   238 |    +0.1% |   90.391 |        0.0 |      0 | u_group_table.state\[21\]$_SDFFE_PP0P_/D
       final |       0 |    2416 |        0 |      0 |   238 |    +0.1% |  100.186 |        0.0 |      0 | u_group_table.state\[21\]$_SDFFE_PP0P_/D
   [INFO RSZ-0051] Resized 2416 instances: 856 up, 0 up match, 13 down, 1547 VT
   release 1.1.1
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   15.803 |        0.0 |      0 | u_media_write.stage_data\[202\]$_DFF_P_/D
          1s |       0 |    1444 |        0 |      0 |   126 |    +0.1% |   -4.044 |      -70.8 |     17 | u_group_table.state\[64\]$_SDFFE_PP0P_/D
          2f |       0 |    2515 |        0 |      0 |   128 |    +0.1% |   44.820 |        0.0 |      0 | u_conflict.decision_tag\[4\]$_DFF_P_/D
       final |       0 |    2515 |        0 |      0 |   128 |    +0.1% |   59.930 |        0.0 |      0 | u_conflict.decision_tag\[4\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 2515 instances: 830 up, 0 up match, 183 down, 1502 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met.

The gap is made at this step and kept to the end:

.. list-table:: ``clk_core`` setup at SS by stage
   :header-rows: 1

   * - stage
     - release 1.1
     - release 1.1.1
   * - tree stage, repaired
     - +32.4 ps
     - +46.2 ps
   * - route stage, on the first global route
     - +9.1 ps
     - +15.8 ps
   * - route stage, repaired
     - +90.6 ps
     - +49.4 ps
   * - route stage, extracted (worst path ``done_count[5]`` in both)
     - +114.3 ps
     - +58.6 ps
   * - ECO stage
     - +106.8 ps
     - +69.2 ps
   * - sign-off (runs ``release-1.1`` and ``release-1.1.1``)
     - +116.7 ps
     - +66.2 ps

So release 1.1's margin was not asked for by the flow. It is where the
route stage's sizing stopped on that placement. Three trials ran release
1.1.1's flow from placement to the ECO stage with one change left out each
time (run ``hold-buffers-1.1.1``). Without the write data buffers the route
stage's extracted setup was +45.5 ps (worst path ``host_rsp_ready`` to
``u_read_out.host_rsp_data[20]``) and the ECO stage's +47.2 ps. Without the
spare cells it was +59.1 ps (``return_in[218]`` to
``u_return_path.east_stage[218]``, after 4,981 hold buffers) and +66.1 ps.
With the scan port buffers neither held nor joined by wire buffers, on the
same placement and tree as release 1.1.1, it was +33.6 ps at both stages
(``u_group_table.sequence_current[1]`` to ``sequence_current[30]``). None
came back to release 1.1's figure, so the fall can't be laid on one change
of release 1.1.1. It follows from where the route stage's sizing stops, which
moves by tens of picoseconds between layouts that differ only after global
placement, and even between layouts with the same tree.

The capture clock
-----------------

The capture register does get its clock 50.7 ps before the reference
register, but that gap was 45.6 ps in release 1.1 and costs only 5.1 ps of
the fall. It is measured between the reference's late arrival and the
capture's early arrival, so it holds both halves of the early and late
spread:

.. list-table::
   :header-rows: 1

   * - clock at SS
     - release 1.1
     - release 1.1.1
   * - mean register arrival (the input delay's reference)
     - 233.6 ps
     - 238.2 ps
   * - reference register, early : late
     - 215.3 : 251.9 ps
     - 219.1 : 257.2 ps
   * - ``done_count[5]``, early : late
     - 206.3 : 246.3 ps
     - 206.5 : 242.9 ps
   * - capture midpoint below the mean
     - 7.3 ps
     - 13.5 ps
   * - late half of the reference and early half of the capture
     - 38.3 ps
     - 37.2 ps
   * - reference late less capture early
     - 45.6 ps
     - 50.7 ps

``done_count[5]`` is a register without a clock gate, seven buffers from
the root on ``clkbuf_leaf_129_clk_core``. It sits 13.5 ps under the mean
within the tree's skew of 28.5 ps. The 5% derates make about 23 ps of the
spread in both releases (with them set to 1.0 the two halves add to 15.4 and
14.1 ps). The timer gives this port path no credit for the clock path it
shares with the reference (``clock reconvergence pessimism 0.0``), although
both pass ``clk_core`` and ``clkbuf_0_clk_core``, which alone count 48.5 ps
late on the reference and 40.3 ps early on the capture. In release 1.1.1 the
mean arrival moved 4.6 ps later and the capture register's midpoint 1.6 ps
earlier.

Not checked: the trials ran no finish stage and no sign-off, and each is a
single placement. Some 1,000 lines of the OpenROAD sessions warned of nets in the reset bypass cells whose names
hold a ``/`` and got no parasitics, as the sign-off renames them first. They
are not on the worst path, and the 1.1.1 figure equals the sign-off's. The
shift mode was not compared (+394.7 against +380.0 ps).

Next release
------------

* If the margin of release 1.1 is wanted, the route stage must ask for it:
  ``repair_timing -setup -setup_margin`` in ``flow/route.tcl`` with the
  figure to keep (release 1.1's was 100 ps on global routes). A trial should
  give its cost in area, leakage and hold buffers before it is taken.
* The route stage's log should print the worst path's cells with their
  flavours after the repair, so that a change of the sizing is seen where it
  happens, not at sign-off.
