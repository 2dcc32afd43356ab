signoff-committed: whole sign-off of the committed flow's layout
================================================================

``signoff run signoff/wgu.toml --record`` ran in full on the layout of run
``clock-schedule-eco`` (flow 1c77fc5, RTL 124f838), with the IR analysis fed
at the chip's feed points. It took 70 minutes on seven cores beside other
work.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row wgu:electrical:port_buffers: remove the row
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.8824 % (at most 3), 27.2 mV at u_media_write.g_data[2].u_regfile.u_macro (167.054, 101.28)
         fail drop/VSS: 4.1346 % (at most 3), 28.9 mV at u_media_write.g_data[1].u_regfile.u_macro (167.054, 73.2)
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row wgu:record: remove the row
   SIGNOFF FAIL wgu (not signed off): 25 passed; failed: ir, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, DRC, LVS, slack in both modes, clocks, crossings,
gate-level simulation, equivalence, coverage and mutants among them. The
electrical and record failures are the pending rows themselves: the scan port
buffers (run ``route-scan-ports``) cleared the electrical item, and the run
wrote its own record. ``lock`` was not applicable because the run was made
outside the project's usual folder. The IR failure is taken up in run
``ir-feed-points``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, ``func`` / ``shift``
     - +71.7 ps / +322.9 ps
   * - hold slack, FF, both modes
     - +3.7 ps
   * - power at the workload
     - 125.0 mW
   * - static drop, worst rail
     - 4.13%
   * - placed cells, utilization
     - 81,129, 58.1%
   * - wire, router markers
     - 796,539 um, 0
