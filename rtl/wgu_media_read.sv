module wgu_media_read (
  // core side
  input  logic        clk_core,
  input  logic        core_clear,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [45:6] push_addr,
  input  logic [11:0] push_id,
  output logic        dropped_valid,
  output logic [4:0]  dropped_count,

  // media side
  input  logic        clk_media,
  input  logic        media_clear,
  input  logic        rst_media,
  output logic        media_rd_valid,
  input  logic        media_rd_credit,
  output logic [45:6] media_rd_addr,
  output logic [11:0] media_rd_id
);

endmodule
