module wgu_intent
#(
  parameter int GROUPS = wgu_pkg::GROUPS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    flush,

  // record queue, sequence order
  input  logic                    queue_push,
  input  logic [4:0]              queue_tag,

  // group table
  input  logic [GROUPS-1:0][35:0] entry_base,
  input  logic [GROUPS-1:0][15:0] entry_lines,
  input  logic [GROUPS-1:0][31:0] entry_sequence,
  input  logic [GROUPS-1:0][19:0] entry_log_index,
  input  logic [GROUPS-1:0][45:5] entry_log_base,

  // record beat
  output logic                    record_valid,
  output logic [4:0]              record_tag,
  output logic [45:5]             record_addr,
  output logic [88:0]             record_fields,
  output logic [31:0]             record_crc,
  input  logic                    record_take
);

  localparam int QUEUE_BITS = $clog2(GROUPS);

  // record queue
  logic [4:0]            queue [GROUPS];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_pop;
  logic [4:0]            queue_head;
  logic                  queue_clear;
  logic                  write_clk;
  logic                  read_clk;

  // The queue is read through a function that takes it whole, so that no tool takes it for a memory, which
  // could not have a write clock for each entry.
  function automatic logic [4:0] tag_at(input logic [4:0] store [GROUPS], input logic [QUEUE_BITS-1:0] index);
    return store[index];
  endfunction

  assign queue_head = tag_at(queue, queue_read);
  assign queue_clear = rst | flush;

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  wgu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (queue_clear | queue_push),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (queue_clear) begin
      queue_write <= '0;
    end else begin
      queue_write <= (queue_write == QUEUE_BITS'(GROUPS - 1)) ? '0 : queue_write + 1'b1;
    end
  end

  wgu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (queue_clear | queue_pop),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (queue_clear) begin
      queue_read <= '0;
    end else begin
      queue_read <= (queue_read == QUEUE_BITS'(GROUPS - 1)) ? '0 : queue_read + 1'b1;
    end
  end

  for (genvar entry = 0; entry < GROUPS; entry++) begin : queue_entry
    logic entry_clk;

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write == QUEUE_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= queue_tag;
    end
  end

  // fields of the next record
  logic        build_valid;
  logic [1:0]  build_age;
  logic [35:0] head_base;
  logic [15:0] head_lines;
  logic [31:0] head_sequence;
  logic [19:0] head_log_index;
  logic [45:5] head_log_base;
  logic [35:0] build_base;
  logic [15:0] build_lines;
  logic [31:0] build_sequence;
  logic [19:0] build_log_index;
  logic [45:5] build_log_base;
  logic        build_clk;

  assign queue_pop = (queue_count != '0) & (~build_valid | record_take) & ~flush;

  always_comb begin
    head_base = '0;
    head_lines = '0;
    head_sequence = '0;
    head_log_index = '0;
    head_log_base = '0;
    for (int e = 0; e < GROUPS; e++) begin
      if (queue_head == 5'(e)) begin
        head_base = head_base | entry_base[e];
        head_lines = head_lines | entry_lines[e];
        head_sequence = head_sequence | entry_sequence[e];
        head_log_index = head_log_index | entry_log_index[e];
        head_log_base = head_log_base | entry_log_base[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      build_valid <= 1'b0;
      build_age <= 2'd0;
    end else if (queue_pop) begin
      build_valid <= 1'b1;
      build_age <= 2'd0;
    end else if (record_take) begin
      build_valid <= 1'b0;
    end else if (build_age != 2'd2) begin
      build_age <= build_age + 2'd1;
    end
  end

  wgu_clock_gate u_build_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (test_enable),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge build_clk) begin
    record_tag <= queue_head;
    build_base <= head_base;
    build_lines <= head_lines;
    build_sequence <= head_sequence;
    build_log_index <= head_log_index;
    build_log_base <= head_log_base;
  end

  // crc and log address, both ready two cycles after the fields
  logic [223:0] crc_data;
  logic [31:0]  crc;

  assign crc_data = {135'd0, record_tag, build_sequence, build_lines, build_base};

  wgu_crc32 u_crc (
    .clk  (clk),
    .data (crc_data),
    .crc  (crc)
  );

  always_ff @(posedge clk) begin
    record_addr <= build_log_base + {21'd0, build_log_index};
  end

  assign record_valid = build_valid & (build_age == 2'd2);
  assign record_fields = crc_data[88:0];
  assign record_crc = crc;

endmodule
