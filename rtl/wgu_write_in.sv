module wgu_write_in
  import wgu_pkg::STATE_FREE, wgu_pkg::STATE_OPEN;
#(
  parameter int GROUPS = wgu_pkg::GROUPS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    ports_open,
  input  logic                    open_allowed,

  // host write port
  input  logic                    host_wr_valid,
  output logic                    host_wr_ready,
  input  logic [45:5]             host_wr_addr,
  input  logic [4:0]              host_wr_tag,
  input  logic                    host_wr_open,
  input  logic [15:0]             host_wr_lines,
  input  logic [255:0]            host_wr_data,

  // group table lookup
  input  logic [GROUPS-1:0][2:0]  entry_state,
  input  logic [GROUPS-1:0][35:0] entry_base,
  input  logic [GROUPS-1:0][15:0] entry_lines,
  input  logic [GROUPS-1:0]       entry_complete,

  // beat at the head, to the group table
  output logic                    head_valid,
  output logic                    head_open,
  output logic [4:0]              head_tag,
  output logic [35:0]             head_base,
  output logic [15:0]             head_lines,
  output logic [3:0]              head_line,
  output logic                    head_half,
  output logic [GROUPS-1:0]       head_same_base,
  output logic                    beat_open,
  output logic                    beat_write,

  // staging write request
  output logic                    stage_write_valid,
  output logic [1:0]              stage_write_bank,
  output logic [7:0]              stage_write_word,
  output logic [255:0]            stage_write_data,

  output logic                    event_beat,
  output logic                    event_write_error
);

  localparam int BEAT_BITS = 1 + 16 + 5 + 41 + 256;

  // port registers
  logic                 in_valid_pin;
  logic                 in_ready_q;
  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_beat;

  always_ff @(posedge clk) begin
    in_valid_pin <= host_wr_valid;
    in_beat <= {host_wr_open, host_wr_lines, host_wr_tag, host_wr_addr, host_wr_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= host_wr_ready;
    end
  end

  assign in_valid = in_valid_pin & in_ready_q;

  // skid buffer
  logic [1:0]           skid_count;
  logic [BEAT_BITS-1:0] skid_first;
  logic [BEAT_BITS-1:0] skid_second;
  logic                 skid_pop;
  logic                 skid_push;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 head_take;
  logic                 head_load;
  logic                 first_load;
  logic                 second_load;
  logic                 first_clk;
  logic                 second_clk;
  logic                 head_clk;

  assign head_load = ~head_valid | head_take;
  assign skid_pop = head_load & (skid_count != 2'd0);
  assign skid_push = in_valid & ~(head_load & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count - {1'b0, skid_pop} + {1'b0, skid_push};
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
    skid_first <= (skid_count == 2'd2) ? skid_second : in_beat;
  end

  wgu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    skid_second <= in_beat;
  end

  // head register, where each beat is checked
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= (skid_count != 2'd0) | in_valid;
    end
  end

  wgu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= (skid_count != 2'd0) ? skid_first : in_beat;
  end

  // ready counts the beat that the present ready may still bring, so a taken beat always has a place
  logic [2:0] held_count;

  assign held_count = {2'b00, head_valid} + {1'b0, skid_count} + {2'b00, in_valid} + {2'b00, host_wr_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      host_wr_ready <= 1'b0;
    end else begin
      host_wr_ready <= ports_open & ((held_count <= 3'd2) | (head_take & (held_count == 3'd3)));
    end
  end

  // beat decode
  logic [45:5]  head_addr;
  logic [255:0] head_data;

  assign head_data = head_beat[255:0];
  assign head_addr = head_beat[296:256];
  assign head_tag = head_beat[301:297];
  assign head_lines = head_beat[317:302];
  assign head_open = head_beat[318];
  assign head_base = head_addr[45:10];
  assign head_line = head_addr[9:6];
  assign head_half = head_addr[5];

  // slot lookup
  logic [GROUPS-1:0] tag_hit;
  logic [GROUPS-1:0] line_in_map;
  logic [2:0]        slot_state;
  logic              slot_complete;
  logic              slot_same_base;
  logic              slot_in_map;
  logic              tag_valid;

  always_comb begin
    slot_state = STATE_FREE;
    for (int e = 0; e < GROUPS; e++) begin
      tag_hit[e] = head_tag == 5'(e);
      head_same_base[e] = entry_base[e] == head_base;
      line_in_map[e] = entry_lines[e][head_line];
      slot_state = slot_state | (entry_state[e] & {3{tag_hit[e]}});
    end
  end

  assign slot_complete = |(entry_complete & tag_hit);
  assign slot_same_base = |(head_same_base & tag_hit);
  assign slot_in_map = |(line_in_map & tag_hit);
  assign tag_valid = {27'd0, head_tag} < GROUPS;

  // checks
  logic open_bad;
  logic open_wait;
  logic write_good;

  assign open_bad = ~tag_valid | (head_lines == 16'd0) | ~head_lines[head_line];
  assign open_wait = ~open_bad & ~((slot_state == STATE_FREE) & open_allowed);
  assign write_good = tag_valid & (slot_state == STATE_OPEN) & ~slot_complete & slot_same_base & slot_in_map;

  assign head_take = head_valid & ~(head_open & open_wait);
  assign beat_open = head_valid & head_open & ~open_bad & ~open_wait;
  assign beat_write = head_valid & ~head_open & write_good;

  // staging write register
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write_valid <= 1'b0;
      event_write_error <= 1'b0;
    end else begin
      stage_write_valid <= beat_open | beat_write;
      event_write_error <= head_take & ~beat_open & ~beat_write;
    end
  end

  assign event_beat = stage_write_valid;

  always_ff @(posedge clk) begin
    stage_write_bank <= {head_line[0], head_half};
    stage_write_word <= {head_tag, head_line[3:1]};
    stage_write_data <= head_data;
  end

endmodule
