module wgu_media_read (
  // core side
  input  logic        clk_core,
  input  logic        core_clear,
  input  logic        test_enable,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [45:6] push_addr,
  input  logic [11:0] push_id,
  output logic        dropped_valid,
  output logic [4:0]  dropped_count,

  // media side
  input  logic        clk_media,
  input  logic        media_clear,
  input  logic        rst_media,
  output logic        media_rd_valid,
  input  logic        media_rd_credit,
  output logic [45:6] media_rd_addr,
  output logic [11:0] media_rd_id
);

  localparam int ENTRY_WIDTH = 52;

  logic                   accept;
  logic [4:0]             write_binary;
  logic [4:0]             write_binary_next;
  logic [4:0]             write_gray;
  logic [4:0]             write_gray_next;
  logic [4:0]             read_gray_in_core;
  logic [4:0]             read_binary_in_core;
  logic                   full;
  logic                   clear_seen;

  logic [ENTRY_WIDTH-1:0] entries [16];

  // The store is read through a function that takes it whole, so that no tool takes it for a memory, which
  // could not have a write clock for each entry.
  function automatic logic [ENTRY_WIDTH-1:0] entry_at(input logic [ENTRY_WIDTH-1:0] store [16],
                                                      input logic [3:0] index);
    return store[index];
  endfunction

  logic [4:0]             write_gray_in_media;
  logic [4:0]             read_binary;
  logic [4:0]             read_binary_next;
  logic [4:0]             read_gray;
  logic [4:0]             read_gray_next;
  logic                   empty;
  logic                   send;
  logic [1:0]             credit_delay;
  logic                   credit_in;
  logic [5:0]             credits;

  // core side
  assign push_ready = ~full & ~core_clear;
  assign accept = push_valid & push_ready;
  assign write_binary_next = write_binary + {4'd0, accept};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= write_gray_next == {~read_gray_in_core[4:3], read_gray_in_core[2:0]};
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : request_entry
    logic entry_clk;

    wgu_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (accept & (write_binary[3:0] == 4'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= {push_addr, push_id};
    end
  end

  wgu_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk      (clk_core),
    .rst      (core_clear),
    .async_in (read_gray),
    .sync_out (read_gray_in_core)
  );

  // count requests lost to a clear in its first cycle, before the pointers drop
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_gray_to_binary
    assign read_binary_in_core[bit_index] = ^read_gray_in_core[4:bit_index];
  end

  always_ff @(posedge clk_core) begin
    clear_seen <= core_clear;
  end

  assign dropped_valid = core_clear & ~clear_seen;
  assign dropped_count = write_binary - read_binary_in_core;

  // media side
  assign send = ~media_clear & ~empty & (credits != 6'd0);
  assign read_binary_next = read_binary + {4'd0, send};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge clk_media) begin
    if (media_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= read_gray_next == write_gray_in_media;
    end
  end

  wgu_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk      (clk_media),
    .rst      (media_clear),
    .async_in (write_gray),
    .sync_out (write_gray_in_media)
  );

  // credit pulses, delayed by the two cycles of the reset synchronizer as on the write port
  always_ff @(posedge clk_media) begin
    credit_delay <= {credit_delay[0], media_rd_credit};
  end

  // port registers and credits, cleared by the media reset alone
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      credit_in <= 1'b0;
      credits <= '0;
      media_rd_valid <= 1'b0;
      media_rd_addr <= '0;
      media_rd_id <= '0;
    end else begin
      credit_in <= credit_delay[1];
      credits <= credits + {5'd0, credit_in} - {5'd0, send};
      media_rd_valid <= send;
      if (send) begin
        {media_rd_addr, media_rd_id} <= entry_at(entries, read_binary[3:0]);
      end
    end
  end

endmodule
