module wgu_conflict
  import wgu_pkg::STATE_SEALED, wgu_pkg::STATE_SEALING;
#(
  parameter int GROUPS = wgu_pkg::GROUPS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    ports_open,
  input  logic                    media_hold,
  input  logic                    forward_disable,

  // host read request port
  input  logic                    host_rd_valid,
  output logic                    host_rd_ready,
  input  logic [45:6]             host_rd_addr,
  input  logic [11:0]             host_rd_id,

  // group table
  input  logic [GROUPS-1:0][2:0]  entry_state,
  input  logic [GROUPS-1:0][35:0] entry_base,
  input  logic [GROUPS-1:0][15:0] entry_lines,
  output logic [GROUPS-1:0]       forward_pending,

  // forward reads from staging
  output logic                    forward_request,
  output logic [1:0]              forward_bank,
  output logic [7:0]              forward_word,
  input  logic                    forward_grant,
  input  logic                    response_space,
  output logic [11:0]             forward_id,
  output logic                    forward_last,

  // media reads
  output logic                    media_push_valid,
  input  logic                    media_push_ready,
  output logic [45:6]             media_push_addr,
  output logic [11:0]             media_push_id,

  output logic                    event_forwarded,
  output logic                    event_media_read,
  output logic                    event_stall,
  output logic                    event_wait
);

  localparam int REQUEST_BITS = 12 + 40;

  // port registers
  logic                    in_valid_pin;
  logic                    in_ready_q;
  logic                    in_valid;
  logic [REQUEST_BITS-1:0] in_request;

  always_ff @(posedge clk) begin
    in_valid_pin <= host_rd_valid;
    in_request <= {host_rd_id, host_rd_addr};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= host_rd_ready;
    end
  end

  assign in_valid = in_valid_pin & in_ready_q;

  // skid buffer
  logic [1:0]              skid_count;
  logic                    skid_filled;
  logic [REQUEST_BITS-1:0] skid_first;
  logic [REQUEST_BITS-1:0] skid_second;
  logic                    source_valid;
  logic [REQUEST_BITS-1:0] source;
  logic                    source_take;
  logic                    skid_pop;
  logic                    skid_push;
  logic                    first_load;
  logic                    second_load;
  logic                    first_clk;
  logic                    second_clk;

  assign source_valid = skid_filled | in_valid;
  assign source = skid_filled ? skid_first : in_request;
  assign skid_pop = source_take & skid_filled;
  assign skid_push = in_valid & ~(source_take & ~skid_filled);

  // count not zero is kept in its own flop to keep the source select short
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_filled <= 1'b0;
    end else begin
      skid_count <= skid_count - {1'b0, skid_pop} + {1'b0, skid_push};
      skid_filled <= (skid_count - {1'b0, skid_pop} + {1'b0, skid_push}) != 2'd0;
    end
  end

  assign first_load = skid_pop | (skid_push & (skid_count == 2'd0));
  assign second_load = skid_push & (skid_count == (skid_pop ? 2'd2 : 2'd1));

  wgu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    skid_first <= (skid_count == 2'd2) ? skid_second : in_request;
  end

  wgu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    skid_second <= in_request;
  end

  // ready counts the request that the present ready may still bring, so a taken request always has a place
  logic [2:0] held_count;

  assign held_count = {1'b0, skid_count} + {2'b00, in_valid} + {2'b00, host_rd_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rd_ready <= 1'b0;
    end else begin
      host_rd_ready <= ports_open & ~media_hold & ((held_count <= 3'd1) | (source_take & (held_count == 3'd2)));
    end
  end

  // match against sealing and sealed groups
  logic [45:6]       source_addr;
  logic [11:0]       source_id;
  logic [GROUPS-1:0] hit;
  logic [GROUPS-1:0] sealed;
  logic              hit_any;
  logic              hit_sealed;
  logic [4:0]        hit_tag;

  assign source_addr = source[39:0];
  assign source_id = source[51:40];

  always_comb begin
    hit_tag = 5'd0;
    for (int e = 0; e < GROUPS; e++) begin
      sealed[e] = entry_state[e] == STATE_SEALED;
      hit[e] = ((entry_state[e] == STATE_SEALING) | sealed[e])
             & (entry_base[e] == source_addr[45:10])
             & entry_lines[e][source_addr[9:6]];
      hit_tag = hit_tag | (5'(e) & {5{hit[e]}});
    end
  end

  assign hit_any = |hit;
  assign hit_sealed = |(hit & sealed);

  // decision register
  logic        decision_valid;
  logic        decision_forward;
  logic        decision_stall;
  logic        decision_media;
  logic        decision_phase;
  logic [4:0]  decision_tag;
  logic [45:6] decision_addr;
  logic [11:0] decision_id;
  logic [GROUPS-1:0] decision_hit;
  logic        decision_done;
  logic        decision_load;
  logic        stall_release;
  logic        decision_clk;
  logic        decision_hold;
  logic        decision_released;
  logic        hit_released;
  logic        wait_release;

  assign decision_done = decision_valid
                       & ((decision_forward & decision_phase & forward_grant)
                        | ((decision_media | decision_released) & media_push_ready));
  assign decision_load = ~decision_valid | decision_done;
  assign source_take = source_valid & decision_load;
  assign stall_release = decision_valid & decision_stall & (|(sealed & decision_hit));

  // With forwarding off, a read decided as a forward waits in that state, without a staging request and
  // without holding its slot, until its group leaves SEALED. The exit to media is a register of its own, so
  // that the next state of decision_media stays the match alone.
  assign hit_released = ~(|(sealed & decision_hit));
  assign wait_release = decision_valid & decision_forward & decision_hold & ~decision_released & hit_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_forward <= 1'b0;
      decision_stall <= 1'b0;
      decision_media <= 1'b0;
      decision_phase <= 1'b0;
    end else if (decision_load) begin
      decision_valid <= source_valid;
      decision_forward <= source_valid & hit_sealed;
      decision_stall <= source_valid & hit_any & ~hit_sealed;
      decision_media <= source_valid & ~hit_any;
      decision_phase <= 1'b0;
    end else if (stall_release) begin
      decision_forward <= 1'b1;
      decision_stall <= 1'b0;
    end else if (forward_grant) begin
      decision_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_released <= 1'b0;
    end else if (decision_load) begin
      decision_released <= 1'b0;
    end else if (wait_release) begin
      decision_released <= 1'b1;
    end
  end

  wgu_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_load),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_hit <= hit;
    decision_tag <= hit_tag;
    decision_addr <= source_addr;
    decision_id <= source_id;
    decision_hold <= forward_disable;
  end

  // staging read, beat 0 then beat 1
  assign forward_request = decision_valid & decision_forward & ~decision_hold & response_space;
  assign forward_bank = {decision_addr[6], decision_phase};
  assign forward_word = {decision_tag, decision_addr[9:7]};
  assign forward_id = decision_id;
  assign forward_last = decision_phase;

  // registered, so it lags the decision by a cycle, which the group table allows for
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_pending <= '0;
    end else begin
      for (int e = 0; e < GROUPS; e++) begin
        forward_pending[e] <= decision_valid & decision_forward & ~decision_hold & decision_hit[e];
      end
    end
  end

  // media read
  assign media_push_valid = decision_valid & (decision_media | decision_released);
  assign media_push_addr = decision_addr;
  assign media_push_id = decision_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_forwarded <= 1'b0;
      event_media_read <= 1'b0;
      event_stall <= 1'b0;
      event_wait <= 1'b0;
    end else begin
      // a forward counts under the setting of its own decision: a new read is taken with the core's copy, and a
      // stall can only be released while the decision register holds its read
      event_forwarded <= (source_take & hit_sealed & ~forward_disable) | (stall_release & ~decision_hold);
      event_media_read <= media_push_valid & media_push_ready;
      event_stall <= decision_valid & decision_stall;
      event_wait <= decision_forward & decision_hold & ~decision_released;
    end
  end

endmodule
