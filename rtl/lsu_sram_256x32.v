// History buffer metadata: 256 x 32, single port
module lsu_sram_256x32 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [31:0] wr_data,
  output wire [31:0] rd_data
);

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

endmodule
