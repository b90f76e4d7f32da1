// COUNT-to-1 multiplexer as a binary tree on the index bits
module bank_select #(
  parameter integer COUNT = 24,
  parameter integer WIDTH = 8,
  parameter integer INDEX_BITS = 5
) (
  input  wire [COUNT*WIDTH-1:0] value,
  input  wire [INDEX_BITS-1:0]  index,
  output wire [WIDTH-1:0]       chosen
);

  localparam integer SPAN = 1 << INDEX_BITS;

  wire [SPAN*WIDTH-1:0] padded = {{((SPAN-COUNT)*WIDTH){1'b0}}, value};

  genvar level;
  genvar node;
  generate
    for (level = 0; level < INDEX_BITS; level = level + 1) begin : g_level
      localparam integer NODES = SPAN >> (level + 1);
      wire [NODES*WIDTH-1:0] out;

      for (node = 0; node < NODES; node = node + 1) begin : g_node
        if (level == 0) begin : g_leaf
          assign out[node*WIDTH +: WIDTH] = index[0] ? padded[(2*node+1)*WIDTH +: WIDTH] : padded[2*node*WIDTH +: WIDTH];
        end else begin : g_inner
          assign out[node*WIDTH +: WIDTH] = index[level] ? g_level[level-1].out[(2*node+1)*WIDTH +: WIDTH] : g_level[level-1].out[2*node*WIDTH +: WIDTH];
        end
      end
    end
  endgenerate

  assign chosen = g_level[INDEX_BITS-1].out;

endmodule
