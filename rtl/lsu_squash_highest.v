// Highest set bit of 64, eight groups of eight looked at in parallel
module lsu_squash_highest (
  input  wire [63:0] bits,
  output wire        found,
  output wire [5:0]  index,
  output wire [63:0] onehot
);

  reg  [7:0]  group_any;
  reg  [2:0]  group_index [0:7];
  reg  [2:0]  top_group;
  integer     group;
  integer     position;

  always @(*) begin
    for (group = 0; group < 8; group = group + 1) begin
      group_any[group] = |bits[8 * group +: 8];
      group_index[group] = 3'd0;
      for (position = 0; position < 8; position = position + 1) begin
        if (bits[8 * group + position]) begin
          group_index[group] = position[2:0];
        end
      end
    end
    top_group = 3'd0;
    for (group = 0; group < 8; group = group + 1) begin
      if (group_any[group]) begin
        top_group = group[2:0];
      end
    end
  end

  assign found = |group_any;
  assign index = {top_group, group_index[top_group]};

  // the same pick as a one-hot word, with no index to decode
  wire [7:0]  top_onehot;

  genvar g;
  genvar p;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      if (g == 7) begin : g_top
        assign top_onehot[g] = group_any[g];
      end else begin : g_lower
        assign top_onehot[g] = group_any[g] & ~|group_any[7:g + 1];
      end
      for (p = 0; p < 8; p = p + 1) begin : g_position
        if (p == 7) begin : g_top
          assign onehot[8 * g + p] = top_onehot[g] & bits[8 * g + p];
        end else begin : g_lower
          assign onehot[8 * g + p] = top_onehot[g] & bits[8 * g + p] & ~|bits[8 * g + 7:8 * g + p + 1];
        end
      end
    end
  endgenerate

endmodule
