module wgu #(
  parameter int GROUPS = wgu_pkg::GROUPS
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_media,
  input  logic         pclk,
  input  logic         rst_core_n,
  input  logic         rst_media_n,
  input  logic         presetn,

  // host write
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [45:5]  host_wr_addr,
  input  logic [4:0]   host_wr_tag,
  input  logic         host_wr_open,
  input  logic [15:0]  host_wr_lines,
  input  logic [255:0] host_wr_data,

  // host read request
  input  logic         host_rd_valid,
  output logic         host_rd_ready,
  input  logic [45:6]  host_rd_addr,
  input  logic [11:0]  host_rd_id,

  // forwarded read response
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [11:0]  host_rsp_id,
  output logic         host_rsp_last,
  output logic [255:0] host_rsp_data,

  // group completion
  output logic         host_done_valid,
  input  logic         host_done_ready,
  output logic [4:0]   host_done_tag,
  output logic [1:0]   host_done_status,

  // return bus
  input  logic [287:0] return_in,
  output logic [287:0] return_out,

  // media write
  output logic         media_wr_valid,
  input  logic         media_wr_credit,
  output logic [45:5]  media_wr_addr,
  output logic         media_wr_log,
  output logic [4:0]   media_wr_tag,
  output logic [255:0] media_wr_data,

  // media read request
  output logic         media_rd_valid,
  input  logic         media_rd_credit,
  output logic [45:6]  media_rd_addr,
  output logic [11:0]  media_rd_id,

  // media acknowledge
  input  logic         media_ack_valid,
  input  logic         media_ack_log,
  input  logic [4:0]   media_ack_tag,

  // apb
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
