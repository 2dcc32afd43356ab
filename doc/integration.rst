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

The core is 169.020 um wide and 253.530 um tall, with a 2.16 um margin to
the die on each side, which gives a die of 173.340 um by 257.850 um
(44,696 um2). The core was sized from the area of the first synthesis at 52%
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
1.088 um wide at a 10.8 um pitch running north to south. The chip connects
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
global placement. In the final layout chains 0 to 14 hold 1,024 flops,
chain 15 holds 1,023, chains 16 and 17 hold 890 and chains 18 and 19 hold 117
(18,397 flops in all).

Hand-off views
--------------

``make views`` writes the views below into ``build/wgu/views/`` from the
final routed database and from the netlist and GDS of the finish stage, and
each target can also be run alone. A target is redone only when the content
of its inputs changes. Every view is checked as it is written, and a failed
check, a crash or an error message in its log (``build/wgu/view_*.log``)
stops the target and leaves no view behind. The skew schedule is not a file
of the build and is given in *Clock schedule of the write-group unit*.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - target
     - check
   * - LEF
     - ``wgu.lef``
     - ``views-lef``
     - size equal to the die, a pin with shapes and the port's direction for
       each of the 1,726 ports, ``VDD`` and ``VSS`` with one M7 shape for
       each of the 16 straps of their rail, and an obstruction over the
       outline on each of M1 to M7
   * - SPEF, SS and FF
     - ``wgu_ss.spef``, ``wgu_ff.spef``
     - ``views-spef``
     - each of the 83,250 routed nets in the file with a capacitance, and no
       net without a wire but a port that nothing reads (``apb_addr[1:0]``)
   * - Liberty, SS
     - ``wgu_ss.lib``
     - ``views-liberty``
     - written in a session that holds the SS corner alone, 0.63 V and
       100 C, one pin for each port, the three clocks as clock pins with
       clock tree delays, and a clock arc on every output that is not tied
       off (only ``host_done_status[1]`` is)
   * - Liberty, FF
     - ``wgu_ff.lib``
     - ``views-liberty``
     - as for SS, at 0.77 V and 0 C
   * - netlist
     - ``wgu.v``
     - ``views-netlist``
     - linked against the kit's cells and macros (81,141 cells, 1,726 ports)
   * - SDC
     - ``wgu_func.sdc``, ``wgu_shift.sdc``
     - ``views-netlist``
     - read on the routed netlist with no name that matches nothing, and
       the three clocks defined
   * - GDS
     - ``wgu.gds``
     - ``views-gds``
     - one top cell ``wgu`` whose outline is the die, and no empty cell but
       the SRAM and register file masters

The GDS is the merged layout, in which the SRAM and register file macros are
empty cells of their LEF size, because the kit has no layout for them. The
netlist holds the scan chains and leaves out the tap and fill cells.

The LEF blocks every layer that the block uses over the whole outline, the
threshold implant layers included, so the chip routes over the block on M8
and above only. The signal pins lie at the edges on M4, M5 and M6, and the
supply pins are the M7 straps, which run the height of the core. Each pin
lies inside the obstruction of its own layer, so a router that does not let
a pin shape override that obstruction will need the M7 obstruction cut back
around the straps.

The kit's extraction rules hold a single model, so both SPEF files are
extracted with it, each in a session with its own corner's libraries. They
differ only in the last digits of 233 of their 4.3 million lines.

The timing models are of the ``func`` mode. Each is written in a session
that loads its own corner alone and reads its own SPEF, so that the fast
model takes nothing from the slow corner and hides no hold miss at the chip.
In a trial on the layout of commit 09552b6 with both corners loaded, the FF
model took minimum periods of 889.3 ps
(``clk_core``), 887.6 ps (``clk_media``) and 1136.1 ps (``pclk``) from the
two corners together, while its other arcs were unchanged.

The models are written from a copy of the ``func`` constraints without
``set_driving_cell``, because a driving cell on the inputs would be counted
into every arc. The derates of the constraints (5% on cells and nets, 10% on
the macros) are in the arcs. The model writer leaves out exceptions with
``-through`` or ``-to``. In the ``func`` constraints these are only the
bounds between clocks, and no path from or to a port crosses between clocks
(checked at SS), so no arc of the models is affected.

The figures below are read from the two models at a clock slew of 20 ps and
an output load of 4 fF, on the layout of run ``clock-schedule-eco``
(commit 1c77fc5). The
clock tree delay runs from the clock pin to the registers, earliest to
latest. The minimum period is that of the paths inside the block, and the
worst of these at SS run between flops for each clock.

.. list-table::
   :header-rows: 1

   * - clock
     - clock tree at SS (ps)
     - clock tree at FF (ps)
     - minimum period at SS (ps)
     - minimum period at FF (ps)
   * - ``clk_core``
     - 103.3 to 212.7
     - 65.1 to 143.7
     - 934.4
     - 519.3
   * - ``clk_media``
     - 117.7 to 137.8
     - 76.6 to 91.5
     - 1082.6
     - 582.7
   * - ``pclk``
     - 56.1 to 66.2
     - 36.8 to 47.8
     - 1734.2
     - 981.1

The clock-to-output of the port registers is given as the latest at SS,
which bounds setup at the chip, and the earliest at FF, which bounds hold.

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - latest at SS (ps)
     - earliest at FF (ps)
   * - host ports
     - ``clk_core``
     - 431.0 (``host_rsp_data[233]``)
     - 178.5 (``host_rsp_data[84]``)
   * - ``return_out``
     - ``clk_core``
     - 383.3 (``return_out[266]``)
     - 177.2 (``return_out[92]``)
   * - media ports
     - ``clk_media``
     - 284.8 (``media_wr_data[175]``)
     - 137.6 (``media_wr_data[86]``)
   * - APB
     - ``pclk``
     - 500.9 (``apb_rdata[8]``)
     - 107.5 (``apb_rdata[5]``)
   * - ``scan_out[15:0]``
     - ``clk_core``
     - 531.6 (``scan_out[12]``)
     - 193.4 (``scan_out[0]``)
   * - ``scan_out[17:16]``
     - ``clk_media``
     - 470.5 (``scan_out[17]``)
     - 179.1 (``scan_out[16]``)
   * - ``scan_out[19:18]``
     - ``pclk``
     - 480.4 (``scan_out[19]``)
     - 217.3 (``scan_out[18]``)

The SDC views are the committed constraints of the two modes. They source
``/opt/signoff/sdc.tcl`` of the sign-off command, whose procedures set the
port budgets against the mean register arrival of the layout that they are
read on, so the chip needs that file to read them.

Each check was seen to fail on a bad input: the LEF on a copy of the
database with the pin shapes of ``host_wr_valid`` removed, the SPEF on a
file written with only part of the nets, the FF model with the SS libraries
loaded under the FF corner and again with both corners loaded, the SDC on a
netlist with ``rst_media_n`` renamed, and the GDS on the kit's cell library
in place of the block. Not checked are the views in a chip session, a model
of the ``shift`` mode, which is not written, and the agreement of the models
with flat timing of the block.

Open items
----------

* The feed-point pitch and offset of the chip's M8 straps are this block's
  assumption (see Power_) and must be confirmed against the chip's grid.
* No timing model of the ``shift`` mode is written, the views have not been
  read in a chip session, and the models have not been compared with flat
  timing of the block.
