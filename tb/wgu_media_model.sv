module wgu_media_model (
  input  logic         clk_media,
  input  logic         rst_media_n,
  input  logic         rst_core_n,

  input  logic         media_wr_valid,
  output logic         media_wr_credit,
  input  logic [45:5]  media_wr_addr,
  input  logic         media_wr_log,
  input  logic [4:0]   media_wr_tag,

  input  logic         media_rd_valid,
  output logic         media_rd_credit,

  output logic         media_ack_valid,
  output logic         media_ack_log,
  output logic [4:0]   media_ack_tag,
  output logic         media_ack_stale
);

  // controller settings, in clk_media cycles
  int write_credits = 32;
  int write_credit_latency = 12;
  int read_credits = 16;
  int read_credit_latency = 20;
  int ack_latency = 40;
  int ack_window = 4;
  logic [31:0] hold_record = '0;
  logic [31:0] hold_line = '0;
  bit quiet = 0;
  bit hold_read_credits = 0;
  bit hold_write_credits = 0;
  int write_credits_released = 0;
  int read_credits_released = 0;
  int initial_delay = 0;

  typedef struct {
    int due;
    bit log;
    logic [4:0] tag;
    int generation;
    bit injected;
  } ack_t;

  ack_t acks[$];
  int write_credit_due[$];
  int read_credit_due[$];
  int initial_write = 0;
  int initial_read = 0;
  int initial_wait = 0;
  int cycle = 0;
  int generation = 0;
  int outstanding = 0;
  int write_credits_held = 0;
  int read_credits_held = 0;
  int errors = 0;
  int acks_sent = 0;
  bit in_reset = 1;

  // one acknowledge driven in the next cycle whatever the controller's state, for checks at a given edge
  bit forced_ack = 0;
  bit forced_log = 0;
  logic [4:0] forced_tag = '0;

  initial begin
    media_wr_credit = 0;
    media_rd_credit = 0;
    media_ack_valid = 0;
    media_ack_log = 0;
    media_ack_tag = '0;
    media_ack_stale = 0;
  end

  always @(negedge rst_core_n)
    generation++;

  function automatic bit held(ack_t ack);
    return ack.log ? hold_record[ack.tag] : hold_line[ack.tag];
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t ns: media controller: %s", $realtime, message);
    $error("%s", message);
  endfunction

  always @(posedge clk_media) begin
    cycle++;
    media_wr_credit <= 0;
    media_rd_credit <= 0;
    media_ack_valid <= 0;
    media_ack_stale <= 0;

    if (!rst_media_n) begin
      // the controller loses its queue with the reset
      acks.delete();
      write_credit_due.delete();
      read_credit_due.delete();
      outstanding = 0;
      write_credits_held = 0;
      read_credits_held = 0;
      initial_write = write_credits;
      initial_read = read_credits;
      initial_wait = initial_delay;
      in_reset = 1;
    end else begin
      in_reset = 0;

      // writes received
      if (media_wr_valid) begin
        if (write_credits_held == 0)
          fail("media write beat without a credit");
        write_credits_held--;
        write_credit_due.push_back(cycle + write_credit_latency);
        if (media_wr_log || media_wr_addr[5]) begin
          ack_t ack;
          ack.due = cycle + ack_latency;
          ack.log = media_wr_log;
          ack.tag = media_wr_tag;
          ack.generation = rst_core_n ? generation : -1;
          ack.injected = 0;
          acks.push_back(ack);
          outstanding++;
        end
      end
      if (media_rd_valid) begin
        if (read_credits_held == 0)
          fail("media read request without a credit");
        read_credits_held--;
        read_credit_due.push_back(cycle + read_credit_latency);
      end

      // credit returns, one pulse a cycle, the initial ones after initial_delay cycles
      if (initial_wait > 0)
        initial_wait--;
      if (initial_wait == 0 && initial_write > 0) begin
        initial_write--;
        media_wr_credit <= 1;
        write_credits_held++;
      end else if (write_credit_due.size() > 0 && write_credit_due[0] <= cycle &&
                   (!hold_write_credits || write_credits_released > 0)) begin
        void'(write_credit_due.pop_front());
        media_wr_credit <= 1;
        write_credits_held++;
        if (hold_write_credits)
          write_credits_released--;
      end
      if (initial_wait == 0 && initial_read > 0) begin
        initial_read--;
        media_rd_credit <= 1;
        read_credits_held++;
      end else if (read_credit_due.size() > 0 && read_credit_due[0] <= cycle &&
                   (!hold_read_credits || read_credits_released > 0)) begin
        void'(read_credit_due.pop_front());
        media_rd_credit <= 1;
        read_credits_held++;
        if (hold_read_credits)
          read_credits_released--;
      end

      // acknowledges in a random order within a window of due ones
      if (!quiet && !forced_ack) begin
        int eligible[$];
        eligible.delete();
        foreach (acks[i])
          if (acks[i].due <= cycle && !held(acks[i]) && eligible.size() < ack_window)
            eligible.push_back(i);
        if (eligible.size() > 0) begin
          int pick;
          pick = eligible[$urandom_range(eligible.size() - 1)];
          media_ack_valid <= 1;
          media_ack_log <= acks[pick].log;
          media_ack_tag <= acks[pick].tag;
          media_ack_stale <= acks[pick].generation != generation;
          if (!acks[pick].injected)
            outstanding--;
          acks.delete(pick);
          acks_sent++;
        end
      end
    end

    if (forced_ack) begin
      media_ack_valid <= 1;
      media_ack_log <= forced_log;
      media_ack_tag <= forced_tag;
      forced_ack = 0;
      acks_sent++;
    end
  end

  function automatic int pending_acks();
    return acks.size();
  endfunction

  // an acknowledge that matches no write
  function automatic void inject_ack(bit log, logic [4:0] tag);
    ack_t ack;
    ack.due = cycle;
    ack.log = log;
    ack.tag = tag;
    ack.generation = generation;
    ack.injected = 1;
    acks.push_back(ack);
  endfunction

  function automatic void present_ack(bit log, logic [4:0] tag);
    forced_ack = 1;
    forced_log = log;
    forced_tag = tag;
  endfunction

endmodule
