module wgu_media_write (
  // core side
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         core_clear,
  input  logic         test_enable,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [255:0] push_data,
  input  logic [45:5]  push_addr,
  input  logic         push_log,
  input  logic [4:0]   push_tag,
  output logic         core_unacked_zero,

  // media side
  input  logic         clk_media,
  input  logic         media_clear,
  input  logic         rst_media,
  input  logic         ack_pulse,
  output logic         media_wr_valid,
  input  logic         media_wr_credit,
  output logic [45:5]  media_wr_addr,
  output logic         media_wr_log,
  output logic [4:0]   media_wr_tag,
  output logic [255:0] media_wr_data
);

  localparam int HEADER_WIDTH = 47;

  logic                    accept;
  logic [6:0]              write_binary;
  logic [6:0]              write_binary_next;
  logic [6:0]              write_gray;
  logic [6:0]              write_gray_next;
  logic [6:0]              write_gray_published;
  logic [6:0]              read_gray_in_core;
  logic                    full;
  logic                    full_next;

  logic                    stage_valid;
  logic [5:0]              stage_index;
  logic [255:0]            stage_data;
  logic [HEADER_WIDTH-1:0] stage_header;

  logic [HEADER_WIDTH-1:0] headers [64];

  logic [6:0]              write_gray_in_media;
  logic [6:0]              read_binary;
  logic [6:0]              read_binary_next;
  logic [6:0]              read_gray;
  logic [6:0]              read_gray_next;
  logic                    fifo_empty;
  logic                    fetch;
  logic                    fetch_pending;
  logic [HEADER_WIDTH-1:0] fetch_header;
  logic [255:0]            fetch_data;

  logic [255:0]            buffer_data [4];
  logic [HEADER_WIDTH-1:0] buffer_header [4];
  logic [1:0]              buffer_write_index;
  logic [1:0]              buffer_read_index;
  logic [2:0]              buffer_count;
  logic [2:0]              buffer_count_next;

  logic [255:0]            head_data;
  logic [45:5]             head_addr;
  logic                    head_log;
  logic [4:0]              head_tag;
  logic                    head_pair;
  logic                    head_ready;
  logic                    credit_ok;
  logic                    start;
  logic                    send;
  logic                    line_open;

  logic [1:0]              credit_delay;
  logic                    credit_in;
  logic [5:0]              credits;
  logic [9:0]              unacked_count;
  logic [9:0]              unacked_count_next;
  logic                    unacked_increment;
  logic                    unacked_decrement;
  logic                    unacked_zero;

  // Each store is read through a function that takes it whole, so that no tool takes it for a memory, which
  // could not have a write clock for each entry.
  function automatic logic [HEADER_WIDTH-1:0] header_at(input logic [HEADER_WIDTH-1:0] store [64],
                                                       input logic [5:0] index);
    return store[index];
  endfunction

  function automatic logic [255:0] buffered_data_at(input logic [255:0] store [4], input logic [1:0] index);
    return store[index];
  endfunction

  function automatic logic [HEADER_WIDTH-1:0] buffered_header_at(input logic [HEADER_WIDTH-1:0] store [4],
                                                                input logic [1:0] index);
    return store[index];
  endfunction

  // core side pointer
  assign push_ready = ~full & ~core_clear;
  assign accept = push_valid & push_ready;
  assign write_binary_next = write_binary + {6'd0, accept};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = write_gray_next == {~read_gray_in_core[6:5], read_gray_in_core[4:0]};

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= full_next;
    end
  end

  // write stage
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_index <= write_binary[5:0];
    stage_data <= push_data;
    stage_header <= {push_addr, push_log, push_tag};
  end

  // publish the pointer a cycle late, once the entry is written
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      write_gray_published <= '0;
    end else begin
      write_gray_published <= write_gray;
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : header_entry
    logic header_clk;

    wgu_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (stage_valid & (stage_index == 6'(entry))),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      headers[entry] <= stage_header;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_data
    wgu_regfile_64x64 u_regfile (
      .write_clk    (clk_core),
      .write_enable (stage_valid),
      .write_addr   (stage_index),
      .write_data   (stage_data[64*slice +: 64]),
      .read_clk     (clk_media),
      .read_enable  (fetch),
      .read_addr    (read_binary[5:0]),
      .read_data    (fetch_data[64*slice +: 64])
    );
  end

  wgu_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk      (clk_core),
    .rst      (core_clear),
    .async_in (read_gray),
    .sync_out (read_gray_in_core)
  );

  wgu_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk      (clk_media),
    .rst      (media_clear),
    .async_in (write_gray_published),
    .sync_out (write_gray_in_media)
  );

  // fetch into the beat buffer
  assign fetch = ~fifo_empty & ({1'b0, buffer_count} + {3'd0, fetch_pending} < 4'd4);
  assign read_binary_next = read_binary + {6'd0, fetch};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge clk_media) begin
    if (media_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      fifo_empty <= 1'b1;
      fetch_pending <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      fifo_empty <= read_gray_next == write_gray_in_media;
      fetch_pending <= fetch;
    end
  end

  always_ff @(posedge clk_media) begin
    fetch_header <= header_at(headers, read_binary[5:0]);
  end

  for (genvar entry = 0; entry < 4; entry++) begin : buffer_entry
    logic buffer_clk;

    wgu_clock_gate u_gate (
      .clk         (clk_media),
      .enable      (fetch_pending & (buffer_write_index == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_data[entry] <= fetch_data;
      buffer_header[entry] <= fetch_header;
    end
  end

  // a line starts only when both its beats are buffered and two credits are held
  assign head_data = buffered_data_at(buffer_data, buffer_read_index);
  assign {head_addr, head_log, head_tag} = buffered_header_at(buffer_header, buffer_read_index);
  assign head_pair = ~head_log & ~head_addr[5];
  assign head_ready = head_pair ? buffer_count >= 3'd2 : buffer_count != 3'd0;
  assign credit_ok = head_pair ? credits >= 6'd2 : credits != 6'd0;
  assign start = ~media_clear & ~line_open & head_ready & credit_ok;
  assign send = start | line_open;
  assign buffer_count_next = buffer_count + {2'd0, fetch_pending} - {2'd0, send};

  // a clear keeps the beat of a started line, which leaves at the same edge
  always_ff @(posedge clk_media) begin
    if (media_clear) begin
      buffer_write_index <= '0;
      buffer_read_index <= '0;
      buffer_count <= '0;
    end else begin
      buffer_write_index <= buffer_write_index + {1'b0, fetch_pending};
      buffer_read_index <= buffer_read_index + {1'b0, send};
      buffer_count <= buffer_count_next;
    end
  end

  // sender, cleared by the media reset alone
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      line_open <= 1'b0;
      media_wr_valid <= 1'b0;
      media_wr_addr <= '0;
      media_wr_log <= 1'b0;
      media_wr_tag <= '0;
    end else begin
      line_open <= start & head_pair;
      media_wr_valid <= send;
      if (send) begin
        media_wr_addr <= head_addr;
        media_wr_log <= head_log;
        media_wr_tag <= head_tag;
      end
    end
  end

  always_ff @(posedge clk_media) begin
    media_wr_data <= head_data;
  end

  // credits
  // The pulses are delayed by the two cycles of the reset synchronizer, so that credits returned in the first
  // cycle after rst_media_n rises reach the count once it has left reset.
  always_ff @(posedge clk_media) begin
    credit_delay <= {credit_delay[0], media_wr_credit};
  end

  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= credit_delay[1];
      credits <= credits + {5'd0, credit_in} - {5'd0, send};
    end
  end

  // unacknowledged writes, a record or a whole line each
  assign unacked_increment = send & (head_log | head_addr[5]);
  assign unacked_decrement = ack_pulse & (unacked_count != 10'd0);
  assign unacked_count_next = unacked_count + {9'd0, unacked_increment} - {9'd0, unacked_decrement};

  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      unacked_count <= '0;
      unacked_zero <= 1'b1;
    end else begin
      unacked_count <= unacked_count_next;
      unacked_zero <= unacked_count_next == 10'd0;
    end
  end

  // The media reset clears the count, so the core keeps reading it through a media reset.
  wgu_sync #(
    .WIDTH (1)
  ) u_unacked_zero_sync (
    .clk      (clk_core),
    .rst      (rst_core),
    .async_in (unacked_zero),
    .sync_out (core_unacked_zero)
  );

endmodule
