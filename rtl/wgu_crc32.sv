module wgu_crc32 (
  input  logic         clk,
  input  logic [223:0] data,
  output logic [31:0]  crc
);

  // reflected ieee 802.3 polynomial, byte 0 first, low bit first
  function automatic logic [31:0] crc_advance(input logic [31:0] start, input logic [223:0] bits);
    logic [31:0] state;
    state = start;
    for (int i = 0; i < 224; i++) begin
      state = (state >> 1) ^ (32'hEDB88320 & {32{state[0] ^ bits[i]}});
    end
    return state;
  endfunction

  // one row per crc bit, naming the data bits that feed it
  function automatic logic [31:0][223:0] crc_rows();
    logic [31:0][223:0] rows;
    logic [31:0]        column;
    for (int i = 0; i < 224; i++) begin
      column = crc_advance(32'd0, 224'd1 << i);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][223:0] ROWS = crc_rows();
  localparam logic [31:0] ZERO_CRC = ~crc_advance(32'hFFFFFFFF, 224'd0);
  localparam logic [223:0] EVEN_BITS = {112{2'b01}};

  // the register is linear in its start value and its data, so the sums over the even and the odd
  // data bits are added a cycle later
  logic [31:0] even_part;
  logic [31:0] odd_part;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      even_part[j] <= ^(data & ROWS[j] & EVEN_BITS);
      odd_part[j] <= ^(data & ROWS[j] & ~EVEN_BITS);
    end
    crc <= even_part ^ odd_part ^ ZERO_CRC;
  end

endmodule
