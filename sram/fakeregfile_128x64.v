// Simulation model of the kit shape fakeregfile_128x64 (1R1W, registered read).
// The kit's model has other ports than its LEF and Liberty, so this one follows those views.
// A read of the row being written in the same cycle returns the old contents.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input  [6:0]      raddr_in,
  input  [6:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in,
  input             wen_in,
  input             ren_in,
  input             rclk,
  input             wclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
