Integration of the write-group unit
===================================

The write-group unit (``wgu``) is a hardened block with one supply, placed
between the CXL transaction layer on its west edge and one DDR5 memory
controller on its east edge, with one copy per channel. It is flat inside and
contains eight 256x128 SRAMs and four 64x64 register files. Its behaviour at
the ports is given in *Interface of the write-group unit*, and its structure
and physical plan in *Specification of the write-group unit*.

The figures of these notes are from the release 1.0 layout, run
``release-1.0`` (commit 6376c5c), unless another run is named. Section
`Release 1.1`_ gives what changed for the chip with release 1.1,
`Release 1.1.1`_ what changed with release 1.1.1, `Release 1.2`_ what
changed with release 1.2, and `Release 2.0`_ the two speed grades of release
2.0 with their figures.

Outline and layers
------------------

The core is 169.020 um wide and 253.530 um tall, with a 2.16 um margin to
the die on each side, which gives a die of 173.340 um by 257.850 um
(44,696 um2). The core size was fixed at RTL freeze and is kept by the
floorplan (``core_size`` in ``flow/settings.tcl``), not derived again from
each netlist, so the outline does not move when the netlist changes. In run
``release-1.0`` the netlist had 10,164 um2 of cells and 12,172 um2 of macros,
52.1% of the core at the start, and the area alone would have given a core of
169.236 um by 254.070 um.

Signals and clocks are routed on M2 to M7. M1 carries only the cell pins and
the rails. The straps of the grid are on M1, M2 and M5 to M7. The chip can
route over the block on M8 and above.

Pins
----

The pins below were counted in the final DEF of run ``release-1.0``.
Positions are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - M4
     - M5
     - M6
   * - west
     - host write, host read request, forwarded read response, group
       completion, ``return_out``, ``clk_core``, ``rst_core_n``
     - 945
     - 560
     -
     - 385
   * - east
     - media write, media read request, media acknowledge, ``return_in``,
       ``clk_media``, ``rst_media_n``
     - 656
     - 401
     -
     - 255
   * - north
     - APB, ``pclk``, ``presetn``
     - 83
     -
     - 83
     -
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 42
     -
     - 42
     -

The host read request pins lie from y 219.0 to 234.3, within 40 um of the
north end of the west edge. The ``return_out`` pins lie from y 213.6 to 246.7
on the west edge and the ``return_in`` pins from y 213.8 to 246.2 on the east
edge, level with the north band. ``clk_core`` with ``rst_core_n`` and
``clk_media`` with ``rst_media_n`` stand within 2 um of the middle of their
edges (y 128.9). The scan pins lie from x 143.8 to 169.9, east of the
staging block. The supply pins ``VDD`` and ``VSS`` are the block's M7 straps
(see Power_).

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
relation between them. In scan shift every clock runs at 100 MHz.

The table gives the arrivals of the block's trees at its registers in run
``release-1.0`` (``make clock-report`` on the database after the ECO stage,
with extracted parasitics), in ps and midway between early and late. They
count from the input of the ``BUFx4_ASAP7_75t_R`` that the constraints place
before every input pin, the clock pins included. The port and return
registers are those behind the pins of each interface, with both stages of
the return bus on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - latest
     - mean
     - port and return registers
     - their mean
     - largest offset from their mean
   * - ``clk_core``
     - SS
     - 16,383
     - 257.3
     - 221.1
     - 1,228
     - 219.8
     - 6.0
   * - ``clk_core``
     - FF
     - 16,383
     - 161.2
     - 140.8
     - 1,228
     - 141.8
     - 3.6
   * - ``clk_media``
     - SS
     - 1,780
     - 150.8
     - 136.0
     - 359
     - 136.1
     - 5.1
   * - ``clk_media``
     - FF
     - 1,780
     - 96.8
     - 86.6
     - 359
     - 86.7
     - 5.8
   * - ``pclk``
     - SS
     - 234
     - 104.7
     - 94.4
     - 77
     - 95.3
     - 2.4
   * - ``pclk``
     - FF
     - 234
     - 67.9
     - 60.3
     - 77
     - 61.1
     - 2.2

The chip's tree must bring its registers at the far end of each interface to
the source latency of the far-end clock in the hand-off constraints, which
stands at the mean of all the registers of the clock at that corner (see
`Hand-off constraints`_). The budgets count from the same point. The port and
return registers' mean lies within 1.3 ps of it, and the chip must allow for
that spread. The latest
``clk_core`` arrival, 257.3 ps at SS, is the insertion delay that the
specification limits to 350 ps.

Port budgets
------------

Each budget is the time that the chip has outside the block, as an input or
output delay against the interface's clock at the block's mean register
arrival. The block meets the rest of the period on its own (see
*Specification of the write-group unit*, section Budgets across the
boundaries). The budgets are fixed and are not to be traded between the block
and the chip. The table gives them as the committed constraints of the two
modes set them.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - ``func``, input / output
     - ``shift``, input / output
   * - host write, read request, response, completion
     - ``clk_core``
     - 400 / 450 ps
     - 4.0 / 4.5 ns
   * - ``return_in``, ``return_out``
     - ``clk_core``
     - 500 / 500 ps
     - 5.0 / 5.0 ns
   * - media write, read request, acknowledge
     - ``clk_media``
     - 550 / 550 ps
     - 4.4 / 4.4 ns
   * - APB
     - ``pclk``
     - 4.0 / 4.0 ns
     - 4.0 / 4.0 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 400 / 400 ps
     - 4.0 / 4.0 ns
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``clk_media``
     - 500 / 500 ps
     - 4.0 / 4.0 ns
   * - ``scan_in[19:18]``, ``scan_out[19:18]``
     - ``pclk``
     - 4.0 / 4.0 ns
     - 4.0 / 4.0 ns

In ``shift`` every clock has a 10 ns period. The constraints set the budgets
of the table in picoseconds, and both grades of release 2.0 have the same
(see `Port budgets at 909 ps`_). In grade 1000 the functional ports keep in
``shift`` the share of the period that they have in ``func``, and each scan
port has 40% of its chain clock's period in both modes. These fractions do
not hold at 909 ps, so the chip must take the budgets from the table. The
minimum input and output delays are 0. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 4 fF. ``scan_en`` and ``test_mode`` are held by case analysis and have
no budget. The reset pins are bounded instead (see Resets_).

Every port has one register between the pin and any logic, except
``host_rsp_ready`` and ``host_done_ready``, which drive output register
enables inside the block in the same cycle. Their budget is the same as for
the other host inputs, and the transaction layer must present the ready of the
current cycle, not a delayed copy.

Return bus
----------

The controller's 288-bit read return bus enters on ``return_in`` at the east
edge and leaves on ``return_out`` at the west edge exactly two ``clk_core``
cycles later, untouched. The ``return_in`` stage is placed in a box of the
east port region beside its pins, 5.24 um deep at the east core edge from
y 209.79 to 250.29, above the staging block. The ``return_out`` stage lies in
the 4.21 um strip of port registers along the west edge. Both stages are on
the unskewed part of the block's ``clk_core`` tree with the port registers
(see Clocks_), and the chip budgets them as ordinary flops at the mean
register arrival, with no offset. The stages are cleared to zero by the core
reset and by nothing else.

Resets
------

Each reset pin is active low and asynchronous at the pin. A reset must be
asserted for at least 100 ns, with all three clocks running. Any one reset may
be asserted alone, at any time and in any order with the others. The outcome of
each is given in *Interface of the write-group unit*, section Resets of one
domain. The chip must observe these rules.

* At power-up the three resets are asserted together and may be released in
  any order. Software then writes ``SEQ_START``, ``LOG_BASE_LO``,
  ``LOG_BASE_HI``, ``LOG_SLOTS`` and ``LOG_INDEX``, writes 1 to ``LOAD`` and
  sets ``ENABLE``. Opening beats wait until both are done.
* ``rst_media_n`` is asserted whenever the controller loses its request queue,
  and the controller returns its initial credits on ``media_wr_credit`` and
  ``media_rd_credit`` after the reset. The block drops its queued media reads
  and replays its writes on that assumption.
* After ``rst_core_n`` the host ports stay not ready until the settings are
  reloaded and every outstanding media write is acknowledged. Software must
  write ``LOAD``, during the reset or after it, before new groups open. The
  core reset clears ``SEQ_CURRENT`` and ``LOG_CURRENT``, so software takes the
  sequence number and log index that continue those in use before the reset
  from its own copy or from the log, and writes them to ``SEQ_START`` and
  ``LOG_INDEX`` before ``LOAD``.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation, because
  ``test_mode`` takes the resets straight from the pins.

The reset pins have no budget against a clock. Inside the block each is
bounded to one core period of the grade (909 ps in grade 1100, 1,000 ps in
grade 1000) to the first stages of its synchronizers in ``func``, and
to 5.0 ns to every reset flop in ``shift``, with no hold check. The bound
ignores clock latency, and the timing models carry it as setup arcs that hold
no clock latency (see `Timing models`_), so the chip must time it with the
clock latency ignored, as the hand-off constraints do.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, brought out as its M7 straps.
The grid as built in run ``release-1.0`` is given below (settings in
``flow/settings.tcl``, grid in ``flow/pdn.tcl``). Each pitch is that of one
rail, and the ``VDD`` and ``VSS`` straps of a layer alternate at half of it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - M1, M2
     - east to west
     - 0.018 um
     - every row
   * - M5
     - north to south
     - 0.12 um
     - 5.4 um
   * - M6
     - east to west
     - 0.288 um
     - 10.8 um
   * - M7
     - north to south
     - 0.64 um
     - 10.8 um

The macros have grids of their own on M5 (0.12 um straps at 2.16 um over the
SRAMs, 0.312 um over the register files) and on M6 over the register files
(0.288 um at 5.4 um). Each rail has 16 M7 straps, which run from y 2.15 to
255.70, with ``VDD`` centred at x 8.56 to 170.56 and ``VSS`` at x 3.16 to
165.16. The chip connects them from its M8 straps.

The IR analysis of the block assumes that the chip's M8 straps run east to
west over the block, one ``VDD`` and one ``VSS`` strap in every 21.6 um
(``VDD`` at y 5.4, ``VSS`` at y 16.2, then every 21.6 um), and feeds each M7
strap where an M8 strap of its own rail crosses it. This gives 12 points on
each strap, 192 on each rail, which ``make feed-points`` writes from the final
DEF into ``signoff/wgu.feed_points.toml`` (``scripts/feed_points.py``). The
file in the repository is the one that the DEF of run ``release-1.0`` gives.
This pitch and offset are the block's assumption and must be confirmed against
the chip's grid.

The block's static drop is held to 3% of the supply on each rail from those
points, at the stated macro powers (5 mW for each SRAM, 2 mW for each register
file) and the power of the block's own workload. The static drop and power of
run ``release-1.0`` were 2.64% on VDD (18.5 mV) and 2.29% on VSS at 126.2 mW,
and 2.64% at 109.9 mW in run ``release-1.1.1``. The chip's drop in M8, M9
and the bumps adds to the block's and must fit in the rest of the chip's
budget.

Scan
----

The block has 20 scan chains, each between ``scan_in[i]`` and
``scan_out[i]``, and no chain mixes clocks. In shift mode ``scan_en`` and
``test_mode`` are 1 and every clock runs at 10 ns. The scan flops have an
inverting output, and a bit inverts at each flop along a chain. The SRAMs and
register files are not in the chains. The chain lengths are fixed at
stitching after the first global placement.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 14
     - ``clk_core``
     - 1,024
   * - 15
     - ``clk_core``
     - 1,023
   * - 16, 17
     - ``clk_media``
     - 890
   * - 18, 19
     - ``pclk``
     - 117

In run ``release-1.0`` the scan shift simulation (``make scan-flush``) shifted
a pattern through every chain of the final netlist and counted the lengths
above, 18,397 flops in all ("SCAN PASS: 20 chains, 18397 flops"). A trace of
the same netlist from each ``scan_in`` to its ``scan_out`` gave the same
lengths.

Release 1.2 joins its four used spare flops to the chains (see
*Specification of the write-group unit* of release 1.2, commit faf609b,
section Release 1.2: forwarding off in metal), so
in that release chains 3 and 18 are one flop longer and chain 8 two flops
longer (1,025, 1,026 and 118 flops), 18,401 flops in all (``make eco-scan-flush``
of that commit, run ``release-1.2``). Test patterns for release 1.2 must be
built from its own netlist, and those of release 2.0 from its own.

Hand-off views
--------------

``make views`` writes the views below into ``build/wgu/views/`` from the
final routed database and from the netlist and GDS of the finish stage, and
each target can also be run alone. The timing models and the hand-off
constraints follow the ``clk_core`` period, so they are written for each
speed grade and carry its name (``1100`` or ``1000``, see `Release 2.0`_).
The LEF, SPEF, netlist, schedule and GDS serve both grades. A target is redone only when the content
of its inputs changes. Every view is checked as it is written, and a failed
check, a crash or an error message in its log (``build/wgu/view_*.log``)
stops the target and leaves no view behind.

The figures of this section are from the views that ``make views`` wrote in
run ``release-1.0`` and from their logs, unless another run is named.

.. list-table::
   :header-rows: 1

   * - view
     - files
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
     - each of the 89,167 routed nets in the file with a capacitance, and no
       net without a wire but a port that nothing reads (``apb_addr[1:0]``)
   * - Liberty, both modes at SS and FF, for each grade
     - ``wgu_1100_func_ss.lib``, ``wgu_1100_func_ff.lib``,
       ``wgu_1100_shift_ss.lib``, ``wgu_1100_shift_ff.lib``, and the same
       with ``1000``
     - ``views-liberty``
     - written in a session that holds its own corner alone (0.63 V and
       100 C, or 0.77 V and 0 C), one pin for each port, the three clocks
       as clock pins with clock tree delays, and a clock arc on every output
       that is not tied off (only ``host_done_status[1]`` is)
   * - netlist
     - ``wgu.v``
     - ``views-netlist``
     - linked against the kit's cells and macros by the constraint check
       below (87,078 cells, 1,726 ports)
   * - SDC, both modes at SS and FF, for each grade
     - ``wgu_1100_func_ss.sdc``, ``wgu_1100_func_ff.sdc``,
       ``wgu_1100_shift_ss.sdc``, ``wgu_1100_shift_ff.sdc``, and the same
       with ``1000``
     - ``views-sdc``
     - read back on the netlist with the SPEF of its corner, every port
       with the setup and hold slack that the committed constraints give on
       the routed database, within 0.01 ps
   * - skew schedule
     - ``wgu_schedule.txt``
     - ``views-schedule``
     - every scheduled macro clock pin in the clock report, and within
       0.5 ps of its figure there at SS and at FF
   * - GDS
     - ``wgu.gds``
     - ``views-gds``
     - one top cell ``wgu`` whose outline is the die, and no empty cell but
       the SRAM and register file masters (251 cells)

``make views`` also runs the chip sessions of both grades, which ``make
views-check`` runs alone (see
`Chip session`_).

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
give every net the same total capacitance (144.0 pF in all) and differ in 298
of their 4.45 million lines, in the last digits of a value or in how a few
nets are split into nodes.

Timing models
~~~~~~~~~~~~~

The figures of this section are those of release 1.0. The minimum periods
and clock tree arcs of the release 2.0 models of both grades are given in
`Release 2.0`_, section `Timing models of both grades`_.

There is one model for each mode and corner. Each is written in a session
that loads its own corner alone and reads its own SPEF, so that the fast
model takes nothing from the slow corner and hides no hold miss at the chip.
In a trial on the layout of commit 09552b6 with both corners loaded, the FF
model took minimum periods of 889.3 ps (``clk_core``), 887.6 ps
(``clk_media``) and 1136.1 ps (``pclk``) from the two corners together, while
its other arcs were unchanged.

The models are written from a copy of the mode's constraints without
``set_driving_cell``, because a driving cell on the inputs would be counted
into every arc. The clock tree delays of a model therefore count from the
clock pin, and the chip adds its own clock driver. The model writer leaves out
exceptions with ``-through`` or ``-to``. In the constraints of both modes
these are only the bounds between clocks. In run ``views-handoff`` no path
from or to a port crossed between clocks (checked at SS in ``func``).

A model counts every setup arc from its clock pin, so it takes the latency of
the capturing register's clock off the arc. On the reset bound, which ignores
clock latency, the chip would read that latency as slack. The model writer
therefore finds every input whose bound ignores clock latency and writes its
setup arcs again from the worst data arrival and setup time that the session
times to each clock, for each edge of the input. That figure is the table's
entry at no slew on the clock pin and the input. The first row keeps the
model's change with the input's slew, and every other row repeats it, because
the slew at the clock pin acts only through the latency. In run
``views-reset-bound`` this added the latency of the synchronizer's clock to
each reset arc, 73.5 to 196.2 ps at SS and 50.9 to 128.7 ps at FF in
``func``. A chip that times a reset pin against its clock with the latency
counted will find these arcs pessimistic by the same amount.

The setup and hold arcs of a model hold the block's derates (5% on cells and
nets, 10% on the macros). Its delay arcs, the clock to output and the clock
tree, are written without them. The clock to output takes the chip's derates
like any cell. The layout tool adds the clock tree arcs to a clock pin's
latency without derates (run ``views-2.0``), so the latency that the chip
reads through them is nominal.
With the 5% of the hand-off constraints the chip session gives the outputs
within 1.0 ps of flat timing (``apb_rdata[4]``, ``func`` at SS). In a trial of
run ``views-handoff`` with the model's instance held at no derate,
``apb_ready`` read 11.6 ps more setup slack and 11.1 ps more hold slack than
flat timing (``func`` at SS). The chip must therefore derate the model as it
derates its own cells.

The clock tree delay runs from the clock pin to the registers, earliest to
latest. The figures below are those of the ``func`` models, and the ``shift``
models give the same within 0.2 ps. The minimum period is that of the paths
inside the block.

.. list-table::
   :header-rows: 1

   * - clock
     - clock tree at SS (ps)
     - clock tree at FF (ps)
     - minimum period, ``func`` at SS / FF (ps)
     - minimum period, ``shift`` at SS / FF (ps)
   * - ``clk_core``
     - 129.9 to 236.0
     - 81.2 to 156.3
     - 930.8 / 527.6
     - 1200.8 / 797.6
   * - ``clk_media``
     - 119.1 to 140.7
     - 76.0 to 93.9
     - 1123.1 / 570.6
     - 1385.6 / 833.1
   * - ``pclk``
     - 79.3 to 92.4
     - 53.6 to 64.6
     - 1748.6 / 1000.4
     - 1748.6 / 1000.4

The clock-to-output of the port registers is read from the ``func`` models
at a clock slew of 20 ps and a load of 4 fF beside the pin's own capacitance,
before the chip's derates. It is given as the latest at SS, which bounds
setup at the chip, and the earliest at FF, which bounds hold.

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - latest at SS (ps)
     - earliest at FF (ps)
   * - host ports
     - ``clk_core``
     - 495.6 (``host_rsp_data[233]``)
     - 192.7 (``host_rsp_data[167]``)
   * - ``return_out``
     - ``clk_core``
     - 383.3 (``return_out[78]``)
     - 193.0 (``return_out[230]``)
   * - media ports
     - ``clk_media``
     - 378.1 (``media_rd_addr[45]``)
     - 138.6 (``media_wr_data[254]``)
   * - APB
     - ``pclk``
     - 486.3 (``apb_rdata[2]``)
     - 127.8 (``apb_rdata[23]``)
   * - ``scan_out[15:0]``
     - ``clk_core``
     - 574.4 (``scan_out[9]``)
     - 219.2 (``scan_out[0]``)
   * - ``scan_out[17:16]``
     - ``clk_media``
     - 397.8 (``scan_out[17]``)
     - 180.8 (``scan_out[16]``)
   * - ``scan_out[19:18]``
     - ``pclk``
     - 524.0 (``scan_out[19]``)
     - 246.3 (``scan_out[18]``)

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints in ``constraints/`` stay the sign-off input. They
place each budget against a register of the block's own tree at the mean
register arrival, through procedures of the sign-off command, and cannot be
read without it. ``flow/view_sdc.tcl`` translates them into one file for each
grade, mode and corner, because the latencies differ between the corners and
the ``clk_core`` period between the grades. The grade's period is written in
as a number in place of the variable ``CORE_PERIOD``, and the SDC check and
the chip session read each file with that variable unset, so the files need
no environment. Each file says in its first lines that it is generated, by
which script, from which database, and for which grade.

In the hand-off constraints every budget counts from a virtual clock at the
far end (``clk_core_far``, ``clk_media_far``, ``pclk_far``) with the period
of its clock. Its source latency is the early and late arrival of the
register nearest the mean register arrival at that corner, which is where the
committed constraints place the budgets. The far-end clocks take the
uncertainties of their clocks, and every exception between clocks names the
far-end clock beside its own. The rest of the committed constraints is kept
as it is, and no file is sourced. Both modes give the same latencies, because
the tree is the same.

The far-end latencies count from the driver of the block's clock pin, where
``clk_core`` and the other clocks are created with no latency of their own.
A chip whose tree reaches the pin later sets the clock's pin latency variable
(``clk_core_pin_latency``, ``clk_media_pin_latency`` or ``pclk_pin_latency``,
in ps) to its own latency at the pin before it reads the file. Each file
adds that variable to both far-end latencies of its clock and sets it to 0
only where it is not set yet. A chip that sets its clocks' latency and not the
variables reads every input with that much less hold and every output with
that much less setup.

.. list-table::
   :header-rows: 1

   * - far-end clock
     - mean register arrival, SS (ps)
     - source latency, SS, early / late (ps)
     - mean register arrival, FF (ps)
     - source latency, FF, early / late (ps)
   * - ``clk_core_far``
     - 221.1
     - 202.641 / 239.578
     - 140.7
     - 130.203 / 151.273
   * - ``clk_media_far``
     - 136.0
     - 125.755 / 146.300
     - 86.6
     - 80.228 / 92.927
   * - ``pclk_far``
     - 94.4
     - 86.925 / 101.875
     - 60.3
     - 55.837 / 64.809

Each file is read back on the routed netlist with the SPEF of its corner
(``flow/view_sdc_check.tcl``), and every port must have the setup and hold
slack that the committed constraints give on the routed database, within
0.01 ps. In all four files 1,721 ports were timed for setup and 1,718 for
hold on both sides, and the largest difference was 0.001 ps. The ports
without a check are ``scan_en``, ``test_mode``, ``apb_addr[1:0]`` and
``host_done_status[1]``, and for hold also the three resets.

The check is made with the credit for clock reconvergence off on both sides.
The committed constraints time an output against a register of the block's
tree, so an output earns credit for the part of the tree that its launching
register shares with that register, up to 24.5 ps at SS (``scan_out[3]``)
and 17.4 ps at FF (``host_rsp_data[236]``). A far-end clock shares nothing
with the block, so at the chip an output has up to that much less slack than
sign-off reports. In the hand-off constraints every output group still has
positive slack (the flat figures in `Chip session`_).

The files keep the Tcl of the committed constraints, with its variables and
port filters (``-filter "direction == input"``). They were read by the layout
tool only.

Skew schedule
~~~~~~~~~~~~~

``wgu_schedule.txt`` gives the mean register arrival of each clock and, for
each of the 16 scheduled macro clock pins, its planned latency from
``flow/settings.tcl`` and its measured latency against that mean, at SS and
at FF. ``flow/view_schedule.tcl`` measures it on the final database with the
views' SPEF, one corner a session, as the clock report does (the rising edge
midway between early and late, and the mean over registers without macros
and clock gates). ``flow/view_schedule_table.tcl`` writes the file and fails
when a pin is missing from the views or from ``build/wgu/clock_report.log``,
or differs from the clock report by more than 0.5 ps at either corner. The
clock report prints tenths of a picosecond and measures the same tree before
the finish stage, so the bound is its rounding with some room. The clock
report is run again when it is older than the database after the ECO stage.
In run ``release-1.0`` the two agreed within 0.05 ps.

Every pin of the schedule is within 3.2 ps of its plan at SS and 5.0 ps at
FF (see *Clock schedule of the write-group unit*).

Chip session
~~~~~~~~~~~~

``make views-check`` times the views as the chip will. ``flow/view_top.tcl``
writes a top ``wgu_top`` from the pins of the LEF, which holds the block as
``u_wgu`` with each port wired to the top's port of the same name.
``flow/view_chip.tcl`` reads the block's LEF and Liberty model into it and
times it in the hand-off constraints of one mode and corner, which name the
top's ports, in a session that loads that corner alone. ``flow/view_compare.tcl``
compares the boundary slacks with flat timing of the block's netlist and SPEF
in the same constraints, which the read-back of the SDC check gives. For each
port group it takes the worst input setup, input hold, output setup and
output hold slack of the model and of flat timing, and it compares every port
alone as well. At an output the difference is that of the clock to output.
The reset pins (``rst_*`` and ``presetn``) form a group with the input setup
check alone, because their bound has no hold check.

The clock pins are compared by their latency, the earliest and latest
arrival of each edge at the block's sinks, counted from the input of the
top's driver. In the chip session it runs through the model's clock tree
arcs, and in flat timing through the block's tree to every register and
macro clock pin. The tree arcs are written without derates, and the timer
adds them to the pin's latency without the chip's derates, so both sides are
taken with the derates off. ``scan_en`` and ``test_mode`` are held by case
analysis in both modes, so neither side times them, and they are compared by
their load, which must be untimed on both sides and equal within 0.05 fF. A
port that is in no group, is no clock pin and no test control is a miss.

Flat timing is taken on the block alone, whose ports are those of the top.
In a trial of run ``views-handoff``, read into the top as a hierarchy, the
port nets of the SPEF lost their resistance at the boundary, which moved the
hold slack of ``apb_enable`` by 14.1 ps (``func`` at SS).

The comparison fails on a difference of more than 10 ps at an input or 3 ps
at an output or in a clock latency, in a group's worst slack or at any one
port, and on more than 5 ps of input hold optimism, where the model reads
more hold slack at an input than flat timing (see `Input hold at the
block's inputs`_). The bounds are
sized from the two ways in which a Liberty model of the block differs from
flat timing by construction.

* The model gives each input its whole port net as one capacitance at the
  pin. A driver at the chip then sees all of it, where flat timing sees part
  of it behind the wire's resistance. This makes the model late at an input,
  so its setup reads pessimistic and its hold optimistic. The largest port
  net of the release layout, 21.5 fF at ``apb_addr[7]``, gives the largest
  difference, 8.8 ps less setup slack and 7.9 ps more hold slack in the model
  than flat (``func`` at SS). The clock pins have the same effect on a
  smaller scale, because their port nets are short (3.0 fF at most).
* The model's setup arcs come out early by a few picoseconds at slow pin
  slews. In a trial of run ``views-handoff`` with an ideal input slew in place
  of the driver, at the table points of 20 and 80 ps, setup read up to 2.0
  and 6.0 ps optimistic, while hold and the outputs agreed within 0.9 ps
  (``func`` at SS).

The second effect acts against the first on setup, so an input differs by
at most the first, 8.8 ps in the release layout. The 10 ps allowed at inputs
add about 1 ps for interpolation between table points. At an output only the
clock pins' share of the first effect and the interpolation remain, and 3 ps
is allowed there. Both bounds fail on the faults that a view is known to
have, such as the driving cell counted into the arcs, delay arcs written with
the derates, which the chip would then apply twice (5% of the shortest clock
to output, 127.8 ps at FF, is 6.4 ps), or a wrong corner. A later layout with
longer input nets can need the input bound raised by the same reasoning.
A clock pin's latency reaches every clock-to-output arc whole, so it has the
output bound.

Run ``views-reset-bound``, which wrote the views of the release layout
again with the reset arcs of `Timing models`_, gave the table below (model /
flat, with the difference, in ps). The rows of the other groups are exactly
those of run ``release-1.0``. The last column is the largest difference at
one port of the group in any of its checks. ``make views-table`` prints it.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ports
     - input setup
     - input hold
     - output setup
     - output hold
     - largest at one port
   * - ``func``
     - SS
     - ``host_*``
     - 90.5 / 90.8 (-0.3)
     - 50.3 / 50.4 (-0.1)
     - 189.6 / 190.5 (-0.9)
     - 66.9 / 66.8 (+0.1)
     - -1.0 (host_rd_addr[37])
   * - ``func``
     - SS
     - ``return_*``
     - 221.3 / 221.3 (-0.1)
     - 72.8 / 70.2 (+2.5)
     - 257.5 / 258.0 (-0.5)
     - 66.9 / 66.7 (+0.1)
     - -3.9 (return_in[131])
   * - ``func``
     - SS
     - ``media_*``
     - 490.3 / 490.5 (-0.2)
     - 71.4 / 71.4 (-0.1)
     - 382.2 / 382.8 (-0.6)
     - 82.7 / 82.5 (+0.2)
     - -0.6 (media_wr_addr[38])
   * - ``func``
     - SS
     - ``apb_*``
     - 5242.1 / 5244.5 (-2.4)
     - 54.9 / 54.0 (+1.0)
     - 5263.2 / 5263.7 (-0.5)
     - 115.8 / 115.4 (+0.4)
     - -8.8 (apb_addr[7])
   * - ``func``
     - SS
     - ``scan_*``
     - 208.0 / 208.0 (+0.0)
     - 59.1 / 59.3 (-0.2)
     - 156.8 / 157.6 (-0.8)
     - 115.1 / 115.0 (+0.1)
     - -0.9 (scan_out[18])
   * - ``func``
     - SS
     - ``rst_*``, ``presetn``
     - 756.4 / 757.2 (-0.8)
     - \-
     - \-
     - \-
     - -1.1 (rst_core_n)
   * - ``func``
     - FF
     - ``host_*``
     - 318.6 / 318.7 (-0.1)
     - 13.9 / 13.5 (+0.5)
     - 356.9 / 357.4 (-0.5)
     - 27.5 / 27.4 (+0.1)
     - -0.7 (host_rd_id[5])
   * - ``func``
     - FF
     - ``return_*``
     - 353.7 / 353.7 (+0.0)
     - 21.9 / 20.6 (+1.3)
     - 362.6 / 362.8 (-0.3)
     - 27.7 / 27.6 (+0.1)
     - +3.2 (return_in[131])
   * - ``func``
     - FF
     - ``media_*``
     - 574.9 / 575.0 (-0.1)
     - 24.5 / 24.6 (-0.1)
     - 526.8 / 527.1 (-0.3)
     - 33.1 / 33.0 (+0.1)
     - -0.4 (media_wr_addr[19])
   * - ``func``
     - FF
     - ``apb_*``
     - 5454.0 / 5455.9 (-1.9)
     - 17.1 / 17.2 (-0.2)
     - 5481.1 / 5481.5 (-0.4)
     - 52.5 / 52.1 (+0.4)
     - -6.1 (apb_addr[7])
   * - ``func``
     - FF
     - ``scan_*``
     - 382.4 / 382.4 (+0.0)
     - 20.1 / 20.3 (-0.1)
     - 353.7 / 354.2 (-0.4)
     - 52.6 / 52.5 (+0.1)
     - -0.9 (scan_out[19])
   * - ``func``
     - FF
     - ``rst_*``, ``presetn``
     - 885.8 / 886.5 (-0.7)
     - \-
     - \-
     - \-
     - -1.0 (rst_core_n)
   * - ``shift``
     - SS
     - ``host_*``
     - 5220.5 / 5220.8 (-0.3)
     - 50.3 / 50.4 (-0.1)
     - 4869.6 / 4870.5 (-0.9)
     - 66.9 / 66.8 (+0.1)
     - -1.0 (host_rd_addr[37])
   * - ``shift``
     - SS
     - ``return_*``
     - 4451.3 / 4451.3 (-0.1)
     - 72.8 / 70.2 (+2.5)
     - 4487.5 / 4488.0 (-0.5)
     - 66.9 / 66.7 (+0.1)
     - -3.9 (return_in[131])
   * - ``shift``
     - SS
     - ``media_*``
     - 5127.8 / 5128.0 (-0.2)
     - 71.4 / 71.4 (-0.1)
     - 5019.7 / 5020.3 (-0.6)
     - 82.7 / 82.5 (+0.2)
     - -0.6 (media_wr_addr[38])
   * - ``shift``
     - SS
     - ``apb_*``
     - 5242.1 / 5244.5 (-2.4)
     - 54.9 / 54.0 (+1.0)
     - 5263.2 / 5263.7 (-0.5)
     - 115.8 / 115.4 (+0.4)
     - -8.8 (apb_addr[7])
   * - ``shift``
     - SS
     - ``scan_*``
     - 5338.0 / 5338.0 (+0.0)
     - 59.1 / 59.3 (-0.2)
     - 5223.7 / 5224.6 (-0.9)
     - 115.1 / 115.0 (+0.1)
     - -0.9 (scan_out[18])
   * - ``shift``
     - SS
     - ``rst_*``, ``presetn``
     - 3743.4 / 3744.5 (-1.1)
     - \-
     - \-
     - \-
     - -1.1 (rst_core_n)
   * - ``shift``
     - FF
     - ``host_*``
     - 5448.6 / 5448.7 (-0.1)
     - 13.9 / 13.5 (+0.5)
     - 5036.9 / 5037.4 (-0.5)
     - 27.5 / 27.4 (+0.1)
     - -0.7 (host_rd_id[5])
   * - ``shift``
     - FF
     - ``return_*``
     - 4583.7 / 4583.7 (+0.0)
     - 21.9 / 20.6 (+1.3)
     - 4592.6 / 4592.8 (-0.3)
     - 27.7 / 27.6 (+0.1)
     - +3.2 (return_in[131])
   * - ``shift``
     - FF
     - ``media_*``
     - 5212.4 / 5212.5 (-0.1)
     - 24.5 / 24.6 (-0.1)
     - 5164.3 / 5164.6 (-0.3)
     - 33.1 / 33.0 (+0.1)
     - -0.4 (media_wr_addr[19])
   * - ``shift``
     - FF
     - ``apb_*``
     - 5454.0 / 5455.9 (-1.9)
     - 17.1 / 17.2 (-0.2)
     - 5481.1 / 5481.5 (-0.4)
     - 52.5 / 52.1 (+0.4)
     - -6.1 (apb_addr[7])
   * - ``shift``
     - FF
     - ``scan_*``
     - 5512.4 / 5512.4 (+0.0)
     - 20.1 / 20.3 (-0.1)
     - 5446.5 / 5447.4 (-0.9)
     - 52.6 / 52.5 (+0.1)
     - -0.9 (scan_out[19])
   * - ``shift``
     - FF
     - ``rst_*``, ``presetn``
     - 4391.4 / 4392.4 (-0.9)
     - \-
     - \-
     - \-
     - -0.9 (rst_core_n)

No group or port is beyond its bound. The largest differences are at inputs,
and the model's input hold is up to 7.9 ps optimistic at SS and 5.6 ps at FF,
both at ``apb_addr[7]`` in run ``release-1.0``. The chip's hold at the
block's inputs through the model therefore needs that margin, or flat timing.

The reset pins read 0.1 to 1.1 ps less slack in the model than flat, in both
modes at both corners. The models of run ``release-1.0`` read up to 117.3 ps
more (``rst_media_n``, ``func`` at SS, 874.5 ps against 757.2 ps), because
their reset arcs held the latency of the synchronizer's clock.

``make views-check-shifted`` moves one arc of a model by 30 ps (by default
the setup arc of ``host_wr_valid`` in the ``func`` model at SS), times it in
the chip session and passes only when the comparison fails on that port's
group. In run ``release-1.0`` it gave "MISS func_ss host_* input setup:
model 90.5 ps, flat 90.8 ps, port host_wr_valid off by -30.0 ps, bound
10 ps" and exit 1 from the comparison, so the target passed. Two further
targets do the same for the new checks: ``make views-check-shifted-latency``
moves the latest clock tree arc of ``clk_core`` by 5 ps, and ``make
views-check-shifted-hold`` moves the hold arc of ``host_wr_valid`` by
-6 ps, which stays inside the 10 ps input bound and must fail the hold
optimism bound. Each of the three passes only when the comparison fails with
its own miss and no other (run ``views-2.0``, grade 1100).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was seen to fail on a bad input: the LEF on a copy of the
database with the pin shapes of ``host_wr_valid`` removed, the SPEF on a
file written with only part of the nets, the FF model with the SS libraries
loaded under the FF corner and again with both corners loaded, and the GDS
on the kit's cell library in place of the block (all on earlier layouts). In
run ``views-handoff`` the SDC check failed on ``wgu_func_ss.sdc`` with the
late latency of ``clk_core_far`` raised by 1 ps (1,262 port slacks differ)
and with the host input hold budget set against ``clk_core`` instead of its
far-end clock (750 differ). In the same run the schedule check failed on a
copy of the clock report with one pin moved by 0.6 ps ("MISS
u_staging.bank[2].u_bank.u_high.u_macro/clk at ss: -67.27 ps in the views,
-66.7 ps in the clock report") and on a copy without one pin ("is not in the
clock report"). The comparison failed on the release views as given under
`Chip session`_. The comparison of the reset pins failed in every scene on
the chip session of the models of run ``release-1.0``, which held the clock
latency in their reset arcs ("MISS func_ss resets input setup: model
874.5 ps, flat 757.2 ps, port rst_media_n off by 117.3 ps, bound 10 ps"), and
in run ``views-reset-bound`` on that ``func`` model at SS timed again in
place of the new one. The models of the ``shift`` mode run through the same
checks as those of ``func``, which were not made to fail again. In run
``views-2.0`` the comparison failed on the clock latency and the hold
optimism through the two targets above, on a model whose ``test_mode`` pin
was made 0.1 fF heavier, on a flat record with ``test_mode`` timed and on one
with a port of no group, and the SDC check failed on a hand-off file with
``CORE_PERIOD`` put back.

Not checked are the views in tools other than the layout tool, the LEF in a
chip router and the GDS in a chip's merge.

Release 1.1
-----------

Release 1.1 (run ``release-1.1``, commit f885e3c) is a drop-in replacement
for release 1.0: its ports, pin shapes, pin order, die and core are those of
release 1.0, which the sign-off command's frozen check shows against the
layout that ``make v1.0-layout`` rebuilds from commit 76d24be. The floorplan
places every pin from ``flow/pins_1.0.txt``, written from that layout. The
port and pass-through budgets, the supplies, the feed points and the skew
schedule are unchanged; registers that load on an enable are clocked through
gates (see *Specification of the write-group unit*, section Clock gating),
which the chip does not see.

The views were rebuilt from the release 1.1 layout (``make views`` on the
build of run ``release-1.1``). The chip session gave the table below (model /
flat, with the difference, in ps). The reset pins are now compared, for
input setup, since the model writer gives their arcs without the clock
latency that their bound ignores (run ``views-reset-bound``).

.. code-block:: text

   mode   corner ports     input setup              input hold               output setup             output hold              largest at one port
   func   SS     host_*    114.4 / 113.6 (+0.8)     48.2 / 49.2 (-1.0)       252.1 / 253.6 (-1.5)     61.7 / 60.8 (+0.9)       -1.7 (host_rsp_data[4])
   func   SS     return_*  221.3 / 220.5 (+0.8)     62.0 / 60.0 (+2.0)       256.0 / 257.7 (-1.7)     57.8 / 56.9 (+0.9)       -3.1 (return_in[56])
   func   SS     media_*   442.6 / 442.4 (+0.2)     93.7 / 93.9 (-0.3)       394.7 / 395.6 (-0.9)     76.9 / 76.5 (+0.4)       -2.7 (media_rd_credit)
   func   SS     apb_*     5341.8 / 5343.9 (-2.1)   67.1 / 65.1 (+2.0)       5290.5 / 5290.9 (-0.5)   97.7 / 97.5 (+0.2)       -4.4 (apb_wdata[7])
   func   SS     scan_*    230.8 / 230.1 (+0.7)     37.1 / 34.4 (+2.7)       196.6 / 198.0 (-1.5)     106.7 / 106.3 (+0.5)     -10.0 (scan_in[13])
   func   SS     resets    692.7 / 693.1 (-0.3)     -                        -                        -                        -0.6 (rst_media_n)
   func   FF     host_*    331.9 / 330.9 (+1.0)     16.2 / 17.5 (-1.3)       386.2 / 387.9 (-1.8)     25.9 / 25.1 (+0.8)       -1.8 (host_rsp_data[40])
   func   FF     return_*  355.7 / 355.7 (-0.1)     14.7 / 13.0 (+1.6)       354.3 / 356.1 (-1.8)     27.4 / 26.6 (+0.8)       -2.4 (return_in[56])
   func   FF     media_*   560.7 / 560.4 (+0.4)     28.4 / 28.8 (-0.4)       524.8 / 525.5 (-0.7)     35.8 / 35.3 (+0.5)       -2.2 (media_rd_credit)
   func   FF     apb_*     5535.0 / 5535.8 (-0.8)   25.1 / 23.1 (+2.0)       5492.4 / 5492.8 (-0.3)   44.3 / 44.1 (+0.2)       -4.2 (apb_wdata[7])
   func   FF     scan_*    383.5 / 382.6 (+0.9)     16.8 / 14.9 (+1.9)       355.5 / 357.4 (-1.8)     47.5 / 47.0 (+0.5)       -6.2 (scan_in[13])
   func   FF     resets    852.5 / 852.7 (-0.2)     -                        -                        -                        -0.5 (rst_media_n)
   shift  SS     host_*    5244.4 / 5243.6 (+0.8)   48.2 / 49.2 (-1.0)       4932.1 / 4933.6 (-1.5)   61.7 / 60.8 (+0.9)       -1.7 (host_rsp_data[4])
   shift  SS     return_*  4451.3 / 4450.5 (+0.8)   62.0 / 60.0 (+2.0)       4486.0 / 4487.7 (-1.7)   57.8 / 56.9 (+0.9)       -3.1 (return_in[56])
   shift  SS     media_*   5080.1 / 5079.9 (+0.2)   93.7 / 93.9 (-0.3)       5032.2 / 5033.1 (-0.9)   76.9 / 76.5 (+0.4)       -2.7 (media_rd_credit)
   shift  SS     apb_*     5341.8 / 5343.9 (-2.1)   67.1 / 65.1 (+2.0)       5290.5 / 5290.9 (-0.5)   97.7 / 97.5 (+0.2)       -4.4 (apb_wdata[7])
   shift  SS     scan_*    5360.8 / 5360.1 (+0.7)   37.1 / 34.4 (+2.7)       5285.3 / 5285.9 (-0.6)   106.7 / 106.3 (+0.5)     -10.0 (scan_in[13])
   shift  SS     resets    3903.4 / 3903.5 (-0.1)   -                        -                        -                        -0.6 (rst_media_n)
   shift  FF     host_*    5461.9 / 5460.9 (+1.0)   16.2 / 17.5 (-1.3)       5066.2 / 5067.9 (-1.8)   25.9 / 25.1 (+0.8)       -1.8 (host_rsp_data[40])
   shift  FF     return_*  4585.7 / 4585.8 (-0.1)   14.7 / 13.0 (+1.6)       4584.3 / 4586.1 (-1.8)   27.4 / 26.6 (+0.8)       -2.4 (return_in[56])
   shift  FF     media_*   5198.2 / 5197.9 (+0.4)   28.4 / 28.8 (-0.4)       5162.3 / 5163.1 (-0.7)   35.8 / 35.3 (+0.5)       -2.2 (media_rd_credit)
   shift  FF     apb_*     5535.0 / 5535.8 (-0.8)   25.1 / 23.1 (+2.0)       5492.4 / 5492.8 (-0.3)   44.3 / 44.1 (+0.2)       -4.2 (apb_wdata[7])
   shift  FF     scan_*    5513.5 / 5512.6 (+0.9)   16.8 / 14.9 (+1.9)       5478.1 / 5478.7 (-0.5)   47.5 / 47.0 (+0.5)       -6.2 (scan_in[13])
   shift  FF     resets    4471.6 / 4471.7 (-0.1)   -                        -                        -                        -0.5 (rst_media_n)
   MISS func_ss scan_* input setup: model 230.8 ps, flat 230.1 ps, port scan_in[13] off by -10.0 ps, bound 10 ps
   MISS shift_ss scan_* input setup: model 5360.8 ps, flat 5360.1 ps, port scan_in[13] off by -10.0 ps, bound 10 ps
   compare: 24 groups in 4 scenes, model / flat (difference) in ps, bounds 10 ps at inputs and 3 ps at outputs, 2 misses

Every group is within its bounds but one port. At ``scan_in[13]`` the model
reads input setup 10.0 ps worse than flat timing at SS in both modes, against
the bound of 10 ps, so the comparison fails there. The chain is stitched again
after the tree in release 1.1, and its new first flop lies about 99 um from the
pin; setup repair then moved the port's buffer to that flop, so the port net
runs 99 um on M4 and M5, and the model gives that net's capacitance to the
chip's driver whole (the first effect in `Chip session`_). The difference
makes the model pessimistic for setup, so the chip's timing through it is
safe, but the check is not met and stands as an open item. Keeping each scan
port's buffer beside its pin, as placement puts it, would remove the cause.

Release 1.1.1
-------------

Release 1.1.1 (run ``release-1.1.1``, commit 0dc1ab6) takes the place of
releases 1.0 and 1.1 in the chip. Nothing changes at the boundary: its ports,
pin shapes, pin order, die and core are those of release 1.0, which the
sign-off command's frozen check shows against the layout that ``make
v1.0-layout`` rebuilds from commit 76d24be, and the RTL, the port and
pass-through budgets, the supplies, the feed points and the skew schedule are
those of release 1.1. Inside, three things changed, none of which the chip
sees at its pins:

* Each scan port's buffer is fixed beside its pin and kept from repair, and
  the wire from it to the chain's first or last flop is buffered every 30 um
  (see *Specification of the write-group unit*, section Modes and scan). In
  run ``release-1.1.1`` the 40 buffers stood within 3.6 um of their pins
  (``make scan-ports``).
* The block carries 884 spare and tie cells in 52 clusters for metal-only
  changes (see *Specification of the write-group unit*, section Spare cells).
  The spare flops are sinks of the block's clock trees, which the arrivals
  below include. A metal-only change inside the block changes none of its
  base layers and, unless it touches a boundary register, none of its views.
* The SRAMs' write data is buffered once per SRAM row, and the route stage
  fails on any overflow at either global route.

The views were rebuilt from the release 1.1.1 layout (``make views`` on the
build of run ``release-1.1.1``), each timing model in a session that loads
its corner alone. The chip session gave the table below (model / flat, with
the difference, in ps), with no miss. ``scan_in[13]``, which missed the input
bound in release 1.1, is now within 0.9 ps in the ``scan_*`` group.

.. code-block:: text

   mode   corner ports     input setup              input hold               output setup             output hold              largest at one port
   func   SS     host_*    61.9 / 61.8 (+0.1)       62.0 / 62.1 (-0.1)       228.4 / 229.0 (-0.6)     64.5 / 64.3 (+0.2)       -1.8 (host_rd_id[10])
   func   SS     return_*  185.9 / 185.8 (+0.1)     83.7 / 83.8 (-0.1)       243.4 / 244.2 (-0.8)     51.6 / 51.4 (+0.2)       -3.7 (return_in[132])
   func   SS     media_*   433.0 / 432.8 (+0.1)     102.1 / 101.7 (+0.4)     396.9 / 397.8 (-0.9)     79.3 / 78.8 (+0.5)       -3.7 (media_rd_credit)
   func   SS     apb_*     5334.3 / 5335.3 (-1.0)   54.1 / 50.7 (+3.4)       5277.5 / 5278.0 (-0.5)   113.1 / 113.0 (+0.1)     -3.9 (apb_addr[11])
   func   SS     scan_*    158.4 / 158.2 (+0.1)     92.6 / 92.8 (-0.2)       154.5 / 155.2 (-0.7)     129.5 / 129.0 (+0.5)     -0.9 (scan_out[17])
   func   SS     resets    675.6 / 675.9 (-0.3)     -                        -                        -                        -0.8 (rst_media_n)
   func   FF     host_*    309.2 / 309.2 (+0.1)     21.1 / 21.3 (-0.2)       376.0 / 376.7 (-0.7)     25.9 / 25.8 (+0.1)       -1.7 (host_rd_id[10])
   func   FF     return_*  339.5 / 340.6 (-1.1)     21.9 / 22.1 (-0.2)       356.3 / 356.8 (-0.5)     22.1 / 22.0 (+0.1)       +3.5 (return_in[132])
   func   FF     media_*   559.6 / 559.4 (+0.2)     30.3 / 30.7 (-0.4)       524.9 / 525.6 (-0.7)     38.6 / 38.1 (+0.4)       -3.2 (media_rd_credit)
   func   FF     apb_*     5530.6 / 5531.2 (-0.7)   17.0 / 16.5 (+0.5)       5487.6 / 5487.9 (-0.3)   51.6 / 51.5 (+0.2)       -3.5 (apb_addr[11])
   func   FF     scan_*    367.6 / 367.4 (+0.1)     34.2 / 34.4 (-0.2)       347.9 / 348.5 (-0.6)     58.1 / 57.7 (+0.4)       -0.7 (scan_out[17])
   func   FF     resets    848.9 / 849.1 (-0.2)     -                        -                        -                        -0.7 (rst_media_n)
   shift  SS     host_*    5191.9 / 5191.8 (+0.1)   62.0 / 62.1 (-0.1)       4908.4 / 4909.0 (-0.6)   64.5 / 64.3 (+0.2)       -1.8 (host_rd_id[10])
   shift  SS     return_*  4415.9 / 4415.8 (+0.1)   83.7 / 83.8 (-0.1)       4473.4 / 4474.2 (-0.8)   51.6 / 51.4 (+0.2)       -3.7 (return_in[132])
   shift  SS     media_*   5070.5 / 5070.3 (+0.1)   102.1 / 101.7 (+0.4)     5034.4 / 5035.3 (-0.9)   79.3 / 78.8 (+0.5)       -3.7 (media_rd_credit)
   shift  SS     apb_*     5334.3 / 5335.3 (-1.0)   54.1 / 50.7 (+3.4)       5277.5 / 5278.0 (-0.5)   113.1 / 113.0 (+0.1)     -3.9 (apb_addr[11])
   shift  SS     scan_*    5128.2 / 5128.1 (+0.1)   92.6 / 92.8 (-0.2)       5017.1 / 5017.8 (-0.7)   129.5 / 129.0 (+0.5)     -0.9 (scan_out[17])
   shift  SS     resets    3924.8 / 3924.9 (-0.1)   -                        -                        -                        -0.8 (rst_media_n)
   shift  FF     host_*    5439.2 / 5439.2 (+0.1)   21.1 / 21.3 (-0.2)       5056.0 / 5056.7 (-0.7)   25.9 / 25.8 (+0.1)       -1.7 (host_rd_id[10])
   shift  FF     return_*  4569.5 / 4570.6 (-1.1)   21.9 / 22.1 (-0.2)       4586.3 / 4586.8 (-0.5)   22.1 / 22.0 (+0.1)       +3.5 (return_in[132])
   shift  FF     media_*   5197.1 / 5196.9 (+0.2)   30.3 / 30.7 (-0.4)       5162.4 / 5163.1 (-0.7)   38.6 / 38.1 (+0.4)       -3.2 (media_rd_credit)
   shift  FF     apb_*     5530.6 / 5531.2 (-0.7)   17.0 / 16.5 (+0.5)       5487.6 / 5487.9 (-0.3)   51.6 / 51.5 (+0.2)       -3.5 (apb_addr[11])
   shift  FF     scan_*    5424.1 / 5423.9 (+0.1)   34.2 / 34.4 (-0.2)       5377.8 / 5378.3 (-0.5)   58.1 / 57.7 (+0.4)       -0.7 (scan_out[17])
   shift  FF     resets    4479.9 / 4480.1 (-0.1)   -                        -                        -                        -0.6 (rst_media_n)
   compare: 24 groups in 4 scenes, model / flat (difference) in ps, bounds 10 ps at inputs and 3 ps at outputs, 0 misses

The largest difference at one port is 3.9 ps at an input (``apb_addr[11]``,
input setup at SS) and 0.9 ps at an output, within the bounds of 10 and 3 ps.
The model's input hold reads up to 3.4 ps optimistic against flat timing
(``apb_*`` at SS). The input setup slack of the host group at SS is 61.9 ps
in the model, against 114.4 ps in release 1.1; the budgets are unchanged and
the slack is the block's own.

The arrivals of the block's trees in run ``release-1.1.1`` (clock report,
extracted parasitics, midway between early and late, ps) were these; the
port registers' mean is the one that the chip's tree must meet at the far end
of each interface.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - mean
     - latest
     - port registers' mean
   * - ``clk_core``
     - SS / FF
     - 16,527
     - 236.8 / 146.8
     - 275.8 / 170.5
     - 234.9 / 149.5
   * - ``clk_media``
     - SS / FF
     - 1,789
     - 164.3 / 102.4
     - 184.3 / 118.8
     - 168.7 / 109.2
   * - ``pclk``
     - SS / FF
     - 237
     - 125.4 / 75.0
     - 141.7 / 90.6
     - 126.3 / 78.3

Release 1.2
-----------

Release 1.2 (run ``release-1.2``) adds ``CTRL`` bit 1, ``FORWARD_DISABLE``
(see *Interface of the write-group unit*, section Forwarding off). With the
bit at 0, which is its reset value, the block behaves as release 1.1.1.
Software that sets it gets no forwarded reads: a read of a line that a sealed
group holds waits until the group is released and is then read from media,
and the waits count in ``CNT_STALL_CYCLES``. The memory controller must make
an acknowledged write visible to every later read, which the chip's
controller is to confirm.

The change is made in the metal layers alone on release 1.1.1's base layers.
Its wires use M2, M3 and M4 and the vias V1, V2 and V3, so those six masks
change and no other (see *Specification of the write-group unit* of release
1.2, commit faf609b, section Release 1.2: forwarding off in metal). The make
targets named in this section are those of that commit. Nothing changes at the boundary: the
sign-off command's frozen check holds the pins, the pin order, the outline,
every cell and the layers above M4 against release 1.1.1, the abstract's
pins equal release 1.1.1's line for line (``make eco-views``), and the
change touches no port register, no clock net and no supply.

The views were rebuilt from the 1.2 layout (``make eco-views`` on the build
of run ``release-1.2``), each timing model in a session that loads its corner
alone, and the abstract's 1,728 pins equal release 1.1.1's line for line. The
chip session gave the table below (model / flat, with the difference, in ps),
with no miss.

.. code-block:: text

   mode   corner ports     input setup              input hold               output setup             output hold              largest at one port
   func   SS     host_*    62.6 / 62.6 (+0.0)       62.7 / 62.8 (-0.1)       229.1 / 229.7 (-0.6)     65.2 / 65.0 (+0.2)       -1.8 (host_rd_id[10])
   func   SS     return_*  186.6 / 186.5 (+0.1)     84.4 / 84.5 (-0.1)       244.1 / 244.9 (-0.8)     52.3 / 52.2 (+0.2)       -3.7 (return_in[132])
   func   SS     media_*   433.0 / 432.8 (+0.1)     102.1 / 101.7 (+0.4)     396.9 / 397.8 (-0.9)     79.3 / 78.8 (+0.5)       -3.7 (media_rd_credit)
   func   SS     apb_*     5334.2 / 5335.2 (-1.0)   54.1 / 50.7 (+3.4)       5264.4 / 5264.8 (-0.5)   113.2 / 113.1 (+0.1)     -3.9 (apb_addr[11])
   func   SS     scan_*    159.1 / 159.0 (+0.1)     93.3 / 93.5 (-0.2)       155.3 / 155.9 (-0.7)     129.5 / 129.0 (+0.5)     -0.9 (scan_out[17])
   func   SS     resets    675.4 / 675.7 (-0.3)     -                        -                        -                        -0.8 (rst_media_n)
   func   FF     host_*    309.9 / 309.8 (+0.1)     21.8 / 22.0 (-0.2)       376.7 / 377.3 (-0.7)     26.5 / 26.4 (+0.1)       -1.7 (host_rd_id[10])
   func   FF     return_*  340.1 / 341.2 (-1.1)     22.5 / 22.7 (-0.2)       356.9 / 357.4 (-0.5)     22.7 / 22.6 (+0.1)       +3.5 (return_in[132])
   func   FF     media_*   559.6 / 559.4 (+0.2)     30.3 / 30.7 (-0.4)       524.9 / 525.6 (-0.7)     38.6 / 38.1 (+0.4)       -3.2 (media_rd_credit)
   func   FF     apb_*     5530.5 / 5531.2 (-0.7)   17.0 / 16.5 (+0.5)       5482.1 / 5482.4 (-0.3)   51.7 / 51.5 (+0.2)       -3.5 (apb_addr[11])
   func   FF     scan_*    368.2 / 368.0 (+0.1)     34.8 / 35.0 (-0.2)       348.0 / 348.6 (-0.6)     58.1 / 57.7 (+0.4)       -0.7 (scan_out[17])
   func   FF     resets    848.8 / 849.0 (-0.2)     -                        -                        -                        -0.7 (rst_media_n)
   shift  SS     host_*    5192.6 / 5192.6 (+0.1)   62.7 / 62.8 (-0.1)       4909.1 / 4909.7 (-0.6)   65.2 / 65.0 (+0.2)       -1.8 (host_rd_id[10])
   shift  SS     return_*  4416.6 / 4416.5 (+0.1)   84.4 / 84.5 (-0.1)       4474.1 / 4474.9 (-0.8)   52.3 / 52.2 (+0.2)       -3.7 (return_in[132])
   shift  SS     media_*   5070.5 / 5070.3 (+0.1)   102.1 / 101.7 (+0.4)     5034.4 / 5035.3 (-0.9)   79.3 / 78.8 (+0.5)       -3.7 (media_rd_credit)
   shift  SS     apb_*     5334.2 / 5335.2 (-1.0)   54.1 / 50.7 (+3.4)       5264.4 / 5264.8 (-0.5)   113.2 / 113.1 (+0.1)     -3.9 (apb_addr[11])
   shift  SS     scan_*    5128.2 / 5128.1 (+0.1)   93.3 / 93.5 (-0.2)       5017.1 / 5017.7 (-0.7)   129.5 / 129.0 (+0.5)     -0.9 (scan_out[17])
   shift  SS     resets    3883.4 / 3883.5 (-0.1)   -                        -                        -                        -0.8 (rst_media_n)
   shift  FF     host_*    5439.9 / 5439.8 (+0.1)   21.8 / 22.0 (-0.2)       5056.7 / 5057.3 (-0.7)   26.5 / 26.4 (+0.1)       -1.7 (host_rd_id[10])
   shift  FF     return_*  4570.1 / 4571.2 (-1.1)   22.5 / 22.7 (-0.2)       4586.9 / 4587.4 (-0.5)   22.7 / 22.6 (+0.1)       +3.5 (return_in[132])
   shift  FF     media_*   5197.1 / 5196.9 (+0.2)   30.3 / 30.7 (-0.4)       5162.4 / 5163.1 (-0.7)   38.6 / 38.1 (+0.4)       -3.2 (media_rd_credit)
   shift  FF     apb_*     5530.5 / 5531.2 (-0.7)   17.0 / 16.5 (+0.5)       5482.1 / 5482.4 (-0.3)   51.7 / 51.5 (+0.2)       -3.5 (apb_addr[11])
   shift  FF     scan_*    5424.1 / 5423.9 (+0.1)   34.8 / 35.0 (-0.2)       5377.8 / 5378.3 (-0.5)   58.1 / 57.7 (+0.4)       -0.7 (scan_out[17])
   shift  FF     resets    4461.7 / 4461.8 (-0.1)   -                        -                        -                        -0.7 (rst_media_n)
   compare: 24 groups in 4 scenes, model / flat (difference) in ps, bounds 10 ps at inputs and 3 ps at outputs, 0 misses

Against release 1.1.1 the groups move by under 1 ps, but for the output setup
of the ``apb_*`` group, 13.1 ps less at SS (5264.4 against 5277.5 ps), which is
the read-back of ``CTRL`` bit 1 now in front of ``apb_rdata[1]``. The largest difference at one port is 3.9 ps at
an input (``apb_addr[11]``) and 0.9 ps at an output, as in release 1.1.1.
The clock trees and their arrivals are those of release 1.1.1, since the
change moves no clock pin.

Release 2.0
-----------

Release 2.0 is a new base-layer release of the block, sold at two
``clk_core`` grades from one layout. Its ports, pin shapes, pin order, die
and core are those of releases 1.0 to 1.2, so it takes their place in the
chip. The layout is release 2.0's (tag ``v2.0``, commit 685559f): the
floorplan, placement, tree and route of commit 857ad15 with the ECO stage of
commit 2332143, which run ``release-2.0`` built from a clean checkout of
b1fc834 on a fresh build and signed off at both grades. The clock latencies,
the timing models and the chip sessions below are those of run
``views-release-2.0``, in which ``make views`` wrote the views on this layout
and ``make views-table`` wrote the tables from them. ``make views`` and
``make views-table`` on a copy of the build of run ``release-2.0`` wrote
every one of these tables again unchanged, with 0 misses at both grades. The other figures are from run ``views-2.0`` unless another run is
named.

Speed grades
~~~~~~~~~~~~

A part that meets 1.1 GHz is sold at either grade, so both grades are signed
off on the one database. The chip takes the timing models and hand-off
constraints of the grade that it runs at. ``clk_media``, ``pclk`` and scan
shift are the same in both grades, and so are the LEF, SPEF, netlist, skew
schedule and GDS.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - setup uncertainty
     - sign-off configuration
     - timing models and hand-off constraints
   * - 1100
     - 909 ps (1.1 GHz)
     - 27.3 ps
     - ``wgu_1100``
     - ``wgu_1100_func_ss.lib`` to ``wgu_1100_shift_ff.sdc``
   * - 1000
     - 1,000 ps (1.0 GHz)
     - 30.0 ps
     - ``wgu``
     - ``wgu_1000_func_ss.lib`` to ``wgu_1000_shift_ff.sdc``

Every bound of one core period follows the grade: the crossings between
``clk_core`` and the other two clocks in both modes and the reset pins in
``func`` are bounded to 909 ps in grade 1100 (see *Specification of the
write-group unit*, section Speed grades). The hand-off constraints of each
grade carry these bounds and their own period. Apart from its crossing
bounds, the shift mode is the same in both grades.

Port budgets at 909 ps
~~~~~~~~~~~~~~~~~~~~~~

The budgets outside the block are those of `Port budgets`_ in picoseconds at
both grades, because the neighbours' own paths do not get faster. At 909 ps
the block keeps what is left of the ``clk_core`` period, 88.3 ps less than
at 1,000 ps for a path whose delay does not change. The table gives each
port class's budget in ``func`` and the window that remains inside the block
at 909 ps, the period less the setup uncertainty and the budget.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget, input / output
     - inside the block at 909 ps, input / output
   * - host write, read request, response, completion
     - ``clk_core``, 909 ps
     - 400 / 450 ps
     - 481.7 / 431.7 ps
   * - ``return_in``, ``return_out``
     - ``clk_core``, 909 ps
     - 500 / 500 ps
     - 381.7 / 381.7 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``, 909 ps
     - 400 / 400 ps
     - 481.7 / 481.7 ps
   * - media write, read request, acknowledge
     - ``clk_media``, 1,250 ps
     - 550 / 550 ps
     - 662.5 / 662.5 ps
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``clk_media``, 1,250 ps
     - 500 / 500 ps
     - 712.5 / 712.5 ps
   * - APB, ``scan_in[19:18]``, ``scan_out[19:18]``
     - ``pclk``, 10 ns
     - 4.0 / 4.0 ns
     - 5.7 / 5.7 ns

The return bus still passes through two ``clk_core`` register stages, so
``return_out`` follows ``return_in`` by exactly two cycles, 1,818 ps in
grade 1100 and 2,000 ps in grade 1000, with 500 ps budgeted at each edge
against the mean register arrival. From a return input the block's own path
has about 310 ps once the register's setup, the late reference and early
capture and the spread of the port registers are taken off (specification,
section Speed grades). In grade 1100 the worst ``clk_core`` input group
leaves 33.4 ps of setup slack at SS (``host_*``) and the worst output group
77.2 ps (``scan_*``), in the chip session below.

The scan and ``shift`` budgets are also the same in picoseconds at both
grades, as `Port budgets`_ gives them. The ``clk_core`` scan ports have
400 ps in ``func`` (40% of the period in grade 1000, 44% in grade 1100), and
in ``shift`` every port keeps the budget of the ``shift`` column (4.0 ns in
and 4.5 ns out on the host ports) at both grades.

Clock latencies
~~~~~~~~~~~~~~~

The trees are the same at both grades. The chip's tree must bring its
registers at the far end of each interface to the far-end clock's source
latency in the hand-off constraints of the grade, which stands at the mean
arrival of all the registers of its clock at each corner. The budgets of
sign-off count from the same point. The port registers' mean differs from it
by up to 6.0 ps (``clk_media`` at FF), and the chip must allow for that
spread at the ports. Neither figure changes with the grade.

The table gives, for each clock and corner, the sinks and latest arrival of
the clock report (``make clock-report`` on the database after the ECO stage,
with extracted parasitics, midway between early and late), the mean of all
registers and the far-end source latency of the hand-off constraints, and
the port registers' mean of the clock report, in ps. The source latencies
count from the driver of the block's clock pin, and a chip whose own latency
at the pin is not zero sets the pin latency variables (see `Hand-off
constraints`_).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - latest
     - mean of all registers
     - far-end source latency, early / late
     - port registers
     - port registers' mean
     - port registers' mean less the mean of all
   * - ``clk_core``
     - SS
     - 16531
     - 299.3
     - 257.0
     - 234.830 / 279.209
     - 1231
     - 256.4
     - -0.6
   * - ``clk_media``
     - SS
     - 1792
     - 180.0
     - 158.9
     - 145.960 / 171.845
     - 361
     - 163.0
     - +4.1
   * - ``pclk``
     - SS
     - 241
     - 122.4
     - 109.7
     - 101.405 / 117.890
     - 81
     - 108.9
     - -0.8
   * - ``clk_core``
     - FF
     - 16531
     - 191.0
     - 159.5
     - 147.237 / 171.837
     - 1231
     - 163.1
     - +3.6
   * - ``clk_media``
     - FF
     - 1792
     - 115.1
     - 97.6
     - 90.402 / 104.868
     - 361
     - 103.6
     - +6.0
   * - ``pclk``
     - FF
     - 241
     - 76.3
     - 67.3
     - 61.896 / 72.297
     - 81
     - 69.6
     - +2.3

Through the models' clock tree arcs the chip sessions read the earliest and
latest latency of each clock, without derates and from the input of the
``BUFx4_ASAP7_75t_R`` before the pin, within 0.7 ps of flat timing (see
`Chip sessions`_).

Timing models of both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the minimum period of each clock pin in both modes and the
range of its clock tree arcs at a sharp clock edge in the ``func`` models of
each grade. The minimum period is that of the paths inside the
block, and at 909 ps grade 1100 leaves 19.2 ps on ``clk_core`` in ``func``
at SS.

.. list-table::
   :header-rows: 1

   * - grade
     - clock
     - minimum period, ``func`` at SS / FF (ps)
     - minimum period, ``shift`` at SS / FF (ps)
     - clock tree at SS (ps)
     - clock tree at FF (ps)
   * - 1100
     - ``clk_core``
     - 889.8 / 493.2
     - 1162.5 / 765.9
     - 166.4 to 282.0
     - 102.2 to 186.5
   * - 1100
     - ``clk_media``
     - 907.0 / 502.6
     - 1169.5 / 765.1
     - 129.9 to 163.1
     - 82.5 to 104.5
   * - 1100
     - ``pclk``
     - 1655.3 / 941.9
     - 1655.3 / 941.9
     - 89.5 to 109.1
     - 56.8 to 68.8
   * - 1000
     - ``clk_core``
     - 892.5 / 495.9
     - 1162.5 / 765.9
     - 166.4 to 282.0
     - 102.2 to 186.5
   * - 1000
     - ``clk_media``
     - 907.0 / 502.6
     - 1169.5 / 765.1
     - 129.9 to 163.1
     - 82.5 to 104.5
   * - 1000
     - ``pclk``
     - 1655.3 / 941.9
     - 1655.3 / 941.9
     - 89.5 to 109.1
     - 56.8 to 68.8

Scan chains
~~~~~~~~~~~

The chains keep their clocks and ports, and the five registers that release
2.0 adds over release 1.1.1 lengthen five of them by one flop each. The scan shift simulation
of the final netlist, with the command of ``make scan-flush``, counted the
lengths below in run ``views-2.0`` ("SCAN PASS: 20 chains, 18402 flops"), the
total that the sign-off of run ``grade-1100-signoff`` counted too. Test patterns for release
2.0 must be built from its own netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 2
     - ``clk_core``
     - 1,025
   * - 3 to 15
     - ``clk_core``
     - 1,024
   * - 16, 17
     - ``clk_media``
     - 890
   * - 18
     - ``pclk``
     - 118
   * - 19
     - ``pclk``
     - 117

Spare cells
~~~~~~~~~~~

The spares are planned and placed as in release 1.1.1, and none is used. The
layout holds 918 spare and tie cells in 54 clusters (13 spares and 4 ties
each) on 122.8 um2, and every register is within 34.3 um of a spare of each
kind, against the 40 um of the specification (``make spare-check`` on the
layout in run ``views-2.0``). The 162 spare flops are sinks of the clock
trees, which the arrivals above include, and are on no chain. A later
change of function in the metal layers alone can use them as release 1.2
did.

Forwarding off in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` bit 1, ``FORWARD_DISABLE``, is part of the RTL in release 2.0, with
the function that release 1.2 made in the metal layers (see *Interface of
the write-group unit*, section Forwarding off). Its reset value, its
read-back and what it does at the ports are those of release 1.2, and the
two timing changes of its logic were proved equal to release 1.2 at every
output (*Design review*, section Review of the
release 2.0 RTL changes). Software written for release 1.2 runs unchanged,
and the controller must still make an acknowledged write visible to every
later read. The function is in the base layers, so release 2.0 has no metal
change, and its netlist and views hold the bit's logic like any other.

Chip sessions
~~~~~~~~~~~~~

The chip sessions of both grades gave the tables below (model / flat, with
the difference, in ps), with no miss in either comparison. Grade 1100:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ports
     - input setup
     - input hold
     - output setup
     - output hold
     - largest at one port
   * - ``func``
     - SS
     - ``host_*``
     - 33.4 / 33.6 (-0.1)
     - 63.0 / 62.8 (+0.2)
     - 122.2 / 122.3 (-0.1)
     - 65.0 / 64.8 (+0.2)
     - -1.4 (host_rd_addr[44])
   * - ``func``
     - SS
     - ``return_*``
     - 104.8 / 104.9 (-0.0)
     - 68.5 / 65.2 (+3.3)
     - 137.4 / 137.8 (-0.3)
     - 48.6 / 48.4 (+0.2)
     - -4.1 (return_in[20])
   * - ``func``
     - SS
     - ``media_*``
     - 440.8 / 440.7 (+0.1)
     - 78.5 / 78.7 (-0.2)
     - 373.4 / 374.1 (-0.7)
     - 79.1 / 78.8 (+0.4)
     - -1.0 (media_wr_data[67])
   * - ``func``
     - SS
     - ``apb_*``
     - 5298.4 / 5302.9 (-4.6)
     - 59.4 / 57.1 (+2.3)
     - 5277.1 / 5277.5 (-0.4)
     - 104.3 / 104.2 (+0.1)
     - -4.6 (apb_addr[3])
   * - ``func``
     - SS
     - ``scan_*``
     - 78.7 / 78.6 (+0.1)
     - 47.9 / 48.1 (-0.2)
     - 77.2 / 77.7 (-0.5)
     - 136.8 / 136.7 (+0.1)
     - -1.0 (scan_out[18])
   * - ``func``
     - SS
     - ``rst_*``, ``presetn``
     - 568.8 / 568.9 (-0.1)
     - \-
     - \-
     - \-
     - -0.6 (rst_media_n)
   * - ``func``
     - FF
     - ``host_*``
     - 246.0 / 246.1 (-0.1)
     - 17.5 / 17.3 (+0.2)
     - 270.7 / 270.7 (-0.0)
     - 26.4 / 26.4 (-0.0)
     - -1.3 (host_rd_addr[6])
   * - ``func``
     - FF
     - ``return_*``
     - 253.7 / 253.8 (-0.2)
     - 17.6 / 15.9 (+1.7)
     - 254.7 / 255.3 (-0.5)
     - 18.3 / 18.3 (-0.0)
     - +3.5 (return_in[150])
   * - ``func``
     - FF
     - ``media_*``
     - 563.3 / 563.2 (+0.2)
     - 23.5 / 23.8 (-0.3)
     - 515.9 / 516.5 (-0.6)
     - 36.7 / 36.3 (+0.4)
     - -0.7 (media_rd_addr[29])
   * - ``func``
     - FF
     - ``apb_*``
     - 5513.0 / 5517.0 (-4.0)
     - 19.2 / 18.2 (+1.1)
     - 5488.9 / 5489.1 (-0.2)
     - 50.0 / 49.9 (+0.0)
     - -4.0 (apb_addr[3])
   * - ``func``
     - FF
     - ``scan_*``
     - 271.8 / 271.7 (+0.1)
     - 26.7 / 26.7 (-0.1)
     - 271.5 / 271.8 (-0.3)
     - 56.6 / 56.7 (-0.0)
     - -0.6 (scan_out[16])
   * - ``func``
     - FF
     - ``rst_*``, ``presetn``
     - 736.4 / 736.4 (-0.1)
     - \-
     - \-
     - \-
     - +1.6 (rst_media_n)
   * - ``shift``
     - SS
     - ``host_*``
     - 5251.7 / 5251.9 (-0.1)
     - 63.0 / 62.8 (+0.2)
     - 4890.5 / 4890.6 (-0.1)
     - 65.0 / 64.8 (+0.2)
     - -1.4 (host_rd_addr[44])
   * - ``shift``
     - SS
     - ``return_*``
     - 4423.1 / 4423.2 (-0.0)
     - 68.5 / 65.2 (+3.3)
     - 4455.7 / 4456.1 (-0.3)
     - 48.6 / 48.4 (+0.2)
     - -4.1 (return_in[20])
   * - ``shift``
     - SS
     - ``media_*``
     - 5078.3 / 5078.2 (+0.1)
     - 78.5 / 78.7 (-0.2)
     - 5010.9 / 5011.6 (-0.7)
     - 79.1 / 78.8 (+0.4)
     - -1.0 (media_wr_data[67])
   * - ``shift``
     - SS
     - ``apb_*``
     - 5298.4 / 5302.9 (-4.6)
     - 59.4 / 57.1 (+2.3)
     - 5277.1 / 5277.5 (-0.4)
     - 104.3 / 104.2 (+0.1)
     - -4.6 (apb_addr[3])
   * - ``shift``
     - SS
     - ``scan_*``
     - 5107.6 / 5107.5 (+0.1)
     - 47.9 / 48.1 (-0.2)
     - 5031.6 / 5032.6 (-1.0)
     - 136.8 / 136.7 (+0.1)
     - -1.0 (scan_out[18])
   * - ``shift``
     - SS
     - ``rst_*``, ``presetn``
     - 3883.6 / 3883.7 (-0.1)
     - \-
     - \-
     - \-
     - -0.5 (rst_media_n)
   * - ``shift``
     - FF
     - ``host_*``
     - 5464.3 / 5464.4 (-0.1)
     - 17.5 / 17.3 (+0.2)
     - 5039.0 / 5039.0 (-0.0)
     - 26.4 / 26.4 (-0.0)
     - -1.3 (host_rd_addr[6])
   * - ``shift``
     - FF
     - ``return_*``
     - 4572.0 / 4572.1 (-0.2)
     - 17.6 / 15.9 (+1.7)
     - 4573.0 / 4573.6 (-0.5)
     - 18.3 / 18.3 (-0.0)
     - +3.5 (return_in[150])
   * - ``shift``
     - FF
     - ``media_*``
     - 5200.8 / 5200.7 (+0.2)
     - 23.5 / 23.8 (-0.3)
     - 5153.4 / 5154.1 (-0.6)
     - 36.7 / 36.3 (+0.4)
     - -0.7 (media_rd_addr[29])
   * - ``shift``
     - FF
     - ``apb_*``
     - 5513.0 / 5517.0 (-4.0)
     - 19.2 / 18.2 (+1.1)
     - 5488.9 / 5489.1 (-0.2)
     - 50.0 / 49.9 (+0.0)
     - -4.0 (apb_addr[3])
   * - ``shift``
     - FF
     - ``scan_*``
     - 5413.2 / 5413.1 (+0.1)
     - 26.7 / 26.7 (-0.1)
     - 5379.1 / 5379.5 (-0.3)
     - 56.6 / 56.7 (-0.0)
     - -0.6 (scan_out[16])
   * - ``shift``
     - FF
     - ``rst_*``, ``presetn``
     - 4461.2 / 4461.3 (-0.0)
     - \-
     - \-
     - \-
     - -0.4 (rst_media_n)

Grade 1000:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ports
     - input setup
     - input hold
     - output setup
     - output hold
     - largest at one port
   * - ``func``
     - SS
     - ``host_*``
     - 121.7 / 121.9 (-0.1)
     - 63.0 / 62.8 (+0.2)
     - 210.5 / 210.6 (-0.1)
     - 65.0 / 64.8 (+0.2)
     - -1.4 (host_rd_addr[44])
   * - ``func``
     - SS
     - ``return_*``
     - 193.1 / 193.2 (-0.0)
     - 68.5 / 65.2 (+3.3)
     - 225.7 / 226.1 (-0.3)
     - 48.6 / 48.4 (+0.2)
     - -4.1 (return_in[20])
   * - ``func``
     - SS
     - ``media_*``
     - 440.8 / 440.7 (+0.1)
     - 78.5 / 78.7 (-0.2)
     - 373.4 / 374.1 (-0.7)
     - 79.1 / 78.8 (+0.4)
     - -1.0 (media_wr_data[67])
   * - ``func``
     - SS
     - ``apb_*``
     - 5298.4 / 5302.9 (-4.6)
     - 59.4 / 57.1 (+2.3)
     - 5277.1 / 5277.5 (-0.4)
     - 104.3 / 104.2 (+0.1)
     - -4.6 (apb_addr[3])
   * - ``func``
     - SS
     - ``scan_*``
     - 167.0 / 166.9 (+0.1)
     - 47.9 / 48.1 (-0.2)
     - 165.5 / 166.0 (-0.5)
     - 136.8 / 136.7 (+0.1)
     - -1.0 (scan_out[18])
   * - ``func``
     - SS
     - ``rst_*``, ``presetn``
     - 659.8 / 659.9 (-0.1)
     - \-
     - \-
     - \-
     - -0.6 (rst_media_n)
   * - ``func``
     - FF
     - ``host_*``
     - 334.3 / 334.4 (-0.1)
     - 17.5 / 17.3 (+0.2)
     - 359.0 / 359.0 (-0.0)
     - 26.4 / 26.4 (-0.0)
     - -1.3 (host_rd_addr[6])
   * - ``func``
     - FF
     - ``return_*``
     - 342.0 / 342.1 (-0.2)
     - 17.6 / 15.9 (+1.7)
     - 343.0 / 343.6 (-0.5)
     - 18.3 / 18.3 (-0.0)
     - +3.5 (return_in[150])
   * - ``func``
     - FF
     - ``media_*``
     - 563.3 / 563.2 (+0.2)
     - 23.5 / 23.8 (-0.3)
     - 515.9 / 516.5 (-0.6)
     - 36.7 / 36.3 (+0.4)
     - -0.7 (media_rd_addr[29])
   * - ``func``
     - FF
     - ``apb_*``
     - 5513.0 / 5517.0 (-4.0)
     - 19.2 / 18.2 (+1.1)
     - 5488.9 / 5489.1 (-0.2)
     - 50.0 / 49.9 (+0.0)
     - -4.0 (apb_addr[3])
   * - ``func``
     - FF
     - ``scan_*``
     - 360.1 / 360.0 (+0.1)
     - 26.7 / 26.7 (-0.1)
     - 359.8 / 360.1 (-0.3)
     - 56.6 / 56.7 (-0.0)
     - -0.6 (scan_out[16])
   * - ``func``
     - FF
     - ``rst_*``, ``presetn``
     - 827.4 / 827.4 (-0.1)
     - \-
     - \-
     - \-
     - +1.6 (rst_media_n)
   * - ``shift``
     - SS
     - ``host_*``
     - 5251.7 / 5251.9 (-0.1)
     - 63.0 / 62.8 (+0.2)
     - 4890.5 / 4890.6 (-0.1)
     - 65.0 / 64.8 (+0.2)
     - -1.4 (host_rd_addr[44])
   * - ``shift``
     - SS
     - ``return_*``
     - 4423.1 / 4423.2 (-0.0)
     - 68.5 / 65.2 (+3.3)
     - 4455.7 / 4456.1 (-0.3)
     - 48.6 / 48.4 (+0.2)
     - -4.1 (return_in[20])
   * - ``shift``
     - SS
     - ``media_*``
     - 5078.3 / 5078.2 (+0.1)
     - 78.5 / 78.7 (-0.2)
     - 5010.9 / 5011.6 (-0.7)
     - 79.1 / 78.8 (+0.4)
     - -1.0 (media_wr_data[67])
   * - ``shift``
     - SS
     - ``apb_*``
     - 5298.4 / 5302.9 (-4.6)
     - 59.4 / 57.1 (+2.3)
     - 5277.1 / 5277.5 (-0.4)
     - 104.3 / 104.2 (+0.1)
     - -4.6 (apb_addr[3])
   * - ``shift``
     - SS
     - ``scan_*``
     - 5107.6 / 5107.5 (+0.1)
     - 47.9 / 48.1 (-0.2)
     - 5031.6 / 5032.6 (-1.0)
     - 136.8 / 136.7 (+0.1)
     - -1.0 (scan_out[18])
   * - ``shift``
     - SS
     - ``rst_*``, ``presetn``
     - 3883.6 / 3883.7 (-0.1)
     - \-
     - \-
     - \-
     - -0.5 (rst_media_n)
   * - ``shift``
     - FF
     - ``host_*``
     - 5464.3 / 5464.4 (-0.1)
     - 17.5 / 17.3 (+0.2)
     - 5039.0 / 5039.0 (-0.0)
     - 26.4 / 26.4 (-0.0)
     - -1.3 (host_rd_addr[6])
   * - ``shift``
     - FF
     - ``return_*``
     - 4572.0 / 4572.1 (-0.2)
     - 17.6 / 15.9 (+1.7)
     - 4573.0 / 4573.6 (-0.5)
     - 18.3 / 18.3 (-0.0)
     - +3.5 (return_in[150])
   * - ``shift``
     - FF
     - ``media_*``
     - 5200.8 / 5200.7 (+0.2)
     - 23.5 / 23.8 (-0.3)
     - 5153.4 / 5154.1 (-0.6)
     - 36.7 / 36.3 (+0.4)
     - -0.7 (media_rd_addr[29])
   * - ``shift``
     - FF
     - ``apb_*``
     - 5513.0 / 5517.0 (-4.0)
     - 19.2 / 18.2 (+1.1)
     - 5488.9 / 5489.1 (-0.2)
     - 50.0 / 49.9 (+0.0)
     - -4.0 (apb_addr[3])
   * - ``shift``
     - FF
     - ``scan_*``
     - 5413.2 / 5413.1 (+0.1)
     - 26.7 / 26.7 (-0.1)
     - 5379.1 / 5379.5 (-0.3)
     - 56.6 / 56.7 (-0.0)
     - -0.6 (scan_out[16])
   * - ``shift``
     - FF
     - ``rst_*``, ``presetn``
     - 4461.2 / 4461.3 (-0.0)
     - \-
     - \-
     - \-
     - -0.4 (rst_media_n)

The grades differ only in setup slack, 88.3 ps less at 909 ps at every
``clk_core`` group and 91.0 ps less at the reset pins, whose bound of one
core period has no uncertainty. The clock latencies and the loads of the
test controls are the same at both grades, and the latencies are taken with
the derates off:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - earliest, rise
     - latest, rise
     - earliest, fall
     - latest, fall
   * - ``func``
     - SS
     - ``clk_core``
     - 176.6 / 176.4 (+0.2)
     - 285.2 / 285.0 (+0.2)
     - 179.6 / 179.3 (+0.3)
     - 293.2 / 292.9 (+0.3)
   * - ``func``
     - SS
     - ``clk_media``
     - 147.0 / 146.6 (+0.4)
     - 171.9 / 171.4 (+0.4)
     - 153.2 / 152.5 (+0.7)
     - 181.6 / 180.9 (+0.7)
   * - ``func``
     - SS
     - ``pclk``
     - 100.2 / 100.0 (+0.2)
     - 116.8 / 116.6 (+0.2)
     - 105.8 / 105.6 (+0.2)
     - 121.3 / 121.1 (+0.3)
   * - ``func``
     - FF
     - ``clk_core``
     - 106.7 / 106.6 (+0.1)
     - 182.0 / 181.9 (+0.1)
     - 109.3 / 109.2 (+0.2)
     - 191.7 / 191.5 (+0.2)
   * - ``func``
     - FF
     - ``clk_media``
     - 90.0 / 89.6 (+0.4)
     - 110.1 / 109.7 (+0.4)
     - 90.9 / 90.3 (+0.7)
     - 113.0 / 112.3 (+0.7)
   * - ``func``
     - FF
     - ``pclk``
     - 62.0 / 61.9 (+0.1)
     - 72.8 / 72.7 (+0.1)
     - 62.1 / 61.9 (+0.2)
     - 74.7 / 74.4 (+0.2)
   * - ``shift``
     - SS
     - ``clk_core``
     - 176.6 / 176.4 (+0.2)
     - 285.2 / 285.0 (+0.2)
     - 179.6 / 179.3 (+0.3)
     - 292.9 / 292.6 (+0.3)
   * - ``shift``
     - SS
     - ``clk_media``
     - 147.0 / 146.6 (+0.4)
     - 171.9 / 171.4 (+0.4)
     - 153.2 / 152.5 (+0.7)
     - 181.6 / 180.9 (+0.7)
   * - ``shift``
     - SS
     - ``pclk``
     - 100.2 / 100.0 (+0.2)
     - 116.8 / 116.6 (+0.2)
     - 105.8 / 105.6 (+0.2)
     - 121.1 / 120.8 (+0.3)
   * - ``shift``
     - FF
     - ``clk_core``
     - 106.7 / 106.6 (+0.1)
     - 182.0 / 181.9 (+0.1)
     - 109.3 / 109.2 (+0.2)
     - 191.6 / 191.4 (+0.2)
   * - ``shift``
     - FF
     - ``clk_media``
     - 90.0 / 89.6 (+0.4)
     - 110.1 / 109.7 (+0.4)
     - 90.9 / 90.3 (+0.7)
     - 113.0 / 112.3 (+0.7)
   * - ``shift``
     - FF
     - ``pclk``
     - 62.0 / 61.9 (+0.1)
     - 72.8 / 72.7 (+0.1)
     - 62.1 / 61.9 (+0.2)
     - 74.7 / 74.4 (+0.2)

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - pin
     - smallest load (fF)
     - largest load (fF)
     - timing
   * - ``func``
     - SS
     - ``scan_en``
     - 4.53 / 4.53 (+0.00)
     - 5.39 / 5.39 (+0.00)
     - untimed in both
   * - ``func``
     - SS
     - ``test_mode``
     - 19.27 / 19.27 (+0.00)
     - 19.58 / 19.58 (+0.00)
     - untimed in both
   * - ``func``
     - FF
     - ``scan_en``
     - 5.08 / 5.08 (+0.00)
     - 5.96 / 5.96 (+0.00)
     - untimed in both
   * - ``func``
     - FF
     - ``test_mode``
     - 19.50 / 19.50 (+0.00)
     - 19.79 / 19.79 (+0.00)
     - untimed in both
   * - ``shift``
     - SS
     - ``scan_en``
     - 4.53 / 4.53 (+0.00)
     - 5.39 / 5.39 (+0.00)
     - untimed in both
   * - ``shift``
     - SS
     - ``test_mode``
     - 19.27 / 19.27 (+0.00)
     - 19.58 / 19.58 (+0.00)
     - untimed in both
   * - ``shift``
     - FF
     - ``scan_en``
     - 5.08 / 5.08 (+0.00)
     - 5.96 / 5.96 (+0.00)
     - untimed in both
   * - ``shift``
     - FF
     - ``test_mode``
     - 19.50 / 19.50 (+0.00)
     - 19.79 / 19.79 (+0.00)
     - untimed in both

The largest difference at one port is 4.6 ps at an input (``apb_addr[3]``,
input setup at SS) and 1.0 ps at an output (``scan_out[18]``), within the
bounds of 10 and 3 ps, and the clock latencies agree within 0.7 ps against
3 ps.

Input hold at the block's inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model reads input hold up to 4.2 ps optimistic against flat timing at
SS and 4.0 ps at FF, both at ``apb_addr[3]``, in both modes and at both
grades. The cause is the lumped port load of the first effect in `Chip
session`_: the model gives the pin its whole port net (18.0 fF at
``apb_addr[3]``), so the chip's driver is slower into it than into the same
net behind its wire, and the model's arc still holds the wire's own delay.
At ``apb_addr[3]`` the data reaches the pin 5.0 ps later in the model than
in flat timing, and the arc gives 0.8 ps back. Over all inputs the optimism
follows the port net's capacitance, and it is 0.3 ps at most below 4 fF. A
Liberty pin has no resistance, and a smaller pin capacitance for hold made
the two largest ports 24 to 33 ps pessimistic (run ``views-2.0``), so the
figure is bounded rather than mended. The comparison fails on more than
5 ps of input hold optimism at any port. The chip must time hold at the
block's inputs through the model with 5 ps of margin, or time them flat.

Not checked: the views of either grade in a timer other than the layout
tool, the LEF in a chip router and the GDS in a chip's merge.

Release 2.1
-----------

Release 2.1 mends four faults at the ports of release 2.0 in the RTL (see
*Interface of the write-group unit*, sections Registers, APB port, and Resets
of one domain) and takes the place of release 2.0 in the chip. Its ports, pin
shapes, pin order, die and core are those of releases 1.0 to 2.0, and its
speed grades, port budgets and hand-off constraints are those of release 2.0.
The layout is new: the flow of release 2.0 built it from the mended RTL, and
its ECO stage moves each APB input buffer more than 10 um from its pin to the
pin, 43 of them, so that the chip's driver sees a short port net. Run
``release-2.1`` built it from a clean checkout and signed it off at both
grades. The tables below are those of run ``views-release-2.1``, in which
``make views`` wrote the views on this layout and ``make views-table`` wrote
the tables from them.

Clock latencies of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The columns are those of `Clock latencies`_. The port registers' mean
differs from the mean of all registers by up to 4.4 ps (``clk_media`` at
FF), and neither figure changes with the grade.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - latest
     - mean of all registers
     - far-end source latency, early / late
     - port registers
     - port registers' mean
     - port registers' mean less the mean of all
   * - ``clk_core``
     - SS
     - 17606
     - 284.1
     - 240.7
     - 221.458 / 259.900
     - 1231
     - 238.9
     - -1.8
   * - ``clk_media``
     - SS
     - 1792
     - 193.9
     - 170.3
     - 156.687 / 183.914
     - 362
     - 173.8
     - +3.5
   * - ``pclk``
     - SS
     - 239
     - 133.2
     - 119.3
     - 108.475 / 130.141
     - 81
     - 118.6
     - -0.7
   * - ``clk_core``
     - FF
     - 17606
     - 184.6
     - 149.8
     - 138.490 / 161.122
     - 1231
     - 152.9
     - +3.1
   * - ``clk_media``
     - FF
     - 1792
     - 124.9
     - 103.9
     - 96.406 / 111.460
     - 362
     - 108.3
     - +4.4
   * - ``pclk``
     - FF
     - 239
     - 81.9
     - 70.7
     - 64.889 / 76.396
     - 81
     - 73.5
     - +2.8

Timing models of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The columns are those of `Timing models of both grades`_. At 909 ps grade
1100 leaves 10.8 ps on ``clk_core`` in ``func`` at SS.

.. list-table::
   :header-rows: 1

   * - grade
     - clock
     - minimum period, ``func`` at SS / FF (ps)
     - minimum period, ``shift`` at SS / FF (ps)
     - clock tree at SS (ps)
     - clock tree at FF (ps)
   * - 1100
     - ``clk_core``
     - 898.2 / 500.2
     - 1170.9 / 773.0
     - 151.7 to 272.2
     - 91.1 to 183.2
   * - 1100
     - ``clk_media``
     - 919.9 / 494.9
     - 1182.4 / 757.4
     - 145.1 to 181.8
     - 89.8 to 117.6
   * - 1100
     - ``pclk``
     - 1517.8 / 870.1
     - 1517.8 / 870.1
     - 89.9 to 107.5
     - 53.8 to 69.1
   * - 1000
     - ``clk_core``
     - 900.9 / 502.9
     - 1170.9 / 773.0
     - 151.7 to 272.2
     - 91.1 to 183.2
   * - 1000
     - ``clk_media``
     - 919.9 / 494.9
     - 1182.4 / 757.4
     - 145.1 to 181.8
     - 89.8 to 117.6
   * - 1000
     - ``pclk``
     - 1517.8 / 870.1
     - 1517.8 / 870.1
     - 89.9 to 107.5
     - 53.8 to 69.1

Hand-off constraints of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight files of both grades was read back on the routed netlist
with the SPEF of its corner, as in `Hand-off constraints`_: 1,721 ports were
timed for setup and 1,718 for hold, and the largest difference from the
committed constraints was 0.001 ps. The reconvergence credit of the outputs
was not measured again on this layout.

Chip sessions of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip sessions of both grades gave the tables below, with no miss in
either comparison. Grade 1100:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ports
     - input setup
     - input hold
     - output setup
     - output hold
     - largest at one port
   * - ``func``
     - SS
     - ``host_*``
     - 13.3 / 13.4 (-0.1)
     - 68.7 / 68.7 (-0.1)
     - 142.4 / 143.1 (-0.6)
     - 63.3 / 63.3 (+0.1)
     - -2.1 (host_rd_addr[38])
   * - ``func``
     - SS
     - ``return_*``
     - 93.3 / 93.3 (+0.0)
     - 86.6 / 85.2 (+1.4)
     - 164.4 / 164.9 (-0.6)
     - 49.8 / 49.7 (+0.1)
     - -4.0 (return_in[59])
   * - ``func``
     - SS
     - ``media_*``
     - 410.5 / 410.5 (+0.0)
     - 96.0 / 96.1 (-0.1)
     - 352.9 / 353.3 (-0.5)
     - 74.8 / 74.5 (+0.3)
     - -5.3 (media_rd_credit)
   * - ``func``
     - SS
     - ``apb_*``
     - 5343.2 / 5343.0 (+0.2)
     - 59.6 / 60.1 (-0.5)
     - 5154.9 / 5155.0 (-0.2)
     - 93.2 / 92.8 (+0.3)
     - -1.1 (apb_rdata[15])
   * - ``func``
     - SS
     - ``scan_*``
     - 136.0 / 135.9 (+0.1)
     - 61.0 / 61.1 (-0.1)
     - 77.3 / 77.8 (-0.4)
     - 135.8 / 135.5 (+0.3)
     - -1.1 (scan_out[19])
   * - ``func``
     - SS
     - ``rst_*``, ``presetn``
     - 675.3 / 675.7 (-0.3)
     - \-
     - \-
     - \-
     - +5.3 (rst_media_n)
   * - ``func``
     - FF
     - ``host_*``
     - 238.6 / 238.6 (-0.0)
     - 21.5 / 21.6 (-0.0)
     - 282.5 / 283.1 (-0.6)
     - 25.1 / 25.2 (-0.0)
     - -1.9 (host_rd_addr[38])
   * - ``func``
     - FF
     - ``return_*``
     - 248.6 / 248.6 (-0.0)
     - 24.9 / 23.6 (+1.3)
     - 273.1 / 273.2 (-0.0)
     - 18.0 / 18.0 (-0.0)
     - +3.6 (return_in[12])
   * - ``func``
     - FF
     - ``media_*``
     - 548.6 / 548.6 (+0.1)
     - 31.3 / 31.5 (-0.2)
     - 504.4 / 504.8 (-0.4)
     - 32.6 / 32.4 (+0.2)
     - -4.2 (media_rd_credit)
   * - ``func``
     - FF
     - ``apb_*``
     - 5534.1 / 5533.7 (+0.4)
     - 19.0 / 19.7 (-0.7)
     - 5445.9 / 5446.4 (-0.5)
     - 44.2 / 43.7 (+0.5)
     - -0.9 (apb_rdata[9])
   * - ``func``
     - FF
     - ``scan_*``
     - 295.9 / 295.9 (+0.0)
     - 27.9 / 28.0 (-0.0)
     - 269.2 / 269.5 (-0.2)
     - 60.5 / 60.3 (+0.2)
     - -1.2 (scan_out[19])
   * - ``func``
     - FF
     - ``rst_*``, ``presetn``
     - 794.0 / 794.3 (-0.3)
     - \-
     - \-
     - \-
     - +2.8 (rst_media_n)
   * - ``shift``
     - SS
     - ``host_*``
     - 5231.6 / 5231.7 (-0.1)
     - 68.7 / 68.7 (-0.1)
     - 4910.7 / 4911.4 (-0.6)
     - 63.3 / 63.3 (+0.1)
     - -2.1 (host_rd_addr[38])
   * - ``shift``
     - SS
     - ``return_*``
     - 4411.6 / 4411.6 (+0.0)
     - 86.6 / 85.2 (+1.4)
     - 4482.7 / 4483.2 (-0.6)
     - 49.8 / 49.7 (+0.1)
     - -4.0 (return_in[59])
   * - ``shift``
     - SS
     - ``media_*``
     - 5048.0 / 5048.0 (+0.0)
     - 96.0 / 96.1 (-0.1)
     - 4990.4 / 4990.8 (-0.5)
     - 74.8 / 74.5 (+0.3)
     - -5.3 (media_rd_credit)
   * - ``shift``
     - SS
     - ``apb_*``
     - 5343.2 / 5343.0 (+0.2)
     - 59.6 / 60.1 (-0.5)
     - 5154.9 / 5155.0 (-0.2)
     - 93.2 / 92.8 (+0.3)
     - -1.1 (apb_rdata[15])
   * - ``shift``
     - SS
     - ``scan_*``
     - 5076.9 / 5076.7 (+0.3)
     - 61.0 / 61.1 (-0.1)
     - 5028.8 / 5030.0 (-1.1)
     - 135.8 / 135.5 (+0.3)
     - -1.1 (scan_out[19])
   * - ``shift``
     - SS
     - ``rst_*``, ``presetn``
     - 3844.9 / 3845.2 (-0.3)
     - \-
     - \-
     - \-
     - -0.4 (rst_media_n)
   * - ``shift``
     - FF
     - ``host_*``
     - 5456.9 / 5456.9 (-0.0)
     - 21.5 / 21.6 (-0.0)
     - 5050.8 / 5051.4 (-0.6)
     - 25.1 / 25.2 (-0.0)
     - -1.9 (host_rd_addr[38])
   * - ``shift``
     - FF
     - ``return_*``
     - 4566.9 / 4566.9 (-0.0)
     - 24.9 / 23.6 (+1.3)
     - 4591.4 / 4591.5 (-0.0)
     - 18.0 / 18.0 (-0.0)
     - +3.6 (return_in[12])
   * - ``shift``
     - FF
     - ``media_*``
     - 5186.1 / 5186.1 (+0.1)
     - 31.3 / 31.5 (-0.2)
     - 5141.9 / 5142.3 (-0.4)
     - 32.6 / 32.4 (+0.2)
     - -4.2 (media_rd_credit)
   * - ``shift``
     - FF
     - ``apb_*``
     - 5534.1 / 5533.7 (+0.4)
     - 19.0 / 19.7 (-0.7)
     - 5445.9 / 5446.4 (-0.5)
     - 44.2 / 43.7 (+0.5)
     - -0.9 (apb_rdata[9])
   * - ``shift``
     - FF
     - ``scan_*``
     - 5401.3 / 5400.9 (+0.4)
     - 27.9 / 28.0 (-0.0)
     - 5380.4 / 5381.5 (-1.1)
     - 60.5 / 60.3 (+0.2)
     - -1.2 (scan_out[19])
   * - ``shift``
     - FF
     - ``rst_*``, ``presetn``
     - 4455.6 / 4455.8 (-0.3)
     - \-
     - \-
     - \-
     - -0.3 (rst_core_n)

Grade 1000:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ports
     - input setup
     - input hold
     - output setup
     - output hold
     - largest at one port
   * - ``func``
     - SS
     - ``host_*``
     - 101.6 / 101.7 (-0.1)
     - 68.7 / 68.7 (-0.1)
     - 230.7 / 231.4 (-0.6)
     - 63.3 / 63.3 (+0.1)
     - -2.1 (host_rd_addr[38])
   * - ``func``
     - SS
     - ``return_*``
     - 181.6 / 181.6 (+0.0)
     - 86.6 / 85.2 (+1.4)
     - 252.7 / 253.2 (-0.6)
     - 49.8 / 49.7 (+0.1)
     - -4.0 (return_in[59])
   * - ``func``
     - SS
     - ``media_*``
     - 410.5 / 410.5 (+0.0)
     - 96.0 / 96.1 (-0.1)
     - 352.9 / 353.3 (-0.5)
     - 74.8 / 74.5 (+0.3)
     - -5.3 (media_rd_credit)
   * - ``func``
     - SS
     - ``apb_*``
     - 5343.2 / 5343.0 (+0.2)
     - 59.6 / 60.1 (-0.5)
     - 5154.9 / 5155.0 (-0.2)
     - 93.2 / 92.8 (+0.3)
     - -1.1 (apb_rdata[15])
   * - ``func``
     - SS
     - ``scan_*``
     - 224.3 / 224.2 (+0.1)
     - 61.0 / 61.1 (-0.1)
     - 165.6 / 166.1 (-0.4)
     - 135.8 / 135.5 (+0.3)
     - -1.1 (scan_out[19])
   * - ``func``
     - SS
     - ``rst_*``, ``presetn``
     - 766.3 / 766.7 (-0.3)
     - \-
     - \-
     - \-
     - +5.3 (rst_media_n)
   * - ``func``
     - FF
     - ``host_*``
     - 326.9 / 326.9 (-0.0)
     - 21.5 / 21.6 (-0.0)
     - 370.8 / 371.4 (-0.6)
     - 25.1 / 25.2 (-0.0)
     - -1.9 (host_rd_addr[38])
   * - ``func``
     - FF
     - ``return_*``
     - 336.9 / 336.9 (-0.0)
     - 24.9 / 23.6 (+1.3)
     - 361.4 / 361.5 (-0.0)
     - 18.0 / 18.0 (-0.0)
     - +3.6 (return_in[12])
   * - ``func``
     - FF
     - ``media_*``
     - 548.6 / 548.6 (+0.1)
     - 31.3 / 31.5 (-0.2)
     - 504.4 / 504.8 (-0.4)
     - 32.6 / 32.4 (+0.2)
     - -4.2 (media_rd_credit)
   * - ``func``
     - FF
     - ``apb_*``
     - 5534.1 / 5533.7 (+0.4)
     - 19.0 / 19.7 (-0.7)
     - 5445.9 / 5446.4 (-0.5)
     - 44.2 / 43.7 (+0.5)
     - -0.9 (apb_rdata[9])
   * - ``func``
     - FF
     - ``scan_*``
     - 384.2 / 384.2 (+0.0)
     - 27.9 / 28.0 (-0.0)
     - 357.5 / 357.8 (-0.2)
     - 60.5 / 60.3 (+0.2)
     - -1.2 (scan_out[19])
   * - ``func``
     - FF
     - ``rst_*``, ``presetn``
     - 885.0 / 885.3 (-0.3)
     - \-
     - \-
     - \-
     - +2.8 (rst_media_n)
   * - ``shift``
     - SS
     - ``host_*``
     - 5231.6 / 5231.7 (-0.1)
     - 68.7 / 68.7 (-0.1)
     - 4910.7 / 4911.4 (-0.6)
     - 63.3 / 63.3 (+0.1)
     - -2.1 (host_rd_addr[38])
   * - ``shift``
     - SS
     - ``return_*``
     - 4411.6 / 4411.6 (+0.0)
     - 86.6 / 85.2 (+1.4)
     - 4482.7 / 4483.2 (-0.6)
     - 49.8 / 49.7 (+0.1)
     - -4.0 (return_in[59])
   * - ``shift``
     - SS
     - ``media_*``
     - 5048.0 / 5048.0 (+0.0)
     - 96.0 / 96.1 (-0.1)
     - 4990.4 / 4990.8 (-0.5)
     - 74.8 / 74.5 (+0.3)
     - -5.3 (media_rd_credit)
   * - ``shift``
     - SS
     - ``apb_*``
     - 5343.2 / 5343.0 (+0.2)
     - 59.6 / 60.1 (-0.5)
     - 5154.9 / 5155.0 (-0.2)
     - 93.2 / 92.8 (+0.3)
     - -1.1 (apb_rdata[15])
   * - ``shift``
     - SS
     - ``scan_*``
     - 5076.9 / 5076.7 (+0.3)
     - 61.0 / 61.1 (-0.1)
     - 5028.8 / 5030.0 (-1.1)
     - 135.8 / 135.5 (+0.3)
     - -1.1 (scan_out[19])
   * - ``shift``
     - SS
     - ``rst_*``, ``presetn``
     - 3844.9 / 3845.2 (-0.3)
     - \-
     - \-
     - \-
     - -0.4 (rst_media_n)
   * - ``shift``
     - FF
     - ``host_*``
     - 5456.9 / 5456.9 (-0.0)
     - 21.5 / 21.6 (-0.0)
     - 5050.8 / 5051.4 (-0.6)
     - 25.1 / 25.2 (-0.0)
     - -1.9 (host_rd_addr[38])
   * - ``shift``
     - FF
     - ``return_*``
     - 4566.9 / 4566.9 (-0.0)
     - 24.9 / 23.6 (+1.3)
     - 4591.4 / 4591.5 (-0.0)
     - 18.0 / 18.0 (-0.0)
     - +3.6 (return_in[12])
   * - ``shift``
     - FF
     - ``media_*``
     - 5186.1 / 5186.1 (+0.1)
     - 31.3 / 31.5 (-0.2)
     - 5141.9 / 5142.3 (-0.4)
     - 32.6 / 32.4 (+0.2)
     - -4.2 (media_rd_credit)
   * - ``shift``
     - FF
     - ``apb_*``
     - 5534.1 / 5533.7 (+0.4)
     - 19.0 / 19.7 (-0.7)
     - 5445.9 / 5446.4 (-0.5)
     - 44.2 / 43.7 (+0.5)
     - -0.9 (apb_rdata[9])
   * - ``shift``
     - FF
     - ``scan_*``
     - 5401.3 / 5400.9 (+0.4)
     - 27.9 / 28.0 (-0.0)
     - 5380.4 / 5381.5 (-1.1)
     - 60.5 / 60.3 (+0.2)
     - -1.2 (scan_out[19])
   * - ``shift``
     - FF
     - ``rst_*``, ``presetn``
     - 4455.6 / 4455.8 (-0.3)
     - \-
     - \-
     - \-
     - -0.3 (rst_core_n)

The grades differ only in setup slack, 88.3 ps less at 909 ps at every
``clk_core`` group in ``func`` and 91.0 ps less at the reset pins. The clock
latencies and the loads of the test controls are the same at both grades:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - earliest, rise
     - latest, rise
     - earliest, fall
     - latest, fall
   * - ``func``
     - SS
     - ``clk_core``
     - 158.7 / 158.6 (+0.1)
     - 270.7 / 270.6 (+0.1)
     - 159.5 / 159.4 (+0.1)
     - 280.5 / 280.3 (+0.2)
   * - ``func``
     - SS
     - ``clk_media``
     - 159.1 / 158.7 (+0.4)
     - 185.1 / 184.7 (+0.4)
     - 162.4 / 161.9 (+0.5)
     - 196.4 / 195.9 (+0.5)
   * - ``func``
     - SS
     - ``pclk``
     - 111.1 / 110.8 (+0.4)
     - 127.4 / 126.9 (+0.5)
     - 113.9 / 113.5 (+0.3)
     - 130.9 / 130.3 (+0.6)
   * - ``func``
     - FF
     - ``clk_core``
     - 94.3 / 94.3 (+0.1)
     - 175.9 / 175.8 (+0.1)
     - 96.5 / 96.5 (+0.1)
     - 187.0 / 186.9 (+0.1)
   * - ``func``
     - FF
     - ``clk_media``
     - 95.9 / 95.6 (+0.3)
     - 119.3 / 119.0 (+0.3)
     - 97.9 / 97.5 (+0.4)
     - 124.2 / 123.8 (+0.5)
   * - ``func``
     - FF
     - ``pclk``
     - 64.4 / 63.8 (+0.6)
     - 78.6 / 78.0 (+0.7)
     - 64.5 / 63.8 (+0.8)
     - 80.5 / 79.6 (+0.9)
   * - ``shift``
     - SS
     - ``clk_core``
     - 158.7 / 158.6 (+0.1)
     - 270.7 / 270.6 (+0.1)
     - 159.5 / 159.4 (+0.1)
     - 280.2 / 280.0 (+0.2)
   * - ``shift``
     - SS
     - ``clk_media``
     - 159.1 / 158.7 (+0.4)
     - 185.1 / 184.7 (+0.4)
     - 162.4 / 161.9 (+0.5)
     - 196.4 / 195.9 (+0.5)
   * - ``shift``
     - SS
     - ``pclk``
     - 111.1 / 110.8 (+0.4)
     - 127.4 / 126.9 (+0.5)
     - 113.9 / 113.5 (+0.3)
     - 130.9 / 130.3 (+0.6)
   * - ``shift``
     - FF
     - ``clk_core``
     - 94.3 / 94.3 (+0.1)
     - 175.9 / 175.8 (+0.1)
     - 96.5 / 96.5 (+0.1)
     - 186.9 / 186.8 (+0.1)
   * - ``shift``
     - FF
     - ``clk_media``
     - 95.9 / 95.6 (+0.3)
     - 119.3 / 119.0 (+0.3)
     - 97.9 / 97.5 (+0.4)
     - 124.2 / 123.8 (+0.5)
   * - ``shift``
     - FF
     - ``pclk``
     - 64.4 / 63.8 (+0.6)
     - 78.6 / 78.0 (+0.7)
     - 64.5 / 63.8 (+0.8)
     - 80.5 / 79.6 (+0.9)

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - pin
     - smallest load (fF)
     - largest load (fF)
     - timing
   * - ``func``
     - SS
     - ``scan_en``
     - 2.77 / 2.77 (+0.00)
     - 3.63 / 3.63 (+0.00)
     - untimed in both
   * - ``func``
     - SS
     - ``test_mode``
     - 19.59 / 19.59 (+0.00)
     - 19.77 / 19.77 (+0.00)
     - untimed in both
   * - ``func``
     - FF
     - ``scan_en``
     - 3.32 / 3.32 (+0.00)
     - 4.20 / 4.20 (+0.00)
     - untimed in both
   * - ``func``
     - FF
     - ``test_mode``
     - 19.71 / 19.71 (+0.00)
     - 19.87 / 19.87 (+0.00)
     - untimed in both
   * - ``shift``
     - SS
     - ``scan_en``
     - 2.77 / 2.77 (+0.00)
     - 3.63 / 3.63 (+0.00)
     - untimed in both
   * - ``shift``
     - SS
     - ``test_mode``
     - 19.59 / 19.59 (+0.00)
     - 19.77 / 19.77 (+0.00)
     - untimed in both
   * - ``shift``
     - FF
     - ``scan_en``
     - 3.32 / 3.32 (+0.00)
     - 4.20 / 4.20 (+0.00)
     - untimed in both
   * - ``shift``
     - FF
     - ``test_mode``
     - 19.71 / 19.71 (+0.00)
     - 19.87 / 19.87 (+0.00)
     - untimed in both

The largest difference at one port is 5.3 ps at an input (``media_rd_credit``
and ``rst_media_n``, at SS) and 1.1 ps at an output (``scan_out[19]`` and
``apb_rdata[15]``), within the bounds of 10 and 3 ps, and the clock latencies
agree within 0.9 ps against 3 ps. The model reads input hold up to 4.7 ps
optimistic against flat timing at SS and 3.7 ps at FF, both at
``media_rd_credit``, whose port net runs 82 um to its buffer, for the cause
given in `Input hold at the block's inputs`_. The APB inputs, up to 7.2 ps
optimistic on this layout with their buffers where placement left them, read
no optimism with the buffers at their pins.

Scan chains of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains keep their clocks and ports. Of the 1,067 registers that release
2.1 adds over release 2.0, 1,066 are clocked by ``clk_core`` and lengthen its
16 chains to 1,090 or 1,091 flops, and one (``core_reset_held``) by ``pclk``,
whose two chains hold 118 flops each. The two ``clk_media`` chains keep 890
flops each. The scan shift
simulation of the final netlist counted 19,469 flops in 20 chains in run
``release-2.1`` ("SCAN PASS: 20 chains, 19469 flops"). Test patterns for
release 2.1 must be built from its own netlist.

Open items
----------

* The feed-point pitch and offset of the chip's M8 straps are this block's
  assumption (see Power_) and must be confirmed against the chip's grid.
* The hand-off constraints have been read by the layout tool only. Other
  tools may spell their port filters differently.
* The model's input hold is optimistic against flat timing by the lumped
  port load, up to 4.7 ps in release 2.1 (4.2 ps in release 2.0, 7.9 ps in
  release 1.0, 3.4 ps in releases 1.1.1 and 1.2). The chip must keep 5 ps of hold margin at the
  block's inputs, or time them flat (see `Input hold at the block's
  inputs`_). Output slacks at the chip lack the reconvergence credit of
  sign-off, up to 32.2 ps at SS in release 2.0 (24.5 ps in release 1.0, see
  `Hand-off constraints`_).
* Release 1.1 only: the model reads input setup at ``scan_in[13]`` 10.0 ps
  pessimistic against flat timing, at the bound of 10 ps (see
  `Release 1.1`_). Release 1.1.1 is within its bounds at every port (see
  `Release 1.1.1`_).
