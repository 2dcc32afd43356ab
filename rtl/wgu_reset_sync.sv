module wgu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // the pin is sampled like data, so these flops need no reset of their own
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_pin;
    second_stage <= first_stage;
  end

  // test mode bypass
  assign rst = test_mode ? ~rst_n_pin : second_stage;

endmodule
