const
  TAGS: 2;
  LINES: 2;
  MASKS: 3;
  BANKS: 4;
  LOG_SLOTS: 2;
  OPEN_LIMIT: 2;
  OPENINGS: 3;
  READS: 2;
  TIMEOUTS: 1;
  FLIGHT_DEPTH: 2;
  FORWARD_LOSSES: 1;
  FORWARD_OFF_START: false;
  FORWARD_OFF_CHANGES: 0;

  -- false gives the earlier rule back
  COMMIT_READ_AGES: true;
  DECISION_HOLDS_SETTING: true;
  LATER_GROUP_ACCEPTED: true;

type
  tag_t: 0..TAGS-1;
  tag_choice_t: 0..TAGS;
  line_t: 0..LINES-1;
  line_choice_t: 0..LINES;
  beat_t: 0..1;
  bank_t: 0..BANKS-1;
  mask_t: 1..MASKS;
  seq_t: 0..OPENINGS;
  index_t: 0..LOG_SLOTS-1;
  flight_choice_t: 0..FLIGHT_DEPTH;

  bitmap_t: array [line_t] of boolean;
  beats_t: array [line_t] of array [beat_t] of boolean;

  state_t: enum { FREE, OPEN, SEALING, SEALED };

  group_t: record
    state: state_t;
    lines: bitmap_t;
    received: beats_t;
    generation: boolean;
    seq: seq_t;
    index: index_t;
    record_sent: boolean;
    lines_sent: 0..LINES;
    lines_acked: 0..LINES;
  end;

  beat_msg_t: record
    valid: boolean;
    tag: tag_t;
    open: boolean;
    line: line_t;
    beat: beat_t;
    lines: bitmap_t;
    generation: boolean;
  end;

  staging_write_t: record
    valid: boolean;
    tag: tag_t;
    line: line_t;
    beat: beat_t;
    generation: boolean;
  end;

  read_in_t: record
    valid: boolean;
    line: line_t;
    hold: boolean;
    stalled: boolean;
  end;

  sram_read_t: record
    valid: boolean;
    tag: tag_t;
    line: line_t;
    beat: beat_t;
    generation: boolean;
    hold: boolean;
    released: boolean;
  end;

  media_read_t: record
    line: line_t;
    seq: seq_t;
  end;

  commit_phase_t: enum { IDLE_COMMIT, READING, READY };

  commit_t: record
    phase: commit_phase_t;
    tag: tag_t;
    line: line_t;
    beat: beat_t;
    generation: boolean;
  end;

  kind_t: enum { LOG, LINE };

  write_t: record
    kind: kind_t;
    tag: tag_t;
    line: line_t;
    index: index_t;
    seq: seq_t;
  end;

  phase_t: enum { IDLE, SENDING, WAITING };

  host_t: record
    phase: phase_t;
    lines: bitmap_t;
    sent: beats_t;
  end;

var
  group: array [tag_t] of group_t;
  complete_order: array [0..TAGS-1] of tag_t;
  complete_count: 0..TAGS;
  slot_forwards: array [tag_t] of 0..READS;
  staging: array [tag_t] of array [line_t] of array [beat_t] of boolean;
  next_seq: 1..OPENINGS+1;
  next_index: index_t;

  write_in: beat_msg_t;
  staging_write: staging_write_t;
  read_in: read_in_t;
  forward: sram_read_t;
  commit: commit_t;
  commit_losses: 0..FORWARD_LOSSES+1;
  flight: array [0..FLIGHT_DEPTH-1] of write_t;
  flight_count: 0..FLIGHT_DEPTH;
  -- only reads that waited are followed to the controller, since any other
  -- media read finds its line on media already when it is decided
  media_reads: array [0..READS-1] of media_read_t;
  media_read_count: 0..READS;
  forward_disable: boolean;
  setting_changes: 0..FORWARD_OFF_CHANGES;

  host: array [tag_t] of host_t;
  generation: array [tag_t] of boolean;
  aborted: array [tag_t] of boolean;
  openings: 0..OPENINGS;
  reads_issued: 0..READS;
  timeouts: 0..TIMEOUTS;

  media: array [line_t] of seq_t;
  log: array [index_t] of seq_t;
  sealed: array [line_t] of seq_t;
  ended: boolean;

function mask_holds(mask: mask_t; line: line_t): boolean;
var
  m: 0..MASKS;
begin
  m := mask;
  for i: line_t do
    if i < line then
      m := m / 2;
    end;
  end;
  return m % 2 = 1;
end;

function bank_of(line: line_t; beat: beat_t): bank_t;
begin
  return (line % 2) * 2 + beat;
end;

function line_count(lines: bitmap_t): 0..LINES;
var
  n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if lines[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

function nth_line(lines: bitmap_t; n: 0..LINES): line_t;
var
  k: 0..LINES;
begin
  k := 0;
  for l: line_t do
    if lines[l] then
      if k = n then
        return l;
      end;
      k := k + 1;
    end;
  end;
  error "no such line";
end;

function overlap(a: bitmap_t; b: bitmap_t): boolean;
begin
  return exists l: line_t do a[l] & b[l] end;
end;

function live(t: tag_t): boolean;
begin
  return group[t].state = SEALING | group[t].state = SEALED;
end;

function complete(t: tag_t): boolean;
begin
  if group[t].state != OPEN then
    return false;
  end;
  return forall l: line_t do
    group[t].lines[l] -> (group[t].received[l][0] & group[t].received[l][1])
  end;
end;

function order_position(t: tag_t): 0..TAGS;
begin
  for i: 0..TAGS-1 do
    if i < complete_count then
      if complete_order[i] = t then
        return i;
      end;
    end;
  end;
  return TAGS;
end;

function busy_slots(): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if group[t].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function host_groups(): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if host[t].phase != IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_seal(t: tag_t): boolean;
begin
  if !complete(t) then
    return false;
  end;
  for h: tag_t do
    if h != t then
      if live(h) then
        if overlap(group[h].lines, group[t].lines) then
          return false;
        end;
        if group[h].index = next_index then
          return false;
        end;
      end;
      if complete(h) then
        if overlap(group[h].lines, group[t].lines) & order_position(h) < order_position(t) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function record_turn(t: tag_t): boolean;
begin
  if group[t].state != SEALING then
    return false;
  end;
  if group[t].record_sent then
    return false;
  end;
  for h: tag_t do
    if group[h].state = SEALING then
      if !group[h].record_sent & group[h].seq < group[t].seq then
        return false;
      end;
    end;
  end;
  return true;
end;

function line_turn(t: tag_t): boolean;
begin
  if group[t].state != SEALED then
    return false;
  end;
  if group[t].lines_sent = line_count(group[t].lines) then
    return false;
  end;
  for h: tag_t do
    if live(h) then
      if group[h].seq < group[t].seq & group[h].lines_sent < line_count(group[h].lines) then
        return false;
      end;
    end;
  end;
  return true;
end;

function quiescent(): boolean;
begin
  return !write_in.valid & !staging_write.valid & !read_in.valid & !forward.valid
    & commit.phase = IDLE_COMMIT & flight_count = 0 & media_read_count = 0
    & forall t: tag_t do group[t].state = FREE & host[t].phase = IDLE end;
end;

procedure read_commit_beat();
begin
  assert staging[commit.tag][commit.line][commit.beat] = commit.generation "commit read of foreign data";
  commit_losses := 0;
  if commit.beat = 0 then
    commit.beat := 1;
  else
    commit.phase := READY;
  end;
end;

startstate
begin
  for t: tag_t do
    undefine group[t];
    group[t].state := FREE;
    slot_forwards[t] := 0;
    undefine staging[t];
    undefine host[t];
    host[t].phase := IDLE;
    generation[t] := false;
    aborted[t] := false;
  end;
  undefine complete_order;
  complete_count := 0;
  next_seq := 1;
  next_index := 0;

  undefine write_in;
  write_in.valid := false;
  undefine staging_write;
  staging_write.valid := false;
  undefine read_in;
  read_in.valid := false;
  undefine forward;
  forward.valid := false;
  undefine commit;
  commit.phase := IDLE_COMMIT;
  commit_losses := 0;
  undefine flight;
  flight_count := 0;
  undefine media_reads;
  media_read_count := 0;
  forward_disable := FORWARD_OFF_START;
  setting_changes := 0;

  openings := 0;
  reads_issued := 0;
  timeouts := 0;
  for l: line_t do
    media[l] := 0;
    sealed[l] := 0;
  end;
  for i: index_t do
    log[i] := 0;
  end;
  ended := false;
end;

-- one clk_core cycle, group state read as it stood at the rising edge and written at the next
-- next_disable is the core's copy of FORWARD_DISABLE from the next edge on, after a CTRL write or presetn
ruleset host_write: tag_choice_t; mask: mask_t; host_read: line_choice_t;
        ack: flight_choice_t; timeout: tag_choice_t; next_disable: boolean do
  rule "cycle"
    (next_disable != forward_disable -> setting_changes < FORWARD_OFF_CHANGES)
    & (host_write = TAGS -> mask = 1)
    & (host_read < LINES -> reads_issued < READS)
    & (ack < FLIGHT_DEPTH -> ack < flight_count)
    & (timeout < TAGS -> (timeouts < TIMEOUTS & group[timeout].state = OPEN & !complete(timeout)))
  ==>
  var
    next_group: array [tag_t] of group_t;
    next_forwards: array [tag_t] of 0..READS;
    taken: array [bank_t] of boolean;
    forward_bank: array [bank_t] of boolean;
    write_taken: boolean;
    read_taken: boolean;
    w: write_t;
    r: media_read_t;
    t: tag_t;
    l: line_t;
    b: bank_t;
    pushed: boolean;
    forward_done: boolean;
    forward_off: boolean;
    read_decided: boolean;
    new_read: boolean;
    freed: boolean;
    done_lines: boolean;
    seal: tag_choice_t;
  begin
    next_group := group;
    next_forwards := slot_forwards;
    for i: bank_t do
      taken[i] := false;
      forward_bank[i] := false;
    end;

    -- write decode
    write_taken := false;
    if write_in.valid then
      t := write_in.tag;
      if write_in.open then
        if group[t].state = FREE & slot_forwards[t] = 0 & busy_slots() < OPEN_LIMIT then
          next_group[t].state := OPEN;
          next_group[t].lines := write_in.lines;
          for i: line_t do
            for j: beat_t do
              next_group[t].received[i][j] := false;
            end;
          end;
          next_group[t].received[write_in.line][write_in.beat] := true;
          next_group[t].generation := write_in.generation;
          write_taken := true;
        end;
      elsif group[t].state = OPEN & !complete(t) & group[t].lines[write_in.line] then
        assert group[t].generation = write_in.generation "beat lands in another group";
        next_group[t].received[write_in.line][write_in.beat] := true;
        write_taken := true;
      else
        assert aborted[t] "beat of a live group dropped";
      end;
    end;

    -- staging bank arbitration, write first
    if staging_write.valid then
      b := bank_of(staging_write.line, staging_write.beat);
      taken[b] := true;
      staging[staging_write.tag][staging_write.line][staging_write.beat] := staging_write.generation;
    end;
    if write_taken then
      staging_write.valid := true;
      staging_write.tag := write_in.tag;
      staging_write.line := write_in.line;
      staging_write.beat := write_in.beat;
      staging_write.generation := write_in.generation;
    else
      undefine staging_write;
      staging_write.valid := false;
    end;

    -- commit read ahead of forwards once they have held it back
    if COMMIT_READ_AGES & commit.phase = READING & commit_losses >= FORWARD_LOSSES then
      b := bank_of(commit.line, commit.beat);
      if !taken[b] then
        taken[b] := true;
        read_commit_beat();
      end;
    end;

    -- forward read, second
    freed := false;
    forward_done := false;
    forward_off := false;
    if forward.valid then
      if DECISION_HOLDS_SETTING then
        forward_off := forward.hold;
      else
        forward_off := forward_disable;
      end;
    end;
    if forward.valid & forward.released then
      -- the wait's exit register sent the read to media at the last edge, and the decision register takes
      -- the next read at this one
      undefine forward;
      forward.valid := false;
      forward_done := true;
    elsif forward_off then
      -- wait without a staging request until the group leaves SEALED, then go to media
      if group[forward.tag].state != SEALED then
        assert forward.hold "read decided with forwarding on sent to media";

        -- the group waited on is still the last to have sealed the line
        r.line := forward.line;
        r.seq := sealed[forward.line];
        media_reads[media_read_count] := r;
        media_read_count := media_read_count + 1;
        next_forwards[forward.tag] := next_forwards[forward.tag] - 1;
        forward.released := true;
      end;
    elsif forward.valid then
      b := bank_of(forward.line, forward.beat);
      if !taken[b] then
        taken[b] := true;
        forward_bank[b] := true;
        assert !forward.hold "read decided with forwarding off reads staging";
        assert !isundefined(staging[forward.tag][forward.line][forward.beat])
          "forward reads an empty slot";
        assert staging[forward.tag][forward.line][forward.beat] = forward.generation
          "forward returns data of another group";
        if forward.beat = 0 then
          forward.beat := 1;
        else
          next_forwards[forward.tag] := next_forwards[forward.tag] - 1;
          undefine forward;
          forward.valid := false;
          forward_done := true;
        end;
      end;
    end;

    -- commit read, last
    if commit.phase = READING then
      b := bank_of(commit.line, commit.beat);
      if !taken[b] then
        taken[b] := true;
        read_commit_beat();
      elsif forward_bank[b] & commit_losses <= FORWARD_LOSSES then
        commit_losses := commit_losses + 1;
      end;
    end;

    -- media write port, a pending record ahead of a read line
    pushed := false;
    for s: tag_t do
      if !pushed & record_turn(s) & flight_count < FLIGHT_DEPTH then
        undefine w;
        w.kind := LOG;
        w.tag := s;
        w.line := 0;
        w.index := group[s].index;
        w.seq := group[s].seq;
        flight[flight_count] := w;
        flight_count := flight_count + 1;
        next_group[s].record_sent := true;
        pushed := true;
      end;
    end;
    if commit.phase = READY & !pushed & flight_count < FLIGHT_DEPTH then
      undefine w;
      w.kind := LINE;
      w.tag := commit.tag;
      w.line := commit.line;
      w.index := group[commit.tag].index;
      w.seq := group[commit.tag].seq;
      flight[flight_count] := w;
      flight_count := flight_count + 1;
      next_group[commit.tag].lines_sent := group[commit.tag].lines_sent + 1;
      undefine commit;
      commit.phase := IDLE_COMMIT;
    elsif commit.phase = IDLE_COMMIT then
      for s: tag_t do
        if commit.phase = IDLE_COMMIT & line_turn(s) then
          commit.phase := READING;
          commit.tag := s;
          commit.line := nth_line(group[s].lines, group[s].lines_sent);
          commit.beat := 0;
          commit.generation := group[s].generation;
          commit_losses := 0;
        end;
      end;
    end;

    -- acknowledge, any in flight
    if ack < FLIGHT_DEPTH then
      w := flight[ack];
      for j: 0..FLIGHT_DEPTH-1 do
        if j >= ack & j + 1 < flight_count then
          flight[j] := flight[j + 1];
        end;
      end;
      flight_count := flight_count - 1;
      undefine flight[flight_count];
      t := w.tag;
      if w.kind = LOG then
        if log[w.index] != w.seq & log[w.index] != 0 then
          assert !exists h: tag_t do live(h) & group[h].seq = log[w.index] end
            "live record overwritten in the log";
        end;
        log[w.index] := w.seq;
        assert group[t].state = SEALING & group[t].record_sent "unexpected record acknowledge";
        next_group[t].state := SEALED;
      else
        assert log[w.index] = w.seq "line written before its record";
        assert media[w.line] <= w.seq "line written out of sealing order";
        media[w.line] := w.seq;
        assert group[t].state = SEALED & group[t].lines_acked < group[t].lines_sent
          "unexpected line acknowledge";
        next_group[t].lines_acked := group[t].lines_acked + 1;
        if next_group[t].lines_acked = line_count(group[t].lines) then
          freed := true;
          undefine next_group[t];
          next_group[t].state := FREE;
          undefine host[t];
          host[t].phase := IDLE;
        end;
      end;
    end;

    -- conflict decision, a cycle after a release, while the exit register holds the read
    read_decided := false;
    new_read := false;
    if read_in.valid & (!forward.valid | forward_done) then
      read_decided := true;
      new_read := !read_in.stalled;
      l := read_in.line;
      if exists h: tag_t do group[h].state = SEALING & group[h].lines[l] end then
        -- stall in the decision stage, keeping the setting of its first decision
        read_in.stalled := true;
      else
        for h: tag_t do
          if group[h].state = SEALED then
            if group[h].lines[l] then
              assert group[h].seq = sealed[l] "forward from a group that is not the newest";
              forward.valid := true;
              forward.tag := h;
              forward.line := l;
              forward.beat := 0;
              forward.generation := group[h].generation;
              forward.hold := read_in.hold;
              forward.released := false;
              next_forwards[h] := next_forwards[h] + 1;
            end;
          end;
        end;
        undefine read_in;
        read_in.valid := false;
      end;
    end;

    -- decisions in the cycle of a release and of a change of the core's copy
    -- A cover that no state reaches fails the run. The last three hold trivially in a run that allows no change,
    -- and the last in a run that allows one.
    -- A stalled read is decided again every cycle in the model, but it stays in the decision register of the
    -- RTL, so only a new read counts as a decision here.
    cover "decision_at_release" new_read & freed;
    cover "forward_at_release" read_decided & forward.valid & next_group[forward.tag].state = FREE;
    cover "decision_at_setting_change" FORWARD_OFF_CHANGES = 0 | (new_read & next_disable != forward_disable);
    cover "release_and_change_at_decision"
      FORWARD_OFF_CHANGES = 0 | (new_read & freed & next_disable != forward_disable);
    cover "decision_at_second_change" FORWARD_OFF_CHANGES < 2 | (new_read & setting_changes = 1 & next_disable != forward_disable);

    -- sealing, lowest eligible tag, one a cycle
    seal := TAGS;
    for i: tag_t do
      if seal = TAGS & group[i].state = OPEN then
        if may_seal(i) then
          seal := i;
        end;
      end;
    end;
    if seal < TAGS then
      next_group[seal].state := SEALING;
      next_group[seal].seq := next_seq;
      next_group[seal].index := next_index;
      next_group[seal].record_sent := false;
      next_group[seal].lines_sent := 0;
      next_group[seal].lines_acked := 0;
      for i: line_t do
        if group[seal].lines[i] then
          sealed[i] := next_seq;
        end;
      end;
      next_seq := next_seq + 1;
      next_index := (next_index + 1) % LOG_SLOTS;
      for i: 0..TAGS-1 do
        if i + 1 < complete_count & order_position(seal) <= i then
          complete_order[i] := complete_order[i + 1];
        end;
      end;
      complete_count := complete_count - 1;
      undefine complete_order[complete_count];
    end;

    -- open timeout, losing to a completing beat
    if timeout < TAGS then
      t := timeout;
      done_lines := forall i: line_t do
        next_group[t].lines[i] -> (next_group[t].received[i][0] & next_group[t].received[i][1])
      end;
      if !done_lines then
        timeouts := timeouts + 1;
        aborted[t] := true;
        undefine next_group[t];
        next_group[t].state := FREE;
        undefine host[t];
        host[t].phase := IDLE;
      end;
    end;

    -- completion order
    for s: tag_t do
      if next_group[s].state = OPEN & !complete(s) then
        if forall i: line_t do
             next_group[s].lines[i] -> (next_group[s].received[i][0] & next_group[s].received[i][1])
           end then
          complete_order[complete_count] := s;
          complete_count := complete_count + 1;
        end;
      end;
    end;

    -- write port input register
    if write_taken | !write_in.valid then
      undefine write_in;
      write_in.valid := false;
    end;
    if host_write < TAGS & !write_in.valid then
      t := host_write;
      if host[t].phase = IDLE & openings < OPENINGS
         & (host_groups() < OPEN_LIMIT | !exists h: tag_t do host[h].phase = SENDING end) then
        openings := openings + 1;
        aborted[t] := false;
        generation[t] := !generation[t];
        for i: line_t do
          host[t].lines[i] := mask_holds(mask, i);
          for j: beat_t do
            host[t].sent[i][j] := false;
          end;
        end;
        l := nth_line(host[t].lines, 0);
        host[t].sent[l][0] := true;
        host[t].phase := SENDING;
        write_in.valid := true;
        write_in.tag := t;
        write_in.open := true;
        write_in.line := l;
        write_in.beat := 0;
        write_in.lines := host[t].lines;
        write_in.generation := generation[t];
      elsif host[t].phase = SENDING & mask = 1 then
        for i: line_t do
          for j: beat_t do
            if !write_in.valid & host[t].lines[i] & !host[t].sent[i][j] then
              host[t].sent[i][j] := true;
              write_in.valid := true;
              write_in.tag := t;
              write_in.open := false;
              write_in.line := i;
              write_in.beat := j;
              undefine write_in.lines;
              write_in.generation := generation[t];
            end;
          end;
        end;
        if forall i: line_t do host[t].lines[i] -> (host[t].sent[i][0] & host[t].sent[i][1]) end then
          host[t].phase := WAITING;
        end;
      end;
    end;

    -- read port input register
    if host_read < LINES & !read_in.valid then
      reads_issued := reads_issued + 1;
      read_in.valid := true;
      read_in.line := host_read;
      read_in.hold := next_disable;
      read_in.stalled := false;
    elsif read_in.valid & !read_decided then
      -- not yet decided, so it will take the core's copy as it stands then
      read_in.hold := next_disable;
    end;

    -- core copy of FORWARD_DISABLE
    if next_disable != forward_disable then
      setting_changes := setting_changes + 1;
      forward_disable := next_disable;
    end;

    group := next_group;
    slot_forwards := next_forwards;
    for s: tag_t do
      if group[s].state = FREE & slot_forwards[s] = 0 then
        undefine staging[s];
      end;
    end;
  end;
end;

-- the controller answers a media read with the newest acknowledged write of its line
rule "media read"
  media_read_count > 0
==>
var
  r: media_read_t;
begin
  r := media_reads[0];
  for j: 0..READS-1 do
    if j + 1 < media_read_count then
      media_reads[j] := media_reads[j + 1];
    end;
  end;
  media_read_count := media_read_count - 1;
  undefine media_reads[media_read_count];
  if LATER_GROUP_ACCEPTED then
    assert media[r.line] >= r.seq "waiting read returns data older than its group";
  else
    assert media[r.line] = r.seq "waiting read returns a later group";
  end;
end;

-- an idle cycle leaves the state as it was, so a state that only repeats itself
-- and is not quiescent is a deadlock. the toggle keeps the end state from counting.
rule "run ends"
  quiescent()
==>
begin
  ended := !ended;
end;

invariant "one live group per line"
  forall a: tag_t do forall c: tag_t do
    (a != c & live(a) & live(c)) -> !overlap(group[a].lines, group[c].lines)
  end end;

invariant "forwards hold a commit read back a bounded time"
  commit_losses <= FORWARD_LOSSES;

