module wgu_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // host writes
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_word,
  input  logic [255:0] write_data,

  // forward reads
  input  logic         forward_request,
  input  logic [1:0]   forward_bank,
  input  logic [7:0]   forward_word,
  output logic         forward_grant,
  output logic [255:0] forward_data,

  // commit reads
  input  logic         commit_request,
  input  logic [1:0]   commit_bank,
  input  logic [7:0]   commit_word,
  output logic         commit_grant,
  output logic [255:0] commit_data
);

  logic [3:0]         bank_forward_grant;
  logic [3:0]         bank_commit_grant;
  logic [3:0][255:0]  bank_data;

  for (genvar b = 0; b < 4; b++) begin : bank
    wgu_staging_bank u_bank (
      .clk             (clk),
      .rst             (rst),
      .write_request   (write_valid & (write_bank == 2'(b))),
      .write_word      (write_word),
      .write_data      (write_data),
      .forward_request (forward_request & (forward_bank == 2'(b))),
      .forward_word    (forward_word),
      .commit_request  (commit_request & (commit_bank == 2'(b))),
      .commit_word     (commit_word),
      .forward_grant   (bank_forward_grant[b]),
      .commit_grant    (bank_commit_grant[b]),
      .read_data       (bank_data[b])
    );
  end

  assign forward_grant = |bank_forward_grant;
  assign commit_grant = |bank_commit_grant;

  // bank of each read in flight
  logic       forward_read;
  logic [1:0] forward_read_bank;
  logic [1:0] commit_read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_read <= 1'b0;
    end else begin
      forward_read <= forward_grant;
    end
  end

  always_ff @(posedge clk) begin
    forward_read_bank <= forward_bank;
    commit_read_bank <= commit_bank;
  end

  // forward bank mux register, while the commit mux feeds the media write buffer directly
  logic forward_clk;

  wgu_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_read),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= bank_data[forward_read_bank];
  end

  assign commit_data = bank_data[commit_read_bank];

endmodule
