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
stops the target and leaves no view behind. From an empty views folder the
whole target took 4 min 10 s at ``THREADS=4``.

The figures of this section are from run ``views-handoff`` (commit 9c8cffe),
on the routed layout of the current flow in the build area, whose clock report
gives the schedule figures of run ``signoff-m7-width``.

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
     - each of the 83,016 routed nets in the file with a capacitance, and no
       net without a wire but a port that nothing reads (``apb_addr[1:0]``)
   * - Liberty, both modes at SS and FF
     - ``wgu_func_ss.lib``, ``wgu_func_ff.lib``, ``wgu_shift_ss.lib``,
       ``wgu_shift_ff.lib``
     - ``views-liberty``
     - written in a session that holds its own corner alone (0.63 V and
       100 C, or 0.77 V and 0 C), one pin for each port, the three clocks
       as clock pins with clock tree delays, and a clock arc on every output
       that is not tied off (only ``host_done_status[1]`` is)
   * - netlist
     - ``wgu.v``
     - ``views-netlist``
     - linked against the kit's cells and macros by the constraint check
       below (80,920 cells, 1,726 ports)
   * - SDC, both modes at SS and FF
     - ``wgu_func_ss.sdc``, ``wgu_func_ff.sdc``, ``wgu_shift_ss.sdc``,
       ``wgu_shift_ff.sdc``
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
       the SRAM and register file masters

``make views`` also runs the chip session of ``make views-check`` (see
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
differ only in the last digits of 641 of their 4.3 million lines.

Timing models
~~~~~~~~~~~~~

There is one model for each mode and corner. Each is written in a session
that loads its own corner alone and reads its own SPEF, so that the fast
model takes nothing from the slow corner and hides no hold miss at the chip.
In a trial on the layout of commit 09552b6 with both corners loaded, the FF
model took minimum periods of 889.3 ps (``clk_core``), 887.6 ps
(``clk_media``) and 1136.1 ps (``pclk``) from the two corners together, while
its other arcs were unchanged.

The models are written from a copy of the mode's constraints without
``set_driving_cell``, because a driving cell on the inputs would be counted
into every arc. The model writer leaves out exceptions with ``-through`` or
``-to``. In the constraints of both modes these are only the bounds between
clocks. No path from or to a port crosses between clocks (checked at SS in
``func``), and the chip session below would show a port whose timing they
change.

The setup and hold arcs of a model hold the block's derates (5% on cells and
nets, 10% on the macros). Its delay arcs, the clock to output and the clock
tree, are written without them, and take the chip's derates like any cell.
With the 5% of the hand-off constraints the chip session gives the outputs
within 1.2 ps of flat timing. In a trial with the model's instance held at no
derate, ``apb_ready`` read 11.6 ps more setup slack and 11.1 ps more hold
slack than flat timing (``func`` at SS). The chip must therefore derate the
model as it derates its own cells.

The clock tree delay runs from the clock pin to the registers, earliest to
latest, and is the same in both modes. The minimum period is that of the
paths inside the block.

.. list-table::
   :header-rows: 1

   * - clock
     - clock tree at SS (ps)
     - clock tree at FF (ps)
     - minimum period, ``func`` at SS / FF (ps)
     - minimum period, ``shift`` at SS / FF (ps)
   * - ``clk_core``
     - 109.7 to 218.6
     - 65.8 to 148.0
     - 902.9 / 520.3
     - 1172.9 / 790.3
   * - ``clk_media``
     - 112.0 to 131.2
     - 70.7 to 86.9
     - 965.4 / 499.3
     - 1227.9 / 761.8
   * - ``pclk``
     - 73.8 to 86.5
     - 50.5 to 59.3
     - 2238.7 / 1223.4
     - 2238.7 / 1223.4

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
     - 467.7 (``host_rsp_data[27]``)
     - 183.3 (``host_done_tag[1]``)
   * - ``return_out``
     - ``clk_core``
     - 375.4 (``return_out[15]``)
     - 177.0 (``return_out[200]``)
   * - media ports
     - ``clk_media``
     - 315.4 (``media_rd_id[0]``)
     - 134.2 (``media_wr_data[212]``)
   * - APB
     - ``pclk``
     - 566.2 (``apb_rdata[17]``)
     - 116.3 (``apb_rdata[30]``)
   * - ``scan_out[15:0]``
     - ``clk_core``
     - 535.7 (``scan_out[5]``)
     - 208.3 (``scan_out[0]``)
   * - ``scan_out[17:16]``
     - ``clk_media``
     - 449.7 (``scan_out[17]``)
     - 187.9 (``scan_out[16]``)
   * - ``scan_out[19:18]``
     - ``pclk``
     - 539.6 (``scan_out[19]``)
     - 226.5 (``scan_out[18]``)

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints in ``constraints/`` stay the sign-off input. They
place each budget against a register of the block's own tree at the mean
register arrival, through procedures of the sign-off command, and cannot be
read without it. ``flow/view_sdc.tcl`` translates them into one file for each
mode and corner, because the latencies differ between the corners. Each file
says in its first lines that it is generated, by which script and from which
database.

In the hand-off constraints every budget counts from a virtual clock at the
far end (``clk_core_far``, ``clk_media_far``, ``pclk_far``) with the period
of its clock. Its source latency is the early and late arrival of the
register nearest the mean register arrival at that corner, which is where the
committed constraints place the budgets. The far-end clocks take the
uncertainties of their clocks, and every exception between clocks names the
far-end clock beside its own. The rest of the committed constraints is kept
as it is, and no file is sourced. Both modes give the same latencies, because
the tree is the same.

.. list-table::
   :header-rows: 1

   * - far-end clock
     - mean register arrival, SS (ps)
     - source latency, SS, early / late (ps)
     - mean register arrival, FF (ps)
     - source latency, FF, early / late (ps)
   * - ``clk_core_far``
     - 215.3
     - 196.493 / 234.050
     - 134.3
     - 123.978 / 144.549
   * - ``clk_media_far``
     - 127.8
     - 117.695 / 137.888
     - 80.8
     - 74.682 / 86.838
   * - ``pclk_far``
     - 83.9
     - 76.887 / 91.002
     - 54.7
     - 50.433 / 58.883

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
register shares with that register, up to 37.2 ps at SS (``scan_out[9]``)
and 14.3 ps at FF (``scan_out[3]``). A far-end clock shares nothing with the
block, so at the chip an output has up to that much less slack than sign-off
reports. In the hand-off constraints every output group still has positive
slack (the flat figures in `Chip session`_).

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
In run ``views-handoff`` the two agreed within 0.05 ps.

The file shows the schedule as built, with its miss. The SRAM clocks of
staging bank 0 are 17.4 and 18.1 ps off their plan at SS (see *Clock schedule
of the write-group unit*), and every other pin is within 7.7 ps.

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

Flat timing is taken on the block alone, whose ports are those of the top.
Read into the top as a hierarchy, the port nets of the SPEF lost their
resistance at the boundary, which moved the hold slack of ``apb_enable`` by
14.1 ps (``func`` at SS).

The comparison fails on a difference of more than 10 ps at an input or 3 ps
at an output, in a group's worst slack or at any one port. The bounds are
sized from the two ways in which a Liberty model of the block differs from
flat timing by construction.

* The model gives each input its whole port net as one capacitance at the
  pin. A driver at the chip then sees all of it, where flat timing sees part
  of it behind the wire's resistance. At ``return_in[219]`` (19.8 fF) the
  hand-off driver took 37.8 ps into the model's pin and 28.9 ps into the
  routed net on the late side at SS, and 29.4 and 21.5 ps on the early side.
  This makes the model late at an input, so its setup reads pessimistic and
  its hold optimistic. The clock pins have the same effect on a smaller
  scale, because their port nets are short (7.2 fF at most).
* The model's setup arcs come out early by a few picoseconds at slow pin
  slews. With an ideal input slew in place of the driver, at the table
  points of 20 and 80 ps, setup read up to 2.0 and 6.0 ps optimistic, while
  hold and the outputs agreed within 0.9 ps (``func`` at SS).

The second effect acts against the first on setup, so an input differs by
at most the first, 8.9 ps in this layout. The 10 ps allowed at inputs add
about 1 ps for interpolation between table points. At an output only the
clock pins' share of the first effect and the interpolation remain, and 3 ps
is allowed there. Both bounds fail on the faults that a view is known to
have, such as the driving cell counted into the arcs (the clock port's driver
takes 24.1 ps at SS), delay arcs written with the derates, which the chip
would then apply twice (5% of the shortest clock to output, 6 ps), or a wrong
corner. A later layout with longer input nets can need the input bound
raised by the same reasoning.

Run ``views-handoff`` gave the table below (model / flat, with the
difference, in ps). The last column is the largest difference at one port of
the group in any of the four checks. ``make views-table`` prints it.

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
     - 97.4 / 97.0 (+0.4)
     - 42.0 / 42.5 (-0.5)
     - 196.0 / 197.2 (-1.2)
     - 75.4 / 74.8 (+0.5)
     - -1.2 (host_rsp_data[27])
   * - ``func``
     - SS
     - ``return_*``
     - 174.8 / 183.7 (-8.9)
     - 65.7 / 64.0 (+1.7)
     - 242.9 / 243.9 (-1.0)
     - 63.8 / 63.3 (+0.5)
     - -8.9 (return_in[219])
   * - ``func``
     - SS
     - ``media_*``
     - 442.4 / 444.0 (-1.6)
     - 64.8 / 64.7 (+0.1)
     - 439.4 / 439.6 (-0.2)
     - 81.2 / 81.0 (+0.2)
     - -3.0 (media_rd_credit)
   * - ``func``
     - SS
     - ``apb_*``
     - 5308.7 / 5311.3 (-2.6)
     - 35.4 / 34.0 (+1.4)
     - 5175.6 / 5175.6 (-0.0)
     - 99.9 / 99.8 (+0.1)
     - -6.8 (apb_enable)
   * - ``func``
     - SS
     - ``scan_*``
     - 250.2 / 249.7 (+0.5)
     - 15.6 / 15.2 (+0.4)
     - 174.9 / 175.8 (-1.0)
     - 119.2 / 118.7 (+0.5)
     - -8.1 (scan_in[3])
   * - ``func``
     - FF
     - ``host_*``
     - 324.6 / 324.1 (+0.5)
     - 5.6 / 6.2 (-0.6)
     - 359.6 / 360.7 (-1.0)
     - 31.9 / 31.4 (+0.4)
     - -1.1 (host_rsp_data[199])
   * - ``func``
     - FF
     - ``return_*``
     - 320.7 / 326.5 (-5.8)
     - 21.9 / 21.2 (+0.7)
     - 357.1 / 358.0 (-0.9)
     - 25.9 / 25.4 (+0.4)
     - -5.8 (return_in[219])
   * - ``func``
     - FF
     - ``media_*``
     - 554.1 / 555.5 (-1.5)
     - 17.9 / 17.9 (+0.0)
     - 550.8 / 551.0 (-0.1)
     - 35.2 / 35.1 (+0.1)
     - +2.8 (media_rd_credit)
   * - ``func``
     - FF
     - ``apb_*``
     - 5515.6 / 5518.3 (-2.7)
     - 8.9 / 7.4 (+1.5)
     - 5461.6 / 5461.6 (+0.1)
     - 44.6 / 44.5 (+0.1)
     - -6.1 (apb_enable)
   * - ``func``
     - FF
     - ``scan_*``
     - 401.8 / 401.3 (+0.6)
     - 2.6 / 2.4 (+0.2)
     - 364.0 / 365.0 (-1.1)
     - 55.6 / 55.0 (+0.6)
     - -5.7 (scan_in[3])
   * - ``shift``
     - SS
     - ``host_*``
     - 5227.4 / 5227.0 (+0.4)
     - 42.0 / 42.5 (-0.5)
     - 4876.0 / 4877.2 (-1.2)
     - 75.4 / 74.8 (+0.5)
     - -1.2 (host_rsp_data[27])
   * - ``shift``
     - SS
     - ``return_*``
     - 4404.8 / 4413.7 (-8.9)
     - 65.7 / 64.0 (+1.7)
     - 4472.9 / 4473.9 (-1.0)
     - 63.8 / 63.3 (+0.5)
     - -8.9 (return_in[219])
   * - ``shift``
     - SS
     - ``media_*``
     - 5079.9 / 5081.5 (-1.6)
     - 64.8 / 64.7 (+0.1)
     - 5076.9 / 5077.1 (-0.2)
     - 81.2 / 81.0 (+0.2)
     - -3.0 (media_rd_credit)
   * - ``shift``
     - SS
     - ``apb_*``
     - 5308.7 / 5311.3 (-2.6)
     - 35.4 / 34.0 (+1.4)
     - 5175.6 / 5175.6 (-0.0)
     - 99.9 / 99.8 (+0.1)
     - -6.8 (apb_enable)
   * - ``shift``
     - SS
     - ``scan_*``
     - 5378.4 / 5379.7 (-1.3)
     - 15.6 / 15.2 (+0.4)
     - 5203.6 / 5203.9 (-0.3)
     - 119.2 / 118.7 (+0.5)
     - -8.1 (scan_in[3])
   * - ``shift``
     - FF
     - ``host_*``
     - 5454.6 / 5454.1 (+0.5)
     - 5.6 / 6.2 (-0.6)
     - 5039.6 / 5040.7 (-1.0)
     - 31.9 / 31.4 (+0.4)
     - -1.1 (host_rsp_data[199])
   * - ``shift``
     - FF
     - ``return_*``
     - 4550.7 / 4556.5 (-5.8)
     - 21.9 / 21.2 (+0.7)
     - 4587.1 / 4588.0 (-0.9)
     - 25.9 / 25.4 (+0.4)
     - -5.8 (return_in[219])
   * - ``shift``
     - FF
     - ``media_*``
     - 5191.6 / 5193.0 (-1.5)
     - 17.9 / 17.9 (+0.0)
     - 5188.3 / 5188.5 (-0.1)
     - 35.2 / 35.1 (+0.1)
     - +2.8 (media_rd_credit)
   * - ``shift``
     - FF
     - ``apb_*``
     - 5515.6 / 5518.3 (-2.7)
     - 8.9 / 7.4 (+1.5)
     - 5461.6 / 5461.6 (+0.1)
     - 44.6 / 44.5 (+0.1)
     - -6.1 (apb_enable)
   * - ``shift``
     - FF
     - ``scan_*``
     - 5531.8 / 5531.3 (+0.6)
     - 2.6 / 2.4 (+0.2)
     - 5440.6 / 5440.9 (-0.4)
     - 55.6 / 55.0 (+0.6)
     - -5.7 (scan_in[3])

No group or port is beyond its bound. The largest differences are at inputs,
and the model's input hold is up to 7.7 ps optimistic at SS
(``return_in[219]``) and 5.8 ps at FF (``apb_enable``). The chip's hold at the
block's inputs through the model therefore needs that margin, or flat timing.

``make views-check-shifted`` moves one arc of a model by 30 ps (by default
the setup arc of ``host_wr_valid`` in the ``func`` model at SS), times it in
the chip session and passes only when the comparison fails on that port's
group. In run ``views-handoff`` it gave "MISS func_ss host_* input setup:
model 97.4 ps, flat 97.0 ps, port host_wr_valid off by -29.6 ps, bound
10 ps" and exit 1 from the comparison.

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
far-end clock (750 differ). The schedule check failed on a copy of the clock
report with one pin moved by 0.6 ps ("MISS u_staging.bank[2].u_bank.u_high.u_macro/clk
at ss: -67.27 ps in the views, -66.7 ps in the clock report") and on a copy
without one pin ("is not in the clock report"). The models of the ``shift``
mode run through the same checks as those of ``func``, which were not made
to fail again.

Not checked are the views in tools other than the layout tool, the LEF in a
chip router and the GDS in a chip's merge.

Open items
----------

* The feed-point pitch and offset of the chip's M8 straps are this block's
  assumption (see Power_) and must be confirmed against the chip's grid.
* The hand-off constraints have been read by the layout tool only. Other
  tools may spell their port filters differently.
* The model's input hold reads up to 7.7 ps optimistic at SS and 5.8 ps at
  FF against flat timing (see `Chip session`_), and output slacks at the chip
  lack the reconvergence credit of sign-off, up to 37.2 ps (see `Hand-off
  constraints`_).
