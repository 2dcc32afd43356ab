module wgu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wgu_pkg::*;
  import wgu_ref_pkg::*;
  import wgu_stimulus_pkg::*;

  localparam int RESET_LAG = 5;
  localparam int WATCHDOG_NS = 150_000;

  // the media port paces sustained writes at 1.4 ns a beat, whatever the core period
  localparam real SUSTAINED_NS_PER_1000_BEATS = 1400.0;

  // clocks
  real core_period_ns = 1.0;
  int core_half_period_ps;
  logic clk_core = 0;
  logic clk_media = 0;
  logic pclk = 0;

  // every clk_media and pclk edge and every delay in this testbench lies on a 5 ps grid. The clk_core edges are
  // held 2 ps off that grid, with the half period rounded to 5 ps, so that at any period no core edge shares a
  // time step with another clock's edge or with a stimulus timed from one. A reset pin that changes in the step
  // of a clock edge is a race, and at 0.909 ns the final netlist resolved one differently from the RTL.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_half_period_ps = 5 * $rtoi(core_period_ns * 100.0 + 0.5);
    #2ps;
    forever #(core_half_period_ps * 1ps) clk_core = ~clk_core;
  end

  initial begin
    #0.31;
    forever #0.625 clk_media = ~clk_media;
  end

  initial begin
    #0.77;
    forever #5.0 pclk = ~pclk;
  end

  // resets
  logic rst_core_n = 0;
  logic rst_media_n = 0;
  logic presetn = 0;

  // host write
  logic host_wr_valid = 0;
  logic host_wr_ready;
  logic [45:5] host_wr_addr = '0;
  logic [4:0] host_wr_tag = '0;
  logic host_wr_open = 0;
  logic [15:0] host_wr_lines = '0;
  logic [255:0] host_wr_data = '0;

  // host read
  logic host_rd_valid = 0;
  logic host_rd_ready;
  logic [45:6] host_rd_addr = '0;
  logic [11:0] host_rd_id = '0;

  // responses and completions
  logic host_rsp_valid;
  logic host_rsp_ready = 1;
  logic [11:0] host_rsp_id;
  logic host_rsp_last;
  logic [255:0] host_rsp_data;
  logic host_done_valid;
  logic host_done_ready = 1;
  logic [4:0] host_done_tag;
  logic [1:0] host_done_status;

  // return bus
  logic [287:0] return_in = '0;
  logic [287:0] return_out;

  // media ports
  logic media_wr_valid;
  logic media_wr_credit;
  logic [45:5] media_wr_addr;
  logic media_wr_log;
  logic [4:0] media_wr_tag;
  logic [255:0] media_wr_data;
  logic media_rd_valid;
  logic media_rd_credit;
  logic [45:6] media_rd_addr;
  logic [11:0] media_rd_id;
  logic media_ack_valid;
  logic media_ack_log;
  logic [4:0] media_ack_tag;
  logic media_ack_stale;

  // apb
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // scan, in function mode in every run
  logic scan_en = 0;
  logic test_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  wgu dut (.*);

  wgu_media_model media (
    .clk_media(clk_media),
    .rst_media_n(rst_media_n),
    .rst_core_n(rst_core_n),
    .media_wr_valid(media_wr_valid),
    .media_wr_credit(media_wr_credit),
    .media_wr_addr(media_wr_addr),
    .media_wr_log(media_wr_log),
    .media_wr_tag(media_wr_tag),
    .media_rd_valid(media_rd_valid),
    .media_rd_credit(media_rd_credit),
    .media_ack_valid(media_ack_valid),
    .media_ack_log(media_ack_log),
    .media_ack_tag(media_ack_tag),
    .media_ack_stale(media_ack_stale)
  );

  wgu_ref model = new();

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // a bound that another clock sets, in whole core cycles of this run
  function automatic int core_cycles(real ns);
    return $rtoi(ns / core_period_ns);
  endfunction

  // host side state
  typedef struct {
    logic [45:6] addr;
    logic [11:0] id;
  } read_request_t;

  host_beat_t write_queue[$];
  read_request_t read_queue[$];
  bit tag_busy [32];
  bit write_pause = 0;
  bit read_pause = 0;
  int write_gap_percent = 0;
  int rsp_ready_percent = 100;
  int done_ready_percent = 100;
  logic [11:0] next_read_id = '0;

  // activity and measurement
  int core_cycle = 0;
  int media_cycle = 0;
  int pclk_cycle = 0;
  int beats_taken = 0;
  int last_beat_cycle = 0;
  bit logging_beats = 0;
  int sustained_cycles[$];
  int reads_taken = 0;
  int measure_first_beat = -1;
  int measure_last_beat = -1;
  int measure_first_cycle = 0;
  int measure_last_cycle = 0;
  int response_beats = 0;
  int first_response_cycle = 0;
  int last_response_cycle = 0;
  int last_forward_latency = 0;
  int max_forward_latency = 0;
  int media_write_beats = 0;
  int media_read_requests = 0;
  int acks_seen = 0;
  int completions = 0;
  int records_in_order[$];
  int request_cycle_by_id [int];
  logic [45:6] request_addr_by_id [int];
  int first_beat_latency [int];
  int second_beat_latency [int];
  bit logging_banks = 0;
  logic [1:0] write_bank_at [int];
  int watched_record_tag = -1;
  int watched_record_beat = -1;

  // reset bookkeeping
  int core_reset_fall = 0;
  int core_reset_rise = -1;
  int media_reset_fall = 0;
  int media_reset_fall_core = 0;
  int media_reset_rise = -1;
  int apb_reset_fall = 0;
  int apb_reset_rise = -1;
  bit ports_closed = 1;
  int settle_cycles = 200;
  int seed = 1;
  string test_name = "";

  // response and completion outputs must hold while not taken
  bit rsp_waiting = 0;
  logic [11:0] rsp_id_held;
  logic rsp_last_held;
  logic [255:0] rsp_data_held;
  bit done_waiting = 0;
  logic [4:0] done_tag_held;
  logic [1:0] done_status_held;
  logic [287:0] return_history [3];

  initial
    foreach (return_history[i])
      return_history[i] = '0;

  initial
    foreach (tag_busy[i])
      tag_busy[i] = 0;

  function automatic bit in_core_reset();
    return !rst_core_n && core_cycle > core_reset_fall + RESET_LAG;
  endfunction

  // core domain: monitors, checks and host drivers
  always @(posedge clk_core) begin
    bit write_taken;
    bit read_taken;
    core_cycle++;
    model.tick(core_cycle);
    model.done_ready_held = done_ready_percent == 100;
    write_taken = 0;
    read_taken = 0;

    if (host_wr_valid && host_wr_ready) begin
      if (in_core_reset())
        fail("host write port takes a beat during the core reset");
      model.host_write(host_wr_addr, host_wr_tag, host_wr_open, host_wr_lines, host_wr_data);
      beats_taken++;
      last_beat_cycle = core_cycle;
      if (logging_beats)
        sustained_cycles.push_back(core_cycle);
      if (logging_banks)
        write_bank_at[core_cycle] = {host_wr_addr[6], host_wr_addr[5]};
      if (beats_taken == measure_first_beat)
        measure_first_cycle = core_cycle;
      if (beats_taken == measure_last_beat)
        measure_last_cycle = core_cycle;
      void'(write_queue.pop_front());
      write_taken = 1;
    end

    if (host_rd_valid && host_rd_ready) begin
      if (in_core_reset())
        fail("host read port takes a request during the core reset");
      model.host_read(host_rd_addr, host_rd_id);
      request_cycle_by_id[host_rd_id] = core_cycle;
      request_addr_by_id[host_rd_id] = host_rd_addr;
      reads_taken++;
      void'(read_queue.pop_front());
      read_taken = 1;
    end

    if (rsp_waiting && (!host_rsp_valid || host_rsp_id != rsp_id_held || host_rsp_last != rsp_last_held ||
                        host_rsp_data != rsp_data_held) && rst_core_n)
      fail("host_rsp changed before the beat was taken");
    if (host_rsp_valid && host_rsp_ready && rst_core_n) begin
      int request_cycle;
      request_cycle = model.response(host_rsp_id, host_rsp_last, host_rsp_data);
      if (!host_rsp_last) begin
        last_forward_latency = core_cycle - request_cycle;
        first_beat_latency[host_rsp_id] = last_forward_latency;
        if (last_forward_latency > max_forward_latency)
          max_forward_latency = last_forward_latency;
      end else begin
        second_beat_latency[host_rsp_id] = core_cycle - request_cycle;
      end
      if (response_beats == 0)
        first_response_cycle = core_cycle;
      last_response_cycle = core_cycle;
      response_beats++;
    end
    rsp_waiting = host_rsp_valid && !host_rsp_ready && rst_core_n;
    rsp_id_held = host_rsp_id;
    rsp_last_held = host_rsp_last;
    rsp_data_held = host_rsp_data;

    if (done_waiting && (!host_done_valid || host_done_tag != done_tag_held ||
                         host_done_status != done_status_held) && rst_core_n)
      fail("host_done changed before the completion was taken");
    if (host_done_valid && host_done_ready && rst_core_n) begin
      model.completion(host_done_tag, host_done_status);
      tag_busy[host_done_tag] = 0;
      completions++;
    end
    done_waiting = host_done_valid && !host_done_ready && rst_core_n;
    done_tag_held = host_done_tag;
    done_status_held = host_done_status;

    // return bus: two stages, cleared by the core reset alone
    if (!rst_core_n && core_cycle > core_reset_fall + RESET_LAG) begin
      if (return_out != '0)
        fail("return_out is not zero during the core reset");
    end else if (rst_core_n && core_cycle > core_reset_rise + RESET_LAG &&
                 core_cycle > core_reset_fall + RESET_LAG + 3) begin
      if (return_out != return_history[2])
        fail("return_out is not return_in of two cycles before");
    end
    return_history[2] = return_history[1];
    return_history[1] = return_history[0];
    return_history[0] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return_in <= return_history[0];

    // ports closed in and after a core reset
    if (in_core_reset() && (host_wr_ready || host_rd_ready))
      fail("a host port is ready during the core reset");
    if (in_core_reset() && (host_rsp_valid || host_done_valid))
      fail("a host response or completion is valid during the core reset");
    if (!rst_media_n && core_cycle > media_reset_fall_core + 2 * RESET_LAG && host_rd_ready)
      fail("host_rd_ready is 1 while the media read port is held in reset");
    if (ports_closed && rst_core_n && core_cycle > core_reset_rise && (host_wr_ready || host_rd_ready)) begin
      if (media.outstanding > 0)
        fail($sformatf("host ports ready while %0d media writes from before the core reset are unacknowledged",
                       media.outstanding));
      ports_closed = 0;
      model.core_settings_reloaded();
    end

    if (rst_core_n && core_cycle > core_reset_rise + 3 * RESET_LAG &&
        $isunknown({host_wr_ready, host_rd_ready, host_rsp_valid, host_done_valid}))
      fail("a host control output is unknown after reset");

    // host write driver, holding a presented beat until it is taken
    if (host_wr_valid && !write_taken) begin
    end else if (write_queue.size() > 0 && !write_pause && $urandom_range(99) >= write_gap_percent) begin
      host_wr_valid <= 1;
      host_wr_addr <= write_queue[0].addr;
      host_wr_tag <= write_queue[0].tag;
      host_wr_open <= write_queue[0].open;
      host_wr_lines <= write_queue[0].lines;
      host_wr_data <= write_queue[0].data;
    end else begin
      host_wr_valid <= 0;
    end

    // host read driver
    if (host_rd_valid && !read_taken) begin
    end else if (read_queue.size() > 0 && !read_pause) begin
      host_rd_valid <= 1;
      host_rd_addr <= read_queue[0].addr;
      host_rd_id <= read_queue[0].id;
    end else begin
      host_rd_valid <= 0;
    end

    // scan_in moves in every cycle and must change nothing
    scan_in <= 20'($urandom);

    host_rsp_ready <= $urandom_range(99) < rsp_ready_percent;
    host_done_ready <= $urandom_range(99) < done_ready_percent;
    if (core_cycle % 256 == 0)
      model.prune_reads();
  end

  // media domain: write stream, reads and acknowledges
  bit line_open = 0;
  logic [45:5] line_addr;
  logic [4:0] line_tag;
  logic [255:0] line_data;
  event line_started;

  // clk_media edges since each reset pin last changed, 1 at the first edge after the change
  int core_rise_edges = 0;
  int core_fall_edges = 0;
  int media_rise_edges = 0;

  always @(posedge clk_media) begin
    media_cycle++;
    core_rise_edges = rst_core_n ? core_rise_edges + 1 : 0;
    core_fall_edges = rst_core_n ? 0 : core_fall_edges + 1;
    media_rise_edges = rst_media_n ? media_rise_edges + 1 : 0;
    if (!rst_media_n) begin
      // with test_mode at 1 the media side is in reset from the first edge after the pin falls
      if (media_cycle > media_reset_fall + (test_mode ? 1 : RESET_LAG) && (media_wr_valid || media_rd_valid))
        fail("a media port sends during the media reset");
      // a request sent before the unit saw the reset has left it, though the controller drops it
      if (media_rd_valid && media_reset_rise >= 0 && media_cycle <= media_reset_fall + RESET_LAG) begin
        media_read_requests++;
        model.media_read(media_rd_addr, media_rd_id);
      end
      line_open = 0;
    end else begin
      if (rst_media_n && media_cycle > media_reset_rise + 3 * RESET_LAG &&
          $isunknown({media_wr_valid, media_rd_valid}))
        fail("a media control output is unknown after reset");
      if (line_open) begin
        if (!media_wr_valid || media_wr_log || media_wr_addr != {line_addr[45:6], 1'b1} ||
            media_wr_tag != line_tag)
          fail($sformatf("beat 1 of the line at %011h (tag %0d) does not follow beat 0 in the next cycle",
                         line_addr, line_tag));
        else
          model.media_line(line_addr, line_tag, line_data, media_wr_data);
        media_write_beats++;
        line_open = 0;
      end else if (media_wr_valid) begin
        media_write_beats++;
        // a write that had not started is discarded at the first edge of the core reset in test mode
        if (test_mode && !rst_core_n && core_fall_edges >= 2)
          fail($sformatf("a media write began at the clk_media edge %0d after rst_core_n fell with test_mode at 1",
                         core_fall_edges));
        if (media_wr_log) begin
          if (media_wr_tag == watched_record_tag && watched_record_beat < 0)
            watched_record_beat = media_write_beats - 1;
          model.media_record(media_wr_addr, media_wr_tag, media_wr_data);
          if (model.last_record_group != null && model.last_record_group.tag == media_wr_tag)
            records_in_order.push_back(media_wr_tag);
        end else if (media_wr_addr[5]) begin
          fail($sformatf("line beat 1 at %011h without its beat 0", media_wr_addr));
        end else begin
          line_open = 1;
          line_addr = media_wr_addr;
          line_tag = media_wr_tag;
          line_data = media_wr_data;
          ->line_started;
        end
      end
      if (media_rd_valid) begin
        media_read_requests++;
        model.media_read(media_rd_addr, media_rd_id);
      end
      if (media_ack_valid) begin
        acks_seen++;
        model.media_ack(media_ack_log, media_ack_tag, media_ack_stale, core_rise_edges, media_rise_edges);
      end
    end
  end

  // apb master: setup phase, then the access phase until apb_ready. Kind 0 is a raw access, kind 1 is
  // checked against the model and kind 2 must end with slverr.
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int kind;
    bit quiet;
  } apb_command_t;

  apb_command_t apb_commands[$];
  int apb_issued = 0;
  int apb_completed = 0;
  int apb_phase = 0;
  int apb_waits = 0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 0;
  int apb_result_waits = 0;
  int apb_result_cycle = 0;

  always @(posedge pclk) begin
    pclk_cycle++;
    if (!presetn && pclk_cycle > apb_reset_fall + (test_mode ? 1 : RESET_LAG) && apb_ready)
      fail("apb_ready is 1 during presetn");
    if (presetn && pclk_cycle > apb_reset_fall + 3 * RESET_LAG && $isunknown(apb_ready))
      fail("apb_ready is unknown after reset");
    case (apb_phase)
      0: if (apb_commands.size() > 0) begin
        apb_sel <= 1;
        apb_enable <= 0;
        apb_write <= apb_commands[0].write;
        apb_addr <= apb_commands[0].addr;
        apb_wdata <= apb_commands[0].wdata;
        apb_phase = 1;
        // the unit may act on a setting before the access ends, so the model takes it now
        if (apb_commands[0].kind == 1 && apb_commands[0].write)
          model.apb_write(apb_commands[0].addr, apb_commands[0].wdata, settle_cycles);
      end
      1: begin
        apb_enable <= 1;
        apb_waits = 0;
        apb_phase = 2;
      end
      default: begin
        apb_waits++;
        if (apb_ready) begin
          if (apb_waits == 1)
            fail($sformatf("apb access to %03h ended without a wait state", apb_commands[0].addr));
          apb_result_data = apb_rdata;
          apb_result_error = apb_slverr;
          apb_result_waits = apb_waits;
          apb_result_cycle = pclk_cycle;
          apb_finish(apb_commands[0]);
          apb_sel <= 0;
          apb_enable <= 0;
          void'(apb_commands.pop_front());
          apb_completed++;
          apb_phase = 0;
        end else if (apb_waits == 200) begin
          fail($sformatf("apb access to %03h never ended", apb_commands[0].addr));
        end
      end
    endcase
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    model.fail($sformatf("watchdog: test %s still running after %0d ns", test_name, WATCHDOG_NS));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // utility tasks

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_media(int cycles);
    repeat (cycles) @(posedge clk_media);
  endtask

  // returns just after the edge that counts the given cycle
  task automatic wait_until_cycle(int target);
    while (core_cycle < target) begin
      @(posedge clk_core);
      #(0.1ns);
    end
  endtask

  function automatic int free_tag();
    int free[$];
    for (int t = 0; t < GROUPS; t++)
      if (!tag_busy[t])
        free.push_back(t);
    if (free.size() == 0)
      return -1;
    return free[$urandom_range(free.size() - 1)];
  endfunction

  // waits for a tag whose completion has come back, and holds it
  task automatic take_tag(output int tag);
    while (free_tag() < 0)
      @(posedge clk_core);
    tag = free_tag();
    tag_busy[tag] = 1;
  endtask

  function automatic void push_group(int tag, logic [35:0] base, logic [15:0] lines, bit shuffle);
    host_beat_t beats[$];
    wgu_stimulus::make_group(tag, base, lines, shuffle, beats);
    foreach (beats[i])
      write_queue.push_back(beats[i]);
    tag_busy[tag] = 1;
  endfunction

  function automatic bit read_id_queued(logic [11:0] id);
    foreach (read_queue[i])
      if (read_queue[i].id == id)
        return 1;
    return 0;
  endfunction

  function automatic logic [11:0] push_read(logic [45:6] addr);
    read_request_t request;
    while (model.read_id_busy(next_read_id) || read_id_queued(next_read_id))
      next_read_id++;
    request.addr = addr;
    request.id = next_read_id;
    read_queue.push_back(request);
    next_read_id++;
    return request.id;
  endfunction

  function automatic bit idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && model.unresolved_reads() == 0 &&
           model.busy_slots() == 0 && model.pending_done.size() == 0 && model.beat_queue.size() == 0 &&
           media.pending_acks() == 0 && !host_wr_valid && !host_rd_valid && tag_busy_count() == 0;
  endfunction

  function automatic void report_busy(string what, int limit_cycles);
    for (int t = 0; t < GROUPS; t++)
      if (tag_busy[t])
        $display("tag %0d not completed", t);
    fail($sformatf("%s: not idle after %0d cycles (%0d beats queued, %0d waiting in the model, %0d reads open, %0d slots busy, %0d completions due, %0d tags not completed, %0d acks held)",
                   what, limit_cycles, write_queue.size(), model.beat_queue.size(), model.unresolved_reads(),
                   model.busy_slots(), model.pending_done.size(), tag_busy_count(), media.pending_acks()));
  endfunction

  task automatic wait_until_idle(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!idle() && waited <= limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited > limit_cycles)
      report_busy(what, limit_cycles);
    wait_core(20);
  endtask

  function automatic int tag_busy_count();
    int count;
    count = 0;
    foreach (tag_busy[t])
      count += tag_busy[t];
    return count;
  endfunction

  // register accesses
  function automatic void apb_finish(apb_command_t command);
    if (command.kind == 2 && !apb_result_error)
      fail($sformatf("apb %s of %03h ended without slverr", command.write ? "write" : "read", command.addr));
    if (command.kind != 1)
      return;
    if (command.write) begin
      if (apb_result_error != model.apb_error_expected(command.addr, 1))
        fail($sformatf("apb write of %03h ended with slverr %0d", command.addr, apb_result_error));
    end else begin
      model.apb_read_check(command.addr, apb_result_data, apb_result_error, !rst_core_n, command.quiet);
    end
  endfunction

  function automatic void apb_queue(bit write, logic [11:0] addr, logic [31:0] wdata, int kind, bit quiet);
    apb_command_t command;
    command.write = write;
    command.addr = addr;
    command.wdata = wdata;
    command.kind = kind;
    command.quiet = quiet;
    apb_commands.push_back(command);
    apb_issued++;
  endfunction

  function automatic void reg_write(logic [11:0] addr, logic [31:0] data);
    apb_queue(1, addr, data, 1, 0);
  endfunction

  function automatic void reg_check(logic [11:0] addr, bit quiet);
    apb_queue(0, addr, 0, 1, quiet);
  endfunction

  function automatic void apb_expect_error(bit write, logic [11:0] addr);
    apb_queue(write, addr, $urandom, 2, 0);
  endfunction

  // waits until every queued access has ended
  task automatic apb_sync();
    wait (apb_completed == apb_issued);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata);
    reg_check(addr, 0);
    apb_sync();
    rdata = apb_result_data;
  endtask

  task automatic check_registers();
    logic [11:0] addresses[$];
    addresses = '{REG_CTRL, REG_STATUS, REG_SEQ_START, REG_LOG_BASE_LO, REG_LOG_BASE_HI, REG_LOG_SLOTS,
                  REG_LOG_INDEX, REG_TIMEOUT, REG_OPEN_LIMIT, REG_SEQ_CURRENT, REG_LOG_CURRENT,
                  REG_CNT_COMMITTED, REG_CNT_ABORTED, REG_CNT_BEATS, REG_CNT_FORWARDED, REG_CNT_MEDIA_READS,
                  REG_CNT_STALL_CYCLES, REG_CNT_WRITE_ERRORS, REG_CNT_ACK_ERRORS, REG_CNT_READS_DROPPED,
                  REG_CNT_MEDIA_RESETS};
    apb_sync();
    model.settle_dropped_reads();
    foreach (addresses[i])
      reg_check(addresses[i], 1);
    apb_sync();
  endtask

  task automatic wait_status(logic [2:0] bits, int tries);
    for (int i = 0; i < tries; i++) begin
      apb_queue(0, REG_STATUS, 0, 0, 0);
      apb_sync();
      if (!apb_result_error && apb_result_data[2:0] == bits)
        return;
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("STATUS bits 2:0 never read %03b", bits));
  endtask

  task automatic settle();
    apb_sync();
    repeat (25) @(posedge pclk);
  endtask

  // resets

  task automatic core_reset_on();
    rst_core_n = 0;
    core_reset_fall = core_cycle;
    ports_closed = 1;
    model.core_reset_assert();
  endtask

  task automatic core_reset_off();
    rst_core_n = 1;
    core_reset_rise = core_cycle;
    model.core_reset_release();
  endtask

  task automatic media_reset_on();
    rst_media_n = 0;
    media_reset_fall = media_cycle;
    media_reset_fall_core = core_cycle;
    model.media_reset_assert();
  endtask

  task automatic media_reset_off();
    rst_media_n = 1;
    media_reset_rise = media_cycle;
    model.media_reset_release();
  endtask

  task automatic apb_reset_on();
    presetn = 0;
    apb_reset_fall = pclk_cycle;
    model.apb_reset_assert(settle_cycles);
  endtask

  task automatic apb_reset_off();
    presetn = 1;
    model.apb_reset_release(settle_cycles);
  endtask

  // host view after a core reset: every group is gone
  task automatic host_forgets();
    write_queue.delete();
    read_queue.delete();
    host_wr_valid = 0;
    host_rd_valid = 0;
    foreach (tag_busy[t])
      tag_busy[t] = 0;
  endtask

  // releases the core reset so that an acknowledge that matches nothing is sampled at the given clk_media edge
  // after the release, 0 being the last edge before it
  task automatic release_core_with_ack(int sample_edge);
    if (sample_edge <= 1) begin
      @(posedge clk_media);
      #0.2ns;
      media.present_ack(0, 5'd31);
      repeat (2 - sample_edge) @(posedge clk_media);
      #0.2ns;
      core_reset_off();
    end else begin
      @(posedge clk_media);
      #0.2ns;
      core_reset_off();
      repeat (sample_edge - 2) @(posedge clk_media);
      #0.2ns;
      media.present_ack(0, 5'd31);
    end
  endtask

  task automatic release_media_with_ack(int sample_edge);
    if (sample_edge <= 1) begin
      @(posedge clk_media);
      #0.2ns;
      media.present_ack(0, 5'd31);
      repeat (2 - sample_edge) @(posedge clk_media);
      #0.2ns;
      media_reset_off();
    end else begin
      @(posedge clk_media);
      #0.2ns;
      media_reset_off();
      repeat (sample_edge - 2) @(posedge clk_media);
      #0.2ns;
      media.present_ack(0, 5'd31);
    end
  endtask

  task automatic wait_ports_open(string what);
    for (int i = 0; i < 5000 && ports_closed; i++)
      @(posedge clk_core);
    if (ports_closed)
      fail($sformatf("host ports never opened after %s", what));
  endtask

  // queues a register read and returns just after the pclk edge before the one at which the unit decodes its
  // access phase, so that a reset pin changed 1 ns later meets the decode at its first edge
  task automatic read_before_decode(logic [11:0] addr);
    apb_sync();
    repeat (4) @(posedge pclk);
    #0.3ns;
    reg_check(addr, 0);
    repeat (3) @(posedge pclk);
  endtask

  task automatic set_test_mode(bit value);
    test_mode = value;
    model.reset_bypass = value;
  endtask

  task automatic start_unit();
    model.core_reset_assert();
    model.media_reset_assert();
    model.apb_reset_assert(settle_cycles);
    #200ns;
    apb_reset_off();
    #20ns;
    media_reset_off();
    #30ns;
    core_reset_off();
    for (int i = 0; i < 5000 && ports_closed; i++)
      @(posedge clk_core);
    if (ports_closed)
      fail("host ports never became ready after reset");
  endtask

  task automatic configure(logic [40:0] log_base, int slots, int index, logic [31:0] sequence_start,
                           int timeout, int limit);
    reg_write(REG_LOG_BASE_LO, log_base[31:0]);
    reg_write(REG_LOG_BASE_HI, {23'd0, log_base[40:32]});
    reg_write(REG_LOG_SLOTS, slots);
    reg_write(REG_LOG_INDEX, index);
    reg_write(REG_SEQ_START, sequence_start);
    reg_write(REG_TIMEOUT, timeout);
    reg_write(REG_OPEN_LIMIT, limit);
    reg_write(REG_LOAD, 1);
    reg_write(REG_CTRL, 1);
    settle();
    wait_status(3'b111, 10);
  endtask

  task automatic standard_start(int timeout);
    start_unit();
    configure(wgu_stimulus::random_log_base(), 1024, $urandom_range(1023), $urandom, timeout, 0);
  endtask

  // background traffic: groups of min_lines to max_lines and a share of reads
  bit traffic_on = 0;
  int traffic_min_lines = 5;
  int traffic_max_lines = 16;
  int traffic_read_percent = 0;
  int traffic_beat_limit = 0;
  int traffic_beats_pushed = 0;
  int traffic_same_base_percent = 25;
  int traffic_starved_beat = -1;
  int traffic_beat_base = 0;
  logic [35:0] base_pool [256];
  logic [35:0] recent_bases [64];
  logic [15:0] recent_lines [64];
  int recent_count = 0;

  initial begin
    foreach (base_pool[i])
      base_pool[i] = wgu_stimulus::random_base();
    foreach (recent_bases[i]) begin
      recent_bases[i] = '0;
      recent_lines[i] = '0;
    end
  end

  function automatic logic [45:6] read_address();
    if (recent_count > 0 && $urandom_range(1)) begin
      int pick;
      int line;
      pick = $urandom_range(recent_count > 64 ? 63 : recent_count - 1);
      line = $urandom_range(15);
      return {recent_bases[pick], 4'(line)};
    end
    return {base_pool[$urandom_range(255)], 4'($urandom_range(15))};
  endfunction

  always @(posedge clk_core) begin
    if (traffic_on && rst_core_n) begin
      if (write_queue.size() < 48 && (traffic_beat_limit == 0 || traffic_beats_pushed < traffic_beat_limit)) begin
        int tag;
        tag = free_tag();
        if (tag < 0 && traffic_starved_beat < 0)
          traffic_starved_beat = beats_taken - traffic_beat_base;
        if (tag >= 0) begin
          int size;
          logic [35:0] base;
          logic [15:0] lines;
          logic [15:0] previous;
          size = $urandom_range(traffic_max_lines, traffic_min_lines);
          previous = recent_count > 0 ? recent_lines[(recent_count - 1) % 64] : 16'hffff;
          if (recent_count > 0 && $urandom_range(99) < traffic_same_base_percent &&
              popcount16(~previous) >= size) begin
            base = recent_bases[(recent_count - 1) % 64];
            lines = '0;
            while (popcount16(lines) < size) begin
              int line;
              line = $urandom_range(15);
              if (!previous[line])
                lines[line] = 1;
            end
          end else begin
            base = base_pool[$urandom_range(255)];
            lines = wgu_stimulus::random_lines(size);
          end
          push_group(tag, base, lines, 1);
          recent_bases[recent_count % 64] = base;
          recent_lines[recent_count % 64] = lines;
          recent_count++;
          traffic_beats_pushed += 2 * size;
        end
      end
      if (traffic_read_percent > 0 && $urandom_range(99) < traffic_read_percent && read_queue.size() < 16)
        void'(push_read(read_address()));
    end
  end

  task automatic set_measure(int first_beat, int last_beat);
    measure_first_beat = first_beat;
    measure_last_beat = last_beat;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
  endtask

  task automatic wait_beats(int count, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (beats_taken < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: only %0d of %0d beats taken", what, beats_taken, count));
        return;
      end
    end
  endtask

  function automatic bit group_state_is(int tag, group_state_e state);
    return model.slot[tag] != null && model.slot[tag].state == state;
  endfunction

  function automatic bit lines_written(int tag);
    return model.slot[tag] != null && model.slot[tag].state == SEALED && model.slot[tag].next_line() < 0;
  endfunction

  task automatic wait_sealed(int tag, bit written, int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      if (written ? lines_written(tag) : group_state_is(tag, SEALED))
        return;
      @(posedge clk_core);
    end
    fail($sformatf("tag %0d did not reach SEALED%s in %0d cycles", tag, written ? " with its lines written" : "",
                   limit_cycles));
  endtask

  task automatic wait_sealing(int tag, int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      if (group_state_is(tag, SEALING) || group_state_is(tag, SEALED))
        return;
      @(posedge clk_core);
    end
    fail($sformatf("tag %0d did not seal in %0d cycles", tag, limit_cycles));
  endtask

  function automatic wgu_read read_with_id(logic [11:0] id);
    foreach (model.reads[i])
      if (model.reads[i].id == id)
        return model.reads[i];
    return null;
  endfunction

  task automatic expect_read(logic [11:0] id, read_outcome_e outcome, int tag, string what);
    if (!model.outcome_by_id.exists(id)) begin
      fail($sformatf("%s: read %03h was never answered", what, id));
      return;
    end
    if (model.outcome_by_id[id] != outcome)
      fail($sformatf("%s: read %03h ended %s, expected %s", what, id, model.outcome_by_id[id].name(),
                     outcome.name()));
    else if (outcome == FORWARDED && model.source_by_id[id] != tag)
      fail($sformatf("%s: read %03h was forwarded from tag %0d, expected %0d", what, id, model.source_by_id[id],
                     tag));
  endtask

  task automatic wait_tag_free(int tag, int limit_cycles);
    for (int i = 0; i < limit_cycles && tag_busy[tag]; i++)
      @(posedge clk_core);
    if (tag_busy[tag])
      fail($sformatf("tag %0d has no completion after %0d cycles", tag, limit_cycles));
  endtask

  task automatic wait_reads_answered(int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      if (read_queue.size() == 0 && !host_rd_valid && model.unresolved_reads() == 0)
        return;
      @(posedge clk_core);
    end
    fail($sformatf("%0d reads unanswered after %0d cycles", model.unresolved_reads(), limit_cycles));
  endtask

  function automatic int steady_figure(int beats);
    return ((measure_last_cycle - measure_first_cycle + 1) * 1000 + beats / 2) / beats;
  endfunction

  // every counter known exactly, except CNT_READS_DROPPED, whose range the interface states
  function automatic void expect_exact_counters(string what);
    for (int i = 0; i < COUNTERS; i++)
      if (i != 8 && model.counters[i].low != model.counters[i].high)
        fail($sformatf("%s: counter at %03h is known only as %0d to %0d", what, REG_CNT_COMMITTED + 12'(4 * i),
                       model.counters[i].low, model.counters[i].high));
  endfunction

  // cycles that a forward beat loses to host writes on its bank. A write takes its bank in the cycle after the
  // staging write register, two edges after the port, and a forward beat asks in the cycle after the decision,
  // so the write taken one edge before a read meets its first beat.
  function automatic int cycles_lost(int first_write, logic [1:0] bank);
    int lost;
    lost = 0;
    while (write_bank_at.exists(first_write + lost) && write_bank_at[first_write + lost] == bank)
      lost++;
    return lost;
  endfunction

  function automatic bit latency_seen(logic [11:0] id, string what);
    if (first_beat_latency.exists(id) && second_beat_latency.exists(id))
      return 1;
    fail($sformatf("%s: read %03h has no response", what, id));
    return 0;
  endfunction

  // tests

  task automatic test_burst();
    logic [35:0] bases [GROUPS];
    int total;
    int figure;
    standard_start(1024);

    // burst_cycles_per_1000_beats: a burst into every slot, sixteen lines each, counted from the edge that
    // takes its first beat to the edge that takes its last, both included, scaled to 1000 beats
    total = GROUPS * 32;
    set_measure(beats_taken + 1, beats_taken + total);
    foreach (bases[t]) begin
      bases[t] = wgu_stimulus::random_base();
      push_group(t, bases[t], 16'hffff, 0);
    end
    wait_beats(measure_last_beat, 20 * total, "burst");
    figure = steady_figure(total);
    $display("FIGURE burst_cycles_per_1000_beats %0d", figure);
    if (figure > 1000)
      fail($sformatf("a burst into free slots took %0d cycles per 1000 beats, not one beat a cycle", figure));
    wait_until_idle(40000, "after the burst");

    // interleaved groups of any size with reads of their lines
    for (int round = 0; round < 6; round++) begin
      host_beat_t mixed[$];
      host_beat_t beats[$];
      int tags[4];
      for (int k = 0; k < 4; k++) begin
        take_tag(tags[k]);
        tag_busy[tags[k]] = 1;
        bases[tags[k]] = wgu_stimulus::random_base();
        wgu_stimulus::make_group(tags[k], bases[tags[k]], wgu_stimulus::random_lines($urandom_range(16, 1)), 1, beats);
        if (k == 0) begin
          host_beat_t repeated;
          repeated = beats[beats.size() - 1];
          repeated.data = wgu_stimulus::random_data();
          beats.insert(1, repeated);
        end
        foreach (beats[i])
          mixed.push_back(beats[i]);
      end
      // opening beats first, the rest shuffled
      for (int i = 0; i < mixed.size(); i++)
        if (mixed[i].open) begin
          write_queue.push_back(mixed[i]);
          mixed.delete(i);
          i--;
        end
      for (int i = mixed.size() - 1; i > 0; i--) begin
        int j;
        host_beat_t swap;
        j = $urandom_range(i);
        swap = mixed[i];
        mixed[i] = mixed[j];
        mixed[j] = swap;
      end
      foreach (mixed[i])
        write_queue.push_back(mixed[i]);
      wait_core(60);
      for (int k = 0; k < 8; k++)
        void'(push_read({bases[tags[$urandom_range(3)]], 4'($urandom_range(15))}));
      wait_core(150);
    end
    wait_until_idle(40000, "after the interleaved groups");
    check_registers();
  endtask

  // cycles per 1000 beats once every tag has been in use: counted from the edge that takes the 500th beat after
  // the host first found no free tag to the edge that takes the last beat, both included
  task automatic run_sustained(int min_lines, int max_lines, int total, int read_percent, output int figure);
    int first;
    int beats;
    traffic_min_lines = min_lines;
    traffic_max_lines = max_lines;
    traffic_read_percent = read_percent;
    traffic_beats_pushed = 0;
    traffic_beat_limit = total;
    traffic_starved_beat = -1;
    traffic_beat_base = beats_taken;
    sustained_cycles.delete();
    logging_beats = 1;
    traffic_on = 1;
    wait_beats(traffic_beat_base + total, core_cycles(4.0 * total), "sustained writes");
    traffic_on = 0;
    logging_beats = 0;
    first = traffic_starved_beat < 0 ? 0 : traffic_starved_beat + 500;
    if (first > total - 1500)
      first = total - 1500;
    beats = total - first;
    figure = ((sustained_cycles[total - 1] - sustained_cycles[first] + 1) * 1000 + beats / 2) / beats;
    $display("sustained %0d to %0d lines: beats %0d to %0d measured, host first short of a tag at beat %0d",
             min_lines, max_lines, first + 1, total, traffic_starved_beat);
    wait_until_idle(60000, "after sustained writes");
  endtask

  task automatic test_workload();
    int figure;
    int bound;
    standard_start(1024);

    // sustained_cycles_per_1000_beats: 8000 beats in groups of 5 to 16 lines, offered as fast as the unit takes
    // them, counted as in run_sustained
    traffic_same_base_percent = 25;
    bound = core_cycles(SUSTAINED_NS_PER_1000_BEATS);
    run_sustained(5, 16, 8000, 3, figure);
    $display("sustained bound %0d cycles per 1000 beats at a core period of %0.3f ns", bound, core_period_ns);
    $display("FIGURE sustained_cycles_per_1000_beats %0d", figure);
    if (figure > bound)
      fail($sformatf("groups of 5 to 16 lines took %0d cycles per 1000 beats, over %0d", figure, bound));
    check_registers();
  endtask

  task automatic test_group_sizes();
    int sizes[3];
    int figure;
    int bound;
    sizes = '{4, 5, 16};
    standard_start(1024);
    traffic_same_base_percent = 0;
    bound = core_cycles(SUSTAINED_NS_PER_1000_BEATS);
    $display("sustained bound %0d cycles per 1000 beats at a core period of %0.3f ns", bound, core_period_ns);

    // sustained_N_lines_cycles_per_1000_beats: as the workload, groups of exactly N lines. Sixteen-line groups
    // fill staging later, so they run longer.
    foreach (sizes[i]) begin
      run_sustained(sizes[i], sizes[i], sizes[i] == 16 ? 7000 : 4000, 0, figure);
      $display("FIGURE sustained_%0d_lines_cycles_per_1000_beats %0d", sizes[i], figure);
      if (sizes[i] >= 5 && figure > bound)
        fail($sformatf("groups of %0d lines took %0d cycles per 1000 beats, over %0d", sizes[i], figure, bound));
    end
    check_registers();
  endtask

  task automatic test_forward();
    logic [35:0] bases [8];
    int lines_count;
    int figure;
    standard_start(1024);

    // groups stay SEALED while their line acknowledges are held
    media.hold_line = '1;
    for (int t = 0; t < 8; t++) begin
      bases[t] = wgu_stimulus::random_base();
      push_group(t, bases[t], 16'hffff, 1);
    end
    for (int t = 0; t < 8; t++)
      wait_sealed(t, 1, 20000);
    wait_core(50);

    // forward_latency_cycles: from the edge that takes the request to the edge that takes the first beat of
    // its response, with host_rsp_ready at 1 and no write in the banks, the largest of ten single reads
    max_forward_latency = 0;
    for (int i = 0; i < 10; i++) begin
      logic [11:0] id;
      id = push_read({bases[i % 8], 4'($urandom_range(15))});
      wait_reads_answered(200);
      wait_core(10);
      if (latency_seen(id, "read with idle banks") &&
          (first_beat_latency[id] != 5 || second_beat_latency[id] != 6))
        fail($sformatf("read %03h with idle banks gave its beats after %0d and %0d cycles, not 5 and 6", id,
                       first_beat_latency[id], second_beat_latency[id]));
    end
    $display("FIGURE forward_latency_cycles %0d", max_forward_latency);
    if (max_forward_latency > 6)
      fail($sformatf("a forwarded read took %0d cycles to its first beat with idle banks, over 6",
                     max_forward_latency));

    // forward_cycles_per_100_lines: a stream of 128 reads, counted from the edge that takes the first response
    // beat to the edge that takes the last, both included, scaled to 100 lines
    lines_count = 128;
    response_beats = 0;
    for (int i = 0; i < lines_count; i++)
      void'(push_read({bases[$urandom_range(7)], 4'($urandom_range(15))}));
    wait_reads_answered(4000);
    figure = ((last_response_cycle - first_response_cycle + 1) * 100 + lines_count / 2) / lines_count;
    $display("FIGURE forward_cycles_per_100_lines %0d", figure);
    if (figure > 200)
      fail($sformatf("the forwarded stream took %0d cycles per 100 lines, over one line every two cycles", figure));
    if (response_beats != 2 * lines_count)
      fail($sformatf("the stream gave %0d response beats for %0d lines", response_beats, lines_count));

    // single reads under a write burst in line order, then a stream under the commit reads that follow it.
    // The burst's groups stay SEALING until the single reads are done, so that no commit read takes a bank.
    begin
      logic [11:0] singles[$];
      int contended;
      for (int t = 8; t < GROUPS; t++)
        media.hold_record[t] = 1;
      write_bank_at.delete();
      logging_banks = 1;
      for (int t = 8; t < GROUPS; t++)
        push_group(t, wgu_stimulus::random_base(), 16'hffff, 0);
      wait_core(20);
      for (int i = 0; i < 36; i++) begin
        singles.push_back(push_read({bases[$urandom_range(7)], 4'($urandom_range(15))}));
        wait_core(11 + $urandom_range(3));
      end
      wait_reads_answered(1000);
      logging_banks = 0;
      contended = 0;
      foreach (singles[i]) begin
        logic [11:0] id;
        int request;
        logic [45:6] addr;
        int lost_first;
        int lost_second;
        id = singles[i];
        if (!latency_seen(id, "read under a write burst"))
          continue;
        request = request_cycle_by_id[id];
        addr = request_addr_by_id[id];
        lost_first = cycles_lost(request - 1, {addr[6], 1'b0});
        lost_second = cycles_lost(request + lost_first, {addr[6], 1'b1});
        contended += lost_first + lost_second > 0;
        if (first_beat_latency[id] != 5 + lost_first || second_beat_latency[id] != 6 + lost_first + lost_second)
          fail($sformatf("read %03h under a write burst gave its beats after %0d and %0d cycles, expected %0d and %0d",
                         id, first_beat_latency[id], second_beat_latency[id], 5 + lost_first,
                         6 + lost_first + lost_second));
      end
      $display("reads under a write burst: %0d of %0d lost a cycle to a write on their bank", contended,
               singles.size());
      if (contended == 0)
        fail("no read under the write burst met a write on its bank");
      media.hold_record = '0;
      for (int i = 0; i < 32; i++)
        void'(push_read({bases[$urandom_range(7)], 4'($urandom_range(15))}));
      wait_reads_answered(2000);
      for (int t = 8; t < GROUPS; t++)
        media.hold_line[t] = 0;
      for (int t = 8; t < GROUPS; t++)
        wait_tag_free(t, 5000);
    end

    // ready toggled at random, with writes in the banks and groups released under the reads
    rsp_ready_percent = 60;
    done_ready_percent = 50;
    traffic_min_lines = 1;
    traffic_max_lines = 16;
    traffic_read_percent = 0;
    traffic_beat_limit = 0;
    traffic_same_base_percent = 0;
    traffic_on = 1;
    for (int i = 0; i < 600; i++) begin
      if ($urandom_range(99) < 40 && read_queue.size() < 16)
        void'(push_read({bases[$urandom_range(7)], 4'($urandom_range(15))}));
      if (i == 300)
        media.hold_line = '0;
      @(posedge clk_core);
    end
    traffic_on = 0;
    media.hold_line = '0;
    wait_until_idle(40000, "after the forward stream");
    rsp_ready_percent = 100;
    done_ready_percent = 100;
    wait_core(20);
    check_registers();
  endtask

  task automatic test_read_states();
    logic [35:0] base_a;
    logic [35:0] base_b;
    logic [35:0] base_c;
    logic [35:0] base_d;
    host_beat_t beats[$];
    logic [11:0] ids[$];
    logic [35:0] slot_base [GROUPS];
    host_beat_t slot_beats [GROUPS][$];
    logic [11:0] slot_reads [GROUPS];
    logic [11:0] stalled;
    logic [11:0] behind[$];
    int not_ready;
    logic [31:0] value;
    standard_start(1024);
    base_a = wgu_stimulus::random_base();
    base_b = wgu_stimulus::random_base();
    base_c = wgu_stimulus::random_base();
    base_d = wgu_stimulus::random_base();

    // a line of no group goes to media
    ids.push_back(push_read({wgu_stimulus::random_base(), 4'd3}));
    wait_reads_answered(500);
    expect_read(ids[0], TO_MEDIA, 0, "read of a FREE area");

    // OPEN and incomplete: tag 0 gets lines 0 and 1 of four
    wgu_stimulus::make_group(0, base_a, 16'h000f, 0, beats);
    for (int i = 0; i < 4; i++)
      write_queue.push_back(beats[i]);
    tag_busy[0] = 1;
    wait_core(20);
    ids.delete();
    ids.push_back(push_read({base_a, 4'd0}));
    ids.push_back(push_read({base_a, 4'd2}));
    wait_reads_answered(500);
    expect_read(ids[0], TO_MEDIA, 0, "read of an OPEN group's received line");
    expect_read(ids[1], TO_MEDIA, 0, "read of an OPEN group's missing line");

    // SEALED with its lines held, and a complete OPEN group waiting behind it
    media.hold_line[1] = 1;
    push_group(1, base_b, 16'h0003, 1);
    wait_sealed(1, 1, 5000);
    push_group(2, base_b, 16'h0006, 1);
    wait_core(100);
    if (!group_state_is(2, OPEN) || !model.slot[2].complete)
      fail("tag 2 should be complete and OPEN behind tag 1");
    ids.delete();
    for (int line = 0; line < 4; line++)
      ids.push_back(push_read({base_b, 4'(line)}));
    wait_reads_answered(500);
    expect_read(ids[0], FORWARDED, 1, "line 0 of SEALED tag 1");
    expect_read(ids[1], FORWARDED, 1, "line 1 of SEALED tag 1, also in complete OPEN tag 2");
    expect_read(ids[2], TO_MEDIA, 0, "line 2 of complete OPEN tag 2");
    expect_read(ids[3], TO_MEDIA, 0, "line 3 of no group");

    // SEALING: its record acknowledge is held, so the read waits and so does every read behind it
    media.hold_record[3] = 1;
    push_group(3, base_c, 16'h00f0, 1);
    wait_sealing(3, 5000);
    wait_core(10);
    stalled = push_read({base_c, 4'd5});
    for (int i = 0; i < 40; i++)
      behind.push_back(push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))}));
    not_ready = 0;
    for (int i = 0; i < 300; i++) begin
      @(posedge clk_core);
      not_ready += !host_rd_ready;
    end
    if (read_with_id(stalled) == null || read_with_id(stalled).outcome != UNRESOLVED)
      fail("the read of a SEALING group did not wait");
    if (not_ready < 200)
      fail($sformatf("host_rd_ready was 0 in only %0d of 300 cycles behind a waiting read", not_ready));
    media.hold_record[3] = 0;
    wait_reads_answered(2000);
    expect_read(stalled, FORWARDED, 3, "read that waited for SEALING tag 3");
    foreach (behind[i])
      expect_read(behind[i], TO_MEDIA, 0, "read behind the waiting read");
    // each cycle in the decision register is counted once and delays the first beat by one cycle beyond five
    reg_read(REG_CNT_STALL_CYCLES, value);
    if (latency_seen(stalled, "read that waited for SEALING tag 3") && value != first_beat_latency[stalled] - 5)
      fail($sformatf("CNT_STALL_CYCLES reads %0d after a read that waited and took %0d cycles to its first beat, expected %0d",
                     value, first_beat_latency[stalled], first_beat_latency[stalled] - 5));
    if (value < 250)
      fail($sformatf("CNT_STALL_CYCLES reads %0d after a read waited over 300 cycles", value));

    // release tag 1, so tag 2 seals, then complete tag 0
    media.hold_line[1] = 0;
    for (int i = 4; i < 8; i++)
      write_queue.push_back(beats[i]);
    wait_until_idle(20000, "after the read states");

    // every slot in turn OPEN, SEALING and SEALED
    for (int t = 0; t < GROUPS; t++) begin
      slot_base[t] = wgu_stimulus::random_base();
      wgu_stimulus::make_group(t, slot_base[t], 16'h0003, 0, beats);
      slot_beats[t] = beats;
      write_queue.push_back(beats[0]);
      tag_busy[t] = 1;
    end
    wait_core(GROUPS + 20);
    for (int t = 0; t < GROUPS; t++)
      slot_reads[t] = push_read({slot_base[t], 4'd0});
    wait_reads_answered(2000);
    for (int t = 0; t < GROUPS; t++)
      expect_read(slot_reads[t], TO_MEDIA, 0, "read of an OPEN group");
    media.hold_record = '1;
    media.hold_line = '1;
    for (int t = 0; t < GROUPS; t++)
      for (int i = 1; i < 4; i++)
        write_queue.push_back(slot_beats[t][i]);
    for (int t = 0; t < GROUPS; t++)
      wait_sealing(t, 5000);
    for (int t = 0; t < GROUPS; t++)
      slot_reads[t] = push_read({slot_base[t], 4'd1});
    wait_core(200);
    for (int t = 0; t < GROUPS; t++)
      if (model.outcome_by_id.exists(slot_reads[t]))
        fail($sformatf("read %03h of SEALING tag %0d was answered before its record acknowledge",
                       slot_reads[t], t));
    media.hold_record = '0;
    wait_reads_answered(5000);
    for (int t = 0; t < GROUPS; t++)
      expect_read(slot_reads[t], FORWARDED, t, "read that waited for a SEALING group");
    for (int t = 0; t < GROUPS; t++)
      wait_sealed(t, 1, 5000);
    for (int t = 0; t < GROUPS; t++)
      slot_reads[t] = push_read({slot_base[t], 4'd0});
    wait_reads_answered(2000);
    for (int t = 0; t < GROUPS; t++)
      expect_read(slot_reads[t], FORWARDED, t, "read of a SEALED group");
    media.hold_line = '0;
    wait_until_idle(20000, "after every slot's states");

    // dropped beats: FREE tag, bad opening beats, wrong base, line outside the bitmap, beat to a complete
    // and to a SEALED group, then a repeated beat that overwrites
    wgu_stimulus::make_group(9, base_d, 16'h0001, 0, beats);
    beats[0].open = 0;
    write_queue.push_back(beats[0]);
    wgu_stimulus::make_group(10, base_d, 16'h0000 | 16'h0002, 0, beats);
    beats[0].lines = 16'h0000;
    write_queue.push_back(beats[0]);
    beats[0].lines = 16'h0004;
    write_queue.push_back(beats[0]);
    media.hold_line[11] = 1;
    wgu_stimulus::make_group(11, base_d, 16'h0003, 0, beats);
    tag_busy[11] = 1;
    write_queue.push_back(beats[0]);
    begin
      host_beat_t wrong;
      wrong = beats[1];
      wrong.addr[45:10] = base_a;
      write_queue.push_back(wrong);
      wrong = beats[1];
      wrong.addr[9:6] = 4'd7;
      write_queue.push_back(wrong);
      wrong = beats[1];
      wrong.data = wgu_stimulus::random_data();
      write_queue.push_back(wrong);
    end
    for (int i = 1; i < 4; i++)
      write_queue.push_back(beats[i]);
    write_queue.push_back(beats[2]);
    wait_sealed(11, 1, 5000);
    write_queue.push_back(beats[3]);
    wait_core(50);

    // tags beyond GROUPS
    if (GROUPS < 32) begin
      wgu_stimulus::make_group(GROUPS, base_d, 16'h0001, 0, beats);
      write_queue.push_back(beats[0]);
      beats[1].tag = 5'd31;
      write_queue.push_back(beats[1]);
      media.inject_ack(0, 5'd31);
      media.inject_ack(1, 5'd31);
    end

    // acknowledges that match nothing
    media.inject_ack(0, 5'd20);
    media.inject_ack(1, 5'd21);
    media.inject_ack(1, 5'd11);
    wait_core(50);
    media.hold_line[11] = 0;
    wait_until_idle(20000, "after the dropped beats");
    ids.delete();
    ids.push_back(push_read({base_c, 4'd4}));
    wait_reads_answered(500);
    expect_read(ids[0], TO_MEDIA, 0, "read of a released group");
    check_registers();
  endtask

  task automatic test_timeout();
    logic [35:0] bases [8];
    int offsets [6];
    int open_cycle [6];
    host_beat_t groups [6][$];
    host_beat_t beats[$];
    int timeout_cycles;
    int aborts_before;
    standard_start(2);
    timeout_cycles = 128;
    offsets = '{-100000, -1, 0, 36, 71, 100};

    foreach (bases[t])
      bases[t] = wgu_stimulus::random_base();

    // tag 0 never completes, and tags 1 to 5 complete at the given offsets from the timeout
    for (int t = 0; t < 6; t++) begin
      wgu_stimulus::make_group(t, bases[t], 16'h0001, 0, beats);
      groups[t] = beats;
      write_queue.push_back(beats[0]);
      tag_busy[t] = 1;
    end
    wait_core(20);
    for (int t = 0; t < 6; t++)
      open_cycle[t] = model.slot[t].open_min;
    for (int t = 1; t < 6; t++) begin
      int target;
      target = open_cycle[t] + timeout_cycles + offsets[t];
      wait_until_cycle(target - 2);
      write_queue.push_back(groups[t][1]);
      wait_core(3);
      $display("tag %0d: completing beat taken %0d cycles after the timeout", t,
               last_beat_cycle - open_cycle[t] - timeout_cycles);
    end
    wait_core(400);
    wait_until_idle(20000, "after the timeouts");
    if (model.aborts_seen < 2)
      fail($sformatf("only %0d aborts seen, expected tags 0 and 5 at least", model.aborts_seen));

    // every slot times out
    aborts_before = model.aborts_seen;
    for (int t = 0; t < GROUPS; t++) begin
      wgu_stimulus::make_group(t, wgu_stimulus::random_base(), 16'h0003, 0, beats);
      write_queue.push_back(beats[0]);
      tag_busy[t] = 1;
    end
    wait_core(timeout_cycles + 150);
    wait_until_idle(20000, "after every slot timed out");
    if (model.aborts_seen != aborts_before + GROUPS)
      fail($sformatf("%0d of %0d slots aborted", model.aborts_seen - aborts_before, GROUPS));

    // no timeout at 0
    reg_write(REG_TIMEOUT, 0);
    settle();
    wgu_stimulus::make_group(6, bases[6], 16'h0003, 0, beats);
    write_queue.push_back(beats[0]);
    tag_busy[6] = 1;
    wait_core(3000);
    if (!group_state_is(6, OPEN))
      fail("a group timed out with TIMEOUT at 0");
    for (int i = 1; i < 4; i++)
      write_queue.push_back(beats[i]);
    wait_until_idle(20000, "after the group without a timeout");

    // a short timeout survives a core reset alone: the group opened in the first cycle after release aborts at
    // the programmed 192 cycles, not the reset value
    reg_write(REG_TIMEOUT, 3);
    settle();
    check_registers();
    core_reset_on();
    #60ns;
    host_forgets();
    wgu_stimulus::make_group(7, bases[7], 16'h0003, 0, beats);
    write_queue.push_back(beats[0]);
    tag_busy[7] = 1;
    #80ns;
    core_reset_off();
    for (int i = 0; i < 5000 && ports_closed; i++)
      @(posedge clk_core);
    wait_status(3'b101, 20);
    reg_write(REG_SEQ_START, model.next_sequence + 100);
    reg_write(REG_LOAD, 1);
    wait_core(400);
    wait_until_idle(20000, "after the core reset with a short timeout");
    check_registers();
    expect_exact_counters("after the core reset with a short timeout");
  endtask

  task automatic test_apb();
    logic [11:0] bad[$];
    logic [11:0] read_only[$];
    host_beat_t beats[$];
    int taken_before;
    start_unit();

    // reset values of every register
    settle();
    check_registers();

    // settings read back under their masks
    for (int i = 0; i < 3; i++) begin
      logic [31:0] pattern;
      pattern = i == 0 ? 32'hffff_ffff : $urandom;
      reg_write(REG_CTRL, pattern & 32'hffff_fffe);
      reg_write(REG_SEQ_START, pattern);
      reg_write(REG_LOG_BASE_LO, pattern);
      reg_write(REG_LOG_BASE_HI, pattern);
      reg_write(REG_LOG_SLOTS, pattern);
      reg_write(REG_LOG_INDEX, pattern);
      reg_write(REG_TIMEOUT, pattern);
      reg_write(REG_OPEN_LIMIT, pattern);
      reg_check(REG_CTRL, 1);
      reg_check(REG_SEQ_START, 1);
      reg_check(REG_LOG_BASE_LO, 1);
      reg_check(REG_LOG_BASE_HI, 1);
      reg_check(REG_LOG_SLOTS, 1);
      reg_check(REG_LOG_INDEX, 1);
      reg_check(REG_TIMEOUT, 1);
      reg_check(REG_OPEN_LIMIT, 1);
    end

    // address bits 1:0 are ignored
    reg_write(12'h00f, 32'h1234_5678);
    reg_check(REG_SEQ_START, 1);
    reg_check(12'h00d, 1);

    // slverr: unmapped, read-only written, LOAD read
    bad = '{12'h028, 12'h02c, 12'h03c, 12'h048, 12'h04c, 12'h078, 12'h100, 12'hffc};
    // a good write after each error must end without slverr
    foreach (bad[i]) begin
      apb_expect_error(0, bad[i]);
      reg_write(REG_SEQ_START, $urandom);
      apb_expect_error(1, bad[i]);
      reg_write(REG_SEQ_START, $urandom);
    end
    read_only = '{REG_STATUS, REG_SEQ_CURRENT, REG_LOG_CURRENT, REG_CNT_COMMITTED, REG_CNT_BEATS,
                  REG_CNT_MEDIA_RESETS};
    foreach (read_only[i]) begin
      apb_expect_error(1, read_only[i]);
      reg_write(REG_LOAD, 0);
    end
    apb_expect_error(0, REG_LOAD);
    reg_write(REG_CTRL, 0);
    apb_sync();
    check_registers();

    // LOAD moves the sequence number, log index and log placement, and nothing else does
    configure(wgu_stimulus::random_log_base(), 2048, 1000, 32'h8000_0000, 1024, 0);
    check_registers();
    reg_write(REG_SEQ_START, 32'h0000_0777);
    reg_write(REG_LOG_INDEX, 5);
    reg_write(REG_LOG_BASE_LO, $urandom);
    reg_write(REG_LOG_SLOTS, 100);
    reg_write(REG_LOAD, 0);
    settle();
    check_registers();
    push_group(0, wgu_stimulus::random_base(), 16'h0001, 0);
    wait_until_idle(5000, "first group after LOAD");
    reg_write(REG_LOAD, 1);
    settle();
    check_registers();
    push_group(1, wgu_stimulus::random_base(), 16'h0001, 0);
    wait_until_idle(5000, "group after the second LOAD");
    if (model.last_sequence != 32'h0000_0777 || model.last_index != 5)
      fail("the group after LOAD did not take SEQ_START and LOG_INDEX");

    // ENABLE at 0: the opening beat waits and so does every beat behind it
    reg_write(REG_CTRL, 0);
    settle();
    push_group(2, wgu_stimulus::random_base(), 16'h0003, 0);
    push_group(3, wgu_stimulus::random_base(), 16'h0001, 0);
    wait_core(20);
    taken_before = beats_taken;
    wait_core(300);
    if (beats_taken > taken_before + 1)
      fail($sformatf("%0d beats taken behind an opening beat that waits for ENABLE", beats_taken - taken_before));
    reg_check(REG_STATUS, 1);
    reg_write(REG_CTRL, 1);
    wait_until_idle(5000, "after ENABLE");

    // OPEN_LIMIT of two: the third opening beat waits until the open ones time out
    reg_write(REG_OPEN_LIMIT, 2);
    reg_write(REG_TIMEOUT, 10);
    settle();
    wgu_stimulus::make_group(4, wgu_stimulus::random_base(), 16'h0003, 0, beats);
    write_queue.push_back(beats[0]);
    wgu_stimulus::make_group(5, wgu_stimulus::random_base(), 16'h0003, 0, beats);
    write_queue.push_back(beats[0]);
    tag_busy[4] = 1;
    tag_busy[5] = 1;
    push_group(6, wgu_stimulus::random_base(), 16'h0001, 0);
    wait_core(20);
    taken_before = beats_taken;
    wait_core(300);
    if (beats_taken > taken_before + 1)
      fail("beats taken behind an opening beat over OPEN_LIMIT");
    reg_check(REG_STATUS, 1);
    wait_until_idle(10000, "after OPEN_LIMIT");
    reg_write(REG_TIMEOUT, 1024);

    // OPEN_LIMIT of 0 and of 40 both mean GROUPS
    for (int k = 0; k < 2; k++) begin
      host_beat_t rest[$];
      reg_write(REG_OPEN_LIMIT, k == 0 ? 0 : 40);
      settle();
      for (int t = 0; t < GROUPS; t++) begin
        wgu_stimulus::make_group(t, wgu_stimulus::random_base(), 16'h0001, 0, beats);
        write_queue.push_back(beats[0]);
        rest.push_back(beats[1]);
        tag_busy[t] = 1;
      end
      wait_core(GROUPS + 50);
      reg_check(REG_STATUS, 1);
      foreach (rest[i])
        write_queue.push_back(rest[i]);
      wait_until_idle(20000, "after opening every slot");
    end
    check_registers();

    // a core register read during the core reset ends with slverr and 0
    core_reset_on();
    repeat (3) @(posedge pclk);
    host_forgets();
    reg_check(REG_STATUS, 0);
    reg_check(REG_CNT_BEATS, 0);
    reg_check(REG_CTRL, 0);
    apb_sync();
    repeat (5) @(posedge pclk);
    core_reset_off();
    for (int i = 0; i < 5000 && ports_closed; i++)
      @(posedge clk_core);
    wait_status(3'b101, 20);
    check_registers();
    reg_write(REG_LOAD, 1);
    settle();
    check_registers();
    push_group(7, wgu_stimulus::random_base(), 16'h00ff, 1);
    wait_until_idle(5000, "after the core reset");
    check_registers();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    media.ack_latency = 200;
    standard_start(1024);
    reg_write(REG_SEQ_START, 32'hffff_fff0);
    reg_write(REG_LOAD, 1);
    settle();
    traffic_min_lines = 1;
    traffic_max_lines = 16;
    traffic_read_percent = 5;
    traffic_beat_limit = 0;
    traffic_same_base_percent = 20;

    for (int k = 0; k < 3; k++) begin
      int live[$];
      traffic_on = 1;
      wait_core(700);

      // cut the commit at a line's first beat, shifted by a part of a cycle each time
      @(line_started);
      #(0.45ns * k);
      traffic_on = 0;
      for (int t = 0; t < GROUPS; t++)
        if (tag_busy[t])
          live.push_back(t);
      core_reset_on();
      #(20ns);
      host_forgets();

      // the same tags reopen, and a read waits, from the first cycle after release
      foreach (live[i])
        push_group(live[i], wgu_stimulus::random_base(), wgu_stimulus::random_lines($urandom_range(16, 1)), 1);
      void'(push_read(read_address()));
      #(100ns);
      core_reset_off();
      for (int i = 0; i < 5000 && ports_closed; i++)
        @(posedge clk_core);
      if (ports_closed)
        fail("host ports never opened after the core reset");
      reg_read(REG_STATUS, value);
      if (value[1] || !value[2])
        fail($sformatf("STATUS reads %08h after the core reset, expected LOADED 0 and settings 1", value));
      check_registers();
      reg_write(REG_SEQ_START, model.last_sequence + 1);
      reg_write(REG_LOAD, 1);
      wait_core(300);
    end
    traffic_on = 1;
    wait_core(1000);
    traffic_on = 0;
    wait_until_idle(40000, "after the core resets");
    check_registers();

    // an acknowledge that matches nothing, sampled at each clk_media edge around the release: dropped without a
    // count while the synchronizer holds the media side, counted from the edge after it
    media.ack_latency = 40;
    for (int sample_edge = 0; sample_edge <= 5; sample_edge++)
      ack_across_core_reset(sample_edge, sample_edge >= 3);
    set_test_mode(1);
    for (int sample_edge = 0; sample_edge <= 2; sample_edge++)
      ack_across_core_reset(sample_edge, sample_edge >= 1);
    core_reset_bypass();
    set_test_mode(0);
    reg_write(REG_SEQ_START, model.last_sequence + 1);
    reg_write(REG_LOAD, 1);
    settle();
    push_group(0, wgu_stimulus::random_base(), 16'h00ff, 1);
    wait_until_idle(5000, "after the core resets in test mode");
    check_registers();
  endtask

  // each pulse also meets a core register read that the unit decodes at the first pclk edge after the fall, which
  // must end with slverr and 0 whether it is still waiting for the core or not yet started
  task automatic ack_across_core_reset(int sample_edge, bit counted);
    logic [31:0] value;
    string mode;
    mode = "";
    if (test_mode)
      mode = " with test_mode at 1";
    read_before_decode(REG_CNT_BEATS);
    #1ns;
    core_reset_on();
    #(20ns);
    host_forgets();
    apb_sync();
    #(80ns);
    release_core_with_ack(sample_edge);
    wait_ports_open("a core reset");
    reg_read(REG_CNT_ACK_ERRORS, value);
    if (value != 32'(counted))
      fail($sformatf("CNT_ACK_ERRORS reads %0d after an acknowledge sampled at the clk_media edge %0d after rst_core_n rose%s, expected %0d",
                     value, sample_edge, mode, counted));
    check_registers();
  endtask

  // rst_core_n with test_mode at 1, in each of its three domains. The first pulse falls while a line is being
  // sent: return_out is zero after the first clk_core edge, and no media write begins after the first clk_media
  // edge. The second pulse falls and rises 1 ns after a pclk edge, so that core register reads meet the unit's
  // decode at the first pclk edge after each change. The first read ends with slverr as soon as a read of CTRL,
  // and the second waits for the core and ends without slverr. An acknowledge sampled at the first clk_media edge
  // after the rise is counted, and return_out passes return_in from the second clk_core edge after each rise.
  task automatic core_reset_bypass();
    logic [287:0] sampled;
    logic [31:0] value;
    int local_waits;

    // the first pulse, in a stream of line writes
    reg_write(REG_SEQ_START, model.last_sequence + 1);
    reg_write(REG_LOAD, 1);
    settle();
    for (int i = 0; i < 3; i++) begin
      int tag;
      take_tag(tag);
      push_group(tag, wgu_stimulus::random_base(), 16'hffff, 0);
    end
    @(line_started);
    #0.2ns;
    core_reset_on();
    @(posedge clk_core);
    #0.02ns;
    if (return_out != '0)
      fail("return_out is not zero after the first clk_core edge of the core reset with test_mode at 1");
    #(20ns);
    host_forgets();
    #(80ns);
    @(posedge clk_core);
    #0.2ns;
    core_reset_off();
    sampled = return_in;
    repeat (2) @(posedge clk_core);
    #0.02ns;
    if (return_out != sampled)
      fail("return_out does not pass return_in from the second clk_core edge after the core reset with test_mode at 1");
    wait_ports_open("the core reset in a line stream");
    wait_until_idle(20000, "the core reset in a line stream");

    // the second pulse, timed to pclk
    reg_check(REG_CTRL, 0);
    apb_sync();
    local_waits = apb_result_waits;
    read_before_decode(REG_CNT_COMMITTED);
    #1ns;
    core_reset_on();
    apb_sync();
    if (apb_result_waits != local_waits)
      fail($sformatf("a core register read decoded at the first pclk edge of the core reset took %0d wait states with test_mode at 1, a read of CTRL %0d",
                     apb_result_waits, local_waits));
    host_forgets();
    #(100ns);
    read_before_decode(REG_CNT_COMMITTED);
    @(posedge clk_media);
    #0.2ns;
    media.present_ack(0, 5'd31);
    @(posedge clk_media);
    #0.2ns;
    core_reset_off();
    sampled = return_in;
    repeat (2) @(posedge clk_core);
    #0.02ns;
    if (return_out != sampled)
      fail("return_out does not pass return_in from the second clk_core edge after the core reset with test_mode at 1");
    apb_sync();
    wait_ports_open("the core reset timed to pclk");
    reg_read(REG_CNT_ACK_ERRORS, value);
    if (value != 1)
      fail($sformatf("CNT_ACK_ERRORS reads %0d after an acknowledge sampled at the first clk_media edge after rst_core_n rose with test_mode at 1, expected 1",
                     value));
    check_registers();
  endtask

  task automatic test_media_reset();
    logic [31:0] value;
    int tag_sealing;
    int tag_sealed;
    int tag_late;
    int taken_before;
    host_beat_t late[$];
    standard_start(1024);
    traffic_min_lines = 1;
    traffic_max_lines = 16;
    traffic_read_percent = 10;
    traffic_beat_limit = 0;
    traffic_same_base_percent = 20;

    for (int k = 0; k < 2; k++) begin
      traffic_on = 1;
      wait_core(1500);
      if (k == 0 && (media_write_beats < 80 || media_read_requests < 20 || acks_seen < 16))
        fail($sformatf("too little traffic before the media reset: %0d writes, %0d reads, %0d acks",
                       media_write_beats, media_read_requests, acks_seen));

      // one group SEALING and one SEALED with its lines written at the reset, and one completing during it
      traffic_on = 0;
      wait_core(4);
      // lines go out in sequence order, so the SEALED group must be ahead of the SEALING one
      take_tag(tag_sealed);
      media.hold_line[tag_sealed] = 1;
      push_group(tag_sealed, wgu_stimulus::random_base(), wgu_stimulus::random_lines(4), 1);
      wait_sealed(tag_sealed, 1, 5000);
      take_tag(tag_sealing);
      media.hold_record[tag_sealing] = 1;
      push_group(tag_sealing, wgu_stimulus::random_base(), wgu_stimulus::random_lines(3), 1);
      take_tag(tag_late);
      wgu_stimulus::make_group(tag_late, wgu_stimulus::random_base(), wgu_stimulus::random_lines(2), 1, late);
      tag_busy[tag_late] = 1;
      for (int i = 0; i < 3; i++)
        write_queue.push_back(late[i]);
      traffic_on = 1;
      wait_sealing(tag_sealing, 5000);

      // reads pile up behind withheld credits, and the controller goes quiet before the reset
      media.hold_read_credits = 1;
      for (int i = 0; i < 24; i++)
        void'(push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))}));
      wait_core(100);
      media.quiet = 1;
      wait_media(40);
      media_reset_on();
      taken_before = beats_taken;
      write_queue.push_back(late[3]);
      wait_core(50);
      traffic_on = 0;
      reg_read(REG_STATUS, value);
      if (!value[3])
        fail($sformatf("STATUS reads %08h during the media reset, expected bit 3", value));
      void'(push_read({wgu_stimulus::random_base(), 4'd1}));
      #(250ns);
      if (beats_taken == taken_before)
        fail("no host write beat was taken during the media reset");
      media.hold_record = '0;
      media.hold_line = '0;
      media.quiet = 0;
      media.hold_read_credits = 0;
      media_reset_off();
      traffic_on = 1;
      wait_core(1200);
    end
    traffic_on = 0;
    wait_until_idle(40000, "after the media resets");
    check_registers();
    expect_exact_counters("after the media resets");

    // credit ceiling and record order. After this reset the controller grants 63 credits of each kind and
    // returns none until told to, and the unit collects them all before any traffic. The first credit waits
    // for the second clk_media edge after the release, when the unit's reset synchronizer lets its media
    // side go.
    begin
      int ceiling_tags[$];
      int writes_before;
      int reads_before;
      int record_tag;
      int beats_at_seal;
      int steps[3];
      int position;
      media.write_credits = 63;
      media.read_credits = 63;
      media.initial_delay = 2;
      media.hold_write_credits = 1;
      media.hold_read_credits = 1;
      media_reset_on();
      #(150ns);
      writes_before = media_write_beats;
      reads_before = media_read_requests;
      media_reset_off();
      wait_core(200);

      // reads first, one credit each
      for (int i = 0; i < 70; i++)
        void'(push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))}));
      wait_core(400);
      if (media_read_requests - reads_before != 63 || media.read_credits_held != 0)
        fail($sformatf("63 read credits sent %0d of 70 requests and left %0d, expected 63 and 0",
                       media_read_requests - reads_before, media.read_credits_held));

      // six records take six credits, and a line starts only on two, so the other 57 send 28 lines
      for (int i = 0; i < 6; i++) begin
        int tag;
        take_tag(tag);
        media.hold_record[tag] = 1;
        push_group(tag, wgu_stimulus::random_base(), 16'hffff, 0);
        ceiling_tags.push_back(tag);
      end
      foreach (ceiling_tags[i])
        wait_sealing(ceiling_tags[i], 5000);
      foreach (ceiling_tags[i])
        media.hold_record[ceiling_tags[i]] = 0;
      wait_core(600);
      if (media_write_beats - writes_before != 62 || media.write_credits_held != 1)
        fail($sformatf("63 write credits sent %0d beats, six of them records, and left %0d, expected 62 and 1",
                       media_write_beats - writes_before, media.write_credits_held));

      // a group sealed now puts its record ahead of the lines that wait for the queue, behind at most 73 line
      // beats: 64 in the queue, two lines in the sender, four in the commit engine's push buffer and the
      // second beat of a line already begun
      take_tag(record_tag);
      watched_record_tag = record_tag;
      watched_record_beat = -1;
      push_group(record_tag, wgu_stimulus::random_base(), 16'h0001, 0);
      wait_core(100);
      beats_at_seal = media_write_beats;

      // credits one at a time: a line goes when the second arrives
      foreach (steps[i]) begin
        int sent;
        sent = media_write_beats;
        media.write_credits_released = 1;
        wait_core(60);
        steps[i] = media_write_beats - sent;
      end
      if (steps[0] != 2 || steps[1] != 0 || steps[2] != 2)
        fail($sformatf("single write credits sent %0d, %0d and %0d beats, expected 2, 0 and 2", steps[0], steps[1],
                       steps[2]));
      reads_before = media_read_requests;
      media.read_credits_released = 1;
      wait_core(60);
      if (media_read_requests - reads_before != 1)
        fail($sformatf("a single read credit sent %0d requests", media_read_requests - reads_before));

      media.hold_write_credits = 0;
      media.hold_read_credits = 0;
      wait_reads_answered(3000);
      for (int i = 0; i < 3000 && watched_record_beat < 0; i++)
        @(posedge clk_core);
      position = watched_record_beat - beats_at_seal;
      $display("record of tag %0d left after %0d line beats that were queued or waiting when it sealed", record_tag,
               position);
      if (watched_record_beat < 0)
        fail($sformatf("the record of tag %0d never left", record_tag));
      else if (position > 73)
        fail($sformatf("the record of tag %0d left behind %0d line beats, more than the queue holds", record_tag,
                       position));
      watched_record_tag = -1;
      wait_until_idle(40000, "after the credit ceiling");
      check_registers();
      expect_exact_counters("after the credit ceiling");
    end

    // credits returned from the first clk_media cycle after the release, two for writes and one for reads,
    // with a replayed line and a read waiting for them
    begin
      int tag;
      int writes_before;
      int reads_before;
      take_tag(tag);
      media.hold_line[tag] = 1;
      push_group(tag, wgu_stimulus::random_base(), 16'h0001, 0);
      wait_sealed(tag, 1, 5000);
      wait_core(100);
      media.quiet = 1;
      wait_media(40);
      media.write_credits = 2;
      media.read_credits = 1;
      media.initial_delay = 0;
      media.hold_write_credits = 1;
      media.hold_read_credits = 1;
      media_reset_on();
      #(150ns);
      media.quiet = 0;
      writes_before = media_write_beats;
      reads_before = media_read_requests;
      media_reset_off();
      void'(push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))}));
      wait_core(300);
      if (media_write_beats - writes_before != 2 || media_read_requests - reads_before != 1)
        fail($sformatf("credits returned from the first cycle after the media reset sent %0d write beats and %0d read requests, expected 2 and 1",
                       media_write_beats - writes_before, media_read_requests - reads_before));
      media.hold_write_credits = 0;
      media.hold_read_credits = 0;
      media.write_credits = 32;
      media.read_credits = 16;
      media.hold_line[tag] = 0;
      wait_until_idle(40000, "after the first-cycle credits");
      check_registers();
    end

    // an acknowledge that matches nothing, sampled at the first three clk_media edges after the release, then with
    // test_mode at 1 at the last edge before it and the first after it
    for (int sample_edge = 1; sample_edge <= 3; sample_edge++)
      ack_across_media_reset(sample_edge, sample_edge >= 3);
    set_test_mode(1);
    for (int sample_edge = 0; sample_edge <= 1; sample_edge++)
      ack_across_media_reset(sample_edge, sample_edge >= 1);
    media_reset_bypass();
    set_test_mode(0);
    wait_until_idle(40000, "after the media resets in test mode");
    check_registers();
  endtask

  task automatic ack_across_media_reset(int sample_edge, bit counted);
    logic [31:0] count_before;
    logic [31:0] value;
    string mode;
    mode = "";
    if (test_mode)
      mode = " with test_mode at 1";
    reg_read(REG_CNT_ACK_ERRORS, count_before);
    media_reset_on();
    #(100ns);
    release_media_with_ack(sample_edge);
    wait_core(100);
    reg_read(REG_CNT_ACK_ERRORS, value);
    if (value - count_before != 32'(counted))
      fail($sformatf("CNT_ACK_ERRORS rose by %0d after an acknowledge sampled at the clk_media edge %0d after rst_media_n rose%s, expected %0d",
                     value - count_before, sample_edge, mode, counted));
    check_registers();
  endtask

  // rst_media_n with test_mode at 1, in both of its domains. It falls while a line is being sent: host_rd_ready
  // is 0 after the first clk_core edge and the media ports send nothing after the first clk_media edge. It rises
  // with an acknowledge sampled at the first clk_media edge after it, which is counted, and host_rd_ready is 1
  // after the first clk_core edge.
  task automatic media_reset_bypass();
    logic [31:0] count_before;
    logic [31:0] value;
    reg_read(REG_CNT_ACK_ERRORS, count_before);
    for (int i = 0; i < 3; i++) begin
      int tag;
      take_tag(tag);
      push_group(tag, wgu_stimulus::random_base(), 16'hffff, 0);
    end
    @(line_started);
    #0.2ns;
    if (!host_rd_ready)
      fail("host_rd_ready is 0 before the media reset with no read waiting");
    media_reset_on();
    @(posedge clk_core);
    #0.02ns;
    if (host_rd_ready)
      fail("host_rd_ready is 1 after the first clk_core edge of the media reset with test_mode at 1");
    #(100ns);
    @(posedge clk_media);
    #0.2ns;
    media.present_ack(0, 5'd31);
    @(posedge clk_media);
    #0.2ns;
    media_reset_off();
    @(posedge clk_core);
    #0.02ns;
    if (!host_rd_ready)
      fail("host_rd_ready is 0 after the first clk_core edge after the media reset with test_mode at 1");
    wait_until_idle(20000, "the media reset in a line stream");
    reg_read(REG_CNT_ACK_ERRORS, value);
    if (value - count_before != 1)
      fail($sformatf("CNT_ACK_ERRORS rose by %0d after an acknowledge sampled at the first clk_media edge after rst_media_n rose with test_mode at 1, expected 1",
                     value - count_before));
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    host_beat_t open_group[$];
    host_beat_t waiting[$];
    int tag_open;
    int tag_waiting;
    int taken_before;
    start_unit();
    configure({9'h0a5, 32'h1000_0000}, 4096, 100, $urandom, 500, 20);
    traffic_min_lines = 1;
    traffic_max_lines = 16;
    traffic_read_percent = 5;
    traffic_beat_limit = 0;
    traffic_same_base_percent = 20;
    traffic_on = 1;
    wait_core(800);

    // a group is open across the reset, and no other opening beat is near it
    traffic_on = 0;
    take_tag(tag_open);
    wgu_stimulus::make_group(tag_open, wgu_stimulus::random_base(), wgu_stimulus::random_lines(6), 1, open_group);
    tag_busy[tag_open] = 1;
    for (int i = 0; i < 5; i++)
      write_queue.push_back(open_group[i]);
    wait_core(300);
    apb_reset_on();
    for (int i = 5; i < 8; i++)
      write_queue.push_back(open_group[i]);
    #(150ns);

    // an access in the first pclk cycle after the release
    apb_reset_off();
    reg_check(REG_CTRL, 1);
    apb_sync();
    for (int i = 8; i < open_group.size(); i++)
      write_queue.push_back(open_group[i]);
    repeat (30) @(posedge pclk);
    wait_until_idle(20000, "the group open across presetn");
    reg_read(REG_STATUS, value);
    if (value[2:0] != 3'b110)
      fail($sformatf("STATUS reads %08h after presetn, expected ENABLE 0 and LOADED 1", value));
    check_registers();

    // opening beats wait for ENABLE
    take_tag(tag_waiting);
    wgu_stimulus::make_group(tag_waiting, wgu_stimulus::random_base(), wgu_stimulus::random_lines(3), 1, waiting);
    tag_busy[tag_waiting] = 1;
    foreach (waiting[i])
      write_queue.push_back(waiting[i]);
    wait_core(20);
    taken_before = beats_taken;
    wait_core(300);
    if (beats_taken > taken_before + 1)
      fail("beats taken behind an opening beat after presetn cleared ENABLE");
    configure({9'h05a, 32'h2000_0000}, 4096, model.next_index, model.next_sequence, 500, 20);
    traffic_on = 1;
    wait_core(800);
    traffic_on = 0;
    wait_until_idle(40000, "after presetn");
    check_registers();

    // timeouts across presetn. A group keeps the timeout that the core held when it opened. In each round tag z
    // opens with the timeout off and tag a under TIMEOUT 16 (1,024 cycles), both incomplete, and presetn follows.
    // In the first round the core then holds the reset value of 1,024 (65,536 cycles) and tag b opens under it,
    // and tag z must still be OPEN when tag b aborts. In the second round the opening beat of tag b arrives during
    // presetn and waits, software writes TIMEOUT 1 (64 cycles) and ENABLE after it, and tag z must stay OPEN for
    // 1,500 cycles. Tag a aborts 1,024 to 1,096 cycles after its opening in both rounds, which the model checks.
    for (int round = 0; round < 2; round++) begin
      host_beat_t beats_z[$];
      host_beat_t beats_a[$];
      host_beat_t beats_b[$];
      int tag_z;
      int tag_a;
      int tag_b;
      int aborts_before;
      aborts_before = model.aborts_seen;
      reg_write(REG_TIMEOUT, 0);
      settle();
      take_tag(tag_z);
      wgu_stimulus::make_group(tag_z, wgu_stimulus::random_base(), 16'h0003, 0, beats_z);
      write_queue.push_back(beats_z[0]);
      write_queue.push_back(beats_z[1]);
      wait_core(20);
      reg_write(REG_TIMEOUT, 16);
      settle();
      take_tag(tag_a);
      wgu_stimulus::make_group(tag_a, wgu_stimulus::random_base(), 16'h0003, 0, beats_a);
      write_queue.push_back(beats_a[0]);
      write_queue.push_back(beats_a[1]);
      wait_core(20);

      apb_reset_on();
      #(30ns);
      take_tag(tag_b);
      wgu_stimulus::make_group(tag_b, wgu_stimulus::random_base(), 16'h0001, 0, beats_b);
      if (round == 1)
        write_queue.push_back(beats_b[0]);
      #(70ns);
      apb_reset_off();
      if (round == 1)
        reg_write(REG_TIMEOUT, 1);
      reg_write(REG_CTRL, 1);
      settle();
      if (round == 0)
        write_queue.push_back(beats_b[0]);
      wait_tag_free(tag_a, 3000);
      if (round == 0) begin
        wait_tag_free(tag_b, 70000);
      end else begin
        wait_tag_free(tag_b, 500);
        wait_core(1500);
      end
      if (!group_state_is(tag_z, OPEN))
        fail($sformatf("tag %0d, opened with TIMEOUT at 0 before presetn, did not stay OPEN", tag_z));
      write_queue.push_back(beats_z[2]);
      write_queue.push_back(beats_z[3]);
      wait_until_idle(20000, "the groups open across presetn");
      if (model.aborts_seen != aborts_before + 2)
        fail($sformatf("%0d groups aborted around presetn in round %0d, expected tags %0d and %0d", model.aborts_seen - aborts_before,
                       round, tag_a, tag_b));
      check_registers();
      expect_exact_counters("after the timeouts across presetn");
    end

    // presetn with test_mode at 1, in both of its domains. Each pulse falls during a stream of repeated beats to
    // an open group and rises 1 ns after a pclk edge, and a read of TIMEOUT is held open across the rise. Without
    // and with test_mode the pclk edges from the rise to the end of that read, and CNT_BEATS less the beats taken
    // after the rise, must differ by exactly two. With test_mode at 1 the read is decoded at the first pclk edge
    // after presetn falls, and it must not end before presetn rises. Every register then holds its reset value.
    begin
      int read_end [2];
      int beat_offset [2];
      for (int mode = 0; mode < 2; mode++) begin
        host_beat_t beats[$];
        int tag;
        int release_cycle;
        int release_pclk;
        int beats_before;
        int gaps;
        logic [31:0] value;
        reg_write(REG_SEQ_START, 32'h1234_5678);
        reg_write(REG_TIMEOUT, 77);
        reg_write(REG_OPEN_LIMIT, 5);
        settle();
        take_tag(tag);
        wgu_stimulus::make_group(tag, wgu_stimulus::random_base(), 16'hffff, 0, beats);
        for (int i = 0; i < 30; i++)
          write_queue.push_back(beats[i]);
        for (int i = 0; i < 400; i++) begin
          host_beat_t repeated;
          repeated = beats[2 + i % 28];
          repeated.data = wgu_stimulus::random_data();
          write_queue.push_back(repeated);
        end
        sustained_cycles.delete();
        logging_beats = 1;
        set_test_mode(mode);
        wait_beats(beats_taken + 100, 1000, "the stream before presetn");
        if (mode == 1) begin
          read_before_decode(REG_TIMEOUT);
          #1ns;
          apb_reset_on();
        end else begin
          @(posedge pclk);
          #1ns;
          apb_reset_on();
          #(50ns);
          reg_check(REG_TIMEOUT, 0);
        end
        #(100ns);
        @(posedge pclk);
        #1ns;
        release_cycle = core_cycle;
        release_pclk = pclk_cycle;
        beats_before = beats_taken;
        apb_reset_off();
        apb_sync();
        read_end[mode] = apb_result_cycle - release_pclk;
        while (write_queue.size() > 0 || host_wr_valid)
          @(posedge clk_core);
        wait_core(20);
        logging_beats = 0;
        gaps = 0;
        for (int c = release_cycle - 8; c <= release_cycle + 8; c++) begin
          bit taken;
          taken = 0;
          foreach (sustained_cycles[i])
            taken |= sustained_cycles[i] == c;
          gaps += !taken;
        end
        if (gaps > 0)
          fail($sformatf("the stream of beats had %0d gaps around the release of presetn", gaps));
        reg_read(REG_CNT_BEATS, value);
        beat_offset[mode] = int'(value) - (beats_taken - beats_before);
        write_queue.push_back(beats[30]);
        write_queue.push_back(beats[31]);
        wait_until_idle(20000, "the stream across presetn");
        set_test_mode(0);
        check_registers();
        reg_write(REG_CTRL, 1);
        settle();
      end
      $display("presetn: a read held across the release ends %0d and %0d pclk edges after it, CNT_BEATS less the beats after it %0d and %0d, without and with test_mode",
               read_end[0], read_end[1], beat_offset[0], beat_offset[1]);
      if (read_end[1] != read_end[0] - 2)
        fail($sformatf("with test_mode at 1 a read held across presetn ended %0d pclk edges after the release, without it %0d",
                       read_end[1], read_end[0]));
      if (beat_offset[1] != beat_offset[0] + 2)
        fail($sformatf("with test_mode at 1 CNT_BEATS counted %0d beats against those taken after presetn rose, without it %0d",
                       beat_offset[1], beat_offset[0]));
    end
  endtask

  task automatic test_same_base();
    logic [35:0] base;
    host_beat_t a[$];
    host_beat_t b[$];
    host_beat_t c[$];
    bit covered [GROUPS][GROUPS];
    int uncovered;
    standard_start(16'hffff);
    base = wgu_stimulus::random_base();

    // interleaved groups on one base: the one completing first seals first, the other follows its release
    for (int k = 0; k < 2; k++) begin
      wgu_stimulus::make_group(0, base, 16'h0003, 0, a);
      wgu_stimulus::make_group(1, base, 16'h0003, 0, b);
      tag_busy[0] = 1;
      tag_busy[1] = 1;
      records_in_order.delete();
      write_queue.push_back(a[0]);
      write_queue.push_back(a[1]);
      write_queue.push_back(b[0]);
      write_queue.push_back(b[1]);
      if (k == 0) begin
        write_queue.push_back(b[2]);
        write_queue.push_back(b[3]);
        write_queue.push_back(a[2]);
        write_queue.push_back(a[3]);
      end else begin
        write_queue.push_back(a[2]);
        write_queue.push_back(b[2]);
        write_queue.push_back(a[3]);
        write_queue.push_back(b[3]);
      end
      wait_until_idle(20000, "interleaved same-base groups");
      if (records_in_order.size() != 2 || records_in_order[0] != (k == 0 ? 1 : 0))
        fail($sformatf("same-base groups sealed in the wrong order (round %0d)", k));
    end

    // an older complete group is not overtaken. Tag 0 {0} is SEALED and held, tag 1 {0,1} completes, then
    // tag 2 {1}, which may not seal before tag 1.
    base = wgu_stimulus::random_base();
    media.hold_line[0] = 1;
    records_in_order.delete();
    push_group(0, base, 16'h0001, 0);
    wait_sealed(0, 1, 5000);
    push_group(1, base, 16'h0003, 1);
    wait_core(30);
    push_group(2, base, 16'h0002, 1);
    wait_core(300);
    if (records_in_order.size() != 1)
      fail("a group sealed while an older overlapping group waited");
    push_group(3, base, 16'h0001, 0);
    wait_core(100);
    media.hold_line[0] = 0;
    wait_until_idle(20000, "groups that may not overtake");
    if (records_in_order.size() != 4 || records_in_order[1] != 1 ||
        records_in_order[2] + records_in_order[3] != 5)
      fail("overlapping groups did not seal in the order they completed");

    // every ordered pair of slots. Group f holds lines k and 8+k and waits for a SEALED group on 8..15, then
    // group e holds line k alone and completes after f, so e must wait for f although nothing live blocks it.
    media.ack_latency = 4;
    foreach (covered[e, f])
      covered[e][f] = e == f;
    uncovered = GROUPS * (GROUPS - 1);
    for (int round = 0; uncovered > 0 && round < 400; round++) begin
      int blockers[2];
      bit used [GROUPS];
      int first[$];
      int second[$];
      logic [35:0] bases[2];
      blockers = '{round % GROUPS, (round + GROUPS / 2) % GROUPS};
      foreach (used[t])
        used[t] = t == blockers[0] || t == blockers[1];
      for (int e = 0; e < GROUPS && first.size() < 15; e++)
        for (int f = 0; f < GROUPS && first.size() < 15; f++)
          if (!covered[e][f] && !used[e] && !used[f]) begin
            first.push_back(f);
            second.push_back(e);
            used[e] = 1;
            used[f] = 1;
            covered[e][f] = 1;
            uncovered--;
          end
      foreach (bases[i]) begin
        bases[i] = wgu_stimulus::random_base();
        media.hold_line[blockers[i]] = 1;
        push_group(blockers[i], bases[i], 16'hff00, 0);
      end
      foreach (blockers[i])
        wait_sealed(blockers[i], 1, 5000);
      foreach (first[k])
        push_group(first[k], bases[k / 8], (16'h0101 << (k % 8)), 0);
      foreach (second[k])
        push_group(second[k], bases[k / 8], (16'h0001 << (k % 8)), 0);
      wait_core(40 + 6 * first.size());
      media.hold_line = '0;
      wait_until_idle(20000, "ordered pairs of slots");
    end
    media.ack_latency = 40;

    // a completion order left from a slot's earlier group must not hold back a group that completed before
    // the slot reopened, for every ordered pair of slots. In each set of four at one base the first blocker
    // {1} and the second {3} are SEALED and held, the reopened slot's group {1,2} completes behind the first
    // blocker and the waiting group {2,3} behind the second and it. Releasing the first blocker lets {1,2}
    // seal and finish, its slot reopens as {2} behind the waiting group, and releasing the second blocker
    // must let the waiting group seal first.
    media.ack_latency = 4;
    foreach (covered[e, f])
      covered[e][f] = e == f;
    uncovered = GROUPS * (GROUPS - 1);
    for (int round = 0; uncovered > 0 && round < 200; round++) begin
      int waiting[$];
      int reopened[$];
      int first_blocker[$];
      int second_blocker[$];
      logic [35:0] bases[$];
      bit used [GROUPS];
      int open_pairs [GROUPS];

      // slots with the most pairs left go first, and those with the fewest hold the blockers
      foreach (used[t]) begin
        used[t] = 0;
        open_pairs[t] = 0;
      end
      foreach (covered[e, f])
        if (!covered[e][f]) begin
          open_pairs[e]++;
          open_pairs[f]++;
        end
      for (int score = 4 * GROUPS; score >= 0; score--)
        foreach (covered[e, f])
          if (!covered[e][f] && !used[e] && !used[f] && open_pairs[e] + open_pairs[f] == score &&
              waiting.size() < GROUPS / 4) begin
            int spare[2];
            used[e] = 1;
            used[f] = 1;
            foreach (spare[i]) begin
              spare[i] = -1;
              for (int t = 0; t < GROUPS; t++)
                if (!used[t] && (spare[i] < 0 || open_pairs[t] < open_pairs[spare[i]]))
                  spare[i] = t;
              used[spare[i]] = 1;
            end
            waiting.push_back(e);
            reopened.push_back(f);
            first_blocker.push_back(spare[0]);
            second_blocker.push_back(spare[1]);
            bases.push_back(wgu_stimulus::random_base());
            covered[e][f] = 1;
            uncovered--;
          end

      foreach (waiting[k]) begin
        media.hold_line[first_blocker[k]] = 1;
        media.hold_line[second_blocker[k]] = 1;
        push_group(first_blocker[k], bases[k], 16'h0002, 0);
        push_group(second_blocker[k], bases[k], 16'h0008, 0);
      end
      foreach (waiting[k]) begin
        wait_sealed(first_blocker[k], 1, 5000);
        wait_sealed(second_blocker[k], 1, 5000);
      end
      foreach (waiting[k])
        push_group(reopened[k], bases[k], 16'h0006, 0);
      foreach (waiting[k])
        push_group(waiting[k], bases[k], 16'h000c, 0);
      wait_core(40);
      foreach (waiting[k])
        media.hold_line[first_blocker[k]] = 0;
      foreach (waiting[k]) begin
        wait_tag_free(first_blocker[k], 5000);
        wait_tag_free(reopened[k], 5000);
      end
      foreach (waiting[k])
        push_group(reopened[k], bases[k], 16'h0004, 0);
      wait_core(40);
      records_in_order.delete();
      foreach (waiting[k])
        media.hold_line[second_blocker[k]] = 0;
      wait_until_idle(20000, "slots reopened behind older complete groups");
      foreach (waiting[k]) begin
        int waiting_at;
        int reopened_at;
        waiting_at = -1;
        reopened_at = -1;
        foreach (records_in_order[i]) begin
          if (records_in_order[i] == waiting[k])
            waiting_at = i;
          if (records_in_order[i] == reopened[k])
            reopened_at = i;
        end
        if (waiting_at < 0 || reopened_at < waiting_at)
          fail($sformatf("tag %0d did not seal ahead of the reopened tag %0d, which completed after it", waiting[k],
                         reopened[k]));
      end
    end
    if (uncovered > 0)
      fail($sformatf("%0d ordered pairs of slots were not reopened", uncovered));
    media.ack_latency = 40;

    // sequential groups on one base, disjoint and overlapping
    base = wgu_stimulus::random_base();
    for (int i = 0; i < 24; i++) begin
      int tag;
      take_tag(tag);
      push_group(tag, base, i % 3 == 2 ? 16'h0180 : 16'h000f << (4 * (i % 4)), 1);
      wait_core(2);
    end
    wait_until_idle(40000, "sequential same-base groups");
    check_registers();
  endtask

  task automatic test_log_wrap();
    int tag;
    int waiting_tag;
    logic [31:0] start_sequence;
    start_unit();

    // 5 is taken as 64, and the log base sits so that the index carries into LOG_BASE_HI
    start_sequence = $urandom;
    configure({9'h1a5, 32'hffff_fff0}, 5, 60, start_sequence, 1024, 0);
    check_registers();
    media.hold_line[0] = 1;
    push_group(0, wgu_stimulus::random_base(), 16'h0001, 0);
    wait_sealed(0, 1, 5000);

    // 63 more groups use every other index, and the next one must wait for index 60
    for (int i = 0; i < 63; i++) begin
      take_tag(tag);
      push_group(tag, wgu_stimulus::random_base(), 16'h0001 << $urandom_range(15), 0);
      wait_core(4);
    end
    while (model.next_index != 60 || write_queue.size() > 0)
      @(posedge clk_core);
    wait_core(200);
    take_tag(waiting_tag);
    push_group(waiting_tag, wgu_stimulus::random_base(), 16'h0003, 0);
    wait_core(400);
    if (!group_state_is(waiting_tag, OPEN))
      fail("a group sealed onto log index 60 while tag 0 still holds it");
    media.hold_line[0] = 0;
    wait_until_idle(20000, "after the held log index");
    if (model.last_index != 60)
      fail($sformatf("the held group took index %0d, expected 60", model.last_index));

    // wrap at 100
    reg_write(REG_LOG_SLOTS, 100);
    reg_write(REG_LOG_INDEX, 97);
    reg_write(REG_LOAD, 1);
    settle();
    for (int i = 0; i < 6; i++) begin
      push_group(i, wgu_stimulus::random_base(), wgu_stimulus::random_lines(2), 1);
      wait_core(40);
    end
    wait_until_idle(20000, "after the wrap at 100");
    if (model.last_index != 2)
      fail($sformatf("the log index ended at %0d, expected 2 after the wrap", model.last_index));
    check_registers();
  endtask

  // crc and record layout against figures from zlib
  task automatic check_record_layout();
    logic [7:0] text[$];
    logic [255:0] beat;
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32(text) != 32'hcbf4_3926)
      fail("crc32 of 123456789 is not cbf43926");
    beat = record_beat(36'h1_2345_6789, 16'h80f1, 32'hffff_fffe, 5'd17);
    if (beat[255:224] != 32'h5a57_30ff)
      fail($sformatf("record crc %08h, zlib gives 5a5730ff", beat[255:224]));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    settle_cycles = int'(200.0 / core_period_ns) + 1;
    check_record_layout();
    case (test_name)
      "burst": test_burst();
      "workload": test_workload();
      "forward": test_forward();
      "read_states": test_read_states();
      "timeout": test_timeout();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "media_reset": test_media_reset();
      "apb_reset": test_apb_reset();
      "same_base": test_same_base();
      "group_sizes": test_group_sizes();
      "log_wrap": test_log_wrap();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    model.final_check();
    if (model.commit_latency_max > 0)
      $display("commit latency %0d to %0d cycles from the last line acknowledge to the completion taken",
               model.commit_latency_min, model.commit_latency_max);
    $display("test %s: %0d beats, %0d reads (%0d forwarded, %0d to media, %0d dropped), %0d media write beats, %0d records, %0d lines, %0d commits, %0d aborts, %0d ns",
             test_name, beats_taken, reads_taken, model.forwards_seen, model.media_reads_seen, model.reads_lost,
             media_write_beats, model.records_seen, model.lines_seen, model.commits_seen, model.aborts_seen,
             int'($realtime));
    if (model.errors + media.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", model.errors + media.errors, test_name);
    $finish;
  end

endmodule
