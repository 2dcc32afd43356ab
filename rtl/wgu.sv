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

  // resets, one synchronizer per pin and domain
  logic rst_core;
  logic rst_media;
  logic rst_apb;
  logic media_reset_in_core;
  logic apb_reset_in_core;
  logic core_reset_in_media;
  logic core_reset_in_apb;

  wgu_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  wgu_reset_sync u_rst_media (
    .clk       (clk_media),
    .rst_n_pin (rst_media_n),
    .test_mode (test_mode),
    .rst       (rst_media)
  );

  wgu_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst       (rst_apb)
  );

  wgu_reset_sync u_media_reset_in_core (
    .clk       (clk_core),
    .rst_n_pin (rst_media_n),
    .test_mode (test_mode),
    .rst       (media_reset_in_core)
  );

  wgu_reset_sync u_apb_reset_in_core (
    .clk       (clk_core),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst       (apb_reset_in_core)
  );

  wgu_reset_sync u_core_reset_in_media (
    .clk       (clk_media),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_reset_in_media)
  );

  wgu_reset_sync u_core_reset_in_apb (
    .clk       (pclk),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_reset_in_apb)
  );

  // crossing fifos are held while either side is in reset
  logic core_clear;
  logic media_clear;

  assign core_clear = rst_core | media_reset_in_core;
  assign media_clear = rst_media | core_reset_in_media;

  // settings and status
  logic         settings_valid;
  logic         cfg_enable;
  logic         cfg_forward_disable;
  logic [19:0]  cfg_log_slots;
  logic [15:0]  cfg_timeout;
  logic [5:0]   cfg_open_limit;
  logic         load_pulse;
  logic [31:0]  load_sequence;
  logic [19:0]  load_log_index;
  logic [45:5]  load_log_base;
  logic         status_loaded;
  logic [5:0]   status_busy_slots;
  logic [31:0]  status_sequence;
  logic [19:0]  status_log_index;
  logic         event_committed;
  logic         event_aborted;
  logic         event_beat;
  logic         event_forwarded;
  logic         event_media_read;
  logic         event_stall;
  logic         event_wait;
  logic         event_write_error;
  logic         event_ack_error;
  logic         reads_dropped;
  logic [4:0]   reads_dropped_count;
  logic         event_media_reset;
  logic         media_reset_last;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      media_reset_last <= 1'b0;
      event_media_reset <= 1'b0;
    end else begin
      media_reset_last <= media_reset_in_core;
      event_media_reset <= media_reset_in_core & ~media_reset_last;
    end
  end

  // host ports open once the settings are back and no old media write is outstanding
  logic ports_open;
  logic core_unacked_zero;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ports_open <= 1'b0;
    end else if (settings_valid & core_unacked_zero) begin
      ports_open <= 1'b1;
    end
  end

  // group table
  logic [GROUPS-1:0][2:0]  entry_state;
  logic [GROUPS-1:0][35:0] entry_base;
  logic [GROUPS-1:0][15:0] entry_lines;
  logic [GROUPS-1:0]       entry_complete;
  logic [GROUPS-1:0][4:0]  entry_line_count;
  logic [GROUPS-1:0][31:0] entry_sequence;
  logic [GROUPS-1:0][19:0] entry_log_index;
  logic [GROUPS-1:0][45:5] entry_log_base;
  logic                    at_limit;
  logic                    seal_valid;
  logic [4:0]              seal_tag;
  logic                    record_ack;
  logic [4:0]              record_ack_tag;
  logic                    group_release;
  logic [4:0]              release_tag;
  logic [GROUPS-1:0]       forward_pending;

  logic                    head_valid;
  logic                    head_open;
  logic [4:0]              head_tag;
  logic [35:0]             head_base;
  logic [15:0]             head_lines;
  logic [3:0]              head_line;
  logic                    head_half;
  logic [GROUPS-1:0]       head_same_base;
  logic                    beat_open;
  logic                    beat_write;
  logic                    open_allowed;

  assign open_allowed = cfg_enable & status_loaded & settings_valid & ~at_limit;

  wgu_group_table #(
    .GROUPS (GROUPS)
  ) u_group_table (
    .clk               (clk_core),
    .rst               (rst_core),
    .test_enable       (scan_en),
    .cfg_timeout       (cfg_timeout),
    .cfg_open_limit    (cfg_open_limit),
    .cfg_log_slots     (cfg_log_slots),
    .load_pulse        (load_pulse),
    .load_sequence     (load_sequence),
    .load_log_index    (load_log_index),
    .load_log_base     (load_log_base),
    .head_valid        (head_valid),
    .head_open         (head_open),
    .head_tag          (head_tag),
    .head_base         (head_base),
    .head_lines        (head_lines),
    .head_line         (head_line),
    .head_half         (head_half),
    .head_same_base    (head_same_base),
    .beat_open         (beat_open),
    .beat_write        (beat_write),
    .entry_state       (entry_state),
    .entry_base        (entry_base),
    .entry_lines       (entry_lines),
    .entry_complete    (entry_complete),
    .entry_line_count  (entry_line_count),
    .entry_sequence    (entry_sequence),
    .entry_log_index   (entry_log_index),
    .entry_log_base    (entry_log_base),
    .at_limit          (at_limit),
    .seal_valid        (seal_valid),
    .seal_tag          (seal_tag),
    .record_ack        (record_ack),
    .record_ack_tag    (record_ack_tag),
    .group_release     (group_release),
    .release_tag       (release_tag),
    .forward_pending   (forward_pending),
    .status_loaded     (status_loaded),
    .status_busy_slots (status_busy_slots),
    .status_sequence   (status_sequence),
    .status_log_index  (status_log_index),
    .event_committed   (event_committed),
    .event_aborted     (event_aborted),
    .host_done_valid   (host_done_valid),
    .host_done_ready   (host_done_ready),
    .host_done_tag     (host_done_tag),
    .host_done_status  (host_done_status)
  );

  // write ingress
  logic         stage_write_valid;
  logic [1:0]   stage_write_bank;
  logic [7:0]   stage_write_word;
  logic [255:0] stage_write_data;

  wgu_write_in #(
    .GROUPS (GROUPS)
  ) u_write_in (
    .clk               (clk_core),
    .rst               (rst_core),
    .test_enable       (scan_en),
    .ports_open        (ports_open),
    .open_allowed      (open_allowed),
    .host_wr_valid     (host_wr_valid),
    .host_wr_ready     (host_wr_ready),
    .host_wr_addr      (host_wr_addr),
    .host_wr_tag       (host_wr_tag),
    .host_wr_open      (host_wr_open),
    .host_wr_lines     (host_wr_lines),
    .host_wr_data      (host_wr_data),
    .entry_state       (entry_state),
    .entry_base        (entry_base),
    .entry_lines       (entry_lines),
    .entry_complete    (entry_complete),
    .head_valid        (head_valid),
    .head_open         (head_open),
    .head_tag          (head_tag),
    .head_base         (head_base),
    .head_lines        (head_lines),
    .head_line         (head_line),
    .head_half         (head_half),
    .head_same_base    (head_same_base),
    .beat_open         (beat_open),
    .beat_write        (beat_write),
    .stage_write_valid (stage_write_valid),
    .stage_write_bank  (stage_write_bank),
    .stage_write_word  (stage_write_word),
    .stage_write_data  (stage_write_data),
    .event_beat        (event_beat),
    .event_write_error (event_write_error)
  );

  // conflict matcher
  logic         forward_request;
  logic [1:0]   forward_bank;
  logic [7:0]   forward_word;
  logic         forward_grant;
  logic [11:0]  forward_id;
  logic         forward_last;
  logic [255:0] forward_data;
  logic         response_space;
  logic         media_read_valid;
  logic         media_read_ready;
  logic [45:6]  media_read_addr;
  logic [11:0]  media_read_id;

  wgu_conflict #(
    .GROUPS (GROUPS)
  ) u_conflict (
    .clk              (clk_core),
    .rst              (rst_core),
    .test_enable      (scan_en),
    .ports_open       (ports_open),
    .media_hold       (media_reset_in_core),
    .forward_disable  (cfg_forward_disable),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_addr     (host_rd_addr),
    .host_rd_id       (host_rd_id),
    .entry_state      (entry_state),
    .entry_base       (entry_base),
    .entry_lines      (entry_lines),
    .forward_pending  (forward_pending),
    .forward_request  (forward_request),
    .forward_bank     (forward_bank),
    .forward_word     (forward_word),
    .forward_grant    (forward_grant),
    .response_space   (response_space),
    .forward_id       (forward_id),
    .forward_last     (forward_last),
    .media_push_valid (media_read_valid),
    .media_push_ready (media_read_ready),
    .media_push_addr  (media_read_addr),
    .media_push_id    (media_read_id),
    .event_forwarded  (event_forwarded),
    .event_media_read (event_media_read),
    .event_stall      (event_stall),
    .event_wait       (event_wait)
  );

  // staging
  logic         commit_request;
  logic [1:0]   commit_bank;
  logic [7:0]   commit_word;
  logic         commit_grant;
  logic [255:0] commit_data;

  wgu_staging u_staging (
    .clk             (clk_core),
    .rst             (rst_core),
    .test_enable     (scan_en),
    .write_valid     (stage_write_valid),
    .write_bank      (stage_write_bank),
    .write_word      (stage_write_word),
    .write_data      (stage_write_data),
    .forward_request (forward_request),
    .forward_bank    (forward_bank),
    .forward_word    (forward_word),
    .forward_grant   (forward_grant),
    .forward_data    (forward_data),
    .commit_request  (commit_request),
    .commit_bank     (commit_bank),
    .commit_word     (commit_word),
    .commit_grant    (commit_grant),
    .commit_data     (commit_data)
  );

  // read response
  wgu_read_out u_read_out (
    .clk            (clk_core),
    .rst            (rst_core),
    .test_enable    (scan_en),
    .issue          (forward_grant),
    .issue_id       (forward_id),
    .issue_last     (forward_last),
    .forward_data   (forward_data),
    .response_space (response_space),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_id    (host_rsp_id),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_data  (host_rsp_data)
  );

  // intent builder
  logic         queue_push;
  logic [4:0]   queue_tag;
  logic         record_valid;
  logic [4:0]   record_tag;
  logic [45:5]  record_addr;
  logic [88:0]  record_fields;
  logic [31:0]  record_crc;
  logic         record_take;

  wgu_intent #(
    .GROUPS (GROUPS)
  ) u_intent (
    .clk             (clk_core),
    .rst             (rst_core),
    .test_enable     (scan_en),
    .flush           (media_reset_in_core),
    .queue_push      (queue_push),
    .queue_tag       (queue_tag),
    .entry_base      (entry_base),
    .entry_lines     (entry_lines),
    .entry_sequence  (entry_sequence),
    .entry_log_index (entry_log_index),
    .entry_log_base  (entry_log_base),
    .record_valid    (record_valid),
    .record_tag      (record_tag),
    .record_addr     (record_addr),
    .record_fields   (record_fields),
    .record_crc      (record_crc),
    .record_take     (record_take)
  );

  // commit engine
  logic         push_valid;
  logic         push_ready;
  logic [255:0] push_data;
  logic [45:5]  push_addr;
  logic         push_log;
  logic [4:0]   push_tag;
  logic         ack_valid;
  logic         ack_log;
  logic [4:0]   ack_tag;
  logic         ack_pulse;

  wgu_commit #(
    .GROUPS (GROUPS)
  ) u_commit (
    .clk              (clk_core),
    .rst              (rst_core),
    .media_hold       (media_reset_in_core),
    .test_enable      (scan_en),
    .seal_valid       (seal_valid),
    .seal_tag         (seal_tag),
    .entry_state      (entry_state),
    .entry_base       (entry_base),
    .entry_lines      (entry_lines),
    .entry_line_count (entry_line_count),
    .record_ack       (record_ack),
    .record_ack_tag   (record_ack_tag),
    .group_release    (group_release),
    .release_tag      (release_tag),
    .queue_push       (queue_push),
    .queue_tag        (queue_tag),
    .record_valid     (record_valid),
    .record_tag       (record_tag),
    .record_addr      (record_addr),
    .record_fields    (record_fields),
    .record_crc       (record_crc),
    .record_take      (record_take),
    .commit_request   (commit_request),
    .commit_bank      (commit_bank),
    .commit_word      (commit_word),
    .commit_grant     (commit_grant),
    .commit_data      (commit_data),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_data        (push_data),
    .push_addr        (push_addr),
    .push_log         (push_log),
    .push_tag         (push_tag),
    .ack_valid        (ack_valid),
    .ack_log          (ack_log),
    .ack_tag          (ack_tag),
    .event_ack_error  (event_ack_error)
  );

  // media write port
  wgu_media_write u_media_write (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .core_clear        (core_clear),
    .test_enable       (scan_en),
    .push_valid        (push_valid),
    .push_ready        (push_ready),
    .push_data         (push_data),
    .push_addr         (push_addr),
    .push_log          (push_log),
    .push_tag          (push_tag),
    .core_unacked_zero (core_unacked_zero),
    .clk_media         (clk_media),
    .media_clear       (media_clear),
    .rst_media         (rst_media),
    .ack_pulse         (ack_pulse),
    .media_wr_valid    (media_wr_valid),
    .media_wr_credit   (media_wr_credit),
    .media_wr_addr     (media_wr_addr),
    .media_wr_log      (media_wr_log),
    .media_wr_tag      (media_wr_tag),
    .media_wr_data     (media_wr_data)
  );

  // media read port
  wgu_media_read u_media_read (
    .clk_core        (clk_core),
    .core_clear      (core_clear),
    .test_enable     (scan_en),
    .push_valid      (media_read_valid),
    .push_ready      (media_read_ready),
    .push_addr       (media_read_addr),
    .push_id         (media_read_id),
    .dropped_valid   (reads_dropped),
    .dropped_count   (reads_dropped_count),
    .clk_media       (clk_media),
    .media_clear     (media_clear),
    .rst_media       (rst_media),
    .media_rd_valid  (media_rd_valid),
    .media_rd_credit (media_rd_credit),
    .media_rd_addr   (media_rd_addr),
    .media_rd_id     (media_rd_id)
  );

  // media acknowledge
  wgu_media_ack u_media_ack (
    .clk_media       (clk_media),
    .media_clear     (media_clear),
    .test_enable     (scan_en),
    .rst_media       (rst_media),
    .media_ack_valid (media_ack_valid),
    .media_ack_log   (media_ack_log),
    .media_ack_tag   (media_ack_tag),
    .ack_pulse       (ack_pulse),
    .clk_core        (clk_core),
    .core_clear      (core_clear),
    .ack_valid       (ack_valid),
    .ack_log         (ack_log),
    .ack_tag         (ack_tag)
  );

  // registers
  wgu_apb_regs #(
    .GROUPS (GROUPS)
  ) u_apb_regs (
    .pclk                (pclk),
    .rst_apb             (rst_apb),
    .test_enable         (scan_en),
    .core_reset_in_apb   (core_reset_in_apb),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_addr            (apb_addr),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .apb_reset_in_core   (apb_reset_in_core),
    .settings_valid      (settings_valid),
    .cfg_enable          (cfg_enable),
    .cfg_forward_disable (cfg_forward_disable),
    .cfg_log_slots       (cfg_log_slots),
    .cfg_timeout         (cfg_timeout),
    .cfg_open_limit      (cfg_open_limit),
    .load_pulse          (load_pulse),
    .load_sequence       (load_sequence),
    .load_log_index      (load_log_index),
    .load_log_base       (load_log_base),
    .status_loaded       (status_loaded),
    .status_media_reset  (media_reset_in_core),
    .status_busy_slots   (status_busy_slots),
    .status_sequence     (status_sequence),
    .status_log_index    (status_log_index),
    .event_committed     (event_committed),
    .event_aborted       (event_aborted),
    .event_beat          (event_beat),
    .event_forwarded     (event_forwarded),
    .event_media_read    (event_media_read),
    .event_stall         (event_stall),
    .event_wait          (event_wait),
    .event_write_error   (event_write_error),
    .event_ack_error     (event_ack_error),
    .event_reads_dropped (reads_dropped),
    .reads_dropped_count (reads_dropped_count),
    .event_media_reset   (event_media_reset)
  );

  // return bus
  wgu_return_path u_return_path (
    .clk        (clk_core),
    .rst        (rst_core),
    .return_in  (return_in),
    .return_out (return_out)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
