module wgu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [WIDTH-1:0]    entries [DEPTH];

  // The store is read through a function that takes it whole, so that no tool takes it for a memory, which
  // could not have a write clock for each entry.
  function automatic logic [WIDTH-1:0] entry_at(input logic [WIDTH-1:0] store [DEPTH],
                                               input logic [DEPTH_LOG2-1:0] index);
    return store[index];
  endfunction

  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_binary_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_next;
  logic [DEPTH_LOG2:0] read_gray_in_write;
  logic                full_next;
  logic                full_register;

  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_binary_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_next;
  logic [DEPTH_LOG2:0] write_gray_in_read;
  logic                empty_next;
  logic                empty_register;

  // write side
  assign full = full_register | write_clear;
  assign write_binary_next = write_binary + {{DEPTH_LOG2{1'b0}}, push & ~full};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = write_gray_next == {~read_gray_in_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_in_write[DEPTH_LOG2-2:0]};

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
      full_register <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full_register <= full_next;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : queue_entry
    logic entry_clk;

    wgu_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push & ~full & (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= push_data;
    end
  end

  wgu_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst      (write_clear),
    .async_in (read_gray),
    .sync_out (read_gray_in_write)
  );

  // read side
  assign empty = empty_register | read_clear;
  assign read_binary_next = read_binary + {{DEPTH_LOG2{1'b0}}, pop & ~empty};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign empty_next = read_gray_next == write_gray_in_read;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      empty_register <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty_register <= empty_next;
    end
  end

  assign pop_data = entry_at(entries, read_binary[DEPTH_LOG2-1:0]);

  wgu_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst      (read_clear),
    .async_in (write_gray),
    .sync_out (write_gray_in_read)
  );

endmodule
