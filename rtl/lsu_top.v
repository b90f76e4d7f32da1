// Funicular-LSU top: dispatch, translation, steering, return, squash, history, registers and four banks
module lsu_top (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           aclk,
  input  wire           aresetn,
  input  wire           scan_en,
  input  wire [7:0]     scan_in,
  output wire [7:0]     scan_out,

  // issue link
  input  wire           issue_valid,
  output wire           issue_ready,
  input  wire           issue_store,
  input  wire           issue_strided,
  input  wire [4:0]     issue_vreg,
  input  wire [47:0]    issue_base,
  input  wire [31:0]    issue_stride,
  input  wire [47:0]    issue_pc,
  input  wire [255:0]   issue_data,
  output wire [7:0]     issue_seq,

  // TLB
  output wire           tlb_req_valid,
  input  wire           tlb_req_ready,
  output wire [35:0]    tlb_req_vpn,
  output wire [3:0]     tlb_req_tag,
  output wire           tlb_req_store,
  input  wire           tlb_rsp_valid,
  input  wire [3:0]     tlb_rsp_tag,
  input  wire [27:0]    tlb_rsp_ppn,
  input  wire           tlb_rsp_fault,

  // L1 fabric, bank 0
  output wire           l1_0_req_valid,
  input  wire           l1_0_req_ready,
  output wire           l1_0_req_write,
  output wire [35:0]    l1_0_req_addr,
  output wire [127:0]   l1_0_req_data,
  output wire [15:0]    l1_0_req_mask,
  output wire [7:0]     l1_0_req_tag,
  input  wire           l1_0_rsp_valid,
  output wire           l1_0_rsp_ready,
  input  wire [7:0]     l1_0_rsp_tag,
  input  wire [127:0]   l1_0_rsp_data,
  input  wire           l1_0_rsp_error,

  // L1 fabric, bank 1
  output wire           l1_1_req_valid,
  input  wire           l1_1_req_ready,
  output wire           l1_1_req_write,
  output wire [35:0]    l1_1_req_addr,
  output wire [127:0]   l1_1_req_data,
  output wire [15:0]    l1_1_req_mask,
  output wire [7:0]     l1_1_req_tag,
  input  wire           l1_1_rsp_valid,
  output wire           l1_1_rsp_ready,
  input  wire [7:0]     l1_1_rsp_tag,
  input  wire [127:0]   l1_1_rsp_data,
  input  wire           l1_1_rsp_error,

  // L1 fabric, bank 2
  output wire           l1_2_req_valid,
  input  wire           l1_2_req_ready,
  output wire           l1_2_req_write,
  output wire [35:0]    l1_2_req_addr,
  output wire [127:0]   l1_2_req_data,
  output wire [15:0]    l1_2_req_mask,
  output wire [7:0]     l1_2_req_tag,
  input  wire           l1_2_rsp_valid,
  output wire           l1_2_rsp_ready,
  input  wire [7:0]     l1_2_rsp_tag,
  input  wire [127:0]   l1_2_rsp_data,
  input  wire           l1_2_rsp_error,

  // L1 fabric, bank 3
  output wire           l1_3_req_valid,
  input  wire           l1_3_req_ready,
  output wire           l1_3_req_write,
  output wire [35:0]    l1_3_req_addr,
  output wire [127:0]   l1_3_req_data,
  output wire [15:0]    l1_3_req_mask,
  output wire [7:0]     l1_3_req_tag,
  input  wire           l1_3_rsp_valid,
  output wire           l1_3_rsp_ready,
  input  wire [7:0]     l1_3_rsp_tag,
  input  wire [127:0]   l1_3_rsp_data,
  input  wire           l1_3_rsp_error,

  // register file
  output wire           rf_rd_valid,
  output wire [4:0]     rf_rd_reg,
  input  wire [255:0]   rf_rd_data,
  output wire           rf_wr_valid,
  output wire [4:0]     rf_wr_reg,
  output wire [255:0]   rf_wr_data,
  output wire           rf_wr_restore,

  // refetch
  output wire           refetch_valid,
  output wire [47:0]    refetch_pc,
  output wire [7:0]     refetch_seq,
  output wire [1:0]     refetch_cause,
  output wire [7:0]     refetch_head_seq,

  // AXI4-Lite
  input  wire           axi_awvalid,
  output wire           axi_awready,
  input  wire [11:0]    axi_awaddr,
  input  wire [2:0]     axi_awprot,
  input  wire           axi_wvalid,
  output wire           axi_wready,
  input  wire [31:0]    axi_wdata,
  input  wire [3:0]     axi_wstrb,
  output wire           axi_bvalid,
  input  wire           axi_bready,
  output wire [1:0]     axi_bresp,
  input  wire           axi_arvalid,
  output wire           axi_arready,
  input  wire [11:0]    axi_araddr,
  input  wire [2:0]     axi_arprot,
  output wire           axi_rvalid,
  input  wire           axi_rready,
  output wire [31:0]    axi_rdata,
  output wire [1:0]     axi_rresp
);

  // bank links, bank n at field n
  wire [3:0]   disp_valid;
  wire [3:0]   disp_credit;
  wire [31:0]  disp_seq;
  wire [3:0]   disp_store;
  wire [3:0]   disp_first;
  wire [3:0]   disp_last;
  wire [135:0] disp_line;
  wire [7:0]   disp_beat;
  wire [15:0]  disp_mask;
  wire [511:0] disp_data;
  wire [19:0]  disp_reg;
  wire [47:0]  disp_elem;

  wire [3:0]   ret_valid;
  wire [3:0]   ret_credit;
  wire [31:0]  ret_seq;
  wire [19:0]  ret_reg;
  wire [15:0]  ret_mask;
  wire [47:0]  ret_elem;
  wire [511:0] ret_data;

  wire [3:0]   fault_valid;
  wire [31:0]  fault_seq;
  wire [7:0]   fault_cause;
  wire [135:0] fault_line;
  wire [31:0]  checked_seq;
  wire [3:0]   credit_load;
  wire [3:0]   credit_store;
  wire [3:0]   drain_valid;
  wire [31:0]  drain_seq;
  wire [3:0]   werr_valid;
  wire [31:0]  werr_seq;
  wire [7:0]   unused_bank_scan;

  // pointers and squash
  wire         squash_valid;
  wire [7:0]   squash_seq;
  wire [7:0]   head_seq;
  wire [7:0]   base_seq;
  wire [7:0]   sent_seq;
  wire [7:0]   next_seq;

  // dispatch to the back
  wire         op_valid;
  wire [5:0]   op_slot;
  wire         op_store;
  wire         ret_ready;
  wire         ret_spare;
  wire         ret_alloc_valid;
  wire [7:0]   ret_alloc_seq;
  wire [4:0]   ret_alloc_reg;
  wire         ret_alloc_splat;
  wire         tlb_fault_valid;
  wire [7:0]   tlb_fault_seq;
  wire [35:0]  tlb_fault_vpn;
  wire         pc_rd_valid;
  wire [5:0]   pc_rd_slot;
  wire         pc_rd_done;
  wire [47:0]  pc_rd_data;
  wire         wb_issued_valid;
  wire [7:0]   wb_issued_seq;
  wire [4:0]   wb_issued_reg;

  // dispatch, TLB port and steering
  wire         entry_alloc;
  wire         entry_extend;
  wire [3:0]   entry_extend_tag;
  wire [7:0]   entry_seq;
  wire         entry_store;
  wire [4:0]   entry_regslot;
  wire [2:0]   entry_lo;
  wire [2:0]   entry_hi;
  wire [9:0]   entry_offset;
  wire [9:0]   entry_stride;
  wire         entry_strided;
  wire         entry_complete;
  wire         entry_splat;
  wire         entry_image;
  wire [35:0]  entry_vpn;
  wire         entry_ready;
  wire [3:0]   entry_tag;
  wire         image_alloc;
  wire [7:0]   tag_slot_held;
  wire [7:0]   queue_slot_held;
  wire         store_write;
  wire [2:0]   store_slot;
  wire [11:0]  refund_load;
  wire [11:0]  refund_store;
  wire [1:0]   dispatch_holds_sent;
  wire [1:0]   tag_holds_sent;
  wire         expand_valid;
  wire [3:0]   expand_tag;
  wire [7:0]   expand_seq;
  wire         expand_store;
  wire [4:0]   expand_regslot;
  wire [2:0]   expand_lo;
  wire [2:0]   expand_hi;
  wire [9:0]   expand_offset;
  wire [9:0]   expand_stride;
  wire         expand_strided;
  wire         expand_splat;
  wire         expand_squashed;
  wire [27:0]  expand_ppn;
  wire         expand_take;
  wire         expand_done;
  wire [3:0]   expand_done_tag;

  // return, squash and history
  wire         fault_seen;
  wire         restore_due;
  wire         pick_valid;
  wire [7:0]   pick_seq;
  wire         history_busy;
  wire         restore_valid;
  wire [4:0]   restore_reg;
  wire [255:0] restore_data;
  wire         capture_valid;
  wire [7:0]   capture_seq;
  wire [4:0]   capture_reg;

  // records
  wire         fault_record_valid;
  wire [7:0]   fault_record_seq;
  wire [1:0]   fault_record_cause;
  wire [47:0]  fault_record_pc;
  wire [47:0]  fault_record_addr;
  wire         werr_record_valid;
  wire [7:0]   werr_record_seq;
  wire [1:0]   werr_record_bank;
  wire [47:0]  werr_record_pc;

  wire         idle;

  assign idle = base_seq == next_seq;

  // The core reset is registered at the pin, in one copy for every unit and
  // every bank, because the pin's 470 ps outside leave too little of the cycle
  // to cross the die. Every unit therefore leaves reset one edge after the
  // pin, and a ready output rises one edge after that. The copies carry keep,
  // or synthesis would merge them into one flop whose net reaches all four
  // banks.
  (* keep *) reg dispatch_reset_n;
  (* keep *) reg tlb_port_reset_n;
  (* keep *) reg steer_reset_n;
  (* keep *) reg return_reset_n;
  (* keep *) reg squash_reset_n;
  (* keep *) reg history_reset_n;
  (* keep *) reg csr_reset_n;
  (* keep *) reg bank0_reset_n;
  (* keep *) reg bank1_reset_n;
  (* keep *) reg bank2_reset_n;
  (* keep *) reg bank3_reset_n;

  always @(posedge clk) begin
    dispatch_reset_n <= rst_n;
    tlb_port_reset_n <= rst_n;
    steer_reset_n <= rst_n;
    return_reset_n <= rst_n;
    squash_reset_n <= rst_n;
    history_reset_n <= rst_n;
    csr_reset_n <= rst_n;
    bank0_reset_n <= rst_n;
    bank1_reset_n <= rst_n;
    bank2_reset_n <= rst_n;
    bank3_reset_n <= rst_n;
  end

  // scan chains are stitched later
  assign scan_out = 8'h00;

  // inputs the design ignores
  wire         unused_inputs;

  assign unused_inputs = ^{scan_in, axi_awprot, axi_arprot, axi_awaddr[1:0], axi_araddr[1:0]};

  // front
  lsu_dispatch u_dispatch (
    .clk(clk),
    .rst_n(dispatch_reset_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_store(issue_store),
    .issue_strided(issue_strided),
    .issue_vreg(issue_vreg),
    .issue_base(issue_base),
    .issue_stride(issue_stride),
    .issue_pc(issue_pc),
    .issue_ready(issue_ready),
    .issue_seq(issue_seq),
    .op_valid(op_valid),
    .op_slot(op_slot),
    .op_store(op_store),
    .next_seq(next_seq),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .refetch_fire(refetch_valid),
    .base_seq(base_seq),
    .wb_issued_valid(wb_issued_valid),
    .wb_issued_seq(wb_issued_seq),
    .wb_issued_reg(wb_issued_reg),
    .pc_rd_valid(pc_rd_valid),
    .pc_rd_slot(pc_rd_slot),
    .pc_rd_done(pc_rd_done),
    .pc_rd_data(pc_rd_data),
    .credit_load(credit_load),
    .credit_store(credit_store),
    .refund_load(refund_load),
    .refund_store(refund_store),
    .entry_alloc(entry_alloc),
    .entry_extend(entry_extend),
    .entry_extend_tag(entry_extend_tag),
    .entry_seq(entry_seq),
    .entry_store(entry_store),
    .entry_regslot(entry_regslot),
    .entry_lo(entry_lo),
    .entry_hi(entry_hi),
    .entry_offset(entry_offset),
    .entry_stride(entry_stride),
    .entry_strided(entry_strided),
    .entry_complete(entry_complete),
    .entry_splat(entry_splat),
    .entry_image(entry_image),
    .entry_vpn(entry_vpn),
    .entry_ready(entry_ready),
    .entry_tag(entry_tag),
    .image_alloc(ret_alloc_valid),
    .image_seq(ret_alloc_seq),
    .tag_slot_held(tag_slot_held),
    .queue_slot_held(queue_slot_held),
    .store_write(store_write),
    .store_slot(store_slot),
    .sent_seq(sent_seq),
    .dispatch_holds_sent(dispatch_holds_sent)
  );

  lsu_tlb_port u_tlb_port (
    .clk(clk),
    .rst_n(tlb_port_reset_n),
    .scan_en(scan_en),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_ready(tlb_req_ready),
    .tlb_req_vpn(tlb_req_vpn),
    .tlb_req_tag(tlb_req_tag),
    .tlb_req_store(tlb_req_store),
    .tlb_rsp_valid(tlb_rsp_valid),
    .tlb_rsp_tag(tlb_rsp_tag),
    .tlb_rsp_ppn(tlb_rsp_ppn),
    .tlb_rsp_fault(tlb_rsp_fault),
    .tlb_fault_valid(tlb_fault_valid),
    .tlb_fault_seq(tlb_fault_seq),
    .tlb_fault_vpn(tlb_fault_vpn),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .entry_alloc(entry_alloc),
    .entry_extend(entry_extend),
    .entry_extend_tag(entry_extend_tag),
    .entry_seq(entry_seq),
    .entry_store(entry_store),
    .entry_regslot(entry_regslot),
    .entry_lo(entry_lo),
    .entry_hi(entry_hi),
    .entry_offset(entry_offset),
    .entry_stride(entry_stride),
    .entry_strided(entry_strided),
    .entry_complete(entry_complete),
    .entry_splat(entry_splat),
    .entry_image(entry_image),
    .entry_vpn(entry_vpn),
    .entry_ready(entry_ready),
    .entry_tag(entry_tag),
    .tag_slot_held(tag_slot_held),
    .expand_valid(expand_valid),
    .expand_tag(expand_tag),
    .expand_seq(expand_seq),
    .expand_store(expand_store),
    .expand_regslot(expand_regslot),
    .expand_lo(expand_lo),
    .expand_hi(expand_hi),
    .expand_offset(expand_offset),
    .expand_stride(expand_stride),
    .expand_strided(expand_strided),
    .expand_splat(expand_splat),
    .expand_squashed(expand_squashed),
    .expand_ppn(expand_ppn),
    .expand_take(expand_take),
    .ret_ready(ret_ready),
    .ret_spare(ret_spare),
    .ret_alloc_valid(ret_alloc_valid),
    .ret_alloc_seq(ret_alloc_seq),
    .image_alloc(image_alloc),
    .expand_done(expand_done),
    .expand_done_tag(expand_done_tag),
    .sent_seq(sent_seq),
    .tag_holds_sent(tag_holds_sent)
  );

  lsu_steer u_steer (
    .clk(clk),
    .rst_n(steer_reset_n),
    .scan_en(scan_en),
    .issue_data(issue_data),
    .store_write(store_write),
    .store_slot(store_slot),
    .expand_valid(expand_valid),
    .expand_tag(expand_tag),
    .expand_seq(expand_seq),
    .expand_store(expand_store),
    .expand_regslot(expand_regslot),
    .expand_lo(expand_lo),
    .expand_hi(expand_hi),
    .expand_offset(expand_offset),
    .expand_stride(expand_stride),
    .expand_strided(expand_strided),
    .expand_splat(expand_splat),
    .expand_squashed(expand_squashed),
    .expand_ppn(expand_ppn),
    .expand_take(expand_take),
    .expand_done(expand_done),
    .expand_done_tag(expand_done_tag),
    .image_alloc(image_alloc),
    .ret_alloc_valid(ret_alloc_valid),
    .ret_alloc_seq(ret_alloc_seq),
    .ret_alloc_reg(ret_alloc_reg),
    .ret_alloc_splat(ret_alloc_splat),
    .disp_valid(disp_valid),
    .disp_seq(disp_seq),
    .disp_store(disp_store),
    .disp_first(disp_first),
    .disp_last(disp_last),
    .disp_line(disp_line),
    .disp_beat(disp_beat),
    .disp_mask(disp_mask),
    .disp_data(disp_data),
    .disp_reg(disp_reg),
    .disp_elem(disp_elem),
    .disp_credit(disp_credit),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .refetch_fire(refetch_valid),
    .next_seq(next_seq),
    .dispatch_holds_sent(dispatch_holds_sent),
    .tag_holds_sent(tag_holds_sent),
    .sent_seq(sent_seq),
    .queue_slot_held(queue_slot_held),
    .refund_load(refund_load),
    .refund_store(refund_store)
  );

  // back
  lsu_return u_return (
    .clk(clk),
    .rst_n(return_reset_n),
    .scan_en(scan_en),
    .ret_alloc_valid(ret_alloc_valid),
    .ret_alloc_seq(ret_alloc_seq),
    .ret_alloc_reg(ret_alloc_reg),
    .ret_alloc_splat(ret_alloc_splat),
    .ret_ready(ret_ready),
    .ret_spare(ret_spare),
    .ret_valid(ret_valid),
    .ret_seq(ret_seq),
    .ret_reg(ret_reg),
    .ret_mask(ret_mask),
    .ret_elem(ret_elem),
    .ret_data(ret_data),
    .ret_credit(ret_credit),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .fault_seen(fault_seen),
    .restore_due(restore_due),
    .history_busy(history_busy),
    .restore_valid(restore_valid),
    .restore_reg(restore_reg),
    .restore_data(restore_data),
    .capture_valid(capture_valid),
    .capture_seq(capture_seq),
    .capture_reg(capture_reg),
    .rf_rd_valid(rf_rd_valid),
    .rf_rd_reg(rf_rd_reg),
    .rf_wr_valid(rf_wr_valid),
    .rf_wr_reg(rf_wr_reg),
    .rf_wr_data(rf_wr_data),
    .rf_wr_restore(rf_wr_restore),
    .wb_issued_valid(wb_issued_valid),
    .wb_issued_seq(wb_issued_seq),
    .wb_issued_reg(wb_issued_reg)
  );

  lsu_squash u_squash (
    .clk(clk),
    .rst_n(squash_reset_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_slot(op_slot),
    .op_store(op_store),
    .next_seq(next_seq),
    .sent_seq(sent_seq),
    .tlb_fault_valid(tlb_fault_valid),
    .tlb_fault_seq(tlb_fault_seq),
    .tlb_fault_vpn(tlb_fault_vpn),
    .pc_rd_done(pc_rd_done),
    .pc_rd_data(pc_rd_data),
    .pc_rd_valid(pc_rd_valid),
    .pc_rd_slot(pc_rd_slot),
    .fault_valid(fault_valid),
    .fault_seq(fault_seq),
    .fault_cause(fault_cause),
    .fault_line(fault_line),
    .checked_seq(checked_seq),
    .drain_valid(drain_valid),
    .drain_seq(drain_seq),
    .werr_valid(werr_valid),
    .werr_seq(werr_seq),
    .wb_issued_valid(wb_issued_valid),
    .wb_issued_slot(wb_issued_seq[5:0]),
    .capture_valid(capture_valid),
    .capture_slot(capture_seq[5:0]),
    .writeback_read(rf_rd_valid),
    .history_busy(history_busy),
    .history_output_valid(restore_valid),
    .fault_seen(fault_seen),
    .restore_due(restore_due),
    .pick_valid(pick_valid),
    .pick_seq(pick_seq),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .head_seq(head_seq),
    .base_seq(base_seq),
    .refetch_valid(refetch_valid),
    .refetch_pc(refetch_pc),
    .refetch_seq(refetch_seq),
    .refetch_cause(refetch_cause),
    .refetch_head_seq(refetch_head_seq),
    .fault_record_valid(fault_record_valid),
    .fault_record_seq(fault_record_seq),
    .fault_record_cause(fault_record_cause),
    .fault_record_pc(fault_record_pc),
    .fault_record_addr(fault_record_addr),
    .werr_record_valid(werr_record_valid),
    .werr_record_seq(werr_record_seq),
    .werr_record_bank(werr_record_bank),
    .werr_record_pc(werr_record_pc)
  );

  lsu_history u_history (
    .clk(clk),
    .rst_n(history_reset_n),
    .capture_valid(capture_valid),
    .capture_seq(capture_seq),
    .capture_reg(capture_reg),
    .capture_data(rf_rd_data),
    .pick_valid(pick_valid),
    .pick_seq(pick_seq),
    .read_busy(history_busy),
    .restore_valid(restore_valid),
    .restore_reg(restore_reg),
    .restore_data(restore_data)
  );

  lsu_csr u_csr (
    .clk(clk),
    .rst_n(csr_reset_n),
    .pin_rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr[11:2]),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr[11:2]),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .op_valid(op_valid),
    .rollback(squash_valid),
    .idle(idle),
    .fault_record_valid(fault_record_valid),
    .fault_record_seq(fault_record_seq),
    .fault_record_cause(fault_record_cause),
    .fault_record_pc(fault_record_pc),
    .fault_record_addr(fault_record_addr),
    .werr_record_valid(werr_record_valid),
    .werr_record_seq(werr_record_seq),
    .werr_record_bank(werr_record_bank),
    .werr_record_pc(werr_record_pc)
  );

  // banks

  lsu_bank u_bank0 (
    .clk(clk),
    .rst_n(bank0_reset_n),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(unused_bank_scan[1:0]),
    .disp_valid(disp_valid[0]),
    .disp_credit(disp_credit[0]),
    .disp_seq(disp_seq[7:0]),
    .disp_store(disp_store[0]),
    .disp_first(disp_first[0]),
    .disp_last(disp_last[0]),
    .disp_line(disp_line[33:0]),
    .disp_beat(disp_beat[1:0]),
    .disp_mask(disp_mask[3:0]),
    .disp_data(disp_data[127:0]),
    .disp_reg(disp_reg[4:0]),
    .disp_elem(disp_elem[11:0]),
    .ret_valid(ret_valid[0]),
    .ret_credit(ret_credit[0]),
    .ret_seq(ret_seq[7:0]),
    .ret_reg(ret_reg[4:0]),
    .ret_mask(ret_mask[3:0]),
    .ret_elem(ret_elem[11:0]),
    .ret_data(ret_data[127:0]),
    .fault_valid(fault_valid[0]),
    .fault_seq(fault_seq[7:0]),
    .fault_cause(fault_cause[1:0]),
    .fault_line(fault_line[33:0]),
    .checked_seq(checked_seq[7:0]),
    .credit_load(credit_load[0]),
    .credit_store(credit_store[0]),
    .drain_valid(drain_valid[0]),
    .drain_seq(drain_seq[7:0]),
    .werr_valid(werr_valid[0]),
    .werr_seq(werr_seq[7:0]),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .head_seq(head_seq),
    .base_seq(base_seq),
    .sent_seq(sent_seq),
    .l1_req_valid(l1_0_req_valid),
    .l1_req_ready(l1_0_req_ready),
    .l1_req_write(l1_0_req_write),
    .l1_req_addr(l1_0_req_addr),
    .l1_req_data(l1_0_req_data),
    .l1_req_mask(l1_0_req_mask),
    .l1_req_tag(l1_0_req_tag),
    .l1_rsp_valid(l1_0_rsp_valid),
    .l1_rsp_ready(l1_0_rsp_ready),
    .l1_rsp_tag(l1_0_rsp_tag),
    .l1_rsp_data(l1_0_rsp_data),
    .l1_rsp_error(l1_0_rsp_error)
  );

  lsu_bank u_bank1 (
    .clk(clk),
    .rst_n(bank1_reset_n),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(unused_bank_scan[3:2]),
    .disp_valid(disp_valid[1]),
    .disp_credit(disp_credit[1]),
    .disp_seq(disp_seq[15:8]),
    .disp_store(disp_store[1]),
    .disp_first(disp_first[1]),
    .disp_last(disp_last[1]),
    .disp_line(disp_line[67:34]),
    .disp_beat(disp_beat[3:2]),
    .disp_mask(disp_mask[7:4]),
    .disp_data(disp_data[255:128]),
    .disp_reg(disp_reg[9:5]),
    .disp_elem(disp_elem[23:12]),
    .ret_valid(ret_valid[1]),
    .ret_credit(ret_credit[1]),
    .ret_seq(ret_seq[15:8]),
    .ret_reg(ret_reg[9:5]),
    .ret_mask(ret_mask[7:4]),
    .ret_elem(ret_elem[23:12]),
    .ret_data(ret_data[255:128]),
    .fault_valid(fault_valid[1]),
    .fault_seq(fault_seq[15:8]),
    .fault_cause(fault_cause[3:2]),
    .fault_line(fault_line[67:34]),
    .checked_seq(checked_seq[15:8]),
    .credit_load(credit_load[1]),
    .credit_store(credit_store[1]),
    .drain_valid(drain_valid[1]),
    .drain_seq(drain_seq[15:8]),
    .werr_valid(werr_valid[1]),
    .werr_seq(werr_seq[15:8]),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .head_seq(head_seq),
    .base_seq(base_seq),
    .sent_seq(sent_seq),
    .l1_req_valid(l1_1_req_valid),
    .l1_req_ready(l1_1_req_ready),
    .l1_req_write(l1_1_req_write),
    .l1_req_addr(l1_1_req_addr),
    .l1_req_data(l1_1_req_data),
    .l1_req_mask(l1_1_req_mask),
    .l1_req_tag(l1_1_req_tag),
    .l1_rsp_valid(l1_1_rsp_valid),
    .l1_rsp_ready(l1_1_rsp_ready),
    .l1_rsp_tag(l1_1_rsp_tag),
    .l1_rsp_data(l1_1_rsp_data),
    .l1_rsp_error(l1_1_rsp_error)
  );

  lsu_bank u_bank2 (
    .clk(clk),
    .rst_n(bank2_reset_n),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(unused_bank_scan[5:4]),
    .disp_valid(disp_valid[2]),
    .disp_credit(disp_credit[2]),
    .disp_seq(disp_seq[23:16]),
    .disp_store(disp_store[2]),
    .disp_first(disp_first[2]),
    .disp_last(disp_last[2]),
    .disp_line(disp_line[101:68]),
    .disp_beat(disp_beat[5:4]),
    .disp_mask(disp_mask[11:8]),
    .disp_data(disp_data[383:256]),
    .disp_reg(disp_reg[14:10]),
    .disp_elem(disp_elem[35:24]),
    .ret_valid(ret_valid[2]),
    .ret_credit(ret_credit[2]),
    .ret_seq(ret_seq[23:16]),
    .ret_reg(ret_reg[14:10]),
    .ret_mask(ret_mask[11:8]),
    .ret_elem(ret_elem[35:24]),
    .ret_data(ret_data[383:256]),
    .fault_valid(fault_valid[2]),
    .fault_seq(fault_seq[23:16]),
    .fault_cause(fault_cause[5:4]),
    .fault_line(fault_line[101:68]),
    .checked_seq(checked_seq[23:16]),
    .credit_load(credit_load[2]),
    .credit_store(credit_store[2]),
    .drain_valid(drain_valid[2]),
    .drain_seq(drain_seq[23:16]),
    .werr_valid(werr_valid[2]),
    .werr_seq(werr_seq[23:16]),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .head_seq(head_seq),
    .base_seq(base_seq),
    .sent_seq(sent_seq),
    .l1_req_valid(l1_2_req_valid),
    .l1_req_ready(l1_2_req_ready),
    .l1_req_write(l1_2_req_write),
    .l1_req_addr(l1_2_req_addr),
    .l1_req_data(l1_2_req_data),
    .l1_req_mask(l1_2_req_mask),
    .l1_req_tag(l1_2_req_tag),
    .l1_rsp_valid(l1_2_rsp_valid),
    .l1_rsp_ready(l1_2_rsp_ready),
    .l1_rsp_tag(l1_2_rsp_tag),
    .l1_rsp_data(l1_2_rsp_data),
    .l1_rsp_error(l1_2_rsp_error)
  );

  lsu_bank u_bank3 (
    .clk(clk),
    .rst_n(bank3_reset_n),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(unused_bank_scan[7:6]),
    .disp_valid(disp_valid[3]),
    .disp_credit(disp_credit[3]),
    .disp_seq(disp_seq[31:24]),
    .disp_store(disp_store[3]),
    .disp_first(disp_first[3]),
    .disp_last(disp_last[3]),
    .disp_line(disp_line[135:102]),
    .disp_beat(disp_beat[7:6]),
    .disp_mask(disp_mask[15:12]),
    .disp_data(disp_data[511:384]),
    .disp_reg(disp_reg[19:15]),
    .disp_elem(disp_elem[47:36]),
    .ret_valid(ret_valid[3]),
    .ret_credit(ret_credit[3]),
    .ret_seq(ret_seq[31:24]),
    .ret_reg(ret_reg[19:15]),
    .ret_mask(ret_mask[15:12]),
    .ret_elem(ret_elem[47:36]),
    .ret_data(ret_data[511:384]),
    .fault_valid(fault_valid[3]),
    .fault_seq(fault_seq[31:24]),
    .fault_cause(fault_cause[7:6]),
    .fault_line(fault_line[135:102]),
    .checked_seq(checked_seq[31:24]),
    .credit_load(credit_load[3]),
    .credit_store(credit_store[3]),
    .drain_valid(drain_valid[3]),
    .drain_seq(drain_seq[31:24]),
    .werr_valid(werr_valid[3]),
    .werr_seq(werr_seq[31:24]),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .head_seq(head_seq),
    .base_seq(base_seq),
    .sent_seq(sent_seq),
    .l1_req_valid(l1_3_req_valid),
    .l1_req_ready(l1_3_req_ready),
    .l1_req_write(l1_3_req_write),
    .l1_req_addr(l1_3_req_addr),
    .l1_req_data(l1_3_req_data),
    .l1_req_mask(l1_3_req_mask),
    .l1_req_tag(l1_3_req_tag),
    .l1_rsp_valid(l1_3_rsp_valid),
    .l1_rsp_ready(l1_3_rsp_ready),
    .l1_rsp_tag(l1_3_rsp_tag),
    .l1_rsp_data(l1_3_rsp_data),
    .l1_rsp_error(l1_3_rsp_error)
  );

endmodule
