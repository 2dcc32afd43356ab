Protocol models of the write-group unit
=======================================

The ordering rules of the write-group unit are checked with two explicit-state
models, written in Murphi and run with rumur. The message model follows every
write beat, read, intent record, line write and acknowledge as a message
between the host, the unit and the memory controller, one rule per message.
The pipeline model follows the unit clock by clock, from the write and read
input registers through the group table, the conflict decision, the staging
banks and the commit engine to the media write port. Both are cut to the
smallest size at which requests collide: two or three tags, two lines of one
base, two log slots and one or two reads.

The rules modelled are those of *Interface of the write-group unit* (sections
Host write port, Host read request port, Order on the port, Media acknowledge,
Log, Group life cycle and Resets of one domain) and of *Specification of the
write-group unit* (sections Conflict decision, Staging banks and arbitration,
Sealing and the intent record, Commit path). Five rules were changed or added
after the models found counterexamples against the earlier text, and the
models check the rules as they now stand. Each earlier rule is kept behind a
switch so that its counterexample can be shown again.

Message model
-------------

The message model is ``model/wgu_messages.m``. Its state is the group table,
staging, the host's view of its groups, the queues between the unit and the
memory controller, and what media holds.

The host presents one beat at a time at the head of the in-order write port,
and a beat that waits holds every beat behind it. The opening beat of a group
is beat 0 of its lowest line, and the other beats follow in address order,
because the order of beats within a group changes no outcome the model checks.
The host opens a tag again only after it has taken the completion of the
previous group on that tag. It presents reads of any line at any time, one at
a time.

Each tag has an entry with its state, base, expected and received bitmaps,
sequence number, log index, record flag and counts of lines sent and
acknowledged. The completion order of complete OPEN groups is a list. A group
enters SEALING by the three sealing conditions, and any eligible group may go
first. The commit engine queues the oldest unsent record ahead of any line, and
the next line of the oldest live group with unsent lines once that group is
SEALED. Reads that match a SEALED group are queued for staging in decision
order, and a slot is not reopened while such a read is pending. Other reads
are queued for media.

On the media side a write passes through the write queue, then the sender's
registers, which hold one whole write, then the controller, which holds up to
two writes and writes them in any order. Each written write returns an
acknowledge, and acknowledges reach the unit in any order. The media domain
counts writes from the cycle they are sent until their acknowledge. A line is
one message that stands for both of its beats, so a line that has started
always finishes.

A core reset drops every group, the write queue, the read queues and the
completion queue, and it discards a write held in the sender's registers,
which has not started. The controller and acknowledges on their way are kept,
and the host ports stay not ready until the count of outstanding writes is
zero. A media reset clears the write queue, the sender, the controller, the
acknowledges, the count and the media reads, clears the record flag of every
SEALING group and the line counts of every SEALED group, and lets the commit
engine replay. Each reset takes one step, which stands for
the whole time the reset is asserted. Any OPEN group that is not complete may
time out at any step, if it opened with the timeout on.

Software may write ``ENABLE`` to 0 once a run, and opening beats wait while it
is 0. Software writes it back to 1 when no group is OPEN, or earlier if an
opening beat that the host presented before ``ENABLE`` fell waits at the head
of the port, because the groups behind that beat cannot finish. The host
presents no opening beat while ``ENABLE`` is 0 and one of its groups still has
beats to send, and none while ``OPEN_LIMIT`` of its groups have no completion
and one of them still has beats to send.

A ``presetn`` also takes ``ENABLE`` to 0, and it sets the core's ``TIMEOUT`` to
its reset value, which is not 0. Each group takes the timeout setting, on or
off, that the core holds when it opens, and only a group that opened with the
timeout on can time out. Software may also turn the timeout on or off once a
run.

A message that a state does not expect is an error. This covers a beat that is
dropped although its group was not aborted, an acknowledge that matches no
group unless it belongs to a write sent before a core reset, an acknowledge of
such an old write that is matched to a new group, and a completion for a group
that the host does not hold.

Data are followed by identity rather than value. Each opening of a tag flips a
generation bit, which every beat carries into staging, so a read or a commit
read that finds another generation has read another group's data. Media holds,
for each line, the sequence number of the last group that wrote it, and each
log slot holds the sequence number of its record. The fields of a FREE entry,
an empty register or queue place, and the staging of a FREE slot without a
pending forward are undefined, so that idle state has a single value. The
writes in the controller and the acknowledges on their way are kept sorted for
the same reason, since their order carries no meaning.

Every rule of the message model changes the state, except the one that marks
the quiescent state, and the budgets of openings, reads, timeouts, resets and
``ENABLE`` writes only run down, so every run ends. A run that ends anywhere
but in the quiescent state, with every slot FREE, every queue empty and the
host idle, is reported as a deadlock. Every complete group
therefore seals and every read is answered on every path, and no fairness
assumption is needed.

Pipeline model
--------------

The pipeline model is ``model/wgu_pipeline.m``. One rule is one ``clk_core``
cycle, and its parameters choose the host's write beat, the host's read, the
acknowledge that arrives and the group that times out. Group state is read as
it stood at the rising edge and written at the next one. The model has two
tags, two lines at one base, four banks and two log slots.

.. list-table::
   :header-rows: 1

   * - stage
     - work in the cycle
     - waits for
   * - write input register
     - takes a beat from the host
     - a waiting opening beat
   * - write decode
     - checks the beat against its slot, opens the slot, sets the received bit
       and loads the staging write register
     - slot FREE with no forward pending, ``OPEN_LIMIT``
   * - staging write
     - writes bank ``{line[0], beat}``
     - nothing, writes go first
   * - forward read
     - reads beat 0, then beat 1 in the next free cycle of its bank
     - a write to its bank
   * - commit read
     - reads both beats of the next line of the oldest live group
     - a write, or a forward that has not yet held it back
   * - media write port
     - takes one write a cycle, a pending record ahead of a read line
     - two writes already in flight
   * - acknowledge
     - one a cycle, of any write in flight, SEALING to SEALED or a line count
     - nothing
   * - conflict decision
     - stall, forward or media against SEALING and SEALED entries
     - a SEALING match, the forward register still busy
   * - sealing
     - the lowest eligible tag enters SEALING and takes the sequence number
       and log index
     - the three sealing conditions
   * - open timeout
     - frees an OPEN group that is not complete after this cycle's beat
     - once a run

The only bypass is the one that the forward stream needs. A new forward is
decided in the cycle in which the previous one reads its second beat, so a
stream returns one line every two cycles. A read that waits for a SEALING group stays
in front of the decision and is decided again in every cycle, which gives the
same order as holding it in the decision register.

An idle cycle leaves the state as it was. Apart from idle cycles every cycle
moves a budget, a group or a pipeline register forward, so a state that can
only repeat itself is a deadlock unless it is quiescent. Rumur reports such a
state. A group that waits for an acknowledge is not reported while the
acknowledge can still arrive, which stands for the fairness of the memory
controller. Starvation inside the unit is checked with a bounded counter
instead, which fails when a commit read loses its bank to forward reads in
more than one cycle.

Properties
----------

.. list-table::
   :header-rows: 1

   * - kind
     - property
     - models
   * - ownership
     - no two SEALING or SEALED groups at one base share a line
     - both
   * - data
     - a forward returns the staged data of the group it matched, and that
       group is the last to have sealed the line
     - both
   * - data
     - a commit read returns the staged data of its own group
     - both
   * - data
     - a media read returns data no older than the last group released before
       the read was decided
     - messages
   * - data
     - a line is written in place only while the log holds its group's record
     - both
   * - data
     - a line write never carries a lower sequence number than media holds for
       that line, so media holds lines in sealing order
     - both
   * - data
     - no record overwrites the record of a SEALING or SEALED group
     - both
   * - data
     - a completion with status 0 finds every line of its group on media
     - messages
   * - order
     - records leave the sender in sequence order, lines in sequence and line
       order, from each media reset on
     - messages
   * - order
     - no complete group is overtaken by a later complete group that shares a
       line with it (a counter that must stay at 0)
     - messages
   * - protocol
     - no message arrives that its state does not expect
     - both
   * - deadlock
     - every run ends quiescent, so every complete group seals and every read
       is answered or dropped by a reset
     - both
   * - progress
     - a commit read loses its bank to forward reads in at most one cycle
     - pipeline

Decisions
---------

The interface document leaves some behaviour to the implementation or to the
system, and the models fix it as follows.

* An acknowledge that reaches the core after a core reset for a write sent
  before it is dropped and counted in ``CNT_ACK_ERRORS``. The model accepts it
  and fails only if such an acknowledge is matched to a group.
* A media reset makes the controller lose its queue, and the controller sends
  no acknowledge after the reset for a write taken before it. If it did, the
  line count of a SEALED group would take an old line acknowledge for a
  replayed line and release the group before the replayed line is written.
* A read dropped by a media reset or lost in a core reset is never answered,
  and the host must issue it again. The models count such a read as finished.
* After a core reset software loads a sequence number and log index that
  continue the ones in use before it.
* At a core reset the host withdraws the beat and the read it was presenting.
* The core reset reaches the media side within its one step. A write that the
  sender starts while the reset is on its way there is, in the model, sent
  before that step, so it is counted and finishes like any started line.
* Software sets ``ENABLE`` again only when no group is OPEN, and excepts only
  the groups held behind an opening beat that was presented while ``ENABLE``
  was 1. The ``CTRL`` row excepts every group held behind a waiting opening
  beat, which would leave the host's own rule for ``ENABLE`` unchecked.
* Among eligible groups the message model lets any group seal first, and the
  pipeline model seals the lowest tag as the specification states.
* A group keeps the ``TIMEOUT`` that the core held when it opened, also
  across ``presetn``, as *Interface of the write-group unit* states in section
  Group life cycle. A group that opened with the timeout off and whose beats
  wait behind an opening beat after ``presetn`` is therefore not ended by the
  reset value of ``TIMEOUT``, and it finishes only because software sets
  ``ENABLE`` again.
* The clock crossings, credits and the controller's latency are any number of
  steps. The pipeline model's acknowledge can come in the cycle after its
  write, which is earlier than any real crossing allows.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - case
     - earlier rule
     - rule checked now
     - switch
   * - late write after a core reset
     - a write that the sender has fetched is sent after a core reset, and
       writes are counted from the cycle they are sent
     - a write that has not started when the core reset reaches the media side
       is discarded, and writes are still counted from the cycle they are sent
     - ``CORE_RESET_DISCARDS_UNSTARTED``
   * - write port held by an opening beat
     - no rule for the host
     - the host presents no opening beat while ``OPEN_LIMIT`` of its groups
       have no completion and one of them still has beats to send
     - ``HOST_OPENS_WITHIN_LIMIT``
   * - write port held while ``ENABLE`` is 0
     - groups already open run to their end, so software may wait for them
       before it sets ``ENABLE`` again
     - groups already open run to their end, as far as their beats are not
       behind a waiting opening beat
     - ``HELD_GROUPS_EXCEPTED``
   * - opening beat presented while ``ENABLE`` is 0
     - no rule for the host
     - the host presents no opening beat while the unit is not enabled and one
       of its groups still has beats to send
     - ``HOST_OPENS_WHILE_ENABLED``
   * - group held across ``presetn``
     - the reset value of ``TIMEOUT`` ends a group held behind a waiting
       opening beat after ``presetn``, so software may wait for every open
       group
     - a group keeps the ``TIMEOUT`` it opened with, and software excepts a
       group held behind an opening beat that was presented while ``ENABLE``
       was 1
     - ``HELD_GROUPS_EXCEPTED``
   * - commit read starved
     - a commit read always yields to a forward read
     - a commit read that has lost its bank to a forward read goes ahead of the
       next forward read of that bank
     - ``COMMIT_READ_AGES``

Late write after a core reset. A group enters SEALING, and the sender fetches
its record into its registers while the controller returns no credit. The
core is then reset. Nothing had been sent, so the count of outstanding writes
is zero and the host ports open again. The host reopens the same tag, and the
new group seals and queues its record behind the old one. When a credit
arrives the old record is written and acknowledged, and its acknowledge finds
the new group SEALING with its record sent. The new group becomes SEALED
before its own record is acknowledged, and its lines can reach media before
their record. With the log wrapped the old record can also overwrite a live
one. The trace has 18 steps.

The core reset now discards a write that is buffered on the media side and
has not started when the reset arrives there. The old record is gone before
the host ports reopen, so it can never be sent against the new group. A write
that has started was counted when it was sent, and the host ports stay closed
until its acknowledge has returned, so the count can still start at the send.
Counting from the fetch also removes the trace, but it keeps the host ports
closed until the controller returns credits, which the unit does not bound.

Write port held by an opening beat. With ``OPEN_LIMIT`` at 2 and ``TIMEOUT``
at 0 the host opens tag 1 and tag 0 with one beat each and then presents the
opening beat of tag 2. That beat waits for a free slot, the remaining beats of
tags 0 and 1 wait behind it, and no slot is ever freed. With the timeout on,
both groups are aborted instead. The trace has 8 steps. The unit cannot let
beats pass a waiting opening beat, so the rule is placed on the host.

Write port held while ``ENABLE`` is 0. The host opens tag 1 with one beat and
presents the opening beat of tag 0, and software then writes ``ENABLE`` to 0.
The opening beat waits and the rest of tag 1 waits behind it. Software that
waits for the open group to run to its end before it sets ``ENABLE`` again
waits for good with the timeout off. The trace has 7 steps. The host presented
the opening beat before ``ENABLE`` fell and cannot take it back, so the
``CTRL`` row now promises that open groups run to their end only as far as
their beats are not behind a waiting opening beat. The model's software
excepts such a group and sets ``ENABLE`` again.

Opening beat presented while ``ENABLE`` is 0. The host opens tag 1 with one
beat, software writes ``ENABLE`` to 0, and the host then presents the opening
beat of tag 0. The rest of tag 1 waits behind that beat, and software that
waits for tag 1 before it sets ``ENABLE`` again waits for good. The trace has
7 steps. Here the host could have held the opening beat back, so the rule is
placed on the host.

Group held across ``presetn``. This earlier rule was a reading of this
document, not of the interface, which did not say which ``TIMEOUT`` applies to
an open group. The host opens tag 1 with one beat while the timeout is off and
presents the opening beat of tag 0, and ``presetn`` then takes ``ENABLE`` to 0
before the unit takes that beat. The beat waits and the rest of tag 1 waits
behind it. Tag 1 keeps the timeout off that it opened with, so software that
waits for every open group before it sets ``ENABLE`` again waits for good. The
trace has 7 steps. It is the trace of the write port held while ``ENABLE`` is
0, with ``presetn`` in place of the write, and the same exception in
software's rule removes it.

Commit read starved. Tag 0 with line 0 is SEALED and its commit read waits for
bank 0 while forwards of line 0 stream from banks 0 and 1. A forward reads
bank 0 in one cycle. In the next, a host write of beat 0 of line 0 of another
group takes bank 0 while the forward reads bank 1 and the next forward is
decided, and in the cycle after that the new forward reads bank 0. Bank 0 is
then taken in every cycle, and the commit read loses it for as long as the
pattern lasts (three cycles with the model's two reads). The group is not
released, and overlapping groups and its log slot wait with it. With the
changed rule a forward is delayed by at most one cycle for each commit beat on
its bank. That delay is contention, which the six-cycle latency excludes.
Host writes to one bank in every cycle can still hold a commit read back, and
those need repeated beats.

Results
-------

``make model`` ran every configuration with rumur 2025.02.02, two threads and
the C compiled with ``-O2 -mcx16``, on a shared machine. Every run found no
error. Settings not listed are those in the model file: three tags, one base,
two lines, two log slots, ``OPEN_LIMIT`` 3, one timeout, no ``ENABLE`` write, no
``presetn``, the timeout on, a write queue of three and two writes in the
controller.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - seconds
   * - ``messages_traffic``
     - 4 openings, 1 read, no reset
     - 3,445,440
     - 76
   * - ``messages_reads``
     - 3 openings, 2 reads, no reset
     - 2,207,352
     - 52
   * - ``messages_bases``
     - 3 openings, 1 read, 2 bases, no timeout, no reset
     - 3,901,096
     - 91
   * - ``messages_open_limit``
     - 4 openings, 1 read, ``OPEN_LIMIT`` 2, no timeout
     - 740,822
     - 16
   * - ``messages_enable``
     - 3 openings, 1 read, one ``ENABLE`` write of 0
     - 1,448,370
     - 37
   * - ``messages_core_reset``
     - 3 openings, 1 read, 1 core reset
     - 1,373,400
     - 37
   * - ``messages_media_reset``
     - 3 openings, 1 read, 1 media reset
     - 1,805,730
     - 47
   * - ``messages_both_resets``
     - 2 tags, 3 openings, 1 read, 1 core and 1 media reset
     - 2,374,435
     - 35
   * - ``messages_apb_reset``
     - 3 openings, 1 read, 1 ``presetn``, the timeout off at the start and
       written once
     - 8,131,244
     - 193
   * - ``pipeline``
     - 2 tags, 3 openings, 2 reads, ``OPEN_LIMIT`` 2, one timeout
     - 725,162
     - 112

``make model-counterexamples`` turns each switch off and passes only when the
expected error appears. The checker stops at the first error, so the length
of its trace is given rather than a state count. The search runs on two
threads, so a trace can differ in length from one run to the next.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - error
     - trace steps
   * - ``fault_unstarted_write_kept``
     - 2 tags, 2 openings, 1 core reset
     - stale record acknowledge accepted
     - 18
   * - ``fault_open_limit``
     - ``OPEN_LIMIT`` 2, no timeout
     - deadlock
     - 8
   * - ``fault_enable_wait``
     - 2 tags, 2 openings, no timeout, software waits for every open group
     - deadlock
     - 7
   * - ``fault_opening_while_disabled``
     - 2 tags, 2 openings, no timeout, no host rule for ``ENABLE``
     - deadlock
     - 7
   * - ``fault_presetn_enable_wait``
     - 2 tags, 2 openings, 1 ``presetn``, the timeout off at the start,
       software waits for every open group
     - deadlock
     - 7
   * - ``fault_commit_starved``
     - pipeline
     - forwards hold a commit read back
     - 10

Each kind of check was also seen to fail once on a copy of a model with one
rule taken out: the reopen guard on pending forwards, the first sealing
condition, the completion order, the replay after a media reset and the commit
of lines. Those copies are not kept.

Three sizes ran past five minutes and were cut to the runs above. They were
the message model with three tags, four openings and two reads, the message
model with three tags, three openings, two reads and both resets, and the
pipeline model with three tags.

What the models leave out
-------------------------

* Groups of more than two lines, more than three tags, and the pipeline model
  with more than two tags or more than one base. The base compare itself is an
  equality and is left to the testbench.
* Repeated beats, malformed opening beats, beats for another base and tags of
  ``GROUPS`` or more, which are dropped by rule and cannot change group state.
* The two beats of a line on the media port, credits and their counts, which
  are any delay in the models, and the CRC and record fields. A core reset
  between the two beats of a line is left to the testbench.
* Back-pressure from ``host_rsp_ready`` and ``host_done_ready``, and the
  completion queue in the pipeline model.
* ``LOAD``, the counters and the settings other than ``ENABLE``,
  ``OPEN_LIMIT`` and whether ``TIMEOUT`` is 0. ``presetn`` is modelled only
  by its effect on ``ENABLE`` and ``TIMEOUT``, in one configuration.
* The sequence number does not wrap and the log has two slots instead of at
  least 64.
* Resets in the pipeline model, and any step inside a reset. Each reset is one
  step, so a transfer in the first cycle after a reset is left to the
  testbench.
* Timer values. A timeout may happen at any step, once a run.

Forwarding off
--------------

``FORWARD_DISABLE`` (release 1.2) is in the pipeline model. The core's copy can
change at any cycle, at most ``FORWARD_OFF_CHANGES`` times a run, and each
decision loads it into the decision register. A read decided as a forward under
1 makes no staging request and waits until its group leaves SEALED. It is then
queued to the memory controller, which answers with the newest acknowledged
write of the line. A read decided under 0 must return both beats from staging
and never go to media, a read decided under 1 must never read staging, and a
read that waited must return its group's data or that of a later group
acknowledged before the read reached the controller.

With the bit held at 0, ``pipeline`` gives the 725,162 states of release 1.1.1
in 101 s. ``pipeline_forward_set`` (bit at 0, one change) gives 1,163,680 states
in 169 s and ``pipeline_forward_cleared`` (bit at 1, one change) 1,288,456
states in 205 s, both without the timeout, which only ends OPEN groups. A run
with two changes passed 1.6 million states after 286 s and was cut to these two.
With the live copy in place of the register, ``fault_forward_dropped`` sends a
read to media after its beat 0 (11 steps) and ``fault_waiting_read_forwarded``
lets a read decided under 1 read staging after ``presetn`` (8 steps).
``fault_waiting_read_overtaken`` shows a waiting read answered by a later group
(18 steps). The model leaves out the counters, the settings handshake, resets
while a read waits, and credits and back-pressure on media reads.

In release 2.0 the wait's exit to media is a register of its own in the RTL,
and the model took that change first. A waiting read whose group leaves
SEALED is marked released and queued to the controller at that edge, and it
holds the decision register for one more cycle, so the next read is decided
at the following edge, as the exit register does in the RTL. The model also
names four cases that each run must reach, as covers, and a cover that no
state reaches fails the run: a decision of a new read in the cycle of a
group's release, a forward decided in that cycle (design review F5), a
decision of a new read in the cycle of a change of the core's copy, and both
at once. A read that stalls on a SEALING group is decided again in every
cycle of the model while it stays in the decision register of the RTL, so the
read carries a flag that keeps it out of the covers once it has stalled. The
last two covers hold trivially in the run with no change.

``pipeline`` now gives 751,338 states in 102 s, ``pipeline_forward_set``
1,236,712 in 169 s and ``pipeline_forward_cleared`` 1,402,664 in 179 s, each
with every cover reached, and every counterexample of ``make
model-counterexamples`` is still found. A copy of the model in which no new
read may be decided in a cycle with a release or a change of the copy, run
with the settings of ``pipeline_forward_set``, failed with all four covers
unhit (1,142,220 states), and the first cover statements, which counted a
stalled read, would have passed there (design review, finding H2).

Two changes of the copy within a run are checked by two runs outside ``make
model``, each started alone with a time limit of three hours
(``make model-run-pipeline_forward_twice MODEL_TIME_LIMIT=10800``). A fifth
cover, a decision of a new read in the cycle of the second change, holds
trivially in runs that allow fewer than two. ``pipeline_forward_twice`` (bit
at 0, then 1, then 0) gives 2,103,508 states in 341 s and
``pipeline_forward_twice_cleared`` (1, 0, 1) 2,269,460 states in 440 s, both
without the timeout, with no error and every cover reached (run
``model-forward-twice``). A copy that allows only one change, run with two
allowed, fails on the fifth cover alone.

Running the models
------------------

``make model`` builds and runs every configuration in ``build/model`` and
fails on any error, any deadlock or any run past 300 seconds, as it does when
rumur is not installed. ``make model-counterexamples`` fails unless every
earlier rule still shows its counterexample. Neither runs in CI. The models
need the Debian package ``rumur`` and a C compiler, and each run uses two
threads. A trace is left in ``build/model/NAME.log``.
