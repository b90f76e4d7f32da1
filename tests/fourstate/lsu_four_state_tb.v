// Four-state check: no control output of lsu_top is unknown once reset has acted
`timescale 1ns/1ps

module lsu_four_state_tb;

  reg clk = 1'b0;
  reg aclk = 1'b0;
  reg rst_n = 1'b0;
  reg aresetn = 1'b0;

  always #0.588 clk = ~clk;

  always @(posedge clk) aclk <= ~aclk;

  // issue link
  reg         issue_valid = 1'b0;
  wire        issue_ready;
  reg         issue_store = 1'b0;
  reg         issue_strided = 1'b0;
  reg  [4:0]  issue_vreg = 5'd3;
  reg  [47:0] issue_base = 48'h0000_1234_5680;
  reg  [31:0] issue_stride = 32'd0;
  reg  [47:0] issue_pc = 48'h0000_0040_0000;
  reg  [255:0] issue_data = 256'd0;
  wire [7:0]  issue_seq;

  // register file
  wire        rf_rd_valid;
  wire [4:0]  rf_rd_reg;
  reg  [255:0] rf_rd_data = 256'd0;
  wire        rf_wr_valid;
  wire [4:0]  rf_wr_reg;
  wire [255:0] rf_wr_data;
  wire        rf_wr_restore;

  // refetch
  wire        refetch_valid;
  wire [47:0] refetch_pc;
  wire [7:0]  refetch_seq;
  wire [1:0]  refetch_cause;
  wire [7:0]  refetch_head_seq;

  // TLB
  wire        tlb_req_valid;
  reg         tlb_req_ready = 1'b1;
  wire [35:0] tlb_req_vpn;
  wire [3:0]  tlb_req_tag;
  wire        tlb_req_store;
  reg         tlb_rsp_valid = 1'b0;
  reg  [3:0]  tlb_rsp_tag = 4'd0;
  reg  [27:0] tlb_rsp_ppn = 28'h0000_321;
  reg         tlb_rsp_fault = 1'b0;

  // L1 fabric, four banks
  wire [3:0]   l1_req_valid;
  reg  [3:0]   l1_req_ready = 4'hf;
  wire [3:0]   l1_req_write;
  wire [143:0] l1_req_addr;
  wire [511:0] l1_req_data;
  wire [63:0]  l1_req_mask;
  wire [31:0]  l1_req_tag;
  reg  [3:0]   l1_rsp_valid = 4'h0;
  wire [3:0]   l1_rsp_ready;
  reg  [31:0]  l1_rsp_tag = 32'd0;
  reg  [511:0] l1_rsp_data = 512'd0;
  reg  [3:0]   l1_rsp_error = 4'h0;

  // AXI4-Lite
  reg         axi_awvalid = 1'b0;
  wire        axi_awready;
  reg  [11:0] axi_awaddr = 12'h004;
  reg  [2:0]  axi_awprot = 3'd0;
  reg         axi_wvalid = 1'b0;
  wire        axi_wready;
  reg  [31:0] axi_wdata = 32'd1;
  reg  [3:0]  axi_wstrb = 4'hf;
  wire        axi_bvalid;
  reg         axi_bready = 1'b1;
  wire [1:0]  axi_bresp;
  reg         axi_arvalid = 1'b0;
  wire        axi_arready;
  reg  [11:0] axi_araddr = 12'h008;
  reg  [2:0]  axi_arprot = 3'd0;
  wire        axi_rvalid;
  reg         axi_rready = 1'b1;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;

  // test
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  lsu_top dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .issue_valid(issue_valid), .issue_ready(issue_ready), .issue_store(issue_store),
    .issue_strided(issue_strided), .issue_vreg(issue_vreg), .issue_base(issue_base),
    .issue_stride(issue_stride), .issue_pc(issue_pc), .issue_data(issue_data), .issue_seq(issue_seq),
    .rf_rd_valid(rf_rd_valid), .rf_rd_reg(rf_rd_reg), .rf_rd_data(rf_rd_data),
    .rf_wr_valid(rf_wr_valid), .rf_wr_reg(rf_wr_reg), .rf_wr_data(rf_wr_data), .rf_wr_restore(rf_wr_restore),
    .refetch_valid(refetch_valid), .refetch_pc(refetch_pc), .refetch_seq(refetch_seq),
    .refetch_cause(refetch_cause), .refetch_head_seq(refetch_head_seq),
    .tlb_req_valid(tlb_req_valid), .tlb_req_ready(tlb_req_ready), .tlb_req_vpn(tlb_req_vpn),
    .tlb_req_tag(tlb_req_tag), .tlb_req_store(tlb_req_store), .tlb_rsp_valid(tlb_rsp_valid),
    .tlb_rsp_tag(tlb_rsp_tag), .tlb_rsp_ppn(tlb_rsp_ppn), .tlb_rsp_fault(tlb_rsp_fault),
    .l1_0_req_valid(l1_req_valid[0]), .l1_0_req_ready(l1_req_ready[0]), .l1_0_req_write(l1_req_write[0]),
    .l1_0_req_addr(l1_req_addr[35:0]), .l1_0_req_data(l1_req_data[127:0]), .l1_0_req_mask(l1_req_mask[15:0]),
    .l1_0_req_tag(l1_req_tag[7:0]), .l1_0_rsp_valid(l1_rsp_valid[0]), .l1_0_rsp_ready(l1_rsp_ready[0]),
    .l1_0_rsp_tag(l1_rsp_tag[7:0]), .l1_0_rsp_data(l1_rsp_data[127:0]), .l1_0_rsp_error(l1_rsp_error[0]),
    .l1_1_req_valid(l1_req_valid[1]), .l1_1_req_ready(l1_req_ready[1]), .l1_1_req_write(l1_req_write[1]),
    .l1_1_req_addr(l1_req_addr[71:36]), .l1_1_req_data(l1_req_data[255:128]), .l1_1_req_mask(l1_req_mask[31:16]),
    .l1_1_req_tag(l1_req_tag[15:8]), .l1_1_rsp_valid(l1_rsp_valid[1]), .l1_1_rsp_ready(l1_rsp_ready[1]),
    .l1_1_rsp_tag(l1_rsp_tag[15:8]), .l1_1_rsp_data(l1_rsp_data[255:128]), .l1_1_rsp_error(l1_rsp_error[1]),
    .l1_2_req_valid(l1_req_valid[2]), .l1_2_req_ready(l1_req_ready[2]), .l1_2_req_write(l1_req_write[2]),
    .l1_2_req_addr(l1_req_addr[107:72]), .l1_2_req_data(l1_req_data[383:256]), .l1_2_req_mask(l1_req_mask[47:32]),
    .l1_2_req_tag(l1_req_tag[23:16]), .l1_2_rsp_valid(l1_rsp_valid[2]), .l1_2_rsp_ready(l1_rsp_ready[2]),
    .l1_2_rsp_tag(l1_rsp_tag[23:16]), .l1_2_rsp_data(l1_rsp_data[383:256]), .l1_2_rsp_error(l1_rsp_error[2]),
    .l1_3_req_valid(l1_req_valid[3]), .l1_3_req_ready(l1_req_ready[3]), .l1_3_req_write(l1_req_write[3]),
    .l1_3_req_addr(l1_req_addr[143:108]), .l1_3_req_data(l1_req_data[511:384]), .l1_3_req_mask(l1_req_mask[63:48]),
    .l1_3_req_tag(l1_req_tag[31:24]), .l1_3_rsp_valid(l1_rsp_valid[3]), .l1_3_rsp_ready(l1_rsp_ready[3]),
    .l1_3_rsp_tag(l1_rsp_tag[31:24]), .l1_3_rsp_data(l1_rsp_data[511:384]), .l1_3_rsp_error(l1_rsp_error[3]),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr), .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr), .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // control outputs
  wire [31:0] control = {issue_ready, rf_rd_valid, rf_wr_valid, rf_wr_restore, refetch_valid,
                         tlb_req_valid, l1_req_valid, l1_rsp_ready,
                         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, scan_out, 3'b000};

  integer cycle = 0;
  integer unknown = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cycle > 8 && ^control === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5)
        $display("FOURSTATE unknown control output at cycle %0d: %b", cycle, control);
    end
  end

  // one load and one register access after reset
  initial begin
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    repeat (4) @(posedge clk);
    issue_valid <= 1'b1;
    @(posedge clk);
    repeat (20) begin
      if (issue_ready !== 1'b1)
        @(posedge clk);
    end
    issue_valid <= 1'b0;
    axi_arvalid <= 1'b1;
    repeat (4) @(posedge clk);
    axi_arvalid <= 1'b0;
    repeat (60) @(posedge clk);
    if (unknown == 0)
      $display("FOURSTATE PASS after %0d cycles", cycle);
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

  // watchdog
  initial begin
    #2000;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
