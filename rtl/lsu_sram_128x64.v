// Store data buffer half: 128 x 64, one read and one write port
module lsu_sram_128x64 (
  input  wire        clk,
  input  wire        wr_enable,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire [63:0] wr_mask,
  input  wire        rd_enable,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data
);

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .wen_in(wr_enable),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in(wr_mask),
    .rclk(clk),
    .ren_in(rd_enable),
    .raddr_in(rd_addr),
    .rdata_out(rd_data)
  );

endmodule
