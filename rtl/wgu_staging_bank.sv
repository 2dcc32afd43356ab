module wgu_staging_bank (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_request,
  input  logic [7:0]   write_word,
  input  logic [255:0] write_data,
  input  logic         forward_request,
  input  logic [7:0]   forward_word,
  input  logic         commit_request,
  input  logic [7:0]   commit_word,

  output logic         forward_grant,
  output logic         commit_grant,
  output logic [255:0] read_data
);

  // write first, then forward read, then commit read. A commit read that lost the bank to a
  // forward read goes ahead of the next forward read, so forwards cannot hold it back for long.
  logic       commit_first;
  logic       commit_ahead;
  logic       enable;
  logic [7:0] addr;

  assign commit_ahead = commit_first & commit_request;
  assign forward_grant = forward_request & ~write_request & ~commit_ahead;
  assign commit_grant = commit_request & ~write_request & (~forward_request | commit_ahead);
  assign enable = write_request | forward_request | commit_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_first <= 1'b0;
    end else if (commit_grant) begin
      commit_first <= 1'b0;
    end else if (commit_request & forward_grant) begin
      commit_first <= 1'b1;
    end
  end

  always_comb begin
    if (write_request) begin
      addr = write_word;
    end else if (forward_grant) begin
      addr = forward_word;
    end else begin
      addr = commit_word;
    end
  end

  wgu_sram_256x128 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write_request),
    .addr       (addr),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  wgu_sram_256x128 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write_request),
    .addr       (addr),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128])
  );

endmodule
