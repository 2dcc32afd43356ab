Design review
=============

Before design work the plan was checked by working concrete cases through it
and recomputing its budgets. Each row gives a case that failed on the plan,
its severity, the change that was made, and the testbench run or flow step
that covers it. Runs are named as the testbench names them. Each row says
what the covering run gave and in which record of *Runs* it stands. The
testbench results are those of the sign-off bench check on the RTL of commit
124f838, where all twelve runs pass.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Group A (tag 0, base X) has sent line 0 when group B (tag 1) opens at
       base X. If B's opening beat is held, A's remaining beats queue behind
       it on the in-order write port and A times out. Small groups that follow
       each other at one base fall to 2.4 cycles a beat or worse.
     - high
     - Opening beats are always taken. A complete group waits to seal while a
       SEALING or SEALED group at its base holds any of its lines, and the
       matcher compares only those two states. The open timer stops once the
       group is complete.
     - ``test=same_base``, interleaved groups at the largest timeout both
       completing in sealing order, and sequential groups at one base.
       Passes.
   * - R2
     - With an address register and a read capture register in the channels
       added to input, decision, SRAM, bank mux and output, a forward takes
       seven cycles.
     - high
     - Five registers. The SRAM address comes from the decision register
       through the bank arbiter, and the channels hold no read capture
       register.
     - ``test=forward``, figure ``forward_latency_cycles`` at most 6 with idle
       banks. The placed path report at SS (``report-paths`` step) for the
       decision register to the SRAM address and the SRAM to the bank mux
       register. ``forward_latency_cycles`` is 5. Placed at SS the two paths have +286.7 ps and +274.7 ps (``place-groups-24``).
   * - R3
     - A media reset clears only the media side of a Gray-pointer queue. With
       both pointers at 72 and the core writing entry 73, the media side
       restarts at 0 and sees 73 entries, so old lines and records go out
       again, and old acknowledges mark a SEALING group SEALED before its own
       record is acknowledged.
     - high
     - Each reset is synchronized into the domains that share a crossing
       with it, and each side of every crossing queue is held while either
       domain is in reset. Each
       group's send and acknowledge progress is cleared and replay starts
       after the release. Reads queued for media are dropped and counted.
     - ``test=media_reset``, a media reset after the pointers have wrapped
       with a group sealing during it and a host access in the first cycle
       after release. The checker fails any write that is not a replay of a
       live group, any line ahead of its record's acknowledge, and any read id
       issued twice. Passes.
   * - R4
     - Tag 3 is SEALING with its record at the controller when the core
       resets alone. Tag 3 reopens and seals, and the late acknowledge of the
       old record marks the new group SEALED before its own record is
       acknowledged.
     - high
     - A count of unacknowledged writes in the ``clk_media`` domain, which the
       core reset does not clear, must reach zero before the host ports are
       ready again.
     - ``test=core_reset``, acknowledges 200 cycles late and the same tags
       reopened in the first cycle after release. The checker fails any
       in-place write before the new record's acknowledge and any completion
       before the group's own acknowledges. Passes.
   * - R5
     - The sequence number restarts at zero after a core reset, so recovery
       takes an incomplete old record (500) as newer than a complete new one
       (0) at the same base.
     - medium
     - Software loads the sequence number and log index through the
       registers, and after a core reset the unit waits for ``LOAD``. The
       number is 32 bits and compared modulo 2^32.
     - ``test=core_reset``, sequence numbers on log beats continue from the
       loaded value. Passes.
   * - R6
     - After a core reset alone the core's copy of the settings is back at
       its reset values while the registers still read the programmed ones,
       so an abandoned group is held for the default timeout.
     - medium
     - The core reloads every setting from the registers by the handshake
       after its reset, and the host ports stay not ready until it has.
     - ``test=timeout``, a short timeout programmed, the core reset alone, a
       group opened in the first cycle after release and its beats withheld,
       abort expected at the programmed timeout. Four-state reset check with
       the core released before ``presetn``. Both pass.
   * - R7
     - The 80 ps skew target allows the 288 ``return_in`` registers to sit
       54 ps from the port registers' mean, which fails sign-off's port
       register check (30 ps on this kit).
     - high
     - Port and return registers of each clock are on balanced branches
       within 30 ps of their own mean at every corner. The 80 ps target holds
       for the other unscheduled sinks.
     - Sign-off clocks check at each corner, and the skew script's list of
       port register arrivals against their mean. Routed and extracted, the port and return registers lie within 8.9 ps of their mean at SS and 7.6 ps at FF (``route-macro-pitch``). The sign-off clocks check on the final layout is in ``signoff-first-pass``.
   * - R8
     - Channels of 14 um leave rows of 259 sites or fewer, which get no tap
       cells and must be blocked, so the channel registers and hold buffers
       have no place.
     - medium
     - Channels of 20 um with rows of 16 um after 2 um halos, a west band of
       20 um, and the register files in a column at the east edge with rows
       beside them.
     - Floorplan check (``check-floorplan`` step), channel report of row
       length in sites and registers placed in each channel. Passes, with rows of 295 sites and 1,397 and 1,804 registers in the two channels (``place-groups-24``).
   * - R9
     - The one scheduled group (SRAM clock 60 ps early) had no path that
       needed it, since the staging read had about 470 ps of slack
       (estimate), and one offset does not hold at both corners (an 82 ps
       stage at SS is 43 ps at FF).
     - medium
     - The SRAM clock and the register file write clock are scheduled early
       for the hold at their inputs at FF, with the planned latency stated at
       SS and at FF. Further groups come only from placed path reports.
     - Schedule script at SS and FF, each group within 15 ps. FF hold report
       on the SRAM inputs with and without the offset. Hold account by cause.
       Every scheduled pin lies within 8.8 ps of its plan at SS and FF after the ECO stage, and the hold account gives 5 buffers on macro paths. The FF hold report gives +36.2 ps or more at every macro as built, and -15.8 to -8.3 ps at the register file write inputs without the offset (``clock-schedule-eco``).
   * - R10
     - Only the SRAM clock pins were taken off before the tree, so the
       register files' ``wclk`` and ``rclk`` would get a separate macro tree
       about 150 ps early, beyond the 80 ps target and 150 ps off the write
       path into the register files.
     - medium
     - All sixteen macro clock pins are taken off before the tree is built
       and hung at their planned latency afterwards.
     - Clock tree step's log, showing no macro tree. Skew script listing every
       macro clock pin against the flop mean. No macro tree forms, and the clock report lists every macro clock pin against the flop mean (``clock-schedule``).
   * - R11
     - One beat per 1.4 cycles holds only for groups of five lines or more.
       An n-line group costs 1.25 x (2n+1)/2n core cycles a beat on the media
       port, 1.875 for one line and 1.406 for four.
     - low
     - The condition is stated in *Specification of the write-group unit*,
       section Media port rate, and the workload uses groups of 5 to 16 lines.
     - ``test=workload``, figure ``sustained_cycles_per_1000_beats``.
       ``test=group_sizes`` at 4, 5 and 16 lines, a figure each. 1,320 cycles for the workload, 1,405 at 4 lines, 1,373 at 5 and 1,288 at 16.

Second review of the plan
-------------------------

A second reading of the plan found five more cases. Each is now settled in
*Interface of the write-group unit*, and the fix below is the rule stated
there.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The media port has sent beat 0 of a line and beat 1 is still queued
       when the core resets alone. Clearing the queue loses beat 1, and the
       controller holds half a line that it never acknowledges. Counted at
       beat 0, the unacknowledged count never reaches zero and the host ports
       stay closed. Counted at beat 1, they reopen while the controller still
       waits.
     - high
     - Both beats of a line are fetched into ``clk_media`` registers before
       the first is sent, and the core reset clears neither these registers
       nor the sender, so a started line always finishes. A write that is
       only partly fetched is discarded.
     - ``test=core_reset``, a core reset between the two beats of a line.
       Passes. The run cuts the core reset at the first beat of a line three times.
   * - S2
     - At one base, A (line 0) is SEALED and B (lines 0 and 1) is complete and
       waits for it. C (line 1) completes later, overlaps nothing live and
       seals first. Then D (line 0) seals once A is released, and so on. Under
       steady updates B never seals, and with its timer stopped it never
       completes. If traffic stops, B seals last and writes line 1 with data
       older than C's.
     - high
     - A complete group also waits for every older complete group at its base
       that holds any of its lines. The order of completion is recorded per
       slot.
     - ``test=same_base``, overlapping groups that must not overtake an older
       complete group. Passes, with a sweep over every ordered pair of slots.
   * - S3
     - With ``host_rsp_ready`` registered, the unit sees an acceptance one
       edge late. A beat taken at one edge is offered again at the next, or
       the unit moves on while the pin is 0 and a beat is lost. Offering each
       beat for one cycle only halves the rate to one line per four cycles.
       ``host_done`` has the same fault.
     - high
     - ``host_rsp_ready`` and ``host_done_ready`` drive the enable of their
       port's output registers directly, within the 400 ps input budget.
     - ``test=forward``, both ready inputs toggled at random. Passes.
   * - S4
     - The log has a start but no end. Five-line groups write about 2.3 GB/s
       of records, so a 64 MiB log is full in about 29 ms. Counting on
       overwrites host data, and a plain wrap overwrites records of groups
       that are still being committed.
     - high
     - ``LOG_BASE`` and ``LOG_SLOTS`` set the log, the index wraps from
       ``LOG_SLOTS``-1 to 0, and a group does not seal while the index it would
       take belongs to a SEALING or SEALED group.
     - ``test=log_wrap``, wrap at ``LOG_SLOTS`` and hold-back while the slot is
       owned by a live group. Passes.
   * - S5
     - ``presetn`` alone in mid-traffic returns the sequence number, log
       position and enable to their reset values. If the core takes them, the
       next record gets a reset sequence number at the reset log address, so
       recovery orders it before older ones and the record overwrites what was
       there. If a cleared enable stops the core, a half-written group stays
       and reads stall.
     - high
     - ``presetn`` leaves the core's sequence number and log index as they
       are, since only ``LOAD`` sets them. A cleared ``ENABLE`` only holds
       opening beats, and groups already open finish.
     - ``test=apb_reset``, sequence number and log index unchanged and open
       groups finishing. Passes.

Review of the clock gating plan
-------------------------------

The plan of section *Clock gating* of the specification (release 1.1) was
reviewed in the same way, by working concrete registers, cycles and modes
through it and recomputing its counts, with only the requirements and the
plan in hand. The counts held (384 gates, 15,098 of 18,397 register bits,
82.1%), as did the reset release of a gated counter, the skid buffers and the
line queue bypass, the age matrix rows, scan shift and capture with every test
enable on ``scan_en``, the gate latch's timing, and the crossing queues whose
storage is written through a gate. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate that clocks many flops leads them by the gate and the buffers of
       its branch, not 30 to 40 ps: ``head_beat`` has 319 flops behind one
       gate, and 178 gates clock more than 32 flops. ``head_load`` loses that
       lead from its enable path, against +74.5 ps of setup slack in release
       1.0.
     - medium
     - The tree stage builds each gate's branch and times the enables with
       propagated clocks before repair; an enable path that fails there is
       repaired like any other path.
     - Tree stage timing and sign-off setup at SS. In run ``gate-trial-1`` the
       worst path after the tree was the enable of ``u_write_in``'s first skid
       gate, -98.9 ps before repair, and the stage's setup repair ended at
       +21.0 ps.
   * - G2
     - At placement the clocks are ideal, so a gate's clock pin arrives with
       its registers and the enable paths are timed without the lead.
     - medium
     - Placement sets each gate's clock pin 60 ps early while clocks are ideal
       (``gate_lead``).
     - The placed timing report. Run ``gate-trial-1``: 384 gates set early,
       placed worst slack +18.5 ps at SS.
   * - G3
     - The deepest enables (``line_pop``, ``line_ack``, ``decision_load``,
       ``head_load``, ``free_now``, ``seal_now``) are argued by logic depth
       only, with no slack figure.
     - medium
     - Their paths are timed after the tree; an earlier, wider enable is used
       only where a path report calls for it.
     - Tree stage and sign-off setup at SS (G1).
   * - G4
     - The 570 ps left by the input budget of ``host_rsp_ready`` is counted at
       a register, but the read response gates lead their registers and add
       the gate's setup.
     - low
     - The budget is timed at the gate's enable pin by the port constraints,
       like any input path.
     - Sign-off setup at SS on the ``host_*`` input group.
   * - G5
     - The balance rule "within the skew bound of the free-running ones"
       allows a gated branch 80 ps after a free-running one that is itself
       40 ps from the earliest, 120 ps in all; and a skew figure taken at the
       tree's sinks sees the gates, not the 13,698 registers behind them.
     - medium
     - Skew is judged over every register clock pin of a clock, gated or not,
       against 80 ps, and the clock report prints each gate's mean register
       arrival against the port registers' mean.
     - Clock report on the routed database. Run ``gate-trial-1``: 18,397
       register pins, ``clk_core`` skew 33.1 ps at SS, gated branches -8.0 to
       +13.8 ps from the port mean.
   * - G6
     - Hold at FF gets worse between branches: a chain stitched by rows joins
       flops of different gates, and the write ingress stages (319 bits each)
       run from free-running to gated registers.
     - medium
     - Scan chains are stitched again in tree order after the tree is built,
       and each repair aims at a margin derived from what the later stages
       took (see section Hold margin of the specification).
     - Hold account and sign-off hold at FF. Run ``gate-trial-1`` (chains by
       rows): 19,071 hold buffers, 12.64% of cell area, 15,426 of them on shift
       paths. Run ``gate-trial-2`` (chains in tree order): 4,058, 3.17%, 341 on
       shift paths.
   * - G7
     - The macro schedule is measured against the mean of all registers, 83.6%
       of them gated on ``clk_core``, so a gated offset moves the reference of
       the SRAM clocks, while the SRAM inputs come from free-running
       registers.
     - medium
     - The schedule stays on the mean of all registers; the clock report shows
       how far the gated branches lie from the port registers' mean, and the
       macro hold check times every SRAM and register file input.
     - Clock report and macro hold check on the routed database.
   * - G8
     - Registers that take data from another clock (``load_sequence``,
       ``load_log_index``, the ``cfg_*`` shadows, ``buffer_header``) now have
       their qualifier on a gate's enable, not on a data mux; the crossings
       check might not see it as qualified.
     - medium
     - Kept gated; the crossings check is to show each such crossing as
       qualified.
     - Sign-off crossings check. On the netlist of run ``gate-trial-1`` it
       matched 139 settings bits to the ``u_apb_regs.ctrl_enable`` entry and
       3,888 header bits to the ``u_media_write.headers`` entry, with no
       unqualified data crossing.
   * - G9
     - Equivalence proves the netlist against the gated RTL, so a wrong
       enable term would pass it.
     - medium
     - The synthesized netlist is also proved against the RTL of release 1.0
       (``make equivalence-1.0``), with every gate taken as a load enable.
     - Equivalence against release 1.0's RTL: equivalent, exit 0.
   * - G10
     - ``stage_index``, the header read index and the media read pointers load
       on an enable but are neither in the table nor under an exception.
     - low
     - None needed: ``stage_index`` loads in every cycle and the pointers add
       the accept bit in every cycle, so all of them fall under the plan's
       exception for registers that load in every cycle. The specification
       names them there.
     - Specification, section Clock gating; equivalence against release 1.0's
       RTL (G9).
   * - G11
     - The 0.34 uW of a gated flop in release 1.0 does not hold for stages
       that load on most beats, such as ``head_beat`` and the skids.
     - low
     - The saving is judged on the sign-off power of the routed layout, not
       on a per-flop estimate.
     - Sign-off power at the workload.

Review of the release 1.2 change
--------------------------------

The plan of release 1.2 (``CTRL.FORWARD_DISABLE`` as a metal-only change)
was read before the change was made, and four faults were shown (E1 to E4).
The change itself, its patched RTL, its metal change script and its
specification, was then read by a reviewer who had no part in it and had only
the requirements, the specification and the change. The reviewer traced
every new gate against the patched RTL through the nets of release 1.1.1's
netlist, worked reads, stalls and waits with the bit changing either way,
each reset alone and a slot freed and reused through the RTL, and found no
functional fault; the four findings E5 to E8 are about the proof, the route
and the documents. The covering runs are named as the testbench and the
records in *Runs* name them. The make targets named in this table are those of release
1.2's commit (faf609b); release 2.0 folds the change into the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Two flops cannot keep a read as it was decided. With the bit at 0 and
       ``host_rsp_ready`` low, a forward sends beat 0, software sets the bit,
       the live bit drops the forward and beat 1 never follows, and the read
       also goes to media. Gating the stall release with the live bit lets
       ``presetn`` clear the core's copy while a read waits on a SEALED
       group, which then forwards. Gating the match cone sends a SEALING hit
       to media before its group is released.
     - high
     - ``decision_hold`` is loaded with every decision and holds the bit for
       that read. The wait runs through the existing stall and forward
       states, and the match cone is unchanged.
     - ``test=flip_write`` and ``test=flip_apb_reset`` of
       ``wgu_forward_off_tb`` (bit flipped between the beats of a forward,
       during a stall on a SEALING group with a slow record acknowledge and
       during a wait on a SEALED group). The protocol model's faults
       ``fault_forward_dropped`` and ``fault_waiting_read_forwarded`` show
       both cases with the live bit. Pass on the patched RTL (run
       ``release-1.2``).
   * - E2
     - ``CNT_FORWARDED`` taken from the matcher counts a read to a SEALED
       group as forwarded and as a media read when the bit is 1.
     - medium
     - Counters follow the read's final outcome: a forward counts under the
       setting of its own decision, and every waiting cycle counts as a
       stall.
     - ``test=counters`` against the testbench's reference model, and the
       counter checks of the E1 tests. Pass (run ``release-1.2``).
   * - E3
     - A read released to media can be overtaken: group A is released, the
       read queues for media credits, group B at the same line seals and is
       acknowledged, and the read returns B's data where release 1.1.1 would
       have forwarded A's.
     - medium
     - The interface states that the read returns A's data or that of a
       later group at the line acknowledged before the read reaches the
       controller, and the reference model accepts exactly those.
     - ``test=overtake`` (read credits withheld, the later group
       acknowledged), which saw both outcomes; the protocol model's
       ``fault_waiting_read_overtaken`` with the strict rule. Pass (run
       ``release-1.2``).
   * - E4
     - Used spares keep their ``spare_*`` names, and the scan flush, the
       floorplan check and the spare check select by name, so used flops on
       the chains give 18,401 of 18,397 and fail, and the spare reach stays
       green however many spares are used.
     - medium
     - The change script writes the list of used spares, and the own checks
       of the 1.2 layout read it, counting a used spare as logic. A cell
       counted as a spare but wired to logic fails each of them.
     - The own checks of ``make signoff-1.2``, and ``make eco-checks-fail``,
       in which the floorplan check, the clock report, the hold account, the
       scan flush and the spare check each fail on a copy of the list with
       one used spare left off (run ``release-1.2``).
   * - E5
     - The layout tool's own equivalence run on the 1.2 netlist against the
       patched RTL ends without a proof: the four new registers keep their
       spare names, so it pairs none of them with ``ctrl_forward_disable``,
       ``cfg_forward_disable``, ``decision_hold`` and ``event_wait``.
     - medium
     - The sign-off command's equivalence, which pairs registers by function,
       is the proof of the change against the patched RTL synthesized, and
       its ``rtl`` check is the proof against the patched RTL. The project's
       own equivalence target was not kept for the change.
     - Sign-off ``equiv`` (6 of 6) and ``rtl`` (7 of 7) of ``wgu-1.2``, runs
       ``release-1.2`` and ``release-1.2-bars``.
   * - E6
     - The blockages that stand for the held wires keep only the minimum
       spacing, so the change's new wires came within 0.018 um of a
       ``clk_core`` trunk on M3 where its non-default rule wants 0.036 um
       (``eco_hold_n`` at (36.47, 180.63) um, ``net7691`` at (36.40,
       180.10) um, five places in all after the route).
     - low
     - The copied shapes of a net with a non-default rule are widened by the
       rule's extra spacing, and ``make eco-layout`` fails on any such place
       in the route's log.
     - Run ``eco-1.2-layout``, try 5.
   * - E7
     - The integration notes give the chain lengths of release 1.1.1, and the
       specification says that spare flops stay off the chains, while release
       1.2 puts its four used flops on them; patterns built from those tables
       are off by one or two bits on three chains.
     - low
     - The integration notes give release 1.2's chain lengths, and the
       specification says that a change joins its spare flops to a chain.
     - Integration notes, section Scan; scan flush of the 1.2 netlist (run
       ``release-1.2``).
   * - E8
     - The interface said that a released read is sent on ``media_rd`` the
       next cycle, but ``media_rd`` is on ``clk_media`` behind the read FIFO
       and its credits; with credits withheld the read stays off the port
       for hundreds of cycles, and a test written from the sentence fails.
     - low
     - The read is queued towards media the next cycle, in decision order,
       and leaves as any media read does.
     - ``test=overtake``.

Review of the release 2.0 plan
------------------------------

The plan of release 2.0 (the 1.1 GHz grade on the same layout) was read by a
reviewer who had only the requirements, the plan and the built design's
documents, constraints, RTL, testbench and run records. Five faults were
shown and the plan was changed as stated. The sign-off's ``max_delay_ns``
limit, which the reviewer suggested for F3, is not used, because it binds the
longest bound of every mode, and the shift mode bounds its resets at 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A per-slot pair of "stall on hit" and "forward on hit" bits cannot
       hold a read's setting. With the bit at 1 a read waits on SEALED slot
       3, ``presetn`` returns the core's copy to 0, slot 3's pair becomes
       "forward on hit" and the waiting read is forwarded. A read stalls on
       SEALING slot 5 with the bit at 1, software clears the bit before the
       record acknowledge, and slot 5 becomes SEALED with "forward on hit".
       The pair also leaves release 1.2's 53 ps AO32x1 in front of
       ``decision_media``.
     - high
     - No per-slot state. ``decision_hold`` keeps each read's setting, and the
       wait's exit to media is the register ``decision_released``, which the
       media request reads, so the match cone ends at release 1.1.1's load
       multiplexer. The pipeline protocol model took the change first.
     - ``test=flip_apb_reset`` and ``test=flip_write`` of
       ``wgu_forward_off_tb`` on the RTL (coverage runs at 1.0 ns, build of
       4a9a7c5); the protocol model's ``fault_waiting_read_forwarded`` and
       ``fault_forward_dropped``; the placed path into ``decision_media``
       (specification, section Long paths at 1.1 GHz). The tests on the
       2.0 netlists are open.
   * - F2
     - The bench fails at 0.909 ns: its sustained bound is a fixed 1,400
       cycles per 1,000 beats, and the media-bound times give 1,452
       (workload), 1,510 (5 lines) and 1,417 (16 lines) core cycles at
       909 ps.
     - medium
     - The bench's sustained bound follows the run's core period as the
       media port's 1.4 ns a beat, 1,400 cycles at 1.0 ns and 1,540 at
       0.909 ns. The 1.4-cycle figure stays a target of the 1.0 GHz grade.
     - The bench at 1.0 ns under ``wgu`` and at 0.909 ns under
       ``wgu_1100``, with the sustained figures at 5 and 16 lines.
   * - F3
     - Every crossing and reset bound was 1,000 ps. At 909 ps a Gray write
       pointer that changes from 2 to 3 on a 990 ps path of bit 0 and from
       3 to 4 on a 30 ps path of bit 2 reads 5 at a ``clk_media`` edge at
       960 ps, and the media side sends a stale entry to media as an
       in-place write.
     - medium
     - The constraints take every bound of one core period from the grade,
       909 ps at 1.1 GHz (specification, section Speed grades).
     - The constraints of both grades against the specification; the early
       checks of both configurations in CI; sign-off ``constrained`` and
       ``crossings`` of ``wgu_1100`` at closure.
   * - F4
     - The budget table missed failing paths and had two wrong figures: the
       return input window is about 310 ps once the late reference, early
       capture and port spread are counted, ``host_rsp_ready`` and
       ``sequence_current`` were missing, and the SRAM address row was placed
       without the SRAM clock's planned 75 ps lead, so a placed bar read every
       SRAM input that much optimistic.
     - medium
     - The path table holds every ``clk_core`` endpoint under +88.3 ps in
       release 1.2's sign-off and the named rows, and placed timing sets the
       planned macro clock latencies on the macro clock pins.
     - ``make path-table`` and the table in the specification, section Long
       paths at 1.1 GHz; routed and sign-off setup of ``wgu_1100`` at
       closure.
   * - F5
     - A precomputed slot state loaded from the previous cycle's state lags
       by a cycle: slot 7 is draining from edge K, a lagging "forward on hit"
       lets read R be decided as a forward at K+1, ``forward_pending[7]`` is
       set only at K+2, the slot is freed and reused, and R returns the new
       group's data.
     - medium
     - No per-slot state (F1). Any state precomputed for the cone must be
       loaded on the same edge as the state it stands for, from its next
       value.
     - The pipeline protocol model's covers of a forward decided in the cycle
       of its group's release and of a decision in the cycle of a change of
       the core's copy; the boundary bench's run of a forward decided in the
       cycle of its group's release with ``host_rsp_ready`` low.

Review of the release 2.0 RTL changes
-------------------------------------

The RTL changes of release 2.0 (the exit register ``decision_released`` with
the rewritten ``event_forwarded``, and the done counter's late pop) and the
pipeline model change that stands for the first were read by a reviewer who
had no part in them and had the requirements, the plan, the interface, the
specification and the changes. The reviewer proved the new conflict unit
equal to release 1.2's at every output by k-induction (``GROUPS`` 24 and 4,
every input free, the grant only with a request; three mutants of the new
logic broke the proof) and the done counter equal by an equivalence proof
(``GROUPS`` 24 and 32), and worked by hand and in a side-by-side simulation a
wait released with the media read queue refusing pushes, a release in the
cycle of the decision with the bit at 0 and 1, the core's copy changed at the
decision, at the release and while waiting, stalls on SEALING groups with
either setting, a core reset in each state, and the done counter at 0, 1 and
full with frees and pops together. No functional fault was found. The
release 1.2 logic run as a shadow in every run of the three benches never
differed from the new. The two findings are about the tests.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - No bench run reaches ``decision_released`` set while the media read
       queue refuses the push. With ``decision_done`` completing a released
       read without ``media_push_ready``, a read waiting with the bit at 1
       whose group is released while the 16-entry queue is full is dropped
       (no response, ``CNT_MEDIA_READS`` one short), and every run of the
       three benches still passed.
     - medium
     - A run of the forward-off bench that fills the read queue by withholding
       credits, releases the waited group and checks that the read leaves
       once with its id, the read behind it follows, and the counters match.
     - ``test=release_queue_full`` of ``wgu_forward_off_tb`` (specification,
       section Forwarding off), which fails on that mutant at 1.0 and
       0.909 ns with eight errors and passes on the RTL; a media reset during
       the release, the other way the push is refused, is covered by
       ``test=release_media_reset`` (run ``release-media-reset``).
   * - H2
     - Three of the four new covers of the pipeline model counted a read
       stalled on a SEALING group as a decision in every cycle, so a model
       that never decided a new read in the cycle of a release or of a change
       of the copy still passed them (20,160, 345,464 and 4,704 hits).
     - low
     - A stalled read carries a flag, and those covers count new reads only.
     - ``make model``: every cover reached in the three pipeline runs; the
       barred copy of the model fails all four covers (protocol models,
       section Forwarding off).

Review of the release 2.0 hand-off views
----------------------------------------

The hand-off views of both grades and the integration notes were read by a
reviewer who had no part in them, as a chip integrator would read them. The
reviewer built a chip session of its own (a top ``chip_top`` holding the
block's abstract and timing model as ``u_wgu0``, the grade's hand-off
constraints, and the kit's libraries of one corner) and worked four cases
through it: the 1.1 GHz constraints read at the chip, a host port and a media
port against their budgets, the return bus from east to west, and scan shift
at 100 MHz. Each case was held against flat timing of the block's netlist and
SPEF in the same constraints and against the budgets of the specification
(run ``views-review-2.0``).

The views themselves hold. The 1.1 GHz constraints give ``clk_core`` 909 ps
with 27.3 ps of setup and 8 ps of hold uncertainty, every crossing and the
reset pins bounded to 909 ps, and the budgets of the specification
unchanged in picoseconds. At the ports that were traced the model and flat
timing agree within 4.1 ps on setup, where the model is pessimistic, and
3.6 ps on hold, where it is optimistic (both at ``return_in[20]`` at SS,
inside the bounds of the comparison). The return bus passes
two register stages (``east_stage``, then ``return_out``) with 446 ps of
setup slack between them at 909 ps. In ``shift`` every clock runs at 10 ns and
the scan ports keep 4.0 ns. The six findings are about what the notes and the
constraints tell the chip about its own clocks and about the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - J1
     - The far-end clocks' source latency is written as fixed numbers
       (``clk_core_far`` 234.830 / 279.209 ps at SS), which count from the
       input of the driver before the block's clock pin, while ``clk_core``
       is created at that pin with no latency. Neither the hand-off
       constraints nor the notes say that a chip whose own clock reaches the
       pin later must add that delay to the far-end clocks. With 30 ps of chip
       tree ahead of ``clk_core`` and ``clk_media`` and the files as written,
       every input reads 30 ps less hold and 30 ps more setup, and every
       output 30 ps more hold and 30 ps less setup: at FF ``return_in[150]``
       hold falls from 32.8 to 2.8 ps and ``host_wr_valid`` from 38.0 to
       8.0 ps, below the 5 ps margin that the notes ask for at the inputs,
       and ``return_out[0]`` hold reads 50.3 ps where it has 20.3 ps. A small
       chip latency hides in the results, since no path fails until it
       exceeds the smallest slack.
     - medium
     - ``flow/view_sdc.tcl`` writes each far-end latency as a sum with a
       variable for the chip's latency at the block's clock pin
       (``set clk_core_pin_latency 0`` and so on, one per clock, next to the
       far-end clocks), and the integration notes, section Hand-off
       constraints, say that the far-end latencies count from the driver of
       the block's clock pin and that the chip sets these variables to its
       own latency at the pin.
     - run ``views-review-2.0``, case ``chiplat`` (30 ps on both clocks,
       ``func`` at SS and FF); the chip session of ``make views-check``
       stays valid, because its clocks start at the block's pins.
   * - J2
     - The notes give two references for the far end. Section Release 2.0,
       Clock latencies, tells the chip to bring its far-end registers to the
       port registers' mean of each clock. The hand-off constraints, like the
       committed ones, place the far-end clocks at the mean of all registers.
       On these views the two differ by 3.5 ps for ``clk_core`` at FF (163.1
       against 159.6 ps), 6.0 ps for ``clk_media`` at FF (103.6 against
       97.6 ps) and 4.1 ps for ``clk_media`` at SS. A chip that follows the
       notes has that much less output hold and input setup than its session
       in the hand-off constraints shows: at FF ``return_out[0]`` hold is
       16.8 ps instead of 20.3 ps and ``media_wr_valid`` 36.0 ps instead of
       42.0 ps. The notes of release 1.0 put the difference within 1.3 ps,
       and section Release 2.0 gives no figure for it.
     - low
     - The notes name one target, the far-end clock's source latency of the
       grade's hand-off constraints (the mean of all registers, which the
       sign-off budgets use), and give the port registers' mean only as the
       spread that the chip must allow. The comparison prints both means for
       each clock and corner, so the table in the notes can be checked.
     - run ``views-review-2.0``, case ``portmean`` (far-end clocks moved to
       the port registers' mean, ``func`` at SS and FF)
   * - J3
     - Section Timing models gives the minimum periods of release 1.0 and
       section Release 2.0 gives none. A chip at 1.1 GHz reads ``clk_core``
       930.8 ps in ``func`` at SS, above its 909 ps period, and would reject
       or waive the block. The grade 1100 model holds 889.8 ps, which leaves
       19.2 ps at 909 ps. The clock tree of that table (129.9 to 236.0 ps at
       SS) is release 1.0's as well. The grade 1100 model's tree arcs run
       from 166.5 to 282.0 ps at a sharp clock edge.
     - low
     - Section Release 2.0 gets a table of each grade's minimum periods
       (``func`` at SS and FF: 889.8 and 493.2 ps in grade 1100, 892.5 and
       495.9 ps in grade 1000; ``shift`` 1,162.5 and 765.9 ps at both
       grades) and tree arcs, written by ``make views-table`` from the
       models, and section Timing models says that its figures are those of
       release 1.0.
     - run ``views-review-2.0``, case ``plain`` (minimum period check on the
       model's ``clk_core`` pin at 909 ps, 19.24 ps of slack)
   * - J4
     - The notes (section Port budgets) and the specification (section Modes
       and scan) state the scan ports' budget as 40% of the chain clock's
       period and the functional ports' budget in ``shift`` as the share that
       they have of the functional period. At 909 ps neither rule gives the
       files' numbers. The rule gives 363.6 ps at ``scan_in[15:0]`` and
       ``scan_out[15:0]`` in ``func``, and 4.4 ns in and 4.95 ns out on the
       host ports in ``shift``, where the constraints of both grades set
       400 ps, 4.0 ns and 4.5 ns. A chip that derives its budgets from the
       rule takes 36.4 ps less at the scan ports than it has, and 400 ps more
       at the host inputs in ``shift`` than the block was timed with (the
       block keeps 5,251 ps of slack there, so no path fails).
     - low
     - The notes and the specification give the scan and ``shift`` budgets
       in picoseconds for both grades, as the constraints set them, and give
       the fraction as that of grade 1000.
     - run ``views-review-2.0``, case ``plain`` in ``func`` and ``shift``
       (``scan_in[0]``, ``scan_out[3]`` and the host ports against the
       files' budgets)
   * - J5
     - Section Resets of the notes bounds each reset pin to 1.0 ns in
       ``func``. Grade 1100 bounds them to 909 ps, which only section Release
       2.0, Speed grades, states. A chip that writes its own reset constraint
       from section Resets reads the block's reset arcs 91 ps optimistic
       (``rst_core_n`` 659.8 ps of slack where grade 1100 gives 568.8 ps).
     - low
     - Section Resets gives the bound as one core period of the grade
       (909 ps or 1,000 ps).
     - run ``views-review-2.0``, case ``plain`` (``rst_core_n`` at SS in
       grade 1100), against the grade 1000 chip session of the same views
   * - J6
     - The views in the build folder are not those of run ``views-2.0``.
       They were written from a later database, and the notes' tables do
       not describe them. The far-end latency of ``clk_core`` at SS is
       234.830 / 279.209 ps in ``wgu_1100_func_ss.sdc`` and 236.315 /
       277.645 ps in the notes (147.237 / 171.837 against 146.942 /
       172.083 ps at FF), and the ``host_*`` input setup at SS is 33.4 ps in
       the comparison of these views against 34.9 ps in the notes. A chip
       that takes its far-end target from the notes misses the file by
       1.5 ps.
     - low
     - The far-end latencies and the chip session tables of the notes are
       written by ``make views-table`` from the views that are handed off,
       and the views are written again on the released layout with the
       notes' tables in the same change.
     - run ``views-review-2.0`` (the far-end latencies of the hand-off
       constraints and ``build/wgu/views_check_1100.txt`` against the notes)

The fixes were applied as the table states them. J1 is in commit 1706fcf,
J2 in 07f5591, J3 in a06b7ac with the tables of section Release 2.0 of the
integration notes, and the notes and the specification take J1 to J6 in
34a80c2. Run ``views-release-2.0`` shows them on the released layout: both
grades' chip sessions with no miss, the three shifted checks failing on
their own miss alone, and a chip session with 30 ps ahead of ``clk_core``
and ``clk_media`` and the pin latency variables set that reads
``return_in[150]`` hold 32.8 ps at FF, as flat timing with the same latency
does.
