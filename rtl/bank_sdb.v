// Store data buffer: words 0-1 of a beat in one macro, words 2-3 in the other,
// row = entry * 4 + beat. A forwarding read has the read port first, and the
// drain engine reads both halves of one row only when neither half is taken.
module bank_sdb (
  input  wire         clk,

  input  wire         write_valid,
  input  wire [4:0]   write_entry,
  input  wire [1:0]   write_beat,
  input  wire [3:0]   write_mask,
  input  wire [127:0] write_data,

  input  wire         forward_a,
  input  wire [6:0]   forward_a_row,
  input  wire         forward_b,
  input  wire [6:0]   forward_b_row,
  output wire         forward_busy,

  input  wire         drain_read,
  input  wire [6:0]   drain_row,

  output wire [127:0] read_data
);

  wire [6:0] write_row = {write_entry, write_beat};

  assign forward_busy = forward_a || forward_b;

  lsu_sram_128x64 u_low (
    .clk(clk),
    .wr_enable(write_valid && (write_mask[0] || write_mask[1])),
    .wr_addr(write_row),
    .wr_data(write_data[63:0]),
    .wr_mask({{32{write_mask[1]}}, {32{write_mask[0]}}}),
    .rd_enable(forward_busy ? forward_a : drain_read),
    .rd_addr(forward_busy ? forward_a_row : drain_row),
    .rd_data(read_data[63:0])
  );

  lsu_sram_128x64 u_high (
    .clk(clk),
    .wr_enable(write_valid && (write_mask[2] || write_mask[3])),
    .wr_addr(write_row),
    .wr_data(write_data[127:64]),
    .wr_mask({{32{write_mask[3]}}, {32{write_mask[2]}}}),
    .rd_enable(forward_busy ? forward_b : drain_read),
    .rd_addr(forward_busy ? forward_b_row : drain_row),
    .rd_data(read_data[127:64])
  );

endmodule
