module wgu_apb_regs #(
  parameter int GROUPS = 32
) (
  // apb side
  input  logic         pclk,
  input  logic         rst_apb,
  input  logic         test_enable,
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
  output logic         cfg_forward_disable,
  output logic [19:0]  cfg_log_slots,
  output logic [15:0]  cfg_timeout,
  output logic [5:0]   cfg_open_limit,
  output logic         load_pulse,
  output logic [31:0]  load_sequence,
  output logic [19:0]  load_log_index,
  output logic [45:5]  load_log_base,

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
  input  logic         event_wait,
  input  logic         event_write_error,
  input  logic         event_ack_error,
  input  logic         event_reads_dropped,
  input  logic [4:0]   reads_dropped_count,
  input  logic         event_media_reset
);

  // word offsets
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] LOAD = 10'h002;
  localparam logic [9:0] SEQ_START = 10'h003;
  localparam logic [9:0] LOG_BASE_LO = 10'h004;
  localparam logic [9:0] LOG_BASE_HI = 10'h005;
  localparam logic [9:0] LOG_SLOTS = 10'h006;
  localparam logic [9:0] LOG_INDEX = 10'h007;
  localparam logic [9:0] TIMEOUT = 10'h008;
  localparam logic [9:0] OPEN_LIMIT = 10'h009;
  localparam logic [9:0] SEQ_CURRENT = 10'h010;
  localparam logic [9:0] LOG_CURRENT = 10'h011;
  localparam logic [9:0] CNT_FIRST = 10'h014;
  localparam logic [9:0] CNT_LAST = 10'h01d;

  localparam logic [5:0] GROUPS_LIMIT = 6'(GROUPS);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    READ,
    FINISH
  } access_state_t;

  // apb side

  logic                  apb_side_clear;
  logic                  in_sel;
  logic                  in_enable;
  logic                  in_write;
  logic [9:0]            in_index;
  logic [31:0]           in_wdata;
  access_state_t         state;

  logic                  is_local;
  logic                  is_load;
  logic                  is_core;
  logic [31:0]           local_data;
  logic                  access_start;
  logic                  write_now;
  logic                  core_read_start;
  logic                  core_read_done;

  logic                  ctrl_enable;
  logic                  ctrl_forward_disable;
  logic [31:0]           seq_start;
  logic [31:0]           log_base_low;
  logic [8:0]            log_base_high;
  logic [19:0]           log_slots;
  logic [19:0]           log_index;
  logic [15:0]           timeout;
  logic [5:0]            open_limit;
  logic                  seq_start_clk;
  logic                  log_base_low_clk;
  logic                  log_base_high_clk;
  logic                  log_slots_clk;
  logic                  log_index_clk;
  logic                  timeout_clk;
  logic                  open_limit_clk;

  logic                  copy_request;
  logic                  copy_ack_in_apb;
  logic                  copy_open;
  logic                  copy_pending;
  logic                  copy_load;
  logic                  core_reset_held;

  logic                  read_request;
  logic                  read_ack_in_apb;
  logic [4:0]            read_select;
  logic                  read_select_clk;

  // core side

  logic                  core_side_clear;
  logic                  copy_request_in_core;
  logic                  copy_ack;
  logic                  copy_arrived;
  logic [19:0]           log_slots_shadow;
  logic [5:0]            open_limit_shadow;

  logic                  read_request_in_core;
  logic                  read_ack;
  logic [31:0]           core_read_data;
  logic [31:0]           core_read_value;

  logic [9:0]            events;
  logic [4:0]            dropped_reads;

  logic [31:0]           count_committed;
  logic [31:0]           count_aborted;
  logic [31:0]           count_beats;
  logic [31:0]           count_forwarded;
  logic [31:0]           count_media_reads;
  logic [31:0]           count_stall_cycles;
  logic [31:0]           count_write_errors;
  logic [31:0]           count_ack_errors;
  logic [31:0]           count_reads_dropped;
  logic [31:0]           count_media_resets;
  logic                  count_committed_clk;
  logic                  count_aborted_clk;
  logic                  count_beats_clk;
  logic                  count_forwarded_clk;
  logic                  count_media_reads_clk;
  logic                  count_stall_cycles_clk;
  logic                  count_write_errors_clk;
  logic                  count_ack_errors_clk;
  logic                  count_reads_dropped_clk;
  logic                  count_media_resets_clk;

  logic                  settings_clk;
  logic                  placement_clk;
  logic                  load_clk;
  logic                  core_read_clk;

  // apb side, pclk

  assign apb_side_clear = rst_apb | core_reset_in_apb;

  // port registers
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      in_sel <= 1'b0;
      in_enable <= 1'b0;
    end else begin
      in_sel <= apb_sel;
      in_enable <= apb_enable;
    end
  end

  always_ff @(posedge pclk) begin
    in_write <= apb_write;
    in_index <= apb_addr[11:2];
    in_wdata <= apb_wdata;
  end

  // decode
  assign is_load = in_index == LOAD;
  assign is_core = in_index == STATUS || in_index == SEQ_CURRENT || in_index == LOG_CURRENT ||
                   (in_index >= CNT_FIRST && in_index <= CNT_LAST);

  always_comb begin
    is_local = 1'b1;
    local_data = '0;
    case (in_index)
      CTRL:        local_data = {30'd0, ctrl_forward_disable, ctrl_enable};
      SEQ_START:   local_data = seq_start;
      LOG_BASE_LO: local_data = log_base_low;
      LOG_BASE_HI: local_data = {23'd0, log_base_high};
      LOG_SLOTS:   local_data = {12'd0, log_slots};
      LOG_INDEX:   local_data = {12'd0, log_index};
      TIMEOUT:     local_data = {16'd0, timeout};
      OPEN_LIMIT:  local_data = {26'd0, open_limit};
      default:     is_local = 1'b0;
    endcase
  end

  // hold a write until the previous copy has been taken, so the copied registers never move under a request.
  // A core reset opens no copy, and the reload after it takes every write made during it.
  assign access_start = state == IDLE && in_sel && in_enable;
  assign copy_open = copy_request != copy_ack_in_apb;
  assign write_now = state == WRITE && (core_reset_in_apb || (!copy_open && !copy_pending));
  assign core_read_start = access_start && !in_write && is_core && !core_reset_in_apb;
  assign core_read_done = read_request == read_ack_in_apb;

  // access sequence
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      state <= IDLE;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            if (in_write && (is_local || is_load)) begin
              state <= WRITE;
            end else if (core_read_start) begin
              state <= READ;
            end else begin
              state <= FINISH;
              apb_ready <= 1'b1;
              apb_slverr <= !is_local;
              apb_rdata <= local_data;
            end
          end
        end
        WRITE: begin
          if (write_now) begin
            state <= FINISH;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b0;
            apb_rdata <= '0;
          end
        end
        READ: begin
          if (core_reset_in_apb) begin
            state <= FINISH;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
          end else if (core_read_done) begin
            state <= FINISH;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b0;
            apb_rdata <= core_read_data;
          end
        end
        FINISH: begin
          // the registered enable still shows the finished access for one cycle
          if (!in_enable) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // settings
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      ctrl_enable <= 1'b0;
      ctrl_forward_disable <= 1'b0;
    end else if (write_now && in_index == CTRL) begin
      ctrl_enable <= in_wdata[0];
      ctrl_forward_disable <= in_wdata[1];
    end
  end

  wgu_clock_gate u_seq_start_gate (
    .clk         (pclk),
    .enable      (rst_apb | (write_now && in_index == SEQ_START)),
    .test_enable (test_enable),
    .gated_clk   (seq_start_clk)
  );

  always_ff @(posedge seq_start_clk) begin
    if (rst_apb) begin
      seq_start <= '0;
    end else begin
      seq_start <= in_wdata;
    end
  end

  wgu_clock_gate u_log_base_low_gate (
    .clk         (pclk),
    .enable      (rst_apb | (write_now && in_index == LOG_BASE_LO)),
    .test_enable (test_enable),
    .gated_clk   (log_base_low_clk)
  );

  always_ff @(posedge log_base_low_clk) begin
    if (rst_apb) begin
      log_base_low <= '0;
    end else begin
      log_base_low <= in_wdata;
    end
  end

  wgu_clock_gate u_log_base_high_gate (
    .clk         (pclk),
    .enable      (rst_apb | (write_now && in_index == LOG_BASE_HI)),
    .test_enable (test_enable),
    .gated_clk   (log_base_high_clk)
  );

  always_ff @(posedge log_base_high_clk) begin
    if (rst_apb) begin
      log_base_high <= '0;
    end else begin
      log_base_high <= in_wdata[8:0];
    end
  end

  wgu_clock_gate u_log_slots_gate (
    .clk         (pclk),
    .enable      (rst_apb | (write_now && in_index == LOG_SLOTS)),
    .test_enable (test_enable),
    .gated_clk   (log_slots_clk)
  );

  always_ff @(posedge log_slots_clk) begin
    if (rst_apb) begin
      log_slots <= 20'd1024;
    end else begin
      log_slots <= in_wdata[19:0];
    end
  end

  wgu_clock_gate u_log_index_gate (
    .clk         (pclk),
    .enable      (rst_apb | (write_now && in_index == LOG_INDEX)),
    .test_enable (test_enable),
    .gated_clk   (log_index_clk)
  );

  always_ff @(posedge log_index_clk) begin
    if (rst_apb) begin
      log_index <= '0;
    end else begin
      log_index <= in_wdata[19:0];
    end
  end

  wgu_clock_gate u_timeout_gate (
    .clk         (pclk),
    .enable      (rst_apb | (write_now && in_index == TIMEOUT)),
    .test_enable (test_enable),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst_apb) begin
      timeout <= 16'd1024;
    end else begin
      timeout <= in_wdata[15:0];
    end
  end

  wgu_clock_gate u_open_limit_gate (
    .clk         (pclk),
    .enable      (rst_apb | (write_now && in_index == OPEN_LIMIT)),
    .test_enable (test_enable),
    .gated_clk   (open_limit_clk)
  );

  always_ff @(posedge open_limit_clk) begin
    if (rst_apb) begin
      open_limit <= GROUPS_LIMIT;
    end else begin
      open_limit <= in_wdata[5:0];
    end
  end

  // copy request
  // A load written before a core reset is dropped with it, and one written during the reset goes with the reload.
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      core_reset_held <= 1'b0;
    end else begin
      core_reset_held <= core_reset_in_apb;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      copy_request <= 1'b0;
      copy_pending <= 1'b1;
      copy_load <= 1'b0;
    end else if (core_reset_in_apb) begin
      copy_request <= 1'b0;
      copy_pending <= 1'b1;
      copy_load <= (copy_load & core_reset_held) | (write_now & is_load & in_wdata[0]);
    end else if (write_now && (!is_load || in_wdata[0])) begin
      copy_pending <= 1'b1;
      copy_load <= is_load;
    end else if (copy_pending && !copy_open) begin
      copy_request <= ~copy_request;
      copy_pending <= 1'b0;
    end
  end

  wgu_sync #(
    .WIDTH (1)
  ) u_copy_ack_sync (
    .clk      (pclk),
    .rst      (apb_side_clear),
    .async_in (copy_ack),
    .sync_out (copy_ack_in_apb)
  );

  // core register read request
  always_ff @(posedge pclk) begin
    if (apb_side_clear) begin
      read_request <= 1'b0;
    end else if (core_read_start) begin
      read_request <= ~read_request;
    end
  end

  wgu_clock_gate u_read_select_gate (
    .clk         (pclk),
    .enable      (core_read_start),
    .test_enable (test_enable),
    .gated_clk   (read_select_clk)
  );

  always_ff @(posedge read_select_clk) begin
    read_select <= in_index[4:0];
  end

  wgu_sync #(
    .WIDTH (1)
  ) u_read_ack_sync (
    .clk      (pclk),
    .rst      (apb_side_clear),
    .async_in (read_ack),
    .sync_out (read_ack_in_apb)
  );

  // core side, clk_core

  assign core_side_clear = rst_core | apb_reset_in_core;

  wgu_sync #(
    .WIDTH (1)
  ) u_copy_request_sync (
    .clk      (clk_core),
    .rst      (core_side_clear),
    .async_in (copy_request),
    .sync_out (copy_request_in_core)
  );

  assign copy_arrived = copy_request_in_core != copy_ack;

  always_ff @(posedge clk_core) begin
    if (core_side_clear) begin
      copy_ack <= 1'b0;
    end else begin
      copy_ack <= copy_request_in_core;
    end
  end

  // settings valid from the first copy after a core reset
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      settings_valid <= 1'b0;
    end else if (copy_arrived) begin
      settings_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_side_clear) begin
      load_pulse <= 1'b0;
    end else begin
      load_pulse <= copy_arrived && copy_load;
    end
  end

  // shadow settings, back to reset values with either reset
  wgu_clock_gate u_settings_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | copy_arrived),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (core_side_clear) begin
      cfg_enable <= 1'b0;
      cfg_forward_disable <= 1'b0;
      cfg_timeout <= 16'd1024;
      open_limit_shadow <= GROUPS_LIMIT;
    end else begin
      cfg_enable <= ctrl_enable;
      cfg_forward_disable <= ctrl_forward_disable;
      cfg_timeout <= timeout;
      open_limit_shadow <= open_limit;
    end
  end

  // the log size moves only with a load, so presetn leaves records in the same log
  wgu_clock_gate u_placement_gate (
    .clk         (clk_core),
    .enable      (rst_core | (copy_arrived && copy_load)),
    .test_enable (test_enable),
    .gated_clk   (placement_clk)
  );

  always_ff @(posedge placement_clk) begin
    if (rst_core) begin
      log_slots_shadow <= 20'd1024;
    end else begin
      log_slots_shadow <= log_slots;
    end
  end

  wgu_clock_gate u_load_gate (
    .clk         (clk_core),
    .enable      (copy_arrived && copy_load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_sequence <= seq_start;
    load_log_index <= log_index;
    load_log_base <= {log_base_high, log_base_low};
  end

  assign cfg_log_slots = log_slots_shadow < 20'd64 ? 20'd64 : log_slots_shadow;
  assign cfg_open_limit = (open_limit_shadow == 6'd0 || open_limit_shadow > GROUPS_LIMIT) ? GROUPS_LIMIT : open_limit_shadow;

  // counters, events registered first so that they arrive from flops
  always_ff @(posedge clk_core) begin
    if (core_side_clear) begin
      events <= '0;
      dropped_reads <= '0;
    end else begin
      events <= {event_committed, event_aborted, event_beat, event_forwarded, event_media_read,
                 event_stall | event_wait, event_write_error, event_ack_error, event_reads_dropped, event_media_reset};
      dropped_reads <= reads_dropped_count;
    end
  end

  // one gate per counter
  wgu_clock_gate u_count_committed_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[9]),
    .test_enable (test_enable),
    .gated_clk   (count_committed_clk)
  );

  always_ff @(posedge count_committed_clk) begin
    if (core_side_clear) begin
      count_committed <= '0;
    end else begin
      count_committed <= count_committed + 32'd1;
    end
  end

  wgu_clock_gate u_count_aborted_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[8]),
    .test_enable (test_enable),
    .gated_clk   (count_aborted_clk)
  );

  always_ff @(posedge count_aborted_clk) begin
    if (core_side_clear) begin
      count_aborted <= '0;
    end else begin
      count_aborted <= count_aborted + 32'd1;
    end
  end

  wgu_clock_gate u_count_beats_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[7]),
    .test_enable (test_enable),
    .gated_clk   (count_beats_clk)
  );

  always_ff @(posedge count_beats_clk) begin
    if (core_side_clear) begin
      count_beats <= '0;
    end else begin
      count_beats <= count_beats + 32'd1;
    end
  end

  wgu_clock_gate u_count_forwarded_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[6]),
    .test_enable (test_enable),
    .gated_clk   (count_forwarded_clk)
  );

  always_ff @(posedge count_forwarded_clk) begin
    if (core_side_clear) begin
      count_forwarded <= '0;
    end else begin
      count_forwarded <= count_forwarded + 32'd1;
    end
  end

  wgu_clock_gate u_count_media_reads_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[5]),
    .test_enable (test_enable),
    .gated_clk   (count_media_reads_clk)
  );

  always_ff @(posedge count_media_reads_clk) begin
    if (core_side_clear) begin
      count_media_reads <= '0;
    end else begin
      count_media_reads <= count_media_reads + 32'd1;
    end
  end

  wgu_clock_gate u_count_stall_cycles_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[4]),
    .test_enable (test_enable),
    .gated_clk   (count_stall_cycles_clk)
  );

  always_ff @(posedge count_stall_cycles_clk) begin
    if (core_side_clear) begin
      count_stall_cycles <= '0;
    end else begin
      count_stall_cycles <= count_stall_cycles + 32'd1;
    end
  end

  wgu_clock_gate u_count_write_errors_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[3]),
    .test_enable (test_enable),
    .gated_clk   (count_write_errors_clk)
  );

  always_ff @(posedge count_write_errors_clk) begin
    if (core_side_clear) begin
      count_write_errors <= '0;
    end else begin
      count_write_errors <= count_write_errors + 32'd1;
    end
  end

  wgu_clock_gate u_count_ack_errors_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[2]),
    .test_enable (test_enable),
    .gated_clk   (count_ack_errors_clk)
  );

  always_ff @(posedge count_ack_errors_clk) begin
    if (core_side_clear) begin
      count_ack_errors <= '0;
    end else begin
      count_ack_errors <= count_ack_errors + 32'd1;
    end
  end

  wgu_clock_gate u_count_reads_dropped_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[1]),
    .test_enable (test_enable),
    .gated_clk   (count_reads_dropped_clk)
  );

  always_ff @(posedge count_reads_dropped_clk) begin
    if (core_side_clear) begin
      count_reads_dropped <= '0;
    end else begin
      count_reads_dropped <= count_reads_dropped + {27'd0, dropped_reads};
    end
  end

  wgu_clock_gate u_count_media_resets_gate (
    .clk         (clk_core),
    .enable      (core_side_clear | events[0]),
    .test_enable (test_enable),
    .gated_clk   (count_media_resets_clk)
  );

  always_ff @(posedge count_media_resets_clk) begin
    if (core_side_clear) begin
      count_media_resets <= '0;
    end else begin
      count_media_resets <= count_media_resets + 32'd1;
    end
  end

  // core register reads
  wgu_sync #(
    .WIDTH (1)
  ) u_read_request_sync (
    .clk      (clk_core),
    .rst      (core_side_clear),
    .async_in (read_request),
    .sync_out (read_request_in_core)
  );

  always_comb begin
    case (read_select)
      STATUS[4:0]:      core_read_value = {18'd0, status_busy_slots, 4'd0, status_media_reset, settings_valid, status_loaded, cfg_enable};
      SEQ_CURRENT[4:0]: core_read_value = status_sequence;
      LOG_CURRENT[4:0]: core_read_value = {12'd0, status_log_index};
      5'h14:            core_read_value = count_committed;
      5'h15:            core_read_value = count_aborted;
      5'h16:            core_read_value = count_beats;
      5'h17:            core_read_value = count_forwarded;
      5'h18:            core_read_value = count_media_reads;
      5'h19:            core_read_value = count_stall_cycles;
      5'h1a:            core_read_value = count_write_errors;
      5'h1b:            core_read_value = count_ack_errors;
      5'h1c:            core_read_value = count_reads_dropped;
      default:          core_read_value = count_media_resets;
    endcase
  end

  // the read value has no reset, so a core reset never moves it while the apb side takes it
  wgu_clock_gate u_core_read_gate (
    .clk         (clk_core),
    .enable      (read_request_in_core != read_ack),
    .test_enable (test_enable),
    .gated_clk   (core_read_clk)
  );

  always_ff @(posedge core_read_clk) begin
    core_read_data <= core_read_value;
  end

  always_ff @(posedge clk_core) begin
    if (core_side_clear) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= read_request_in_core;
    end
  end

endmodule
