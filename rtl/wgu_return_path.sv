module wgu_return_path (
  input  logic         clk,
  input  logic         rst,
  input  logic [287:0] return_in,
  output logic [287:0] return_out
);

  logic [287:0] east_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      east_stage <= '0;
      return_out <= '0;
    end else begin
      east_stage <= return_in;
      return_out <= east_stage;
    end
  end

endmodule
