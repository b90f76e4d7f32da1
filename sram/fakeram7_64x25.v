// Simulation model of the kit shape fakeram7_64x25 (1RW, registered read).
// The kit ships only an empty stub of this shape.
module fakeram7_64x25 (
  output reg [24:0] rd_out,
  input  [5:0]      addr_in,
  input              we_in,
  input  [24:0]    wd_in,
  input              clk,
  input              ce_in
);

  reg [24:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
