module wgu_media_ack (
  // media side
  input  logic       clk_media,
  input  logic       media_clear,
  input  logic       rst_media,
  input  logic       media_ack_valid,
  input  logic       media_ack_log,
  input  logic [4:0] media_ack_tag,
  output logic       ack_pulse,

  // core side
  input  logic       clk_core,
  input  logic       core_clear,
  output logic       ack_valid,
  output logic       ack_log,
  output logic [4:0] ack_tag
);

endmodule
