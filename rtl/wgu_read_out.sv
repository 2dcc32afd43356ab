module wgu_read_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // beat read from staging, data one cycle behind the bank mux
  input  logic         issue,
  input  logic [11:0]  issue_id,
  input  logic         issue_last,
  input  logic [255:0] forward_data,
  output logic         response_space,

  // forwarded read response port
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [11:0]  host_rsp_id,
  output logic         host_rsp_last,
  output logic [255:0] host_rsp_data
);

  localparam int ENTRY_BITS = 12 + 1 + 256;

  // id and last beside the sram and bank mux stages
  logic        sram_valid;
  logic [12:0] sram_tag;
  logic        mux_valid;
  logic [12:0] mux_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= 1'b0;
      mux_valid <= 1'b0;
    end else begin
      sram_valid <= issue;
      mux_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_tag <= {issue_id, issue_last};
    mux_tag <= sram_tag;
  end

  // response buffer
  logic [ENTRY_BITS-1:0] buffer [4];
  logic [1:0]            buffer_write;
  logic [1:0]            buffer_read;
  logic [2:0]            buffer_count;
  logic                  buffer_empty;
  logic                  buffer_push;
  logic                  buffer_pop;
  logic                  output_load;
  logic [ENTRY_BITS-1:0] mux_entry;

  // The buffer is read through a function that takes it whole, so that no tool takes it for a memory, which
  // could not have a write clock for each entry.
  function automatic logic [ENTRY_BITS-1:0] entry_at(input logic [ENTRY_BITS-1:0] store [4], input logic [1:0] index);
    return store[index];
  endfunction

  assign mux_entry = {mux_tag, forward_data};
  assign buffer_empty = buffer_count == 3'd0;
  assign output_load = ~host_rsp_valid | host_rsp_ready;
  assign buffer_pop = output_load & ~buffer_empty;
  assign buffer_push = mux_valid & ~(output_load & buffer_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      buffer_write <= buffer_write + {1'b0, buffer_push};
      buffer_read <= buffer_read + {1'b0, buffer_pop};
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
    end
  end

  // these enables start at the ready pin
  for (genvar entry = 0; entry < 4; entry++) begin : buffer_entry
    logic entry_clk;

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_write == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer[entry] <= mux_entry;
    end
  end

  // a read is issued only while every beat in flight still has a place if ready stays low
  assign response_space = ({2'd0, sram_valid} + {2'd0, mux_valid} + buffer_count + {2'd0, host_rsp_valid}) <= 3'd4;

  // output registers, enabled straight from the ready pin
  logic [ENTRY_BITS-1:0] output_entry;

  assign output_entry = buffer_empty ? mux_entry : entry_at(buffer, buffer_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rsp_valid <= 1'b0;
    end else if (output_load) begin
      host_rsp_valid <= ~buffer_empty | mux_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      {host_rsp_id, host_rsp_last, host_rsp_data} <= output_entry;
    end
  end

endmodule
