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

  // Kept as a module of its own so that synthesis builds a plain mux. Merged with the reset logic around
  // it, the mux got a consensus term that reads the pin, and the pin then reached the domain's flops
  // while test_mode is 0.
  wgu_reset_bypass u_bypass (
    .test_mode  (test_mode),
    .pin_reset  (~rst_n_pin),
    .sync_reset (second_stage),
    .rst        (rst)
  );

endmodule

(* keep_hierarchy *)
module wgu_reset_bypass (
  input  logic test_mode,
  input  logic pin_reset,
  input  logic sync_reset,
  output logic rst
);

  assign rst = test_mode ? pin_reset : sync_reset;

endmodule
