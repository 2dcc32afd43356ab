const
  TAGS: 3;
  BASES: 1;
  LINES: 2;
  MASKS: 3;
  LOG_SLOTS: 2;
  OPEN_LIMIT: 3;
  TIMEOUTS: 1;
  OPENINGS: 4;
  READS: 1;
  CORE_RESETS: 0;
  MEDIA_RESETS: 0;
  DISABLES: 0;
  APB_RESETS: 0;
  TIMEOUT_ON: true;
  TIMEOUT_WRITES: 0;
  QUEUE_DEPTH: 3;
  FLIGHT_DEPTH: 2;

  -- false gives the earlier rule back
  CORE_RESET_DISCARDS_UNSTARTED: true;
  HOST_OPENS_WITHIN_LIMIT: true;
  HOST_OPENS_WHILE_ENABLED: true;
  HELD_GROUPS_EXCEPTED: true;

type
  tag_t: scalarset(TAGS);
  base_t: 0..BASES-1;
  line_t: 0..LINES-1;
  beat_t: 0..1;
  mask_t: 1..MASKS;
  seq_t: 0..OPENINGS;
  index_t: 0..LOG_SLOTS-1;
  epoch_t: 0..CORE_RESETS;
  key_t: 0..4095;

  bitmap_t: array [line_t] of boolean;
  beats_t: array [line_t] of array [beat_t] of boolean;

  state_t: enum { FREE, OPEN, SEALING, SEALED };

  group_t: record
    state: state_t;
    base: base_t;
    lines: bitmap_t;
    received: beats_t;
    generation: boolean;
    seq: seq_t;
    index: index_t;
    record_sent: boolean;
    lines_sent: 0..LINES;
    lines_acked: 0..LINES;
    overtaken: 0..TAGS;
    timed: boolean;
  end;

  kind_t: enum { LOG, LINE };

  write_t: record
    kind: kind_t;
    tag: tag_t;
    base: base_t;
    line: line_t;
    index: index_t;
    seq: seq_t;
    generation: boolean;
    epoch: epoch_t;
  end;

  ack_t: record
    kind: kind_t;
    tag: tag_t;
    seq: seq_t;
    epoch: epoch_t;
  end;

  phase_t: enum { IDLE, SENDING, WAITING };

  host_t: record
    phase: phase_t;
    base: base_t;
    lines: bitmap_t;
    sent: beats_t;
    generation: boolean;
  end;

  beat_msg_t: record
    tag: tag_t;
    open: boolean;
    base: base_t;
    line: line_t;
    beat: beat_t;
    lines: bitmap_t;
    generation: boolean;
    while_enabled: boolean;
  end;

  forward_t: record
    tag: tag_t;
    base: base_t;
    line: line_t;
    generation: boolean;
  end;

  media_read_t: record
    base: base_t;
    line: line_t;
    floor: seq_t;
  end;

  done_t: record
    tag: tag_t;
    status: 0..1;
    generation: boolean;
    seq: seq_t;
  end;

var
  group: array [tag_t] of group_t;
  complete_order: array [0..TAGS-1] of tag_t;
  complete_count: 0..TAGS;
  slot_forwards: array [tag_t] of 0..READS;
  staging: array [tag_t] of array [line_t] of array [beat_t] of boolean;
  next_seq: 1..OPENINGS+1;
  next_index: index_t;
  core_ready: boolean;
  core_epoch: epoch_t;
  enabled: boolean;
  timeout_on: boolean;

  queue: array [0..QUEUE_DEPTH-1] of write_t;
  queue_count: 0..QUEUE_DEPTH;
  sender: write_t;
  sender_full: boolean;
  flight: array [0..FLIGHT_DEPTH-1] of write_t;
  flight_count: 0..FLIGHT_DEPTH;
  acks: array [0..FLIGHT_DEPTH-1] of ack_t;
  ack_count: 0..FLIGHT_DEPTH;
  unacked: 0..2*FLIGHT_DEPTH;

  done: array [0..TAGS-1] of done_t;
  done_count: 0..TAGS;

  host: array [tag_t] of host_t;
  write_head: beat_msg_t;
  write_head_valid: boolean;
  read_head: record
    base: base_t;
    line: line_t;
  end;
  read_head_valid: boolean;
  forwards: array [0..READS-1] of forward_t;
  forward_count: 0..READS;
  media_reads: array [0..READS-1] of media_read_t;
  media_read_count: 0..READS;

  openings: 0..OPENINGS;
  reads_issued: 0..READS;
  core_resets: 0..CORE_RESETS;
  media_resets: 0..MEDIA_RESETS;
  disables: 0..DISABLES;
  apb_resets: 0..APB_RESETS;
  timeout_writes: 0..TIMEOUT_WRITES;
  timeouts: 0..TIMEOUTS;

  -- media contents and history
  media: array [base_t] of array [line_t] of seq_t;
  log: array [index_t] of seq_t;
  sealed: array [base_t] of array [line_t] of seq_t;
  released: array [base_t] of array [line_t] of seq_t;
  generation: array [tag_t] of boolean;
  aborted: array [tag_t] of boolean;
  last_record: seq_t;
  last_line_seq: seq_t;
  last_line: line_t;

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

function first_line(lines: bitmap_t): line_t;
begin
  for l: line_t do
    if lines[l] then
      return l;
    end;
  end;
  error "empty bitmap";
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

function overlap(a: tag_t; b: tag_t): boolean;
begin
  return group[a].base = group[b].base
    & exists l: line_t do group[a].lines[l] & group[b].lines[l] end;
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

-- sealing conditions
function may_seal(t: tag_t): boolean;
begin
  if !complete(t) then
    return false;
  end;
  for h: tag_t do
    if h != t then
      if live(h) then
        if overlap(h, t) then
          return false;
        end;
        if group[h].index = next_index then
          return false;
        end;
      end;
      if complete(h) then
        if overlap(h, t) & order_position(h) < order_position(t) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- commit order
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

function record_pending(): boolean;
begin
  for h: tag_t do
    if group[h].state = SEALING then
      if !group[h].record_sent then
        return true;
      end;
    end;
  end;
  return false;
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

function write_key(w: write_t): key_t;
var
  k: key_t;
begin
  k := w.epoch;
  k := k * (OPENINGS + 1) + w.seq;
  k := k * 2;
  if w.kind = LINE then
    k := k + 1 + 2 * w.line;
  end;
  return k;
end;

function ack_key(a: ack_t): key_t;
var
  k: key_t;
begin
  k := a.epoch;
  k := k * (OPENINGS + 1) + a.seq;
  k := k * 2;
  if a.kind = LINE then
    k := k + 1;
  end;
  return k;
end;

-- flight and acks are sets, kept sorted so that one set is one state
procedure sort_flight();
var
  w: write_t;
begin
  for i: 0..FLIGHT_DEPTH-1 do
    for j: 0..FLIGHT_DEPTH-1 do
      if j + 1 < flight_count then
        if write_key(flight[j + 1]) < write_key(flight[j]) then
          w := flight[j];
          flight[j] := flight[j + 1];
          flight[j + 1] := w;
        end;
      end;
    end;
  end;
end;

procedure sort_acks();
var
  a: ack_t;
begin
  for i: 0..FLIGHT_DEPTH-1 do
    for j: 0..FLIGHT_DEPTH-1 do
      if j + 1 < ack_count then
        if ack_key(acks[j + 1]) < ack_key(acks[j]) then
          a := acks[j];
          acks[j] := acks[j + 1];
          acks[j + 1] := a;
        end;
      end;
    end;
  end;
end;

procedure push_write(w: write_t);
begin
  queue[queue_count] := w;
  queue_count := queue_count + 1;
end;

procedure push_done(t: tag_t; status: 0..1);
begin
  done[done_count].tag := t;
  done[done_count].status := status;
  done[done_count].generation := group[t].generation;
  if status = 0 then
    done[done_count].seq := group[t].seq;
  else
    undefine done[done_count].seq;
  end;
  done_count := done_count + 1;
end;

procedure free_slot(t: tag_t);
begin
  undefine group[t];
  group[t].state := FREE;
  if slot_forwards[t] = 0 then
    undefine staging[t];
  end;
end;

procedure drop_from_order(t: tag_t);
var
  p: 0..TAGS;
begin
  p := order_position(t);
  for i: 0..TAGS-1 do
    if i >= p & i + 1 < complete_count then
      complete_order[i] := complete_order[i + 1];
    end;
  end;
  complete_count := complete_count - 1;
  undefine complete_order[complete_count];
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
  end;
  undefine complete_order;
  complete_count := 0;
  next_seq := 1;
  next_index := 0;
  core_ready := true;
  core_epoch := 0;
  enabled := true;
  timeout_on := TIMEOUT_ON;

  undefine queue;
  queue_count := 0;
  undefine sender;
  sender_full := false;
  undefine flight;
  flight_count := 0;
  undefine acks;
  ack_count := 0;
  unacked := 0;

  undefine done;
  done_count := 0;

  undefine write_head;
  write_head_valid := false;
  undefine read_head;
  read_head_valid := false;
  undefine forwards;
  forward_count := 0;
  undefine media_reads;
  media_read_count := 0;

  openings := 0;
  reads_issued := 0;
  core_resets := 0;
  media_resets := 0;
  disables := 0;
  apb_resets := 0;
  timeout_writes := 0;
  timeouts := 0;

  for a: base_t do
    for l: line_t do
      media[a][l] := 0;
      sealed[a][l] := 0;
      released[a][l] := 0;
    end;
  end;
  for i: index_t do
    log[i] := 0;
  end;
  for t: tag_t do
    generation[t] := false;
    aborted[t] := false;
  end;
  last_record := 0;
  last_line_seq := 0;
  last_line := 0;
end;

-- host write port
ruleset t: tag_t; m: mask_t; a: base_t do
  rule "host presents opening beat"
    !write_head_valid & host[t].phase = IDLE & openings < OPENINGS
    & (!HOST_OPENS_WITHIN_LIMIT | host_groups() < OPEN_LIMIT
       | !exists h: tag_t do host[h].phase = SENDING end)
    & (!HOST_OPENS_WHILE_ENABLED | enabled
       | !exists h: tag_t do host[h].phase = SENDING end)
  ==>
  var
    l: line_t;
  begin
    openings := openings + 1;
    for i: line_t do
      host[t].lines[i] := mask_holds(m, i);
      for b: beat_t do
        host[t].sent[i][b] := false;
      end;
    end;
    host[t].base := a;
    generation[t] := !generation[t];
    l := first_line(host[t].lines);
    host[t].sent[l][0] := true;
    host[t].phase := SENDING;

    write_head.tag := t;
    write_head.open := true;
    write_head.base := a;
    write_head.line := l;
    write_head.beat := 0;
    write_head.lines := host[t].lines;
    write_head.generation := generation[t];
    write_head.while_enabled := enabled;
    write_head_valid := true;
  end;
end;

ruleset t: tag_t; l: line_t; b: beat_t do
  rule "host presents data beat"
    !write_head_valid & host[t].phase = SENDING & host[t].lines[l] & !host[t].sent[l][b]
    & forall i: line_t do forall c: beat_t do
        (host[t].lines[i] & (i < l | (i = l & c < b))) -> host[t].sent[i][c]
      end end
  ==>
  begin
    host[t].sent[l][b] := true;
    if forall i: line_t do host[t].lines[i] -> (host[t].sent[i][0] & host[t].sent[i][1]) end then
      host[t].phase := WAITING;
    end;

    write_head.tag := t;
    write_head.open := false;
    write_head.base := host[t].base;
    write_head.line := l;
    write_head.beat := b;
    undefine write_head.lines;
    write_head.generation := generation[t];
    undefine write_head.while_enabled;
    write_head_valid := true;
  end;
end;

rule "unit takes opening beat"
  write_head_valid & core_ready & enabled & write_head.open
  & group[write_head.tag].state = FREE & slot_forwards[write_head.tag] = 0
  & busy_slots() < OPEN_LIMIT
==>
var
  t: tag_t;
begin
  t := write_head.tag;
  undefine staging[t];
  group[t].state := OPEN;
  group[t].base := write_head.base;
  group[t].lines := write_head.lines;
  for l: line_t do
    for b: beat_t do
      group[t].received[l][b] := false;
    end;
  end;
  group[t].received[write_head.line][write_head.beat] := true;
  group[t].generation := write_head.generation;
  group[t].overtaken := 0;
  group[t].timed := timeout_on;
  staging[t][write_head.line][write_head.beat] := write_head.generation;
  if complete(t) then
    complete_order[complete_count] := t;
    complete_count := complete_count + 1;
  end;
  undefine write_head;
  write_head_valid := false;
end;

rule "unit takes data beat"
  write_head_valid & core_ready & !write_head.open
==>
var
  t: tag_t;
begin
  t := write_head.tag;
  if complete(t) | group[t].state != OPEN then
    assert aborted[t] "beat of a live group dropped";
    if host[t].phase = IDLE then
      aborted[t] := false;
    end;
  else
    assert group[t].generation = write_head.generation & group[t].base = write_head.base
      "beat lands in another group";
    assert group[t].lines[write_head.line] "beat outside the bitmap";
    group[t].received[write_head.line][write_head.beat] := true;
    staging[t][write_head.line][write_head.beat] := write_head.generation;
    if complete(t) then
      complete_order[complete_count] := t;
      complete_count := complete_count + 1;
    end;
  end;
  undefine write_head;
  write_head_valid := false;
end;

-- open timeout, under the setting that the group opened with
ruleset t: tag_t do
  rule "open timeout"
    timeouts < TIMEOUTS & group[t].state = OPEN & !complete(t) & group[t].timed
  ==>
  begin
    timeouts := timeouts + 1;
    aborted[t] := true;
    push_done(t, 1);
    free_slot(t);
  end;
end;

-- sealing
ruleset t: tag_t do
  rule "group enters SEALING"
    core_ready & group[t].state = OPEN & may_seal(t)
  ==>
  begin
    for h: tag_t do
      if h != t & complete(h) then
        if overlap(h, t) & order_position(h) < order_position(t) then
          group[h].overtaken := group[h].overtaken + 1;
        end;
      end;
    end;
    drop_from_order(t);
    group[t].state := SEALING;
    group[t].seq := next_seq;
    group[t].index := next_index;
    group[t].record_sent := false;
    group[t].lines_sent := 0;
    group[t].lines_acked := 0;
    for l: line_t do
      if group[t].lines[l] then
        sealed[group[t].base][l] := next_seq;
      end;
    end;
    next_seq := next_seq + 1;
    next_index := (next_index + 1) % LOG_SLOTS;
  end;
end;

-- commit engine
ruleset t: tag_t do
  rule "commit engine queues record"
    core_ready & queue_count < QUEUE_DEPTH & record_turn(t)
  ==>
  var
    w: write_t;
  begin
    undefine w;
    w.kind := LOG;
    w.tag := t;
    w.base := group[t].base;
    w.line := 0;
    w.index := group[t].index;
    w.seq := group[t].seq;
    w.epoch := core_epoch;
    push_write(w);
    group[t].record_sent := true;
  end;

  rule "commit engine queues line"
    core_ready & queue_count < QUEUE_DEPTH & !record_pending() & line_turn(t)
  ==>
  var
    w: write_t;
    l: line_t;
  begin
    l := nth_line(group[t].lines, group[t].lines_sent);
    assert staging[t][l][0] = group[t].generation & staging[t][l][1] = group[t].generation
      "commit read of foreign data";
    undefine w;
    w.kind := LINE;
    w.tag := t;
    w.base := group[t].base;
    w.line := l;
    w.index := group[t].index;
    w.seq := group[t].seq;
    w.epoch := core_epoch;
    push_write(w);
    group[t].lines_sent := group[t].lines_sent + 1;
  end;
end;

-- media write port
rule "media side fetches write"
  queue_count > 0 & !sender_full
==>
begin
  sender := queue[0];
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  sender_full := true;
end;

rule "media side sends write"
  sender_full & flight_count < FLIGHT_DEPTH
==>
begin
  if sender.kind = LOG then
    assert sender.seq > last_record | sender.epoch < core_epoch "records out of sequence order";
    last_record := sender.seq;
  else
    assert sender.seq > last_line_seq | (sender.seq = last_line_seq & sender.line > last_line)
      | sender.epoch < core_epoch "lines out of sequence order";
    last_line_seq := sender.seq;
    last_line := sender.line;
  end;
  flight[flight_count] := sender;
  flight_count := flight_count + 1;
  sort_flight();
  undefine sender;
  sender_full := false;
  unacked := unacked + 1;
end;

ruleset i: 0..FLIGHT_DEPTH-1 do
  rule "controller writes"
    i < flight_count & ack_count < FLIGHT_DEPTH
  ==>
  var
    w: write_t;
  begin
    w := flight[i];
    if w.kind = LOG then
      if log[w.index] != w.seq & log[w.index] != 0 then
        assert !exists h: tag_t do live(h) & group[h].seq = log[w.index] end
          "live record overwritten in the log";
      end;
      log[w.index] := w.seq;
    else
      assert log[w.index] = w.seq "line written before its record";
      assert media[w.base][w.line] <= w.seq "line written out of sealing order";
      media[w.base][w.line] := w.seq;
    end;
    for j: 0..FLIGHT_DEPTH-1 do
      if j >= i & j + 1 < flight_count then
        flight[j] := flight[j + 1];
      end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
    acks[ack_count].kind := w.kind;
    acks[ack_count].tag := w.tag;
    acks[ack_count].seq := w.seq;
    acks[ack_count].epoch := w.epoch;
    ack_count := ack_count + 1;
    sort_acks();
  end;
end;

-- acknowledges, in any order
ruleset i: 0..FLIGHT_DEPTH-1 do
  rule "acknowledge reaches the unit"
    i < ack_count
  ==>
  var
    a: ack_t;
    t: tag_t;
  begin
    a := acks[i];
    for j: 0..FLIGHT_DEPTH-1 do
      if j >= i & j + 1 < ack_count then
        acks[j] := acks[j + 1];
      end;
    end;
    ack_count := ack_count - 1;
    undefine acks[ack_count];
    unacked := unacked - 1;

    t := a.tag;
    if a.kind = LOG & group[t].state = SEALING & group[t].record_sent then
      assert a.epoch = core_epoch & a.seq = group[t].seq "stale record acknowledge accepted";
      group[t].state := SEALED;
    elsif a.kind = LINE & group[t].state = SEALED & group[t].lines_acked < group[t].lines_sent then
      assert a.epoch = core_epoch & a.seq = group[t].seq "stale line acknowledge accepted";
      group[t].lines_acked := group[t].lines_acked + 1;
      if group[t].lines_acked = line_count(group[t].lines) then
        for l: line_t do
          if group[t].lines[l] then
            released[group[t].base][l] := group[t].seq;
          end;
        end;
        push_done(t, 0);
        free_slot(t);
      end;
    else
      assert a.epoch != core_epoch "unexpected acknowledge";
    end;
  end;
end;

-- completions
rule "host takes completion"
  done_count > 0
==>
var
  d: done_t;
begin
  d := done[0];
  for i: 0..TAGS-1 do
    if i + 1 < done_count then
      done[i] := done[i + 1];
    end;
  end;
  done_count := done_count - 1;
  undefine done[done_count];

  assert host[d.tag].phase != IDLE & generation[d.tag] = d.generation "completion for no group";
  if d.status = 0 then
    assert host[d.tag].phase = WAITING "committed before every beat was sent";
    for l: line_t do
      if host[d.tag].lines[l] then
        assert media[host[d.tag].base][l] >= d.seq "committed group not on media";
      end;
    end;
  end;
  undefine host[d.tag];
  host[d.tag].phase := IDLE;
  if !(write_head_valid & write_head.tag = d.tag) then
    aborted[d.tag] := false;
  end;
end;

-- host reads
ruleset a: base_t; l: line_t do
  rule "host presents read"
    !read_head_valid & reads_issued < READS
  ==>
  begin
    reads_issued := reads_issued + 1;
    read_head.base := a;
    read_head.line := l;
    read_head_valid := true;
  end;
end;

rule "unit decides read"
  read_head_valid & core_ready
  & !exists h: tag_t do
      group[h].state = SEALING & group[h].base = read_head.base & group[h].lines[read_head.line]
    end
==>
var
  a: base_t;
  l: line_t;
  forwarded: boolean;
begin
  a := read_head.base;
  l := read_head.line;
  undefine read_head;
  read_head_valid := false;
  forwarded := false;
  for h: tag_t do
    if group[h].state = SEALED then
      if group[h].base = a & group[h].lines[l] then
        assert group[h].seq = sealed[a][l] "forward from a group that is not the newest";
        forwards[forward_count].tag := h;
        forwards[forward_count].base := a;
        forwards[forward_count].line := l;
        forwards[forward_count].generation := group[h].generation;
        forward_count := forward_count + 1;
        slot_forwards[h] := slot_forwards[h] + 1;
        forwarded := true;
      end;
    end;
  end;
  if !forwarded then
    media_reads[media_read_count].base := a;
    media_reads[media_read_count].line := l;
    media_reads[media_read_count].floor := released[a][l];
    media_read_count := media_read_count + 1;
  end;
end;

rule "staging answers forward"
  forward_count > 0
==>
var
  f: forward_t;
begin
  f := forwards[0];
  for i: 0..READS-1 do
    if i + 1 < forward_count then
      forwards[i] := forwards[i + 1];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forwards[forward_count];

  assert !isundefined(staging[f.tag][f.line][0]) & !isundefined(staging[f.tag][f.line][1])
    "forward reads an empty slot";
  assert staging[f.tag][f.line][0] = f.generation & staging[f.tag][f.line][1] = f.generation
    "forward returns data of another group";
  slot_forwards[f.tag] := slot_forwards[f.tag] - 1;
  if slot_forwards[f.tag] = 0 & group[f.tag].state = FREE then
    undefine staging[f.tag];
  end;
end;

rule "media answers read"
  media_read_count > 0
==>
var
  r: media_read_t;
begin
  r := media_reads[0];
  for i: 0..READS-1 do
    if i + 1 < media_read_count then
      media_reads[i] := media_reads[i + 1];
    end;
  end;
  media_read_count := media_read_count - 1;
  undefine media_reads[media_read_count];
  assert media[r.base][r.line] >= r.floor "media read older than a released group";
end;

-- resets of one domain
-- the host withdraws the beat and the read it was presenting. a write in the
-- sender's registers has not started, so it is discarded and can never be
-- sent after the ports reopen. the controller and acknowledges on their way
-- keep going.
rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  core_epoch := core_epoch + 1;
  if CORE_RESET_DISCARDS_UNSTARTED then
    undefine sender;
    sender_full := false;
  end;
  for t: tag_t do
    undefine group[t];
    group[t].state := FREE;
    slot_forwards[t] := 0;
    undefine staging[t];
    undefine host[t];
    host[t].phase := IDLE;
  end;
  undefine complete_order;
  complete_count := 0;
  undefine queue;
  queue_count := 0;
  undefine done;
  done_count := 0;
  undefine write_head;
  write_head_valid := false;
  undefine read_head;
  read_head_valid := false;
  undefine forwards;
  forward_count := 0;
  undefine media_reads;
  media_read_count := 0;
  core_ready := false;
end;

rule "core leaves reset"
  !core_ready & unacked = 0
==>
begin
  core_ready := true;
end;

rule "media reset"
  media_resets < MEDIA_RESETS
==>
begin
  media_resets := media_resets + 1;
  undefine queue;
  queue_count := 0;
  undefine sender;
  sender_full := false;
  undefine flight;
  flight_count := 0;
  undefine acks;
  ack_count := 0;
  unacked := 0;
  undefine media_reads;
  media_read_count := 0;
  for t: tag_t do
    if group[t].state = SEALING then
      group[t].record_sent := false;
    elsif group[t].state = SEALED then
      group[t].lines_sent := 0;
      group[t].lines_acked := 0;
    end;
  end;
  last_record := 0;
  last_line_seq := 0;
  last_line := 0;
end;

-- presetn takes ENABLE to 0 and TIMEOUT to its reset value, which is not 0.
-- open groups keep the timeout that they opened with.
rule "APB reset"
  apb_resets < APB_RESETS
==>
begin
  apb_resets := apb_resets + 1;
  enabled := false;
  timeout_on := true;
end;

rule "software writes TIMEOUT"
  timeout_writes < TIMEOUT_WRITES
==>
begin
  timeout_writes := timeout_writes + 1;
  timeout_on := !timeout_on;
end;

-- ENABLE written by software
rule "software clears ENABLE"
  enabled & disables < DISABLES
==>
begin
  disables := disables + 1;
  enabled := false;
end;

-- software waits for the open groups to run to their end. a group whose
-- beats sit behind an opening beat that was presented before ENABLE fell is
-- excepted, because it cannot finish until ENABLE is set again.
rule "software sets ENABLE"
  !enabled
  & (!exists t: tag_t do group[t].state = OPEN end
     | HELD_GROUPS_EXCEPTED & write_head_valid & write_head.open & write_head.while_enabled)
==>
begin
  enabled := true;
end;

rule "quiescent"
  core_ready & enabled & !write_head_valid & !read_head_valid
  & (forall t: tag_t do group[t].state = FREE & host[t].phase = IDLE end)
  & queue_count = 0 & !sender_full & flight_count = 0 & ack_count = 0
  & done_count = 0 & forward_count = 0 & media_read_count = 0
==>
begin
end;

-- properties
invariant "one live group per line"
  forall a: tag_t do forall b: tag_t do
    (a != b & live(a) & live(b)) -> !overlap(a, b)
  end end;

invariant "no group overtaken by a later overlapping group"
  forall t: tag_t do complete(t) -> group[t].overtaken = 0 end;

invariant "acknowledge counts"
  forall t: tag_t do group[t].state = SEALED -> group[t].lines_acked <= group[t].lines_sent end;
