Interface of the write-group unit
=================================

The write-group unit (``wgu``) sits between the CXL transaction layer on its
west edge and one DDR5 memory controller on its east edge. The host writes
atomic groups of up to 16 aligned 64-byte lines, which are staged on chip and
committed all-or-nothing. For each group a sealed intent record is written to
a log on media and acknowledged before any line of the group is written in
place. Host reads of a line that belongs to a sealed group are answered from
staging, and every other read goes to media.

This document gives every port and register, and the outcome wherever two
requests can meet on one address or resource. Times are in cycles of the
clock named for the interface. A transfer happens at a rising edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 1.0 GHz core clock. Host, return and staging logic.
   * - ``clk_media``
     - in
     - 800 MHz clock of the memory controller, asynchronous to ``clk_core``.
   * - ``pclk``
     - in
     - 100 MHz APB clock, asynchronous to both.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous input.
   * - ``rst_media_n``
     - in
     - Media reset, active low, asynchronous input.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous input.

Each reset pin is synchronized into its own domain and into every other domain
that must see it.

.. list-table::
   :header-rows: 1

   * - pin
     - domains it resets
   * - ``rst_core_n``
     - ``clk_core``, ``clk_media``, ``pclk``
   * - ``rst_media_n``
     - ``clk_core``, ``clk_media``
   * - ``presetn``
     - ``clk_core``, ``pclk``

A reset pin must stay asserted for at least 100 ns so that every domain sees
it. Internally every flop has a synchronous reset or none.

Each synchronizer has two flops, so a domain sees a change of the pin two edges
of its own clock late. Edges are counted from the first one that samples the
pin's new level.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - first edge held in reset after the pin falls
     - last edge held in reset after the pin rises
   * - 0
     - third
     - second
   * - 1
     - first
     - none, the domain runs from the first edge

Host write port (west, ``clk_core``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``host_wr_valid``
     - 1
     - in
     - Beat valid.
   * - ``host_wr_ready``
     - 1
     - out
     - The unit takes the beat at an edge where valid and ready are both 1.
   * - ``host_wr_addr``
     - 41
     - in
     - Byte address bits 45:5 of the 32-byte beat.
   * - ``host_wr_tag``
     - 5
     - in
     - Group tag, 0 to ``GROUPS``-1.
   * - ``host_wr_open``
     - 1
     - in
     - The beat opens a group.
   * - ``host_wr_lines``
     - 16
     - in
     - Expected line bitmap, read only on an opening beat.
   * - ``host_wr_data``
     - 256
     - in
     - Beat data, byte 0 in bits 7:0.

A group covers one 1 KB aligned block of 16 lines. Its base is address bits
45:10 of the opening beat, line ``i`` of the group is at base + 64i, and each
line is two beats (``host_wr_addr[5]`` = 0 then 1, in any order). Within a
beat, ``host_wr_addr[9:6]`` is the line and ``host_wr_addr[5]`` the beat.

The tag names both the group and its staging slot. Slot ``t`` holds lines
``16t`` to ``16t+15`` of staging, so staging holds 512 lines whatever
``GROUPS`` is.

Beats are checked in the order in which they are taken.

.. list-table::
   :header-rows: 1

   * - beat
     - outcome
   * - opening, slot FREE, ``lines`` not zero and holding the beat's line
     - The slot becomes OPEN with this base and bitmap, its open timer starts,
       and the beat is written to staging.
   * - opening, with an empty bitmap, a bitmap without the beat's line, or a
       tag of ``GROUPS`` or more
     - Dropped at once and counted in ``CNT_WRITE_ERRORS``, also for a slot
       that is not FREE and while the unit is not enabled. The slot is
       unchanged.
   * - opening, slot not FREE, or the unit not enabled, or the number of
       slots that are not FREE at ``OPEN_LIMIT``
     - Waits at the head of the port, and every beat behind it waits too,
       until the condition clears. An opening beat for a slot that is still
       OPEN therefore waits until that group completes or times out.
   * - not opening, slot OPEN and not complete, same base, line in the
       bitmap
     - Written to staging and marked received. A repeated beat overwrites the
       earlier one.
   * - not opening, any other case
     - Dropped and counted in ``CNT_WRITE_ERRORS``. This covers a slot that is
       FREE, SEALING or SEALED, a group that is already complete, another
       base and a line outside the bitmap.

A group is complete when both beats of every line in its expected bitmap have
been received. Its open timer then stops.

Because beats behind a waiting opening beat wait too, a host that interleaves
groups must not present an opening beat while ``OPEN_LIMIT`` of its groups
have no completion yet and one of them still has beats to send, or while the
unit is not enabled and one of its groups still has beats to send. Otherwise
those groups complete only by the open timeout, and with ``TIMEOUT`` at 0 the
port waits for good.

``host_wr_ready`` is a register output. The port takes one beat every cycle
as long as nothing waits. ``host_wr_ready`` is 0 during a core reset and
afterwards until the settings have been reloaded and every media write that
was outstanding at the reset has been acknowledged (see `Resets of one
domain`_).

Host read request port (west, ``clk_core``)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``host_rd_valid``
     - 1
     - in
     - Request valid.
   * - ``host_rd_ready``
     - 1
     - out
     - The unit takes the request at an edge where valid and ready are 1.
   * - ``host_rd_addr``
     - 40
     - in
     - Byte address bits 45:6 of the 64-byte line.
   * - ``host_rd_id``
     - 12
     - in
     - Request identifier, returned with the response.

Each request is matched in one cycle against every group that is SEALING or
SEALED. A group matches when its base equals address bits 45:10 and its
expected bitmap holds line ``addr[9:6]``. At most one group can match, because
two groups that share a line are never SEALING or SEALED together.

.. list-table::
   :header-rows: 1

   * - group matched
     - outcome
   * - SEALED
     - Forwarded from staging on ``host_rsp``.
   * - SEALING
     - The request waits in the decision stage until the group is SEALED and
       is then forwarded. Requests behind it wait too. Every waiting cycle is
       counted in ``CNT_STALL_CYCLES``.
   * - none (FREE or OPEN groups never match)
     - Sent to media on ``media_rd`` with the same address and id. The data
       comes back on the return bus and does not pass the unit's logic.

A group that is OPEN, complete or not, never matches, so a read of a line
that is being written returns the media's older data. A read decided as a
forward always returns the staged data of that group, even if the group is
released in the meantime, because a released slot is not reopened until
every forward read decided against it has read staging.

Responses on ``host_rsp`` come in the order in which their requests were
decided. Forwarded and media responses are independent, so their order
against each other is free.

With ``host_rsp_ready`` held at 1 and no bank taken by a write, the first
beat of a forwarded read transfers 5 cycles after its request transfers
(input, decision, SRAM, bank mux and output registers), and at most 6. A
stream of forwarded reads returns one line every two cycles.

``host_rd_ready`` is 0 during a core reset and afterwards as for
``host_wr_ready``, while the media read port is held in reset, and while the
read pipeline is full.

Forwarded read response (west, ``clk_core``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``host_rsp_valid``
     - 1
     - out
     - Beat valid.
   * - ``host_rsp_ready``
     - 1
     - in
     - The host takes the beat at an edge where valid and ready are 1.
   * - ``host_rsp_id``
     - 12
     - out
     - Identifier of the request.
   * - ``host_rsp_last``
     - 1
     - out
     - 1 on the second beat.
   * - ``host_rsp_data``
     - 256
     - out
     - Beat 0 (bytes 0 to 31 of the line), then beat 1.

Note that ``host_rsp_ready`` and ``host_done_ready`` are the two inputs that
are not registered. Each drives the enable of its port's output registers in
the same cycle, within the 400 ps input budget, because a registered copy of
ready would take a beat twice or lose one. Once valid is 1 the outputs hold
until the beat transfers.

Group completion (west, ``clk_core``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``host_done_valid``
     - 1
     - out
     - Completion valid.
   * - ``host_done_ready``
     - 1
     - in
     - The host takes the completion at an edge where valid and ready are 1.
   * - ``host_done_tag``
     - 5
     - out
     - Tag of the group.
   * - ``host_done_status``
     - 2
     - out
     - 0: committed. 1: aborted by the open timeout, nothing written to media.

Completions queue in a FIFO of ``GROUPS`` entries behind the output
register. A completion is queued when its slot becomes FREE. After its release
or abort a slot waits at least two cycles, and until every forward read
decided against it has read staging, before it becomes FREE. While
``host_done_ready`` is low the unit holds ``GROUPS`` + 1 completions, one in
the output register and ``GROUPS`` in the FIFO, and a slot released or aborted
after that also waits for room in the FIFO. So the order of completions
follows the order in which slots become FREE, which can differ from the order
of the last acknowledges.

Return bus (east to west, ``clk_core``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``return_in``
     - 288
     - in
     - Read return from the memory controller, east edge.
   * - ``return_out``
     - 288
     - out
     - The same bus two ``clk_core`` cycles later, west edge.

The bus passes through two register stages, one at each edge, and is
otherwise untouched. Both stages are cleared to zero by the core reset and by
nothing else.

Media write port (east, ``clk_media``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``media_wr_valid``
     - 1
     - out
     - One beat in this cycle.
   * - ``media_wr_credit``
     - 1
     - in
     - A one-cycle pulse returns one beat credit.
   * - ``media_wr_addr``
     - 41
     - out
     - Byte address bits 45:5 of the beat.
   * - ``media_wr_log``
     - 1
     - out
     - 1 for an intent record, 0 for a line beat.
   * - ``media_wr_tag``
     - 5
     - out
     - Tag of the group.
   * - ``media_wr_data``
     - 256
     - out
     - Beat data.

The unit holds no credits after a media reset, and the controller returns its
initial credits with ``media_wr_credit`` pulses, from the first ``clk_media``
cycle after ``rst_media_n`` rises on. The unit sends a beat only
while it holds a credit, and holds at most 63. A returned credit can be used
from the fourth edge after the one that samples its pulse, and
``media_wr_valid`` can rise at that edge. Once it has credits and beats
queued it sends one beat every cycle.

Each line goes out as its two beats in consecutive cycles, beat 0 first, so a
line starts only while the unit holds two credits. The controller must grant
at least two write credits and at least one read credit. Both
beats are held in ``clk_media`` registers before the first is sent, and a
core reset clears neither these registers nor the logic that sends them, so
a line that has started always finishes.

Intent records
~~~~~~~~~~~~~~

A record is one beat with ``media_wr_log`` at 1, ``media_wr_addr`` at
``LOG_BASE`` + index (in 32-byte units) and this data:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 35:0
     - base, address bits 45:10
   * - 51:36
     - expected line bitmap
   * - 83:52
     - sequence number
   * - 88:84
     - tag
   * - 223:89
     - zero
   * - 255:224
     - CRC-32 of bits 223:0

The CRC is the one of IEEE 802.3 and zlib's ``crc32``: reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final inversion. It runs over bytes 0
to 27 of the beat, byte ``k`` being bits ``8k+7:8k``.

Order on the port
~~~~~~~~~~~~~~~~~

A group takes the next sequence number and the next log index when it enters
SEALING. Records are sent in sequence order. A SEALED group's lines are sent
in ascending line order once its own record has been acknowledged, groups in
sequence order: the lines of a group wait while an older group is still
SEALING. This keeps the port's order simple to check, and costs throughput
only when record acknowledges return far out of order. A pending record goes ahead of pending lines, so that later
records wait for their acknowledges while earlier groups' lines are written.
An n-line group costs 2n line beats and one record beat, so with groups of
five lines or more the port takes host beats at one per 1.4 core cycles or
better.

Media read request port (east, ``clk_media``)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``media_rd_valid``
     - 1
     - out
     - One request in this cycle.
   * - ``media_rd_credit``
     - 1
     - in
     - A one-cycle pulse returns one request credit.
   * - ``media_rd_addr``
     - 40
     - out
     - Byte address bits 45:6 of the line.
   * - ``media_rd_id``
     - 12
     - out
     - The host's request identifier.

Credits work as for the write port, at most 63 held. Requests leave in the
order in which they were decided.

Media acknowledge (east, ``clk_media``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``media_ack_valid``
     - 1
     - in
     - One acknowledge in this cycle. There is no flow control.
   * - ``media_ack_log``
     - 1
     - in
     - 1 acknowledges a record, 0 a line (both of its beats).
   * - ``media_ack_tag``
     - 5
     - in
     - Tag of the group.

Acknowledges may return in any order and are matched by tag. The controller
sends exactly one acknowledge for each write that it takes, a record or a
whole line, and no other. A write that the controller loses in its own reset
gets no acknowledge.

.. list-table::
   :header-rows: 1

   * - acknowledge
     - outcome
   * - record, group SEALING, record sent
     - The group becomes SEALED.
   * - line, group SEALED, fewer lines acknowledged than sent
     - Counted. When every expected line is acknowledged the group is
       released, its slot is freed and a completion with status 0 is queued.
   * - any other, such as the acknowledge of a write sent before a core reset
     - Dropped and counted in ``CNT_ACK_ERRORS``.

The media domain keeps a count of writes sent and not yet acknowledged (a
record or a whole line is one write). Only the media reset clears it. A write
that is buffered on the media side but not yet started when the core reset
arrives there is discarded, so it can never be sent after the host ports
have opened again.

An acknowledge sampled at an edge at which the media domain is held in the
core reset or in the media reset (see `Clocks and resets`_) is dropped and not
counted. An acknowledge sampled in the last 4 ``clk_media`` cycles (5 with
``test_mode`` at 1) before ``rst_media_n`` falls, or at the first two edges
after, can be lost: its write is replayed after the reset, and it may or may not
be counted in ``CNT_ACK_ERRORS``. Every other acknowledge has the outcome
above. After ``rst_core_n`` rises no group can match an acknowledge until the
host ports have opened again, so ``CNT_ACK_ERRORS`` then counts exactly as the
table below shows.

.. list-table::
   :header-rows: 1

   * - acknowledge sampled
     - ``CNT_ACK_ERRORS`` with ``test_mode`` 0
     - ``CNT_ACK_ERRORS`` with ``test_mode`` 1
   * - while ``rst_core_n`` is low
     - not counted
     - not counted
   * - at the first ``clk_media`` edge after ``rst_core_n`` rises
     - not counted
     - counted
   * - at the second edge
     - not counted
     - counted
   * - at the third edge or later
     - counted
     - counted

The same edges apply after ``rst_media_n`` rises. The count of unacknowledged
writes in the media domain is lowered by every acknowledge sampled outside the
media reset, including those dropped here during and after a core reset.

APB port (north, ``pclk``)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``apb_sel``
     - 1
     - in
     - Select.
   * - ``apb_enable``
     - 1
     - in
     - Access phase.
   * - ``apb_write``
     - 1
     - in
     - Write.
   * - ``apb_addr``
     - 12
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_wdata``
     - 32
     - in
     - Write data.
   * - ``apb_rdata``
     - 32
     - out
     - Read data, valid with ``apb_ready``.
   * - ``apb_ready``
     - 1
     - out
     - Ends the access phase.
   * - ``apb_slverr``
     - 1
     - out
     - Error, valid with ``apb_ready``.

Every access takes wait states.

.. list-table::
   :header-rows: 1

   * - access
     - wait states
     - ends with
   * - write of a register, ``LOAD`` included
     - 3
     -
   * - read of a register held in the APB domain
     - 2
     -
   * - read of a core register (``STATUS``, ``SEQ_CURRENT``, ``LOG_CURRENT``
       and the counters), which waits for a handshake with the core
     - 5
     -
   * - read of a core register while the core is in reset
     - 2
     - ``apb_slverr``, data 0
   * - unmapped address, write to a read-only register, read of ``LOAD``
     - 2
     - ``apb_slverr``

A write does not wait for the copy of an earlier write, which is always done
by then. A write whose setup phase is sampled at the first or second ``pclk``
edge after ``presetn`` rises ends after 5 or 4 wait states, because the
domain leaves its reset and the reset settings are copied to the core first.
In the same way a write whose setup phase is sampled at the last ``pclk`` edge
before ``rst_core_n`` rises, or at the first or second edge after it, ends after
6, 5 or 4 wait states, because the domain leaves the core reset and the
settings are copied to the core for the reload first.
A write during a core reset ends as at any other time, and the core takes the
value, and a ``LOAD``, with the reload after the reset. ``apb_ready`` is 0
during ``presetn``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``. Opening beats wait unless ``ENABLE`` is 1 and the
       core is ``LOADED``. Groups already open run to their end, as far as
       their beats are not behind a waiting opening beat. Bit 1
       ``FORWARD_DISABLE`` (release 1.2 only, see `Forwarding off`_) sends
       reads of staged lines to media once their group is released.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 enable as the core holds it, bit 1 ``LOADED`` (the core holds a
       sequence number and log index loaded since its own reset), bit 2
       settings reloaded since the core reset, bit 3 media path in reset,
       bits 13:8 slots not FREE.
   * - 0x008
     - ``LOAD``
     - WO
     - 
     - Writing 1 to bit 0 copies ``SEQ_START``, ``LOG_INDEX``, ``LOG_BASE`` and
       ``LOG_SLOTS`` into the core. Only this register sets the core's
       sequence number, log index and log placement. ``LOAD`` may be written
       at any time. A group that has taken its sequence number and log index
       keeps the log placement of the ``LOAD`` that gave them.
   * - 0x00C
     - ``SEQ_START``
     - RW
     - 0
     - Sequence number taken by ``LOAD``.
   * - 0x010
     - ``LOG_BASE_LO``
     - RW
     - 0
     - Log base, address bits 36:5, taken by ``LOAD``.
   * - 0x014
     - ``LOG_BASE_HI``
     - RW
     - 0
     - Bits 8:0, log base address bits 45:37, taken by ``LOAD``.
   * - 0x018
     - ``LOG_SLOTS``
     - RW
     - 1024
     - Bits 19:0, log size in 32-byte records, taken by ``LOAD``. A value
       below 64 is taken as 64.
   * - 0x01C
     - ``LOG_INDEX``
     - RW
     - 0
     - Bits 19:0, log index taken by ``LOAD``. It must be below the
       effective ``LOG_SLOTS``.
   * - 0x020
     - ``TIMEOUT``
     - RW
     - 1024
     - Bits 15:0, open timeout in units of 64 ``clk_core`` cycles. 0 turns the
       timeout off. Each group keeps the value that applied when it opened
       (see `Group life cycle`_).
   * - 0x024
     - ``OPEN_LIMIT``
     - RW
     - ``GROUPS``
     - Bits 5:0, the most slots that may be other than FREE. A value of 0 or
       above ``GROUPS`` is taken as ``GROUPS``.
   * - 0x040
     - ``SEQ_CURRENT``
     - RO
     - 0
     - Sequence number the next sealing group will take, 0 after a core
       reset until ``LOAD``.
   * - 0x044
     - ``LOG_CURRENT``
     - RO
     - 0
     - Log index the next record will take, 0 after a core reset until
       ``LOAD``.
   * - 0x050
     - ``CNT_COMMITTED``
     - RO
     - 0
     - Groups completed with status 0.
   * - 0x054
     - ``CNT_ABORTED``
     - RO
     - 0
     - Groups aborted by the open timeout.
   * - 0x058
     - ``CNT_BEATS``
     - RO
     - 0
     - Write beats written to staging.
   * - 0x05C
     - ``CNT_FORWARDED``
     - RO
     - 0
     - Reads forwarded from staging. With ``FORWARD_DISABLE`` (release 1.2)
       a read that waited and went to media is not counted here.
   * - 0x060
     - ``CNT_MEDIA_READS``
     - RO
     - 0
     - Reads sent towards media.
   * - 0x064
     - ``CNT_STALL_CYCLES``
     - RO
     - 0
     - Cycles in which a read waited for a SEALING group, and in release 1.2
       also for a SEALED group with ``FORWARD_DISABLE`` at 1.
   * - 0x068
     - ``CNT_WRITE_ERRORS``
     - RO
     - 0
     - Write beats dropped.
   * - 0x06C
     - ``CNT_ACK_ERRORS``
     - RO
     - 0
     - Acknowledges dropped.
   * - 0x070
     - ``CNT_READS_DROPPED``
     - RO
     - 0
     - Reads dropped by a media reset.
   * - 0x074
     - ``CNT_MEDIA_RESETS``
     - RO
     - 0
     - Media resets seen by the core, each followed by a replay. A media
       reset that is still asserted when the core reset ends counts once,
       unless ``presetn`` is then asserted too.

Bits outside a field read 0 and are ignored when written. ``LOG_SLOTS`` and
``OPEN_LIMIT`` read back as written.

Counters are 32 bits and wrap. They are kept in the core domain and cleared
by the core reset and by ``presetn``.

The settings (``CTRL``, ``TIMEOUT``, ``OPEN_LIMIT``) live in the APB domain and are copied to the core by a
request and acknowledge handshake after every write, after the core reset and
after ``presetn``. Outside a core reset a new value takes effect in the core
within 20 ``pclk`` cycles of the end of its write.

Forwarding off
~~~~~~~~~~~~~~

Release 1.2 adds ``CTRL`` bit 1, ``FORWARD_DISABLE``. It resets to 0, reads
back at ``CTRL`` and reaches the core through the settings handshake as
``ENABLE`` does (see `Registers`_). With the bit at 0 the unit behaves exactly
as release 1.1.1, and in release 1.1.1 the bit reads 0 and a write to it has
no effect.

A read takes the value that the core holds when the read is decided, that is
when it enters the decision stage, and keeps it to the end. A later write to
``CTRL`` or a ``presetn`` changes the outcome of later reads only. This holds
for a read that waits and for a forward whose second beat has not yet been
sent.

.. list-table::
   :header-rows: 1

   * - group matched
     - ``FORWARD_DISABLE`` at the decision
     - outcome
   * - SEALED
     - 1
     - The read waits in the decision stage, with the requests behind it,
       until the group leaves SEALED (it is released once every line write
       has been acknowledged). The next cycle it is queued towards media,
       in decision order, and leaves on ``media_rd`` as any media read does.
   * - SEALING
     - 1
     - The read waits until the group is SEALED, and then as for a SEALED
       group until it is released, and is sent to media.
   * - none
     - 0 or 1
     - Sent to media, as with the bit at 0.

Every cycle in which a read waits, on a SEALING or on a SEALED group, counts
in ``CNT_STALL_CYCLES``. ``CNT_FORWARDED`` counts only reads served from
staging, and ``CNT_MEDIA_READS`` every read sent towards media, a read that
waited among them.

The unit assumes that the memory controller makes an acknowledged write
visible to every read that reaches it later. A read that waited returns the
data of the group that it waited on, or the data of a later group at the same
line whose write of that line was acknowledged before the read reached the
controller. Both are correct; the order of such a read against later writes
is free. The wait lasts until the group is released, so it is bounded by the
time that the memory controller takes to acknowledge the group's line writes
and not by the unit. The wait ends, and ``CNT_STALL_CYCLES`` stops counting
it, at most 8.4 ``clk_core`` cycles after the last line acknowledge is
sampled. With a read credit held and no read queued ahead of it, the read
leaves on ``media_rd`` at most 15.2 ``clk_core`` cycles after that
acknowledge.

.. list-table::
   :header-rows: 1

   * - reset alone
     - ``FORWARD_DISABLE``
   * - ``rst_core_n``
     - The register keeps its value. The core's copy returns to 0 and takes
       the register's value again with the settings reload after the reset.
       Reads in the decision stage are dropped with the rest of the core's
       state.
   * - ``rst_media_n``
     - No effect on the bit. A waiting read goes on waiting; once released it
       is queued towards media like any other read after the reset.
   * - ``presetn``
     - The register and the core's copy return to 0, so reads decided after
       the core sees the reset are forwarded again. A read that waits keeps
       waiting and goes to media, and a forward under way sends both beats.

Log
~~~

Record ``k`` of the log is at ``LOG_BASE`` + k (32-byte units), for k from 0
to ``LOG_SLOTS``-1. The sum is taken modulo 2^41, the range of address bits
45:5, so a log that passes the top of the address space continues at 0. After
each record the index steps by one and wraps from ``LOG_SLOTS``-1 to 0. A
group may not enter SEALING while the index it would take belongs to a group
that is SEALING or SEALED. It waits in OPEN until that group is released, so
no live record is overwritten.

The sequence number is 32 bits and wraps from 0xFFFFFFFF to 0. Recovery
compares sequence numbers modulo 2^32. A record whose lines are not all on
media when power is lost is found by recovery from its bitmap and CRC, and is
not the unit's concern.

Test ports (south)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_en``
     - 1
     - in
     - Shift enable of every scan chain. It also opens every clock gate.
   * - ``test_mode``
     - 1
     - in
     - 1 bypasses every reset synchronizer.
   * - ``scan_in``
     - 20
     - in
     - Chain inputs.
   * - ``scan_out``
     - 20
     - out
     - Chain outputs, not defined while ``scan_en`` is 0.

The chains and their clocks are given in *Integration of the write-group
unit*, section Scan. In functional operation ``scan_en`` is 0. With
``test_mode`` at 1 each reset pin acts on every domain that it resets without
the synchronizer's two edges (see `Clocks and resets`_), and nothing else
changes.

Group life cycle
----------------

.. list-table::
   :header-rows: 1

   * - state
     - entered when
   * - FREE
     - reset, or after a release or abort once no forward read of the slot is
       pending
   * - OPEN
     - opening beat taken
   * - SEALING
     - complete, and the sealing conditions below hold
   * - SEALED
     - its record acknowledged

A complete OPEN group enters SEALING when all of these hold:

* no SEALING or SEALED group at the same base holds any of its lines
* no complete OPEN group at the same base that holds any of its lines
  completed before it
* the log index it would take belongs to no SEALING or SEALED group

One group enters SEALING per cycle. Among groups that share no line, the
order is free. The second condition keeps in-place writes of one line in the
order in which their groups completed, and prevents a group from being
overtaken without limit by later overlapping groups.

A SEALED group is released when all its line writes are acknowledged. An
OPEN group is aborted when its timer passes ``TIMEOUT`` x 64 cycles before it
completes. The ``TIMEOUT`` that applies is the one the core holds when the
opening beat opens its slot, and the group keeps it until it completes or
aborts, whatever is later written to ``TIMEOUT`` and across ``presetn``. A
group that opened with ``TIMEOUT`` at 0 therefore never times out, also once
``presetn`` has restored the reset value, and a group that opened with a
nonzero value aborts at that value even if ``TIMEOUT`` is 0 by then. The abort
happens between ``TIMEOUT`` x 64 and ``TIMEOUT`` x 64 + 72 cycles after its
opening beat opened its slot. An aborted group writes nothing to media and its
completion has status 1. A timeout
that falls in the same cycle as the beat that completes the group loses, and
the group goes on to seal.

Staging
-------

Staging has four banks. A line's beat ``b`` is in bank ``{line[0], b}`` at
word ``{tag, line[3:1]}``, so a burst of beats rotates through the banks.
Each bank serves one access a cycle: a host write first, then a forward
read, then a commit read. A commit read that has lost its bank to a forward
read goes ahead of the next forward read of that bank, so forwards cannot
hold a commit back for more than a cycle. A forwarded read can therefore be
delayed by a write or by a commit beat on its bank, and the six-cycle latency
is stated without such contention.

Resets of one domain
--------------------

No port takes a transfer while the logic behind it is in reset. Every
crossing FIFO is cleared on both sides and held until both of its sides are
out of reset, so no Gray pointer survives on one side alone.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ``rst_core_n``
     - Every group is dropped without a completion, and the queued media
       writes and reads are lost. A line already started on ``media_wr``
       finishes. The host ports stay not ready until the settings have been
       reloaded from the registers and the media domain's count of
       unacknowledged writes is zero, so that no late acknowledge meets a new
       group with the same tag. A media reset clears that count, so during
       one the write port opens once the settings are reloaded, while
       ``host_rd_ready`` stays 0 as long as the read path is held. If
       ``presetn`` is still asserted, the reload and the ports wait for it to
       end. The sequence number and log index
       are cleared, ``STATUS.LOADED`` is 0 and opening beats wait until a
       ``LOAD`` reaches the core, one written during the reset included.
       ``ENABLE`` keeps its register value and still applies. Counters clear.
   * - ``rst_media_n``
     - Both sides of every crossing FIFO, the credits and the unacknowledged
       count are cleared. Reads queued towards media are dropped and
       counted in ``CNT_READS_DROPPED`` (the entries that the core side held
       when it saw the reset, which can include up to three that had just
       left). ``host_rd_ready`` is 0 while the read path is held. Host writes
       go on into staging. After the release the commit engine replays, in
       sequence order, the record of every SEALING group and the lines of
       every SEALED group with their acknowledge counts cleared.
       Acknowledges for writes sent before the reset are not expected and
       are dropped.
   * - ``presetn``
     - Registers return to their reset values, counters clear and the core
       takes the reset settings, so ``ENABLE`` is 0 and opening beats wait.
       Groups already open finish, as far as their beats are not behind a
       waiting opening beat, each under the timeout it opened with. A group
       whose beats wait behind an opening beat ends by that timeout or, if it
       opened with ``TIMEOUT`` at 0, once software sets ``ENABLE`` again. The
       core's sequence number, log index, log base and log size are left as
       they are, so records go on in the same log.
