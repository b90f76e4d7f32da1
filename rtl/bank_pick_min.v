// Smallest-value elimination over a slice of candidate bits, top bit first
module bank_pick_min #(
  parameter integer COUNT = 24,
  parameter integer BITS = 3
) (
  input  wire [COUNT-1:0]      alive_in,
  input  wire [COUNT*BITS-1:0] value,
  output reg  [COUNT-1:0]      alive_out,
  output reg  [BITS-1:0]       minimum
);

  integer position;
  integer entry;
  reg [COUNT-1:0] zero_here;

  // A candidate with a 1 drops out when any survivor has a 0 at that bit.
  always @* begin
    alive_out = alive_in;
    minimum = {BITS{1'b1}};
    zero_here = {COUNT{1'b0}};
    for (position = BITS - 1; position >= 0; position = position - 1) begin
      for (entry = 0; entry < COUNT; entry = entry + 1)
        zero_here[entry] = alive_out[entry] & ~value[entry*BITS + position];
      if (|zero_here) begin
        alive_out = zero_here;
        minimum[position] = 1'b0;
      end
    end
  end

endmodule
