module wgu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

endmodule
