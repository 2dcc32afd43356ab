module wgu_boundary_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wgu_pkg::*;
  import wgu_ref_pkg::*;
  import wgu_stimulus_pkg::*;

  localparam int WATCHDOG_NS = 60_000;
  localparam int DONE_SLACK_CYCLES = 16;
  localparam int RELEASE_FIRST_OFFSET = 3;
  localparam int RELEASE_OFFSETS = 8;
  localparam int LOAD_SWEEP_CYCLES = 80;
  localparam int RESET_WRITE_NS = 3000;
  localparam int WRITE_WAIT_LIMIT = 6;
  localparam int READ_RESET_STEPS = 8;
  localparam int PORTS_OPEN_NS = 500;
  localparam int TRAINING_RESETS = 3;

  // clocks, with edges kept apart as in the main testbench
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
  bit rsp_ready_level = 1;
  logic [11:0] next_read_id = '0;

  int core_cycle = 0;
  int beats_taken = 0;
  int reads_taken = 0;
  int open_cycle [32];
  int request_cycle [int];
  int first_beat_cycle [int];
  int second_beat_cycle [int];
  logic [255:0] first_beat_data [int];
  logic [255:0] second_beat_data [int];
  real core_edge_ns = 0;
  int read_taken_cycle[$];

  // one read placed a given number of edges after the edge that takes the last queued write beat
  bit timed_read_armed = 0;
  int timed_read_gap = 0;
  int timed_read_countdown = -1;
  int timed_read_due = -1;
  read_request_t timed_read;

  // return path as the interface gives it: two stages, both cleared at every clk_core edge at which the core
  // domain is held in reset
  logic [287:0] return_east = '0;
  logic [287:0] return_expected = '0;
  logic core_pin_one_back = 0;
  logic core_pin_two_back = 0;
  int core_pin_samples = 0;

  // No output is judged before the first edge at which the core domain is held in reset, because from a random
  // start the synchronizer and every output register hold any value until then.
  bit reset_acted = 0;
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
    core_edge_ns = $realtime;
    write_taken = 0;
    read_taken = 0;

    if (host_wr_valid && host_wr_ready) begin
      if (host_wr_open)
        open_cycle[host_wr_tag] = core_cycle;
      beats_taken++;
      void'(write_queue.pop_front());
      write_taken = 1;
      if (write_queue.size() == 0 && timed_read_armed) begin
        timed_read_armed = 0;
        timed_read_countdown = timed_read_gap - 1;
        timed_read_due = core_cycle + timed_read_gap;
      end
    end

    if (host_rd_valid && host_rd_ready) begin
      request_cycle[host_rd_id] = core_cycle;
      read_taken_cycle.push_back(core_cycle);
      reads_taken++;
      if (timed_read_due >= 0 && host_rd_id == timed_read.id) begin
        if (core_cycle != timed_read_due)
          fail($sformatf("the timed read was taken at cycle %0d, planned for %0d", core_cycle, timed_read_due));
        timed_read_due = -1;
      end else begin
        void'(read_queue.pop_front());
      end
      read_taken = 1;
    end

    if (rsp_waiting && rst_core_n && (!host_rsp_valid || {host_rsp_id, host_rsp_last, host_rsp_data} != rsp_held))
      fail("host_rsp changed before the beat was taken");
    if (reset_acted && host_rsp_valid && host_rsp_ready) begin
      if (!host_rsp_last) begin
        first_beat_cycle[host_rsp_id] = core_cycle;
        first_beat_data[host_rsp_id] = host_rsp_data;
      end else begin
        second_beat_cycle[host_rsp_id] = core_cycle;
        second_beat_data[host_rsp_id] = host_rsp_data;
      end
    end
    rsp_waiting = host_rsp_valid && !host_rsp_ready && rst_core_n;
    rsp_held = {host_rsp_id, host_rsp_last, host_rsp_data};

    if (done_waiting && rst_core_n && (!host_done_valid || {host_done_tag, host_done_status} != done_held))
      fail("host_done changed before the completion was taken");
    if (reset_acted && host_done_valid && host_done_ready) begin
      completion_t done;
      done.tag = host_done_tag;
      done.status = host_done_status;
      done.cycle = core_cycle;
      completions.push_back(done);
    end
    done_waiting = host_done_valid && !host_done_ready && rst_core_n;
    done_held = {host_done_tag, host_done_status};

    // the synchronizer acts on the pin sampled two edges before, the bypass on the pin at this edge, and the
    // synchronizer's output is known only once it has sampled the pin twice
    core_held = test_mode ? !rst_core_n : core_pin_samples >= 2 && !core_pin_two_back;
    core_pin_two_back = core_pin_one_back;
    core_pin_one_back = rst_core_n;
    if (core_pin_samples < 2)
      core_pin_samples++;
    if (reset_acted) begin
      return_checked++;
      if (return_out !== return_expected)
        fail($sformatf("return_out differs from the two-stage model at clk_core cycle %0d (test_mode %0d, bits %0h)",
                       core_cycle - 1, test_mode, return_out ^ return_expected));
    end
    if (core_held) begin
      return_east = '0;
      return_expected = '0;
      reset_acted = 1;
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
    end else if (timed_read_countdown == 0) begin
      host_rd_valid <= 1;
      host_rd_addr <= timed_read.addr;
      host_rd_id <= timed_read.id;
    end else if (read_queue.size() > 0 && timed_read_due < 0) begin
      host_rd_valid <= 1;
      host_rd_addr <= read_queue[0].addr;
      host_rd_id <= read_queue[0].id;
    end else begin
      host_rd_valid <= 0;
    end
    if (timed_read_countdown >= 0)
      timed_read_countdown--;

    host_done_ready <= done_ready_level;
    host_rsp_ready <= rsp_ready_level;
    scan_in <= 20'($urandom);
  end

  // media side
  int media_cycle = 0;
  int media_reads = 0;
  bit record_seen [32];
  int line_beats_seen [32];
  logic [45:6] media_read_addr [int];

  // a line acknowledge of this tag places the timed read release_offset core edges after the edge that samples it
  int release_tag = -1;
  int release_offset = 0;
  int release_cycle = -1;

  always @(posedge clk_media) begin
    media_cycle++;
    if (rst_media_n && media_wr_valid && media_wr_log)
      record_seen[media_wr_tag] = 1;
    if (rst_media_n && media_wr_valid && !media_wr_log)
      line_beats_seen[media_wr_tag]++;
    if (rst_media_n && media_rd_valid) begin
      media_reads++;
      media_read_addr[media_rd_id] = media_rd_addr;
    end
    if (rst_media_n && media_ack_valid && !media_ack_log && media_ack_tag == release_tag) begin
      release_cycle = core_cycle;
      timed_read_countdown = release_offset - 2;
      timed_read_due = core_cycle + release_offset;
      release_tag = -1;
    end
  end

  // log placement of every LOAD, and the records that each log has taken
  typedef struct {
    logic [31:0] sequence_start;
    int index;
    logic [40:0] base;
    int slots;
    int records;
  } log_t;

  typedef struct {
    logic [4:0] tag;
    logic [35:0] base;
    logic [15:0] lines;
  } record_group_t;

  log_t logs[$];
  log_t log_registers;
  record_group_t record_groups[$];
  int log_in_use = 0;
  bit log_check = 0;
  int records_checked = 0;
  string record_step = "";
  logic [40:0] record_addresses [logic [31:0]];
  bit replays_expected = 0;
  int records_replayed = 0;

  // A record belongs to the LOAD whose sequence numbers it continues. Records leave in sequence order, so once a
  // later LOAD has taken a record the earlier ones take no more.
  function automatic void check_record(logic [45:5] addr, logic [4:0] tag, logic [255:0] data);
    logic [31:0] sequence_number;
    logic [40:0] expected;
    int found;
    int index;
    sequence_number = data[83:52];
    if (replays_expected && record_addresses.exists(sequence_number)) begin
      records_replayed++;
      if (addr != record_addresses[sequence_number])
        fail($sformatf("%sreplayed record of tag %0d with sequence number %08h written at %011h, expected %011h",
                       record_step, tag, sequence_number, addr, record_addresses[sequence_number]));
      return;
    end

    found = -1;
    foreach (record_groups[i])
      if (found < 0 && record_groups[i].tag == tag)
        found = i;
    if (found < 0) begin
      fail($sformatf("%srecord of tag %0d, sequence number %08h, for no group that the host sent", record_step, tag,
                     sequence_number));
    end else begin
      if (data != record_beat(record_groups[found].base, record_groups[found].lines, sequence_number, tag))
        fail($sformatf("%srecord of tag %0d, sequence number %08h, does not carry its group's base, bitmap and CRC",
                       record_step, tag, sequence_number));
      record_groups.delete(found);
    end

    for (int l = log_in_use; l < logs.size(); l++)
      if (sequence_number == logs[l].sequence_start + 32'(logs[l].records)) begin
        index = (logs[l].index + logs[l].records) % logs[l].slots;
        expected = logs[l].base + 41'(index);
        if (addr != expected)
          fail($sformatf("%srecord of tag %0d with sequence number %08h and index %0d of the log at %011h written at %011h, expected %011h",
                         record_step, tag, sequence_number, index, logs[l].base, addr, expected));
        record_addresses[sequence_number] = expected;
        logs[l].records++;
        log_in_use = l;
        records_checked++;
        return;
      end
    fail($sformatf("%srecord of tag %0d carries sequence number %08h, the next of no LOAD in use", record_step, tag,
                   sequence_number));
  endfunction

  always @(posedge clk_media)
    if (log_check && rst_media_n && media_wr_valid && media_wr_log)
      check_record(media_wr_addr, media_wr_tag, media_wr_data);

  // Media reads queued when rst_core_n falls are lost once the media domain is held, from the third clk_media
  // edge on. A request launched at that edge is sampled at the fourth.
  int core_low_edges;
  bit read_loss_check = 0;
  bit lost_reads [int];

  always @(posedge clk_media) begin
    if (rst_core_n)
      core_low_edges = 0;
    else
      core_low_edges++;
    if (read_loss_check && rst_media_n && media_rd_valid) begin
      if (!rst_core_n && core_low_edges >= 4)
        fail($sformatf("media read %03h launched at clk_media edge %0d after rst_core_n fell, with the media domain held in the core reset",
                       media_rd_id, core_low_edges - 1));
      else if (lost_reads.exists(int'(media_rd_id))) begin
        if (!rst_core_n)
          lost_reads.delete(int'(media_rd_id));
        else
          fail($sformatf("media read %03h, queued when rst_core_n fell, was requested after the core reset lost it, so its data comes back",
                         media_rd_id));
      end
    end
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

  task automatic wait_media(int cycles);
    repeat (cycles) @(posedge clk_media);
  endtask

  // register accesses, one at a time
  int apb_waits = 0;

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
    apb_waits = waits;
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

  // pulses rst_core_n 0.3 ns after a clk_core edge, drops what the host had queued, and loads the
  // sequence number and log index again, which a core reset does not keep
  task automatic core_reset_pulse(bit bypass);
    test_mode = bypass;
    @(posedge clk_core);
    #0.3ns;
    rst_core_n = 0;
    #20ns;
    write_queue.delete();
    read_queue.delete();
    host_wr_valid = 0;
    host_rd_valid = 0;
    timed_read_armed = 0;
    timed_read_countdown = -1;
    timed_read_due = -1;
    #80ns;
    @(posedge clk_core);
    #0.6ns;
    rst_core_n = 1;
    wait_ports_open("a core reset");
    test_mode = 0;
    reg_write(REG_SEQ_START, $urandom);
    reg_write(REG_LOAD, 1);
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

  function automatic int next_tag(int tag);
    return tag % (GROUPS - 1) + 1;
  endfunction

  // a group whose record the log check expects
  function automatic void push_logged_group(int tag, logic [35:0] base, logic [15:0] lines);
    record_group_t group;
    group.tag = 5'(tag);
    group.base = base;
    group.lines = lines;
    record_groups.push_back(group);
    push_group(tag, base, lines);
  endfunction

  function automatic log_t random_log();
    log_t log;
    log.sequence_start = $urandom;
    log.slots = $urandom_range(1024, 64);
    log.index = $urandom_range(3) == 0 ? log.slots - 1 : $urandom_range(log.slots - 1);
    log.base = wgu_stimulus::random_log_base();
    log.records = 0;
    return log;
  endfunction

  task automatic write_log(log_t log);
    reg_write(REG_SEQ_START, log.sequence_start);
    reg_write(REG_LOG_INDEX, log.index);
    reg_write(REG_LOG_BASE_LO, log.base[31:0]);
    reg_write(REG_LOG_BASE_HI, 32'(log.base[40:32]));
    reg_write(REG_LOG_SLOTS, log.slots);
    log_registers = log;
  endtask

  task automatic load_log();
    logs.push_back(log_registers);
    reg_write(REG_LOAD, 1);
  endtask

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

  task automatic wait_line_beats(int tag, int count, int limit_cycles, string what);
    for (int i = 0; i < limit_cycles && line_beats_seen[tag] < count; i++)
      @(posedge clk_core);
    if (line_beats_seen[tag] < count)
      fail($sformatf("%s: %0d of %0d line beats of tag %0d sent to media after %0d cycles", what,
                     line_beats_seen[tag], count, tag, limit_cycles));
  endtask

  // The acknowledge reaches the core through synchronizers, so its release moves by a cycle with the phase of
  // clk_media to clk_core. This returns just after a clk_media edge 0.39 to 0.49 of a core cycle after a core edge,
  // a window in which no later edge of the crossing meets a core edge at 1.0 or 0.909 ns, so every release falls
  // the same number of core edges after its acknowledge.
  task automatic wait_media_phase();
    real phase;
    do begin
      @(posedge clk_media);
      phase = ($realtime - core_edge_ns) / core_period_ns;
    end while (phase < 0.39 || phase > 0.49);
    #0.2ns;
  endtask

  task automatic wait_ready_since(real since_ns);
    while (!host_wr_ready && $realtime - since_ns < PORTS_OPEN_NS)
      @(posedge clk_core);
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

  // After a core reset no commit read has lost its bank to a forward read, so the first forward read that meets
  // a commit read on its bank goes first, even when that commit read has waited behind host writes. For each bank
  // in turn a group's commit read is held on the bank by repeated writes of another group's beat, and a read of
  // the committing line is placed so that its beat on that bank asks in the first cycle without a write.
  task automatic test_first_commit();
    int tag_commit;
    int tag_write;
    int commit_line;
    int write_line;
    logic [35:0] commit_base;
    logic [35:0] write_base;
    logic [15:0] write_lines;
    start_unit();
    configure(1024);
    for (int bank = 0; bank < 4; bank++) begin
      if (bank > 0)
        core_reset_pulse(bank == 2);
      tag_commit = 1 + bank;
      tag_write = 10 + bank;
      commit_line = 4 + bank / 2;
      write_line = 2 + bank / 2;
      commit_base = wgu_stimulus::random_base();
      write_base = wgu_stimulus::random_base();
      write_lines = (16'd1 << write_line) | 16'h0100;

      // the committing group waits in SEALING
      record_seen[tag_commit] = 0;
      media.hold_record[tag_commit] = 1;
      push_group(tag_commit, commit_base, 16'd1 << commit_line);
      for (int i = 0; i < 2000 && !record_seen[tag_commit]; i++)
        @(posedge clk_core);
      if (!record_seen[tag_commit])
        fail($sformatf("bank %0d: the record of tag %0d never left", bank, tag_commit));

      // writes on the bank in every cycle, and the record acknowledged early in them
      push_beat(tag_write, write_base, write_lines, write_line, bank % 2, 1);
      for (int i = 0; i < 160; i++)
        push_beat(tag_write, write_base, write_lines, write_line, bank % 2, 0);
      timed_read.addr = {commit_base, 4'(commit_line)};
      timed_read.id = new_read_id();
      timed_read_gap = bank % 2 ? 1 : 2;
      timed_read_armed = 1;
      wait_core(20);
      media.hold_record[tag_commit] = 0;
      wait_writes_taken(400, $sformatf("bank %0d: writes on the bank", bank));
      wait_core(40);

      if (!first_beat_cycle.exists(timed_read.id) || !second_beat_cycle.exists(timed_read.id)) begin
        fail($sformatf("bank %0d: read %03h has no response", bank, timed_read.id));
      end else if (first_beat_cycle[timed_read.id] - request_cycle[timed_read.id] != 5 ||
                   second_beat_cycle[timed_read.id] - request_cycle[timed_read.id] != 6) begin
        fail($sformatf("bank %0d: the first forward read after the core reset gave its beats after %0d and %0d cycles, not 5 and 6",
                       bank, first_beat_cycle[timed_read.id] - request_cycle[timed_read.id],
                       second_beat_cycle[timed_read.id] - request_cycle[timed_read.id]));
      end else begin
        $display("bank %0d: beats after 5 and 6 cycles", bank);
      end
    end

    // the last writing group completes, and both groups of the last bank commit
    completions.delete();
    push_beat(13, write_base, write_lines, 3, 0, 0);
    push_beat(13, write_base, write_lines, 8, 0, 0);
    push_beat(13, write_base, write_lines, 8, 1, 0);
    wait_completions(2, 4000, "groups of the last bank");
    foreach (completions[i])
      if (completions[i].status != 0 || (completions[i].tag != 4 && completions[i].tag != 13))
        fail($sformatf("completion of tag %0d status %0d after the last bank, expected tags 4 and 13 committed",
                       completions[i].tag, completions[i].status));
  endtask

  // A read decided as a forward in the cycle in which its group leaves SEALED must return that group's line, while
  // the slot is freed and reopened at the same line and the read's beats wait with host_rsp_ready low. The release
  // cannot be seen at the ports, so the read is taken at each of RELEASE_OFFSETS edges after the line acknowledge,
  // twice. Reads decided up to the release are forwarded and later ones go to media, so the last offset that is
  // forwarded, with the next one sent to media, is the cycle of the release.
  task automatic test_forward_at_release();
    logic [35:0] filler_base;
    int filler_tag;
    int offsets[$];
    bit forwarded[$];
    int done_after[$];
    int last_forward;
    int first_media;
    int media_done;
    int landed;
    start_unit();
    configure(1024);

    // the filler group stays SEALED with its line acknowledges held
    filler_tag = GROUPS - 1;
    filler_base = wgu_stimulus::random_base();
    media.hold_line[filler_tag] = 1;
    line_beats_seen[filler_tag] = 0;
    push_group(filler_tag, filler_base, 16'h0003);
    wait_line_beats(filler_tag, 4, 2000, "filler group");

    for (int attempt = 0; attempt < 2 * RELEASE_OFFSETS; attempt++) begin
      int tag;
      int offset;
      int line;
      logic [35:0] base;
      logic [11:0] fillers[2];
      logic [11:0] id;
      host_beat_t old_beats[$];
      host_beat_t new_beats[$];
      bit answered;
      string outcome;
      tag = 1 + attempt % 16;
      offset = RELEASE_FIRST_OFFSET + attempt % RELEASE_OFFSETS;
      base = wgu_stimulus::random_base();
      line = $urandom_range(15);

      // one line SEALED and written, its acknowledge due and held
      completions.delete();
      media.hold_line[tag] = 1;
      line_beats_seen[tag] = 0;
      wgu_stimulus::make_group(tag, base, 16'd1 << line, 0, old_beats);
      foreach (old_beats[i])
        write_queue.push_back(old_beats[i]);
      wait_line_beats(tag, 2, 2000, $sformatf("attempt %0d", attempt));
      wait_media(50);

      // two forwards of another group leave room in the response path for one beat of the read only
      rsp_ready_level = 0;
      for (int i = 0; i < 2; i++) begin
        push_read({filler_base, 4'(i)});
        fillers[i] = next_read_id;
      end
      wait_core(20);
      if (!host_rsp_valid || first_beat_cycle.exists(fillers[0]))
        fail($sformatf("attempt %0d: the filler forwards are not waiting on host_rsp", attempt));

      // release, timed read, and the same line opened again in the same slot
      wait_media_phase();
      timed_read.addr = {base, 4'(line)};
      timed_read.id = new_read_id();
      id = timed_read.id;
      release_offset = offset;
      release_tag = tag;
      media.hold_line[tag] = 0;
      wgu_stimulus::make_group(tag, base, 16'd1 << line, 0, new_beats);
      line_beats_seen[tag] = 0;
      foreach (new_beats[i])
        write_queue.push_back(new_beats[i]);

      // one beat taken lets the read's second beat go, then the new group is written and committed while the
      // read's beats wait
      wait_core(40);
      if (release_cycle < 0 || release_tag >= 0)
        fail($sformatf("attempt %0d: the line acknowledge of tag %0d was not seen", attempt, tag));
      @(posedge clk_core);
      #0.1ns;
      rsp_ready_level = 1;
      @(posedge clk_core);
      #0.1ns;
      rsp_ready_level = 0;
      wait_line_beats(tag, 2, 2000, $sformatf("attempt %0d, the reopened slot", attempt));
      wait_core(20);
      rsp_ready_level = 1;

      answered = 0;
      for (int i = 0; i < 2000 && !answered; i++) begin
        @(posedge clk_core);
        answered = second_beat_cycle.exists(fillers[1]) &&
                   (second_beat_cycle.exists(id) || media_read_addr.exists(id));
      end
      wait_core(10);
      offsets.push_back(offset);
      if (second_beat_cycle.exists(id) && first_beat_cycle.exists(id)) begin
        forwarded.push_back(1);
        if (media_read_addr.exists(id))
          fail($sformatf("attempt %0d: read %03h was forwarded and also sent to media", attempt, id));
        if (first_beat_data[id] == new_beats[0].data || second_beat_data[id] == new_beats[1].data)
          fail($sformatf("attempt %0d: read %03h, forwarded from the released group, returned the reopened group's line",
                         attempt, id));
        else if (first_beat_data[id] != old_beats[0].data || second_beat_data[id] != old_beats[1].data)
          fail($sformatf("attempt %0d: read %03h, forwarded from the released group, returned neither group's line",
                         attempt, id));
      end else if (media_read_addr.exists(id)) begin
        forwarded.push_back(0);
        if (first_beat_cycle.exists(id) || second_beat_cycle.exists(id))
          fail($sformatf("attempt %0d: read %03h went to media and also gave a beat", attempt, id));
        if (media_read_addr[id] != timed_read.addr)
          fail($sformatf("attempt %0d: read %03h went to media at %010h, expected %010h", attempt, id,
                         media_read_addr[id], timed_read.addr));
      end else begin
        forwarded.push_back(0);
        fail($sformatf("attempt %0d: read %03h was neither forwarded nor sent to media", attempt, id));
      end

      // both groups complete, the released one first
      wait_completions(2, 4000, $sformatf("attempt %0d", attempt));
      if (completions.size() < 2 || completions[0].tag != tag || completions[1].tag != tag ||
          completions[0].status != 0 || completions[1].status != 0) begin
        fail($sformatf("attempt %0d: completions of tag %0d missing or with an error status", attempt, tag));
        done_after.push_back(-1);
      end else begin
        done_after.push_back(completions[0].cycle - release_cycle);
      end
      outcome = forwarded[attempt] ? "forwarded" : "sent to media";
      $display("attempt %0d: tag %0d, read taken %0d edges after the acknowledge, %s, completion %0d edges after it",
               attempt, tag, offset, outcome, done_after[attempt]);
    end
    media.hold_line[filler_tag] = 0;
    wait_completions(1, 4000, "filler group");

    // the boundary between forwards and media reads is the release
    last_forward = -1;
    first_media = RELEASE_FIRST_OFFSET + RELEASE_OFFSETS;
    foreach (offsets[i])
      if (forwarded[i] && offsets[i] > last_forward)
        last_forward = offsets[i];
      else if (!forwarded[i] && offsets[i] < first_media)
        first_media = offsets[i];
    landed = 0;
    foreach (offsets[i])
      landed += forwarded[i] && offsets[i] == last_forward;
    if (last_forward < 0 || first_media >= RELEASE_FIRST_OFFSET + RELEASE_OFFSETS)
      fail($sformatf("no release inside the sweep: last forward at offset %0d, first media read at %0d", last_forward,
                     first_media));
    else if (first_media != last_forward + 1)
      fail($sformatf("forwards up to offset %0d and media reads from offset %0d, so the release did not fall at one cycle",
                     last_forward, first_media));

    // with no forward pending, a fixed release gives a fixed completion
    media_done = -1;
    foreach (offsets[i])
      if (!forwarded[i] && media_done < 0)
        media_done = done_after[i];
      else if (!forwarded[i] && done_after[i] != media_done)
        fail($sformatf("attempt %0d completed %0d edges after the acknowledge, the first read to media %0d, so the release moved",
                       i, done_after[i], media_done));
    $display("%0d attempts forwarded in the cycle of their group's release (read taken %0d edges after the acknowledge, decided at the next edge)",
             landed, last_forward);
    if (landed == 0)
      fail("no forward was decided in the cycle of its group's release");
  endtask

  // A record keeps the log placement of the LOAD that gave its sequence number and index. The last beat of a
  // one-line group comes k core cycles after the LOAD access begins, for every k of the sweep, each time towards
  // a new log. Then records sealed before a LOAD leave after it, queued behind held credits and replayed after a
  // media reset.
  task automatic test_load_placement();
    int tag;
    int groups;
    int held;
    int checked;
    start_unit();
    configure(1024);
    write_log(random_log());
    load_log();
    settle();
    wait_status(3'b111);
    log_check = 1;

    tag = 1;
    groups = 0;
    for (int i = 0; i < 3; i++) begin
      push_logged_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(2));
      tag = next_tag(tag);
      groups++;
    end
    wait_completions(3, 2000, "groups in the first log");

    for (int k = 0; k < LOAD_SWEEP_CYCLES; k++) begin
      record_group_t timed;
      int line;

      // groups in the old log, and the timed group opened
      record_step = $sformatf("k %0d: ", k);
      completions.delete();
      for (int i = 0; i < k % 3; i++) begin
        push_logged_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(1 + i));
        tag = next_tag(tag);
      end
      line = $urandom_range(15);
      timed.tag = 5'(tag);
      timed.base = wgu_stimulus::random_base();
      timed.lines = 16'd1 << line;
      record_groups.push_back(timed);
      push_beat(tag, timed.base, timed.lines, line, 0, 1);
      tag = next_tag(tag);
      groups += k % 3 + 1;
      wait_writes_taken(400, $sformatf("k %0d, groups before the LOAD", k));

      // new log, then LOAD with the group's last beat k cycles into the access
      write_log(random_log());
      fork
        load_log();
        begin
          @(posedge pclk);
          wait_core(k);
          push_beat(int'(timed.tag), timed.base, timed.lines, line, 1, 0);
        end
      join
      wait_completions(k % 3 + 1, 2000, $sformatf("k %0d", k));
      foreach (completions[i])
        if (completions[i].status != 0)
          fail($sformatf("k %0d: tag %0d ended with status %0d", k, completions[i].tag, completions[i].status));
    end

    // records queued behind held write credits across a LOAD
    record_step = "queued across a LOAD: ";
    completions.delete();
    media.hold_write_credits = 1;
    line_beats_seen[tag] = 0;
    push_logged_group(tag, wgu_stimulus::random_base(), 16'hffff);
    wait_core(400);
    if (line_beats_seen[tag] >= 32)
      fail("a 16-line group was written with the write credits held");
    tag = next_tag(tag);
    checked = records_checked;
    for (int i = 0; i < 2; i++) begin
      push_logged_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(1));
      tag = next_tag(tag);
    end
    groups += 3;
    wait_writes_taken(400, "groups behind held credits");
    wait_core(100);
    write_log(random_log());
    load_log();
    settle();
    if (records_checked != checked)
      fail($sformatf("%0d records left with the write credits used up, so they did not queue across the LOAD",
                     records_checked - checked));
    media.hold_write_credits = 0;
    wait_completions(3, 4000, "groups behind held credits");

    // a record replayed after a media reset across a LOAD
    record_step = "replayed across a LOAD: ";
    completions.delete();
    held = tag;
    tag = next_tag(tag);
    checked = records_checked;
    media.hold_record[held] = 1;
    push_logged_group(held, wgu_stimulus::random_base(), wgu_stimulus::random_lines(1));
    groups++;
    for (int i = 0; i < 2000 && records_checked == checked; i++)
      @(posedge clk_core);
    write_log(random_log());
    load_log();
    settle();
    replays_expected = 1;
    @(posedge clk_core);
    #0.3ns;
    rst_media_n = 0;
    #100ns;
    rst_media_n = 1;
    wait_core(400);
    media.hold_record[held] = 0;
    wait_completions(1, 4000, "the group replayed across a LOAD");
    replays_expected = 0;
    if (records_replayed != 1)
      fail($sformatf("%0d records replayed after the media reset, expected 1", records_replayed));

    wait_media_idle(2000);
    if (records_checked != groups || record_groups.size() != 0)
      fail($sformatf("%0d records checked for %0d groups, %0d groups without a record", records_checked, groups,
                     record_groups.size()));
    $display("%0d records in %0d logs", records_checked, logs.size());
  endtask

  // Every register write during a core reset ends as at any other time, and the core takes the value with the
  // reload after the reset, a LOAD too. Each register is written in a reset of its own, five pclk cycles after
  // rst_core_n falls.
  task automatic test_apb_write_core_reset();
    logic [11:0] registers [9];
    string names [9];
    bit write_ended;
    int tag;
    registers = '{REG_CTRL, REG_SEQ_START, REG_LOG_BASE_LO, REG_LOG_BASE_HI, REG_LOG_INDEX, REG_LOG_SLOTS,
                  REG_TIMEOUT, REG_OPEN_LIMIT, REG_LOAD};
    names = '{"CTRL", "SEQ_START", "LOG_BASE_LO", "LOG_BASE_HI", "LOG_INDEX", "LOG_SLOTS", "TIMEOUT", "OPEN_LIMIT",
              "LOAD"};
    start_unit();
    configure(1024);
    write_log(random_log());
    load_log();
    settle();
    wait_status(3'b111);
    log_check = 1;
    tag = 1;

    foreach (registers[r]) begin
      logic [31:0] value;
      logic [31:0] rdata;
      bit error;
      int groups;
      int checked;
      real rose_ns;

      // the value, and the log that the next LOAD takes
      value = 0;
      case (registers[r])
        REG_SEQ_START: begin
          value = $urandom;
          log_registers.sequence_start = value;
        end
        REG_LOG_BASE_LO: begin
          value = $urandom;
          log_registers.base[31:0] = value;
        end
        REG_LOG_BASE_HI: begin
          value = $urandom_range(511);
          log_registers.base[40:32] = value[8:0];
        end
        REG_LOG_INDEX: begin
          value = $urandom_range(log_registers.slots - 1);
          log_registers.index = value;
        end
        REG_LOG_SLOTS: begin
          reg_write(REG_LOG_INDEX, 63);
          log_registers.index = 63;
          value = 64;
          log_registers.slots = 64;
        end
        REG_TIMEOUT, REG_OPEN_LIMIT, REG_LOAD: value = 1;
        default: value = 0;
      endcase
      if (registers[r] == REG_LOAD)
        write_log(random_log());
      settle();

      // the write, five pclk cycles into a 3 us core reset
      record_step = $sformatf("%s written in the core reset: ", names[r]);
      write_ended = 0;
      fork
        begin
          @(posedge clk_core);
          #0.3ns;
          rst_core_n = 0;
          #(RESET_WRITE_NS * 1ns);
          @(posedge clk_core);
          #0.6ns;
          rst_core_n = 1;
        end
        begin
          @(negedge rst_core_n);
          repeat (4) @(posedge pclk);
          if (registers[r] == REG_LOAD)
            logs.push_back(log_registers);
          apb_access(1, registers[r], value, rdata, error);
          write_ended = 1;
          if (error)
            fail($sformatf("write of %s during the core reset ended with slverr", names[r]));
          if (apb_waits > WRITE_WAIT_LIMIT || rst_core_n)
            fail($sformatf("write of %s during the core reset took %0d pclk cycles of access phase, expected at most %0d",
                           names[r], apb_waits, WRITE_WAIT_LIMIT));
        end
        begin
          @(negedge rst_core_n);
          repeat (7 + WRITE_WAIT_LIMIT) @(posedge pclk);
          #1ns;
          if (!write_ended)
            fail($sformatf("write of %s during the core reset still waits after %0d pclk cycles of access phase",
                           names[r], WRITE_WAIT_LIMIT));
        end
      join
      rose_ns = $realtime;
      wait_ports_open("a core reset");
      $display("%s written during the core reset in %0d pclk cycles of access phase, host ports open %0d ns after the reset",
               names[r], apb_waits, int'($realtime - rose_ns));

      // the reload after the reset
      case (registers[r])
        REG_CTRL: begin
          wait_status(3'b100);
          reg_read(REG_CTRL, rdata);
          if (rdata[0] != 0)
            fail($sformatf("CTRL reads %08h after the core reset, written 0 during it", rdata));
          load_log();
          reg_write(REG_CTRL, 1);
        end
        REG_LOAD: ;
        default: load_log();
      endcase
      settle();
      wait_status(3'b111);

      // the new TIMEOUT aborts a group, and the new OPEN_LIMIT holds back a second group
      completions.delete();
      if (registers[r] == REG_TIMEOUT) begin
        logic [35:0] base;
        logic [15:0] lines;
        int age;
        int limit;
        base = wgu_stimulus::random_base();
        lines = wgu_stimulus::random_lines(2);
        push_beat(tag, base, lines, lowest_line(lines), 0, 1);
        limit = 64 + ABORT_SPREAD + GROUPS + DONE_SLACK_CYCLES;
        wait_completions(1, limit + 100, "a group opened under the TIMEOUT written in the core reset");
        if (completions.size() > 0) begin
          age = completions[0].cycle - open_cycle[tag];
          if (completions[0].status != 1 || age < 64 || age > limit)
            fail($sformatf("tag %0d opened under TIMEOUT 1 completed with status %0d %0d cycles after its opening beat, expected status 1 after 64 to %0d",
                           tag, completions[0].status, age, limit));
        end
        tag = next_tag(tag);
        reg_write(REG_TIMEOUT, 1024);
        settle();
        completions.delete();
      end
      if (registers[r] == REG_OPEN_LIMIT) begin
        int held;
        held = tag;
        media.hold_record[held] = 1;
        push_logged_group(held, wgu_stimulus::random_base(), wgu_stimulus::random_lines(1));
        tag = next_tag(tag);
        wait_writes_taken(200, "the group under OPEN_LIMIT 1");
        push_logged_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(2));
        tag = next_tag(tag);
        wait_core(300);
        if (completions.size() != 0 || write_queue.size() == 0)
          fail($sformatf("a second group was taken under OPEN_LIMIT 1 (%0d completions, %0d beats waiting)",
                         completions.size(), write_queue.size()));
        media.hold_record[held] = 0;
        wait_completions(2, 2000, "groups under OPEN_LIMIT 1");
        reg_write(REG_OPEN_LIMIT, 0);
        settle();
        completions.delete();
      end

      // records in the log of the LOAD after the reset, or during it
      checked = records_checked;
      groups = registers[r] == REG_LOG_SLOTS ? 2 : 1;
      for (int i = 0; i < groups; i++) begin
        push_logged_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(1 + i));
        tag = next_tag(tag);
      end
      wait_completions(groups, 2000, $sformatf("groups after the write of %s", names[r]));
      foreach (completions[i])
        if (completions[i].status != 0)
          fail($sformatf("after the write of %s: tag %0d ended with status %0d", names[r], completions[i].tag,
                         completions[i].status));
      wait_media_idle(2000);
      if (records_checked - checked != groups)
        fail($sformatf("%0d records after the write of %s, expected %0d", records_checked - checked, names[r], groups));
    end
  endtask

  // With no read credit in the unit and reads queued towards media, one credit is sampled a few clk_media edges
  // before rst_core_n falls. No request may leave from the third edge after the fall, where the media domain is
  // held, and the reads lost with the reset are never requested.
  task automatic test_media_read_core_reset();
    logic [11:0] pushed[$];
    start_unit();
    configure(1024);
    media.hold_read_credits = 1;
    read_loss_check = 1;

    // the initial credits used up
    for (int i = 0; i < media.read_credits; i++)
      push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))});
    wait_core(300);
    if (media_reads != media.read_credits)
      fail($sformatf("%0d media reads for %0d initial credits", media_reads, media.read_credits));

    for (int step = 0; step < READ_RESET_STEPS; step++) begin
      int gap;
      int queued;
      gap = step % 4;

      // reads queued with no credit held
      pushed.delete();
      for (int i = 0; i < 4; i++) begin
        push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))});
        pushed.push_back(next_read_id);
      end
      wait_core(200);
      lost_reads.delete();
      foreach (pushed[i])
        if (!media_read_addr.exists(int'(pushed[i])))
          lost_reads[int'(pushed[i])] = 1;
      queued = lost_reads.size();
      if (read_queue.size() != 0 || queued < 3)
        fail($sformatf("step %0d: %0d reads queued towards media, %0d not taken by the host port", step, queued,
                       read_queue.size()));

      // one credit sampled gap edges before the last edge ahead of the fall
      @(posedge clk_media);
      #0.2ns;
      media.read_credits_released = 1;
      repeat (2 + gap) @(posedge clk_media);
      #(0.2ns + 0.7ns * (step / 4));
      rst_core_n = 0;
      #20ns;
      write_queue.delete();
      read_queue.delete();
      host_wr_valid = 0;
      host_rd_valid = 0;
      #130ns;
      @(posedge clk_core);
      #0.6ns;
      rst_core_n = 1;
      if (media.read_credits_released != 0)
        fail($sformatf("step %0d: the credit was not returned", step));
      wait_ports_open("a core reset");
      $display("step %0d: credit sampled %0d clk_media edges ahead of the last edge before the fall, %0d of %0d queued reads requested before the media domain was held",
               step, gap, queued - lost_reads.size(), queued);
      reg_write(REG_SEQ_START, $urandom);
      reg_write(REG_LOAD, 1);
      settle();
      wait_status(3'b111);
    end

    // no lost read later either, once credits flow again
    media.hold_read_credits = 0;
    wait_core(500);
  endtask

  // The media reset clears the count of unacknowledged writes, so a core reset inside it ends once the settings
  // are reloaded. First at power-up, with the media reset released 3 to 5 us after the other two, then three
  // times with the unit running.
  task automatic test_ports_media_reset();
    int tag;
    real rose_ns;
    int media_release_ns;

    // power-up with the controller in training
    #120ns;
    rst_core_n = 1;
    rose_ns = $realtime;
    #10ns;
    presetn = 1;
    media_release_ns = 5 * $urandom_range(1000, 600);
    fork
      begin
        #(media_release_ns * 1ns);
        rst_media_n = 1;
      end
      begin
        wait_ready_since(rose_ns);
        if (!host_wr_ready)
          fail($sformatf("host_wr_ready still 0 %0d ns after rst_core_n rose at power-up, with rst_media_n low",
                         int'($realtime - rose_ns)));
        else if (rst_media_n)
          fail("host_wr_ready rose only after rst_media_n at power-up");
        else
          $display("power-up: host ports open %0d ns after rst_core_n rose, rst_media_n low for %0d ns more",
                   int'($realtime - rose_ns), int'(rose_ns + 10 + media_release_ns - $realtime));

        // configured and written into staging while the media reset lasts
        configure(1024);
        completions.delete();
        push_group(1, wgu_stimulus::random_base(), wgu_stimulus::random_lines(2));
        wait_writes_taken(200, "power-up, a group during the media reset");
        if (rst_media_n)
          fail("power-up: the media reset ended before the check");
      end
    join
    wait_completions(1, 4000, "power-up, the group after the media reset");
    if (completions.size() > 0 && (completions[0].tag != 1 || completions[0].status != 0))
      fail($sformatf("power-up: completion of tag %0d status %0d, expected tag 1 committed", completions[0].tag,
                     completions[0].status));

    tag = 2;
    for (int round = 0; round < TRAINING_RESETS; round++) begin
      // traffic, then the media reset with a core reset 50 cycles into it
      for (int i = 0; i < 4; i++) begin
        push_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(4));
        tag = next_tag(tag);
      end
      push_read({wgu_stimulus::random_base(), 4'($urandom_range(15))});
      wait_core(40);
      @(posedge clk_core);
      #0.3ns;
      rst_media_n = 0;
      wait_core(50);
      #0.3ns;
      rst_core_n = 0;
      #20ns;
      write_queue.delete();
      read_queue.delete();
      host_wr_valid = 0;
      host_rd_valid = 0;
      #80ns;
      @(posedge clk_core);
      #0.6ns;
      rst_core_n = 1;
      rose_ns = $realtime;

      fork
        begin
          #(RESET_WRITE_NS * 1ns);
          rst_media_n = 1;
        end
        begin
          wait_ready_since(rose_ns);
          if (!host_wr_ready)
            fail($sformatf("round %0d: host_wr_ready still 0 %0d ns after the core reset, with rst_media_n low", round,
                           int'($realtime - rose_ns)));
          else if (rst_media_n)
            fail($sformatf("round %0d: host_wr_ready rose only after rst_media_n", round));
          else
            $display("round %0d: host ports open %0d ns after the core reset, inside the media reset", round,
                     int'($realtime - rose_ns));

          // a group taken during the media reset
          reg_write(REG_SEQ_START, $urandom);
          reg_write(REG_LOAD, 1);
          settle();
          wait_status(3'b111);
          completions.delete();
          push_group(tag, wgu_stimulus::random_base(), wgu_stimulus::random_lines(2));
          wait_writes_taken(200, $sformatf("round %0d, a group during the media reset", round));
          if (rst_media_n)
            fail($sformatf("round %0d: the media reset ended before the check", round));
        end
      join
      wait_completions(1, 4000, $sformatf("round %0d, the group after the media reset", round));
      if (completions.size() > 0 && (completions[0].tag != 5'(tag) || completions[0].status != 0))
        fail($sformatf("round %0d: completion of tag %0d status %0d, expected tag %0d committed", round,
                       completions[0].tag, completions[0].status, tag));
      tag = next_tag(tag);
      wait_core(200);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "done_full";
    foreach (record_seen[i]) begin
      record_seen[i] = 0;
      line_beats_seen[i] = 0;
    end
    case (test_name)
      "done_full": test_done_full();
      "timeout_write": test_timeout_write();
      "rates": test_rates();
      "return_path": test_return_path();
      "first_commit": test_first_commit();
      "forward_at_release": test_forward_at_release();
      "load_placement": test_load_placement();
      "apb_write_core_reset": test_apb_write_core_reset();
      "media_read_core_reset": test_media_read_core_reset();
      "ports_media_reset": test_ports_media_reset();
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
