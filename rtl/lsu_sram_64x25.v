// PC table half: 64 x 25, single port
module lsu_sram_64x25 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   addr,
  input  wire [24:0] wr_data,
  output wire [24:0] rd_data
);

  fakeram7_64x25 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

endmodule
