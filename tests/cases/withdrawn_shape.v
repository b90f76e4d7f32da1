// Netlist that still names the withdrawn shape; check_withdrawn must reject it
module withdrawn_shape (
  input  wire         clk,
  input  wire [7:0]   addr,
  output wire [255:0] data
);

  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(256'b0),
    .rd_out(data)
  );

endmodule
