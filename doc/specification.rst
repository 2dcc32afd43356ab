Specification of the write-group unit
=====================================

The write-group unit (``wgu``) takes atomic groups of up to 16 aligned
64-byte lines from the CXL transaction layer, holds them in on-chip staging
and commits each group all-or-nothing to one DDR5 channel. Before any line of
a group is written in place, a sealed intent record of the group is written
to a log on media and acknowledged. Reads of a line that a sealed group holds
are answered from staging, reads of a line that a sealing group holds wait,
and every other read goes to media.

The block is implemented flat on ASAP7 as one level named ``wgu``, at
1.0 GHz, with about 50,000 placed cells, eight 256x128 single-port SRAMs for
staging and four 64x64 two-clock register files for the media write queue.
Three clocks (``clk_core``, ``clk_media``, ``pclk``) are asynchronous to each
other.

Ports, registers and the outcomes of requests are given in *Interface of
the write-group unit* and are not repeated here. Figures marked *estimate*
rest on the SRAM and register file views, which exist only for the typical
corner. No figure in this document is measured unless a run is named with it.

Data flow
---------

A write beat enters at the west edge, is decoded against the open-group table
and is written into the staging bank that its line and beat select. When all
the expected beats of a group have arrived and the sealing conditions hold, the
group takes the next sequence number and log index, and the intent builder
forms its record. The commit engine pushes the record into the media write
queue, waits for its acknowledge, then reads the group's lines from staging and
pushes them behind it. The media write port sends each entry on the east edge
in the ``clk_media`` domain. Line acknowledges count down until the group is
released and its completion is queued on ``host_done``.

A read request enters at the west edge and is matched against the groups that
are SEALING or SEALED. A forward reads the two beats of the line from staging
and returns them on ``host_rsp``. A media read is queued to the media read
port. Its data returns on the 288-bit return bus, which crosses the block from
east to west through two registers and does not enter the unit's logic.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - contents
   * - write ingress
     - ``wgu_write_in``
     - core
     - port registers, beat decode and checks, staging write request
   * - open-group table
     - ``wgu_group_table``
     - core
     - ``GROUPS`` slots of state, base, bitmaps, timer, sequence number and
       log index, line overlap and completion order, seal choice, completion
       queue
   * - conflict matcher
     - ``wgu_conflict``
     - core
     - read input register, one-cycle decision, first bank grant
   * - staging
     - ``wgu_staging``, ``wgu_staging_bank``
     - core
     - four banks of two SRAMs, bank arbiter, forward and commit read muxes
   * - read response
     - ``wgu_read_out``
     - core
     - response queue and output registers
   * - intent builder
     - ``wgu_intent``, ``wgu_crc32``
     - core
     - record fields and CRC-32
   * - commit engine
     - ``wgu_commit``
     - core
     - record and line order, acknowledge counts, release, replay
   * - media write port
     - ``wgu_media_write``
     - core to media
     - 64-entry data queue in the register files, header queue in flops,
       sender, credits, count of unacknowledged writes
   * - media read port
     - ``wgu_media_read``
     - core to media
     - 16-entry request queue in flops, credits
   * - media acknowledge
     - ``wgu_media_ack``
     - media to core
     - port registers, 8-entry queue to the core
   * - return path
     - ``wgu_return_path``
     - core
     - two 288-bit register stages
   * - registers
     - ``wgu_apb_regs``
     - pclk and core
     - register map, settings handshake, counters, read handshake
   * - wrappers
     - ``wgu_sram_256x128``, ``wgu_regfile_64x64``, ``wgu_clock_gate``,
       ``wgu_sync``, ``wgu_reset_sync``, ``wgu_async_fifo``
     - any
     - the only modules that name kit cells or macros

``GROUPS`` is set in the package ``wgu_pkg``. It was planned at 32 and may be
set from 24 to 32 to bring the placed cell count nearest 50,000. The first
synthesis gave 80,871 cells at 32 and 70,322 at 24, about 1,320 cells a slot,
so ``GROUPS`` is 24. Staging is 512 lines whatever ``GROUPS`` is, and the tag
ports stay 5 bits wide.

Pipelines
---------

Write intake
~~~~~~~~~~~~

The host write port takes one beat per cycle while nothing waits. The beat is
captured in the port register, checked against its slot (see *Interface of
the write-group unit*, section Host write port) and passed to the staging
write register of its bank. A beat of line ``i`` and beat ``b`` goes to
bank ``{i[0], b}`` at word ``{tag, i[3:1]}``. A burst in line order visits
banks 0, 1, 2, 3 in turn, and no bank sees two writes in a row.

Opening beats are always taken into their slot whatever their base. This
keeps the single in-order write port moving while an older group at the same
base is still being written, which would otherwise block behind the waiting
opening beat and time out.

Conflict decision
~~~~~~~~~~~~~~~~~

The decision takes exactly one cycle, from the read input register to the
decision register, because the bank arbiter needs it before the next beat.
For each slot, the base compare (address bits 45:10 against 36 stored bits)
and the bitmap bit select (``lines[addr[9:6]]``) run in parallel and are
ANDed with the slot's SEALING and SEALED state bits. At most one slot can hit,
since two groups that share a line are never live together, and the reduction
is a plain OR tree that also encodes the tag. The decision register holds the
outcome (stall, forward or media), the encoded tag and the address. The bank
of each beat comes from the address (``{addr[6], beat}``) and the word from
the tag and ``addr[9:7]``, so the bank arbiter starts straight from the
decision register in the next cycle.

At 1.1 GHz the path at SS has 909 ps less 27.3 ps of uncertainty, less about
80 ps of clock-to-output and setup of the two registers and about 15 ps of
derate on the unshared clock branches, which leaves about 787 ps. It holds about
twelve gate levels: about three of buffering to fan the address out to 32
slots, four for the 36-bit compare, three for the 32-way reduction and two for
the outcome. At about 35 ps a level with wire (planning estimate) that is
about 420 ps. Placed at 909 ps the worst path into ``decision_media`` has
+63.7 ps, and with forwarding off the exit to media is a register of its own
(see `Forwarding off`_), so the outcome logic after the cone is release
1.1.1's.

A read that hits a SEALING group stays in the decision register with the
group's tag and turns into a forward in the cycle after the group becomes
SEALED. Requests behind it wait, and
``host_rd_ready`` falls once the registers in front of the decision are full.

Forwarded read
~~~~~~~~~~~~~~

A forwarded read passes five registers, with the cycle numbers counted from
the edge at which the request transfers.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work before the edge
   * - 0
     - read input register
     - request at the port
   * - 1
     - decision register
     - match
   * - 2
     - SRAM address and enable
     - bank grant and the channel address mux, straight from the decision
       register
   * - 3
     - bank mux register
     - SRAM access and the wires to the north band
   * - 4
     - output register
     - response queue, bypassed when empty
   * - 5
     -
     - first beat transfers at the port

The first beat transfers 5 cycles after the request, and the limit is 6, so
one cycle is spare. There is no address register and no read capture register
in the channels, because either would add a cycle. The second beat is read
from bank ``{addr[6], 1}`` one cycle after the first and follows it on the
port. A stream of forwards returns one line every two cycles, which is the
port's full rate.

``host_rsp_ready`` reaches only the output registers and the read side of a
four-beat response queue in front of them. A forward beat is issued only while
every beat already between the SRAM stage and the port would still find a
place if ready stayed low. No stall then has to travel back from the pin
through the pipeline.

Staging banks and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is two 128-bit SRAMs that face each other across a channel and
together hold a 256-bit word. A bank serves one access a cycle. The priority is
fixed: the host write first, then the forward read, then the commit read. A
forward that loses its bank to a write is delayed, and the six-cycle latency is
stated without such contention. Writes take at most one bank in a cycle, and a
forward loses one cycle for each write that falls on its bank. The commit read
takes what is left, which under a full write burst is three cycles in four of
each bank.

The staging read is the path from the SRAM clock to the bank mux register.

.. list-table::
   :header-rows: 1

   * - item
     - ps at SS
   * - period less setup uncertainty
     - 970
   * - SRAM clock to output, 218 ps derated 10% (estimate)
     - -240
   * - bank mux register setup
     - -30
   * - derate on the unshared clock branches
     - -15
   * - left for the wires, the 4:1 bank mux and their 5% derate
     - 685

The longest read wires run from the lower SRAMs' output pins near the south
edge to the north band, about 175 um. On M5 that is about 3.4 kOhm and 30 fF,
about 60 ps unbuffered, and the mux takes about two levels. The path keeps
about 500 ps of margin (estimate). The early SRAM clock of the schedule gives
about 90 ps more, which this derivation does not count on.

Sealing and the intent record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sealing rules are those of *Interface of the write-group unit*, section
Group life cycle. The table holds two relations between slots so that the seal
choice does not compare bases in the same cycle. The overlap relation is set
when a slot opens, from its base and bitmap against the other slots, and
says that two slots share a base and at least one line. The completion order
is recorded when a slot becomes complete, as the set of overlapping slots that
were already complete and OPEN. A complete OPEN slot is eligible when no
overlapping slot is live, no overlapping complete slot completed before it,
and the log index to be taken belongs to no live slot. Among eligible slots
the lowest tag seals, one per cycle.

The record is one beat of base, bitmap, sequence number and tag, with the
CRC-32 of bits 223:0 in bits 255:224. The record queue holds sealed groups in
sequence order, and the record is ready two cycles after its fields are
registered. The CRC is a flat XOR network of up to about 110 inputs on an
output bit, about seven levels of two-input XOR. It must not be built as the
bitwise loop of the CRC's definition, which is about a hundred levels deep. The
log address is an adder of the group's log base and its index. Each takes one
of those cycles.

Commit path
~~~~~~~~~~~

The commit engine feeds one push port of the media write queue. A record is
one push. A line is two pushes, beat 0 then beat 1, and no record is pushed
between them. A pending record goes ahead of pending lines, and records go in
sequence order. A SEALED group's lines go in ascending line order once its own
record is acknowledged, and they wait until every older live group has sent
all its lines. In-place writes therefore leave in sequence order. Line
acknowledges count up per slot, and the slot is released when the count
reaches the number of expected lines.

The media write queue is 64 entries of 256 bits in the four register files
(one 64-bit slice each, write clock ``clk_core``, read clock ``clk_media``),
with a 64-entry header queue (address, log flag, tag) in flops. The sender in
the ``clk_media`` domain fetches a whole write (a record, or both beats of a
line) into its own registers before it sends the first beat, and it starts a
line only while it holds two credits, which lets the two beats leave in
consecutive cycles. It fetches the next write while sending, and back-to-back
writes leave without a gap.

Media port rate
~~~~~~~~~~~~~~~

The media write port sends one beat per ``clk_media`` cycle of 1.25 ns. An
n-line group costs 2n line beats and one record beat there, and brings 2n
host beats. The port therefore limits the sustained host rate to

   1.25 x (2n+1) / 2n core cycles per host beat.

The limit of 1.4 cycles a beat holds when 1.25 x (2n+1) <= 2.8n, that is for
n >= 4.2, or groups of five lines or more.

.. list-table::
   :header-rows: 1

   * - lines per group
     - core cycles per host beat
   * - 1
     - 1.875
   * - 4
     - 1.406
   * - 5
     - 1.375
   * - 16
     - 1.289

The sustained workload uses groups of 5 to 16 lines. With the line count drawn
evenly over that range the bound is 1.25 x 264 / 252 = 1.310 cycles a beat,
1,310 cycles per 1,000 beats against the limit of 1,400. The port may lose
about 6% of its cycles to credit stalls and queue gaps. A run of five-line
groups alone leaves under 2%.

These figures are in ``clk_core`` cycles at 1.0 GHz. The port's rate is set by
``clk_media``, so at 909 ps the same 1.25 ``clk_media`` cycles a beat take
1.1 times as many core cycles (1,441 per 1,000 beats for the workload's mix),
and the bound stays 1.4 ns a beat, 1,540 core cycles per 1,000 beats.

Read response and completion ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port has one register between the pin and any logic, with two
exceptions. ``host_rsp_ready`` and ``host_done_ready`` drive the load enable
of their port's output registers directly in the same cycle. A registered copy
of ready would make the unit act one edge late and take a beat twice or lose
one, and offering each beat for one cycle only would halve the response rate.
The enable fans out to 270 registers on ``host_rsp`` (256 data, 12 id, last and
valid) and to 8 on ``host_done``, within the 570 ps that the 400 ps input
budget leaves (see `Budgets across the boundaries`_).

Completions queue in a FIFO of ``GROUPS`` entries. A slot that leaves SEALED
at its release, or OPEN at its abort, passes an internal drain state until no
forward decided against it is still to read staging and the completion queue
has room. It then becomes FREE and its completion is queued. This is how a
released slot is kept from reopening while a forward decided against it is
still in flight.

Return path
~~~~~~~~~~~

``return_in`` is captured in a 288-bit register next to the east pins and
``return_out`` is driven from a second one next to the west pins. Between them
the bus crosses about 130 um on M6 over the staging SRAMs, in one full cycle.
Both stages are on the unskewed part of the ``clk_core`` tree and are cleared
only by the core reset. The chip can therefore budget the bus as a fixed
two-cycle delay.

Group life cycle
----------------

The states, their entry conditions and the outcome of each beat, read and
acknowledge are given in *Interface of the write-group unit*, sections Host
write port, Host read request port, Media acknowledge and Group life cycle.
This section gives the reasons for the rules.

A complete group waits in OPEN while a live group at its base holds any of its
lines. In-place writes of one line then leave in the order in which their
groups seal, and at most one live group holds a given line, which keeps the
matcher's hit one-hot.

A complete group also waits for every older complete group at its base that
holds any of its lines. Without this rule a group that overlaps two lines can
be overtaken without limit by later groups that each overlap one of them, and
if it seals last it overwrites a line with older data. Its open timer has
stopped by then, and it would neither complete nor abort.

The open timer stops once the group is complete, so that a complete group that
waits to seal is never aborted. A timeout in the same cycle as the completing
beat loses for the same reason.

A group is sealed only while the log index that it would take belongs to no
live group, so that a record is never overwritten while its group can still
be replayed. ``LOG_SLOTS`` is at least 64, twice the largest ``GROUPS``, so
the log always has more slots than the unit has groups and the hold-back only
delays a seal until an older group is released.

Only ``LOAD`` sets the sequence number and the log index. ``presetn`` leaves
them. The core reset clears them, and no group seals until software writes
``LOAD``, so no record restarts at zero. Recovery orders records by sequence
number modulo 2^32, and a record that restarted at zero would be taken as
older than an incomplete record from before the reset at the same base.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - entry
     - setup uncertainty
   * - ``clk_core``
     - 0.909 ns (1.1 GHz grade), 1.0 ns (1.0 GHz grade)
     - chip PLL
     - middle of the west edge
     - 27.3 ps, 30 ps
   * - ``clk_media``
     - 1.25 ns
     - DDR5 controller
     - middle of the east edge
     - 37.5 ps
   * - ``pclk``
     - 10 ns
     - APB
     - north edge
     - 300 ps

Hold uncertainty is 8 ps for each clock. The clocks are asynchronous to each
other and are not timed against each other (see `Crossings`_). Registers
that load on an enable are clocked through gates, as given in
`Clock gating`_.

Clock gating
~~~~~~~~~~~~

A register that loads on an enable is clocked through a clock gate, where
otherwise it would recirculate its output through a multiplexer on its data
input. The gate's enable is exactly the condition under which the register
loaded in release 1.0, so the function is unchanged cycle for cycle and the
multiplexer has only moved into the clock. Where registers with different load
conditions share a gate, its enable is the OR of those conditions and each
register keeps its own hold term on its data input. At the workload a flop
on a free-running ``clk_core`` takes about 1.2 uW and one behind a gate about
0.34 uW (run ``release-1.0``), and a gate costs about the area of one flop.

Every gate is a ``wgu_clock_gate``, which wraps ICGx1_ASAP7_75t_R, and no
other clock gate is instantiated or inferred. The test enable of every gate
is ``scan_en``, so that in ``shift`` mode every gate is open and every flop
shifts. Every reset inside the unit is synchronous (see `Resets`_), so the
reset of a gated register is ORed into its gate's enable, and the register
takes its reset value at the same edge as in release 1.0. Without that term
the register would have to stay ungated. An asynchronous reset would need no
clock, but the unit has none.

.. list-table::
   :header-rows: 1

   * - unit
     - register
     - bits
     - gates
     - enable term
   * - media write port
     - ``headers``, one gate per entry
     - 3,008
     - 64
     - ``stage_valid`` at the entry's ``stage_index``
   * - media write port (``clk_media``)
     - ``buffer_data`` and ``buffer_header``, one gate per entry
     - 1,212
     - 4
     - ``fetch_pending`` at the entry's ``buffer_write_index``
   * - media read port
     - ``entries``, one gate per entry
     - 832
     - 16
     - ``accept`` at the entry's write pointer
   * - media acknowledge (``clk_media``)
     - queue ``entries``, one gate per entry
     - 48
     - 8
     - a push that finds the queue not full, at the entry's write pointer
   * - commit engine
     - ``buffer``, one gate per entry
     - 1,212
     - 4
     - ``read_valid`` at the entry's ``buffer_write``
   * - commit engine
     - ``group_tag``, ``group_base``
     - 41
     - 1
     - ``line_pop``
   * - commit engine
     - ``group_remaining``
     - 16
     - 1
     - ``line_pop`` or ``group_take``
   * - commit engine
     - ``issue_tag``, ``issue_base``, ``issue_line``
     - 45
     - 1
     - ``issue_free`` while no line is half issued
   * - commit engine
     - ``line_head``
     - 5
     - 1
     - ``line_pop``, or ``line_push`` into an empty queue
   * - commit engine
     - ``line_queue``, one gate per entry
     - 120
     - 24
     - ``line_push`` at the entry's ``line_write``
   * - commit engine
     - ``line_write``, ``line_read``, one gate each
     - 10
     - 2
     - reset or ``media_hold``, or ``line_push`` and ``line_pop``
   * - commit engine
     - ``live_tag``, one gate per entry
     - 120
     - 24
     - ``seal_valid`` at the entry's ``live_insert``, or the entry's
       ``live_gone``
   * - commit engine
     - ``lines_sent``, one gate per group
     - 120
     - 24
     - reset or ``media_hold``, the group's seal, or a second beat of the
       group granted
   * - commit engine
     - ``lines_acked``, one gate per group
     - 120
     - 24
     - reset or ``media_hold``, the group's seal, or ``line_ack`` of the group
   * - commit engine
     - ``walk_index``
     - 6
     - 1
     - reset, or ``hold_last`` or ``walk_step`` outside ``media_hold``
   * - conflict matcher
     - decision register (``decision_addr``, ``decision_id``,
       ``decision_tag``, ``decision_hit``, ``decision_hold``)
     - 82
     - 1
     - ``decision_load``
   * - conflict matcher
     - ``skid_first``, ``skid_second``, one gate each
     - 104
     - 2
     - ``skid_pop`` or a push into the empty buffer, and a push into the
       second place
   * - write ingress
     - ``head_beat``
     - 319
     - 1
     - ``head_load``
   * - write ingress
     - ``skid_first``, ``skid_second``, one gate each
     - 638
     - 2
     - as in the conflict matcher
   * - read response
     - ``buffer``, one gate per entry
     - 1,076
     - 4
     - ``buffer_push`` at the entry's ``buffer_write``
   * - staging
     - bank mux register ``forward_data``
     - 256
     - 1
     - ``forward_read``
   * - intent builder
     - ``record_tag`` and the ``build_*`` fields
     - 150
     - 1
     - ``queue_pop``
   * - intent builder
     - ``queue``, one gate per entry
     - 120
     - 24
     - ``queue_push`` at the entry's ``queue_write``
   * - intent builder
     - ``queue_write``, ``queue_read``, one gate each
     - 10
     - 2
     - reset or ``flush``, or ``queue_push`` and ``queue_pop``
   * - open-group table
     - slot fields (``base_q``, ``lines_q``, ``count_q``, ``deadline_q``,
       ``received_q``, ``sequence_q``, ``log_q``, ``log_base_q``), three
       gates per slot
     - 4,752
     - 72
     - ``open_early``, ``beat_early`` and ``seal_early`` of the slot
   * - open-group table
     - ``sequence_current``, ``log_current``
     - 52
     - 1
     - reset, ``load_pulse`` or ``seal_now``
   * - open-group table
     - ``log_base_current``
     - 41
     - 1
     - ``load_pulse``
   * - open-group table
     - ``tick_count``
     - 16
     - 1
     - reset or ``tick``
   * - open-group table
     - ``older``, one gate per row
     - 576
     - 24
     - ``complete_new`` of the row, or any bit of ``opened_hit``
   * - open-group table
     - ``overlap_upper``
     - 276
     - 1
     - any bit of ``opened_hit``
   * - open-group table
     - ``done_entry``, one gate per entry
     - 144
     - 24
     - ``free_now`` at the entry's ``done_write``
   * - open-group table
     - ``done_write``, ``done_read``, one gate each
     - 10
     - 2
     - reset, or ``free_now`` and ``done_pop``
   * - registers (``clk_core``)
     - ``cfg_enable``, ``cfg_forward_disable``, ``cfg_timeout``,
       ``open_limit_shadow``
     - 24
     - 1
     - either reset of the core side, or ``copy_arrived``
   * - registers (``clk_core``)
     - ``log_slots_shadow``
     - 20
     - 1
     - ``rst_core``, or ``copy_arrived`` with ``copy_load``
   * - registers (``clk_core``)
     - ``load_sequence``, ``load_log_index``, ``load_log_base``
     - 93
     - 1
     - ``copy_arrived`` with ``copy_load``
   * - registers (``clk_core``)
     - ``core_read_data``
     - 32
     - 1
     - a read request that is not yet acknowledged
   * - registers (``clk_core``)
     - the ten ``count_*`` counters, one gate each
     - 320
     - 10
     - either reset of the core side, or the counter's event bit
   * - registers (``pclk``)
     - ``seq_start``, ``log_base_low``, ``log_base_high``, ``log_slots``,
       ``log_index``, ``timeout``, ``open_limit``, one gate each
     - 135
     - 7
     - ``rst_apb``, or ``write_now`` at the register's offset
   * - registers (``pclk``)
     - ``read_select``
     - 5
     - 1
     - ``core_read_start``

A counter of events in release 1.0 added its event bit in every cycle. Behind
its gate it adds one when the gate is open, which gives the same value in
every cycle.

These registers stay on their free-running clock.

* Port registers, whose data input or output meets a port with no logic
  between. They are the input registers of every port and the output
  registers ``host_rsp_*``, ``host_done_*``, ``media_wr_*``, ``media_rd_*``,
  ``apb_rdata`` and ``apb_slverr``. They stay on the unskewed, balanced
  branch from which the port budgets are counted (see `Budgets across the
  boundaries`_), and the output registers of ``host_rsp`` and ``host_done``
  keep their load enable straight from the ready pins.
* Both stages of the return path (``u_return_path``), which load in every
  cycle and stay on the unskewed branch (see `Return path`_).
* The stages of every synchronizer and reset synchronizer, which must sample
  at every edge.
* Registers of fewer than four bits behind one enable, such as the slot
  states, ``armed``, ``expired``, ``aborted``, ``record_sent``, the decision
  flags and the valid bits. There a gate would cost about as much as the
  multiplexers that it saves.
* Registers that load in every cycle without a valid term, such as the
  staging write register, the media write stage and its ``stage_index``, the
  CRC stages, the event registers, and the binary and Gray pointers of the
  crossing queues, which add their accept or take bit in every cycle.

The enable is sampled by the gate's latch while the clock is low, and the
gate's clock pin arrives about 30 to 40 ps before the clock of its registers,
so an enable path has that much less time than a data path to the same
registers. Most enables come from registers through one or two gates. The
deepest are ``line_pop`` and ``line_ack`` of the commit engine,
``decision_load`` of the conflict matcher, ``head_load`` of the write
ingress and ``free_now`` and ``seal_now`` of the open-group table. Each of
them fed the data multiplexers of its registers in release 1.0 through fewer
than about twelve levels. The enables of the read response buffer and of
``done_read`` start at the ``host_rsp_ready`` and ``host_done_ready`` pins
and pass about four levels within the 570 ps that the input budget leaves.
The placed timing must show every gate enable path met at SS.

Each gate is placed beside its registers and is a sink of its clock's tree.
The tree stage builds the branch below each gate before it balances the
tree, so that the balanced tree takes the gate's input pin as a sink with the
delay of its branch already known, and the gated registers arrive within the
skew bound of the free-running ones. The port registers and the return
stages are behind no gate and stay on the unskewed branch. The macro clock
pins are scheduled against the mean arrival of all registers of their clock,
gated ones included (see `Clock tree and skew schedule`_).

As planned, the registers behind a gate are these, counted from the
registers of release 1.0.

.. list-table::
   :header-rows: 1

   * - clock
     - gates
     - gated bits
     - register bits
     - share
   * - ``clk_core``
     - 365
     - 14,766
     - 17,453
     - 84.6%
   * - ``clk_media``
     - 12
     - 1,260
     - 1,780
     - 70.8%
   * - ``pclk``
     - 8
     - 140
     - 236
     - 59.3%
   * - all
     - 385
     - 16,166
     - 19,469
     - 83.0%

The synthesized netlist of the release RTL has these 385 gates, and the clock
report of the routed layout finds the same 16,166 registers behind them
(``make clock-report``, which also gives each gate's mean register arrival
against the port registers' mean). The design review of this plan is in
*Design review*, section Review of the clock gating
plan.

Speed grades
------------

One layout is sold at two ``clk_core`` grades. The layout is closed against
the 1.1 GHz grade, and the 1.0 GHz grade reads the same database. ``clk_media``,
``pclk`` and the scan shift clocks are the same in both, and so are the port
and pass-through budgets in picoseconds, because the neighbours' own paths do
not get faster.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core`` period
     - setup uncertainty
     - sign-off configuration
     - bench core period
     - sustained writes
   * - 1.1 GHz
     - 909 ps
     - 27.3 ps
     - ``signoff/wgu_1100.toml`` (``wgu_1100``)
     - 0.909 ns
     - 1,540 cycles per 1,000 beats (1.4 ns a beat)
   * - 1.0 GHz
     - 1,000 ps
     - 30 ps
     - ``signoff/wgu.toml`` (``wgu``)
     - 1.0 ns
     - 1,400 cycles per 1,000 beats (1.4 ns a beat)

Sustained writes are set by the media port, whose clock does not change, so
the bound is 1.4 ns a beat at either grade. No group size reaches 1.4 core
cycles a beat at 909 ps (16-line groups take 1.29 ns a beat at the port), so
the 1.4-cycle figure is a target of the 1.0 GHz grade alone, which the same
layout meets under ``wgu``. Bursts stay at one beat a core cycle and
forwarded reads at one line per two cycles and six cycles from request to
first beat, at both periods.

Constraints
~~~~~~~~~~~

Each mode has one SDC, which takes the ``clk_core`` period in ps from the
variable ``CORE_PERIOD`` (909 or 1000). The flow sets it to 909 and writes it
at the head of its copy of the constraints, and each sign-off configuration
sets it for its modes. Every value that follows the period is derived in the
SDC from it.

.. list-table::
   :header-rows: 1

   * - bound
     - 1.1 GHz
     - 1.0 GHz
     - derivation
   * - ``clk_core`` period (``func``)
     - 909 ps
     - 1,000 ps
     - the grade
   * - ``clk_core`` setup uncertainty (``func``)
     - 27.3 ps
     - 30.0 ps
     - 3% of the period, rounded up to 0.1 ps
   * - ``clk_core`` to ``clk_media`` and back, both modes
     - 909 ps
     - 1,000 ps
     - one core period, below
   * - ``clk_core`` to ``pclk`` and back, both modes
     - 909 ps
     - 1,000 ps
     - one core period, below
   * - reset pins to the first synchronizer stages, ``func``
     - 909 ps
     - 1,000 ps
     - one core period, below
   * - reset pins, ``shift``
     - 5,000 ps
     - 5,000 ps
     - half the 10 ns shift period, since ``test_mode`` takes the pins straight
       to every reset flop

A Gray pointer is sampled correctly only while no more than one of its bits is
in flight, so the spread of its bits' paths must stay under the shortest time
between two of its changes. The core's write pointer changes on consecutive
``clk_core`` edges, so the bound is one core period. Under a 1,000 ps bound at
909 ps, a change from 2 to 3 that flips bit 0 on a 990 ps path and a change
from 3 to 4 that flips bit 2 on a 30 ps path 909 ps later can both be seen at
one ``clk_media`` edge at 960 ps, which reads 5 for 4. The media pointers
change at most every 1,250 ps, and the same bound holds them with room. The
handshake toggles follow the same rule, and the data that they qualify is
held still for at least two receiving cycles, which the bound covers. Each
reset pin is sampled like data by the first stage of a synchronizer in every
domain, and the bound keeps its edge within one core cycle of each of them.
The sign-off's ``max_delay_ns`` limit is not used for these bounds, because it
binds the longest bound of every mode, and the shift mode bounds its resets at
5 ns.

At 909 ps a ``clk_core`` path whose delay does not change loses 88.3 ps
against 1.0 GHz (90.9 ps of period less 2.7 ps of uncertainty). The port
windows inside the block are 909 - 27.3 - 400 = 481.7 ps from a host input pin
to its register and 431.7 ps from a register to a host output pin. A return
input has about 310 ps from pin to register once its setup (23 ps), the late
reference and early capture (37 ps, run ``setup-margin-1.1.1``) and the port
register spread (12 ps) are taken off the 381.7 ps that the 500 ps budget
leaves.

Long paths at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~

The table holds every ``clk_core`` endpoint under +88.3 ps at SS in release
1.2's sign-off (run ``release-1.2``), which would fail at 909 ps on the same
layout, and the rows that trials and the plan named besides. Placed slacks are
at SS with 909 ps, scan flops, clock gates, OCV, uncertainty and the planned
macro clock latencies set on the macro clock pins while clocks are ideal
(``make path-table``). The first placed column is the placement of 7a56ade,
before the RTL changes, timed with the gated registers at zero latency (the
placement itself was made before that correction). The second is the build of
857ad15. Both are in run ``grade-1100-place``.

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.2, 1.0 GHz
     - placed, 909 ps, before
     - placed, 909 ps, after
     - fix
   * - ``decision_media``
     - +63.9
     - +63.7
     - +58.7
     - The wait's exit to media is the register ``decision_released``, read by
       the media request, so the match cone ends at release 1.1.1's load
       multiplexer and no longer at release 1.2's AO32x1. The remaining path
       is the cone itself.
   * - ``done_count`` from ``host_done_ready``
     - +65.0
     - +71.5
     - over +106.4 (the counter's worst path now starts at the table state)
     - The count with a pop and the count without are formed ahead of the
       pop, which starts at the ready pin and now selects last, in place of
       five full adders after the pin.
   * - ``decision_forward``
     - +79.5
     - +56.6
     - +79.6
     - Its next state is release 1.1.1's again, since the exit no longer
       clears it.
   * - ``event_forwarded``
     - +84.8
     - +66.3
     - +81.5
     - Gated by the core's copy for a read taken and by ``decision_hold`` for
       a released stall, the same function without the decision-load select.
   * - response gate enables from ``host_rsp_ready``
     - +93.6
     - +179.8
     - +115.4
     - None in the RTL (design review S3: the ready cannot be registered).
   * - any register from ``host_rsp_ready``
     - +102.3
     - +48.4
     - +78.2
     - None.
   * - ``sequence_current`` increment
     - +161.4
     - +175.1
     - +186.9
     - None.
   * - ``return_in`` to ``east_stage``
     - +191.4 (setup), +12.3 hold at FF on the scan input
     - +226.6
     - +227.9
     - None in setup. The hold padding at FF does not shrink with the
       period and is budgeted in the hold account.
   * - decision register to an SRAM address, SRAM clock planned 75 ps early
       at SS
     - +179.6
     - +202.5
     - +136.9
     - None. The planned latency is now in the placed figure.
   * - any register to an SRAM address
     - +177.8
     - +125.0
     - +119.6
     - None.
   * - scan outputs (``func``, 400 ps outside)
     - +204.2
     - -51.3
     - +10.9
     - None. The chains are stitched again in tree order after the tree.
   * - worst ``clk_core``, ``func``
     - +63.9
     - -51.3 (7 endpoints under zero)
     - +7.1 (none under zero)
     -
   * - worst ``clk_core``, ``shift``
     - +378.6
     - \-
     - +4,535.7
     -

The placed path into ``decision_media`` does not show release 1.2's 65 to 70
ps loss, which was measured on the routed layout with propagated clocks; at
placement the cone itself limits the path before and after the change.
Placed timing at SS is +7.1 ps in ``func`` and +4,535.7 ps in ``shift`` on the
build of 857ad15, within the 45 ps (5% of the period) that the plan allows
before routing is judged, and the route stage's first global route of that
build has no gcell edge over its capacity (run ``route-mouth-1100``).

Resets
------

Each reset pin is active low and asynchronous at the pin. Inside, every flop
has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each pin has its own ``wgu_reset_sync`` in each domain that
needs it, which gives seven synchronized resets.

.. list-table::
   :header-rows: 1

   * - pin
     - in clk_core
     - in clk_media
     - in pclk
   * - ``rst_core_n``
     - ``rst_core``
     - ``core_reset_in_media``
     - ``core_reset_in_apb``
   * - ``rst_media_n``
     - ``media_reset_in_core``
     - ``rst_media``
     -
   * - ``presetn``
     - ``apb_reset_in_core``
     -
     - ``rst_apb``

All three clocks must run while a reset is asserted. The slowest synchronizer
(``pclk``) asserts within three cycles, 30 ns, and the 100 ns minimum
assertion of the interface gives each domain at least 70 ns of reset.

Each side of a crossing queue is held while either domain is in reset.

* core side: ``core_clear = rst_core | media_reset_in_core``
* media side: ``media_clear = rst_media | core_reset_in_media``

Both sides are therefore cleared together for most of the pulse, and neither
leaves clear while the other still holds an old pointer. Each pin is
synchronized into the far domain directly, not by passing on the near
domain's synchronized reset. The far side's clear then takes two far-domain
cycles from the pin, while the first pointer change caused by the near side's
clear takes two near-domain cycles, a pointer register and two far-domain
cycles. The far side is cleared before any such change reaches it and does
not read a pointer that jumped.

The outcome of each reset alone is given in *Interface of the write-group
unit*, section Resets of one domain. The mechanisms behind it are these.

* Core reset. The sender registers in ``clk_media``, the credits and the count
  of unacknowledged writes are cleared by ``rst_media`` only. A line whose
  first beat has left is therefore always finished, and a write that was only
  partly fetched is discarded by ``media_clear``, which also stops the media
  read queue from sending a request at the first edge held in reset, before
  its empty flag rises. The count is raised when a
  record beat or a line's second beat leaves and lowered by each acknowledge,
  which still arrive during a core reset. The host ports open only when the
  core has seen the settings copied again (``settings_valid``) and the count at
  zero (``core_unacked_zero``), and they then stay open until the next core
  reset. No late acknowledge can then meet a new group with the same tag. The
  synchronizer of ``core_unacked_zero`` is cleared by the core reset alone, so
  it follows the count through a media reset. ``STATUS.LOADED`` is cleared,
  and opening beats wait for ``LOAD``. During the reset a register write ends
  without waiting for a copy, since none is open, and ``copy_load`` keeps a
  ``LOAD`` written then for the reload; one written before the reset is
  dropped with it.
* Media reset. Both sides of each crossing queue are cleared, with the
  credits, the count and the sender. The read request queue reports the
  entries that its core side held when the clear began, and they are counted
  in ``CNT_READS_DROPPED``, since the controller loses its queue in the
  same reset. The commit engine clears each group's sent and acknowledged
  progress and replays, in sequence order, the records of SEALING groups and
  the lines of SEALED groups, which staging still holds. Acknowledges of writes
  sent before the reset then find no matching progress and are dropped.
* APB reset. The registers and counters take their reset values and the core
  receives the reset settings by the handshake. ``ENABLE`` is then 0 and
  opening beats wait, while groups already open run to their end. The core's
  sequence number and log index are left as they are.

In ``shift`` mode ``test_mode`` is 1 and each ``wgu_reset_sync`` passes its
pin straight through, so that the tester controls the resets directly.

Crossings
---------

Every control signal that crosses between clocks goes through ``wgu_sync``
(two flops, nothing between them) as a Gray pointer, a handshake toggle or a
slow level. Data that crosses is held stable until the pointer
or toggle that announces it has been synchronized.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - structure
     - depth
   * - media write data
     - core to media
     - four register files, Gray pointers
     - 64
   * - media write header
     - core to media
     - flops, same pointers as the data
     - 64
   * - media read requests
     - core to media
     - flops, Gray pointers
     - 16
   * - media acknowledges
     - media to core
     - flops, Gray pointers, no flow control (the core drains faster than the
       port can fill)
     - 8
   * - unacknowledged count is zero
     - media to core
     - level through ``wgu_sync``
     -
   * - settings and ``LOAD``
     - pclk to core
     - request and acknowledge toggles, data held while a request is open
     -
   * - core register reads
     - core to pclk
     - request and acknowledge toggles
     -
   * - resets
     - pin to each domain
     - ``wgu_reset_sync``
     -

Every crossing path keeps a bound in the constraints, a maximum delay of one
core period (909 ps in the 1.1 GHz grade, 1,000 ps in the 1.0 GHz grade) that
ignores clock latency, with its hold check removed. For Gray
pointer bits and handshake toggles the bound is one period of the faster clock,
so that at most one bit of a pointer is in flight at a sample. Queue data and
handshake data must settle before the signal that announces them, which takes
at least two receiving cycles, and the same bound is ample for them. The reset
pins are bounded at one core period to the first stage of each synchronizer
in the ``func`` mode (see `Speed grades`_). Each
bound carries its reason as a comment in the constraints.

Modes and scan
--------------

Two modes are constrained and signed off.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk_core`` 0.909 or 1.0 ns by grade, ``clk_media`` 1.25 ns, ``pclk`` 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - every clock at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Scan flops replace the flops after the floorplan and are stitched into 20
chains by location after the first global placement: 16 on ``clk_core``, 2 on
``clk_media`` and 2 on ``pclk``. The chain count per clock follows its flop
count so that chains are of similar length. Chains never mix clocks, and no
lockup latch is needed. No chain ends on the first stage of a synchronizer,
and no chain joins a flop with a scheduled clock directly to a return-path
flop, to avoid a hold path across a planned skew next to the fixed return
stages. The ASAP7 scan flop has an inverted output only.
The data therefore inverts at each flop along a chain, as the scan shift
simulation expects. SRAMs and register files are not in the chains.

The tree stage stitches the chains again once the clock trees are built and
the macro clock pins are hung, before any repair. Each chain keeps its ports,
its clock, its length and the rules above. The flops of each clock are taken
in the order of a walk through its tree, which passes through buffers,
inverters and clock gates. At every tree net the branches follow each other
latest first by their mean arrival at FF, and the flops of one leaf net
follow each other nearest first. The walk is then cut into that clock's
chains. The restitch joins each chain's new first flop to the output of its
``scan_in`` port buffer and its new last flop to the input of its ``scan_out``
port buffer. Repair buffers that fed only the old chain ends then drive
nothing and are removed, and the restitch checks that every input pin other
than a scan input keeps its driver (run ``gate-trial-3`` records the fault
that this stops).

Each scan port buffer is placed beside its pin at placement and fixed there,
as the functional port buffers are held in their strips. Once the restitch
has joined the chains to them, the buffers are also kept from repair, so that
no later stage moves, resizes or removes them. The wire between a port buffer
and its chain's end can then be long, because the chain ends follow the tree
and not the pins, so it gets a buffer every 30 um. The chip sees one buffer pin
at each scan port wherever the chain begins or ends. The final database is
held to every scan port buffer within 10 um of its pin, with the port's net
reaching that buffer alone (``make scan-ports``). In release 1.1 setup repair
moved the ``scan_in[13]`` buffer 99 um from its pin to the chain's new first
flop, and the chip's model then gave the port's driver that whole wire.

The order comes from the hold slack of a shift path at FF before any repair.
On the placement and tree of run ``release-1.0`` it was about

.. code-block:: text

   17.7 ps + (launch arrival - capture arrival) - 0.05 x (unshared clock path)

where the unshared clock path is the sum of the two flops' clock delays below
the last tree net that they share, on which the 5% derates count early for one
flop and late for the other. Two flops on one leaf net lose almost nothing and
kept at least 15.2 ps (99% of 9,968 paths). Flops on branches that part four
or five nets above the leaves lose about 8 ps, and more than half of those
paths had less than 10 ps. The length of a path changes its slack by about
1 ps below 5 um, where nearly all paths are. The walk therefore keeps each shift
path inside one leaf net wherever it can, and between leaf nets keeps it under
the nearest common branch and running toward the earlier clock (run
``scan-order-hold``).

The scan ports are on the south edge, east of the staging block. Chains 0 to 15 shift on ``clk_core``,
16 and 17 on ``clk_media`` and 18 and 19 on ``pclk``. Each ``scan_in`` and
``scan_out`` has an input or output budget of 400 ps, 500 ps and 4.0 ns on
the ``clk_core``, ``clk_media`` and ``pclk`` chains in ``func`` mode, and
4.0 ns on every chain in ``shift`` mode, in both grades. In the 1.0 GHz grade
this is 40% of the chain clock's period. The 1.1 GHz grade keeps 400 ps on
the ``clk_core`` chains, which is 44% of 909 ps.

In ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1 by case
analysis. The reset pins, which then reach the flops directly, are bounded at
5.0 ns, half the shift period, with no hold check. The functional ports keep
a budget in ``shift`` mode, so that their paths stay timed while the chains
shift. It is 4.0 ns in and 4.5 ns out on the host ports, 5.0 ns each way on
the return bus, 4.4 ns on the media ports and 4.0 ns on APB, in both grades.
In the 1.0 GHz grade this is the same fraction of the 10 ns period as the
functional budget is of the functional period. The crossings keep their bound of one core period of the grade,
because the tester runs the clocks from separate pins.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.5 tall to 1 wide, sized from 52% utilization of
cells and macros, and no narrower than the regions need across x. The die
adds a margin of 2.16 um on each side. The floorplan script derives the
outline from the cell area of the synthesized netlist. With ``GROUPS`` at 24
that is 10,115 um2 of cells and 12,172 um2 of macros (8 x 16.72 x 84.0 plus
4 x 8.36 x 28.0):

   (10,115 + 12,172) / 0.52 = 42,860 um2, so width = sqrt(42,860 / 1.5) =
   169.0 um

The core is 169.020 x 253.530 um (on the 0.054 um site grid and the 0.27 um
row grid) for the 10,110 um2 of cells of the RTL of d244f5e, 52.0% at the
start and 58.3% in the final layout (run ``signoff-clean-checkout``). The RTL
of 124f838 gave 169.074 x 253.800 um. The plan's figures
(6,500 um2 of cells) gave 154.7 um, below the width that the regions need
across x.

That outline is kept from then on (``core_size`` in the flow settings), so a
later netlist does not move the die: the RTL of bc48470 is 54 um2 larger and
starts at 52.1%, and the rule above would have grown the die to 44,845 um2,
over the 44,700 um2 that the outline goal allows.

.. list-table::
   :header-rows: 1

   * - region across x
     - um
   * - west band, at least
     - 20.00
   * - staging block, 4 x 16.72 + 2 x 20 + 2
     - 108.88
   * - halo, rows, halo
     - 2 + 17 + 2
   * - register file column
     - 8.36
   * - total
     - 158.24

The x budget binds only below about 7,400 um2 of cells, since its width holds
0.52 x 1.5 x 158.24^2 = 19,530 um2 of cells and macros. At the measured area
utilization binds, and the width beyond the x budget goes to the west band
(30.834 um), the height beyond the staging block to the north band
(83.80 um).

Rows outside the macros and halos come to about 23,000 um2 at the planning
outline, and 6,500 um2 of cells fill under 30% of them, which leaves room for
scan flops, the clock tree, hold buffers and repair.

Regions
~~~~~~~

Coordinates are in um from the core's south-west corner, at the planning
outline.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - west band
     - x 0 to 20, full height
     - host port registers, write ingress, read response, completion,
       ``return_out`` stage
   * - staging block
     - x 20 to 128.88, y 0 to 168
     - eight SRAMs in four columns, two channels
   * - north band
     - y 170 to 237.6, full width
     - group table, conflict matcher, forward and commit read muxes, intent
       builder, commit engine, registers, core side of the media queues
   * - east band
     - x 128.88 to 158.27, y 0 to 170
     - register file column, media sender, credits and port registers

The host read request pins sit within 40 um of the north end of the west edge,
next to the conflict matcher, so that the decision path starts close to its
input register.

Staging block
~~~~~~~~~~~~~

The eight SRAMs stand in four columns of two, the lower SRAM flush with the
south core edge and the upper one 2.16 um (45 M4 pitches, 8 rows) above it.
With abutting macros detailed routing left spacing markers between them (run
``route-macro-pitch``), and with a gap of three M4 pitches global routing
still overflowed at the SRAM pin edges, because M6 was the only horizontal
layer that crossed the staging block. The 2.16 um gap lets M2 and M4 cross it
between the rows (run ``route-congestion``). The register files stand 28.080 um apart on the M4
grid, for the same reason. The columns form two facing
pairs, each around a 20 um channel. The left column of a pair is mirrored (MY)
and the right one is R0, so that the pins, which are all on one long edge on
M4, face the channel. The two SRAMs of a bank face each other across the
channel at the same height.

.. list-table::
   :header-rows: 1

   * - column
     - x
     - orientation
     - banks (lower, upper)
   * - 1
     - 20.00 to 36.72
     - MY
     - 0, 1
   * - channel west
     - 36.72 to 56.72
     -
     -
   * - 2
     - 56.72 to 73.44
     - R0
     - 0, 1
   * - blocked gap
     - 73.44 to 75.44
     -
     -
   * - 3
     - 75.44 to 92.16
     - MY
     - 2, 3
   * - channel east
     - 92.16 to 112.16
     -
     -
   * - 4
     - 112.16 to 128.88
     - R0
     - 2, 3

Each channel keeps a 2 um halo on each side, which leaves rows of 16 um, 296
sites of 0.054 um. Rows shorter than 14 um (260 sites) get no tap cells, so
every row is at least that long or lies under a placement blockage, and the
2 um gap between the pairs is blocked. Tap cells stand every 25 um along the
rows. A channel holds its two banks' write data registers, the bank arbiter's
address mux and the hold buffers of the SRAM inputs, and no read capture
register.

Each write data bit drives the same ``wd_in`` pin of the four SRAMs that hold
its half of the line, two in each row. After global placement the place stage
finds by query every net that drives ``wd_in`` pins in both rows and gives
each row a buffer of its own (BUFx4), put down beside the pin edge of that
row's SRAM nearest the driver and driving only that row's pins. No write data
net then runs along the pin edge from one bank to the next or through the gap
between the rows, where global routing ran over (run
``route-first-overflow``). The buffers are kept from repair, because setup
repair takes buffers out of failing paths and would join the rows again. Hold
repair can still add buffers behind them.

The read data leave each channel northward on M5 and M7, which the SRAMs leave
free, and cross under the return bus, which runs east to west on M6 over the
SRAMs. Each channel carries 512 read wires (two banks of 256) and the write
data bus. M5 alone gives about 400 tracks in the channel and about 700 more
over the two SRAM columns of the pair, less the power straps.

East band
~~~~~~~~~

The four register files stand in one column flush with the east core edge,
R0 so that their pins face west, and centred on the staging height from y 28
to 140. Between the staging block and the column lie 17 um of rows, with a
2 um halo on each side. The media sender, credits and port
registers sit in those rows and above and below the column. The ``return_in``
stage sits in its own box of the east port region at the core edge, beside
its pins above the staging block (y 209.8 to 250.3 in run
``closure-eco-retune``). Held in the east strip below, its port buffers sent
the whole bus north through one corner of the east rows, where global routing
ran over. The core side of the header queue (about 3,000 flops, about
1,100 um2 as scan flops, planning estimate) is placed at the east end of the
north band.

Macro rules
~~~~~~~~~~~

Macros are R0 or MY only, on the manufacturing grid and flush with a core
edge. The floorplan script finds them by query and places them as above. The
floorplan check in CI holds the placed design to these rules, to the channel
row lengths and to the pin sides. It fails on a bad input: on the placed DEF
with one more row 400 um above the core, it gave a core aspect of 2.355 and
a placed utilization of 36.2%, both FAIL, and exit 1.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - layers
   * - west
     - host write, read request, response, completion, ``return_out``,
       ``clk_core``, ``rst_core_n``
     - 945
     - M4, M6
   * - east
     - media write, read request, acknowledge, ``return_in``, ``clk_media``,
       ``rst_media_n``
     - 656
     - M4, M6
   * - north
     - APB, ``pclk``, ``presetn``
     - 83
     - M5
   * - south
     - scan
     - 42
     - M5

The west edge offers about 4,900 M4 tracks and the pins need one in five.
Each clock pin and its reset stand within 2 um of the middle of their edge.
The scan pins stand east of the staging block. Each ``scan_in`` and
``scan_out`` has a buffer beside its pin, and under the SRAMs those buffers
were pushed into the mouth of the west channel, where global routing
overflowed on M6.

Routing
~~~~~~~

Signals and clocks are routed on M2 to M7. M1 carries only the cell pins
and the rails, and nothing is routed above M7.

The route stage routes globally, repairs timing on the global routes, and
routes globally again in full before detailed routing. Neither route may
leave a gcell edge over its adjusted capacity, and the stage stops at the
first that does, as it does on a congestion report that it cannot read. The
router's congestion markers are cleared before each route, because it wrote
the markers of an earlier route into the report of a later one. Detailed
routing must end with no marker.

The channels between the SRAM columns are the tightest part of the routing.
Each SRAM pin edge carries the macro's own pins, and the read data of every
bank runs along the channel to the bank mux, whose gates the placer puts in
the west channel. During global placement only, the channel cells within
6 um of a gap mouth and those in a 5 um strip along every SRAM pin edge (past
the 2 um halo) are held to 40% density, which moves the mux gates off the
pin-edge columns. Without the strips the first global route at 909 ps left
one to three gcell edges one track over at the pin edge of bank 0's lower
SRAM and at the mouth of the gap above it (run ``route-mouth-1100``).

Spare cells
-----------

The layout carries spare cells so that a late change of function can be made
in the metal layers alone. They are placed in clusters after global
placement (``flow/spares.tcl``) and are named ``spare_<cluster>_<kind>_<n>``.

Each cluster holds the kinds that a small change needs most: the inverters,
buffers and complex gates that the netlist uses most, a multiplexer, and the
flops that its registers use.

.. list-table::
   :header-rows: 1

   * - kind
     - per cluster
     - use
   * - INVx1
     - 2
     - inversion, polarity of an enable
   * - BUFx2
     - 1
     - a longer new wire
   * - AND2x2, NOR2x1, NAND2x1
     - 1 each
     - gating, and the synchronous reset of a spare flop
   * - AO22x2
     - 2
     - two-input multiplexer (the kit has no multiplexer cell)
   * - AO32x1, OA332x1
     - 1 each
     - the complex gates that the netlist uses most after the inverters
   * - SDFHx1
     - 2
     - register, the kind that holds nearly every register
   * - SDFHx2
     - 1
     - register with a larger load
   * - TIELOx1
     - 4
     - ties, each driving at most 12 spare inputs

Every register resets synchronously through logic and no flop has an
asynchronous reset, so a spare register with reset is a spare flop and one
spare AND2 or NOR2. Clock gates are not among the spares: a new enable is
made with an AO22 in front of a spare flop.

Clusters go where the control logic lies. The conflict decision
(``u_conflict``), the group table (``u_group_table``), the commit engine
(``u_commit``), the intent builder (``u_intent``) and the APB registers
(``u_apb_regs``) get one cluster for about 800 of their registers, placed at
the centre of each group of registers along the unit's longer side, which
gives 1, 6, 3, 1 and 1 clusters. The rest of the rows are cut into 30 um tiles,
and a tile gets a cluster where one of its registers lies further than 30 um
from every cluster so far. On the netlist of release 1.1 this gave 52
clusters and 884 cells, 676 spares and 208 ties. The rule that binds is that
every register lies within 40 um (Manhattan) of a spare of each kind, which
``make spare-check`` holds on the final database. Run ``spare-cells``
(commit 3099412) measured the worst register 34.2 um from its nearest NOR2x1,
and 95% of registers within 21.2 um.

Every spare input is tied low and every output is left open. The cells are
fixed after detailed placement and kept from repair, so that no stage
moves, resizes or removes them, and the scan stitcher leaves the spare flops
off the chains. A change that uses a spare flop joins it to a chain by
rewiring, as release 1.2 does. A spare flop's clock pin is connected to the port net of the
clock that most registers of its cluster use, so the tree builder takes it as
a sink of that clock and balances it with the registers around it. The flops
are free while the tree is built, since the builder stops on a sink that is
kept from change, and kept from repair again after it. The timer sees the
spare flops as clock sinks with no data path, and the combinational spares as
cells without a timing path.

The spares take 118.27 um2, about 1.1% of the 11,082.5 um2 of cells, and
raise the utilization by the same share, 0.28 points of the core (run
``release-1.1.1``, commit 0dc1ab6). ``make spare-power`` sums the sign-off
power check's per-instance table over the spares. In that run, at the
workload, the 156 spare flops took 190.5 uW, almost all of it the internal
power of their clock pins (1.22 uW a flop), the 520 combinational spares
0.48 uW of leakage and the 208 ties none: 191.0 uW in all, 1.04% of the
logic power of 18.35 mW. The clock power of the spare flops is their main
cost; leaving them unclocked would save it, but a change would then also
need a clock wire from the nearest tree leaf. The hold account and the cell
counts give the spares apart from the logic.

A late change in the conflict decision, for example a new register that
holds a forward's outcome for one more cycle and a few gates in the cone in
front of the decision register, takes one SDFHx1 for the register, one AO22x2
for its load enable, one NOR2x1 for its reset, two INVx1 and one AND2x2 for
the new terms. ``make spare-example`` takes the decision register
``u_conflict.decision_forward`` as the change's anchor, picks the nearest
free spare of each kind and measures each new wire between cell centres
(Manhattan). In run ``release-1.1.1`` (commit 0dc1ab6) the register stood at
(41.1, 189.7) um and every spare came from ``spare_conflict_0``, 9.2 to
10.9 um away.

.. list-table::
   :header-rows: 1

   * - new wire
     - from
     - to
     - um
   * - outcome into the load enable
     - ``decision_forward``
     - ``spare_conflict_0_AO22x2_0``
     - 9.5
   * - load enable into the register's D
     - ``spare_conflict_0_AO22x2_0``
     - ``spare_conflict_0_SDFHx1_1``
     - 0.8
   * - reset term into the load enable
     - ``spare_conflict_0_NOR2x1_0``
     - ``spare_conflict_0_AO22x2_0``
     - 0.5
   * - register's QN into an inverter
     - ``spare_conflict_0_SDFHx1_1``
     - ``spare_conflict_0_INVx1_1``
     - 1.6
   * - held outcome into the new term
     - ``spare_conflict_0_INVx1_1``
     - ``spare_conflict_0_AND2x2_0``
     - 0.8
   * - inverted grant into the new term
     - ``spare_conflict_0_INVx1_0``
     - ``spare_conflict_0_AND2x2_0``
     - 1.0
   * - new term into the decision cone
     - ``spare_conflict_0_AND2x2_0``
     - ``decision_forward``
     - 9.9

The change takes six spares and seven new wires of 24.2 um in all, the
longest 9.9 um, well within the reach of 40 um. The two wires to and from
the decision register's cone are the longest; the change's timing was not
measured, since it needs the change's own route. The spare flop
is already on the clock net of its cluster, and the change leaves it off the
scan chains, as every spare flop is. The figures are distances between cell
centres, not routed lengths, which the change's own route would give.

Release 1.2 used 27 of the spares of release 1.1.1 for a change in metal, and
its own checks read the list of used spares that its change script wrote,
counting a used spare as logic. Release 2.0 places a fresh set of spares as
above. A later metal change that uses spares must write such a list again,
and the scan flush, the hold account, the clock report, the floorplan and
chain check and the spare check read it from ``SPARES_USED``.

Forwarding off
--------------

``CTRL.FORWARD_DISABLE`` (see *Interface of the write-group unit*, section
Forwarding off) came in release 1.2 as a change in the metal layers alone on
release 1.1.1's layout, with its RTL, tests and protocol model as a patch.
Release 2.0 holds it in the RTL, the testbench and the protocol model, with
the patch's function and tests unchanged except for the exit register below.
Release 1.2's spare cells, nets and masks are given in the specification of
its own commit (faf609b, tag ``v1.2``).

Five registers and a few gates carry the setting.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - function
   * - ``u_apb_regs.ctrl_forward_disable``
     - ``pclk``
     - ``CTRL`` bit 1, written and reset with ``CTRL.ENABLE``, read back at
       ``CTRL``
   * - ``u_apb_regs.cfg_forward_disable``
     - ``clk_core``
     - the core's copy, loaded by the settings handshake with ``cfg_enable``
       and cleared by either reset
   * - ``u_conflict.decision_hold``
     - ``clk_core``
     - the copy's value at each decision, loaded with the decision register
   * - ``u_conflict.decision_released``
     - ``clk_core``
     - set when a waiting read's group leaves SEALED, cleared when the
       decision register loads; the media request reads it
   * - ``u_conflict.event_wait``
     - ``clk_core``
     - one for each cycle in which a read decided as a forward waits under
       ``decision_hold``

A read that matches a SEALED group is decided as a forward, and a read that
matches a SEALING group stalls and becomes a forward when the group is
SEALED. With ``decision_hold`` at 1 the forward makes no
staging request and does not keep its slot from freeing. It waits until the
group that it matched leaves SEALED, which the decision register sees as the
same ``sealed & decision_hit`` term that ends a stall. Then
``decision_released`` is set and the media request goes out from the next
cycle, as for a read decided to media. The exit is a register of its own, so
the next state of ``decision_media`` and ``decision_forward`` is the match
alone and the cone ends at the load multiplexer of the decision register.

``CNT_FORWARDED`` counts a forward under the setting of its own decision,
the new decision's when one is taken and the waiting read's otherwise, so a
read that waited and went to media is counted once, in ``CNT_MEDIA_READS``.
Each waiting cycle is an ``event_wait``, which the APB side adds to the stall
event of ``CNT_STALL_CYCLES``.

Tests
~~~~~

``tb/wgu_forward_off_tb.sv`` is a bench of the same top written from the
interface, with a reference model of its own (``tb/wgu_forward_off_ref.sv``)
that gives each read's outcome and keeps the controller's memory, in which a
line write becomes visible when it is acknowledged. The reference model of
the main bench reads back ``CTRL`` bit 1, which its ``test=apb`` writes. Both
sign-off configurations run it as an extra bench.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``test=flip_write``
     - the bit changed by an APB write between the two beats of a forward
       with ``host_rsp_ready`` low, during a stall on a SEALING group with a
       slow record acknowledge, and during a wait on a SEALED group (E1)
   * - ``test=flip_apb_reset``
     - the same cases with ``presetn`` clearing the bit (E1)
   * - ``test=counters``
     - ``CNT_FORWARDED``, ``CNT_MEDIA_READS`` and ``CNT_STALL_CYCLES`` against
       the model, the bit at 1 and at 0 (E2)
   * - ``test=overtake``
     - overlapping groups at one line with read credits withheld and the
       later group acknowledged; the read's data must be that of its group or
       of the later one (E3)
   * - ``test=core_reset``, ``test=media_reset``, ``test=apb_reset``
     - each reset alone in the middle of a wait, and an access in the first
       cycle after it
   * - ``test=ctrl``
     - read-back of ``CTRL``, and the first read decided under a new value
       within 20 ``pclk`` cycles of the write
   * - ``test=wait_workload``
     - reads to SEALED groups with the bit at 1 among streaming groups;
       prints ``FIGURE forward_off_wait_cycles`` (mean) and
       ``forward_off_wait_max_cycles``
   * - ``test=release_queue_full``
     - with the bit at 1 and every read credit withheld, the 16-entry media
       read queue full when a waiting read's group is released: the read must
       leave on ``media_rd`` once, with its id, after the queued reads and
       before the read decided behind it, and the counters must match; a
       sweep of reads 4 to 9 edges after a group's line acknowledge must land
       exactly one read in the cycle of the release (offset 7 at 1.0 ns, 6 at
       0.909 ns). ``+inject=released`` and ``+inject=media_order`` invert two
       of its expected values (design review H1)
   * - ``test=release_media_reset``
     - with the bit at 1, a media reset whose hold reaches the core in the
       cycle of a waiting read's release, in the next cycle, or in the first
       cycle of the exit to media, where the push is refused (one attempt
       each): the read must stay released, reach ``media_rd`` once after the
       reset and ahead of the read decided behind it, with no read dropped
       and the counters matching the model

Each checker was seen to fail once on a wrong expected value given by a
plusarg of the bench (``+inject=``), and four broken versions of the
decision logic (the live bit in place of ``decision_hold``, forwards counted
at the match, a read released before its group, no stall count while
waiting) each failed several of the runs.

Clock tree and skew schedule
----------------------------

The ``clk_core`` tree is built with its wires on M5 and above and a bound on
skew. The targets are these.

* Insertion delay at most 350 ps at every ``clk_core`` sink at SS.
* Skew at most 80 ps among the unscheduled sinks of each clock.
* The port and return registers of each clock on balanced branches within
  30 ps of their own mean at every corner, which sign-off's port register
  check needs on this kit.
* Each scheduled group within 15 ps of its planned latency at SS and at FF.

All sixteen macro clock pins (eight SRAM ``clk``, four ``wclk``, four
``rclk``) are taken off their nets before the tree is built, so that no
separate macro tree is formed, and are hung on the register tree afterwards at
their planned latency.

.. list-table::
   :header-rows: 1

   * - group
     - planned latency
     - path that needs it
   * - SRAM ``clk`` (8)
     - 50 ps before the mean flop arrival at FF, and what the same tap gives
       at SS, about 90 ps before
     - hold at the 1,104 SRAM inputs at FF
   * - register file ``wclk`` (4)
     - as for the SRAMs
     - hold at the 284 timed register file write inputs at FF
   * - register file ``rclk`` (4)
     - the mean ``clk_media`` flop arrival
     - none, an unscheduled sink

The offset comes from tapping the macro pins higher in the tree, and it scales
with buffer delay across corners. An 82 ps buffer stage at SS is about 43 ps at
FF, a ratio of about 1.9, which turns 50 ps at FF into about 90 ps at SS.

The hold need at an SRAM input at FF is the macro hold of 50 ps derated by 10%,
55 ps, plus 8 ps of uncertainty, 63 ps (estimate). Without the offset, the 20
to 30 ps of a channel flop's clock-to-output (estimate) leaves about 40 ps to
be made up by several hold buffers on each of 1,104 inputs (eight SRAMs of 128
data, 8 address, enable and write inputs). With the SRAM clock 50 ps early the
need falls to 13 ps, which the flop's clock-to-output covers. The register
files have 540 write inputs, of which the 256 mask inputs are tied high and
have no hold path. The read side of each register file is left on the
``clk_media`` mean, and its 28 read inputs take ordinary hold repair.

The early SRAM clock costs the paths into the SRAMs about 90 ps at SS. The
longest is from the decision register through the bank arbiter to the address
pins, about 100 um from the north band to the lower SRAMs' address pins. It
keeps 970 - 90 - 55 (setup, 50 ps derated, estimate) - 45 (clock to output) -
15 (derate) = 765 ps for the arbiter, the channel address mux and the wire.
Placed at SS with ideal clocks the path has +286.7 ps (run
``place-groups-24``).

Further groups, such as a late decision register, are added only from a placed
path report, and never next to a return flop or a port register. The SRAM
group already reads from one port register, ``u_read_out.host_rsp_valid``,
which drives the enable and address of every SRAM. The early SRAM clock gives
those 72 paths more hold and takes the planned 75 ps from their setup at SS,
which the slack check covers. ``make schedule-neighbors`` checks in
both modes that no offset takes hold from a path of a port register or return
flop. *Skew schedule of the write-group unit* lists each group with its
planned latency, its path, and the figure of the routed tree.

The tree stage hangs each macro clock pin on the tap and driver that bring it
nearest its plan at both corners. The routed extraction moves a pin by up to
about 16 ps, so the ECO stage tunes every pin more than 4 ps off its plan
again on the routed database, first by the threshold flavours of its two
buffers and then by the trunk driver's size, reroutes the resized drivers and
measures anew. Flavour moves a pin about three times as far at SS as at FF,
and size moves both corners alike, so together they can bring a pin earlier
or later at either corner.

Hold margin
-----------

Sign-off must keep at least 10 ps of hold slack at FF in both modes, because
two effects at the chip take hold from paths that the block meets alone.

* Flat timing of a block inside a chip has read hold 4 to 6 ps worse than the
  block alone, from the chip's clock arrival at the ports and the parasitics
  across the boundary. The upper figure, 6 ps, is kept.
* The SRAM and register file views carry typical figures only, derated at the
  corners, so their hold times and clock pin loads are estimates. Another
  4 ps, about 8% of the 50 ps macro hold, is kept for them.

Hold is repaired three times, with ``scan_en`` left free so that the shift
paths are repaired too: at the tree stage on placement parasitics, after
global routing on the global routes, and in the ECO stage on the routed
extraction, rerouting the nets that it changes. Each reading differs from
the next, and each later stage repairs again, so each stage aims at what the
next one needs from it. The change was measured on the databases of run
``release-1.0`` at FF, for the ends that each stage had left near its margin
of that release.

.. list-table::
   :header-rows: 1

   * - repair
     - next reading
     - ends near the margin
     - next reading against this one
     - margin
   * - ECO stage, routed extraction
     - sign-off
     - 841, at 12 to 16 ps
     - 0.3 ps worse in the median, never more than 0.7 ps worse
     - 11 ps
   * - after global routing, global routes
     - routed extraction
     - 1,524, at 15 to 16 ps
     - 0.2 ps better in the median, more than 1.6 ps better for 5%
     - 9.5 ps
   * - tree stage, placement
     - global routes
     - 445, at 10 to 11 ps
     - 0.1 ps worse in the median, more than 3.0 ps better for 5%
     - 6.5 ps

The ECO stage is the last repair, so it aims at the 10 ps and the worst loss
to sign-off, 10.7 ps, rounded up to 11 ps. An earlier stage aims at the next
stage's margin less the gain that 95% of its ends stay within, 11 - 1.6 =
9.4 ps (rounded to 9.5 ps) after global routing and 9.5 - 3.0 = 6.5 ps at the
tree stage. A buffer that a stage buys is then one that the next stage would
have needed, and an end that the next reading takes slack from is repaired
there. With the margins of release 1.0 (10, 15 and 12 ps), 2,560 of the 4,257
ends under 15 ps at global routing were at 12 ps or more, which the routed
extraction read about alike and the ECO stage would have left alone. Most of
them (2,485) were shift paths.

The repair on the routed extraction also raises ends that meet its margin by
up to about 4 ps. On the routed database of run ``release-1.0`` at a 12 ps
margin it bought 1,505 buffers, against 10 when it raised only the ends under
the margin. The buffers go into the hold account by cause, against 10% of the
cell area.

Power grid and IR budget
------------------------

The grid is planned as follows.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - use
   * - M1, M2
     - 0.018 um
     - rows
     - rails
   * - M5
     - 0.12 um
     - 5.4 um
     - straps over the rows
   * - M6
     - 0.288 um
     - 10.8 um
     - straps, sparse to leave M6 tracks over the SRAMs
   * - M7
     - 0.64 um
     - 10.8 um
     - straps, the block's supply pins
   * - M5 over the SRAMs
     - 0.12 um
     - 2.16 um
     - macro grids on the M4 supply pins
   * - M5 over the register files
     - 0.312 um
     - 2.16 um
     - macro grids on the M4 supply pins
   * - M6 over the register files
     - 0.288 um
     - 5.4 um
     - macro grids, joined to the M7 straps

The IR analysis feeds the M7 straps at points under the chip's M8 straps, at
the pitch given in *Integration of the write-group unit*, section Power.

The static drop limit is 3% per rail. The power analysis runs at the typical
corner, 0.70 V, which makes the budget 21 mV on VDD and 21 mV on VSS. This is
the block's share only. The chip's drop in M8, M9 and the bumps adds to it and
comes out of the chip's own budget.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current at 0.70 V
   * - each 256x128 SRAM
     - 5 mW
     - 7.1 mA
   * - each 64x64 register file
     - 2 mW
     - 2.9 mA
   * - eight SRAMs in the staging block
     - 40 mW
     - 57 mA
   * - four register files in the east band
     - 8 mW
     - 11 mA
   * - logic
     - from the workload run (``test=workload``) on the final netlist
     -

The macro powers are the specification's assumptions. The staging block draws
the most current, but each register file draws its 2 mW through a column
only 8.4 um wide. With the SRAM grid over them and M7 straps 0.544 um wide,
the register files dropped 27 mV on VDD and 29 mV on VSS at the feed points,
against 7.6 mV anywhere else, so they have a grid of their own and the M7
straps are 0.64 um wide, the widest that the kit allows (M7.W.2). The measured drop is sign-off's IR figure, given
with its run in the README's table of targets.

Power at the workload
---------------------

Sign-off's power figure is that of the final netlist with its extracted
parasitics, at the typical corner, on the activity of the workload run
(``test=workload``) in ``func`` mode. It holds two parts.

* The macros. Each SRAM and register file counts twice over: the internal
  power of its Liberty view at the workload's activity, and the power that
  the specification states for it (5 mW an SRAM, 2 mW a register file, 48 mW
  in all), which the sign-off configuration adds to each instance for the IR
  analysis. Together they are ``macro_power_mw``: 91.6 mW in release 1.0
  (43.6 mW of Liberty power and 48.0 mW stated, run ``release-1.0``).
* The logic: flops, clock network, combinational cells, hold buffers and
  leakage, ``power_mw - macro_power_mw``. Release 1.0 drew 34.7 mW: 19.05 mW
  in the 18,397 flops, 8.84 mW in the clock network and 6.78 mW in
  combinational cells, hold buffers (0.71 mW) included.

Release 1.1 holds the logic part to at most 27.7 mW, 20% less than release
1.0, as a goal of the sign-off configuration. The saving comes from the clock
gates of section `Clock gating`_: a flop on free-running ``clk_core`` took
about 1.2 uW at the workload in release 1.0 and one behind a gate about
0.34 uW, so the store and buffer entries, which load a few times in a
thousand cycles, draw little, and the leaf nets of the tree below a closed
gate do not switch. Removing the recirculating multiplexers also removes
their cells and their share of the combinational power. The measured figure
is given with its run in the README's table of targets.

Budgets across the boundaries
-----------------------------

Port budgets are input and output delays against the interface's clock at the
mean arrival of that clock at the block's registers, which stands for the far
end's clock. The port registers lie within a few picoseconds of that mean, and
the integration notes give the spread for each grade. The
block's part is what the period leaves after the budget and the setup
uncertainty. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 4 fF, which the sign-off configuration states because the limits give
no driver or load. The ``shift`` budgets of every interface are given in
section Modes and scan, in picoseconds for both grades.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget in / out
     - inside, in / out
     - what uses it
   * - host ports
     - clk_core
     - 400 / 450 ps
     - 570 / 520 ps
     - pin to port register in the west band, register to pin
   * - ``host_rsp_ready``, ``host_done_ready``
     - clk_core
     - 400 ps
     - 570 ps
     - buffer tree to 270 and 8 register enables
   * - return bus
     - clk_core
     - 500 / 500 ps
     - 470 / 470 ps
     - pin to the stage beside it, stage to pin
   * - media ports
     - clk_media
     - 550 / 550 ps
     - 662 / 662 ps
     - pin to port register in the east band, register to pin
   * - APB
     - pclk
     - 4.0 / 4.0 ns
     - 5.7 / 5.7 ns
     - port registers in the north band
   * - scan, shift mode
     - chain clock at 10 ns
     - 4.0 / 4.0 ns
     - 5.7 / 5.7 ns
     - south pins to the first and last flop of each chain

The minimum input and output delays are 0. A port register may stand up to
30 ps from the mean, and inputs can need a few picoseconds of hold repair at
FF.

Verification
------------

The reference model is written from this specification and from *Interface of
the write-group unit* before the RTL, and the self-checking testbench compares
the design against it at the ports. The testbench takes the ``clk_core`` period from ``+period_ns`` (1.0 ns under
``wgu``, 0.909 ns under ``wgu_1100``). Its ``clk_media`` and ``pclk`` edges and
every stimulus delay lie on a 5 ps grid, and the ``clk_core`` half period is
rounded to 5 ps with its edges held 2 ps off that grid, so that no core edge
shares a time step with another event at any period. The boundary and
forwarding-off testbenches keep their clocks the same way, and the boundary
testbench judges no output before the core reset has acted. At 0.909 ns the clock
therefore applies 910 ps, which the sign-off command reads as 0.91 ns, within
its 1% of the stated period. Bounds that the media port sets are taken from
the stated period. The testbench's runs are these.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``test=burst``
     - write bursts, figure ``burst_cycles_per_1000_beats``
   * - ``test=workload``
     - sustained groups of 5 to 16 lines, figure
       ``sustained_cycles_per_1000_beats``, activity for power
   * - ``test=forward``
     - forwarded read stream, figures ``forward_cycles_per_100_lines`` and
       ``forward_latency_cycles``, latency of each beat with idle banks and
       under a write burst, a stream under commit reads, both ready inputs
       toggled at random
   * - ``test=read_states``
     - reads against FREE, OPEN, SEALING and SEALED groups,
       ``CNT_STALL_CYCLES`` against the latency of a waiting read
   * - ``test=timeout``
     - timeouts, timeout against seal, a short timeout across a core reset
   * - ``test=apb``
     - every register, wait states, error cases, ``LOAD``
   * - ``test=core_reset``
     - core reset alone in mid-commit, also between the two beats of a line,
       acknowledges of writes from before the reset, ``CNT_ACK_ERRORS`` after
       an acknowledge at each ``clk_media`` edge from the last before the
       release to the fifth after it, a core register read decoded at the
       first ``pclk`` edge of the reset, ``test_mode`` at 1 in all three
       domains of ``rst_core_n``
   * - ``test=media_reset``
     - media reset alone after the pointers have wrapped, replay, the
       63-credit ceiling and single credits on both media ports, a record
       ahead of queued lines, credits in the first cycle after the reset,
       acknowledges at the first three ``clk_media`` edges after the release,
       ``test_mode`` at 1 in both domains of ``rst_media_n``
   * - ``test=apb_reset``
     - ``presetn`` alone in mid-traffic, groups opened with ``TIMEOUT`` 16 and
       0 and kept open across ``presetn``, under the reset value and under a
       value written after it, ``test_mode`` at 1 in both domains of
       ``presetn``
   * - ``test=same_base``
     - interleaved, overlapping and sequential groups at one base, every
       ordered pair of slots reopened behind an older complete group
   * - ``test=group_sizes``
     - sustained runs at 4, 5 and 16 lines, a figure each
   * - ``test=log_wrap``
     - log index wrap and hold-back

Each reset run makes an access in the first cycle after the reset ends.

Every run drives ``scan_in`` with a new random word in each core cycle while
``scan_en`` and ``test_mode`` are 0. ``scan_out`` is not checked, because the
interface does not define it in functional mode: the RTL ties it low, and in
the final netlist it carries the last flop of its chain.

The model checks each committed group's completion to be taken at least three
core cycles after the port saw its last line acknowledge, because the release
follows that acknowledge and the slot then waits two cycles. The runs print
the shortest and longest of these latencies (11 and 16 cycles).

For the latency under contention the testbench takes a host write to use its
bank two cycles after it transfers (port register, check, staging write
register) and a forward beat to ask for its bank in the cycle after the
decision. Each beat then loses one cycle for every write on its bank in its
turn. The write burst's groups are held SEALING, so that no commit read takes
a bank while these reads are measured.

The testbench's controller model gives 32 write credits and 16 read credits
after each media reset, one pulse a cycle. It returns a write credit 12
``clk_media`` cycles after it takes a beat and a read credit 20 cycles after it
takes a request, which keeps both ports at full rate. It acknowledges each
record and each line 40 cycles after its last beat, choosing at random among
the first four acknowledges that are due. Acknowledges therefore return
slightly out of order. ``test=core_reset`` raises the acknowledge latency to
200 cycles. ``test=media_reset`` changes the grant to 63 credits of each kind,
holds back the returns and releases them one at a time. For the ceiling the
first credit comes at the second ``clk_media`` edge after the release, when
the unit's reset synchronizer lets its media side go, and for the last check
of the run it comes at the first. For the checks at a given edge the model
drives one acknowledge in a chosen cycle, also during its own reset.

The bypass of the reset synchronizers is checked at the ports, for each pin
in every domain that it resets, with ``test_mode`` at 1 and functional
traffic.

.. list-table::
   :header-rows: 1

   * - pin and domain
     - pin falls
     - pin rises
   * - ``rst_core_n``, ``clk_core``
     - ``return_out`` is 0 after the first edge
     - after the second edge ``return_out`` carries the ``return_in`` of the
       first
   * - ``rst_core_n``, ``clk_media``
     - no write begins on ``media_wr`` after the first edge
     - an acknowledge at the first edge is counted
   * - ``rst_core_n``, ``pclk``
     - a core register read decoded at the first edge ends with
       ``apb_slverr`` after as many wait states as a read of ``CTRL``
     - a core register read decoded at the first edge ends without
       ``apb_slverr``
   * - ``rst_media_n``, ``clk_core``
     - ``host_rd_ready`` is 0 after the first edge
     - ``host_rd_ready`` is 1 after the first edge
   * - ``rst_media_n``, ``clk_media``
     - neither media port sends after the first edge
     - an acknowledge at the first edge is counted
   * - ``presetn``, ``pclk``
     - a read decoded at the first edge does not end before the pin rises
     - a read held across the rise ends two edges sooner than with
       ``test_mode`` at 0
   * - ``presetn``, ``clk_core``
     - not checked
     - ``CNT_BEATS`` counts two more beats of a gap-free stream than with
       ``test_mode`` at 0

A second testbench, ``wgu_boundary_tb``, covers limits of the interface that
the runs above do not reach. It is an extra bench of the sign-off
configuration, so it counts for coverage and mutants but not at a release. It
reuses the controller model and the stimulus of the main testbench and checks
each case against the interface directly, without the reference model. Its
``return_out`` check runs at every ``clk_core`` edge of every run.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``test=done_full``
     - ``host_done_ready`` held at 0 until the completion queue holds
       ``GROUPS`` completions behind the output register and one more group
       waits in DRAIN, at each of the queue's 24 write positions, then every
       completion once and in order
   * - ``test=timeout_write``
     - every slot opened under ``TIMEOUT`` 16 and the register then written
       to 0, each group aborted 1,024 to 1,096 cycles after its opening
       beat, and every slot opened under 0 and the register then written to
       2, no group aborted
   * - ``test=rates``
     - 12 reads to media taken in 12 consecutive cycles, 200 acknowledges in
       consecutive ``clk_media`` cycles each counted in ``CNT_ACK_ERRORS``
   * - ``test=return_path``
     - ``return_out`` against two stages cleared at the reset edges of
       *Interface of the write-group unit*, section Clocks and resets, for
       core resets at four phases with ``test_mode`` at 0 and 1, and across a
       media reset and ``presetn``
   * - ``test=first_commit``
     - after each core reset, for each bank, a forward read whose beat meets
       a commit read that host writes have held on that bank, beats after 5
       and 6 cycles
   * - ``test=forward_at_release``
     - a read to a one-line SEALED group taken 3 to 10 edges after its line
       acknowledge, twice each, with ``host_rsp_ready`` low so that only the
       first beat can leave; the slot is then freed and reopened at the same
       line while the second beat waits. A forwarded read must return the old
       group's data, a read sent to media none, and the forwards must end at
       one offset; the last forwarded offset is a forward decided in the
       cycle of its group's release, and the run fails unless at least one
       attempt lands there (two do, at 1.0 and 0.909 ns; design review F5)

The four-state reset check simulates the netlist from unknown state and fails
if any control output is unknown after reset, including with the core released
before ``presetn``. The scan shift simulation flushes a pattern through each
chain of the final netlist.

Open points
~~~~~~~~~~~

These weaknesses and misses remain.

* ``test=media_reset`` failed on the RTL of 124f838. A credit pulse in the
  first ``clk_media`` cycle after ``rst_media_n`` rises was dropped, because
  the unit's media side was still held by its reset synchronizer. The credit
  pulses of both media ports now pass two registers ahead of the count, the
  two cycles of the synchronizer, and the run passes.
* The check that ``scan_out`` stays 0 while ``scan_en`` is 0 held only for
  the RTL and the synthesized netlist, since the chains drive ``scan_out`` in
  the final netlist, and the interface does not define it in functional mode.
  It was taken out, and ``scan_out`` is checked only by the scan shift
  simulation.
* A group keeps the ``TIMEOUT`` that it opened with, across ``presetn`` too,
  as the interface now states and the RTL does. ``test=apb_reset`` checks a
  group opened with ``TIMEOUT`` 16 and one opened with it at 0, both open
  across ``presetn``, once under the reset value and once under a value
  written after it. The message model follows the same rule. A write of
  ``TIMEOUT`` while a group is open, without ``presetn``, is not tested on its
  own, and the group opened with ``TIMEOUT`` at 0 is held open past the
  reset value's 65,536 cycles only once.
* The commit latency is checked only as a lower bound, because the interface
  gives no upper figure.
* ``CNT_ACK_ERRORS`` after a core reset is now exact. By the interface an
  acknowledge sampled at the first or second ``clk_media`` edge after
  ``rst_core_n`` or ``rst_media_n`` rises, the two edges of the synchronizer,
  is dropped without a count, and one sampled from the third edge on is
  counted when it matches nothing. ``test=core_reset`` reads the counter
  after an acknowledge at each edge from the last before the release to the
  fifth after it and finds 0, 0, 0, 1, 1, 1, and with ``test_mode`` at 1 it
  finds 0, 1, 1 for the last edge before and the first two after.
  ``test=media_reset`` finds 0, 0, 1 after a media reset and 0, 1 with
  ``test_mode`` at 1. The RTL meets the rule at every edge (testbench of
  293117b, see `RTL freeze`_). Note that an
  acknowledge sampled at the second edge reaches the acknowledge queue at the
  third, once the queue has left its clear, and is lost only because the
  queue reports full for one edge after the clear. Other events in the 24 core
  cycles after a reset release still count only as possible. Every run keeps
  traffic out of that window except ``test=apb_reset``, whose first
  ``presetn`` falls in mid-traffic, so its counters are checked as ranges
  there.
* ``CNT_STALL_CYCLES`` is exact after one waiting read. With reads of every
  slot waiting in turn it is checked only as nonzero.
* Forward latency is exact under host writes only. Under commit reads the
  testbench checks data and order, not the cycle.
* A record ahead of queued lines is checked against the 73 line beats that
  the queue, the sender and the commit engine's push buffer can hold, not to
  the cycle.
* The bypass of the reset synchronizers is tested for every pin in every
  domain that it resets, on both edges of the pin, except the fall of
  ``presetn`` in the ``clk_core`` domain. That fall shows at the ports only
  when an opening beat meets ``ENABLE`` at 0 in the first core cycles of
  ``presetn``, which the reference model does not follow to the cycle. The
  rise of ``presetn`` is checked in both its domains against the same pulse
  with ``test_mode`` at 0, two edges apart, because the interface gives no
  absolute cycle for the end of an APB access or for the first beat counted.
  Each check was seen to fail on a copy of the RTL whose synchronizer for
  that pin and domain had no bypass.
* Two mutants are left that change an output only while its valid is 0:
  ``media_rd_addr`` and ``media_rd_id`` loaded in every cycle instead of only
  when a request is sent, and the staging bank mux register loaded in every
  cycle of a core reset, which reaches ``host_rsp_data`` while
  ``host_rsp_valid`` is 0. The interface defines neither output in those
  cycles, so no test drawn from it can see them. On the gated RTL the second
  one is mutant 109 of the default draw. ``host_rsp_data`` then differs from
  the fifth ``clk_core`` edge after ``rst_core_n`` falls (the third with
  ``test_mode`` at 1) until the first forwarded beat after the release, in
  cycles where ``host_rsp_valid`` is 0.
* Three mutants of the draws with seeds 2 and 3 change no port. Mutant 23 of
  seed 2 moves the count bound of one entry of the commit engine's live list
  by one. Entries at or above the count are read by nothing before an insert
  writes them, and the release's match below the count already shifts every
  entry above it. Mutant 106 of seed 2 never raises the acknowledge queue's
  full flag from its pointers. The core pops one entry a cycle, faster than
  the port can push, and each pointer jump of a clear reaches the far side
  only after that side is cleared, so the pointers never show the queue
  full. The flag after a clear comes from the clear itself. Mutant 93 of
  seed 3 keeps the settings copy pending for one ``pclk`` cycle after its
  request toggles, while the open request blocks every reader of it. On
  copies of the RTL with each of these mutants, and with each of the four
  entries that mutant 23 can mean, the seventeen runs of both testbenches
  gave the RTL's port values in every ``clk_core`` cycle.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 124f838, where all twelve runs pass and the runs
together cover 99.3% of the RTL's lines and 99.0% of its branches. It has
changed once since, at d244f5e, because ``test=media_reset`` failed: credit
pulses in the first ``clk_media`` cycle after ``rst_media_n`` rises were
lost. With that change the runs cover 99.3% of the lines and 99.5% of the
branches (run ``signoff-m7-width``). From then
on the RTL changes only for a reason from a report, a review or a failing
test, and each change names that reason. Coverage is part of continuous
integration.

The checks of ``TIMEOUT`` across ``presetn``, of acknowledges by edge and of
``test_mode`` were added without an RTL change, and all twelve runs pass on
the RTL of d244f5e. The sign-off command's groups ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants``, run on the testbench of commit
293117b, gave these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-m7-width``
     - testbench of 293117b
   * - lines covered
     - 99.3%
     - 99.8% (1,023 of 1,025)
   * - branches covered
     - 99.5%
     - 99.8% (404 of 405)
   * - mutants caught
     - 30 of 30
     - 30 of 30
   * - control mutants caught
     - 18 of 20
     - 18 of 20, survivors 105 and 106 as before

The branch left is the ``default`` item of the slot state ``case`` in
``wgu_group_table``, which no state code reaches.

Protocol models
---------------

The ordering rules of this specification and of *Interface of the write-group
unit* are checked with two explicit-state models, described with their runs in
*Protocol models of the write-group unit*. The message model follows every
write beat, read, intent record, line write and acknowledge as a message, with
acknowledges in any order, one reset of each domain and one write of
``ENABLE``. The pipeline model follows the unit clock by clock from the input
registers through the conflict decision, the staging banks and the commit
engine to the media write port, with the matcher reading group state that the
commit engine writes later. Both run at the smallest size at which requests
collide: two or three tags, two lines, two log slots and one or two reads.

The models check that no two live groups share a line, that forwards and
commit reads return their own group's data, that no line is written in place
before its record is acknowledged, that media holds lines in sealing order,
that no complete group is overtaken by a later overlapping one and that no
message arrives that its state does not expect. Every run must end quiescent,
so every complete group seals, and a commit read may lose its bank to forward
reads in at most one cycle. Every configuration passes, each in less than five
minutes on two threads.

Five rules were changed or added after the models found counterexamples
against the earlier text. A core reset discards a media write that has not
started, the host presents no opening beat that would hold its own groups
behind it (at ``OPEN_LIMIT`` or while the unit is not enabled), the ``CTRL``
row no longer promises that groups held behind a waiting opening beat run to
their end, and a commit read that has lost its bank to a forward goes ahead of
the next one. Each earlier rule still shows its counterexample when its switch
in the model is turned off. Which testbench runs repeat these cases is not yet
recorded.

Targets
-------

Each target is measured by the check named. The measured figures, with the
run that made them, are in the README's table of targets. The scan shift
simulation is not written yet.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - setup and hold, both modes, SS 0.63 V 100 C with OCV
     - no violation
     - sign-off slack check
   * - hold, both modes, FF 0.77 V 0 C
     - at least +10 ps, as in `Hold margin`_
     - sign-off slack check, hold margin script
   * - die area
     - at most 44,700 um2, the outline fixed at RTL freeze
     - sign-off goal
   * - port budgets
     - as in `Budgets across the boundaries`_, unchanged
     - sign-off sdc check
   * - port and return registers
     - within 30 ps of their mean
     - sign-off clocks check, skew script
   * - ``clk_core`` insertion delay
     - at most 350 ps at every sink
     - skew script
   * - skew among unscheduled sinks
     - at most 80 ps per clock
     - skew script
   * - scheduled groups
     - within 15 ps of plan at SS and FF
     - schedule script
   * - hold buffer area
     - under 10% of cell area, with its account by cause
     - hold account script
   * - SLVT cells
     - at most 35% of cells
     - SLVT script
   * - static IR drop
     - at most 3% per rail
     - sign-off ir check
   * - write bursts
     - one beat a cycle, at most 1,000 cycles per 1,000 beats
     - ``test=burst``
   * - sustained writes
     - at most 1.4 ns a beat: 1,400 cycles per 1,000 beats at 1.0 ns,
       1,540 at 0.909 ns (the bench takes the bound from its core period)
     - ``test=workload``
   * - forwarded reads
     - at most 200 cycles per 100 lines
     - ``test=forward``
   * - forwarded read latency
     - at most 6 cycles
     - ``test=forward``
   * - utilization, aspect, keep-outs, pin sides, macro orientation, routing
       layers
     - as in `Floorplan`_
     - floorplan check
   * - scan chains
     - 20, every chain shifts
     - floorplan check, scan shift simulation
   * - no unknown control output after reset
     -
     - four-state reset check
   * - placed cells
     - about 50,000, at most 100,000
     - sign-off placement check

The remaining checks of sign-off (testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, slew, capacitance and fanout, placement,
routing, antennas, grid, DRC and LVS) apply as they stand.

Open points of the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

* Since the write data are buffered once per SRAM row, both global routes
  leave no gcell edge over capacity (runs ``route-first-overflow``,
  ``route-spares`` and ``release-1.1.1``), where release 1.1's first route
  left one edge one track over at the pin edge of bank 0's lower SRAM. In run
  ``route-first-overflow`` that pin edge was still the tightest area of both
  routes, at 121% and 122% of what detailed routing can fill, so a later
  placement can bring the overflow back, and the route stage then stops.
* Hold buffers are 2.20% of cell area (3,683 buffers, run ``release-1.1.1``),
  within the 3% budget: other register paths 1.10%, input ports 0.91%, shift
  paths 0.19%. In release 1.1 they were 1.46% (2,426 buffers). The share was
  already 2.28% in run ``spare-cells``, the first with the scan port buffers
  and the spares; which part of those changes raised it was not isolated.
  The input ports need about 20 ps each at FF against a clock that arrives
  at the port registers' mean.
* The port strip groups take every flop that global placement leaves inside
  a strip, such as ``u_media_write.stage_data[15]``, so the clock report's
  figure for the port registers includes a few flops that are not at a port.
* The M8 feed-point pitch of the IR analysis is this block's assumption and
  must be confirmed against the chip's grid.
* The timing models read input hold up to 7.9 ps optimistic at SS and
  5.6 ps at FF against flat timing (``apb_addr[7]``, run ``release-1.0``),
  their delay arcs carry no derate, and the hand-off constraints give outputs
  no reconvergence credit (see *Integration of the write-group unit*, section
  Hand-off views).
