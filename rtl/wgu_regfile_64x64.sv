module wgu_regfile_64x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

endmodule
