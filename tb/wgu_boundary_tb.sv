module wgu_boundary_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wgu_pkg::*;
  import wgu_ref_pkg::*;
  import wgu_stimulus_pkg::*;

  localparam int WATCHDOG_NS = 60_000;
  localparam int DONE_SLACK_CYCLES = 16;

  // clocks, with edges kept apart as in the main testbench
  real core_period_ns = 1.0;
  logic clk_core = 0;
  logic clk_media = 0;
  logic pclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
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
  logic host_rsp_ready = 1;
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

  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns in test %s: %s", $realtime, test_name, message);
  endfunction

  // host side
  typedef struct {
    logic [45:6] addr;
    logic [11:0] id;
  } read_request_t;

  typedef struct {
    logic [4:0] tag;
    logic [1:0] status;
    int cycle;
  } completion_t;

  host_beat_t write_queue[$];
  read_request_t read_queue[$];
  completion_t completions[$];
  bit done_ready_level = 1;
  logic [11:0] next_read_id = '0;

  int core_cycle = 0;
  int beats_taken = 0;
  int reads_taken = 0;
  int open_cycle [32];
  int request_cycle [int];
  int first_beat_cycle [int];
  int second_beat_cycle [int];
  int read_taken_cycle[$];

  // return path as the interface gives it: two stages, both cleared at every clk_core edge at which the core
  // domain is held in reset
  logic [287:0] return_east = '0;
  logic [287:0] return_expected = '0;
  bit return_known = 0;
  logic core_pin_one_back = 0;
  logic core_pin_two_back = 0;
  int return_checked = 0;

  // outputs held while not taken
  bit rsp_waiting = 0;
  logic [268:0] rsp_held;
  bit done_waiting = 0;
  logic [6:0] done_held;

  always @(posedge clk_core) begin
    bit write_taken;
    bit read_taken;
    bit core_held;
    core_cycle++;
    write_taken = 0;
    read_taken = 0;

    if (host_wr_valid && host_wr_ready) begin
      if (host_wr_open)
        open_cycle[host_wr_tag] = core_cycle;
      beats_taken++;
      void'(write_queue.pop_front());
      write_taken = 1;
    end

    if (host_rd_valid && host_rd_ready) begin
      request_cycle[host_rd_id] = core_cycle;
      read_taken_cycle.push_back(core_cycle);
      reads_taken++;
      void'(read_queue.pop_front());
      read_taken = 1;
    end

    if (rsp_waiting && rst_core_n && (!host_rsp_valid || {host_rsp_id, host_rsp_last, host_rsp_data} != rsp_held))
      fail("host_rsp changed before the beat was taken");
    if (host_rsp_valid && host_rsp_ready) begin
      if (!host_rsp_last)
        first_beat_cycle[host_rsp_id] = core_cycle;
      else
        second_beat_cycle[host_rsp_id] = core_cycle;
    end
    rsp_waiting = host_rsp_valid && !host_rsp_ready && rst_core_n;
    rsp_held = {host_rsp_id, host_rsp_last, host_rsp_data};

    if (done_waiting && rst_core_n && (!host_done_valid || {host_done_tag, host_done_status} != done_held))
      fail("host_done changed before the completion was taken");
    if (host_done_valid && host_done_ready) begin
      completion_t done;
      done.tag = host_done_tag;
      done.status = host_done_status;
      done.cycle = core_cycle;
      completions.push_back(done);
    end
    done_waiting = host_done_valid && !host_done_ready && rst_core_n;
    done_held = {host_done_tag, host_done_status};

    // the synchronizer acts on the pin sampled two edges before, the bypass on the pin at this edge
    core_held = test_mode ? !rst_core_n : !core_pin_two_back;
    core_pin_two_back = core_pin_one_back;
    core_pin_one_back = rst_core_n;
    if (return_known) begin
      return_checked++;
      if (return_out !== return_expected)
        fail($sformatf("return_out differs from the two-stage model at clk_core cycle %0d (test_mode %0d, bits %0h)",
                       core_cycle - 1, test_mode, return_out ^ return_expected));
    end
    if (core_held) begin
      return_east = '0;
      return_expected = '0;
      return_known = 1;
    end else begin
      return_expected = return_east;
      return_east = return_in;
    end
    return_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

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

    host_done_ready <= done_ready_level;
    scan_in <= 20'($urandom);
  end

  // media side
  int media_cycle = 0;
  int media_reads = 0;

  always @(posedge clk_media) begin
    media_cycle++;
    if (rst_media_n && media_rd_valid)
      media_reads++;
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

  // register accesses, one at a time
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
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
    rdata = apb_rdata;
    error = apb_slverr;
    #0.3ns;
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1, addr, data, rdata, error);
    if (error)
      fail($sformatf("apb write of %03h ended with slverr", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(0, addr, 0, data, error);
    if (error)
      fail($sformatf("apb read of %03h ended with slverr", addr));
  endtask

  // a setting takes effect in the core within 20 pclk cycles of its write
  task automatic settle();
    repeat (21) @(posedge pclk);
  endtask

  task automatic wait_ports_open(string what);
    for (int i = 0; i < 5000 && !host_wr_ready; i++)
      @(posedge clk_core);
    if (!host_wr_ready)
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

  task automatic configure(int timeout);
    reg_write(REG_LOG_BASE_LO, $urandom);
    reg_write(REG_LOG_BASE_HI, $urandom_range(511));
    reg_write(REG_LOG_SLOTS, 1024);
    reg_write(REG_LOG_INDEX, $urandom_range(1023));
    reg_write(REG_SEQ_START, $urandom);
    reg_write(REG_TIMEOUT, timeout);
    reg_write(REG_OPEN_LIMIT, 0);
    reg_write(REG_LOAD, 1);
    reg_write(REG_CTRL, 1);
    settle();
    wait_status(3'b111);
  endtask

  function automatic void push_beat(int tag, logic [35:0] base, logic [15:0] lines, int line, int beat, bit open);
    host_beat_t entry;
    entry.cycle = 0;
    entry.addr = {base, 4'(line), 1'(beat)};
    entry.tag = 5'(tag);
    entry.open = open;
    entry.lines = lines;
    entry.data = wgu_stimulus::random_data();
    entry.waiting = 0;
    write_queue.push_back(entry);
  endfunction

  function automatic void push_group(int tag, logic [35:0] base, logic [15:0] lines);
    host_beat_t beats[$];
    wgu_stimulus::make_group(tag, base, lines, 0, beats);
    foreach (beats[i])
      write_queue.push_back(beats[i]);
  endfunction

  function automatic int lowest_line(logic [15:0] lines);
    for (int line = 0; line < 16; line++)
      if (lines[line])
        return line;
    return -1;
  endfunction

  function automatic logic [11:0] new_read_id();
    next_read_id++;
    return next_read_id;
  endfunction

  function automatic void push_read(logic [45:6] addr);
    read_request_t request;
    request.addr = addr;
    request.id = new_read_id();
    read_queue.push_back(request);
  endfunction

  task automatic wait_writes_taken(int limit_cycles, string what);
    for (int i = 0; i < limit_cycles && (write_queue.size() > 0 || host_wr_valid); i++)
      @(posedge clk_core);
    if (write_queue.size() > 0 || host_wr_valid)
      fail($sformatf("%s: %0d write beats not taken after %0d cycles", what, write_queue.size(), limit_cycles));
  endtask

  task automatic wait_completions(int count, int limit_cycles, string what);
    for (int i = 0; i < limit_cycles && completions.size() < count; i++)
      @(posedge clk_core);
    if (completions.size() < count)
      fail($sformatf("%s: %0d of %0d completions after %0d cycles", what, completions.size(), count, limit_cycles));
  endtask

  task automatic wait_media_idle(int limit_cycles);
    for (int i = 0; i < limit_cycles && media.pending_acks() > 0; i++)
      @(posedge clk_core);
    if (media.pending_acks() > 0)
      fail($sformatf("%0d acknowledges still due after %0d cycles", media.pending_acks(), limit_cycles));
  endtask

  // tests

  // The completion queue holds GROUPS entries behind the output register. With host_done_ready low, the
  // completion of one group more waits with its slot in DRAIN until the queue has room. Each round moves the
  // queue's write position by five, so the queue is full at each of its positions once.
  task automatic test_done_full();
    int tag;
    logic [31:0] value;
    start_unit();
    configure(1024);
    media.ack_window = 1;
    tag = 1;
    for (int round = 0; round < GROUPS; round++) begin
      int expected[$];
      completions.delete();

      // three groups taken as they complete
      for (int i = 0; i < 3; i++) begin
        push_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(1));
        expected.push_back(tag);
        tag = tag % (GROUPS - 1) + 1;
      end
      wait_completions(3, 2000, "groups before the full queue");

      // one completion in the output register, GROUPS in the queue and one group waiting for room
      done_ready_level = 0;
      wait_core(2);
      for (int i = 0; i < GROUPS + 2; i++) begin
        push_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(1));
        expected.push_back(tag);
        tag = tag % (GROUPS - 1) + 1;
      end
      wait_writes_taken(4000, "groups into the full queue");
      wait_media_idle(4000);
      wait_core(100);
      if (completions.size() != 3 || !host_done_valid)
        fail($sformatf("round %0d: %0d completions taken with host_done_ready low, valid %0d", round,
                       completions.size() - 3, host_done_valid));
      reg_read(REG_STATUS, value);
      if (value[13:8] != 1)
        fail($sformatf("round %0d: %0d slots not FREE with the completion queue full, expected 1", round,
                       value[13:8]));

      done_ready_level = 1;
      wait_completions(expected.size(), 2000, "completions after the full queue");
      wait_core(50);
      if (completions.size() != expected.size())
        fail($sformatf("round %0d: %0d completions for %0d groups", round, completions.size(), expected.size()));
      foreach (expected[i])
        if (i < completions.size() && (completions[i].tag != expected[i] || completions[i].status != 0))
          fail($sformatf("round %0d: completion %0d is tag %0d status %0d, expected tag %0d status 0", round, i,
                         completions[i].tag, completions[i].status, expected[i]));
    end
    reg_read(REG_CNT_COMMITTED, value);
    if (value != GROUPS * (GROUPS + 5))
      fail($sformatf("CNT_COMMITTED reads %0d, expected %0d", value, GROUPS * (GROUPS + 5)));
  endtask

  // A group keeps the TIMEOUT that it opened with. Every slot opens under 16 and then under 0, and TIMEOUT is
  // written to the other value while the groups are open.
  task automatic test_timeout_write();
    logic [35:0] bases [GROUPS];
    logic [15:0] lines [GROUPS];
    int limit;
    start_unit();
    configure(16);

    // opened under 16, aborted at 16 x 64 cycles although TIMEOUT is 0 by then
    for (int t = 0; t < GROUPS; t++) begin
      bases[t] = wgu_stimulus::random_base();
      lines[t] = wgu_stimulus::random_lines(2);
      push_beat(t, bases[t], lines[t], lowest_line(lines[t]), 0, 1);
    end
    wait_writes_taken(200, "opening beats under TIMEOUT 16");
    completions.delete();
    reg_write(REG_TIMEOUT, 0);
    wait_completions(GROUPS, 16 * 64 + ABORT_SPREAD + GROUPS + DONE_SLACK_CYCLES + 100,
                     "groups opened under TIMEOUT 16");
    foreach (completions[i]) begin
      int age;
      age = completions[i].cycle - open_cycle[completions[i].tag];
      if (completions[i].status != 1)
        fail($sformatf("tag %0d opened under TIMEOUT 16 ended with status %0d", completions[i].tag,
                       completions[i].status));
      limit = 16 * 64 + ABORT_SPREAD + GROUPS + DONE_SLACK_CYCLES;
      if (age < 16 * 64 || age > limit)
        fail($sformatf("tag %0d opened under TIMEOUT 16 completed %0d cycles after its opening beat, expected %0d to %0d",
                       completions[i].tag, age, 16 * 64, limit));
    end

    // opened under 0, never aborted although TIMEOUT is 2 by then
    settle();
    completions.delete();
    for (int t = 0; t < GROUPS; t++) begin
      bases[t] = wgu_stimulus::random_base();
      lines[t] = wgu_stimulus::random_lines(2);
      push_beat(t, bases[t], lines[t], lowest_line(lines[t]), 0, 1);
    end
    wait_writes_taken(200, "opening beats under TIMEOUT 0");
    reg_write(REG_TIMEOUT, 2);
    settle();
    wait_core(4 * 2 * 64 + ABORT_SPREAD);
    if (completions.size() != 0)
      fail($sformatf("%0d groups opened under TIMEOUT 0 ended before they completed, the first tag %0d status %0d",
                     completions.size(), completions[0].tag, completions[0].status));
    for (int t = 0; t < GROUPS; t++)
      for (int line = 0; line < 16; line++)
        if (lines[t][line])
          for (int beat = 0; beat < 2; beat++)
            if (line != lowest_line(lines[t]) || beat != 0)
              push_beat(t, bases[t], lines[t], line, beat, 0);
    wait_completions(GROUPS, 6000, "groups opened under TIMEOUT 0");
    foreach (completions[i])
      if (completions[i].status != 0)
        fail($sformatf("tag %0d opened under TIMEOUT 0 ended with status %0d", completions[i].tag,
                       completions[i].status));
  endtask

  // reads of lines that no group holds are taken one a cycle, and acknowledges one a clk_media cycle are each
  // counted
  task automatic test_rates();
    logic [31:0] count_before;
    logic [31:0] value;
    int first;
    start_unit();
    configure(1024);

    read_taken_cycle.delete();
    for (int i = 0; i < 12; i++)
      push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))});
    for (int i = 0; i < 200 && read_taken_cycle.size() < 12; i++)
      @(posedge clk_core);
    if (read_taken_cycle.size() != 12) begin
      fail($sformatf("%0d of 12 reads taken", read_taken_cycle.size()));
    end else begin
      first = read_taken_cycle[0];
      foreach (read_taken_cycle[i])
        if (read_taken_cycle[i] != first + i)
          fail($sformatf("read %0d of a stream to media taken at cycle %0d, expected %0d", i,
                         read_taken_cycle[i], first + i));
    end
    wait_core(200);
    if (media_reads != 12)
      fail($sformatf("%0d media read requests for 12 reads", media_reads));

    reg_read(REG_CNT_ACK_ERRORS, count_before);
    for (int i = 0; i < 200; i++) begin
      @(posedge clk_media);
      #0.2ns;
      media.present_ack(i % 2, 5'd31);
    end
    wait_core(100);
    reg_read(REG_CNT_ACK_ERRORS, value);
    if (value - count_before != 200)
      fail($sformatf("CNT_ACK_ERRORS rose by %0d for 200 acknowledges in consecutive clk_media cycles",
                     value - count_before));
  endtask

  // return_out is checked against the model at every clk_core edge while each reset pin falls and rises at
  // several phases, in both values of test_mode
  task automatic test_return_path();
    start_unit();
    configure(1024);
    for (int k = 0; k < 4; k++) begin
      test_mode = k % 2;
      push_group(1 + k, wgu_stimulus::random_base(), wgu_stimulus::random_lines(4));
      push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))});
      wait_core(30);
      @(posedge clk_core);
      #(0.1ns + 0.25ns * k);
      rst_core_n = 0;
      #20ns;
      write_queue.delete();
      read_queue.delete();
      host_wr_valid = 0;
      host_rd_valid = 0;
      #80ns;
      @(posedge clk_core);
      #(0.9ns - 0.25ns * k);
      rst_core_n = 1;
      wait_ports_open("a core reset");
      test_mode = 0;
      reg_write(REG_LOAD, 1);
      settle();
      wait_status(3'b111);
    end

    // the other two resets leave the bus alone
    for (int k = 0; k < 2; k++) begin
      test_mode = k;
      push_group(8, wgu_stimulus::random_base(), wgu_stimulus::random_lines(4));
      wait_core(30);
      rst_media_n = 0;
      #100ns;
      rst_media_n = 1;
      wait_core(100);
      presetn = 0;
      #100ns;
      presetn = 1;
      test_mode = 0;
      settle();
      reg_write(REG_CTRL, 1);
      settle();
      wait_core(500);
    end
    if (return_checked < 1000)
      fail($sformatf("return_out checked at only %0d edges", return_checked));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "done_full";
    case (test_name)
      "done_full": test_done_full();
      "timeout_write": test_timeout_write();
      "rates": test_rates();
      "return_path": test_return_path();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    $display("test %s: %0d beats, %0d reads, %0d completions in the last step, %0d ns", test_name, beats_taken,
             reads_taken, completions.size(), int'($realtime));
    if (errors + media.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors + media.errors, test_name);
    $finish;
  end

endmodule
