package wgu_forward_off_ref_pkg;

  // OUT_EITHER is a read to a SEALED group whose decision may fall on either side of a change of the bit,
  // so it must be a whole forward or a wait that ends on media
  typedef enum int {OUT_FORWARD, OUT_STALL_FORWARD, OUT_WAIT_MEDIA, OUT_MEDIA, OUT_DROPPED, OUT_EITHER} outcome_e;

  // the unit's share of a wait after the acknowledge that ends it
  localparam int RELEASE_SHARE_CYCLES = 8;

  class staged_group;
    int serial;
    logic [4:0] tag;
    logic [35:0] base;
    logic [15:0] lines;
    logic [255:0] data [16][2];
    bit record_sent;
    bit record_acked;
    real record_ack_ns;
    int line_acks;
    bit released;
    real release_ns;

    function int line_count();
      int count;
      count = 0;
      for (int i = 0; i < 16; i++)
        count += lines[i];
      return count;
    endfunction
  endclass

  class read_check;
    logic [11:0] id;
    logic [45:6] addr;
    outcome_e outcome;
    staged_group group;
    real taken_ns;
    bit alone;
    int beats;
    int media_count;
    real media_ns;
    int answer_owner;
  endclass

  // one line as the controller holds it
  typedef struct {
    int owner;
    logic [255:0] data0;
    logic [255:0] data1;
  } line_value_t;

  typedef struct {
    int owner;
    logic [45:6] addr;
    logic [255:0] data0;
    logic [255:0] data1;
  } line_write_t;

  class forward_off_ref;
    int errors;
    real core_period_ns;
    string inject;

    staged_group groups[$];
    staged_group live [32];
    read_check reads[$];
    read_check by_id [int];

    // controller memory: a line write becomes visible with the acknowledge for it
    line_value_t memory [logic [45:6]];
    line_write_t unacked [32][$];
    logic [255:0] half_line [32];
    bit half_valid [32];

    // counters are taken from this time on, with this uncertainty
    real counted_from_ns;
    real counted_spread_ns;

    function new(real period_ns, string injected);
      errors = 0;
      core_period_ns = period_ns;
      inject = injected;
      counted_from_ns = 0;
      counted_spread_ns = 0;
      foreach (live[i])
        live[i] = null;
      foreach (half_valid[i])
        half_valid[i] = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    endfunction

    function staged_group add_group(logic [4:0] tag, logic [35:0] base, logic [15:0] lines);
      staged_group g;
      g = new();
      g.serial = groups.size() + 1;
      g.tag = tag;
      g.base = base;
      g.lines = lines;
      g.record_sent = 0;
      g.record_acked = 0;
      g.line_acks = 0;
      g.released = 0;
      for (int line = 0; line < 16; line++)
        for (int b = 0; b < 2; b++)
          g.data[line][b] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      groups.push_back(g);
      live[tag] = g;
      return g;
    endfunction

    function read_check add_read(logic [11:0] id, logic [45:6] addr, outcome_e outcome, staged_group g);
      read_check r;
      if (inject == "outcome" && outcome == OUT_FORWARD) begin
        outcome = OUT_WAIT_MEDIA;
        inject = "";
      end
      r = new();
      r.id = id;
      r.addr = addr;
      r.outcome = outcome;
      r.group = g;
      r.taken_ns = -1;
      r.alone = 0;
      r.beats = 0;
      r.media_count = 0;
      reads.push_back(r);
      by_id[id] = r;
      return r;
    endfunction

    // a read that finds the decision stage empty is decided one edge after it is taken
    function void read_taken(logic [11:0] id, real now_ns, bit alone);
      if (!by_id.exists(id)) begin
        fail($sformatf("read %03h taken but never planned", id));
        return;
      end
      by_id[id].taken_ns = now_ns;
      by_id[id].alone = alone;
    endfunction

    function bit read_open(read_check r);
      case (r.outcome)
        OUT_FORWARD, OUT_STALL_FORWARD: return r.beats < 2;
        OUT_WAIT_MEDIA, OUT_MEDIA, OUT_EITHER: return r.media_count == 0 && r.beats == 0;
        default: return 0;
      endcase
    endfunction

    function int open_reads();
      int count;
      count = 0;
      foreach (reads[i])
        if (reads[i].taken_ns >= 0 && read_open(reads[i]))
          count++;
      return count;
    endfunction

    // host_rsp beats
    function void response_beat(logic [11:0] id, bit last, logic [255:0] data);
      read_check r;
      logic [255:0] expected;
      if (!by_id.exists(id)) begin
        fail($sformatf("response beat for unknown read %03h", id));
        return;
      end
      r = by_id[id];
      if (r.outcome == OUT_EITHER && r.media_count == 0) begin
        r.outcome = OUT_FORWARD;
        r.alone = 0;
      end
      if (r.outcome != OUT_FORWARD && r.outcome != OUT_STALL_FORWARD) begin
        fail($sformatf("read %03h of %0h was expected to %s but got a response beat", id, r.addr,
                       r.outcome == OUT_DROPPED ? "be dropped" : "go to media"));
        return;
      end
      if (r.beats >= 2) begin
        fail($sformatf("read %03h got a third response beat", id));
        return;
      end
      if (last != (r.beats == 1))
        fail($sformatf("read %03h beat %0d has last %0d", id, r.beats, last));
      expected = r.group.data[r.addr[9:6]][r.beats];
      if (inject == "forward_data")
        expected[0] = ~expected[0];
      if (data !== expected)
        fail($sformatf("read %03h beat %0d data differs from group %0d (tag %0d) line %0d", id, r.beats,
                       r.group.serial, r.group.tag, r.addr[9:6]));
      r.beats++;
    endfunction

    // media_rd requests, answered from the controller memory
    function line_value_t media_read(logic [11:0] id, logic [45:6] addr, real now_ns);
      read_check r;
      line_value_t value;
      value.owner = 0;
      value.data0 = '0;
      value.data1 = '0;
      if (memory.exists(addr))
        value = memory[addr];
      if (inject == "stale") begin
        value.owner = 0;
        value.data0 = '0;
      end
      if (!by_id.exists(id)) begin
        fail($sformatf("media read %03h was never planned", id));
        return value;
      end
      r = by_id[id];
      if (r.outcome == OUT_EITHER && r.beats == 0) begin
        r.outcome = OUT_WAIT_MEDIA;
        r.alone = 0;
      end
      r.media_count++;
      if (r.media_count > 1) begin
        fail($sformatf("read %03h sent to media twice", id));
        return value;
      end
      r.media_ns = now_ns;
      if (addr != r.addr)
        fail($sformatf("read %03h reached media with address %0h, taken with %0h", id, addr, r.addr));
      if (r.outcome != OUT_WAIT_MEDIA && r.outcome != OUT_MEDIA) begin
        fail($sformatf("read %03h was expected to %s but reached media", id,
                       r.outcome == OUT_DROPPED ? "be dropped" : "be forwarded"));
        return value;
      end
      if (r.outcome == OUT_WAIT_MEDIA) begin
        if (!r.group.released)
          fail($sformatf("read %03h reached media before group %0d (tag %0d) was released", id, r.group.serial,
                         r.group.tag));
        // the group waited on, or a later group at the line whose write was acknowledged by now
        if (value.owner < r.group.serial)
          fail($sformatf("read %03h returns the line of %s, older than group %0d that it waited on", id,
                         value.owner == 0 ? "no group" : $sformatf("group %0d", value.owner), r.group.serial));
        else if (value.owner == r.group.serial && value.data0 !== r.group.data[addr[9:6]][0])
          fail($sformatf("read %03h returns data that group %0d never wrote", id, value.owner));
      end
      r.answer_owner = value.owner;
      return value;
    endfunction

    // media_wr beats
    function void media_write(logic [45:5] addr, bit log, logic [4:0] tag, logic [255:0] data);
      line_write_t entry;
      if (log) begin
        if (live[tag] != null)
          live[tag].record_sent = 1;
        return;
      end
      if (!addr[5]) begin
        half_line[tag] = data;
        half_valid[tag] = 1;
        return;
      end
      if (!half_valid[tag])
        fail($sformatf("media line write of tag %0d at %0h without its first beat", tag, addr));
      half_valid[tag] = 0;
      entry.owner = live[tag] != null ? live[tag].serial : 0;
      entry.addr = addr[45:6];
      entry.data0 = half_line[tag];
      entry.data1 = data;
      unacked[tag].push_back(entry);
    endfunction

    // media_ack, stale when it answers a write sent before a core reset
    function void media_ack(bit log, logic [4:0] tag, bit stale, real now_ns);
      staged_group g;
      if (!log && unacked[tag].size() > 0) begin
        line_write_t entry;
        entry = unacked[tag].pop_front();
        memory[entry.addr] = '{owner: entry.owner, data0: entry.data0, data1: entry.data1};
      end
      g = live[tag];
      if (stale || g == null)
        return;
      if (log) begin
        if (!g.record_acked) begin
          g.record_acked = 1;
          g.record_ack_ns = now_ns;
        end
      end else if (g.record_acked && !g.released) begin
        g.line_acks++;
        if (g.line_acks == g.line_count()) begin
          g.released = 1;
          g.release_ns = now_ns;
          live[tag] = null;
        end
      end
    endfunction

    // the controller loses its queue and the unit clears every acknowledge count
    function void media_reset();
      foreach (unacked[i])
        unacked[i].delete();
      foreach (half_valid[i])
        half_valid[i] = 0;
      foreach (live[i])
        if (live[i] != null)
          live[i].line_acks = 0;
    endfunction

    function void core_reset(real now_ns, real spread_ns);
      foreach (live[i])
        live[i] = null;
      foreach (reads[i])
        if (reads[i].taken_ns >= 0 && read_open(reads[i]))
          reads[i].outcome = OUT_DROPPED;
      counters_cleared(now_ns, spread_ns);
    endfunction

    function void counters_cleared(real now_ns, real spread_ns);
      counted_from_ns = now_ns;
      counted_spread_ns = spread_ns;
    endfunction

    // end of a read's wait as the acknowledges give it
    function real wait_end_ns(read_check r);
      if (r.outcome == OUT_STALL_FORWARD)
        return r.group.record_acked ? r.group.record_ack_ns : -1;
      if (r.outcome == OUT_WAIT_MEDIA)
        return r.group.released ? r.group.release_ns : -1;
      return -1;
    endfunction

    function int cycles_after(real end_ns, real start_ns);
      real edges;
      edges = (end_ns - start_ns) / core_period_ns;
      if (edges <= 0)
        return 0;
      return $rtoi($ceil(edges));
    endfunction

    // counters since the last clear: forwarded, media reads, and the range of stall cycles
    function void expected_counters(output int forwarded, output int media_reads, output int stall_low,
                                    output int stall_high);
      forwarded = 0;
      media_reads = 0;
      stall_low = 0;
      stall_high = 0;
      foreach (reads[i]) begin
        read_check r;
        real decided_ns;
        real end_ns;
        real from_early;
        real from_late;
        r = reads[i];
        if (r.taken_ns < 0)
          continue;
        decided_ns = r.taken_ns + core_period_ns;
        end_ns = wait_end_ns(r);
        if ((r.outcome == OUT_FORWARD && decided_ns > counted_from_ns) ||
            (r.outcome == OUT_STALL_FORWARD && end_ns > counted_from_ns))
          forwarded++;
        if (r.outcome == OUT_MEDIA && decided_ns > counted_from_ns)
          media_reads++;
        if (r.outcome == OUT_WAIT_MEDIA && r.media_count > 0 && r.media_ns > counted_from_ns)
          media_reads++;
        if (end_ns < 0)
          continue;
        from_early = decided_ns > counted_from_ns - counted_spread_ns ? decided_ns : counted_from_ns - counted_spread_ns;
        from_late = decided_ns > counted_from_ns + counted_spread_ns ? decided_ns : counted_from_ns + counted_spread_ns;
        // the wait ends at most RELEASE_SHARE_CYCLES edges after the first core edge that follows the acknowledge
        stall_high += cycles_after(end_ns, from_early) + RELEASE_SHARE_CYCLES;
        if (r.alone)
          stall_low += cycles_after(end_ns, from_late);
      end
      if (inject == "counter")
        forwarded++;
    endfunction

    function void check_counters(logic [31:0] forwarded, logic [31:0] media_reads, logic [31:0] stalls, string where);
      int want_forwarded;
      int want_media;
      int stall_low;
      int stall_high;
      expected_counters(want_forwarded, want_media, stall_low, stall_high);
      if (forwarded != want_forwarded)
        fail($sformatf("%s: CNT_FORWARDED reads %0d, the model counts %0d", where, forwarded, want_forwarded));
      if (media_reads != want_media)
        fail($sformatf("%s: CNT_MEDIA_READS reads %0d, the model counts %0d", where, media_reads, want_media));
      if (stalls < stall_low || stalls > stall_high)
        fail($sformatf("%s: CNT_STALL_CYCLES reads %0d, the model allows %0d to %0d", where, stalls, stall_low,
                       stall_high));
      $display("%s: forwarded %0d, media reads %0d, stall cycles %0d (model %0d, %0d, %0d to %0d)", where,
               forwarded, media_reads, stalls, want_forwarded, want_media, stall_low, stall_high);
    endfunction

    // every taken read has met its outcome
    function void check_reads(string where);
      foreach (reads[i]) begin
        read_check r;
        r = reads[i];
        if (r.taken_ns < 0) begin
          if (r.outcome != OUT_DROPPED)
            fail($sformatf("%s: read %03h of %0h was never taken", where, r.id, r.addr));
          continue;
        end
        case (r.outcome)
          OUT_FORWARD, OUT_STALL_FORWARD:
            if (r.beats != 2 || r.media_count != 0)
              fail($sformatf("%s: read %03h expected forwarded from group %0d, got %0d beats and %0d media requests",
                             where, r.id, r.group.serial, r.beats, r.media_count));
          OUT_WAIT_MEDIA, OUT_MEDIA:
            if (r.beats != 0 || r.media_count != 1)
              fail($sformatf("%s: read %03h expected on media, got %0d beats and %0d media requests", where, r.id,
                             r.beats, r.media_count));
          OUT_EITHER:
            fail($sformatf("%s: read %03h was neither forwarded nor sent to media", where, r.id));
          OUT_DROPPED:
            if (r.beats != 0 || r.media_count != 0)
              fail($sformatf("%s: read %03h expected dropped by the core reset, got %0d beats and %0d media requests",
                             where, r.id, r.beats, r.media_count));
        endcase
      end
    endfunction

  endclass

endpackage
