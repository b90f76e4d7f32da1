// Highest set bit of 64, as a tree of halves
module lsu_squash_highest (
  input  wire [63:0] bits,
  output wire        found,
  output wire [5:0]  index
);

  wire [31:0] half;
  wire [15:0] quarter;
  wire [7:0]  eighth;
  wire [3:0]  sixteenth;
  wire [1:0]  pair;

  assign index[5] = |bits[63:32];
  assign half = index[5] ? bits[63:32] : bits[31:0];
  assign index[4] = |half[31:16];
  assign quarter = index[4] ? half[31:16] : half[15:0];
  assign index[3] = |quarter[15:8];
  assign eighth = index[3] ? quarter[15:8] : quarter[7:0];
  assign index[2] = |eighth[7:4];
  assign sixteenth = index[2] ? eighth[7:4] : eighth[3:0];
  assign index[1] = |sixteenth[3:2];
  assign pair = index[1] ? sixteenth[3:2] : sixteenth[1:0];
  assign index[0] = pair[1];
  assign found = |pair;

endmodule
