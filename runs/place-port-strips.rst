place-port-strips: port registers held to their edges
=====================================================

With free placement the host response registers were pulled into staging
channel 0 (510 of ``u_read_out``'s registers), and the wire from there to the
west pins took ``host_rsp_data[106]`` over its 450 ps output budget:

.. code-block:: text

   clk_core WNS -16.5 ps, TNS -26.5 ps (2 endpoints)
   u_read_out.host_rsp_data[106] -> host_rsp_data[106]

Each port register (found from its pin through buffers and inverters) now
joins a placement region along its own edge: 940 host and return_out
registers in a strip on the west edge, 357 media and return_in registers
beside the register file column, and 77 APB registers under the north edge.
The whole bands as regions stopped global placement (GPL-0301), because the
placer keeps other cells out of a region, so each strip is sized from its
registers' area at 50% density and is at least three of its widest
registers plus an end cap deep (4.21 um west and east).

.. list-table::
   :header-rows: 1

   * - port registers
     - clk_core WNS
     - clk_core TNS
     - clk_media WNS
     - SRAM to bank mux
     - decision to SRAM address
   * - free
     - -16.5 ps
     - -26.5 ps
     - +280.5 ps
     - +274.3 ps
     - +356.6 ps
   * - edge strips
     - +11.6 ps
     - 0
     - +311.2 ps
     - +340.4 ps
     - +338.5 ps

The strips also hold the port registers close together, which the clock
tree needs for the 30 ps window around their mean.
