module wgu_forward_off_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wgu_ref_pkg::*;
  import wgu_stimulus_pkg::*;
  import wgu_forward_off_ref_pkg::*;

  localparam int WATCHDOG_NS = 150_000;
  localparam int SEALED_MARGIN_CYCLES = 20;
  localparam int SETTING_PCLK_CYCLES = 20;
  localparam int READ_QUEUE_ENTRIES = 16;
  localparam int RELEASE_FIRST_OFFSET = 4;
  localparam int RELEASE_OFFSETS = 6;
  localparam int MEDIA_RESET_FIRST_OFFSET = 3;
  localparam int MEDIA_RESET_OFFSETS = 3;

  // clocks, with edges kept apart
  real core_period_ns = 1.0;
  int core_half_period_ps;
  logic clk_core = 0;
  logic clk_media = 0;
  logic pclk = 0;

  // Every clk_media and pclk edge and every delay of this testbench lies on a 5 ps grid. The clk_core half period
  // is rounded to 5 ps and its edges are held 2 ps off the grid, so that at any period no core edge falls in the
  // time step of another clock's edge or of a stimulus timed from one.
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

  logic rst_core_n = 0;
  logic rst_media_n = 0;
  logic presetn = 0;

  logic host_wr_valid = 0;
  logic host_wr_ready;
  logic [45:5] host_wr_addr = '0;
  logic [4:0] host_wr_tag = '0;
  logic host_wr_open = 0;
  logic [15:0] host_wr_lines = '0;
  logic [255:0] host_wr_data = '0;

  logic host_rd_valid = 0;
  logic host_rd_ready;
  logic [45:6] host_rd_addr = '0;
  logic [11:0] host_rd_id = '0;

  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [11:0] host_rsp_id;
  logic host_rsp_last;
  logic [255:0] host_rsp_data;
  logic host_done_valid;
  logic host_done_ready = 1;
  logic [4:0] host_done_tag;
  logic [1:0] host_done_status;

  logic [287:0] return_in = '0;
  logic [287:0] return_out;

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

  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // response ready: always, never, or beat 0 only so that a forward stops between its beats
  localparam int RSP_TAKE = 0;
  localparam int RSP_HOLD = 1;
  localparam int RSP_FIRST_ONLY = 2;
  int rsp_mode = RSP_TAKE;

  assign host_rsp_ready = rsp_mode == RSP_TAKE || (rsp_mode == RSP_FIRST_ONLY && !host_rsp_last);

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

  string test_name = "";
  string inject = "";
  int errors = 0;
  forward_off_ref model;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns in test %s: %s", $realtime, test_name, message);
  endfunction

  // host side
  typedef struct {
    logic [45:6] addr;
    logic [11:0] id;
  } read_request_t;

  host_beat_t write_queue[$];
  read_request_t read_queue[$];
  logic [11:0] next_read_id = '0;
  int core_cycle = 0;
  int completions = 0;
  int reads_taken = 0;
  bit ready_before = 0;
  bit watch_first_read = 0;
  bit first_read_in_first_cycle = 0;
  bit read_port_closed = 0;
  int reads_while_closed = 0;

  // return bus, two stages
  logic [287:0] return_next = '0;
  logic [287:0] return_east = '0;
  logic [287:0] return_expected = '0;
  int core_up_cycles = 0;
  int return_checked = 0;

  always @(posedge clk_core) begin
    bit write_taken;
    bit read_taken;
    core_cycle++;
    write_taken = 0;
    read_taken = 0;

    if (host_wr_valid && host_wr_ready) begin
      void'(write_queue.pop_front());
      write_taken = 1;
    end

    if (host_rd_valid && host_rd_ready) begin
      if (read_port_closed)
        reads_while_closed++;
      if (watch_first_read) begin
        first_read_in_first_cycle = !ready_before;
        watch_first_read = 0;
      end
      model.read_taken(host_rd_id, $realtime, model.open_reads() == 0);
      void'(read_queue.pop_front());
      reads_taken++;
      read_taken = 1;
    end
    ready_before = host_rd_ready;

    if (host_rsp_valid && host_rsp_ready)
      model.response_beat(host_rsp_id, host_rsp_last, host_rsp_data);
    if (host_done_valid && host_done_ready)
      completions++;

    // return bus checked once the core has run for a few cycles
    core_up_cycles = rst_core_n ? core_up_cycles + 1 : 0;
    if (core_up_cycles > 6) begin
      return_checked++;
      if (return_out !== return_expected)
        fail($sformatf("return_out differs from return_in two cycles before (bits %0h)", return_out ^ return_expected));
    end
    return_expected = return_east;
    return_east = return_in;
    return_in <= return_next;

    // drivers
    if (host_wr_valid && !write_taken) begin
    end else if (write_queue.size() > 0) begin
      host_wr_valid <= 1;
      host_wr_addr <= write_queue[0].addr;
      host_wr_tag <= write_queue[0].tag;
      host_wr_open <= write_queue[0].open;
      host_wr_lines <= write_queue[0].lines;
      host_wr_data <= write_queue[0].data;
    end else begin
      host_wr_valid <= 0;
    end

    if (host_rd_valid && !read_taken) begin
    end else if (read_queue.size() > 0) begin
      host_rd_valid <= 1;
      host_rd_addr <= read_queue[0].addr;
      host_rd_id <= read_queue[0].id;
    end else begin
      host_rd_valid <= 0;
    end
  end

  // media side
  int media_reads = 0;

  always @(posedge clk_media) begin
    if (!rst_media_n) begin
      model.media_reset();
    end else begin
      if (media_wr_valid)
        model.media_write(media_wr_addr, media_wr_log, media_wr_tag, media_wr_data);
      if (media_rd_valid) begin
        line_value_t value;
        value = model.media_read(media_rd_id, media_rd_addr, $realtime);
        return_next = {20'd0, media_rd_id, value.data0};
        media_reads++;
      end
      if (media_ack_valid)
        model.media_ack(media_ack_log, media_ack_tag, media_ack_stale, $realtime);
    end
  end

  // completions by tag, return words by id, and the core edge of a watched line acknowledge
  int done_by_tag [32] = '{default: 0};
  logic [255:0] returned_data [int];
  real core_edge_ns = 0;
  int watched_tag = -1;
  int watched_ack_cycle = -1;
  real watched_ack_edge_ns = 0;

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
    if (host_done_valid && host_done_ready)
      done_by_tag[host_done_tag]++;
    if (return_out[267:256] != '0 && !returned_data.exists(return_out[267:256]))
      returned_data[return_out[267:256]] = return_out[255:0];
  end

  always @(posedge clk_media)
    if (rst_media_n && media_ack_valid && !media_ack_log && media_ack_tag == watched_tag) begin
      watched_ack_cycle = core_cycle;
      watched_ack_edge_ns = core_edge_ns;
      watched_tag = -1;
    end

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog: still running after %0d ns", WATCHDOG_NS));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // one register access at a time, ending at the pclk edge returned in end_ns
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output real end_ns);
    int waits;
    @(posedge pclk);
    #0.3ns;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #0.3ns;
    apb_enable = 1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 200) begin
        fail($sformatf("apb access to %03h never ended", addr));
        break;
      end
    end while (!apb_ready);
    end_ns = $realtime;
    rdata = apb_rdata;
    error = apb_slverr;
    #0.3ns;
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    real end_ns;
    apb_access(1, addr, data, rdata, error, end_ns);
    if (error)
      fail($sformatf("apb write of %03h ended with slverr", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    real end_ns;
    apb_access(0, addr, 0, data, error, end_ns);
    if (error)
      fail($sformatf("apb read of %03h ended with slverr", addr));
  endtask

  task automatic settle();
    repeat (SETTING_PCLK_CYCLES + 1) @(posedge pclk);
  endtask

  task automatic set_forward_disable(bit value);
    reg_write(REG_CTRL, {30'd0, value, 1'b1});
    settle();
  endtask

  task automatic wait_ports_open(string what);
    for (int i = 0; i < 5000 && !(host_wr_ready && host_rd_ready); i++)
      @(posedge clk_core);
    if (!host_wr_ready || !host_rd_ready)
      fail($sformatf("host ports never opened after %s", what));
  endtask

  task automatic wait_status(logic [2:0] bits);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, value);
      if (value[2:0] == bits)
        return;
    end
    fail($sformatf("STATUS bits 2:0 never read %03b", bits));
  endtask

  task automatic start_unit();
    #200ns;
    presetn = 1;
    #20ns;
    rst_media_n = 1;
    #30ns;
    rst_core_n = 1;
    wait_ports_open("the first reset");
  endtask

  task automatic configure(bit forward_disable);
    reg_write(REG_LOG_BASE_LO, $urandom);
    reg_write(REG_LOG_BASE_HI, $urandom_range(511));
    reg_write(REG_LOG_SLOTS, 1024);
    reg_write(REG_LOG_INDEX, $urandom_range(1023));
    reg_write(REG_SEQ_START, $urandom);
    reg_write(REG_LOAD, 1);
    set_forward_disable(forward_disable);
    wait_status(3'b111);
  endtask

  // groups
  function automatic staged_group write_group(int tag, logic [35:0] base, logic [15:0] lines);
    staged_group g;
    bit first;
    g = model.add_group(5'(tag), base, lines);
    first = 1;
    for (int line = 0; line < 16; line++)
      if (lines[line])
        for (int b = 0; b < 2; b++) begin
          host_beat_t beat;
          beat.cycle = 0;
          beat.addr = {base, 4'(line), 1'(b)};
          beat.tag = 5'(tag);
          beat.open = first;
          beat.lines = lines;
          beat.data = g.data[line][b];
          beat.waiting = 0;
          write_queue.push_back(beat);
          first = 0;
        end
    return g;
  endfunction

  function automatic logic [45:6] line_of(staged_group g, int index);
    int seen;
    seen = 0;
    for (int line = 0; line < 16; line++)
      if (g.lines[line]) begin
        if (seen == index)
          return {g.base, 4'(line)};
        seen++;
      end
    return {g.base, 4'd0};
  endfunction

  function automatic logic [45:6] free_line();
    return {wgu_stimulus::random_base(), 4'($urandom_range(15))};
  endfunction

  // the record has left, so the group is SEALING while its acknowledge is held
  task automatic wait_sealing(staged_group g);
    for (int i = 0; i < 3000 && !g.record_sent; i++)
      @(posedge clk_core);
    if (!g.record_sent)
      fail($sformatf("the record of group %0d (tag %0d) never left", g.serial, g.tag));
    wait_core(SEALED_MARGIN_CYCLES);
  endtask

  task automatic wait_sealed(staged_group g);
    for (int i = 0; i < 3000 && !g.record_acked; i++)
      @(posedge clk_core);
    if (!g.record_acked)
      fail($sformatf("the record of group %0d (tag %0d) was never acknowledged", g.serial, g.tag));
    wait_core(SEALED_MARGIN_CYCLES);
  endtask

  task automatic wait_released(staged_group g);
    for (int i = 0; i < 5000 && !g.released; i++)
      @(posedge clk_core);
    if (!g.released)
      fail($sformatf("group %0d (tag %0d) was never released", g.serial, g.tag));
  endtask

  // the model keys acknowledges by tag, so a tag is used again only once its group is released
  task automatic wait_tag_free(int tag);
    for (int i = 0; i < 5000 && model.live[tag] != null; i++)
      @(posedge clk_core);
    if (model.live[tag] != null)
      fail($sformatf("tag %0d still live", tag));
  endtask

  // reads
  function automatic read_check plan_read(logic [45:6] addr, outcome_e outcome, staged_group g);
    read_request_t request;
    next_read_id++;
    request.addr = addr;
    request.id = next_read_id;
    read_queue.push_back(request);
    return model.add_read(next_read_id, addr, outcome, g);
  endfunction

  task automatic wait_read_done(read_check r, int limit_cycles);
    for (int i = 0; i < limit_cycles && (r.taken_ns < 0 || model.read_open(r)); i++)
      @(posedge clk_core);
    if (r.taken_ns < 0 || model.read_open(r))
      fail($sformatf("read %03h not finished after %0d cycles (taken %0d, %0d beats, %0d media requests)", r.id,
                     limit_cycles, r.taken_ns >= 0, r.beats, r.media_count));
  endtask

  task automatic expect_waiting(read_check r, string what);
    if (r.taken_ns < 0 || r.beats != 0 || r.media_count != 0)
      fail($sformatf("%s: read %03h should still wait (taken %0d, %0d beats, %0d media requests)", what, r.id,
                     r.taken_ns >= 0, r.beats, r.media_count));
  endtask

  task automatic check_counters(string where);
    logic [31:0] forwarded;
    logic [31:0] media_count;
    logic [31:0] stalls;
    reg_read(REG_CNT_FORWARDED, forwarded);
    reg_read(REG_CNT_MEDIA_READS, media_count);
    reg_read(REG_CNT_STALL_CYCLES, stalls);
    model.check_counters(forwarded, media_count, stalls, where);
  endtask

  task automatic apb_reset_pulse();
    @(posedge pclk);
    #1ns;
    presetn = 0;
    #100ns;
    presetn = 1;
    model.counters_cleared($realtime + 2.5 * core_period_ns, 2.0 * core_period_ns);
  endtask

  // tests

  // the bit written while a forward waits between its beats, while a read stalls on a SEALING group with a
  // held record acknowledge, and while a read waits on a SEALED group
  task automatic test_flip_write();
    staged_group g[8];
    read_check r[10];
    start_unit();
    configure(0);

    // beat 0 taken and beat 1 held, then a read decided after the write
    media.hold_line[1] = 1;
    g[1] = write_group(1, wgu_stimulus::random_base(), 16'h0303);
    wait_sealed(g[1]);
    rsp_mode = RSP_FIRST_ONLY;
    r[1] = plan_read(line_of(g[1], 0), OUT_FORWARD, g[1]);
    wait_core(40);
    if (r[1].beats != 1 || !host_rsp_valid)
      fail($sformatf("the forward has %0d beats taken and valid %0d, expected beat 1 waiting", r[1].beats,
                     host_rsp_valid));
    set_forward_disable(1);
    r[2] = plan_read(line_of(g[1], 1), OUT_WAIT_MEDIA, g[1]);
    wait_core(60);
    if (r[1].beats != 1 || r[1].media_count != 0)
      fail("the forward held between its beats changed after the write");
    rsp_mode = RSP_TAKE;
    wait_read_done(r[1], 200);
    wait_core(50);
    expect_waiting(r[2], "after the held forward");
    media.hold_line[1] = 0;
    wait_read_done(r[2], 2000);

    // host_rsp_ready low from the start, with more forwards queued than the response path holds
    set_forward_disable(0);
    media.hold_line[6] = 1;
    g[6] = write_group(6, wgu_stimulus::random_base(), 16'h00f0);
    wait_sealed(g[6]);
    rsp_mode = RSP_HOLD;
    r[3] = plan_read(line_of(g[6], 0), OUT_FORWARD, g[6]);
    for (int i = 1; i < 4; i++)
      void'(plan_read(line_of(g[6], i), OUT_EITHER, g[6]));
    wait_core(40);
    if (r[3].beats != 0 || !host_rsp_valid)
      fail("the first forward is not waiting on host_rsp with ready low");
    set_forward_disable(1);
    wait_core(60);
    rsp_mode = RSP_TAKE;
    wait_read_done(r[3], 200);
    wait_core(100);
    media.hold_line[6] = 0;
    wait_released(g[6]);
    wait_core(100);

    // bit 1 to 0 during a stall on a SEALING group
    media.hold_record[2] = 1;
    media.hold_line[2] = 1;
    g[2] = write_group(2, wgu_stimulus::random_base(), 16'h0030);
    wait_sealing(g[2]);
    r[5] = plan_read(line_of(g[2], 0), OUT_WAIT_MEDIA, g[2]);
    wait_core(30);
    set_forward_disable(0);
    media.hold_record[2] = 0;
    wait_sealed(g[2]);
    wait_core(100);
    expect_waiting(r[5], "SEALED after a stall decided with the bit at 1");
    media.hold_line[2] = 0;
    wait_read_done(r[5], 2000);

    // bit 0 to 1 during a stall on a SEALING group
    media.hold_record[3] = 1;
    g[3] = write_group(3, wgu_stimulus::random_base(), 16'h8001);
    wait_sealing(g[3]);
    r[6] = plan_read(line_of(g[3], 1), OUT_STALL_FORWARD, g[3]);
    wait_core(30);
    set_forward_disable(1);
    media.hold_record[3] = 0;
    wait_read_done(r[6], 2000);

    // bit 1 to 0 during a wait on a SEALED group, with a read behind it decided under 0
    media.hold_line[4] = 1;
    media.hold_line[5] = 1;
    g[4] = write_group(4, wgu_stimulus::random_base(), 16'h0101);
    g[5] = write_group(5, wgu_stimulus::random_base(), 16'h1000);
    wait_sealed(g[4]);
    wait_sealed(g[5]);
    r[7] = plan_read(line_of(g[4], 1), OUT_WAIT_MEDIA, g[4]);
    wait_core(20);
    set_forward_disable(0);
    r[8] = plan_read(line_of(g[5], 0), OUT_FORWARD, g[5]);
    wait_core(100);
    expect_waiting(r[7], "SEALED wait after the bit was cleared");
    expect_waiting(r[8], "read behind a waiting read");
    media.hold_line[4] = 0;
    wait_read_done(r[7], 2000);
    wait_read_done(r[8], 200);
    media.hold_line[5] = 0;
    wait_released(g[5]);
    wait_core(50);
    check_counters("after the bit was written mid-read");
  endtask

  // the same cases with presetn, which returns the bit to 0 in the register and the core
  task automatic test_flip_apb_reset();
    staged_group g[8];
    read_check r[10];
    logic [31:0] value;
    start_unit();
    configure(0);

    // a forward held between its beats across a write of 1 and then presetn
    media.hold_line[1] = 1;
    g[1] = write_group(1, wgu_stimulus::random_base(), 16'h0006);
    wait_sealed(g[1]);
    rsp_mode = RSP_FIRST_ONLY;
    r[1] = plan_read(line_of(g[1], 0), OUT_FORWARD, g[1]);
    wait_core(40);
    if (r[1].beats != 1 || !host_rsp_valid)
      fail($sformatf("the forward has %0d beats taken and valid %0d, expected beat 1 waiting", r[1].beats,
                     host_rsp_valid));
    set_forward_disable(1);
    apb_reset_pulse();
    settle();
    wait_core(40);
    if (r[1].beats != 1 || r[1].media_count != 0)
      fail("the forward held between its beats changed across presetn");
    rsp_mode = RSP_TAKE;
    wait_read_done(r[1], 200);

    // ready low from the start, the bit set and cleared by presetn while the forwards wait
    rsp_mode = RSP_HOLD;
    r[2] = plan_read(line_of(g[1], 1), OUT_FORWARD, g[1]);
    for (int i = 0; i < 3; i++)
      void'(plan_read(line_of(g[1], i % 2), OUT_EITHER, g[1]));
    wait_core(40);
    if (r[2].beats != 0 || !host_rsp_valid)
      fail("the first forward is not waiting on host_rsp with ready low");
    reg_write(REG_CTRL, 3);
    wait_core(30);
    apb_reset_pulse();
    settle();
    rsp_mode = RSP_TAKE;
    wait_read_done(r[2], 200);
    wait_core(100);
    media.hold_line[1] = 0;
    wait_released(g[1]);
    wait_core(100);

    // a stall on a SEALING group decided with the bit at 1
    set_forward_disable(1);
    media.hold_record[2] = 1;
    media.hold_line[2] = 1;
    g[2] = write_group(2, wgu_stimulus::random_base(), 16'h0c00);
    wait_sealing(g[2]);
    r[3] = plan_read(line_of(g[2], 1), OUT_WAIT_MEDIA, g[2]);
    wait_core(30);
    apb_reset_pulse();
    settle();
    reg_read(REG_CTRL, value);
    if (value != 0)
      fail($sformatf("CTRL reads %08h after presetn", value));
    media.hold_record[2] = 0;
    wait_sealed(g[2]);
    wait_core(100);
    expect_waiting(r[3], "SEALED after presetn, the stall decided with the bit at 1");
    media.hold_line[2] = 0;
    wait_read_done(r[3], 2000);

    // a wait on a SEALED group, and a read behind it decided after presetn
    set_forward_disable(1);
    media.hold_line[3] = 1;
    media.hold_line[4] = 1;
    g[3] = write_group(3, wgu_stimulus::random_base(), 16'h0011);
    g[4] = write_group(4, wgu_stimulus::random_base(), 16'h0100);
    wait_sealed(g[3]);
    wait_sealed(g[4]);
    r[4] = plan_read(line_of(g[3], 0), OUT_WAIT_MEDIA, g[3]);
    wait_core(20);
    apb_reset_pulse();
    settle();
    r[5] = plan_read(line_of(g[4], 0), OUT_FORWARD, g[4]);
    wait_core(100);
    expect_waiting(r[4], "SEALED wait across presetn");
    expect_waiting(r[5], "read behind a waiting read");
    media.hold_line[3] = 0;
    wait_read_done(r[4], 2000);
    wait_read_done(r[5], 200);
    media.hold_line[4] = 0;
    wait_released(g[4]);
    wait_core(50);
    check_counters("after presetn mid-read");
  endtask

  // counters against the model with the bit at 1 and then at 0
  task automatic test_counters();
    staged_group g[8];
    read_check r;
    start_unit();
    configure(1);

    for (int i = 0; i < 3; i++) begin
      r = plan_read(free_line(), OUT_MEDIA, null);
      wait_read_done(r, 500);
    end

    media.hold_line[1] = 1;
    g[1] = write_group(1, wgu_stimulus::random_base(), 16'h00f0);
    wait_sealed(g[1]);
    r = plan_read(line_of(g[1], 2), OUT_WAIT_MEDIA, g[1]);
    wait_core(150);
    media.hold_line[1] = 0;
    wait_read_done(r, 2000);

    media.hold_record[2] = 1;
    g[2] = write_group(2, wgu_stimulus::random_base(), 16'h0003);
    wait_sealing(g[2]);
    r = plan_read(line_of(g[2], 1), OUT_WAIT_MEDIA, g[2]);
    wait_core(80);
    media.hold_record[2] = 0;
    wait_read_done(r, 2000);

    media.hold_line[3] = 1;
    g[3] = write_group(3, wgu_stimulus::random_base(), 16'h0810);
    wait_sealed(g[3]);
    r = plan_read(line_of(g[3], 0), OUT_WAIT_MEDIA, g[3]);
    wait_core(60);
    media.hold_line[3] = 0;
    wait_read_done(r, 2000);
    wait_core(40);
    check_counters("bit at 1");

    set_forward_disable(0);
    media.hold_line[4] = 1;
    g[4] = write_group(4, wgu_stimulus::random_base(), 16'h0003);
    wait_sealed(g[4]);
    for (int i = 0; i < 2; i++) begin
      r = plan_read(line_of(g[4], i), OUT_FORWARD, g[4]);
      wait_read_done(r, 500);
    end
    media.hold_record[5] = 1;
    g[5] = write_group(5, wgu_stimulus::random_base(), 16'h4000);
    wait_sealing(g[5]);
    r = plan_read(line_of(g[5], 0), OUT_STALL_FORWARD, g[5]);
    wait_core(70);
    media.hold_record[5] = 0;
    wait_read_done(r, 2000);
    for (int i = 0; i < 2; i++) begin
      r = plan_read(free_line(), OUT_MEDIA, null);
      wait_read_done(r, 500);
    end
    media.hold_line[4] = 0;
    wait_released(g[4]);
    wait_released(g[5]);
    wait_core(40);
    check_counters("bit at 0 after 1");
  endtask

  // a read released to media waits for a read credit while a later group at its line seals and is acknowledged
  task automatic test_overtake();
    staged_group first;
    staged_group later;
    read_check r[2];
    logic [35:0] base;
    int line;
    start_unit();
    configure(1);

    // take every read credit and return none until released one at a time
    media.hold_read_credits = 1;
    for (int i = 0; i < media.read_credits; i++)
      void'(plan_read(free_line(), OUT_MEDIA, null));
    wait_core(300);

    for (int round = 0; round < 2; round++) begin
      base = wgu_stimulus::random_base();
      line = 3 + round * 5;
      media.hold_line[1 + 2 * round] = 1;
      first = write_group(1 + 2 * round, base, (16'd1 << line) | (16'd1 << (line + 1)));
      wait_sealed(first);
      r[round] = plan_read({base, 4'(line)}, OUT_WAIT_MEDIA, first);
      wait_core(30);
      later = write_group(2 + 2 * round, base, (16'd1 << line) | (16'd1 << (line + 2)));
      wait_core(100);
      if (later.record_sent)
        fail($sformatf("round %0d: the later group sent its record while the first group was SEALED", round));
      if (round == 1)
        media.hold_line[2 + 2 * round] = 1;
      media.hold_line[1 + 2 * round] = 0;
      wait_released(first);

      // the later group is acknowledged before the read reaches media in round 0, and after it in round 1
      if (round == 0) begin
        wait_released(later);
      end else begin
        wait_sealed(later);
      end
      wait_core(100);
      expect_waiting(r[round], $sformatf("round %0d, read credits withheld", round));
      media.read_credits_released++;
      wait_read_done(r[round], 500);
      $display("round %0d: read %03h returned the line of group %0d (waited on %0d, later %0d)", round, r[round].id,
               r[round].answer_owner, first.serial, later.serial);
      media.hold_line[2 + 2 * round] = 0;
      wait_released(later);
    end
    media.hold_read_credits = 0;
    media.read_credits_released = 100;
    wait_core(300);
  endtask

  // each reset alone while a read waits on a SEALED group, with an access in the first cycle after it
  task automatic test_core_reset();
    staged_group g[4];
    read_check r[4];
    logic [31:0] value;
    start_unit();
    configure(1);

    media.hold_line[1] = 1;
    g[1] = write_group(1, wgu_stimulus::random_base(), 16'h0022);
    wait_sealed(g[1]);
    r[1] = plan_read(line_of(g[1], 0), OUT_WAIT_MEDIA, g[1]);
    wait_core(50);
    expect_waiting(r[1], "before the core reset");

    @(posedge clk_core);
    #0.3ns;
    rst_core_n = 0;
    model.core_reset($realtime, 0);
    media.hold_line[1] = 0;
    wait_core(4);
    read_port_closed = 1;
    watch_first_read = 1;
    r[2] = plan_read(free_line(), OUT_MEDIA, null);
    #100ns;
    @(posedge clk_core);
    #0.6ns;
    rst_core_n = 1;
    model.counters_cleared($realtime + 2.5 * core_period_ns, 2.0 * core_period_ns);
    wait_core(1);
    read_port_closed = 0;
    wait_read_done(r[2], 5000);
    if (!first_read_in_first_cycle)
      fail("the read presented at the end of the core reset was not taken in the first cycle of host_rd_ready");
    if (reads_while_closed != 0)
      fail($sformatf("%0d reads taken during the core reset", reads_while_closed));

    // the register keeps the bit and the core takes it again
    reg_read(REG_CTRL, value);
    if (value != 3)
      fail($sformatf("CTRL reads %08h after the core reset, expected 00000003", value));
    reg_write(REG_SEQ_START, $urandom);
    reg_write(REG_LOAD, 1);
    settle();
    wait_status(3'b111);
    media.hold_line[2] = 1;
    g[2] = write_group(2, wgu_stimulus::random_base(), 16'h0400);
    wait_sealed(g[2]);
    r[3] = plan_read(line_of(g[2], 0), OUT_WAIT_MEDIA, g[2]);
    wait_core(80);
    expect_waiting(r[3], "after the core reset with the bit kept at 1");
    media.hold_line[2] = 0;
    wait_read_done(r[3], 2000);
    wait_core(40);
    if (r[1].beats != 0 || r[1].media_count != 0)
      fail("the read that waited across the core reset was not dropped");
    check_counters("after the core reset");
  endtask

  task automatic test_media_reset();
    staged_group g[4];
    read_check r[4];
    logic [31:0] value;
    start_unit();
    configure(1);

    media.hold_line[1] = 1;
    g[1] = write_group(1, wgu_stimulus::random_base(), 16'h0180);
    wait_sealed(g[1]);
    r[1] = plan_read(line_of(g[1], 1), OUT_WAIT_MEDIA, g[1]);
    wait_core(50);

    @(posedge clk_media);
    #0.2ns;
    rst_media_n = 0;
    wait_core(5);
    read_port_closed = 1;
    watch_first_read = 1;
    r[2] = plan_read(free_line(), OUT_MEDIA, null);
    #95ns;
    @(posedge clk_media);
    #0.2ns;
    rst_media_n = 1;
    wait_core(1);
    read_port_closed = 0;
    wait_core(400);
    expect_waiting(r[1], "after the media reset, the line acknowledges held");
    if (r[2].taken_ns < 0)
      fail("the read presented at the end of the media reset was not taken");
    else if (!first_read_in_first_cycle)
      fail("the read presented at the end of the media reset was not taken in the first cycle of host_rd_ready");
    if (reads_while_closed != 0)
      fail($sformatf("%0d reads taken during the media reset", reads_while_closed));
    if (r[2].media_count != 0)
      fail("a read taken after the media reset reached media ahead of the read that waits");
    media.hold_line[1] = 0;
    wait_read_done(r[1], 3000);
    wait_read_done(r[2], 500);
    if (r[2].media_ns < r[1].media_ns)
      fail("media requests left out of decision order");
    reg_read(REG_CNT_READS_DROPPED, value);
    if (value != 0)
      fail($sformatf("CNT_READS_DROPPED reads %0d with no read queued towards media", value));
    reg_read(REG_CNT_MEDIA_RESETS, value);
    if (value != 1)
      fail($sformatf("CNT_MEDIA_RESETS reads %0d, expected 1", value));
    check_counters("after the media reset");
  endtask

  task automatic test_apb_reset();
    staged_group g[4];
    read_check r[4];
    logic [31:0] value;
    bit error;
    real end_ns;
    start_unit();
    configure(1);

    media.hold_line[1] = 1;
    media.hold_line[2] = 1;
    g[1] = write_group(1, wgu_stimulus::random_base(), 16'h0005);
    g[2] = write_group(2, wgu_stimulus::random_base(), 16'h0050);
    wait_sealed(g[1]);
    wait_sealed(g[2]);
    r[1] = plan_read(line_of(g[1], 1), OUT_WAIT_MEDIA, g[1]);
    wait_core(50);

    @(posedge pclk);
    #1ns;
    presetn = 0;
    #100ns;

    // presetn rises 0.4 of a core period after a rising edge, rounded to 5 ps, so that it keeps its place in the
    // cycle at every period
    @(posedge clk_core);
    #(5ps * $rtoi(core_period_ns * 80.0 + 0.5));
    presetn = 1;
    model.counters_cleared($realtime + 2.5 * core_period_ns, 2.0 * core_period_ns);
    r[2] = plan_read(line_of(g[2], 0), OUT_FORWARD, g[2]);
    apb_access(0, REG_CTRL, 0, value, error, end_ns);
    if (error || value != 0)
      fail($sformatf("CTRL read in the first pclk cycle after presetn gave %08h, slverr %0d", value, error));
    wait_core(200);
    expect_waiting(r[1], "after presetn");
    expect_waiting(r[2], "read behind a waiting read");
    media.hold_line[1] = 0;
    wait_read_done(r[1], 2000);
    wait_read_done(r[2], 200);
    media.hold_line[2] = 0;
    wait_released(g[2]);
    wait_core(40);
    check_counters("after presetn");
  endtask

  // CTRL read-back, and the first read that behaves under a new bit within 20 pclk cycles of its write
  task automatic test_ctrl();
    logic [31:0] value;
    logic [31:0] patterns[$];
    staged_group g;
    start_unit();
    reg_read(REG_CTRL, value);
    if (value != 0)
      fail($sformatf("CTRL reads %08h after reset", value));
    patterns = '{32'h0000_0002, 32'h0000_0003, 32'hffff_ffff, 32'hffff_fffd, 32'h0000_0001, 32'h0000_0000};
    foreach (patterns[i]) begin
      logic [31:0] expected;
      reg_write(REG_CTRL, patterns[i]);
      reg_read(REG_CTRL, value);
      expected = patterns[i] & 32'h3;
      if (inject == "ctrl")
        expected ^= 32'h2;
      if (value != expected)
        fail($sformatf("CTRL reads %08h after a write of %08h, expected %08h", value, patterns[i], expected));
    end
    configure(0);

    for (int round = 0; round < 3; round++) begin
      read_check stream[$];
      real write_start_ns;
      real write_end_ns;
      real first_new_ns;
      real bound_ns;
      logic [31:0] rdata;
      bit error;
      int first_new_index;
      media.hold_line[1 + round] = 1;
      g = write_group(1 + round, wgu_stimulus::random_base(), 16'hffff);
      wait_sealed(g);

      // a forward every four cycles, the write placed at a random phase among them
      fork
        begin
          for (int i = 0; i < 100; i++) begin
            stream.push_back(plan_read(line_of(g, i % 16), OUT_FORWARD, g));
            wait_core(4);
          end
        end
        begin
          wait_core(20 + $urandom_range(20) + round * 7);
          write_start_ns = $realtime;
          apb_access(1, REG_CTRL, 3, rdata, error, write_end_ns);
        end
      join

      // reads before the first waiting one are forwards, and none after it is forwarded
      first_new_ns = -1;
      first_new_index = 0;
      foreach (stream[i]) begin
        if (first_new_ns < 0 && stream[i].beats == 0 && stream[i].taken_ns >= 0 &&
            stream[i].taken_ns > write_start_ns) begin
          first_new_ns = stream[i].taken_ns + core_period_ns;
          first_new_index = i;
        end
        if (first_new_ns >= 0)
          stream[i].outcome = i == first_new_index ? OUT_WAIT_MEDIA : OUT_MEDIA;
        if (first_new_ns < 0 && stream[i].beats != 2)
          fail($sformatf("round %0d: read %0d of the stream has %0d beats", round, i, stream[i].beats));
      end
      bound_ns = SETTING_PCLK_CYCLES * 10.0;
      if (inject == "latency")
        bound_ns = 0;
      if (first_new_ns < 0)
        fail($sformatf("round %0d: no read waited after the bit was set", round));
      else if (first_new_ns - write_end_ns > bound_ns)
        fail($sformatf("round %0d: the first read under the new bit was decided %0.1f ns after the write, over %0.1f ns",
                       round, first_new_ns - write_end_ns, bound_ns));
      else
        $display("round %0d: first read under the new bit (stream read %0d) decided %0.1f pclk cycles after the write ended, %0.1f after it began",
                 round, first_new_index, (first_new_ns - write_end_ns) / 10.0, (first_new_ns - write_start_ns) / 10.0);

      // the waiting reads go to media once the group is released, one after the other
      wait_core(100);
      media.hold_line[1 + round] = 0;
      foreach (stream[i])
        wait_read_done(stream[i], 2000);
      reg_write(REG_CTRL, 1);
      settle();
    end
  endtask

  // reads of SEALED groups with the bit at 1 while other groups stream in
  task automatic test_wait_workload();
    int reads = 24;
    int total = 0;
    int longest = 0;
    int port_total = 0;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    staged_group g;
    read_check r;
    start_unit();
    configure(1);

    for (int i = 0; i < reads; i++) begin
      int tag;
      int wait_cycles;
      tag = 1 + i % 8;
      wait_tag_free(tag);
      wait_tag_free(tag + 8);
      g = write_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines($urandom_range(2, 8)));
      void'(write_group(9 + i % 8, wgu_stimulus::random_base(), wgu_stimulus::random_lines(4)));
      reg_read(REG_CNT_STALL_CYCLES, stalls_before);
      wait_sealed(g);
      r = plan_read(line_of(g, $urandom_range(g.line_count() - 1)), OUT_WAIT_MEDIA, g);
      wait_read_done(r, 3000);
      reg_read(REG_CNT_STALL_CYCLES, stalls_after);
      wait_cycles = stalls_after - stalls_before;
      $display("read %0d: %0d stall cycles, last acknowledge %0.1f cycles after the decision", i, wait_cycles,
               (g.release_ns - r.taken_ns) / core_period_ns - 1);
      total += wait_cycles;
      port_total += $rtoi((r.media_ns - r.taken_ns) / core_period_ns);
      if (wait_cycles > longest)
        longest = wait_cycles;
    end
    for (int tag = 1; tag <= 16; tag++)
      wait_tag_free(tag);
    wait_core(40);
    check_counters("workload");
    $display("FIGURE forward_off_wait_cycles %0d", (total + reads / 2) / reads);
    $display("FIGURE forward_off_wait_max_cycles %0d", longest);
    $display("FIGURE forward_off_read_to_media_cycles %0d", (port_total + reads / 2) / reads);
  endtask

  // hold every read credit, so that the first reads use them up and the rest fill the read queue
  task automatic fill_read_queue(ref read_check fillers[$]);
    media.hold_read_credits = 1;
    media.read_credits_released = 0;
    for (int i = 0; i < media.read_credits + READ_QUEUE_ENTRIES; i++)
      fillers.push_back(plan_read(free_line(), OUT_MEDIA, null));
    wait_core(200);
  endtask

  // With the credits held, reads counted towards media less those seen on media_rd are the reads in the queue.
  task automatic check_queue_full(int sent_before, string where, output bit full);
    logic [31:0] counted;
    reg_read(REG_CNT_MEDIA_READS, counted);
    full = media_reads - sent_before == media.read_credits && int'(counted) - media_reads == READ_QUEUE_ENTRIES;
    if (!full)
      fail($sformatf("%s: %0d reads counted towards media and %0d sent with %0d credits, so %0d queued, not %0d",
                     where, counted, media_reads - sent_before, media.read_credits, int'(counted) - media_reads,
                     READ_QUEUE_ENTRIES));
  endtask

  task automatic check_returned(read_check r, logic [255:0] expected, string what);
    if (!returned_data.exists(r.id))
      fail($sformatf("%s: no word for read %03h on return_out", what, r.id));
    else if (returned_data[r.id] !== expected)
      fail($sformatf("%s: read %03h returned the wrong line on return_out", what, r.id));
  endtask

  // The clearing of a line acknowledge's hold is placed just after a clk_media edge 0.39 to 0.49 of a core cycle
  // after a core edge. No later edge of the crossing then meets a core edge at 1.0 or 0.909 ns, so the release
  // falls the same number of core edges after the acknowledge in every attempt.
  task automatic wait_media_phase();
    real phase;
    do begin
      @(posedge clk_media);
      phase = ($realtime - core_edge_ns) / core_period_ns;
    end while (phase < 0.39 || phase > 0.49);
    #0.2ns;
  endtask

  // a wait released while the media read queue is full, with a media read behind it, then a read decided at each
  // edge around its group's release
  task automatic test_release_queue_full();
    staged_group known;
    staged_group g;
    read_check fillers[$];
    read_check waiting;
    read_check behind;
    read_check timed[$];
    logic [31:0] stalls[4];
    logic [31:0] counted;
    int sent;
    int done_before;
    int wait_low;
    int deltas[$];
    int landed;
    bit full;
    bit released;
    start_unit();
    configure(1);

    // the read behind the wait returns a line of this group
    known = write_group(1, wgu_stimulus::random_base(), 16'h0110);
    wait_released(known);
    wait_core(100);

    media.hold_line[2] = 1;
    g = write_group(2, wgu_stimulus::random_base(), 16'h0c00);
    wait_sealed(g);

    sent = media_reads;
    fill_read_queue(fillers);
    check_queue_full(sent, "before the wait", full);

    // waiting read and a media read behind it
    reg_read(REG_CNT_STALL_CYCLES, stalls[0]);
    waiting = plan_read(line_of(g, 1), OUT_WAIT_MEDIA, g);
    behind = plan_read(line_of(known, 0), OUT_MEDIA, null);
    wait_core(60);
    expect_waiting(waiting, "read queue full, group SEALED");
    expect_waiting(behind, "read behind the waiting read");
    reg_read(REG_CNT_STALL_CYCLES, stalls[1]);
    if (stalls[1] <= stalls[0])
      fail("the read decided against the SEALED group does not count as waiting");

    // release with the queue full
    done_before = done_by_tag[2];
    media.hold_line[2] = 0;
    wait_released(g);
    for (int i = 0; i < 500 && done_by_tag[2] == done_before; i++)
      @(posedge clk_core);
    if (done_by_tag[2] == done_before)
      fail("the group waited on never completed");
    reg_read(REG_CNT_STALL_CYCLES, stalls[2]);
    wait_core(40);
    reg_read(REG_CNT_STALL_CYCLES, stalls[3]);

    // The completion shows that the group has left SEALED. The read has not reached media and no credit has come
    // back, so it still holds the decision stage, and a stall count that no longer moves shows it released.
    released = stalls[3] == stalls[2];
    if (inject == "released")
      released = !released;
    check_queue_full(sent, "at the release", full);
    expect_waiting(waiting, "group released, read queue full");
    expect_waiting(behind, "read behind the released read, read queue full");
    if (!released)
      fail($sformatf("the read still counts as waiting after its group completed (stall cycles %0d, then %0d)",
                     stalls[2], stalls[3]));
    else if (full && waiting.media_count == 0)
      $display("group %0d left SEALED with the read queue full: read %03h no longer waiting and not yet queued, stall cycles %0d",
               g.serial, waiting.id, stalls[3]);

    // the wait of a read that was alone, as the model bounds it
    wait_low = model.cycles_after(g.release_ns, waiting.taken_ns + core_period_ns);
    if (stalls[2] - stalls[0] < wait_low || stalls[2] - stalls[0] > wait_low + RELEASE_SHARE_CYCLES)
      fail($sformatf("the wait counted %0d stall cycles, the model allows %0d to %0d", stalls[2] - stalls[0], wait_low,
                     wait_low + RELEASE_SHARE_CYCLES));

    // credits back
    media.hold_read_credits = 0;
    wait_read_done(waiting, 500);
    wait_read_done(behind, 500);
    wait_core(10);
    if (waiting.media_count == 1) begin
      foreach (fillers[i])
        if (fillers[i].media_count == 1 && fillers[i].media_ns > waiting.media_ns)
          fail($sformatf("read %03h of the full queue reached media after the waiting read", fillers[i].id));
      if (behind.media_count == 1 && ((behind.media_ns > waiting.media_ns) == (inject == "media_order")))
        fail($sformatf("read %03h, decided behind the waiting read %03h, reached media %0s it", behind.id, waiting.id,
                       behind.media_ns > waiting.media_ns ? "after" : "before"));
    end
    check_returned(waiting, g.data[waiting.addr[9:6]][0], "waiting read");
    check_returned(behind, known.data[behind.addr[9:6]][0], "read behind the wait");
    wait_core(40);
    check_counters("read queue full at the release");

    // the model counts the reads that reached media, and every read of this run is bound there
    reg_read(REG_CNT_MEDIA_READS, counted);
    if (counted != reads_taken)
      fail($sformatf("CNT_MEDIA_READS reads %0d after %0d reads bound for media", counted, reads_taken));

    // a read decided at each edge around its group's release
    wait_core(100);
    sent = media_reads;
    fillers.delete();
    fill_read_queue(fillers);
    check_queue_full(sent, "before the sweep", full);
    for (int attempt = 0; attempt < RELEASE_OFFSETS; attempt++) begin
      int tag;
      int offset;
      int taken_edges;
      read_check r;
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;
      tag = 3 + attempt;
      offset = RELEASE_FIRST_OFFSET + attempt;
      media.hold_line[tag] = 1;
      g = write_group(tag, wgu_stimulus::random_base(), 16'd1 << $urandom_range(15));
      wait_sealed(g);
      for (int i = 0; i < 2000 && model.unacked[tag].size() == 0; i++)
        @(posedge clk_core);
      wait_core(80);
      reg_read(REG_CNT_STALL_CYCLES, stalls_before);

      wait_media_phase();
      watched_ack_cycle = -1;
      watched_tag = tag;
      media.hold_line[tag] = 0;
      for (int i = 0; i < 200 && watched_ack_cycle < 0; i++) begin
        @(posedge clk_core);
        #0.1ns;
      end
      if (watched_ack_cycle < 0) begin
        fail($sformatf("attempt %0d: the line acknowledge of tag %0d was not seen", attempt, tag));
        watched_tag = -1;
        break;
      end
      while (core_cycle < watched_ack_cycle + offset - 2) begin
        @(posedge clk_core);
        #0.1ns;
      end
      r = plan_read(line_of(g, 0), OUT_WAIT_MEDIA, g);
      timed.push_back(r);
      wait_core(40);
      reg_read(REG_CNT_STALL_CYCLES, stalls_after);
      deltas.push_back(stalls_after - stalls_before);
      taken_edges = $rtoi((r.taken_ns - watched_ack_edge_ns) / core_period_ns + 0.5);
      if (r.taken_ns < 0 || taken_edges != offset)
        fail($sformatf("attempt %0d: read %03h taken %0d edges after the acknowledge, planned %0d", attempt, r.id,
                       taken_edges, offset));
      expect_waiting(r, $sformatf("attempt %0d, read queue full", attempt));
      $display("attempt %0d: read %03h taken %0d edges after the line acknowledge, %0d stall cycles", attempt, r.id,
               offset, deltas[attempt]);

      // one credit lets the oldest request out and this read into the queue
      media.read_credits_released++;
      wait_core(60);
    end
    check_queue_full(sent + timed.size(), "after the sweep", full);

    // One waiting cycle less for each edge later, down to none for a read decided after the release. A read with
    // one was decided in the cycle in which its group left SEALED.
    landed = 0;
    foreach (deltas[i]) begin
      landed += deltas[i] == 1;
      if (i > 0 && deltas[i] != (deltas[i - 1] > 0 ? deltas[i - 1] - 1 : 0))
        fail($sformatf("read taken %0d edges after the acknowledge waited %0d cycles, after %0d for the edge before",
                       RELEASE_FIRST_OFFSET + i, deltas[i], deltas[i - 1]));
    end
    if (deltas.size() != RELEASE_OFFSETS || deltas[0] < 2 || deltas[deltas.size() - 1] != 0)
      fail("the release of the swept groups fell outside the sweep");
    if (landed != 1)
      fail($sformatf("%0d reads decided in the cycle in which their group left SEALED, expected 1", landed));

    media.hold_read_credits = 0;
    foreach (timed[i])
      wait_read_done(timed[i], 1000);
    foreach (fillers[i])
      wait_read_done(fillers[i], 1000);
    wait_core(40);
    check_counters("after the sweep");
    reg_read(REG_CNT_MEDIA_READS, counted);
    if (counted != reads_taken)
      fail($sformatf("CNT_MEDIA_READS reads %0d after %0d reads bound for media", counted, reads_taken));
  endtask

  // A media reset that reaches the core while a waiting read's group is released. The read queue's core side is
  // held for the whole reset, so the exit to media is refused, and the read must stay in the decision stage, no
  // longer waiting, then leave once after the reset, ahead of the read decided behind it. rst_media_n falls 3, 4
  // and 5 core edges after the group's last line acknowledge enters the crossing, so that the hold reaches the core
  // in the cycle of the release, in the next one, and in the first cycle of the exit to media.
  task automatic test_release_media_reset();
    staged_group known;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] counted;
    int held;
    start_unit();
    configure(1);

    // the read behind the wait returns a line of this group
    known = write_group(1, wgu_stimulus::random_base(), 16'h0101);
    wait_released(known);
    wait_core(100);

    held = 0;
    for (int attempt = 0; attempt < MEDIA_RESET_OFFSETS; attempt++) begin
      staged_group g;
      read_check waiting;
      read_check behind;
      logic [31:0] stalls[2];
      int tag;
      int offset;
      int media_sent_in_reset;
      int crossing_cycle;
      real reset_start_ns;
      real reset_end_ns;
      tag = 2 + attempt;
      offset = MEDIA_RESET_FIRST_OFFSET + attempt;

      // one line SEALED and on media, its acknowledge held, a read waiting on it and a media read behind
      media.hold_line[tag] = 1;
      g = write_group(tag, wgu_stimulus::random_base(), 16'd1 << $urandom_range(15));
      wait_sealed(g);
      for (int i = 0; i < 2000 && model.unacked[tag].size() == 0; i++)
        @(posedge clk_core);
      waiting = plan_read(line_of(g, 0), OUT_WAIT_MEDIA, g);
      behind = plan_read(line_of(known, attempt % 2), OUT_MEDIA, null);
      wait_core(60);
      expect_waiting(waiting, $sformatf("attempt %0d, before the acknowledge", attempt));
      expect_waiting(behind, $sformatf("attempt %0d, read behind the waiting read", attempt));
      reg_read(REG_CNT_READS_DROPPED, dropped_before);

      // acknowledge, then the media reset
      wait_media_phase();
      watched_ack_cycle = -1;
      watched_tag = tag;
      media.hold_line[tag] = 0;
      for (int i = 0; i < 200 && watched_ack_cycle < 0; i++) begin
        @(posedge clk_media);
        #0.1ns;
      end
      if (watched_ack_cycle < 0) begin
        fail($sformatf("attempt %0d: the line acknowledge of tag %0d was not seen", attempt, tag));
        watched_tag = -1;
        break;
      end

      // The acknowledge enters the crossing at the next clk_media edge, and the core edges are counted from there,
      // because the release and the reset's arrival in the core then both follow core edges alone.
      @(posedge clk_media);
      crossing_cycle = core_cycle;
      while (core_cycle < crossing_cycle + offset) begin
        @(posedge clk_core);
        #0.1ns;
      end
      rst_media_n = 0;
      reset_start_ns = $realtime;
      reg_read(REG_CNT_STALL_CYCLES, stalls[0]);
      while ($realtime < reset_start_ns + 100.0)
        @(posedge clk_media);
      #0.2ns;
      rst_media_n = 1;
      reset_end_ns = $realtime;
      media_sent_in_reset = waiting.media_count + behind.media_count;

      // after the reset the released read leaves once, then the read behind it, and none is dropped
      wait_read_done(waiting, 2000);
      wait_read_done(behind, 500);
      wait_core(10);

      // The wait ended inside the reset if the stall count read there no longer moves. With nothing sent to media
      // and nothing dropped, the released read was in the decision stage while its push was refused.
      reg_read(REG_CNT_STALL_CYCLES, stalls[1]);
      if (stalls[1] != stalls[0])
        fail($sformatf("attempt %0d: the read still waited during the media reset (stall cycles %0d, then %0d after it)",
                       attempt, stalls[0], stalls[1]));
      else if (media_sent_in_reset != 0)
        fail($sformatf("attempt %0d: a read reached media before the media reset ended", attempt));
      else
        held++;
      if (waiting.media_count == 1 && behind.media_count == 1 && behind.media_ns < waiting.media_ns)
        fail($sformatf("attempt %0d: read %03h, decided behind the released read %03h, reached media before it", attempt,
                       behind.id, waiting.id));
      reg_read(REG_CNT_READS_DROPPED, dropped_after);
      if (dropped_after != dropped_before)
        fail($sformatf("attempt %0d: CNT_READS_DROPPED rose from %0d to %0d with the released read in the decision stage",
                       attempt, dropped_before, dropped_after));
      check_returned(waiting, g.data[waiting.addr[9:6]][0], $sformatf("attempt %0d, released read", attempt));
      check_returned(behind, known.data[behind.addr[9:6]][0], $sformatf("attempt %0d, read behind", attempt));
      $display("attempt %0d: rst_media_n fell %0d core edges after the acknowledge entered the crossing, read %03h sent %0.1f ns after the reset ended, stall cycles %0d",
               attempt, offset, waiting.id, waiting.media_ns - reset_end_ns, stalls[1]);
      wait_core(40);
      check_counters($sformatf("attempt %0d", attempt));
    end

    reg_read(REG_CNT_MEDIA_READS, counted);
    if (counted != reads_taken)
      fail($sformatf("CNT_MEDIA_READS reads %0d after %0d reads bound for media", counted, reads_taken));
    if (held != MEDIA_RESET_OFFSETS)
      fail($sformatf("%0d of %0d reads released and held across the media reset", held, MEDIA_RESET_OFFSETS));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "flip_write";
    void'($value$plusargs("inject=%s", inject));
    model = new(core_period_ns, inject);
    case (test_name)
      "flip_write": test_flip_write();
      "flip_apb_reset": test_flip_apb_reset();
      "counters": test_counters();
      "overtake": test_overtake();
      "core_reset": test_core_reset();
      "media_reset": test_media_reset();
      "apb_reset": test_apb_reset();
      "ctrl": test_ctrl();
      "wait_workload": test_wait_workload();
      "release_queue_full": test_release_queue_full();
      "release_media_reset": test_release_media_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_core(100);
    model.check_reads(test_name);
    if (return_checked < 500)
      fail($sformatf("return_out checked at only %0d edges", return_checked));
    $display("test %s: %0d reads taken, %0d media reads, %0d completions, %0d ns", test_name, reads_taken,
             media_reads, completions, int'($realtime));
    if (errors + model.errors + media.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors + model.errors + media.errors, test_name);
    $finish;
  end

endmodule
