Hold buffers of release 1.1.1 by cause and stage (run hold-buffers-1.1.1)
==========================================================================

Hold buffers rose from 1.46% of cell area in release 1.1 to 2.20% in
release 1.1.1. Run ``hold-buffers-1.1.1`` sorted every hold buffer of both
final databases by cause and by the stage that inserted it. Release 1.1.1 is
the build of 0dc1ab6 (stage inputs equal to c38032a). Release 1.1 is the
rebuild from d52bd95 of run ``setup-margin-1.1.1``, whose stage figures equal
those of run ``release-1.1``. A scratch script applied the rule of
``scripts/hold_account.tcl`` to each buffer on the final database, extracted
and timed at FF with ``scan_en`` free, so that shift paths have a start as
well. The stage of each buffer comes from the ``hold*`` names present in
``4_cts.odb`` and ``5_route.odb``. Each stage keeps the buffers of the one
before, so the sets nest. The totals equal the hold accounts of runs
``release-1.1`` and ``release-1.1.1`` (2,426 buffers on 10,954.4 um2 of
cells and 3,683 on 11,082.5 um2).

.. list-table:: Hold buffers, count and share of cell area
   :header-rows: 1

   * - cause
     - tree, 1.1 / 1.1.1
     - route, 1.1 / 1.1.1
     - ECO, 1.1 / 1.1.1
     - all, 1.1 / 1.1.1
   * - input ports
     - 647 / 650
     - 393 / 541
     - 22 / 113
     - 1,062 / 1,304 (0.72 / 0.91%)
   * - shift paths
     - 27 / 16
     - 67 / 76
     - 245 / 278
     - 339 / 370 (0.18 / 0.19%)
   * - other
     - 196 / 326
     - 755 / 1,580
     - 73 / 103
     - 1,024 / 2,009 (0.55 / 1.10%)
   * - macro paths
     - 0 / 0
     - 1 / 0
     - 0 / 0
     - 1 / 0
   * - all
     - 870 / 992 (0.62 / 0.74%)
     - 1,216 / 2,197 (0.66 / 1.20%)
     - 340 / 494 (0.18 / 0.26%)
     - 2,426 / 3,683 (1.46 / 2.20%)

The route stage adds most of the rise, 981 of 1,257 buffers. Its last hold
repair, after the setup sizing on global routes, found twice as many ends
below its 9.5 ps margin:

.. code-block:: text

   1.1    [INFO RSZ-0046] Found 287 endpoints with hold violations.
          final |     579 |    1151 |            0 |    +0.3% |   9.612 |   0.000 | u_return_path.return_out\[120\]$_SDFF_PP0_/SI
   1.1.1  [INFO RSZ-0046] Found 593 endpoints with hold violations.
          final |     556 |    2059 |            0 |    +0.5% |   9.557 |   0.000 | u_commit.line_queue\[12\]\[4\]$_DFF_P_/SI

None of the new parts of release 1.1.1 takes hold buffers itself. No
buffer lies on a path that starts or ends at a spare cell, since the spares'
inputs are tied, and none feeds an SRAM pin behind the write data buffers.
Paths from a ``scan_in`` port buffer to the first flop of its chain took 2
buffers in 1.1 and 3 in 1.1.1, and the paths to the ``scan_out`` buffers
none. The rise lies on a few wide register buses and port buses:

.. list-table:: Buffers and share of cell area by path, all stages
   :header-rows: 1

   * - path
     - release 1.1
     - release 1.1.1
   * - ``u_write_in`` to ``u_write_in`` (``head_beat`` to ``stage_write_data``, ``in_beat`` to ``skid_second``)
     - 330 (0.18%)
     - 898 (0.49%)
   * - ``return_in`` to ``u_return_path.east_stage``
     - 330 (0.23%)
     - 504 (0.33%)
   * - host inputs (mostly ``host_wr_data`` to ``u_write_in.in_beat``)
     - 676 (0.46%)
     - 757 (0.55%)
   * - ``u_commit.buffer`` to ``u_media_write.stage_data``
     - 94 (0.05%)
     - 228 (0.12%)
   * - ``u_read_out.buffer`` to ``u_read_out.host_rsp_data``
     - 0
     - 146 (0.08%)
   * - other register paths
     - 600 (0.32%)
     - 737 (0.40%)
   * - shift paths between flops
     - 337 (0.18%)
     - 367 (0.19%)
   * - other inputs, scan port buffers, macro paths
     - 59 (0.04%)
     - 46 (0.03%)

These buses are 256 to 320 bits wide, and the route stage pads every bit that
is below 9.5 ps. On the final databases at FF, the capture registers of these
buses have their clocks later relative to their launch registers, or to the
mean arrival that the port budgets count from, than in release 1.1. Mean
arrivals in ps (early at the launch, late at the capture):

.. list-table::
   :header-rows: 1

   * - registers
     - release 1.1
     - release 1.1.1
   * - ``u_return_path.east_stage``, late
     - 155.5
     - 165.8
   * - ``u_write_in.in_beat``, early / late
     - 132.1 / 153.2
     - 138.1 / 161.0
   * - ``u_write_in.skid_second``, late
     - 151.2
     - 158.9
   * - ``u_write_in.head_beat`` early, ``stage_write_data`` late
     - 130.8, 156.3
     - 130.9, 159.4
   * - ``u_read_out.buffer`` early, ``host_rsp_data`` late
     - 127.3, 153.3
     - 128.5, 160.0
   * - ``u_commit.buffer`` early, ``u_media_write.stage_data`` late
     - 131.8, 158.7
     - 134.4, 163.4

The clock tree was built on a different placement. Global placement is the
same in both releases (``[INFO GPL-1018] Final HPWL (um): 570539.99`` in both
place logs). Release 1.1.1 then places and fixes 884 spare cells and puts
down 472 write data buffers, and legalization moves the cells around them
(legalized HPWL 626,367 um in release 1.1 and 639,359 um in release 1.1.1).
The scan port buffers are only fixed where they stand at that stage, and
their 281 wire buffers come after the tree is built. The tree built on that
placement gave these buses a few picoseconds more skew.

No single change could be named as the cause. Three trials ran the stages
place to ECO of release 1.1.1's flow in scratch folders, with one change left
out each time:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers, tree / route / ECO
     - share of cell area
   * - release 1.1.1 as built
     - 992 / 2,197 / 494
     - 2.20%
   * - without the write data buffers (release 1.1's route rule, which let the first route's 2 edges pass)
     - 918 / 2,255 / 611
     - 2.28%
   * - without the spare cells
     - 1,288 / 5,086 / 984
     - 4.63%
   * - scan port buffers not held and no buffers on the scan wires (first route's 3 edges let through)
     - 988 / 2,197 / 408
     - 2.16%

Without the spares, the first global route lost 87.4 ps of hold at
``u_return_path.east_stage[252]``, the figure that run
``route-first-overflow`` saw with the write data buffers and no spares, and
the route stage added 4,981 buffers in its last repair. The trial without
the scan port changes places every cell where release 1.1.1 does and builds
the same tree (``tree: clk_core  ss mean 244.9 ps, latest 277.5 ps, skew 28.5
ps``), and it keeps nearly all of the rise, so the scan port buffers account
for a few hundredths of a percent at most. The count follows the tree's skew
on a few wide buses, and that skew moves by several picoseconds with any
change of the placement before the tree.

Not checked: the hold slack of these buses before each repair, by bus, which
would show how close to the margin each bus stood in each release. The
trials ran no finish stage and no sign-off.

Next release
------------

* The route stage should report its hold repair by bus (launch and capture
  register groups), so that a rise shows at the stage that makes it.
* The launch and capture registers of the buses above should share a tree
  group each, with their skew bounded, and ``u_return_path.east_stage``
  should be held to the mean arrival as the pass-through budget assumes. A
  trial should then compare the route stage's hold count with this run's.
* The hold account still passes (2.20% against its own 3% and the
  specification's 10%), so this is area to win back, not a miss.
