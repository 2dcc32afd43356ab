`timescale 1ns/1ps

module wgu_scan_tb;

  localparam int CHAINS = 20;
  localparam int CYCLES = 3000;
  localparam int LONGEST = 2000;

  logic clk = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  logic         host_wr_ready;
  logic         host_rd_ready;
  logic         host_rsp_valid;
  logic [11:0]  host_rsp_id;
  logic         host_rsp_last;
  logic [255:0] host_rsp_data;
  logic         host_done_valid;
  logic [4:0]   host_done_tag;
  logic [1:0]   host_done_status;
  logic [287:0] return_out;
  logic         media_wr_valid;
  logic [45:5]  media_wr_addr;
  logic         media_wr_log;
  logic [4:0]   media_wr_tag;
  logic [255:0] media_wr_data;
  logic         media_rd_valid;
  logic [45:6]  media_rd_addr;
  logic [11:0]  media_rd_id;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  always #5 clk = ~clk;

  // every clock of the shift mode runs at 10 ns, resets straight from their pins
  wgu dut (
    .clk_core (clk), .clk_media (clk), .pclk (clk),
    .rst_core_n (1'b1), .rst_media_n (1'b1), .presetn (1'b1),
    .host_wr_valid (1'b0), .host_wr_ready, .host_wr_addr ('0), .host_wr_tag ('0), .host_wr_open (1'b0),
    .host_wr_lines ('0), .host_wr_data ('0),
    .host_rd_valid (1'b0), .host_rd_ready, .host_rd_addr ('0), .host_rd_id ('0),
    .host_rsp_valid, .host_rsp_ready (1'b1), .host_rsp_id, .host_rsp_last, .host_rsp_data,
    .host_done_valid, .host_done_ready (1'b1), .host_done_tag, .host_done_status,
    .return_in ('0), .return_out,
    .media_wr_valid, .media_wr_credit (1'b0), .media_wr_addr, .media_wr_log, .media_wr_tag, .media_wr_data,
    .media_rd_valid, .media_rd_credit (1'b0), .media_rd_addr, .media_rd_id,
    .media_ack_valid (1'b0), .media_ack_log (1'b0), .media_ack_tag ('0),
    .apb_sel (1'b0), .apb_enable (1'b0), .apb_write (1'b0), .apb_addr ('0), .apb_wdata ('0),
    .apb_rdata, .apb_ready, .apb_slverr,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // one pseudo-random stream per chain, recorded with what comes out
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] state [CHAINS];

  initial begin
    int lag [CHAINS];
    int total;
    int failed;
    int flops;

    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: the scan flop count is not given (+flops=N)");
      $fatal(1);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
    end

    // a chain of n flops shows its input n cycles later, inverted if n is odd
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lag[chain] = -1;
      for (int candidate = 1; candidate <= LONGEST && lag[chain] < 0; candidate++) begin
        bit same;
        bit inverse;
        same = 1'b1;
        inverse = 1'b1;
        for (int cycle = LONGEST + 1; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== sent[cycle - candidate][chain])
            same = 1'b0;
          if (seen[cycle][chain] !== ~sent[cycle - candidate][chain])
            inverse = 1'b0;
        end
        if (same || inverse)
          lag[chain] = candidate;
      end
      if (lag[chain] < 0) begin
        $display("SCAN chain %0d does not shift", chain);
        failed++;
      end else begin
        $display("SCAN chain %0d shifts through %0d flops", chain, lag[chain]);
        total += lag[chain];
      end
    end

    if (failed == 0 && total != flops) begin
      $display("SCAN chains hold %0d flops, the netlist has %0d", total, flops);
      failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d faults", failed);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
