package wgu_ref_pkg;

  import wgu_pkg::*;

  typedef enum int {FREE, OPEN, SEALING, SEALED} group_state_e;
  typedef enum int {UNRESOLVED, TO_MEDIA, FORWARDED, LOST} read_outcome_e;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LOAD = 12'h008;
  localparam logic [11:0] REG_SEQ_START = 12'h00c;
  localparam logic [11:0] REG_LOG_BASE_LO = 12'h010;
  localparam logic [11:0] REG_LOG_BASE_HI = 12'h014;
  localparam logic [11:0] REG_LOG_SLOTS = 12'h018;
  localparam logic [11:0] REG_LOG_INDEX = 12'h01c;
  localparam logic [11:0] REG_TIMEOUT = 12'h020;
  localparam logic [11:0] REG_OPEN_LIMIT = 12'h024;
  localparam logic [11:0] REG_SEQ_CURRENT = 12'h040;
  localparam logic [11:0] REG_LOG_CURRENT = 12'h044;
  localparam logic [11:0] REG_CNT_COMMITTED = 12'h050;
  localparam logic [11:0] REG_CNT_ABORTED = 12'h054;
  localparam logic [11:0] REG_CNT_BEATS = 12'h058;
  localparam logic [11:0] REG_CNT_FORWARDED = 12'h05c;
  localparam logic [11:0] REG_CNT_MEDIA_READS = 12'h060;
  localparam logic [11:0] REG_CNT_STALL_CYCLES = 12'h064;
  localparam logic [11:0] REG_CNT_WRITE_ERRORS = 12'h068;
  localparam logic [11:0] REG_CNT_ACK_ERRORS = 12'h06c;
  localparam logic [11:0] REG_CNT_READS_DROPPED = 12'h070;
  localparam logic [11:0] REG_CNT_MEDIA_RESETS = 12'h074;

  localparam int COUNTERS = 10;

  // slack on internal paths that the interface leaves open, in clk_core cycles
  localparam int ABORT_SPREAD = 72;
  localparam int DONE_SLACK = 16;
  localparam int RELEASE_SLACK = 64;
  localparam int GHOST_CYCLES = 12;
  localparam int COUNT_SLACK = 24;

  // clk_media edges for which a reset synchronizer holds the media side after its pin rises
  localparam int RESET_SYNC_EDGES = 2;

  function automatic logic [31:0] crc32(logic [7:0] bytes[$]);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    foreach (bytes[k]) begin
      crc = crc ^ {24'd0, bytes[k]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hedb8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] record_crc(logic [223:0] body);
    logic [7:0] bytes[$];
    for (int k = 0; k < 28; k++)
      bytes.push_back(body[8*k +: 8]);
    return crc32(bytes);
  endfunction

  function automatic logic [255:0] record_beat(logic [35:0] base, logic [15:0] lines,
                                               logic [31:0] sequence_number, logic [4:0] tag);
    logic [255:0] beat;
    beat = '0;
    beat[35:0] = base;
    beat[51:36] = lines;
    beat[83:52] = sequence_number;
    beat[88:84] = tag;
    beat[255:224] = record_crc(beat[223:0]);
    return beat;
  endfunction

  function automatic int popcount16(logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += value[i];
    return count;
  endfunction

  // a counter known to lie between low and high
  class count_range;
    longint low;
    longint high;

    function void clear();
      low = 0;
      high = 0;
    endfunction

    function bit holds(logic [31:0] value);
      longint wrapped_low;
      longint wrapped_high;
      wrapped_low = low % 64'h1_0000_0000;
      wrapped_high = wrapped_low + (high - low);
      return (value >= wrapped_low && value <= wrapped_high) ||
             (value + 64'h1_0000_0000 <= wrapped_high);
    endfunction
  endclass

  class wgu_group;
    int serial;
    int tag;
    group_state_e state;
    logic [35:0] base;
    logic [15:0] expected;
    logic [31:0] received;
    logic [255:0] data [32];
    bit complete;
    int complete_order;
    int complete_cycle;
    int open_min;
    int open_max;
    int timeout_cycles;
    bit uncertain;
    int window_beats;
    logic [31:0] sequence_number;
    logic [19:0] log_index;
    bit numbered;
    bit record_sent;
    bit record_acked;
    int record_ack_cycle;
    int lines_sent;
    logic [15:0] sent_mask;
    int lines_acked;
    bit released;
    int release_cycle;
    bit aborted;
    int record_cycle;
    int free_cycle;
    int dropped_cycle;

    function new(int serial_number, int slot_tag);
      serial = serial_number;
      tag = slot_tag;
      state = OPEN;
      received = '0;
      complete = 0;
      uncertain = 0;
      window_beats = 0;
      numbered = 0;
      record_sent = 0;
      record_acked = 0;
      record_ack_cycle = 0;
      lines_sent = 0;
      sent_mask = '0;
      lines_acked = 0;
      released = 0;
      aborted = 0;
      record_cycle = -1;
      free_cycle = 0;
      dropped_cycle = -1;
      foreach (data[i])
        data[i] = '0;
    endfunction

    function bit overlaps(wgu_group other);
      return other != null && other != this && other.base == base && (other.expected & expected) != 0;
    endfunction

    function bit live();
      return state == SEALING || state == SEALED;
    endfunction

    function int next_line();
      for (int line = 0; line < 16; line++)
        if (expected[line] && !sent_mask[line])
          return line;
      return -1;
    endfunction
  endclass

  class wgu_read;
    int cycle;
    logic [45:6] addr;
    logic [11:0] id;
    bit may_media;
    bit may_forward;
    read_outcome_e outcome;
    wgu_group source;
    int beats_seen;
    bit may_drop;
    bit may_vanish;
  endclass

  typedef struct {
    int cycle;
    logic [45:5] addr;
    logic [4:0] tag;
    bit open;
    logic [15:0] lines;
    logic [255:0] data;
    bit waiting;
  } host_beat_t;

  typedef struct {
    int cycle;
    int index;
    int amount;
  } counted_event_t;

  typedef struct {
    wgu_group group;
    int status;
    int due;
    bit optional;
  } done_entry_t;

  class wgu_ref;
    int errors;
    bit verbose;
    int cycle;
    int group_serial;
    int complete_counter;

    // registers in the apb domain
    logic [31:0] reg_ctrl;
    logic [31:0] reg_seq_start;
    logic [31:0] reg_log_base_lo;
    logic [31:0] reg_log_base_hi;
    logic [31:0] reg_log_slots;
    logic [31:0] reg_log_index;
    logic [31:0] reg_timeout;
    logic [31:0] reg_open_limit;

    // settings as the core holds them
    bit enable;
    bit loaded;
    bit settings_valid;
    int settings_due;
    logic [45:5] log_base;
    int log_slots;
    int timeout_units;
    int open_limit;
    logic [31:0] next_sequence;
    logic [19:0] next_index;

    bit core_in_reset;
    bit media_in_reset;
    bit reset_bypass;
    int ghost_until;
    bit ghost_pending;
    int core_release_cycle;

    wgu_group slot [GROUPS];
    wgu_group history[$];
    host_beat_t beat_queue[$];
    wgu_read reads[$];
    read_outcome_e outcome_by_id [int];
    int source_by_id [int];
    done_entry_t pending_done[$];
    bit done_ready_held;

    // counters, in register order from CNT_COMMITTED
    count_range counters [COUNTERS];
    int count_mode;
    int count_settle_until;
    counted_event_t held_events[$];
    int reads_lost;
    int possible_stalls;
    bit stalls_possible;

    // statistics for the bench
    int records_seen;
    int lines_seen;
    int commits_seen;
    int aborts_seen;
    int forwards_seen;
    int media_reads_seen;
    int commit_latency_min;
    int commit_latency_max;
    logic [31:0] last_sequence;
    logic [19:0] last_index;
    wgu_group last_record_group;

    function new();
      errors = 0;
      verbose = $test$plusargs("verbose");
      cycle = 0;
      group_serial = 0;
      complete_counter = 0;
      done_ready_held = 1;
      foreach (counters[i])
        counters[i] = new();
      foreach (slot[i])
        slot[i] = null;
      records_seen = 0;
      lines_seen = 0;
      commits_seen = 0;
      aborts_seen = 0;
      forwards_seen = 0;
      media_reads_seen = 0;
      commit_latency_min = 1 << 30;
      commit_latency_max = 0;
      last_record_group = null;
      apb_defaults();
      core_defaults();
      core_in_reset = 0;
      media_in_reset = 0;
      reset_bypass = 0;
      ghost_pending = 0;
      count_mode = 2;
      count_settle_until = 0;
      reads_lost = 0;
      stalls_possible = 0;
      possible_stalls = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0t ns, core cycle %0d: %s", $realtime, cycle, message);
      $error("%s", message);
    endfunction

    function void apb_defaults();
      reg_ctrl = 0;
      reg_seq_start = 0;
      reg_log_base_lo = 0;
      reg_log_base_hi = 0;
      reg_log_slots = 1024;
      reg_log_index = 0;
      reg_timeout = 1024;
      reg_open_limit = GROUPS;
    endfunction

    function void core_defaults();
      enable = 0;
      loaded = 0;
      settings_valid = 0;
      settings_due = 0;
      log_base = '0;
      log_slots = 1024;
      timeout_units = 1024;
      open_limit = GROUPS;
      next_sequence = 0;
      next_index = 0;
    endfunction

    // the core copies the settings from the registers, but the log placement moves only with LOAD
    function void take_settings();
      enable = reg_ctrl[0];
      timeout_units = reg_timeout[15:0];
      open_limit = (reg_open_limit[5:0] == 0 || reg_open_limit[5:0] > GROUPS) ? GROUPS : int'(reg_open_limit[5:0]);
    endfunction

    // counters

    function void count(int index, int amount = 1, bit sure = 1);
      if (count_mode == 0) begin
        held_events.push_back('{cycle, index, amount});
        return;
      end
      if (count_mode == 1 || !sure) begin
        counters[index].high += amount;
        return;
      end
      counters[index].low += amount;
      counters[index].high += amount;
    endfunction

    function void counters_cleared();
      held_events.delete();
      foreach (counters[i])
        counters[i].clear();
      count_mode = 0;
      stalls_possible = 0;
      possible_stalls = 0;
    endfunction

    // events just before the release may reach the counters after it
    function void counters_released();
      count_mode = 1;
      count_settle_until = cycle + COUNT_SLACK;
      foreach (held_events[i])
        if (held_events[i].cycle + COUNT_SLACK >= cycle)
          counters[held_events[i].index].high += held_events[i].amount;
      held_events.delete();
    endfunction

    // time

    function void tick(int now);
      cycle = now;
      if (count_mode == 1 && cycle > count_settle_until)
        count_mode = 2;
      if (ghost_pending && cycle > ghost_until)
        drop_all_groups();
      if (core_in_reset || ghost_pending)
        return;
      for (int t = 0; t < GROUPS; t++) begin
        wgu_group g;
        g = slot[t];
        if (g != null && g.state == OPEN && !g.complete && timer_class(g, cycle) == 2)
          abort_group(g, 1);
      end
      foreach (pending_done[i])
        if (done_ready_held && !pending_done[i].optional && pending_done[i].status == 1 &&
            pending_done[i].due < cycle) begin
          fail($sformatf("no abort completion for tag %0d by cycle %0d",
                         pending_done[i].group.tag, pending_done[i].due));
          pending_done[i].optional = 1;
        end
      process_beats();
    endfunction

    // 0 before the timeout, 1 while the abort may have happened, 2 once it has
    function int timer_class(wgu_group g, int when);
      if (g.timeout_cycles == 0)
        return 0;
      if (when < g.open_min + g.timeout_cycles)
        return 0;
      if (when > g.open_max + g.timeout_cycles + ABORT_SPREAD)
        return 2;
      return 1;
    endfunction

    function int busy_slots();
      int busy;
      busy = 0;
      foreach (slot[t])
        if (slot[t] != null && slot[t].state != FREE)
          busy++;
      return busy;
    endfunction

    // host writes

    function void host_write(logic [45:5] addr, logic [4:0] tag, bit open, logic [15:0] lines,
                             logic [255:0] data);
      host_beat_t beat;
      if (core_in_reset || ghost_pending)
        return;
      beat.cycle = cycle;
      beat.addr = addr;
      beat.tag = tag;
      beat.open = open;
      beat.lines = lines;
      beat.data = data;
      beat.waiting = 0;
      beat_queue.push_back(beat);
      if (verbose)
        $display("%0t beat tag %0d %s base %09h line %0d.%0d lines %04h", $realtime, tag, open ? "open" : "    ",
                 addr[45:10], addr[9:6], addr[5], lines);
      process_beats();
    endfunction

    function bit can_open(int tag);
      if (slot[tag] != null && slot[tag].state != FREE)
        return 0;
      if (!enable || !loaded || !settings_valid)
        return 0;
      return busy_slots() < open_limit;
    endfunction

    function void process_beats();
      while (beat_queue.size() > 0) begin
        host_beat_t beat;
        beat = beat_queue[0];
        if (beat.open) begin
          if (beat.lines == 0 || !beat.lines[beat.addr[9:6]] || beat.tag >= GROUPS) begin
            count(6);
            void'(beat_queue.pop_front());
            continue;
          end
          if (!can_open(beat.tag)) begin
            if (verbose && !beat.waiting)
              $display("%0t opening beat of tag %0d waits: enable %0d loaded %0d settings %0d busy %0d limit %0d",
                       $realtime, beat.tag, enable, loaded, settings_valid, busy_slots(), open_limit);
            beat_queue[0].waiting = 1;
            break;
          end
          open_group(beat);
        end else begin
          write_beat(beat);
        end
        void'(beat_queue.pop_front());
      end
    endfunction

    function void open_group(host_beat_t beat);
      wgu_group g;
      g = new(group_serial++, beat.tag);
      g.base = beat.addr[45:10];
      g.expected = beat.lines;
      g.timeout_cycles = timeout_units * 64;
      if (beat.waiting) begin
        g.open_min = cycle;
        g.open_max = cycle + RELEASE_SLACK;
        if (settings_due + 16 > g.open_max)
          g.open_max = settings_due + 16;
      end else begin
        g.open_min = beat.cycle;
        g.open_max = beat.cycle;
      end
      slot[beat.tag] = g;
      history.push_back(g);
      store_beat(g, beat, 1);
    endfunction

    function void store_beat(wgu_group g, host_beat_t beat, bit sure);
      int position;
      position = 2 * beat.addr[9:6] + beat.addr[5];
      g.data[position] = beat.data;
      g.received[position] = 1;
      count(2, 1, sure);
      if (!sure)
        count(6, 1, 0);
      if (!g.complete) begin
        bit done;
        done = 1;
        for (int line = 0; line < 16; line++)
          if (g.expected[line] && g.received[2*line +: 2] != 2'b11)
            done = 0;
        if (done) begin
          g.complete = 1;
          g.complete_order = complete_counter++;
          g.complete_cycle = beat.cycle;
        end
      end
    endfunction

    function void write_beat(host_beat_t beat);
      wgu_group g;
      g = beat.tag < GROUPS ? slot[beat.tag] : null;
      if (g != null && g.state == OPEN && !g.complete && g.base == beat.addr[45:10] &&
          g.expected[beat.addr[9:6]]) begin
        int window;
        window = timer_class(g, beat.cycle);
        if (window == 2) begin
          abort_group(g, 1);
          count(6);
          return;
        end
        if (window == 1) begin
          g.uncertain = 1;
          g.window_beats++;
        end
        store_beat(g, beat, window == 0);
        return;
      end
      count(6);
    endfunction

    function void abort_group(wgu_group g, bit forced);
      done_entry_t entry;
      g.state = FREE;
      g.aborted = 1;
      g.free_cycle = cycle;
      count(1);
      entry.group = g;
      entry.status = 1;
      entry.due = g.open_max + g.timeout_cycles + ABORT_SPREAD + DONE_SLACK;
      entry.optional = 0;
      if (forced)
        pending_done.push_back(entry);
    endfunction

    // completions

    // the core releases the slot after its last acknowledge, and the slot waits two cycles before its
    // completion is queued
    function void commit_latency(wgu_group g);
      int latency;
      latency = cycle - g.release_cycle;
      if (latency < 3)
        fail($sformatf("completion of tag %0d taken %0d cycles after its last acknowledge", g.tag, latency));
      if (latency < commit_latency_min)
        commit_latency_min = latency;
      if (latency > commit_latency_max)
        commit_latency_max = latency;
    endfunction

    function void completion(logic [4:0] tag, logic [1:0] status);
      int found;
      if (verbose)
        $display("%0t completion tag %0d status %0d", $realtime, tag, status);
      if (core_in_reset)
        return;
      found = -1;
      if (status == 0) begin
        foreach (pending_done[i])
          if (pending_done[i].status == 0 && found < 0 && !pending_done[i].optional)
            found = i;
        if (found < 0 || pending_done[found].group.tag != tag) begin
          foreach (pending_done[i])
            if (pending_done[i].status == 0 && pending_done[i].group.tag == tag && found < 0)
              found = i;
          if (found >= 0 && pending_done[found].optional) begin
            pending_done.delete(found);
            return;
          end
          // a released slot waits for its pending forward reads, so the order among released slots is free
          if (found >= 0) begin
            commit_latency(pending_done[found].group);
            pending_done.delete(found);
          end else begin
            fail($sformatf("completion status 0 for tag %0d, which has not had all its acknowledges",
                           tag));
          end
          return;
        end
        commit_latency(pending_done[found].group);
        pending_done.delete(found);
        commits_seen++;
        return;
      end
      if (status == 1) begin
        wgu_group g;
        foreach (pending_done[i])
          if (pending_done[i].status == 1 && pending_done[i].group.tag == tag && found < 0)
            found = i;
        if (found >= 0) begin
          pending_done.delete(found);
          aborts_seen++;
          return;
        end
        g = slot[tag];
        if (g != null && g.state == OPEN && (!g.complete || g.uncertain)) begin
          if (g.timeout_cycles == 0 || cycle < g.open_min + g.timeout_cycles) begin
            fail($sformatf("tag %0d aborted at cycle %0d, before its timeout (opened at %0d, %0d cycles)",
                           tag, cycle, g.open_min, g.timeout_cycles));
          end
          abort_group(g, 0);
          aborts_seen++;
          process_beats();
          return;
        end
        fail($sformatf("abort completion for tag %0d, which has no open group", tag));
        return;
      end
      fail($sformatf("completion for tag %0d with undefined status %0d", tag, status));
    endfunction

    // media writes

    function bit sequence_before(logic [31:0] a, logic [31:0] b);
      logic [31:0] difference;
      difference = a - b;
      return difference[31];
    endfunction

    function wgu_group lowest_replay();
      wgu_group best;
      best = null;
      foreach (slot[t])
        if (slot[t] != null && slot[t].state == SEALING && slot[t].numbered && !slot[t].record_sent)
          if (best == null || sequence_before(slot[t].sequence_number, best.sequence_number))
            best = slot[t];
      return best;
    endfunction

    function bit log_address_ok(logic [45:5] addr, logic [19:0] index);
      return addr == log_base + index;
    endfunction

    function void media_record(logic [45:5] addr, logic [4:0] tag, logic [255:0] data);
      wgu_group g;
      wgu_group replay;
      logic [35:0] base;
      logic [15:0] lines;
      logic [31:0] sequence_number;
      logic [4:0] record_tag;
      records_seen++;
      if (verbose)
        $display("%0t record tag %0d (group %0d) seq %08h at %011h", $realtime, tag,
                 tag < GROUPS && slot[tag] != null ? slot[tag].serial : -1, data[83:52], addr);
      base = data[35:0];
      lines = data[51:36];
      sequence_number = data[83:52];
      record_tag = data[88:84];
      if (data[255:224] != record_crc(data[223:0]))
        fail($sformatf("record of tag %0d has CRC %08h, expected %08h", tag, data[255:224],
                       record_crc(data[223:0])));
      if (data[223:89] != 0)
        fail($sformatf("record of tag %0d has nonzero bits 223:89", tag));
      if (record_tag != tag)
        fail($sformatf("record on tag %0d names tag %0d", tag, record_tag));
      if (tag >= GROUPS) begin
        fail($sformatf("record for tag %0d beyond GROUPS", tag));
        return;
      end
      g = slot[tag];
      if (g == null || g.state == FREE) begin
        fail($sformatf("record for tag %0d, which has no live group", tag));
        return;
      end
      if (g.base != base || g.expected != lines)
        fail($sformatf("record of tag %0d holds base %09h lines %04h, the group has %09h %04h",
                       tag, base, lines, g.base, g.expected));
      replay = lowest_replay();
      if (g.state == SEALING && g.numbered && !g.record_sent) begin
        if (replay != g)
          fail($sformatf("replayed record of tag %0d (sequence %08h) ahead of tag %0d (sequence %08h)",
                         tag, g.sequence_number, replay.tag, replay.sequence_number));
        if (sequence_number != g.sequence_number)
          fail($sformatf("replayed record of tag %0d has sequence %08h, first sent as %08h", tag,
                         sequence_number, g.sequence_number));
        if (!log_address_ok(addr, g.log_index))
          fail($sformatf("replayed record of tag %0d at %011h, expected log index %0d", tag, addr,
                         g.log_index));
        g.record_sent = 1;
        return;
      end
      if (g.state != OPEN) begin
        fail($sformatf("second record for tag %0d while %s", tag, g.state.name()));
        return;
      end
      if (!g.complete) begin
        fail($sformatf("record for tag %0d, whose group is not complete", tag));
        return;
      end
      if (replay != null)
        fail($sformatf("new record of tag %0d ahead of the replay of tag %0d", tag, replay.tag));
      if (sequence_number != next_sequence)
        fail($sformatf("record of tag %0d has sequence %08h, expected %08h", tag, sequence_number,
                       next_sequence));
      if (!log_address_ok(addr, next_index))
        fail($sformatf("record of tag %0d at %011h, expected log base %011h + index %0d", tag, addr,
                       log_base, next_index));
      foreach (slot[t]) begin
        wgu_group h;
        h = slot[t];
        if (h == null || h == g)
          continue;
        if (h.live() && g.overlaps(h))
          fail($sformatf("tag %0d sealed while tag %0d, at the same base and sharing a line, is %s",
                         tag, h.tag, h.state.name()));
        if (h.state == OPEN && h.complete && !h.uncertain && g.overlaps(h) &&
            h.complete_order < g.complete_order)
          fail($sformatf("tag %0d sealed ahead of tag %0d, which shares a line and completed first",
                         tag, h.tag));
        if (h.live() && h.numbered && h.log_index == next_index)
          fail($sformatf("tag %0d took log index %0d, which tag %0d still holds", tag, next_index,
                         h.tag));
      end
      if (g.uncertain) begin
        counters[2].low += g.window_beats;
        counters[6].high -= g.window_beats;
      end
      g.uncertain = 0;
      g.state = SEALING;
      g.sequence_number = sequence_number;
      g.log_index = next_index;
      g.numbered = 1;
      g.record_sent = 1;
      g.record_cycle = cycle;
      last_sequence = sequence_number;
      last_index = next_index;
      last_record_group = g;
      next_sequence = sequence_number + 1;
      next_index = (int'(next_index) + 1 >= log_slots) ? 20'd0 : next_index + 1;
    endfunction

    function void media_line(logic [45:5] addr, logic [4:0] tag, logic [255:0] data0, logic [255:0] data1);
      wgu_group g;
      int line;
      lines_seen++;
      line = addr[9:6];
      if (verbose)
        $display("%0t line %0d of tag %0d", $realtime, line, tag);
      if (tag >= GROUPS) begin
        fail($sformatf("line for tag %0d beyond GROUPS", tag));
        return;
      end
      g = slot[tag];
      if (g == null || g.state == FREE || g.state == OPEN) begin
        fail($sformatf("line %0d of tag %0d, which has no sealed group", line, tag));
        return;
      end
      if (g.state != SEALED || !g.record_acked) begin
        fail($sformatf("line %0d of tag %0d before its record was acknowledged", line, tag));
        return;
      end
      if (addr[45:10] != g.base || !g.expected[line]) begin
        fail($sformatf("line at %011h for tag %0d is not in its group (base %09h lines %04h)", addr,
                       tag, g.base, g.expected));
        return;
      end
      if (line != g.next_line())
        fail($sformatf("tag %0d wrote line %0d, expected line %0d next", tag, line, g.next_line()));
      foreach (slot[t]) begin
        wgu_group h;
        h = slot[t];
        if (h != null && h != g && h.live() && h.numbered &&
            sequence_before(h.sequence_number, g.sequence_number) && h.next_line() >= 0)
          fail($sformatf("line of tag %0d (sequence %08h) ahead of unwritten lines of tag %0d (sequence %08h)",
                         tag, g.sequence_number, h.tag, h.sequence_number));
      end
      if (data0 != g.data[2*line] || data1 != g.data[2*line+1])
        fail($sformatf("line %0d of tag %0d carries data other than the staged data", line, tag));
      g.sent_mask[line] = 1;
      g.lines_sent++;
    endfunction

    // acknowledges sampled at the port, where stale ones belong to writes sent before a core reset. The edges
    // count clk_media edges since rst_core_n and rst_media_n rose, 1 for the first and 0 while the pin is low.
    function void media_ack(bit log, logic [4:0] tag, bit stale, int core_edges, int media_edges);
      wgu_group g;
      int held;
      if (verbose)
        $display("%0t ack %s tag %0d%s state %s", $realtime, log ? "record" : "line", tag, stale ? " stale" : "",
                 tag < GROUPS && slot[tag] != null ? slot[tag].state.name() : "none");
      held = reset_bypass ? 0 : RESET_SYNC_EDGES;
      if (core_edges <= held || media_edges <= held)
        return;
      // one that can match nothing after a core reset reaches counters that have left the reset, so its count
      // is exact while other events still count only as possible
      if (stale || (cycle <= core_release_cycle + COUNT_SLACK && (tag >= GROUPS || slot[tag] == null))) begin
        counters[7].low++;
        counters[7].high++;
        return;
      end
      g = tag < GROUPS ? slot[tag] : null;
      if (log) begin
        if (g != null && g.state == SEALING && g.record_sent) begin
          g.state = SEALED;
          g.record_acked = 1;
          g.record_ack_cycle = cycle;
          return;
        end
        count(7);
        return;
      end
      if (g != null && g.state == SEALED && g.lines_acked < g.lines_sent) begin
        g.lines_acked++;
        if (g.lines_acked == popcount16(g.expected))
          release_group(g);
        return;
      end
      count(7);
    endfunction

    function void release_group(wgu_group g);
      done_entry_t entry;
      g.state = FREE;
      g.released = 1;
      g.release_cycle = cycle;
      g.free_cycle = cycle;
      count(0);
      entry.group = g;
      entry.status = 0;
      entry.due = 0;
      entry.optional = 0;
      pending_done.push_back(entry);
      process_beats();
    endfunction

    // reads

    // a read is decided when it reaches the head of the read pipeline, which can be long after it was taken
    // while an earlier read waits, so its outcome is judged against every group that could have been SEALING
    // or SEALED between the request and the answer
    function bit could_forward(wgu_group g, wgu_read r, int answer);
      if (g.base != r.addr[45:10] || !g.expected[r.addr[9:6]])
        return 0;
      if (!g.complete || g.complete_cycle > answer)
        return 0;
      if (g.aborted && !g.numbered)
        return 0;
      if (g.released && g.release_cycle + RELEASE_SLACK < r.cycle)
        return 0;
      if (g.dropped_cycle >= 0 && g.dropped_cycle < r.cycle)
        return 0;
      return 1;
    endfunction

    // SEALING or SEALED from before the request until after the answer
    function bit surely_live(wgu_group g, wgu_read r, int answer);
      if (g.base != r.addr[45:10] || !g.expected[r.addr[9:6]])
        return 0;
      if (!g.numbered || g.record_cycle >= r.cycle)
        return 0;
      if (g.released && g.release_cycle <= answer)
        return 0;
      if (g.dropped_cycle >= 0)
        return 0;
      return 1;
    endfunction

    function void sources(wgu_read r, int answer, ref wgu_group found[$]);
      found.delete();
      foreach (history[i])
        if (could_forward(history[i], r, answer))
          found.push_back(history[i]);
    endfunction

    function wgu_read find_read(logic [11:0] id, bit forwarded_only);
      foreach (reads[i])
        if (reads[i].id == id && (reads[i].outcome == UNRESOLVED ||
                                  (forwarded_only && reads[i].outcome == FORWARDED && reads[i].beats_seen == 1)))
          return reads[i];
      return null;
    endfunction

    function bit read_id_busy(logic [11:0] id);
      foreach (reads[i])
        if (reads[i].id == id && (reads[i].outcome == UNRESOLVED ||
                                  (reads[i].outcome == FORWARDED && reads[i].beats_seen < 2)))
          return 1;
      return 0;
    endfunction

    function void host_read(logic [45:6] addr, logic [11:0] id);
      wgu_read r;
      if (core_in_reset || ghost_pending)
        return;
      r = new();
      r.cycle = cycle;
      r.addr = addr;
      r.id = id;
      r.may_media = 1;
      r.may_forward = 1;
      r.outcome = UNRESOLVED;
      r.source = null;
      r.beats_seen = 0;
      r.may_drop = media_in_reset;
      r.may_vanish = 0;
      if (verbose)
        $display("%0t read %03h of %010h", $realtime, id, addr);
      reads.push_back(r);
    endfunction

    function void media_read(logic [45:6] addr, logic [11:0] id);
      wgu_read r;
      r = find_read(id, 0);
      media_reads_seen++;
      if (r == null) begin
        fail($sformatf("media read id %03h matches no open request (issued twice or never asked)", id));
        return;
      end
      if (r.addr != addr)
        fail($sformatf("media read id %03h at %010h, requested at %010h", id, addr, r.addr));
      if (!r.may_vanish) begin
        foreach (history[i])
          if (surely_live(history[i], r, cycle))
            fail($sformatf("read id %03h of %010h went to media, but tag %0d was SEALING or SEALED throughout",
                           id, addr, history[i].tag));
        if (!r.may_media)
          fail($sformatf("read id %03h went to media after a later read was forwarded", id));
      end
      foreach (reads[i]) begin
        wgu_read q;
        wgu_group found[$];
        bit waiting;
        q = reads[i];
        if (q == r)
          break;
        if (q.outcome != UNRESOLVED || q.may_vanish)
          continue;
        // a read queued for media at a media reset may have been dropped, so it proves nothing here
        if (q.may_drop) begin
          if (!q.may_forward || !any_source(q)) begin
            q.outcome = LOST;
            reads_lost++;
            count(4);
            count(8);
          end
          continue;
        end
        if (!q.may_forward) begin
          fail($sformatf("media read id %03h ahead of the earlier media read %03h", id, q.id));
          q.outcome = LOST;
          continue;
        end
        q.may_media = 0;
        sources(q, cycle, found);
        waiting = found.size() > 0;
        foreach (found[k])
          if (found[k].record_acked)
            waiting = 0;
        if (waiting)
          fail($sformatf("read id %03h went to media while the earlier read %03h waited for tag %0d to seal",
                         id, q.id, found[0].tag));
      end
      r.outcome = TO_MEDIA;
      outcome_by_id[id] = TO_MEDIA;
      if (!r.may_vanish)
        count(4);
    endfunction

    function bit any_source(wgu_read q);
      wgu_group found[$];
      sources(q, cycle, found);
      return found.size() > 0;
    endfunction

    // returns the request cycle of the read, for latency figures
    function int response(logic [11:0] id, bit last, logic [255:0] data);
      wgu_read r;
      wgu_group found[$];
      int line;
      r = find_read(id, 1);
      if (r == null) begin
        fail($sformatf("forwarded response with id %03h matches no request", id));
        return cycle;
      end
      line = r.addr[9:6];
      foreach (reads[i])
        if (reads[i] != r && reads[i].outcome == FORWARDED && reads[i].beats_seen == 1) begin
          fail($sformatf("response %03h interleaved with the unfinished response %03h", id, reads[i].id));
          reads[i].beats_seen = 2;
        end
      if (r.outcome == FORWARDED) begin
        if (!last)
          fail($sformatf("second beat of response %03h without last", id));
        if (data != r.source.data[2*line+1])
          fail($sformatf("beat 1 of forwarded read %03h (%010h) differs from tag %0d's staged data", id,
                         r.addr, r.source.tag));
        r.beats_seen = 2;
        return r.cycle;
      end
      if (last)
        fail($sformatf("first beat of response %03h has last set", id));
      sources(r, cycle, found);
      foreach (found[i])
        if (r.source == null && found[i].data[2*line] == data)
          r.source = found[i];
      r.outcome = FORWARDED;
      if (r.source == null) begin
        if (found.size() == 0 && !r.may_vanish)
          fail($sformatf("read id %03h of %010h was forwarded, but no group holding its line could be SEALED",
                         id, r.addr));
        else if (found.size() > 0)
          fail($sformatf("beat 0 of forwarded read %03h (%010h) differs from tag %0d's staged data", id,
                         r.addr, found[0].tag));
        r.beats_seen = 2;
        return r.cycle;
      end
      if (!r.source.record_acked || r.source.record_ack_cycle >= cycle)
        fail($sformatf("read %03h forwarded from tag %0d before that group was SEALED", id, r.source.tag));
      if (!r.may_forward && !r.may_vanish)
        fail($sformatf("read %03h forwarded after a later read went to media", id));
      // the acknowledge reaches the core some cycles after the port, and a read can wait until then
      if (r.source.record_ack_cycle + RELEASE_SLACK > r.cycle)
        stalls_possible = 1;
      if (r.source.record_cycle < r.cycle && r.source.record_ack_cycle > r.cycle + 20 && !r.may_vanish)
        possible_stalls++;
      foreach (reads[i]) begin
        wgu_read q;
        q = reads[i];
        if (q == r)
          break;
        if (q.outcome != UNRESOLVED || q.may_vanish)
          continue;
        if (!q.may_media && !q.may_drop)
          fail($sformatf("forwarded response %03h ahead of the earlier forwarded read %03h", id, q.id));
        q.may_forward = 0;
      end
      r.beats_seen = 1;
      outcome_by_id[id] = FORWARDED;
      source_by_id[id] = r.source.tag;
      if (!r.may_vanish)
        count(3);
      forwards_seen++;
      return r.cycle;
    endfunction

    function int unresolved_reads();
      int n;
      n = 0;
      foreach (reads[i])
        if (!reads[i].may_vanish &&
            (reads[i].outcome == UNRESOLVED || (reads[i].outcome == FORWARDED && reads[i].beats_seen < 2)))
          n++;
      return n;
    endfunction

    function void prune_reads();
      while (reads.size() > 0 && reads[0].outcome != UNRESOLVED &&
             (reads[0].outcome != FORWARDED || reads[0].beats_seen == 2))
        void'(reads.pop_front());
      while (history.size() > 0 && (history[0].state == FREE || history[0].dropped_cycle >= 0) &&
             (history[0].released ? history[0].release_cycle : history[0].free_cycle) + 4 * RELEASE_SLACK < cycle &&
             !read_pending_before(history[0].free_cycle))
        void'(history.pop_front());
    endfunction

    function bit read_pending_before(int when);
      foreach (reads[i])
        if (reads[i].outcome == UNRESOLVED && reads[i].cycle <= when + RELEASE_SLACK)
          return 1;
      return 0;
    endfunction

    // resets

    function void drop_all_groups();
      ghost_pending = 0;
      foreach (slot[t])
        if (slot[t] != null && slot[t].dropped_cycle < 0 && slot[t].state != FREE)
          slot[t].dropped_cycle = cycle;
      foreach (slot[t])
        slot[t] = null;
      beat_queue.delete();
      pending_done.delete();
      next_sequence = 0;
      next_index = 0;
      loaded = 0;
      last_record_group = null;
    endfunction

    function void core_reset_assert();
      core_in_reset = 1;
      ghost_pending = 1;
      ghost_until = cycle + GHOST_CYCLES;
      settings_valid = 0;
      // a response cut between its beats by the reset is not finished afterwards
      foreach (reads[i]) begin
        reads[i].may_vanish = 1;
        if (reads[i].outcome == FORWARDED && reads[i].beats_seen == 1)
          reads[i].beats_seen = 2;
      end
      foreach (pending_done[i])
        pending_done[i].optional = 1;
      counters_cleared();
    endfunction

    function void core_reset_release();
      core_in_reset = 0;
      core_release_cycle = cycle;
      counters_released();
    endfunction

    // the core has taken the settings again after its reset
    function void core_settings_reloaded();
      take_settings();
      settings_valid = 1;
    endfunction

    function void media_reset_assert();
      media_in_reset = 1;
      foreach (slot[t]) begin
        wgu_group g;
        g = slot[t];
        if (g == null)
          continue;
        if (g.state == SEALING)
          g.record_sent = 0;
        if (g.state == SEALED) begin
          g.lines_sent = 0;
          g.lines_acked = 0;
          g.sent_mask = '0;
        end
      end
      foreach (reads[i])
        if (reads[i].outcome == UNRESOLVED)
          reads[i].may_drop = 1;
      count(9);
    endfunction

    function void media_reset_release();
      media_in_reset = 0;
    endfunction

    // groups already open keep the timeout that they opened with
    function void apb_reset_assert(int settle_cycles);
      apb_defaults();
      enable = 0;
      counters_cleared();
    endfunction

    function void apb_reset_release(int settle_cycles);
      take_settings();
      counters_released();
    endfunction

    // apb accesses as software makes them

    function void apb_write(logic [11:0] addr, logic [31:0] data, int settle_cycles);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      if (verbose)
        $display("%0t apb write %03h %08h", $realtime, addr, data);
      case (word)
        REG_CTRL: reg_ctrl = data & 32'h3;
        REG_SEQ_START: reg_seq_start = data;
        REG_LOG_BASE_LO: reg_log_base_lo = data;
        REG_LOG_BASE_HI: reg_log_base_hi = data & 32'h1ff;
        REG_LOG_SLOTS: reg_log_slots = data & 32'hf_ffff;
        REG_LOG_INDEX: reg_log_index = data & 32'hf_ffff;
        REG_TIMEOUT: reg_timeout = data & 32'hffff;
        REG_OPEN_LIMIT: reg_open_limit = data & 32'h3f;
        REG_LOAD: begin
          if (data[0] && !core_in_reset) begin
            next_sequence = reg_seq_start;
            next_index = reg_log_index[19:0];
            log_base = {reg_log_base_hi[8:0], reg_log_base_lo};
            log_slots = reg_log_slots[19:0] < 64 ? 64 : int'(reg_log_slots[19:0]);
            loaded = 1;
            settings_due = cycle + settle_cycles;
          end
          return;
        end
        default: return;
      endcase
      if (!core_in_reset) begin
        take_settings();
        settings_due = cycle + settle_cycles;
      end
    endfunction

    function bit apb_error_expected(logic [11:0] addr, bit write);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      case (word)
        REG_CTRL, REG_SEQ_START, REG_LOG_BASE_LO, REG_LOG_BASE_HI, REG_LOG_SLOTS, REG_LOG_INDEX,
        REG_TIMEOUT, REG_OPEN_LIMIT:
          return 0;
        REG_LOAD:
          return !write;
        REG_STATUS, REG_SEQ_CURRENT, REG_LOG_CURRENT, REG_CNT_COMMITTED, REG_CNT_ABORTED,
        REG_CNT_BEATS, REG_CNT_FORWARDED, REG_CNT_MEDIA_READS, REG_CNT_STALL_CYCLES,
        REG_CNT_WRITE_ERRORS, REG_CNT_ACK_ERRORS, REG_CNT_READS_DROPPED, REG_CNT_MEDIA_RESETS:
          return write;
        default:
          return 1;
      endcase
    endfunction

    function bit core_register(logic [11:0] addr);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      return word == REG_STATUS || word == REG_SEQ_CURRENT || word == REG_LOG_CURRENT ||
             (word >= REG_CNT_COMMITTED && word <= REG_CNT_MEDIA_RESETS);
    endfunction

    // quiet means no traffic is moving, so counters and STATUS are exact
    function void apb_read_check(logic [11:0] addr, logic [31:0] rdata, bit slverr, bit core_reset_now,
                                 bit quiet);
      logic [11:0] word;
      logic [31:0] expected;
      word = {addr[11:2], 2'b00};
      if (apb_error_expected(addr, 0)) begin
        if (!slverr)
          fail($sformatf("apb read of %03h ended without slverr", addr));
        return;
      end
      if (core_register(addr) && core_reset_now) begin
        if (!slverr || rdata != 0)
          fail($sformatf("apb read of %03h during the core reset gave slverr %0d data %08h, expected slverr and 0",
                         addr, slverr, rdata));
        return;
      end
      if (slverr) begin
        fail($sformatf("apb read of %03h ended with slverr", addr));
        return;
      end
      case (word)
        REG_CTRL: expected = reg_ctrl;
        REG_SEQ_START: expected = reg_seq_start;
        REG_LOG_BASE_LO: expected = reg_log_base_lo;
        REG_LOG_BASE_HI: expected = reg_log_base_hi;
        REG_LOG_SLOTS: expected = reg_log_slots;
        REG_LOG_INDEX: expected = reg_log_index;
        REG_TIMEOUT: expected = reg_timeout;
        REG_OPEN_LIMIT: expected = reg_open_limit;
        REG_STATUS: begin
          expected = {18'd0, 6'(busy_slots()), 4'd0, media_in_reset, settings_valid, loaded, enable};
          if (!quiet) begin
            if (rdata[2:0] != expected[2:0])
              fail($sformatf("STATUS reads %08h, expected enable, loaded and settings bits %03b", rdata,
                             expected[2:0]));
            return;
          end
        end
        REG_SEQ_CURRENT: begin
          if (!quiet)
            return;
          expected = next_sequence;
        end
        REG_LOG_CURRENT: begin
          if (!quiet)
            return;
          expected = {12'd0, next_index};
        end
        default: begin
          int index;
          index = (word - REG_CNT_COMMITTED) / 4;
          if (!quiet)
            return;
          if (word == REG_CNT_STALL_CYCLES) begin
            if (!stalls_possible && rdata != 0)
              fail($sformatf("CNT_STALL_CYCLES reads %0d, but no read could have waited", rdata));
            if (possible_stalls > 0 && rdata == 0)
              fail("CNT_STALL_CYCLES reads 0 after a read waited for a SEALING group");
            return;
          end
          if (word == REG_CNT_READS_DROPPED) begin
            if (!(rdata >= counters[8].low && rdata <= counters[8].high + 3))
              fail($sformatf("CNT_READS_DROPPED reads %0d, expected %0d to %0d", rdata, counters[8].low,
                             counters[8].high + 3));
            return;
          end
          if (!counters[index].holds(rdata))
            fail($sformatf("counter at %03h reads %0d, expected %0d to %0d", addr, rdata,
                           counters[index].low, counters[index].high));
          return;
        end
      endcase
      if (rdata != expected)
        fail($sformatf("apb read of %03h gave %08h, expected %08h", addr, rdata, expected));
    endfunction

    // end of a test: every read answered and every group finished
    function void final_check();
      settle_dropped_reads();
      foreach (reads[i])
        if (reads[i].outcome == UNRESOLVED && !reads[i].may_vanish)
          fail($sformatf("read id %03h of %010h was never answered", reads[i].id, reads[i].addr));
      foreach (slot[t])
        if (slot[t] != null && slot[t].state != FREE)
          fail($sformatf("tag %0d is still %s at the end", t, slot[t].state.name()));
      foreach (pending_done[i])
        if (!pending_done[i].optional)
          fail($sformatf("completion of tag %0d never came", pending_done[i].group.tag));
      if (beat_queue.size() > 0)
        fail($sformatf("%0d host beats still wait at the end", beat_queue.size()));
    endfunction

    // a dropped media read is counted once it is known never to come
    function void settle_dropped_reads();
      foreach (reads[i])
        if (reads[i].outcome == UNRESOLVED && reads[i].may_drop && !reads[i].may_vanish) begin
          reads[i].outcome = LOST;
          reads_lost++;
          count(4);
          count(8);
        end
    endfunction
  endclass

endpackage
