module wgu_commit
  import wgu_pkg::STATE_FREE, wgu_pkg::STATE_SEALED, wgu_pkg::STATE_SEALING;
#(
  parameter int GROUPS = wgu_pkg::GROUPS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    media_hold,
  input  logic                    test_enable,

  // group table
  input  logic                    seal_valid,
  input  logic [4:0]              seal_tag,
  input  logic [GROUPS-1:0][2:0]  entry_state,
  input  logic [GROUPS-1:0][35:0] entry_base,
  input  logic [GROUPS-1:0][15:0] entry_lines,
  input  logic [GROUPS-1:0][4:0]  entry_line_count,
  output logic                    record_ack,
  output logic [4:0]              record_ack_tag,
  output logic                    group_release,
  output logic [4:0]              release_tag,

  // intent builder
  output logic                    queue_push,
  output logic [4:0]              queue_tag,
  input  logic                    record_valid,
  input  logic [4:0]              record_tag,
  input  logic [45:5]             record_addr,
  input  logic [88:0]             record_fields,
  input  logic [31:0]             record_crc,
  output logic                    record_take,

  // staging commit reads
  output logic                    commit_request,
  output logic [1:0]              commit_bank,
  output logic [7:0]              commit_word,
  input  logic                    commit_grant,
  input  logic [255:0]            commit_data,

  // media write port
  output logic                    push_valid,
  input  logic                    push_ready,
  output logic [255:0]            push_data,
  output logic [45:5]             push_addr,
  output logic                    push_log,
  output logic [4:0]              push_tag,

  // media acknowledges
  input  logic                    ack_valid,
  input  logic                    ack_log,
  input  logic [4:0]              ack_tag,

  output logic                    event_ack_error
);

  localparam int QUEUE_BITS = $clog2(GROUPS);

  // bit i is set when any bit below i is set
  function automatic logic [GROUPS-1:0] lower_any(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  function automatic logic [15:0] lower_lines(input logic [15:0] bits);
    logic [15:0] spread;
    spread = bits << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // Each store is read through a function that takes it whole, so that no tool takes it for a memory, which
  // could not have a write clock for each entry.
  function automatic logic [4:0] tag_at(input logic [4:0] store [GROUPS], input logic [QUEUE_BITS-1:0] index);
    return store[index];
  endfunction

  function automatic logic [4:0] live_at(input logic [4:0] store [GROUPS], input logic [QUEUE_BITS:0] index);
    logic [4:0] tag;
    tag = 5'd0;
    for (int i = 0; i < GROUPS; i++) begin
      if (index == (QUEUE_BITS + 1)'(i)) begin
        tag = tag | store[i];
      end
    end
    return tag;
  endfunction

  // groups from sealing to release, oldest first
  logic [4:0]          live_tag [GROUPS];
  logic [QUEUE_BITS:0] live_count;
  logic [GROUPS-1:0]   live_match;
  logic [GROUPS-1:0]   live_gone;
  logic [QUEUE_BITS:0] live_insert;
  logic                removed;
  logic [4:0]          removed_tag;

  // the release reaches this list a cycle late, which only the rebuild after a media reset reads
  always_ff @(posedge clk) begin
    if (rst) begin
      removed <= 1'b0;
    end else begin
      removed <= group_release;
    end
  end

  always_ff @(posedge clk) begin
    removed_tag <= release_tag;
  end

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      live_match[i] = removed & (live_tag[i] == removed_tag) & ((QUEUE_BITS + 1)'(i) < live_count);
    end
  end

  assign live_gone = live_match | lower_any(live_match);

  assign live_insert = live_count - (QUEUE_BITS + 1)'(removed);

  always_ff @(posedge clk) begin
    if (rst) begin
      live_count <= '0;
    end else begin
      live_count <= live_insert + (QUEUE_BITS + 1)'(seal_valid);
    end
  end

  for (genvar entry = 0; entry < GROUPS; entry++) begin : live_entry
    logic insert;
    logic entry_clk;

    assign insert = seal_valid & (live_insert == (QUEUE_BITS + 1)'(entry));

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert | live_gone[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      live_tag[entry] <= insert ? seal_tag : ((entry == GROUPS - 1) ? 5'd0 : live_tag[(entry + 1) % GROUPS]);
    end
  end

  // queues are rebuilt from the live list after a media reset
  logic                hold_last;
  logic                rebuilding;
  logic [QUEUE_BITS:0] walk_index;
  logic                walk_step;
  logic                walk_push;
  logic [4:0]          walk_tag;
  logic                walk_sealing;
  logic                direct_push;
  logic                line_push;
  logic [4:0]          line_push_tag;
  logic                walk_clk;

  assign walk_step = rebuilding & (walk_index < live_count);
  assign direct_push = seal_valid & ~media_hold & ~hold_last & ~rebuilding;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_last <= 1'b0;
      rebuilding <= 1'b0;
      walk_push <= 1'b0;
    end else begin
      hold_last <= media_hold;
      walk_push <= walk_step & ~media_hold;
      if (media_hold) begin
        rebuilding <= 1'b0;
      end else if (hold_last) begin
        rebuilding <= 1'b1;
      end else if (~walk_step & ~seal_valid) begin
        rebuilding <= 1'b0;
      end
    end
  end

  wgu_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (rst | (~media_hold & (hold_last | walk_step))),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (rst | hold_last) begin
      walk_index <= '0;
    end else begin
      walk_index <= walk_index + 1'b1;
    end
  end

  // each walked group is pushed a cycle after it is read from the list
  logic [4:0] walk_read;
  logic       walk_read_sealing;

  always_comb begin
    walk_read = live_at(live_tag, walk_index);
    walk_read_sealing = 1'b0;
    for (int e = 0; e < GROUPS; e++) begin
      if (walk_read == 5'(e)) begin
        walk_read_sealing = walk_read_sealing | (entry_state[e] == STATE_SEALING);
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_tag <= walk_read;
    walk_sealing <= walk_read_sealing;
  end

  assign line_push = direct_push | walk_push;
  assign line_push_tag = walk_push ? walk_tag : seal_tag;
  assign queue_push = direct_push | (walk_push & walk_sealing);
  assign queue_tag = line_push_tag;

  // line queue, sequence order
  logic [4:0]            line_queue [GROUPS];
  logic [QUEUE_BITS-1:0] line_write;
  logic [QUEUE_BITS-1:0] line_read;
  logic [QUEUE_BITS:0]   line_count;
  logic                  line_pop;
  logic [QUEUE_BITS-1:0] line_read_next;
  logic [4:0]            line_head;
  logic                  line_head_sealed;
  logic                  engine_clear;
  logic                  line_write_clk;
  logic                  line_read_clk;
  logic                  line_head_clk;

  assign line_read_next = (line_read == QUEUE_BITS'(GROUPS - 1)) ? '0 : line_read + 1'b1;
  logic        head_sealed;
  logic [35:0] head_base;
  logic [15:0] head_lines;

  always_comb begin
    head_sealed = 1'b0;
    head_base = '0;
    head_lines = '0;
    for (int e = 0; e < GROUPS; e++) begin
      if (line_head == 5'(e)) begin
        head_sealed = head_sealed | (entry_state[e] == STATE_SEALED);
        head_base = head_base | entry_base[e];
        head_lines = head_lines | entry_lines[e];
      end
    end
  end

  assign line_head_sealed = (line_count != '0) & head_sealed;

  assign engine_clear = rst | media_hold;

  always_ff @(posedge clk) begin
    if (engine_clear) begin
      line_count <= '0;
    end else begin
      line_count <= line_count + (QUEUE_BITS + 1)'(line_push) - (QUEUE_BITS + 1)'(line_pop);
    end
  end

  wgu_clock_gate u_line_write_gate (
    .clk         (clk),
    .enable      (engine_clear | line_push),
    .test_enable (test_enable),
    .gated_clk   (line_write_clk)
  );

  always_ff @(posedge line_write_clk) begin
    if (engine_clear) begin
      line_write <= '0;
    end else begin
      line_write <= (line_write == QUEUE_BITS'(GROUPS - 1)) ? '0 : line_write + 1'b1;
    end
  end

  wgu_clock_gate u_line_read_gate (
    .clk         (clk),
    .enable      (engine_clear | line_pop),
    .test_enable (test_enable),
    .gated_clk   (line_read_clk)
  );

  always_ff @(posedge line_read_clk) begin
    if (engine_clear) begin
      line_read <= '0;
    end else begin
      line_read <= line_read_next;
    end
  end

  for (genvar entry = 0; entry < GROUPS; entry++) begin : line_entry
    logic entry_clk;

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_push & (line_write == QUEUE_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_queue[entry] <= line_push_tag;
    end
  end

  // head kept in its own register, so the state lookup starts from a flop
  wgu_clock_gate u_line_head_gate (
    .clk         (clk),
    .enable      (line_pop | (line_push & (line_count == '0))),
    .test_enable (test_enable),
    .gated_clk   (line_head_clk)
  );

  always_ff @(posedge line_head_clk) begin
    line_head <= (line_count > (QUEUE_BITS + 1)'(1)) ? tag_at(line_queue, line_read_next) : line_push_tag;
  end

  // group whose lines are being sent
  logic        group_valid;
  logic [4:0]  group_tag;
  logic [35:0] group_base;
  logic [15:0] group_remaining;
  logic [15:0] group_lowest;
  logic [3:0]  group_line;
  logic        group_take;
  logic        group_last;
  logic        group_clk;
  logic        remaining_clk;

  assign group_lowest = group_remaining & ~lower_lines(group_remaining);

  always_comb begin
    group_line = 4'd0;
    for (int i = 0; i < 16; i++) begin
      group_line = group_line | (4'(i) & {4{group_lowest[i]}});
    end
  end

  assign group_last = group_take & ((group_remaining & ~group_lowest) == 16'd0);
  assign line_pop = (~group_valid | group_last) & line_head_sealed & ~rebuilding;

  always_ff @(posedge clk) begin
    if (rst | media_hold) begin
      group_valid <= 1'b0;
    end else if (line_pop) begin
      group_valid <= 1'b1;
    end else if (group_last) begin
      group_valid <= 1'b0;
    end
  end

  wgu_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (line_pop),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_tag <= line_head;
    group_base <= head_base;
  end

  wgu_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (line_pop | group_take),
    .test_enable (test_enable),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    group_remaining <= line_pop ? head_lines : group_remaining & ~group_lowest;
  end

  // next line beat
  logic        issue_valid;
  logic [4:0]  issue_tag;
  logic [35:0] issue_base;
  logic [3:0]  issue_line;
  logic        issue_beat;
  logic        issue_free;
  logic        issue_record;
  logic        issue_load;
  logic        issue_clk;
  logic        space;

  assign issue_free = ~issue_valid | commit_grant;
  assign issue_load = issue_free & ~(issue_valid & ~issue_beat);
  assign group_take = issue_load & group_valid;

  always_ff @(posedge clk) begin
    if (rst | media_hold) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= (issue_valid & ~issue_beat) | group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free) begin
      issue_beat <= issue_valid & ~issue_beat;
    end
  end

  wgu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_tag <= group_tag;
    issue_base <= group_base;
    issue_line <= group_line;
  end

  // a record goes first unless a line is half sent
  assign issue_record = record_valid & space & ~(issue_valid & issue_beat) & ~media_hold & ~rebuilding;
  assign record_take = issue_record;
  assign commit_request = issue_valid & space & ~issue_record & ~media_hold & ~rebuilding;
  assign commit_bank = {issue_line[0], issue_beat};
  assign commit_word = {issue_tag, issue_line[3:1]};

  // read stage, beside the sram read
  logic         read_valid;
  logic         read_record;
  logic [4:0]   read_tag;
  logic [45:5]  read_addr;
  logic [120:0] read_fields;

  always_ff @(posedge clk) begin
    if (rst | media_hold) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_record | commit_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_record <= issue_record;
    read_tag <= issue_record ? record_tag : issue_tag;
    read_addr <= issue_record ? record_addr : {issue_base, issue_line, issue_beat};
    read_fields <= {record_crc, record_fields};
  end

  // media write buffer
  localparam int ENTRY_BITS = 1 + 5 + 41 + 256;

  logic [ENTRY_BITS-1:0] buffer [4];
  logic [1:0]            buffer_write;
  logic [1:0]            buffer_read;
  logic [2:0]            buffer_count;
  logic                  buffer_pop;
  logic [255:0]          read_data;

  function automatic logic [ENTRY_BITS-1:0] entry_at(input logic [ENTRY_BITS-1:0] store [4], input logic [1:0] index);
    return store[index];
  endfunction

  assign read_data = read_record ? {read_fields[120:89], 135'd0, read_fields[88:0]} : commit_data;
  assign buffer_pop = push_valid & push_ready;
  assign space = ({2'd0, read_valid} + buffer_count) <= 3'd3;

  always_ff @(posedge clk) begin
    if (rst | media_hold) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      buffer_write <= buffer_write + {1'b0, read_valid};
      buffer_read <= buffer_read + {1'b0, buffer_pop};
      buffer_count <= buffer_count + {2'd0, read_valid} - {2'd0, buffer_pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : buffer_entry
    logic entry_clk;

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid & (buffer_write == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer[entry] <= {read_record, read_tag, read_addr, read_data};
    end
  end

  assign push_valid = buffer_count != 3'd0;
  assign {push_log, push_tag, push_addr, push_data} = entry_at(buffer, buffer_read);

  // send and acknowledge progress per group
  logic [GROUPS-1:0]      record_sent;
  logic [GROUPS-1:0][4:0] lines_sent;
  logic [GROUPS-1:0][4:0] lines_acked;

  logic       ack_seen;
  logic       ack_seen_log;
  logic [4:0] ack_seen_tag;
  logic [2:0] ack_state;
  logic       ack_record_sent;
  logic [4:0] ack_lines_sent;
  logic [4:0] ack_lines_acked;
  logic [4:0] ack_line_count;
  logic       line_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_seen_log <= ack_log;
    ack_seen_tag <= ack_tag;
  end

  always_comb begin
    ack_state = STATE_FREE;
    ack_record_sent = 1'b0;
    ack_lines_sent = 5'd0;
    ack_lines_acked = 5'd0;
    ack_line_count = 5'd0;
    for (int e = 0; e < GROUPS; e++) begin
      if (ack_seen_tag == 5'(e)) begin
        ack_state = ack_state | entry_state[e];
        ack_record_sent = ack_record_sent | record_sent[e];
        ack_lines_sent = ack_lines_sent | lines_sent[e];
        ack_lines_acked = ack_lines_acked | lines_acked[e];
        ack_line_count = ack_line_count | entry_line_count[e];
      end
    end
  end

  assign record_ack = ack_seen & ack_seen_log & (ack_state == STATE_SEALING) & ack_record_sent;
  assign record_ack_tag = ack_seen_tag;
  assign line_ack = ack_seen & ~ack_seen_log & (ack_state == STATE_SEALED) & (ack_lines_acked < ack_lines_sent);
  assign group_release = line_ack & ((ack_lines_acked + 5'd1) == ack_line_count);
  assign release_tag = ack_seen_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_ack_error <= 1'b0;
    end else begin
      event_ack_error <= ack_seen & ~record_ack & ~line_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_clear) begin
      record_sent <= '0;
    end else begin
      for (int e = 0; e < GROUPS; e++) begin
        if (seal_valid & (seal_tag == 5'(e))) begin
          record_sent[e] <= 1'b0;
        end else if (issue_record & (record_tag == 5'(e))) begin
          record_sent[e] <= 1'b1;
        end
      end
    end
  end

  // line counts, one gate per group and count
  for (genvar e = 0; e < GROUPS; e++) begin : progress
    logic restart;
    logic sent_step;
    logic acked_step;
    logic sent_clk;
    logic acked_clk;

    assign restart = engine_clear | (seal_valid & (seal_tag == 5'(e)));
    assign sent_step = commit_grant & issue_beat & (issue_tag == 5'(e));
    assign acked_step = line_ack & (ack_seen_tag == 5'(e));

    wgu_clock_gate u_sent_gate (
      .clk         (clk),
      .enable      (restart | sent_step),
      .test_enable (test_enable),
      .gated_clk   (sent_clk)
    );

    always_ff @(posedge sent_clk) begin
      if (restart) begin
        lines_sent[e] <= 5'd0;
      end else begin
        lines_sent[e] <= lines_sent[e] + 5'd1;
      end
    end

    wgu_clock_gate u_acked_gate (
      .clk         (clk),
      .enable      (restart | acked_step),
      .test_enable (test_enable),
      .gated_clk   (acked_clk)
    );

    always_ff @(posedge acked_clk) begin
      if (restart) begin
        lines_acked[e] <= 5'd0;
      end else begin
        lines_acked[e] <= lines_acked[e] + 5'd1;
      end
    end
  end

endmodule
