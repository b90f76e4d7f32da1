// Issue stage of the LSU top: takes operations, numbers them and splits them
// into translation entries.
//
// Operations land in the issue register I, or in the skid register K while I
// is stalled, so issue_ready can stay a register. In I an operation takes one
// step per cycle: a unit-stride operation needs one step (two when it crosses
// a page), a strided one one step per element. Each step reserves bank entry
// credits for the lines it opens and creates or extends a translation entry.
module lsu_dispatch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         issue_valid,
  output wire         issue_ready,
  input  wire         issue_store,
  input  wire         issue_strided,
  input  wire [4:0]   issue_vreg,
  input  wire [47:0]  issue_base,
  input  wire [31:0]  issue_stride,
  input  wire [47:0]  issue_pc,
  output wire [7:0]   issue_seq,

  output reg          op_valid,
  output reg  [5:0]   op_slot,
  output reg          op_store,
  output reg  [7:0]   next_seq,

  input  wire         squash_valid,
  input  wire [7:0]   squash_seq,
  input  wire         refetch_fire,
  input  wire [7:0]   base_seq,
  input  wire         wb_issued_valid,
  input  wire [7:0]   wb_issued_seq,
  input  wire [4:0]   wb_issued_reg,

  input  wire         pc_rd_valid,
  input  wire [5:0]   pc_rd_slot,
  output reg          pc_rd_done,
  output wire [47:0]  pc_rd_data,

  input  wire [3:0]   credit_load,
  input  wire [3:0]   credit_store,
  input  wire [11:0]  refund_load,
  input  wire [11:0]  refund_store,

  output wire         entry_alloc,
  output wire         entry_extend,
  output wire [3:0]   entry_extend_tag,
  output wire [7:0]   entry_seq,
  output wire         entry_store,
  output wire [4:0]   entry_regslot,
  output wire [2:0]   entry_lo,
  output wire [2:0]   entry_hi,
  output wire [9:0]   entry_offset,
  output wire [9:0]   entry_stride,
  output wire         entry_strided,
  output wire         entry_complete,
  output wire         entry_splat,
  output wire         entry_image,
  output wire [35:0]  entry_vpn,
  input  wire         entry_ready,
  input  wire [3:0]   entry_tag,
  input  wire         image_alloc,
  input  wire [7:0]   image_seq,
  input  wire [7:0]   tag_slot_held,
  input  wire [7:0]   queue_slot_held,

  output wire         store_write,
  output reg  [2:0]   store_slot,

  input  wire [7:0]   sent_seq,
  output wire [1:0]   dispatch_holds_sent
);

  /* verilator lint_off UNUSEDPARAM */
  `include "lsu_defs.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam integer CREDIT_BITS = 6;

  // address bits 1:0 are ignored, and a WAW bit is cleared by register alone
  wire unused_inputs = ^{issue_base[1:0], issue_stride[1:0], wb_issued_seq};

  // -------------------------------------------------------------------------
  // Issue handshake

  reg ready_q;

  assign issue_ready = ready_q & ~squash_valid;
  assign issue_seq = next_seq;

  wire handshake = issue_valid & issue_ready;
  assign store_write = handshake & issue_store;

  // -------------------------------------------------------------------------
  // Issue register I and skid register K

  reg         i_valid;
  reg         i_store;
  reg         i_strided;
  reg  [4:0]  i_vreg;
  reg  [31:2] i_stride;
  reg         i_stride_zero;
  reg  [47:0] i_pc;
  reg  [7:0]  i_seq;
  reg  [2:0]  i_slot;

  reg         k_valid;
  reg         k_store;
  reg         k_strided;
  reg  [4:0]  k_vreg;
  reg  [47:2] k_base;
  reg  [31:2] k_stride;
  reg  [47:0] k_pc;
  reg  [7:0]  k_seq;
  reg  [2:0]  k_slot;

  // walk state of the operation in I, i_va loaded with the base when I is
  reg         i_first;
  reg         i_pc_written;
  reg  [2:0]  i_cur;
  reg  [47:2] i_va;
  reg         i_new_page;
  reg         i_new_line;
  reg  [3:0]  i_open_tag;
  reg         i_page_wait;
  reg         i_page_carry;

  wire i_step;
  wire i_last_step;
  wire waw_hold_next;
  wire i_done = i_step & i_last_step;
  wire i_free = ~i_valid | i_done;

  wire load_i = i_free & (k_valid | handshake);
  wire load_k = handshake & ~(i_free & ~k_valid);

  wire i_valid_next = squash_valid ? 1'b0 : (i_free ? (k_valid | handshake) : 1'b1);
  wire k_valid_next = squash_valid ? 1'b0 : (k_valid ? (~i_free | handshake) : load_k);

  wire i_clk;
  wire k_clk;

  lsu_clock_gate u_gate_i (
    .clk(clk),
    .enable(load_i),
    .test_enable(scan_en),
    .gated_clk(i_clk)
  );

  lsu_clock_gate u_gate_k (
    .clk(clk),
    .enable(load_k),
    .test_enable(scan_en),
    .gated_clk(k_clk)
  );

  always @(posedge i_clk) begin
    if (k_valid) begin
      i_store <= k_store;
      i_strided <= k_strided;
      i_vreg <= k_vreg;
      i_stride <= k_stride;
      i_stride_zero <= ~|k_stride;
      i_pc <= k_pc;
      i_seq <= k_seq;
      i_slot <= k_slot;
    end else begin
      i_store <= issue_store;
      i_strided <= issue_strided;
      i_vreg <= issue_vreg;
      i_stride <= issue_stride[31:2];
      i_stride_zero <= ~|issue_stride[31:2];
      i_pc <= issue_pc;
      i_seq <= next_seq;
      i_slot <= store_slot;
    end
  end

  always @(posedge k_clk) begin
    k_store <= issue_store;
    k_strided <= issue_strided;
    k_vreg <= issue_vreg;
    k_base <= issue_base[47:2];
    k_stride <= issue_stride[31:2];
    k_pc <= issue_pc;
    k_seq <= next_seq;
    k_slot <= store_slot;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      k_valid <= 1'b0;
    end else begin
      i_valid <= i_valid_next;
      k_valid <= k_valid_next;
    end
  end

  // page step pending, set by a step that leaves the page of i_va
  wire i_page_leave;

  always @(posedge clk) begin
    if (!rst_n)
      i_page_wait <= 1'b0;
    else if (load_i)
      i_page_wait <= 1'b0;
    else if (i_step)
      i_page_wait <= i_page_leave;
    else
      i_page_wait <= 1'b0;
  end

  // -------------------------------------------------------------------------
  // Sequence numbers and the operation announcement

  wire [7:0] next_seq_next = refetch_fire ? squash_seq : next_seq + {7'd0, handshake};
  wire [7:0] span_next = next_seq_next - base_seq;
  wire span_full = span_next >= 8'd64;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= 8'd0;
      op_valid <= 1'b0;
    end else begin
      next_seq <= next_seq_next;
      op_valid <= handshake;
    end
  end

  always @(posedge clk) begin
    op_slot <= next_seq[5:0];
    op_store <= issue_store;
  end

  // -------------------------------------------------------------------------
  // Store data slots

  wire [7:0] i_slot_mask = (i_valid & i_store) ? (8'd1 << i_slot) : 8'd0;
  wire [7:0] k_slot_mask = (k_valid & k_store) ? (8'd1 << k_slot) : 8'd0;
  wire [7:0] slot_taken_now = store_write ? (8'd1 << store_slot) : 8'd0;
  wire [7:0] slot_free = ~(tag_slot_held | queue_slot_held | i_slot_mask | k_slot_mask | slot_taken_now);

  reg [2:0] slot_pick;
  integer slot_index;

  always @(*) begin
    slot_pick = 3'd0;
    for (slot_index = 7; slot_index >= 0; slot_index = slot_index - 1) begin
      if (slot_free[slot_index])
        slot_pick = slot_index[2:0];
    end
  end

  // issue_ready is a register, so every check below looks one edge ahead
  wire ready_next = ~k_valid_next & ~waw_hold_next & ~span_full & |slot_free & ~squash_valid & ~refetch_fire;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      store_slot <= 3'd0;
    end else begin
      ready_q <= ready_next;
      store_slot <= slot_pick;
    end
  end

  // -------------------------------------------------------------------------
  // Split of the operation in I

  wire [47:2] va = i_va;
  wire single = i_strided & i_stride_zero;
  wire contiguous = ~i_strided | i_stride_zero;

  wire [2:0] lo = i_first ? ((single & i_store) ? 3'd7 : 3'd0) : i_cur;

  wire page_cross = contiguous & ~single & i_first & (&va[11:5]) & (|va[4:2]);
  wire line_cross = contiguous & ~single & i_first & ~page_cross & (va[5:2] > 4'd8);
  wire [2:0] hi_contiguous = single ? lo : (page_cross ? ~va[4:2] : 3'd7);

  // The next element stays in the page (line) when the stride above the page
  // (line) offset is the sign of the stride and the offset sum carries
  // exactly when the stride is negative. Only the page offset is stepped at
  // once. A step into a new page adds the rest of the stride to the page in
  // the cycle after it (i_page_wait), so no 46-bit add meets the step logic,
  // and only a walk that changes page takes the extra cycle.
  wire [11:2] offset_next = va[11:2] + i_stride[11:2];
  wire [47:12] page_addend = contiguous ? 36'd1 : {{16{i_stride[31]}}, i_stride[31:12]};
  wire [47:12] page_next = va[47:12] + page_addend + {35'd0, i_page_carry};
  wire page_carry = i_stride[11:2] > ~va[11:2];
  wire line_carry = i_stride[5:2] > ~va[5:2];
  wire same_page_next = i_stride[31] ? ((&i_stride[31:12]) & page_carry) : (~|i_stride[31:12] & ~page_carry);
  wire same_line_next = i_stride[31] ? ((&i_stride[31:6]) & line_carry) : (~|i_stride[31:6] & ~line_carry);

  wire new_page = i_first | i_new_page;
  wire new_line = i_first | i_new_line;

  wire need_entry = contiguous | new_page;
  wire need_line0 = contiguous | new_line;
  wire need_line1 = line_cross;
  wire [1:0] bank0 = va[7:6];
  wire [1:0] bank1 = va[7:6] + 2'd1;

  assign i_last_step = contiguous ? ~page_cross : (lo == 3'd7);
  assign i_page_leave = contiguous ? page_cross : ~same_page_next;

  // credits
  reg [CREDIT_BITS-1:0] load_credit [0:3];
  reg [CREDIT_BITS-1:0] store_credit [0:3];
  reg [3:0] has_credit;
  integer credit_bank;

  always @(*) begin
    for (credit_bank = 0; credit_bank < 4; credit_bank = credit_bank + 1)
      has_credit[credit_bank] = i_store ? |store_credit[credit_bank] : |load_credit[credit_bank];
  end

  wire credit_ok = (~need_line0 | has_credit[bank0]) & (~need_line1 | has_credit[bank1]);

  // WAW interlock
  reg [31:0] reg_busy;
  reg [31:0] busy_next;
  wire waw_ok = i_store | ~i_first | ~reg_busy[i_vreg];

  wire pc_ok = i_pc_written | ~pc_rd_valid;
  wire entry_ok = ~need_entry | entry_ready;

  assign i_step = i_valid & ~i_page_wait & ~squash_valid & pc_ok & waw_ok & credit_ok & entry_ok;

  always @(posedge clk) begin
    if (load_i) begin
      i_first <= 1'b1;
      i_pc_written <= 1'b0;
      i_va <= k_valid ? k_base : issue_base[47:2];
    end else begin
      if (i_step)
        i_first <= 1'b0;
      if (i_valid & ~pc_rd_valid)
        i_pc_written <= 1'b1;
      if (i_step)
        i_va[11:2] <= contiguous ? 10'd0 : offset_next;
      else if (i_page_wait)
        i_va[47:12] <= page_next;
    end
    if (i_step) begin
      i_page_carry <= page_carry & ~contiguous;
      i_cur <= contiguous ? hi_contiguous + 3'd1 : lo + 3'd1;
      i_new_page <= ~same_page_next;
      i_new_line <= ~same_line_next;
      if (need_entry)
        i_open_tag <= entry_tag;
    end
  end

  // -------------------------------------------------------------------------
  // Translation entries

  assign entry_alloc = i_step & need_entry;
  assign entry_extend = i_step & ~need_entry;
  assign entry_extend_tag = i_open_tag;
  assign entry_seq = i_seq;
  assign entry_store = i_store;
  assign entry_regslot = i_store ? {2'd0, i_slot} : i_vreg;
  assign entry_lo = lo;
  assign entry_hi = contiguous ? hi_contiguous : lo;
  assign entry_offset = va[11:2];
  assign entry_stride = i_stride[11:2];
  assign entry_strided = ~contiguous;
  assign entry_complete = contiguous | (lo == 3'd7) | ~same_page_next;
  assign entry_splat = ~i_store & single;
  assign entry_vpn = va[47:12];

  // -------------------------------------------------------------------------
  // Bank entry credits

  reg [CREDIT_BITS-1:0] load_taken [0:3];
  reg [CREDIT_BITS-1:0] store_taken [0:3];

  integer taken_bank;

  always @(*) begin
    for (taken_bank = 0; taken_bank < 4; taken_bank = taken_bank + 1) begin
      load_taken[taken_bank] = 0;
      store_taken[taken_bank] = 0;
      if (i_step & ~i_store) begin
        if (need_line0 & (bank0 == taken_bank[1:0]))
          load_taken[taken_bank] = 1;
        if (need_line1 & (bank1 == taken_bank[1:0]))
          load_taken[taken_bank] = 1;
      end
      if (i_step & i_store) begin
        if (need_line0 & (bank0 == taken_bank[1:0]))
          store_taken[taken_bank] = 1;
        if (need_line1 & (bank1 == taken_bank[1:0]))
          store_taken[taken_bank] = 1;
      end
    end
  end

  integer update_bank;

  always @(posedge clk) begin
    for (update_bank = 0; update_bank < 4; update_bank = update_bank + 1) begin
      if (!rst_n) begin
        load_credit[update_bank] <= LSU_ENTRIES[CREDIT_BITS-1:0];
        store_credit[update_bank] <= LSU_ENTRIES[CREDIT_BITS-1:0];
      end else begin
        load_credit[update_bank] <= load_credit[update_bank] - load_taken[update_bank] + {{(CREDIT_BITS-1){1'b0}}, credit_load[update_bank]} + {{(CREDIT_BITS-3){1'b0}}, refund_load[update_bank*3 +: 3]};
        store_credit[update_bank] <= store_credit[update_bank] - store_taken[update_bank] + {{(CREDIT_BITS-1){1'b0}}, credit_store[update_bank]} + {{(CREDIT_BITS-3){1'b0}}, refund_store[update_bank*3 +: 3]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Return image of the load in I

  // Expansion gives a load its image when the first of its entries is taken,
  // so the later entries of the load must be created without asking again.
  // We hear of it one edge later (ret_alloc_valid), when lsu_tlb_port also
  // marks the entries already made.
  reg i_image;
  wire image_now = image_alloc & (image_seq == i_seq);

  always @(posedge clk) begin
    if (load_i)
      i_image <= 1'b0;
    else if (image_now)
      i_image <= 1'b1;
  end

  assign entry_image = i_store | i_image | image_now;

  // -------------------------------------------------------------------------
  // WAW busy bits

  // Every older load has issued its write by the refetch and no squashed load
  // will, so clearing all bits there covers the squashed loads.
  always @(*) begin
    busy_next = reg_busy;
    if (wb_issued_valid)
      busy_next[wb_issued_reg] = 1'b0;
    if (i_step & i_first & ~i_store)
      busy_next[i_vreg] = 1'b1;
    if (refetch_fire)
      busy_next = 32'd0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      reg_busy <= 32'd0;
    else
      reg_busy <= busy_next;
  end

  // A load that will sit in I after this edge and still conflicts holds
  // issue_ready low, so nothing is taken behind it until the older write.
  wire [4:0] held_vreg = ~i_free ? i_vreg : (k_valid ? k_vreg : issue_vreg);
  wire held_load = ~i_free ? (~i_store & i_first & ~i_step) : (k_valid ? ~k_store : (handshake & ~issue_store));

  assign waw_hold_next = held_load & busy_next[held_vreg];

  // -------------------------------------------------------------------------
  // PC table

  wire pc_write = i_valid & ~i_pc_written & ~pc_rd_valid;
  wire pc_enable = pc_rd_valid | pc_write;
  wire [5:0] pc_addr = pc_rd_valid ? pc_rd_slot : i_seq[5:0];
  wire [24:0] pc_low;
  wire [24:0] pc_high;

  lsu_sram_64x25 u_pc_low (
    .clk(clk),
    .enable(pc_enable),
    .write(pc_write),
    .addr(pc_addr),
    .wr_data(i_pc[24:0]),
    .rd_data(pc_low)
  );

  lsu_sram_64x25 u_pc_high (
    .clk(clk),
    .enable(pc_enable),
    .write(pc_write),
    .addr(pc_addr),
    .wr_data({2'd0, i_pc[47:25]}),
    .rd_data(pc_high)
  );

  // The macros hold a read until their next read, and only one is out at a
  // time, so the answer is taken from their outputs without a register.
  always @(posedge clk) begin
    if (!rst_n)
      pc_rd_done <= 1'b0;
    else
      pc_rd_done <= pc_rd_valid;
  end

  assign pc_rd_data = {pc_high[22:0], pc_low};

  wire unused_pc_high = ^pc_high[24:23];

  // -------------------------------------------------------------------------
  // sent_seq holders

  wire [7:0] sent_seq_plus = sent_seq + 8'd1;

  assign dispatch_holds_sent[0] = (i_valid & (i_seq == sent_seq)) | (k_valid & (k_seq == sent_seq));
  assign dispatch_holds_sent[1] = (i_valid & (i_seq == sent_seq_plus)) | (k_valid & (k_seq == sent_seq_plus));

  // -------------------------------------------------------------------------
  // Checks

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(handshake & k_valid & ~i_free));
    end
  end

endmodule
