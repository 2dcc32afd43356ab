Integration of the write-group unit
===================================

The write-group unit (``wgu``) is a hardened block with one supply, placed
between the CXL transaction layer on its west edge and one DDR5 memory
controller on its east edge, with one copy per channel. It is flat inside and
contains eight 256x128 SRAMs and four 64x64 register files. Its behaviour at
the ports is given in *Interface of the write-group unit*, and its structure
and physical plan in *Specification of the write-group unit*.

Outline and layers
------------------

The core is 169.074 um wide and 253.800 um tall, with a 2.16 um margin to
the die on each side, which gives a die of 173.394 um by 258.120 um
(44,756 um2). The core was sized from the area of the first synthesis at 52%
utilization of cells and macros (see *Specification of the write-group unit*,
section Floorplan).

The block uses M1 to M7 for signals, clocks and its grid. The chip can route
over it on M8 and above.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - layers
   * - west
     - host write, host read request (within 40 um of the north end),
       forwarded read response, group completion, ``return_out``,
       ``clk_core`` and ``rst_core_n`` (at the middle)
     - 945
     - M4, M6
   * - east
     - media write, media read request, media acknowledge, ``return_in``,
       ``clk_media`` and ``rst_media_n`` (at the middle)
     - 656
     - M4, M6
   * - north
     - APB, ``pclk``, ``presetn``
     - 83
     - M5
   * - south, east of the staging block
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 42
     - M5

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps (see Power_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - from
     - entry
   * - ``clk_core``
     - 1.0 GHz
     - chip PLL
     - middle of the west edge
   * - ``clk_media``
     - 800 MHz
     - the DDR5 controller
     - middle of the east edge
   * - ``pclk``
     - 100 MHz
     - APB
     - north edge

The three clocks are asynchronous to each other, and the block needs no
relation between them. The ``clk_core`` insertion delay inside the block is
planned at no more than 350 ps at SS. The latency of the port registers at
each corner is carried by the timing views, and the chip's tree must bring its
own registers at the far end of each interface to that latency. In scan shift
every clock runs at 100 MHz.

Port budgets
------------

Each budget is the time that the chip has outside the block, as an input or
output delay against the interface's clock at the mean arrival of the block's
port registers. The block meets the rest of the period on its own (see
*Specification of the write-group unit*, section Budgets across the
boundaries). The budgets are fixed and are not to be traded between the block
and the chip.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input
     - output
   * - host write, read request, response, completion
     - ``clk_core``
     - 400 ps
     - 450 ps
   * - ``return_in``, ``return_out``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - media write, read request, acknowledge
     - ``clk_media``
     - 550 ps
     - 550 ps
   * - APB
     - ``pclk``
     - 4.0 ns
     - 4.0 ns

Every port has one register between the pin and any logic, except
``host_rsp_ready`` and ``host_done_ready``, which drive output register
enables inside the block in the same cycle. Their budget is the same as for
the other host inputs, and the transaction layer must present the ready of the
current cycle, not a delayed copy.

Return bus
----------

The controller's 288-bit read return bus enters on ``return_in`` at the east
edge and leaves on ``return_out`` at the west edge exactly two ``clk_core``
cycles later, untouched. Both register stages are on the unskewed part of
the block's ``clk_core`` tree, and the chip budgets them as ordinary flops at
the mean port register arrival, with no offset. The stages are cleared to zero
by the core reset and by nothing else.

Resets
------

Each reset pin is active low and asynchronous at the pin. A reset must be
asserted for at least 100 ns, with all three clocks running. Any one reset may
be asserted alone, at any time and in any order with the others. The outcome of
each is given in *Interface of the write-group unit*, section Resets of one
domain. The chip must observe these rules.

* ``rst_media_n`` is asserted whenever the controller loses its request queue,
  and the controller returns its initial credits on ``media_wr_credit`` and
  ``media_rd_credit`` after the reset. The block drops its queued media reads
  and replays its writes on that assumption.
* After ``rst_core_n`` the host ports stay not ready until the settings are
  reloaded and every outstanding media write is acknowledged. Software must
  then write ``LOAD`` before new groups open.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation, because
  ``test_mode`` takes the resets straight from the pins.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, brought out as its M7 straps,
0.544 um wide at a 10.8 um pitch running north to south. The chip connects
them from its M8 straps.

The IR analysis of the block assumes that the chip's M8 straps run east to
west over the block, one ``VDD`` and one ``VSS`` strap in every 21.6 um, and
feeds each M7 strap where an M8 strap of its own rail crosses it. This gives
feed points every 10.8 um across and 21.6 um up on each rail. This pitch is
the plan's assumption and must be confirmed against the chip's grid. The
block's static drop is held to 3% of the supply on each rail from those points,
at the stated macro powers (5 mW for each SRAM, 2 mW for each register file)
and the power of the block's own workload. The chip's drop in M8, M9 and the
bumps adds to it and must fit in the rest of the chip's budget.

Scan
----

The block has 20 scan chains, each between ``scan_in[i]`` and
``scan_out[i]``. Chains 0 to 15 shift on ``clk_core``, 16 and 17 on
``clk_media``, and 18 and 19 on ``pclk``, and no chain mixes clocks. In shift
mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at 10 ns. Each
``scan_in`` and ``scan_out`` has 40% of its chain clock's period as its
budget, 4.0 ns in shift mode. The scan flops have an inverting output, and a
bit inverts at each flop along a chain. The SRAMs and register files are not
in the chains. The chain lengths are fixed at stitching after the first
global placement and are not known yet.

Hand-off views
--------------

These views are built by the Makefile from the final routed database, once
the flow reaches it.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - merged layout, in which the SRAM and register file macros are empty
       cells of their LEF size, because the kit has no layout for them
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and the M7 supply straps
   * - Liberty, SS
     - timing model at 0.63 V, 100 C
   * - Liberty, FF
     - timing model at 0.77 V, 0 C
   * - netlist
     - routed Verilog netlist with the scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - skew schedule
     - planned latency of each scheduled sink group, its path and the routed
       figure

Each Liberty view is written in a session with its own corner alone, so that
the fast view does not take the slow clock-to-output and hide hold misses at
the chip. The views are written from constraints without a driving cell on the
inputs, which would otherwise be counted into every arc.

Not yet delivered
-----------------

The block has not been synthesized, placed or routed, so no view above exists
yet and no figure in these notes is measured. Still open are these items.

* Every hand-off view and the Makefile step that builds it.
* The measured outline, which replaces the planning figures above.
* The clock latency of the port registers at SS and FF.
* The skew schedule with the routed figures, and the hold account.
* The scan chain lengths.
* The block's power at the workload and its measured static drop.
* Confirmation of the feed-point pitch against the chip's M8 grid.
* Sign-off of the block in both modes.
