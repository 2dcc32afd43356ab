module wgu_media_ack (
  // media side
  input  logic       clk_media,
  input  logic       media_clear,
  input  logic       test_enable,
  input  logic       rst_media,
  input  logic       media_ack_valid,
  input  logic       media_ack_log,
  input  logic [4:0] media_ack_tag,
  output logic       ack_pulse,

  // core side
  input  logic       clk_core,
  input  logic       core_clear,
  output logic       ack_valid,
  output logic       ack_log,
  output logic [4:0] ack_tag
);

  logic       port_log;
  logic [4:0] port_tag;
  logic       push;
  logic       full;
  logic       empty;
  logic [5:0] pop_data;

  // port registers, cleared by the media reset alone
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      ack_pulse <= 1'b0;
      port_log <= 1'b0;
      port_tag <= '0;
    end else begin
      ack_pulse <= media_ack_valid;
      port_log <= media_ack_log;
      port_tag <= media_ack_tag;
    end
  end

  // no ready is needed because the core drains one a cycle, faster than acknowledges arrive
  assign push = ack_pulse & ~media_clear & ~full;

  wgu_async_fifo #(
    .WIDTH      (6),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .write_clk   (clk_media),
    .write_clear (media_clear),
    .test_enable (test_enable),
    .push        (push),
    .push_data   ({port_log, port_tag}),
    .full        (full),
    .read_clk    (clk_core),
    .read_clear  (core_clear),
    .pop         (~empty),
    .pop_data    (pop_data),
    .empty       (empty)
  );

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      ack_valid <= 1'b0;
      ack_log <= 1'b0;
      ack_tag <= '0;
    end else begin
      ack_valid <= ~empty;
      {ack_log, ack_tag} <= pop_data;
    end
  end

endmodule
