module wgu_media_write (
  // core side
  input  logic         clk_core,
  input  logic         core_clear,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [255:0] push_data,
  input  logic [45:5]  push_addr,
  input  logic         push_log,
  input  logic [4:0]   push_tag,
  output logic         core_unacked_zero,

  // media side
  input  logic         clk_media,
  input  logic         media_clear,
  input  logic         rst_media,
  input  logic         ack_pulse,
  output logic         media_wr_valid,
  input  logic         media_wr_credit,
  output logic [45:5]  media_wr_addr,
  output logic         media_wr_log,
  output logic [4:0]   media_wr_tag,
  output logic [255:0] media_wr_data
);

endmodule
