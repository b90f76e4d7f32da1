// Highest set bit of 64, eight groups of eight looked at in parallel
module lsu_squash_highest (
  input  wire [63:0] bits,
  output wire        found,
  output wire [5:0]  index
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

endmodule
