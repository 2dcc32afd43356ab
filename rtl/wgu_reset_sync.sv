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

  // The bypass is a mux of kit cells. Left to synthesis, even in a module of its own, it was built at times
  // with a consensus term that reads the pin, and the pin then reached the domain's flops while test_mode
  // is 0.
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

  logic sync_select;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (sync_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (sync_select),
    .B2 (sync_reset),
    .Y  (rst)
  );

endmodule
