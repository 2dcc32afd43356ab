module wgu_group_table
  import wgu_pkg::STATE_DRAIN, wgu_pkg::STATE_FREE, wgu_pkg::STATE_OPEN, wgu_pkg::STATE_SEALED, wgu_pkg::STATE_SEALING;
#(
  parameter int GROUPS = wgu_pkg::GROUPS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // settings
  input  logic [15:0]             cfg_timeout,
  input  logic [5:0]              cfg_open_limit,
  input  logic [19:0]             cfg_log_slots,
  input  logic                    load_pulse,
  input  logic [31:0]             load_sequence,
  input  logic [19:0]             load_log_index,
  input  logic [45:5]             load_log_base,

  // beat at the write head
  input  logic                    head_valid,
  input  logic                    head_open,
  input  logic [4:0]              head_tag,
  input  logic [35:0]             head_base,
  input  logic [15:0]             head_lines,
  input  logic [3:0]              head_line,
  input  logic                    head_half,
  input  logic [GROUPS-1:0]       head_same_base,
  input  logic                    beat_open,
  input  logic                    beat_write,

  // entries
  output logic [GROUPS-1:0][2:0]  entry_state,
  output logic [GROUPS-1:0][35:0] entry_base,
  output logic [GROUPS-1:0][15:0] entry_lines,
  output logic [GROUPS-1:0]       entry_complete,
  output logic [GROUPS-1:0][4:0]  entry_line_count,
  output logic [GROUPS-1:0][31:0] entry_sequence,
  output logic [GROUPS-1:0][19:0] entry_log_index,
  output logic [GROUPS-1:0][45:5] entry_log_base,
  output logic                    at_limit,

  // sealing
  output logic                    seal_valid,
  output logic [4:0]              seal_tag,

  // commit engine and reads
  input  logic                    record_ack,
  input  logic [4:0]              record_ack_tag,
  input  logic                    group_release,
  input  logic [4:0]              release_tag,
  input  logic [GROUPS-1:0]       forward_pending,

  // status
  output logic                    status_loaded,
  output logic [5:0]              status_busy_slots,
  output logic [31:0]             status_sequence,
  output logic [19:0]             status_log_index,
  output logic                    event_committed,
  output logic                    event_aborted,

  // completion port
  output logic                    host_done_valid,
  input  logic                    host_done_ready,
  output logic [4:0]              host_done_tag,
  output logic [1:0]              host_done_status
);

  localparam int DONE_BITS = $clog2(GROUPS);

  // bit i is set when any bit below i is set
  function automatic logic [GROUPS-1:0] lower_any(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // beat decode
  logic [GROUPS-1:0] open_hit;
  logic [GROUPS-1:0] write_hit;
  logic [GROUPS-1:0] ack_hit;
  logic [GROUPS-1:0] release_hit;
  logic [31:0]       beat_bit;
  logic [4:0]        head_line_count;

  always_comb begin
    for (int e = 0; e < GROUPS; e++) begin
      open_hit[e] = beat_open & (head_tag == 5'(e));
      write_hit[e] = beat_write & (head_tag == 5'(e));
      ack_hit[e] = record_ack & (record_ack_tag == 5'(e));
      release_hit[e] = group_release & (release_tag == 5'(e));
    end
  end

  assign beat_bit = 32'd1 << {head_line, head_half};

  always_comb begin
    head_line_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      head_line_count = head_line_count + {4'd0, head_lines[i]};
    end
  end

  // sequence number and log index
  logic [31:0] sequence_current;
  logic [19:0] log_current;
  logic [45:5] log_base_current;
  logic        loaded;
  logic        seal_now;
  logic [19:0] log_last;
  logic        sequence_clk;
  logic        base_clk;

  assign log_last = cfg_log_slots - 20'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (load_pulse) begin
      loaded <= 1'b1;
    end
  end

  wgu_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (rst | load_pulse | seal_now),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      sequence_current <= 32'd0;
      log_current <= 20'd0;
    end else if (load_pulse) begin
      sequence_current <= load_sequence;
      log_current <= load_log_index;
    end else begin
      sequence_current <= sequence_current + 32'd1;
      log_current <= (log_current >= log_last) ? 20'd0 : log_current + 20'd1;
    end
  end

  // The base moves in the cycle that the index does, so a group sealed on either side of a load takes the
  // base and index of one log.
  wgu_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (load_pulse),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    log_base_current <= load_log_base;
  end

  assign status_loaded = loaded;
  assign status_sequence = sequence_current;
  assign status_log_index = log_current;

  // open timers, as a deadline on one shared count of 64-cycle ticks
  logic [5:0]  prescale;
  logic        tick;
  logic [15:0] tick_count;
  logic [15:0] head_deadline;
  logic        tick_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= 6'd0;
      tick <= 1'b0;
    end else begin
      prescale <= prescale + 6'd1;
      tick <= prescale == 6'd63;
    end
  end

  wgu_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (rst | tick),
    .test_enable (test_enable),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (rst) begin
      tick_count <= 16'd0;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  assign head_deadline = tick_count + cfg_timeout;

  // per-slot payload behind clock gates. The gates open on early terms, from the head register and
  // the state, to keep the late accept decision off their enables. A free slot may take the fields
  // of a beat that is then dropped or waits, which is harmless, because nothing reads a free slot.
  // An eligible group takes the sequence number in every cycle until it is picked.
  logic [GROUPS-1:0] open_early;
  logic [GROUPS-1:0] beat_early;
  logic [GROUPS-1:0] seal_early;
  logic [GROUPS-1:0][31:0] received;
  logic [GROUPS-1:0][15:0] entry_deadline;
  logic [GROUPS-1:0]       seal_pick;

  for (genvar e = 0; e < GROUPS; e++) begin : slot
    logic        open_clk;
    logic        seal_clk;
    logic        beat_clk;
    logic [35:0] base_q;
    logic [15:0] lines_q;
    logic [4:0]  count_q;
    logic [15:0] deadline_q;
    logic [31:0] sequence_q;
    logic [19:0] log_q;
    logic [45:5] log_base_q;
    logic [31:0] received_q;

    wgu_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_early[e]),
      .test_enable (test_enable),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk) begin
      base_q <= head_base;
      lines_q <= head_lines;
      count_q <= head_line_count;
      deadline_q <= head_deadline;
    end

    wgu_clock_gate u_seal_gate (
      .clk         (clk),
      .enable      (seal_early[e]),
      .test_enable (test_enable),
      .gated_clk   (seal_clk)
    );

    always_ff @(posedge seal_clk) begin
      sequence_q <= sequence_current;
      log_q <= log_current;
      log_base_q <= log_base_current;
    end

    wgu_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_early[e]),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      received_q <= open_hit[e] ? beat_bit : received_q | (beat_bit & {32{write_hit[e]}});
    end

    assign entry_base[e] = base_q;
    assign entry_lines[e] = lines_q;
    assign entry_line_count[e] = count_q;
    assign entry_deadline[e] = deadline_q;
    assign entry_sequence[e] = sequence_q;
    assign entry_log_index[e] = log_q;
    assign entry_log_base[e] = log_base_q;
    assign received[e] = received_q;
  end

  // completion of the received bitmap
  logic [GROUPS-1:0] complete;
  logic [GROUPS-1:0] complete_set;
  logic [31:0]       expected;

  always_comb begin
    for (int e = 0; e < GROUPS; e++) begin
      for (int i = 0; i < 16; i++) begin
        expected[2*i] = entry_lines[e][i];
        expected[2*i+1] = entry_lines[e][i];
      end
      complete_set[e] = write_hit[e] & (&(received[e] | ~expected | beat_bit));
    end
  end

  // a group just completed gets its older row next cycle and cannot seal before it is written
  logic [GROUPS-1:0] complete_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= '0;
      complete_new <= '0;
    end else begin
      complete <= (complete & ~open_hit) | complete_set;
      complete_new <= complete_set;
    end
  end

  assign entry_complete = complete;

  // timer expiry
  logic [GROUPS-1:0] armed;
  logic [GROUPS-1:0] expired;
  logic [GROUPS-1:0] is_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= '0;
      expired <= '0;
    end else begin
      for (int e = 0; e < GROUPS; e++) begin
        if (open_hit[e]) begin
          armed[e] <= cfg_timeout != 16'd0;
          expired[e] <= 1'b0;
        end else if (tick & is_open[e] & ~complete[e] & armed[e] & (entry_deadline[e] == tick_count)) begin
          expired[e] <= 1'b1;
        end
      end
    end
  end

  // state vectors
  logic [GROUPS-1:0][2:0] state;
  logic [GROUPS-1:0]      live;
  logic [GROUPS-1:0]      open_complete;
  logic [GROUPS-1:0]      draining;
  logic [GROUPS-1:0]      abort;

  always_comb begin
    for (int e = 0; e < GROUPS; e++) begin
      is_open[e] = state[e] == STATE_OPEN;
      live[e] = (state[e] == STATE_SEALING) | (state[e] == STATE_SEALED);
      draining[e] = state[e] == STATE_DRAIN;
      open_complete[e] = is_open[e] & complete[e];
      abort[e] = is_open[e] & expired[e] & ~complete[e] & ~complete_set[e];
    end
  end

  assign entry_state = state;

  always_comb begin
    for (int e = 0; e < GROUPS; e++) begin
      open_early[e] = head_valid & head_open & (head_tag == 5'(e)) & (state[e] == STATE_FREE);
      beat_early[e] = open_early[e] | (head_valid & ~head_open & (head_tag == 5'(e)) & is_open[e]);
    end
  end

  // line overlap with every other slot, recorded the cycle after a group opens. The later of two
  // openings writes their shared cell last and sees the base of the earlier one.
  logic [GROUPS-1:0]             overlap_new;
  logic [GROUPS-1:0]             overlap_row;
  logic [GROUPS-1:0]             opened_hit;
  logic [GROUPS-1:0][GROUPS-1:0] overlap;
  logic [GROUPS-1:0][GROUPS-1:0] older;

  always_comb begin
    for (int f = 0; f < GROUPS; f++) begin
      overlap_new[f] = head_same_base[f] & (|(entry_lines[f] & head_lines)) & (head_tag != 5'(f));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      opened_hit <= '0;
    end else begin
      opened_hit <= open_hit;
    end
  end

  always_ff @(posedge clk) begin
    overlap_row <= overlap_new;
  end

  // the relation is symmetric, so only the cells above the diagonal are stored
  logic [GROUPS-1:0][GROUPS-1:0] overlap_upper;
  logic                          opened_any;
  logic                          overlap_clk;

  assign opened_any = |opened_hit;

  wgu_clock_gate u_overlap_gate (
    .clk         (clk),
    .enable      (opened_any),
    .test_enable (test_enable),
    .gated_clk   (overlap_clk)
  );

  always_ff @(posedge overlap_clk) begin
    for (int e = 0; e < GROUPS; e++) begin
      for (int f = e + 1; f < GROUPS; f++) begin
        if (opened_hit[e]) begin
          overlap_upper[e][f] <= overlap_row[f];
        end else if (opened_hit[f]) begin
          overlap_upper[e][f] <= overlap_row[e];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < GROUPS; e++) begin
      for (int f = 0; f < GROUPS; f++) begin
        if (e < f) begin
          overlap[e][f] = overlap_upper[e][f];
        end else if (e > f) begin
          overlap[e][f] = overlap_upper[f][e];
        end else begin
          overlap[e][f] = 1'b0;
        end
      end
    end
  end

  // completion order among overlapping open groups, one gate per row
  for (genvar e = 0; e < GROUPS; e++) begin : older_row
    logic row_clk;

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (complete_new[e] | opened_any),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int f = 0; f < GROUPS; f++) begin
        if (opened_hit[e] | opened_hit[f]) begin
          older[e][f] <= 1'b0;
        end else if (complete_new[e]) begin
          older[e][f] <= overlap[e][f] & open_complete[f];
        end
      end
    end
  end

  // sealing choice
  logic [GROUPS-1:0] log_match;
  logic              log_owned;
  logic [GROUPS-1:0] eligible;
  logic              seal_allowed;

  always_comb begin
    for (int e = 0; e < GROUPS; e++) begin
      log_match[e] = live[e] & (entry_log_index[e] == log_current);
      eligible[e] = open_complete[e] & ~complete_new[e] & ~(|(overlap[e] & live)) & ~(|(older[e] & open_complete));
    end
  end

  assign log_owned = |log_match;
  assign seal_allowed = loaded & ~load_pulse & ~log_owned;

  assign seal_pick = {GROUPS{seal_allowed}} & eligible & ~lower_any(eligible);
  assign seal_early = eligible & {GROUPS{seal_allowed}};

  assign seal_now = seal_allowed & (|eligible);

  always_ff @(posedge clk) begin
    if (rst) begin
      seal_valid <= 1'b0;
    end else begin
      seal_valid <= seal_now;
    end
  end

  always_ff @(posedge clk) begin
    seal_tag <= 5'd0;
    for (int e = 0; e < GROUPS; e++) begin
      if (seal_pick[e]) begin
        seal_tag <= 5'(e);
      end
    end
  end

  // completion queue
  logic [GROUPS-1:0]    free_ready;
  logic [GROUPS-1:0]    free_pick;
  logic                 free_now;
  logic [4:0]           free_tag;
  logic                 free_status;
  logic [GROUPS-1:0]    aborted;
  logic [DONE_BITS:0]   done_count;
  logic [DONE_BITS-1:0] done_write;
  logic [DONE_BITS-1:0] done_read;
  logic [5:0]           done_entry [GROUPS];
  logic                 done_full;
  logic                 done_load;
  logic                 done_pop;
  logic                 done_write_clk;
  logic                 done_read_clk;

  assign done_full = done_count == (DONE_BITS + 1)'(GROUPS);

  // a slot frees after two cycles in DRAIN, which covers the cycle by which forward_pending lags
  // a read decided while the slot was still SEALED
  logic [GROUPS-1:0] drain_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_settled <= '0;
    end else begin
      drain_settled <= draining;
    end
  end

  assign free_ready = draining & drain_settled & ~forward_pending;
  assign free_pick = {GROUPS{~done_full}} & free_ready & ~lower_any(free_ready);

  always_comb begin
    free_tag = 5'd0;
    for (int e = 0; e < GROUPS; e++) begin
      free_tag = free_tag | (5'(e) & {5{free_pick[e]}});
    end
  end

  assign free_status = |(aborted & free_pick);

  assign free_now = |free_pick;
  assign done_load = ~host_done_valid | host_done_ready;
  assign done_pop = done_load & (done_count != '0);

  // Both counts are formed ahead of the pop, which starts at the ready pin and so selects between them last.
  logic [DONE_BITS:0] done_kept;
  logic [DONE_BITS:0] done_popped;

  assign done_kept = done_count + (DONE_BITS + 1)'(free_now);
  assign done_popped = done_kept - (DONE_BITS + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_count <= '0;
    end else if (done_pop) begin
      done_count <= done_popped;
    end else begin
      done_count <= done_kept;
    end
  end

  wgu_clock_gate u_done_write_gate (
    .clk         (clk),
    .enable      (rst | free_now),
    .test_enable (test_enable),
    .gated_clk   (done_write_clk)
  );

  always_ff @(posedge done_write_clk) begin
    if (rst) begin
      done_write <= '0;
    end else begin
      done_write <= (done_write == DONE_BITS'(GROUPS - 1)) ? '0 : done_write + 1'b1;
    end
  end

  // the enable starts at the ready pin
  wgu_clock_gate u_done_read_gate (
    .clk         (clk),
    .enable      (rst | done_pop),
    .test_enable (test_enable),
    .gated_clk   (done_read_clk)
  );

  always_ff @(posedge done_read_clk) begin
    if (rst) begin
      done_read <= '0;
    end else begin
      done_read <= (done_read == DONE_BITS'(GROUPS - 1)) ? '0 : done_read + 1'b1;
    end
  end

  for (genvar entry = 0; entry < GROUPS; entry++) begin : done_slot
    logic entry_clk;

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (free_now & (done_write == DONE_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      done_entry[entry] <= {free_status, free_tag};
    end
  end

  // completion output register, enabled straight from the ready pin
  always_ff @(posedge clk) begin
    if (rst) begin
      host_done_valid <= 1'b0;
    end else if (done_load) begin
      host_done_valid <= done_count != '0;
    end
  end

  // The queue is read through a function that takes it whole, so that no tool takes it for a memory, which
  // could not have a write clock for each entry.
  function automatic logic [5:0] done_at(input logic [5:0] store [GROUPS], input logic [DONE_BITS-1:0] index);
    return store[index];
  endfunction

  logic       done_aborted;
  logic [5:0] done_head;

  assign done_head = done_at(done_entry, done_read);

  always_ff @(posedge clk) begin
    if (done_pop) begin
      host_done_tag <= done_head[4:0];
      done_aborted <= done_head[5];
    end
  end

  assign host_done_status = {1'b0, done_aborted};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_committed <= 1'b0;
      event_aborted <= 1'b0;
    end else begin
      event_committed <= free_now & ~free_status;
      event_aborted <= free_now & free_status;
    end
  end

  // state update
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      aborted <= '0;
    end else begin
      for (int e = 0; e < GROUPS; e++) begin
        case (state[e])
          STATE_FREE: begin
            if (open_hit[e]) begin
              state[e] <= STATE_OPEN;
            end
          end
          STATE_OPEN: begin
            if (abort[e]) begin
              state[e] <= STATE_DRAIN;
              aborted[e] <= 1'b1;
            end else if (seal_pick[e]) begin
              state[e] <= STATE_SEALING;
            end
          end
          STATE_SEALING: begin
            if (ack_hit[e]) begin
              state[e] <= STATE_SEALED;
            end
          end
          STATE_SEALED: begin
            if (release_hit[e]) begin
              state[e] <= STATE_DRAIN;
              aborted[e] <= 1'b0;
            end
          end
          STATE_DRAIN: begin
            if (free_pick[e]) begin
              state[e] <= STATE_FREE;
            end
          end
          default: begin
            state[e] <= STATE_FREE;
          end
        endcase
      end
    end
  end

  // slots in use, one cycle late, with the last opening added so the limit is never passed
  logic [5:0] busy;
  logic [5:0] busy_count;
  logic       opened;
  logic       limit_reached;
  logic       limit_near;

  always_comb begin
    busy_count = 6'd0;
    for (int e = 0; e < GROUPS; e++) begin
      busy_count = busy_count + {5'd0, state[e] != STATE_FREE};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 6'd0;
      opened <= 1'b0;
      limit_reached <= 1'b0;
      limit_near <= 1'b0;
    end else begin
      busy <= busy_count;
      opened <= beat_open;
      limit_reached <= busy_count >= cfg_open_limit;
      limit_near <= busy_count >= (cfg_open_limit - 6'd1);
    end
  end

  assign at_limit = opened ? limit_near : limit_reached;
  assign status_busy_slots = busy;

endmodule
