`timescale 1ns/1ps

module wgu_xcheck_tb;

  logic         clk_core = 1'b0;
  logic         clk_media = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_media_n = 1'b0;
  logic         presetn = 1'b0;

  logic         host_wr_valid = 1'b0;
  logic         host_wr_ready;
  logic [45:5]  host_wr_addr = '0;
  logic [4:0]   host_wr_tag = '0;
  logic         host_wr_open = 1'b0;
  logic [15:0]  host_wr_lines = '0;
  logic [255:0] host_wr_data = '0;
  logic         host_rd_valid = 1'b0;
  logic         host_rd_ready;
  logic [45:6]  host_rd_addr = '0;
  logic [11:0]  host_rd_id = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b1;
  logic [11:0]  host_rsp_id;
  logic         host_rsp_last;
  logic [255:0] host_rsp_data;
  logic         host_done_valid;
  logic         host_done_ready = 1'b1;
  logic [4:0]   host_done_tag;
  logic [1:0]   host_done_status;
  logic [287:0] return_in = '0;
  logic [287:0] return_out;
  logic         media_wr_valid;
  logic         media_wr_credit = 1'b0;
  logic [45:5]  media_wr_addr;
  logic         media_wr_log;
  logic [4:0]   media_wr_tag;
  logic [255:0] media_wr_data;
  logic         media_rd_valid;
  logic         media_rd_credit = 1'b0;
  logic [45:6]  media_rd_addr;
  logic [11:0]  media_rd_id;
  logic         media_ack_valid = 1'b0;
  logic         media_ack_log = 1'b0;
  logic [4:0]   media_ack_tag = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  always #0.5 clk_core = ~clk_core;
  always #0.625 clk_media = ~clk_media;
  always #5 pclk = ~pclk;

  wgu dut (.*);

  // watched from the time each domain's reset has acted
  logic watch_core = 1'b0;
  logic watch_media = 1'b0;
  logic watch_apb = 1'b0;
  int   unknowns = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("XCHECK unknown %s = %b at %0t", name, value, $time);
    end
  endtask

  always @(posedge clk_core) begin
    if (watch_core) begin
      report_unknown("host_wr_ready", {31'b0, host_wr_ready});
      report_unknown("host_rd_ready", {31'b0, host_rd_ready});
      report_unknown("host_rsp_valid", {31'b0, host_rsp_valid});
      report_unknown("host_done_valid", {31'b0, host_done_valid});
      report_unknown("return_out[31:0]", return_out[31:0]);
      report_unknown("scan_out", {12'b0, scan_out});
    end
  end

  always @(posedge clk_media) begin
    if (watch_media) begin
      report_unknown("media_wr_valid", {31'b0, media_wr_valid});
      report_unknown("media_rd_valid", {31'b0, media_rd_valid});
    end
  end

  always @(posedge pclk) begin
    if (watch_apb) begin
      report_unknown("apb_ready", {31'b0, apb_ready});
      report_unknown("apb_slverr", {31'b0, apb_slverr});
    end
  end

  task automatic apb_read(input logic [11:0] addr);
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_addr <= addr;
    apb_write <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    report_unknown("apb_rdata", apb_rdata);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  // the core leaves reset before presetn, then the media domain, then the apb domain
  initial begin
    #100;
    watch_core = 1'b1;
    watch_media = 1'b1;
    watch_apb = 1'b1;
    #100 rst_core_n = 1'b1;
    #150 rst_media_n = 1'b1;
    #200 presetn = 1'b1;
    #500;
    apb_read(12'h004);
    apb_read(12'h040);
    #2000;
    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", unknowns);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
