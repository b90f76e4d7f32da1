// Lowest set bit of a request vector, as a grant and an index
module bank_first_one #(
  parameter integer COUNT = 24,
  parameter integer INDEX_BITS = 5
) (
  input  wire [COUNT-1:0]      request,
  output wire                  found,
  output wire [COUNT-1:0]      grant,
  output reg  [INDEX_BITS-1:0] index
);

  integer entry;

  assign found = |request;
  assign grant = request & (~request + {{(COUNT-1){1'b0}}, 1'b1});

  always @* begin
    index = {INDEX_BITS{1'b0}};
    for (entry = 0; entry < COUNT; entry = entry + 1)
      if (grant[entry])
        index = entry[INDEX_BITS-1:0];
  end

endmodule
