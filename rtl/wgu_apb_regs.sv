module wgu_apb_regs #(
  parameter int GROUPS = 32
) (
  // apb side
  input  logic         pclk,
  input  logic         rst_apb,
  input  logic         core_reset_in_apb,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // core side
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         apb_reset_in_core,

  // settings held in the core
  output logic         settings_valid,
  output logic         cfg_enable,
  output logic [45:5]  cfg_log_base,
  output logic [19:0]  cfg_log_slots,
  output logic [15:0]  cfg_timeout,
  output logic [5:0]   cfg_open_limit,
  output logic         load_pulse,
  output logic [31:0]  load_sequence,
  output logic [19:0]  load_log_index,

  // core status
  input  logic         status_loaded,
  input  logic         status_media_reset,
  input  logic [5:0]   status_busy_slots,
  input  logic [31:0]  status_sequence,
  input  logic [19:0]  status_log_index,

  // core events, one pulse a count
  input  logic         event_committed,
  input  logic         event_aborted,
  input  logic         event_beat,
  input  logic         event_forwarded,
  input  logic         event_media_read,
  input  logic         event_stall,
  input  logic         event_write_error,
  input  logic         event_ack_error,
  input  logic         event_reads_dropped,
  input  logic [4:0]   reads_dropped_count,
  input  logic         event_media_reset
);

endmodule
