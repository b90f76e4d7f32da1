// Top-level testbench of lsu_top
`timescale 1ns/1ps

`define LSU_TB_L1(n) \
    .l1_``n``_req_valid (l1_req_valid[n]), \
    .l1_``n``_req_ready (l1_req_ready[n]), \
    .l1_``n``_req_write (l1_req_write[n]), \
    .l1_``n``_req_addr  (l1_req_addr[n]), \
    .l1_``n``_req_data  (l1_req_data[n]), \
    .l1_``n``_req_mask  (l1_req_mask[n]), \
    .l1_``n``_req_tag   (l1_req_tag[n]), \
    .l1_``n``_rsp_valid (l1_rsp_valid[n]), \
    .l1_``n``_rsp_ready (l1_rsp_ready[n]), \
    .l1_``n``_rsp_tag   (l1_rsp_tag[n]), \
    .l1_``n``_rsp_data  (l1_rsp_data[n]), \
    .l1_``n``_rsp_error (l1_rsp_error[n])

module lsu_tb;
  import lsu_ref_pkg::*;

  localparam bit [47:0] PC_BASE = 48'hA5C3_0040_0000;
  localparam bit [45:0] PC_STEP = 46'h1F3A_5C69_B2D7;
  localparam bit [47:0] VA_BASE = 48'h3C80_0000_0000;
  localparam int MAX_OPS = 8192;
  localparam int FOREVER = 32'h7FFF_FFFF;

  localparam int FREE = 0;
  localparam int LIVE = 1;
  localparam int HELD = 2;

  // AXI4-Lite register map
  localparam bit [11:0] A_ID         = 12'h000;
  localparam bit [11:0] A_CTRL       = 12'h004;
  localparam bit [11:0] A_STATUS     = 12'h008;
  localparam bit [11:0] A_FAULT_INFO = 12'h00C;
  localparam bit [11:0] A_FAULT_PCLO = 12'h010;
  localparam bit [11:0] A_FAULT_PCHI = 12'h014;
  localparam bit [11:0] A_FAULT_ALO  = 12'h018;
  localparam bit [11:0] A_FAULT_AHI  = 12'h01C;
  localparam bit [11:0] A_WERR_INFO  = 12'h020;
  localparam bit [11:0] A_WERR_PCLO  = 12'h024;
  localparam bit [11:0] A_WERR_PCHI  = 12'h028;
  localparam bit [11:0] A_OPS        = 12'h02C;
  localparam bit [11:0] A_ROLLBACKS  = 12'h030;

  // ---------------------------------------------------------------------------
  // clocks and resets

  real period_ns;
  int  clk_edges;
  bit  clk;
  bit  drive_clk;
  bit  aclk;
  bit  rst_n;
  bit  aresetn;

  // aclk is set in the same step as clk, so both domains see one edge. The bench drives
  // its inputs on drive_clk, a quarter period after the rising edge, because a flop behind
  // a clock gate sees its edge a few simulation steps after clk and would race them.
  // clk_edges counts the edge before either clock rises, so the aclk master can name the
  // clk edge of a handshake without racing the clk domain's own cycle count.
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_edges = 0;
    clk = 0;
    drive_clk = 0;
    aclk = 0;
    forever begin
      #(period_ns / 2.0);
      clk_edges = clk_edges + 1;
      clk = 1;
      aclk = !aclk;
      #(period_ns / 4.0);
      drive_clk = 1;
      #(period_ns / 4.0);
      clk = 0;
      drive_clk = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // design under test

  bit          issue_valid;
  wire         issue_ready;
  bit          issue_store;
  bit          issue_strided;
  bit  [4:0]   issue_vreg;
  bit  [47:0]  issue_base;
  bit  [31:0]  issue_stride;
  bit  [47:0]  issue_pc;
  bit  [255:0] issue_data;
  wire [7:0]   issue_seq;

  wire         tlb_req_valid;
  bit          tlb_req_ready;
  wire [35:0]  tlb_req_vpn;
  wire [3:0]   tlb_req_tag;
  wire         tlb_req_store;
  bit          tlb_rsp_valid;
  bit  [3:0]   tlb_rsp_tag;
  bit  [27:0]  tlb_rsp_ppn;
  bit          tlb_rsp_fault;

  wire [3:0]   l1_req_valid;
  bit  [3:0]   l1_req_ready;
  wire [3:0]   l1_req_write;
  wire [35:0]  l1_req_addr [4];
  wire [127:0] l1_req_data [4];
  wire [15:0]  l1_req_mask [4];
  wire [7:0]   l1_req_tag [4];
  bit  [3:0]   l1_rsp_valid;
  wire [3:0]   l1_rsp_ready;
  bit  [7:0]   l1_rsp_tag [4];
  bit  [127:0] l1_rsp_data [4];
  bit  [3:0]   l1_rsp_error;

  wire         rf_rd_valid;
  wire [4:0]   rf_rd_reg;
  bit  [255:0] rf_rd_data;
  wire         rf_wr_valid;
  wire [4:0]   rf_wr_reg;
  wire [255:0] rf_wr_data;
  wire         rf_wr_restore;

  wire         refetch_valid;
  wire [47:0]  refetch_pc;
  wire [7:0]   refetch_seq;
  wire [1:0]   refetch_cause;
  wire [7:0]   refetch_head_seq;

  bit          axi_awvalid;
  wire         axi_awready;
  bit  [11:0]  axi_awaddr;
  bit  [2:0]   axi_awprot;
  bit          axi_wvalid;
  wire         axi_wready;
  bit  [31:0]  axi_wdata;
  bit  [3:0]   axi_wstrb;
  wire         axi_bvalid;
  bit          axi_bready;
  wire [1:0]   axi_bresp;
  bit          axi_arvalid;
  wire         axi_arready;
  bit  [11:0]  axi_araddr;
  bit  [2:0]   axi_arprot;
  wire         axi_rvalid;
  bit          axi_rready;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  bit          scan_en;
  bit  [7:0]   scan_in;
  wire [7:0]   scan_out;

  lsu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_store      (issue_store),
    .issue_strided    (issue_strided),
    .issue_vreg       (issue_vreg),
    .issue_base       (issue_base),
    .issue_stride     (issue_stride),
    .issue_pc         (issue_pc),
    .issue_data       (issue_data),
    .issue_seq        (issue_seq),
    .tlb_req_valid    (tlb_req_valid),
    .tlb_req_ready    (tlb_req_ready),
    .tlb_req_vpn      (tlb_req_vpn),
    .tlb_req_tag      (tlb_req_tag),
    .tlb_req_store    (tlb_req_store),
    .tlb_rsp_valid    (tlb_rsp_valid),
    .tlb_rsp_tag      (tlb_rsp_tag),
    .tlb_rsp_ppn      (tlb_rsp_ppn),
    .tlb_rsp_fault    (tlb_rsp_fault),
    `LSU_TB_L1(0),
    `LSU_TB_L1(1),
    `LSU_TB_L1(2),
    `LSU_TB_L1(3),
    .rf_rd_valid      (rf_rd_valid),
    .rf_rd_reg        (rf_rd_reg),
    .rf_rd_data       (rf_rd_data),
    .rf_wr_valid      (rf_wr_valid),
    .rf_wr_reg        (rf_wr_reg),
    .rf_wr_data       (rf_wr_data),
    .rf_wr_restore    (rf_wr_restore),
    .refetch_valid    (refetch_valid),
    .refetch_pc       (refetch_pc),
    .refetch_seq      (refetch_seq),
    .refetch_cause    (refetch_cause),
    .refetch_head_seq (refetch_head_seq),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp)
  );

  // ---------------------------------------------------------------------------
  // run state and error reporting

  string test_name;
  int    seed;
  int    cycle;
  int    errors;
  int    max_cycles;
  int    stall_limit;
  bit    reset_done;
  int    reset_edges;
  int    reset_end_cycle;
  int    accept_after_reset;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, msg);
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s: %s", cycle, test_name, msg);
  endfunction

  // ---------------------------------------------------------------------------
  // stimulus knobs

  int core_gap_pct;
  int tlb_ready_pct;
  int tlb_lat_min;
  int tlb_lat_max;
  int tlb_long_pct;
  int tlb_long_min;
  int tlb_long_max;
  int l1_ready_pct [4];
  int l1_lat_min;
  int l1_lat_max;
  int l1_long_pct;
  int l1_long_min;
  int l1_long_max;
  int l1_low_until [4];
  int l1_rsp_gap [4];

  function automatic void knobs_default();
    core_gap_pct = 0;
    tlb_ready_pct = 100;
    tlb_lat_min = 2;
    tlb_lat_max = 5;
    tlb_long_pct = 0;
    tlb_long_min = 30;
    tlb_long_max = 50;
    for (int b = 0; b < 4; b++) begin
      l1_ready_pct[b] = 100;
      l1_low_until[b] = 0;
      l1_rsp_gap[b] = 0;
    end
    l1_lat_min = 2;
    l1_lat_max = 5;
    l1_long_pct = 0;
    l1_long_min = 30;
    l1_long_max = 60;
  endfunction

  // ---------------------------------------------------------------------------
  // test sizes

  // These are variables because Verilator unrolls loops with constant bounds, and unrolled
  // loops around the program builders make the bench slow to compile.
  int strided_unaligned_ops = 40;
  int strided_zero_ops = 24;
  int stride_kinds = 14;
  int ops_per_stride = 4;
  int page_cross_rounds = 20;
  int forward_pairs = 16;
  int swap_rounds = 4;
  int ladder_rounds = 8;
  int crowd_rounds = 8;
  int crowd_ops = 48;
  int held_slot_rounds = 15;
  int window_rounds = 4;
  int order_points = 19;
  int queued_rounds = 4;
  int oldest_rounds = 8;
  int redispatch_rounds = 8;
  int stalled_store_rounds = 6;
  int kill_sweep_rounds = 64;
  int queue_phases = 2;
  int queue_stores = 12;
  int queue_loads = 6;
  int queue_tail = 20;
  int squash_faults = 20;
  int early_points = 48;
  int kill_points = 18;
  int probe_ops = 48;
  int nested_variants = 2;
  int nested_gaps = 4;
  int history_episodes = 4;
  int history_younger = 56;
  int window_positions = 64;
  int low_cuts = 8;
  int werr_rounds = 4;
  int werr_loads = 24;
  int werr_stream_stores = 96;
  int werr_clears = 3;
  // An isolated write error is recorded 5 edges after its response is taken, so the stream
  // allows 8.
  int werr_bound = 8;
  int random_blocks = 6;
  int counter_writes = 30;
  int counter_partial_writes = 12;
  int counter_ops = 700;
  int rollback_offsets = 16;

  // ---------------------------------------------------------------------------
  // program of the core

  op_t prog [$];
  int  prog_barrier [$];
  int  prog_accept [MAX_OPS];
  int  prog_wb_cycle [MAX_OPS];
  bit [255:0] prog_wb_first [MAX_OPS];
  int  prog_commit [MAX_OPS];
  int  prog_refetches [MAX_OPS];
  int  prog_refetch_cause [MAX_OPS];
  int  prog_translated [MAX_OPS];
  int  prog_drained [MAX_OPS];

  int  core_idx;
  int  core_gate;
  bit  core_offer;
  int  core_offer_idx;
  bit  offer_in_reset;
  int  commit_ptr;
  int  last_commit_cycle;

  // A barrier of 1 waits until every older operation has resolved, 2 also until every store has drained.
  function automatic int add_op(bit store, bit strided, bit [4:0] vreg, bit [47:0] base,
                                bit [31:0] stride, int barrier);
    op_t op;
    int idx;
    idx = prog.size();
    op.store = store;
    op.strided = strided;
    op.vreg = store ? 5'(rnd()) : vreg;
    op.base = base;
    op.stride = stride;
    // An odd multiple of the index keeps PCs distinct, and every PC bit takes both values
    // among the operations that fault.
    op.pc = PC_BASE + {46'(idx) * PC_STEP, 2'b00};
    op.data = rnd256();
    prog.push_back(op);
    prog_barrier.push_back(barrier);
    return idx;
  endfunction

  function automatic int add_load(bit [4:0] vreg, bit [47:0] base, int barrier = 0);
    return add_op(0, 0, vreg, base, 32'h0, barrier);
  endfunction

  function automatic int add_store(bit [47:0] base, int barrier = 0);
    return add_op(1, 0, 5'h0, base, 32'h0, barrier);
  endfunction

  function automatic int add_sload(bit [4:0] vreg, bit [47:0] base, bit [31:0] stride, int barrier = 0);
    return add_op(0, 1, vreg, base, stride, barrier);
  endfunction

  function automatic int add_sstore(bit [47:0] base, bit [31:0] stride, int barrier = 0);
    return add_op(1, 1, 5'h0, base, stride, barrier);
  endfunction

  function automatic bit [47:0] region(int k);
    return VA_BASE + (48'(k) << 24);
  endfunction

  // moves an address to the lines of bank b
  function automatic bit [47:0] in_bank(bit [47:0] va, int b);
    return {va[47:8], 2'(b), va[5:0]};
  endfunction

  function automatic bit [35:0] beat_of(bit [47:0] va);
    bit [39:0] pa;
    pa = pa_of(va);
    return pa[39:4];
  endfunction

  // ---------------------------------------------------------------------------
  // scoreboard state, one slot per sequence number

  bit  [7:0]   head;
  bit  [7:0]   next_seq;
  int          uid_next;
  int          interlock_seq;
  int          interlock_uid;

  int          slot_state [256];
  int          slot_idx [256];
  int          slot_uid [256];
  int          slot_accept [256];
  bit          slot_wb [256];
  bit  [255:0] slot_wb_data [256];
  bit  [35:0]  slot_page [256][8];
  int          slot_npages [256];
  bit  [7:0]   slot_page_req [256];
  bit  [7:0]   slot_page_done [256];
  bit  [35:0]  slot_beat [256][8];
  int          slot_nbeats [256];
  int          slot_words_left [256];
  int          slot_rsp_left [256];

  // register writes of loads not yet resolved, for the restore check
  int          rec_seq [$];
  bit  [4:0]   rec_reg [$];
  bit  [255:0] rec_old [$];

  // words of resolved stores still to be written, in program order
  bit  [37:0]  pend_word [$];
  int          pend_seq [$];
  bit  [31:0]  pend_data [$];

  // faults seen at the pins in the current rollback
  int          ev_seq [$];
  int          ev_t0 [$];
  int          episode_start;
  bit          deadline_on;
  int          deadline_cycle;
  int          deadline_seq;
  int          restores_since_refetch;
  bit          restore_prev;
  bit          burst_check;
  int          burst_seq;

  // counters and measurements
  int          ops_taken;
  int          refetch_count;
  int          refetch_by_cause [4];
  int          bank_squashes [4];
  int          refetch_log_idx [$];
  int          refetch_log_cycle [$];
  int          fault_events;
  int          min_refetch_edge;
  int          last_fault_seq;
  int          last_fault_cause;
  bit  [47:0]  last_fault_pc;
  bit  [47:0]  last_fault_addr;
  bit          last_fault_addr_known;
  int          werr_count;
  int          werr_log_edge [$];
  int          werr_log_seq [$];
  bit  [47:0]  werr_log_pc [$];
  int          last_werr_seq;
  int          last_werr_bank;
  bit  [47:0]  last_werr_pc;
  int          max_squashed_read_edge;
  int          max_squashed_wb_edge;
  int          max_first_restore_edge;
  int          restore_episodes;
  int          restores_total;
  int          stat_issue_wait;
  int          stat_tlb_requests;
  int          stat_tlb_wait;
  int          stat_l1_requests;

  function automatic int age(int s);
    bit [7:0] a;
    a = 8'(s) - head;
    return a;
  endfunction

  function automatic int live_count();
    bit [7:0] n;
    n = next_seq - head;
    return n;
  endfunction

  function automatic bit [7:0] lower_base();
    for (int a = window_size - 1; a >= 1; a--) begin
      bit [7:0] s;
      s = head - 8'(a);
      if (slot_state[s] == HELD)
        return s;
    end
    return head;
  endfunction

  function automatic bit records_from(int s);
    foreach (rec_seq[i])
      if (age(rec_seq[i]) >= age(s))
        return 1;
    return 0;
  endfunction

  function automatic int oldest_event();
    int best;
    best = -1;
    foreach (ev_seq[i])
      if (best < 0 || age(ev_seq[i]) < age(best))
        best = ev_seq[i];
    return best;
  endfunction

  function automatic bit slot_has_beat(int s, bit [35:0] beat);
    for (int i = 0; i < slot_nbeats[s]; i++)
      if (slot_beat[s][i] == beat)
        return 1;
    return 0;
  endfunction

  // youngest live load with an age below limit_age that reads the beat
  function automatic int read_owner(bit [35:0] beat, int limit_age);
    for (int a = live_count() - 1; a >= 0; a--) begin
      bit [7:0] s;
      s = head + 8'(a);
      if (a >= limit_age)
        continue;
      if (slot_state[s] != LIVE || prog[slot_idx[s]].store)
        continue;
      if (slot_has_beat(s, beat))
        return s;
    end
    return -1;
  endfunction

  // sequence number of program op idx while it holds a slot, else -1
  function automatic int seq_of(int idx);
    for (int s = 0; s < 256; s++)
      if (slot_state[s] != FREE && slot_idx[s] == idx)
        return s;
    return -1;
  endfunction

  function automatic int held_stores();
    int n;
    n = 0;
    for (int s = 0; s < 256; s++)
      if (slot_state[s] == HELD)
        n++;
    return n;
  endfunction

  function automatic void slot_setup(bit [7:0] s, int idx);
    op_t op;
    op = prog[idx];
    uid_next++;
    slot_state[s] = LIVE;
    slot_idx[s] = idx;
    slot_uid[s] = uid_next;
    slot_accept[s] = cycle;
    slot_wb[s] = 0;
    slot_wb_data[s] = '0;
    slot_npages[s] = 0;
    slot_nbeats[s] = 0;
    slot_page_req[s] = 0;
    slot_page_done[s] = 0;
    slot_words_left[s] = 0;
    slot_rsp_left[s] = 0;
    for (int i = 0; i < element_count; i++) begin
      bit [47:0] va;
      bit [35:0] beat;
      bit found;
      if (!elem_active(op, i))
        continue;
      va = elem_va(op, i);
      found = 0;
      for (int p = 0; p < slot_npages[s]; p++)
        if (slot_page[s][p] == va[47:12])
          found = 1;
      if (!found) begin
        slot_page[s][slot_npages[s]] = va[47:12];
        slot_npages[s]++;
      end
      beat = elem_beat(op, i);
      if (!slot_has_beat(s, beat)) begin
        slot_beat[s][slot_nbeats[s]] = beat;
        slot_nbeats[s]++;
      end
    end
  endfunction

  function automatic bit [7:0] page_mask(int s);
    return 8'((1 << slot_npages[s]) - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // partner models

  // register file
  bit [255:0] rf [32];
  int         last_rd [32];
  int         last_wr [32];

  // TLB, one entry per tag
  bit          tlb_busy [16];
  bit          tlb_sent [16];
  bit [35:0]   tlb_vpn_of [16];
  bit          tlb_fault_of [16];
  int          tlb_due [16];
  bit          tlb_held [16];
  bit [36:0]   tlb_key_of [16];
  int          tlb_seq_of [16];
  int          tlb_uid_of [16];
  int          tlb_page_of [16];
  bit          tlb_fault_page [bit [35:0]];
  int          tlb_hold [bit [36:0]];
  int          tlb_late_until [bit [36:0]];
  bit          tlb_pend;
  bit [35:0]   tlb_pend_vpn;
  bit [3:0]    tlb_pend_tag;
  bit          tlb_pend_store;

  // L1 fabric, one entry per bank and tag
  bit          l1_busy [4][256];
  bit          l1_write_of [4][256];
  bit [35:0]   l1_addr_of [4][256];
  bit [127:0]  l1_data_of [4][256];
  bit          l1_err_of [4][256];
  int          l1_due [4][256];
  bit          l1_held [4][256];
  int          l1_owner_seq [4][256];
  int          l1_owner_uid [4][256];
  int          l1_wr_seq [4][256][4];
  int          l1_count [4];
  bit          l1_presenting [4];
  bit [7:0]    l1_present_tag [4];
  bit          l1_pend [4];
  bit          l1_pend_write [4];
  bit [35:0]   l1_pend_addr [4];
  bit [127:0]  l1_pend_data [4];
  bit [15:0]   l1_pend_mask [4];
  bit [7:0]    l1_pend_tag [4];
  int          l1_rsp_next [4];

  bit [31:0]   l1_mem [bit [37:0]];
  bit          l1_rerr [bit [35:0]];
  bit          l1_werr [bit [35:0]];
  bit          l1_hold [bit [35:0]];
  bit          l1_whold [bit [35:0]];
  int          l1_wdelay_once [bit [35:0]];
  int          l1_read_seen [bit [35:0]];
  bit          werr_word [bit [37:0]];

  function automatic bit [31:0] mem_word(bit [37:0] word);
    if (l1_mem.exists(word))
      return l1_mem[word];
    return mem_init(word);
  endfunction

  // ---------------------------------------------------------------------------
  // clearing on rst_n

  function automatic void clear_links();
    for (int s = 0; s < 256; s++)
      slot_state[s] = FREE;
    rec_seq.delete();
    rec_reg.delete();
    rec_old.delete();
    pend_word.delete();
    pend_seq.delete();
    pend_data.delete();
    ev_seq.delete();
    ev_t0.delete();
    deadline_on = 0;
    restores_since_refetch = 0;
    restore_prev = 0;
    burst_check = 0;
    head = 0;
    next_seq = 0;
    interlock_seq = -1;
    for (int t = 0; t < tag_count; t++) begin
      tlb_busy[t] = 0;
      tlb_sent[t] = 0;
      tlb_held[t] = 0;
    end
    tlb_pend = 0;
    tlb_late_until.delete();
    for (int b = 0; b < bank_count; b++) begin
      for (int t = 0; t < 256; t++)
        l1_busy[b][t] = 0;
      l1_count[b] = 0;
      l1_presenting[b] = 0;
      l1_pend[b] = 0;
    end
    core_offer = 0;
    core_idx = commit_ptr;
    ops_taken = 0;
    refetch_count = 0;
    accept_after_reset = -1;
    // the fabric keeps what it wrote, so the model restarts from what memory and registers hold
    ref_mem = l1_mem;
    for (int r = 0; r < register_count; r++)
      ref_rf[r] = rf[r];
  endfunction

  // ---------------------------------------------------------------------------
  // register-file port

  function automatic void do_writeback(bit [4:0] r, bit [255:0] data);
    int s;
    s = -1;
    for (int a = 0; a < live_count(); a++) begin
      bit [7:0] t;
      t = head + 8'(a);
      if (s < 0 && slot_state[t] == LIVE && !prog[slot_idx[t]].store && prog[slot_idx[t]].vreg == r && !slot_wb[t])
        s = t;
    end
    if (s < 0) begin
      fail($sformatf("register write of v%0d with no load waiting to write it", r));
      return;
    end
    if (last_rd[r] < slot_accept[s] || last_rd[r] >= cycle || last_rd[r] < last_wr[r])
      fail($sformatf("write of v%0d (seq %0d) without a read of its old value before it", r, s));
    if (slot_page_done[s] != page_mask(s))
      fail($sformatf("write of v%0d (seq %0d) before the load's translation has returned", r, s));
    foreach (ev_seq[i])
      if (cycle >= ev_t0[i] + 6 && age(s) >= age(ev_seq[i]))
        fail($sformatf("writeback of squashed seq %0d at edge %0d after the fault of seq %0d",
                       s, cycle - ev_t0[i], ev_seq[i]));
      else if (age(s) >= age(ev_seq[i]) && cycle - ev_t0[i] > max_squashed_wb_edge)
        max_squashed_wb_edge = cycle - ev_t0[i];
    slot_wb[s] = 1;
    slot_wb_data[s] = data;
    if (prog_wb_cycle[slot_idx[s]] < 0) begin
      prog_wb_cycle[slot_idx[s]] = cycle;
      prog_wb_first[slot_idx[s]] = data;
    end
    rec_seq.push_back(s);
    rec_reg.push_back(r);
    rec_old.push_back(rf[r]);
  endfunction

  function automatic void do_restore(bit [4:0] r, bit [255:0] data);
    int best;
    best = -1;
    foreach (rec_seq[i])
      if (best < 0 || age(rec_seq[i]) > age(rec_seq[best]))
        best = i;
    if (best < 0) begin
      fail($sformatf("restore of v%0d with no register write to undo", r));
      return;
    end
    if (rec_reg[best] != r)
      fail($sformatf("restore of v%0d, expected v%0d of seq %0d (youngest first)", r, rec_reg[best], rec_seq[best]));
    else if (rec_old[best] != data)
      fail($sformatf("restore of v%0d (seq %0d) gives %h, expected %h", r, rec_seq[best], data, rec_old[best]));
    if (restores_since_refetch == 0 && ev_seq.size() > 0 && deadline_on) begin
      if (cycle - episode_start > max_first_restore_edge)
        max_first_restore_edge = cycle - episode_start;
    end
    rec_seq.delete(best);
    rec_reg.delete(best);
    rec_old.delete(best);
    restores_since_refetch++;
    restores_total++;
  endfunction

  bit rd_now;
  bit [4:0] rd_reg_now;

  function automatic void monitor_rf();
    bit restore_now;
    restore_now = 0;
    if (rf_wr_valid) begin
      if (rf_wr_restore) begin
        do_restore(rf_wr_reg, rf_wr_data);
        restore_now = 1;
      end else begin
        do_writeback(rf_wr_reg, rf_wr_data);
      end
      rf[rf_wr_reg] = rf_wr_data;
      last_wr[rf_wr_reg] = cycle;
    end
    if (restore_now && !restore_prev) begin
      burst_check = ev_seq.size() > 0;
      burst_seq = oldest_event();
    end
    if (!restore_now && restore_prev && burst_check) begin
      if (records_from(burst_seq))
        fail("gap in the restore while registers are still due");
      burst_check = 0;
    end
    restore_prev = restore_now;
    rd_now = rf_rd_valid;
    rd_reg_now = rf_rd_reg;
    if (rf_rd_valid)
      last_rd[rf_rd_reg] = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // resolution, in order

  function automatic void commit(bit [7:0] s);
    op_t op;
    int idx;
    bit [255:0] value;
    if (slot_state[s] != LIVE) begin
      fail($sformatf("refetch_head_seq passed seq %0d, which holds no operation", s));
      return;
    end
    idx = slot_idx[s];
    op = prog[idx];
    if (idx != commit_ptr)
      fail($sformatf("seq %0d resolved as program op %0d, expected op %0d", s, idx, commit_ptr));
    if (slot_page_req[s] != page_mask(s) || slot_page_done[s] != page_mask(s))
      fail($sformatf("seq %0d resolved before every page was translated", s));
    for (int p = 0; p < slot_npages[s]; p++)
      if (tlb_fault_page.exists(slot_page[s][p]))
        fail($sformatf("seq %0d resolved on a faulting page", s));
    value = ref_execute(op);
    if (op.store) begin
      for (int i = 0; i < element_count; i++) begin
        if (!elem_active(op, i))
          continue;
        pend_word.push_back(elem_word(op, i));
        pend_seq.push_back(s);
        pend_data.push_back(op.data[32*i +: 32]);
        slot_words_left[s]++;
      end
      slot_state[s] = HELD;
    end else begin
      for (int b = 0; b < slot_nbeats[s]; b++)
        if (l1_rerr.exists(slot_beat[s][b]))
          fail($sformatf("load seq %0d resolved over a beat that answers with an error", s));
      if (!slot_wb[s])
        fail($sformatf("load seq %0d resolved before its register write", s));
      else if (slot_wb_data[s] != value)
        fail($sformatf("load seq %0d (op %0d, v%0d) wrote %h, reference %h", s, idx, op.vreg, slot_wb_data[s], value));
      for (int i = rec_seq.size() - 1; i >= 0; i--)
        if (rec_seq[i] == s) begin
          rec_seq.delete(i);
          rec_reg.delete(i);
          rec_old.delete(i);
        end
      slot_state[s] = FREE;
    end
    prog_commit[idx] = cycle;
    commit_ptr = idx + 1;
    last_commit_cycle = cycle;
  endfunction

  function automatic void monitor_head();
    bit [7:0] step;
    step = refetch_head_seq - head;
    if (step == 0)
      return;
    if (step > live_count()) begin
      fail($sformatf("refetch_head_seq moved from %0d to %0d with next seq %0d", head, refetch_head_seq, next_seq));
      head = refetch_head_seq;
      return;
    end
    for (int k = 0; k < step; k++)
      commit(head + 8'(k));
    head = refetch_head_seq;
  endfunction

  // ---------------------------------------------------------------------------
  // refetch

  function automatic bit cause_ok(int s, int cause, output bit [47:0] addr, output int bank);
    op_t op;
    op = prog[slot_idx[s]];
    addr = '0;
    bank = -1;
    if (cause == 0) begin
      for (int p = 0; p < slot_npages[s]; p++)
        if (tlb_fault_page.exists(slot_page[s][p])) begin
          addr = {slot_page[s][p], 12'h0};
          return 1;
        end
      return 0;
    end
    if (cause == 1) begin
      if (op.store)
        return 0;
      for (int b = 0; b < slot_nbeats[s]; b++)
        if (l1_rerr.exists(slot_beat[s][b])) begin
          addr = {8'h0, slot_beat[s][b][35:2], 6'h0};
          bank = slot_beat[s][b][3:2];
          return 1;
        end
      return 0;
    end
    if (cause == 2) begin
      if (op.store)
        return 0;
      for (int a = 1; a < window_size; a++) begin
        bit [7:0] t;
        op_t older;
        t = 8'(s) - 8'(a);
        if (slot_idx[t] < 0 || slot_idx[t] >= prog.size())
          continue;
        older = prog[slot_idx[t]];
        if (!older.store)
          continue;
        for (int i = 0; i < element_count; i++)
          for (int j = 0; j < element_count; j++)
            if (elem_active(older, i) && elem_word(older, i) == elem_word(op, j))
              return 1;
      end
      return 0;
    end
    return 0;
  endfunction

  function automatic void monitor_refetch();
    int f;
    int idx;
    op_t op;
    bit [47:0] addr;
    int bank;
    if (!refetch_valid)
      return;
    f = refetch_seq;
    refetch_count++;
    if (refetch_head_seq != refetch_seq)
      fail($sformatf("refetch of seq %0d while refetch_head_seq is %0d", f, refetch_head_seq));
    if (slot_state[f] != LIVE) begin
      fail($sformatf("refetch of seq %0d, which is not a live operation", f));
      return;
    end
    idx = slot_idx[f];
    op = prog[idx];
    if (refetch_pc != op.pc)
      fail($sformatf("refetch_pc %h, op %0d at seq %0d has PC %h", refetch_pc, idx, f, op.pc));
    if (!cause_ok(f, refetch_cause, addr, bank))
      fail($sformatf("refetch of op %0d (seq %0d) with cause %0d, which it cannot have", idx, f, refetch_cause));
    foreach (ev_seq[i])
      if (age(ev_seq[i]) < age(f))
        fail($sformatf("refetch at seq %0d, but seq %0d faulted at the pins and is older", f, ev_seq[i]));

    // raised at edge 5 of F's own fault at the earliest, so first sampled at edge 6
    if (refetch_cause != 2) begin
      int t0;
      t0 = -1;
      foreach (ev_seq[i])
        if (ev_seq[i] == f && (t0 < 0 || ev_t0[i] < t0))
          t0 = ev_t0[i];
      if (t0 >= 0) begin
        if (cycle - t0 < 6)
          fail($sformatf("refetch of seq %0d raised at edge %0d of its fault", f, cycle - t0 - 1));
        if (min_refetch_edge < 0 || cycle - t0 - 1 < min_refetch_edge)
          min_refetch_edge = cycle - t0 - 1;
      end
    end
    if (records_from(f))
      fail($sformatf("refetch at seq %0d with registers of squashed loads not restored", f));
    for (int r = 0; r < register_count; r++)
      if (rf[r] != ref_rf[r])
        fail($sformatf("at the refetch of seq %0d v%0d holds %h, reference %h", f, r, rf[r], ref_rf[r]));

    // Squash F and younger. A translation they still had to send may come after the refetch.
    for (int a = age(f); a < live_count(); a++) begin
      bit [7:0] t;
      t = head + 8'(a);
      for (int p = 0; p < slot_npages[t]; p++)
        if (!slot_page_req[t][p])
          tlb_late_until[{prog[slot_idx[t]].store, slot_page[t][p]}] = cycle + 32;
      slot_state[t] = FREE;
    end
    for (int i = rec_seq.size() - 1; i >= 0; i--)
      if (age(rec_seq[i]) >= age(f)) begin
        rec_seq.delete(i);
        rec_reg.delete(i);
        rec_old.delete(i);
      end
    next_seq = 8'(f);
    core_offer = 0;
    core_idx = idx;

    // fault record as the registers should show it
    last_fault_seq = f;
    last_fault_cause = refetch_cause;
    last_fault_pc = op.pc;
    last_fault_addr = addr;
    last_fault_addr_known = refetch_cause != 2;
    refetch_by_cause[refetch_cause]++;
    if (refetch_cause == 1 && bank >= 0)
      bank_squashes[bank]++;
    prog_refetches[idx]++;
    prog_refetch_cause[idx] = refetch_cause;
    refetch_log_idx.push_back(idx);
    refetch_log_cycle.push_back(cycle);

    // the handler fixes the fault before the core re-issues
    if (refetch_cause == 0)
      for (int p = 0; p < slot_npages[f]; p++)
        tlb_fault_page.delete(slot_page[f][p]);
    if (refetch_cause == 1)
      for (int b = 0; b < slot_nbeats[f]; b++)
        l1_rerr.delete(slot_beat[f][b]);

    ev_seq.delete();
    ev_t0.delete();
    deadline_on = 0;
    restores_since_refetch = 0;
    burst_check = 0;
  endfunction

  function automatic void fault_event(int s, int uid);
    if (s < 0 || slot_state[s] != LIVE || slot_uid[s] != uid)
      return;
    fault_events++;
    if (ev_seq.size() == 0) begin
      episode_start = cycle;
      if (restores_since_refetch == 0) begin
        deadline_on = 1;
        deadline_cycle = cycle + 8;
        deadline_seq = s;
        restore_episodes++;
      end
    end
    // an older fault during a restore extends it, and the extension may start after a pause
    if (burst_check && age(s) < age(burst_seq))
      burst_check = 0;
    ev_seq.push_back(s);
    ev_t0.push_back(cycle);
  endfunction

  function automatic void monitor_window();
    if (ev_seq.size() == 0)
      return;
    if (cycle >= episode_start + 3 && issue_ready)
      fail($sformatf("issue_ready high at edge %0d of a rollback", cycle - episode_start));
    if (deadline_on && cycle >= deadline_cycle) begin
      deadline_on = 0;
      if (restores_since_refetch == 0 && records_from(deadline_seq))
        fail("no restore raised by edge 7 of the fault");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // issue link

  function automatic void monitor_issue();
    op_t op;
    bit [7:0] base;
    // issue_seq names the number the next operation would get whenever one can be taken
    if (issue_ready && issue_seq != next_seq)
      fail($sformatf("issue_seq %0d with issue_ready high, next number is %0d", issue_seq, next_seq));
    if (!(issue_valid && issue_ready))
      return;
    op = prog[core_offer_idx];
    if (refetch_valid)
      fail("operation taken in the cycle of refetch_valid");
    if (slot_state[next_seq] != FREE)
      fail($sformatf("seq %0d given again while its operation is still held", next_seq));
    base = lower_base();
    if (8'(next_seq - base) >= 64)
      fail($sformatf("seq %0d taken while seq %0d still holds a store (window of 64)", next_seq, base));
    // issue_ready cannot look at issue_vreg, so the interlock holds the next operation, not the load itself
    if (interlock_seq >= 0 && slot_state[interlock_seq] == LIVE && slot_uid[interlock_seq] == interlock_uid &&
        !slot_wb[interlock_seq])
      fail($sformatf("op %0d taken while a load waits for seq %0d to write v%0d (WAW interlock)",
                     core_offer_idx, interlock_seq, prog[slot_idx[interlock_seq]].vreg));
    interlock_seq = -1;
    if (!op.store)
      for (int a = 0; a < live_count(); a++) begin
        bit [7:0] t;
        t = head + 8'(a);
        if (slot_state[t] == LIVE && !prog[slot_idx[t]].store && prog[slot_idx[t]].vreg == op.vreg && !slot_wb[t]) begin
          interlock_seq = t;
          interlock_uid = slot_uid[t];
        end
      end
    slot_setup(next_seq, core_offer_idx);
    if (prog_accept[core_offer_idx] < 0)
      prog_accept[core_offer_idx] = cycle;
    next_seq++;
    ops_taken++;
    if (accept_after_reset < 0)
      accept_after_reset = cycle;
    core_idx = core_offer_idx + 1;
    core_offer = 0;
  endfunction

  function automatic void drive_core();
    if (!core_offer && core_idx < prog.size()) begin
      bit blocked;
      blocked = 0;
      if (prog_barrier[core_idx] >= 1 && commit_ptr < core_idx)
        blocked = 1;
      if (prog_barrier[core_idx] >= 2 && (pend_word.size() > 0 || held_stores() > 0))
        blocked = 1;
      if (core_idx == core_gate)
        blocked = 1;
      if (!blocked && (offer_in_reset || !chance(core_gap_pct))) begin
        core_offer = 1;
        core_offer_idx = core_idx;
      end
    end
    issue_valid <= core_offer;
    if (core_offer) begin
      op_t op;
      op = prog[core_offer_idx];
      issue_store <= op.store;
      issue_strided <= op.strided;
      issue_vreg <= op.vreg;
      issue_base <= op.base;
      issue_stride <= op.stride;
      issue_pc <= op.pc;
      issue_data <= op.data;
    end else begin
      issue_store <= 1'(rnd());
      issue_strided <= 1'(rnd());
      issue_vreg <= 5'(rnd());
      issue_base <= {16'(rnd()), rnd()};
      issue_stride <= rnd();
      issue_pc <= {16'(rnd()), rnd()};
      issue_data <= rnd256();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // TLB port

  function automatic int tlb_map(bit [35:0] vpn, bit store, output int page);
    page = -1;
    for (int a = 0; a < live_count(); a++) begin
      bit [7:0] s;
      s = head + 8'(a);
      if (slot_state[s] != LIVE || prog[slot_idx[s]].store != store)
        continue;
      for (int p = 0; p < slot_npages[s]; p++)
        if (slot_page[s][p] == vpn && !slot_page_req[s][p]) begin
          page = p;
          return s;
        end
    end
    return -1;
  endfunction

  function automatic void monitor_tlb();
    // request
    if (tlb_pend && (!tlb_req_valid || tlb_req_vpn != tlb_pend_vpn || tlb_req_tag != tlb_pend_tag ||
                     tlb_req_store != tlb_pend_store))
      fail("tlb_req dropped or changed before tlb_req_ready");
    tlb_pend = 0;
    if (tlb_req_valid && !tlb_req_ready) begin
      tlb_pend = 1;
      tlb_pend_vpn = tlb_req_vpn;
      tlb_pend_tag = tlb_req_tag;
      tlb_pend_store = tlb_req_store;
    end
    if (tlb_req_valid && tlb_req_ready) begin
      int t;
      int s;
      int page;
      bit [36:0] key;
      t = tlb_req_tag;
      s = tlb_map(tlb_req_vpn, tlb_req_store, page);
      if (tlb_busy[t])
        fail($sformatf("TLB tag %0d reused before its response", t));
      key = {tlb_req_store, tlb_req_vpn};
      if (s < 0 && tlb_late_until.exists(key) && tlb_late_until[key] >= cycle) begin
        tlb_late_until.delete(key);
      end else if (s < 0) begin
        fail($sformatf("TLB request for page %h (store %0d) that no live operation still needs", tlb_req_vpn, tlb_req_store));
      end else begin
        slot_page_req[s][page] = 1;
        for (int a = 0; a < age(s); a++) begin
          bit [7:0] o;
          o = head + 8'(a);
          if (slot_state[o] == LIVE && slot_page_req[o] != page_mask(o))
            fail($sformatf("translation of seq %0d sent before all of older seq %0d", s, o));
        end
      end
      tlb_busy[t] = 1;
      tlb_sent[t] = 0;
      tlb_vpn_of[t] = tlb_req_vpn;
      tlb_fault_of[t] = tlb_fault_page.exists(tlb_req_vpn);
      tlb_seq_of[t] = s;
      tlb_uid_of[t] = (s >= 0) ? slot_uid[s] : -1;
      tlb_page_of[t] = page;
      tlb_key_of[t] = key;
      tlb_held[t] = 0;
      if (tlb_hold.exists(key) && tlb_hold[key] == 1) begin
        tlb_hold[key] = 2;
        tlb_held[t] = 1;
      end
      tlb_due[t] = cycle + rnd_range(tlb_lat_min, tlb_lat_max);
      if (chance(tlb_long_pct))
        tlb_due[t] = cycle + rnd_range(tlb_long_min, tlb_long_max);
    end

    // response seen at this edge
    if (tlb_rsp_valid) begin
      int t;
      int s;
      t = tlb_rsp_tag;
      s = tlb_seq_of[t];
      tlb_busy[t] = 0;
      tlb_sent[t] = 0;
      if (s >= 0 && slot_state[s] == LIVE && slot_uid[s] == tlb_uid_of[t]) begin
        slot_page_done[s][tlb_page_of[t]] = 1;
        if (slot_page_done[s] == page_mask(s))
          prog_translated[slot_idx[s]] = cycle;
        if (tlb_rsp_fault)
          fault_event(s, tlb_uid_of[t]);
      end
    end
  endfunction

  function automatic void drive_tlb();
    int n;
    int pick;
    tlb_req_ready <= chance(tlb_ready_pct);
    n = 0;
    for (int t = 0; t < tag_count; t++) begin
      if (tlb_busy[t] && tlb_held[t] && !tlb_hold.exists(tlb_key_of[t])) begin
        tlb_held[t] = 0;
        tlb_due[t] = cycle;
      end
      if (tlb_busy[t] && !tlb_sent[t] && !tlb_held[t] && tlb_due[t] <= cycle)
        n++;
    end
    tlb_rsp_valid <= 0;
    tlb_rsp_tag <= 4'(rnd());
    tlb_rsp_ppn <= 28'(rnd());
    tlb_rsp_fault <= 1'(rnd());
    if (n == 0)
      return;
    pick = rnd_below(n);
    for (int t = 0; t < tag_count; t++)
      if (tlb_busy[t] && !tlb_sent[t] && !tlb_held[t] && tlb_due[t] <= cycle) begin
        if (pick == 0) begin
          tlb_sent[t] = 1;
          tlb_rsp_valid <= 1;
          tlb_rsp_tag <= 4'(t);
          tlb_rsp_ppn <= ppn_of(tlb_vpn_of[t]);
          tlb_rsp_fault <= tlb_fault_of[t];
        end
        pick--;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // L1 fabric ports

  function automatic bit whole_words(bit [15:0] mask);
    for (int k = 0; k < word_count; k++)
      if (mask[4*k +: 4] != 4'h0 && mask[4*k +: 4] != 4'hF)
        return 0;
    return 1;
  endfunction

  // the page of an element of live op s in the beat has had its translation back
  function automatic bit beat_translated(int s, bit [35:0] beat);
    op_t op;
    op = prog[slot_idx[s]];
    for (int i = 0; i < element_count; i++) begin
      bit [47:0] va;
      if (!elem_active(op, i) || elem_beat(op, i) != beat)
        continue;
      va = elem_va(op, i);
      for (int p = 0; p < slot_npages[s]; p++)
        if (slot_page[s][p] == va[47:12] && slot_page_done[s][p])
          return 1;
    end
    return 0;
  endfunction

  function automatic void new_read(int b, bit [35:0] beat);
    bit translated;
    if (read_owner(beat, 256) < 0)
      fail($sformatf("bank %0d reads beat %h that no live load needs", b, beat));
    translated = 0;
    for (int a = 0; a < live_count(); a++) begin
      bit [7:0] t;
      t = head + 8'(a);
      if (slot_state[t] == LIVE && !prog[slot_idx[t]].store && beat_translated(t, beat))
        translated = 1;
    end
    if (!translated)
      fail($sformatf("bank %0d reads beat %h before any live load of it has been translated", b, beat));
    foreach (ev_seq[i]) begin
      if (read_owner(beat, age(ev_seq[i])) >= 0)
        continue;
      if (cycle >= ev_t0[i] + 6)
        fail($sformatf("bank %0d raises a read of squashed beat %h at edge %0d after the fault of seq %0d",
                       b, beat, cycle - ev_t0[i], ev_seq[i]));
      else if (cycle - ev_t0[i] > max_squashed_read_edge)
        max_squashed_read_edge = cycle - ev_t0[i];
    end
    l1_read_seen[beat] = cycle;
  endfunction

  function automatic void l1_store_write(int b, int t, bit [35:0] addr, bit [127:0] data, bit [15:0] mask);
    int oldest;
    // stores drain oldest first within a bank, every beat of one before the next
    oldest = -1;
    foreach (pend_word[i])
      if (oldest < 0 && pend_word[i][5:4] == 2'(b))
        oldest = pend_seq[i];
    for (int k = 0; k < word_count; k++) begin
      bit [37:0] word;
      int j;
      l1_wr_seq[b][t][k] = -1;
      if (mask[4*k +: 4] == 4'h0)
        continue;
      word = {addr, 2'(k)};
      j = -1;
      foreach (pend_word[i])
        if (j < 0 && pend_word[i] == word)
          j = i;
      if (j < 0) begin
        fail($sformatf("bank %0d writes word %h with no resolved store waiting for it", b, word));
      end else begin
        int s;
        s = pend_seq[j];
        if (s != oldest)
          fail($sformatf("bank %0d writes store seq %0d while the older resolved store seq %0d waits to be written",
                         b, s, oldest));
        if (pend_data[j] != data[32*k +: 32])
          fail($sformatf("bank %0d writes %h to word %h, the oldest store (seq %0d) has %h",
                         b, data[32*k +: 32], word, s, pend_data[j]));
        pend_word.delete(j);
        pend_seq.delete(j);
        pend_data.delete(j);
        slot_words_left[s]--;
        l1_wr_seq[b][t][k] = s;
      end
      if (l1_werr.exists(addr))
        werr_word[word] = 1;
      else
        l1_mem[word] = data[32*k +: 32];
    end
    for (int k = 0; k < word_count; k++) begin
      bit first;
      if (l1_wr_seq[b][t][k] < 0)
        continue;
      first = 1;
      for (int m = 0; m < k; m++)
        if (l1_wr_seq[b][t][m] == l1_wr_seq[b][t][k])
          first = 0;
      if (first)
        slot_rsp_left[l1_wr_seq[b][t][k]]++;
    end
  endfunction

  function automatic void l1_write_done(int b, int t, bit error);
    for (int k = 0; k < word_count; k++) begin
      int s;
      bit first;
      s = l1_wr_seq[b][t][k];
      if (s < 0)
        continue;
      first = 1;
      for (int m = 0; m < k; m++)
        if (l1_wr_seq[b][t][m] == s)
          first = 0;
      if (!first)
        continue;
      slot_rsp_left[s]--;
      if (error) begin
        werr_count++;
        werr_log_edge.push_back(cycle);
        werr_log_seq.push_back(s);
        werr_log_pc.push_back(prog[slot_idx[s]].pc);
        last_werr_seq = s;
        last_werr_bank = b;
        last_werr_pc = prog[slot_idx[s]].pc;
      end
      if (slot_state[s] == HELD && slot_words_left[s] == 0 && slot_rsp_left[s] == 0) begin
        slot_state[s] = FREE;
        prog_drained[slot_idx[s]] = cycle;
      end
    end
  endfunction

  function automatic void monitor_l1(int b);
    bit fresh;
    // request
    fresh = !l1_pend[b];
    if (l1_pend[b] && (!l1_req_valid[b] || l1_req_write[b] != l1_pend_write[b] || l1_req_addr[b] != l1_pend_addr[b] ||
                       l1_req_mask[b] != l1_pend_mask[b] || l1_req_tag[b] != l1_pend_tag[b] ||
                       (l1_pend_write[b] && l1_req_data[b] != l1_pend_data[b])))
      fail($sformatf("bank %0d request dropped or changed before req_ready", b));
    l1_pend[b] = 0;
    if (l1_req_valid[b]) begin
      if (fresh && !l1_req_write[b])
        new_read(b, l1_req_addr[b]);
      if (!l1_req_ready[b]) begin
        l1_pend[b] = 1;
        l1_pend_write[b] = l1_req_write[b];
        l1_pend_addr[b] = l1_req_addr[b];
        l1_pend_data[b] = l1_req_data[b];
        l1_pend_mask[b] = l1_req_mask[b];
        l1_pend_tag[b] = l1_req_tag[b];
      end else begin
        int t;
        bit [35:0] addr;
        t = l1_req_tag[b];
        addr = l1_req_addr[b];
        if (addr[3:2] != 2'(b))
          fail($sformatf("bank %0d request to beat %h of bank %0d", b, addr, addr[3:2]));
        if (!whole_words(l1_req_mask[b]) || l1_req_mask[b] == 16'h0)
          fail($sformatf("bank %0d mask %h is not whole words", b, l1_req_mask[b]));
        if (l1_busy[b][t])
          fail($sformatf("bank %0d tag %h reused before its response", b, t));
        if (l1_req_tag[b][7] != l1_req_write[b])
          fail($sformatf("bank %0d tag %h does not carry the write bit", b, t));
        l1_busy[b][t] = 1;
        l1_count[b]++;
        l1_write_of[b][t] = l1_req_write[b];
        l1_addr_of[b][t] = addr;
        l1_held[b][t] = 0;
        l1_due[b][t] = cycle + rnd_range(l1_lat_min, l1_lat_max);
        if (chance(l1_long_pct))
          l1_due[b][t] = cycle + rnd_range(l1_long_min, l1_long_max);
        if (l1_req_write[b]) begin
          if (l1_wdelay_once.exists(addr)) begin
            l1_due[b][t] = cycle + l1_wdelay_once[addr];
            l1_wdelay_once.delete(addr);
          end
          l1_store_write(b, t, addr, l1_req_data[b], l1_req_mask[b]);
          l1_err_of[b][t] = l1_werr.exists(addr);
          l1_held[b][t] = l1_whold.exists(addr);
          l1_data_of[b][t] = {rnd(), rnd(), rnd(), rnd()};
        end else begin
          int s;
          s = read_owner(addr, 256);
          l1_owner_seq[b][t] = s;
          l1_owner_uid[b][t] = (s >= 0) ? slot_uid[s] : -1;
          l1_err_of[b][t] = l1_rerr.exists(addr);
          l1_held[b][t] = l1_hold.exists(addr);
          for (int k = 0; k < word_count; k++)
            l1_data_of[b][t][32*k +: 32] = l1_err_of[b][t] ? rnd() : mem_word({addr, 2'(k)});
        end
      end
    end

    // response taken at this edge
    if (l1_rsp_valid[b] && l1_rsp_ready[b]) begin
      int t;
      t = l1_present_tag[b];
      l1_presenting[b] = 0;
      l1_rsp_next[b] = cycle + l1_rsp_gap[b];
      l1_busy[b][t] = 0;
      l1_count[b]--;
      if (l1_write_of[b][t])
        l1_write_done(b, t, l1_err_of[b][t]);
      else if (l1_err_of[b][t])
        fault_event(l1_owner_seq[b][t], l1_owner_uid[b][t]);
    end
  endfunction

  function automatic void drive_l1(int b);
    int n;
    int pick;
    l1_req_ready[b] <= (cycle < l1_low_until[b]) ? 1'b0 : chance(l1_ready_pct[b]);
    if (l1_presenting[b])
      return;
    n = 0;
    if (l1_count[b] > 0)
      for (int t = 0; t < 256; t++) begin
        if (!l1_busy[b][t])
          continue;
        if (l1_held[b][t] && !(l1_write_of[b][t] ? l1_whold.exists(l1_addr_of[b][t]) : l1_hold.exists(l1_addr_of[b][t]))) begin
          l1_held[b][t] = 0;
          l1_due[b][t] = cycle;
        end
        if (!l1_held[b][t] && l1_due[b][t] <= cycle)
          n++;
      end
    l1_rsp_valid[b] <= 0;
    l1_rsp_tag[b] <= 8'(rnd());
    l1_rsp_data[b] <= {rnd(), rnd(), rnd(), rnd()};
    l1_rsp_error[b] <= 1'(rnd());
    if (n == 0 || cycle + 1 < l1_rsp_next[b])
      return;
    pick = rnd_below(n);
    for (int t = 0; t < 256; t++)
      if (l1_busy[b][t] && !l1_held[b][t] && l1_due[b][t] <= cycle) begin
        if (pick == 0) begin
          l1_presenting[b] = 1;
          l1_present_tag[b] = 8'(t);
          l1_rsp_valid[b] <= 1;
          l1_rsp_tag[b] <= 8'(t);
          l1_rsp_data[b] <= l1_data_of[b][t];
          l1_rsp_error[b] <= l1_err_of[b][t];
        end
        pick--;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // clk domain, one pass per rising edge

  function automatic void drive_idle();
    issue_valid <= 0;
    tlb_req_ready <= 0;
    tlb_rsp_valid <= 0;
    for (int b = 0; b < bank_count; b++) begin
      l1_req_ready[b] <= 0;
      l1_rsp_valid[b] <= 0;
    end
    rf_rd_data <= rnd256();
  endfunction

  int pass_kind;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_done = 1;
      reset_edges++;
      // The LSU registers rst_n once, so its outputs fall from the third edge of a reset.
      if (reset_edges >= 3) begin
        if (issue_ready || tlb_req_valid || l1_req_valid != 4'h0 || l1_rsp_ready != 4'h0 ||
            rf_rd_valid || rf_wr_valid || refetch_valid)
          fail($sformatf("high during rst_n: issue_ready %0d tlb_req_valid %0d l1_req_valid %b l1_rsp_ready %b rf_rd_valid %0d rf_wr_valid %0d refetch_valid %0d",
                         issue_ready, tlb_req_valid, l1_req_valid, l1_rsp_ready, rf_rd_valid, rf_wr_valid, refetch_valid));
      end
      clear_links();
      pass_kind = 0;
    end else if (!reset_done) begin
      pass_kind = 1;
    end else begin
      if (reset_edges > 0)
        reset_end_cycle = cycle;
      reset_edges = 0;
      monitor_rf();
      monitor_head();
      monitor_refetch();
      monitor_issue();
      monitor_tlb();
      for (int b = 0; b < bank_count; b++)
        monitor_l1(b);
      monitor_window();
      stat_issue_wait += issue_valid && !issue_ready;
      stat_tlb_requests += tlb_req_valid && tlb_req_ready;
      stat_tlb_wait += tlb_req_valid && !tlb_req_ready;
      for (int b = 0; b < bank_count; b++)
        stat_l1_requests += l1_req_valid[b] && l1_req_ready[b];
      pass_kind = 2;

      if (commit_ptr < prog.size() && cycle - last_commit_cycle > stall_limit) begin
        fail($sformatf("no operation resolved for %0d cycles (program op %0d of %0d)", stall_limit, commit_ptr, prog.size()));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    end
    if (cycle > max_cycles) begin
      fail("watchdog: the run took too long");
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    if (errors > 30) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  end

  always @(posedge drive_clk) begin
    if (pass_kind == 2) begin
      drive_core();
      drive_tlb();
      for (int b = 0; b < bank_count; b++)
        drive_l1(b);
      rf_rd_data <= rd_now ? rf[rd_reg_now] : rnd256();
    end else begin
      drive_idle();
      if (pass_kind == 0 && offer_in_reset)
        drive_core();
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on aclk

  int          a_rst_low;
  int          a_ares_low;
  bit          axi_checking;
  int          wr_state;
  bit          wr_go;
  bit          wr_done;
  bit          wr_dropped;
  bit [11:0]   wr_addr_cmd;
  bit [31:0]   wr_data_cmd;
  bit [3:0]    wr_strb_cmd;
  int          wr_w_delay;
  int          wr_w_count;
  bit [1:0]    wr_resp;
  int          wr_taken_edge;
  bit          b_wait;
  bit [1:0]    b_prev;
  int          rd_state;
  bit          rd_go;
  bit          rd_done;
  bit          rd_dropped;
  bit [11:0]   rd_addr_cmd;
  bit [31:0]   rd_data;
  bit [1:0]    rd_resp;
  int          rd_taken_edge;
  bit          r_wait;
  bit [33:0]   r_prev;
  bit          axi_abort;

  always @(posedge aclk) begin
    a_rst_low = rst_n ? 0 : a_rst_low + 1;
    a_ares_low = aresetn ? 0 : a_ares_low + 1;
    if (!rst_n && !aresetn)
      axi_checking = 1;
    if (axi_checking) begin
      if ((a_rst_low >= 2 || a_ares_low >= 2) && (axi_awready || axi_wready || axi_arready))
        fail("AXI4-Lite ready high during a reset");
      if (a_ares_low >= 2 && (axi_bvalid || axi_rvalid))
        fail("AXI4-Lite valid high during aresetn");
    end

    if (axi_abort) begin
      axi_abort = 0;
      wr_state = 0;
      rd_state = 0;
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_arvalid <= 0;
    end

    // write channel
    if (axi_checking && aresetn) begin
      if (axi_bvalid && wr_state != 2)
        fail("bvalid with no write outstanding");
      if (b_wait && (!axi_bvalid || axi_bresp != b_prev))
        fail("bvalid dropped or bresp changed before bready");
      if (axi_awvalid && axi_wvalid && axi_awready != axi_wready)
        fail("awready and wready not raised together");
      if (axi_awvalid && !axi_wvalid && axi_awready)
        fail("write address taken without its data");
    end
    b_wait = axi_bvalid && !axi_bready && aresetn;
    b_prev = axi_bresp;

    // The master is reset with aresetn only. Through rst_n alone it waits for the answer.
    if (!aresetn && wr_state == 2) begin
      wr_dropped = 1;
      wr_done = 1;
      wr_state = 0;
      axi_bready <= 0;
    end
    case (wr_state)
      0: begin
        if (wr_go) begin
          wr_go = 0;
          axi_awvalid <= 1;
          axi_awaddr <= wr_addr_cmd;
          axi_awprot <= 3'(rnd());
          axi_wvalid <= (wr_w_delay == 0);
          axi_wdata <= wr_data_cmd;
          axi_wstrb <= wr_strb_cmd;
          wr_w_count = wr_w_delay;
          wr_state = 1;
        end else begin
          axi_awaddr <= 12'(rnd());
          axi_wdata <= rnd();
          axi_wstrb <= 4'(rnd());
        end
      end
      1: begin
        if (axi_awvalid && axi_wvalid && axi_awready && axi_wready) begin
          wr_taken_edge = clk_edges;
          axi_awvalid <= 0;
          axi_wvalid <= 0;
          axi_bready <= chance(60);
          wr_state = 2;
        end else if (!axi_wvalid) begin
          wr_w_count--;
          if (wr_w_count <= 0)
            axi_wvalid <= 1;
        end
      end
      2: begin
        if (axi_bvalid && axi_bready) begin
          wr_resp = axi_bresp;
          wr_done = 1;
          wr_state = 0;
          axi_bready <= 0;
        end else begin
          axi_bready <= chance(60);
        end
      end
      default: wr_state = 0;
    endcase

    // read channel
    if (axi_checking && aresetn) begin
      if (axi_rvalid && rd_state != 2)
        fail("rvalid with no read outstanding");
      if (r_wait && (!axi_rvalid || {axi_rresp, axi_rdata} != r_prev))
        fail("rvalid dropped or read data changed before rready");
    end
    r_wait = axi_rvalid && !axi_rready && aresetn;
    r_prev = {axi_rresp, axi_rdata};
    if (!aresetn && rd_state == 2) begin
      rd_dropped = 1;
      rd_done = 1;
      rd_state = 0;
      axi_rready <= 0;
    end
    case (rd_state)
      0: begin
        if (rd_go) begin
          rd_go = 0;
          axi_arvalid <= 1;
          axi_araddr <= rd_addr_cmd;
          axi_arprot <= 3'(rnd());
          rd_state = 1;
        end else begin
          axi_araddr <= 12'(rnd());
        end
      end
      1: begin
        if (axi_arvalid && axi_arready) begin
          rd_taken_edge = clk_edges;
          axi_arvalid <= 0;
          axi_rready <= chance(60);
          rd_state = 2;
        end
      end
      2: begin
        if (axi_rvalid && axi_rready) begin
          rd_data = axi_rdata;
          rd_resp = axi_rresp;
          rd_done = 1;
          rd_state = 0;
          axi_rready <= 0;
        end else begin
          axi_rready <= chance(60);
        end
      end
      default: rd_state = 0;
    endcase
  end

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, input int w_delay = 0);
    int waited;
    wr_addr_cmd = addr;
    wr_data_cmd = data;
    wr_strb_cmd = strb;
    wr_w_delay = w_delay;
    wr_done = 0;
    wr_dropped = 0;
    wr_go = 1;
    waited = 0;
    while (!wr_done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!wr_done) begin
      fail($sformatf("AXI4-Lite write to %h not answered", addr));
      axi_abort = 1;
      wr_go = 0;
      repeat (4) @(negedge clk);
    end
    resp = wr_dropped ? 2'b11 : wr_resp;
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    int waited;
    rd_addr_cmd = addr;
    rd_done = 0;
    rd_dropped = 0;
    rd_go = 1;
    waited = 0;
    while (!rd_done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!rd_done) begin
      fail($sformatf("AXI4-Lite read of %h not answered", addr));
      axi_abort = 1;
      rd_go = 0;
      repeat (4) @(negedge clk);
    end
    data = rd_data;
    resp = rd_dropped ? 2'b11 : rd_resp;
  endtask

  task automatic axi_expect(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF,
                            input bit [1:0] expected_resp = 2'b00);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != expected_resp)
      fail($sformatf("AXI4-Lite read of %h answers %0d, expected %0d", addr, resp, expected_resp));
    if ((data & mask) != (expected & mask))
      fail($sformatf("AXI4-Lite read of %h gives %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic axi_write_ok(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF,
                              input bit [1:0] expected_resp = 2'b00);
    bit [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp != expected_resp)
      fail($sformatf("AXI4-Lite write to %h answers %0d, expected %0d", addr, resp, expected_resp));
  endtask

  task automatic axi_get(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != 2'b00)
      fail($sformatf("AXI4-Lite read of %h answers %0d", addr, resp));
  endtask

  // the fault record against the last refetch seen at the pins
  task automatic check_fault_record();
    axi_expect(A_FAULT_INFO, {22'h0, 2'(last_fault_cause), 8'(last_fault_seq)}, 32'h0000_03FF);
    axi_expect(A_FAULT_PCLO, last_fault_pc[31:0]);
    axi_expect(A_FAULT_PCHI, {16'h0, last_fault_pc[47:32]}, 32'h0000_FFFF);
    if (last_fault_addr_known) begin
      axi_expect(A_FAULT_ALO, last_fault_addr[31:0]);
      axi_expect(A_FAULT_AHI, {16'h0, last_fault_addr[47:32]}, 32'h0000_FFFF);
    end
  endtask

  // ---------------------------------------------------------------------------
  // waiting in tests, always at the falling edge

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_accept(int idx);
    while (prog_accept[idx] < 0)
      @(negedge clk);
  endtask

  task automatic wait_commit(int idx);
    while (commit_ptr <= idx)
      @(negedge clk);
  endtask

  function automatic bit quiet();
    if (commit_ptr < prog.size() || core_offer)
      return 0;
    if (pend_word.size() > 0 || held_stores() > 0 || ev_seq.size() > 0)
      return 0;
    for (int t = 0; t < tag_count; t++)
      if (tlb_busy[t])
        return 0;
    for (int b = 0; b < bank_count; b++)
      if (l1_count[b] > 0 || l1_pend[b])
        return 0;
    return next_seq == head;
  endfunction

  // runs the program to its end and every store to L1, then compares the state
  task automatic run_program();
    int still;
    still = 0;
    while (still < 12) begin
      @(negedge clk);
      still = quiet() ? still + 1 : 0;
    end
    check_final();
  endtask

  function automatic void check_final();
    int bad;
    bad = 0;
    for (int r = 0; r < 32; r++)
      if (rf[r] != ref_rf[r]) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("at the end v%0d holds %h, reference %h", r, rf[r], ref_rf[r]));
      end
    foreach (l1_mem[w])
      if (!werr_word.exists(w) && l1_mem[w] != ref_word(w)) begin
        bad++;
        if (bad <= 8)
          fail($sformatf("at the end word %h holds %h, reference %h", w, l1_mem[w], ref_word(w)));
      end
    foreach (ref_mem[w])
      if (!werr_word.exists(w) && mem_word(w) != ref_mem[w]) begin
        bad++;
        if (bad <= 8)
          fail($sformatf("at the end word %h holds %h, reference %h", w, mem_word(w), ref_mem[w]));
      end
    if (bad > 0)
      fail($sformatf("%0d registers or words differ from the reference", bad));
  endfunction

  // ---------------------------------------------------------------------------
  // resets

  task automatic core_reset(int cycles);
    rst_n = 0;
    wait_cycles(cycles - 1);
    offer_in_reset = 1;
    wait_cycles(1);
    offer_in_reset = 0;
    rst_n = 1;
  endtask

  // ---------------------------------------------------------------------------
  // tests

  // random mix inside a window, used by several runs
  function automatic void add_random(int count, bit [47:0] window, int span, int store_pct,
                                     int strided_pct, bit [47:0] store_window = 48'h0);
    for (int i = 0; i < count; i++) begin
      bit store;
      bit [47:0] base;
      store = chance(store_pct);
      base = ((store && store_window != 0) ? store_window : window) + 48'(rnd_below(span));
      base[1:0] = 2'(rnd());
      if (chance(strided_pct)) begin
        bit [31:0] stride;
        case (rnd_below(12))
          0: stride = 32'h0;
          1: stride = 32'(rnd_below(4));
          2: stride = 32'd8;
          3: stride = -32'd8;
          4: stride = 32'd64;
          5: stride = -32'd64;
          6: stride = 32'd256;
          7: stride = -32'd260;
          8: stride = 32'd4096;
          9: stride = -32'd4100;
          10: stride = 32'd12;
          default: stride = 32'(rnd_below(2048)) - 32'd1024;
        endcase
        stride[1:0] = 2'(rnd());
        if (store)
          void'(add_sstore(base, stride));
        else
          void'(add_sload(5'(rnd()), base, stride));
      end else begin
        if (store)
          void'(add_store(base));
        else
          void'(add_load(5'(rnd()), base));
      end
    end
  endfunction

  task automatic test_workload();
    bit [47:0] stream [4];
    int vreg;
    int first;
    int start;
    int last;
    int beats;
    tlb_ready_pct = 94;
    tlb_lat_min = 2;
    tlb_lat_max = 5;
    l1_lat_min = 2;
    l1_lat_max = 5;
    // loads on streams 0 and 1, stores on 2 and 3, with 1 and 3 off 16-byte alignment
    stream[0] = region(0);
    stream[1] = region(1) + 48'h4;
    stream[2] = region(2);
    stream[3] = region(3) + 48'h8;
    vreg = 0;
    start = prog.size();
    for (int i = 0; i < 3000; i++) begin
      int s;
      s = rnd_below(4);
      if (s < 2) begin
        void'(add_load(5'(vreg), stream[s]));
        vreg = (vreg + 1) % 32;
      end else begin
        void'(add_store(stream[s]));
      end
      stream[s] += 48'd32;
    end
    run_program();
    first = prog_accept[start];
    last = prog_commit[prog.size() - 1];
    beats = 0;
    for (int i = start; i < prog.size(); i++)
      beats += op_beats(prog[i]);
    note($sformatf("%0d operations, %0d beats, %0d cycles, %0d refetches", prog.size() - start, beats, last - first, refetch_count));
    note($sformatf("issue offered but not taken in %0d cycles, %0d translations (%0d cycles waiting on tlb_req_ready), %0d L1 requests",
                   stat_issue_wait, stat_tlb_requests, stat_tlb_wait, stat_l1_requests));
    $display("FIGURE cycles %0d", last - first);
    $display("FIGURE beats_per_cycle %0.2f", real'(beats) / real'(last - first));
  endtask

  task automatic test_strided();
    bit [47:0] window;
    core_gap_pct = 10;
    tlb_ready_pct = 80;
    tlb_lat_min = 1;
    tlb_lat_max = 10;
    for (int b = 0; b < 4; b++)
      l1_ready_pct[b] = 85;
    l1_lat_min = 2;
    l1_lat_max = 9;
    window = region(4) + 48'h7F_F000;

    // unaligned unit stride, three beats, line and page crossings
    for (int i = 0; i < strided_unaligned_ops; i++) begin
      bit [47:0] base;
      base = window + 48'(rnd_below(16) * 48'h1000) + 48'h40 * 48'(rnd_below(64)) + 48'(4 + 4 * rnd_below(3));
      if (i % 4 == 0)
        base = window + 48'(i * 48'h1000) + 48'hFF4;
      if (i % 3 == 0)
        void'(add_store(base));
      else
        void'(add_load(5'(i), base));
    end

    // stride zero, one word eight times
    for (int i = 0; i < strided_zero_ops; i++) begin
      bit [47:0] base;
      base = window + 48'h2000 + 48'(4 * rnd_below(64));
      if (i % 2 == 0)
        void'(add_sstore(base, 32'(rnd_below(4))));
      else
        void'(add_sload(5'(i), base, 32'(rnd_below(4))));
      void'(add_load(5'(i + 3), base - 48'd28));
    end

    // negative and page-crossing strides
    for (int i = 0; i < stride_kinds; i++) begin
      bit [31:0] stride;
      case (i)
        0: stride = 32'd8;
        1: stride = -32'd8;
        2: stride = 32'd64;
        3: stride = -32'd64;
        4: stride = 32'd256;
        5: stride = -32'd256;
        6: stride = 32'd4096;
        7: stride = -32'd4096;
        8: stride = 32'd4100;
        9: stride = -32'd2052;
        10: stride = 32'h0010_0004;
        11: stride = -32'h0100_0000;
        12: stride = 32'h7FFF_FFFC;
        default: stride = 32'h8000_0000;
      endcase
      for (int k = 0; k < ops_per_stride; k++) begin
        bit [47:0] base;
        base = window + 48'h4000 + 48'(rnd_below(4096));
        base[1:0] = 2'(rnd());
        if (k % 2 == 0)
          void'(add_sstore(base, stride | 32'(rnd_below(4))));
        else
          void'(add_sload(5'(k + i), base, stride));
        void'(add_sload(5'(k + i + 8), base, stride));
      end
    end

    // random mix over four pages so loads meet stores
    add_random(360, window, 16384, 40, 50);
    run_program();

    // A load X that crosses a page gets the last two TLB tags, because fourteen older loads
    // hold the others with their translations held. X's two pages come back on consecutive
    // cycles, the lower first.
    knobs_default();
    for (int round = 0; round < page_cross_rounds; round++) begin
      int holders [$];
      int x;
      bit [36:0] low_key;
      bit [36:0] high_key;
      holders.delete();
      for (int i = 0; i < tag_count - 2; i++)
        holders.push_back(add_load(5'(i), region(5) + 48'(round * 16 + i) * 48'h1000 + 48'h80, i == 0 ? 2 : 0));
      x = add_load(5'(16 + round % 16), region(6) + 48'(round) * 48'h2000 + 48'hFF0 + 48'(4 * (round % 4)));
      foreach (holders[i])
        tlb_hold[{1'b0, prog[holders[i]].base[47:12]}] = 1;
      low_key = {1'b0, prog[x].base[47:12]};
      high_key = low_key + 37'd1;
      tlb_hold[low_key] = 1;
      tlb_hold[high_key] = 1;
      fork
        run_program();
        begin
          int waited;
          waited = 0;
          while ((tlb_hold[low_key] != 2 || tlb_hold[high_key] != 2) && waited < 300) begin
            @(negedge clk);
            waited++;
          end
          if (waited >= 300)
            fail($sformatf("page-crossing load op %0d did not send both translations behind the held tags", x));
          tlb_hold.delete(low_key);
          wait_cycles(1);
          tlb_hold.delete(high_key);
          while (prog_wb_cycle[x] < 0 && waited < 300) begin
            @(negedge clk);
            waited++;
          end
          foreach (holders[i])
            tlb_hold.delete({1'b0, prog[holders[i]].base[47:12]});
        end
      join
    end
    note($sformatf("%0d operations, %0d refetches (%0d ordering)", prog.size(), refetch_count, refetch_by_cause[2]));
  endtask

  // with one resolved store waiting for its write response and nothing else to wait
  // for, dispatch stops only when the next number is 64 past the store
  function automatic void window_check(int idx);
    int s;
    int reach;
    s = seq_of(idx);
    if (s < 0) begin
      fail($sformatf("store op %0d no longer holds its number, the case was not reached", idx));
      return;
    end
    reach = int'(8'(next_seq - 8'(s))) - 1;
    note($sformatf("operations taken up to %0d numbers past store op %0d, which waits for its write response", reach, idx));
    if (reach != 63)
      fail($sformatf("dispatch stopped %0d numbers past store op %0d, which waits for its write response, where the window allows 63",
                     reach, idx));
  endfunction

  task automatic test_forward();
    int s;
    int l;
    int x;
    int held;
    bit [47:0] line;
    int count_at;
    int pair_store [$];

    // a resolved store waits 0 to 15 cycles at a stalled fabric while a younger load reads it
    for (int k = 0; k < forward_pairs; k++) begin
      line = in_bank(region(5) + 48'(k) * 48'h1000 + 48'h200, k % 4);
      s = add_store(line, 2);
      pair_store.push_back(s);
      // a second store one word on makes words 0 and 1 of a beat come from two stores
      if (k % 2 == 1)
        void'(add_store(line + ((k % 5 == 0) ? 48'd4 : 48'd8)));
      case (k % 5)
        0: l = add_load(5'(k), line, 1);
        1: l = add_load(5'(k), line + 48'd16, 1);
        2: l = add_load(5'(k), line + 48'd8, 1);
        3: l = add_sload(5'(k), line + 48'd4, 32'd8, 1);
        default: l = add_sload(5'(k), line + 48'd28, 32'd0, 1);
      endcase
      void'(add_load(5'(k + 16), line - 48'd4));
    end
    fork
      run_program();
      for (int k = 0; k < forward_pairs; k++) begin
        wait_accept(pair_store[k]);
        l1_low_until[k % 4] = FOREVER;
        wait_commit(pair_store[k]);
        l1_low_until[k % 4] = cycle + k;
      end
    join

    // a fault while a resolved store waits to drain
    line = in_bank(region(5) + 48'h2_0000, 1);
    s = add_store(line, 2);
    for (int i = 0; i < 3; i++)
      void'(add_load(5'(i), in_bank(region(5) + 48'h2_1000 + 48'(i) * 48'h100, 2 * (i % 2))));
    x = add_load(5'd3, region(5) + 48'h3_0000);
    tlb_fault_page[prog[x].base[47:12]] = 1;
    for (int i = 0; i < 10; i++)
      void'(add_load(5'(4 + i), region(5) + 48'h2_1000 + 48'(i * 64 + 16)));
    l = add_load(5'd20, line);
    fork
      run_program();
      begin
        wait_accept(s);
        l1_low_until[1] = FOREVER;
        while (prog_refetches[x] == 0)
          @(negedge clk);
        if (pend_word.size() == 0)
          fail("the store was written before the stalled bank was released");
        wait_cycles(10);
        l1_low_until[1] = 0;
      end
    join

    // one bank stalled 300 cycles while the other banks go on past 256 operations
    line = in_bank(region(5) + 48'h4_0000, 2);
    s = add_store(line, 2);
    for (int i = 0; i < 320; i++) begin
      int bank;
      bit [47:0] va;
      bank = (i % 3 == 2) ? 3 : i % 3;
      va = in_bank(region(6) + 48'(i) * 48'h100, bank) + 48'(32 * (i % 2));
      if (i % 4 == 3)
        void'(add_store(va));
      else
        void'(add_load(5'(i % 32), va));
    end
    l = add_load(5'd31, line);
    void'(add_load(5'd30, line + 48'd16));
    fork
      run_program();
      begin
        wait_accept(s);
        l1_low_until[2] = FOREVER;
        wait_commit(s);
        count_at = ops_taken;
        l1_low_until[2] = cycle + 300;
        wait_cycles(300);
        held = ops_taken - count_at;
        note($sformatf("%0d operations taken while bank 2 was stalled behind a resolved store", held));
        if (held >= 64)
          fail($sformatf("%0d operations taken behind an undrained store", held));
      end
    join

    // The oldest store of bank 0 waits 200 cycles for its write response, with younger
    // stores of the same bank spread over the window, and holds base_seq for the rest.
    begin
      int s;
      int count_at;
      bit [47:0] va;
      va = in_bank(region(50) + 48'h100, 0);
      s = add_store(va, 2);
      for (int i = 0; i < 120; i++)
        if (i % 16 == 5)
          void'(add_store(in_bank(region(50) + 48'(i + 1) * 48'h1000, 0)));
        else
          void'(add_load(5'(i % 32), in_bank(region(51) + 48'(i) * 48'h100, 1 + i % 3)));
      l1_whold[beat_of(va)] = 1;
      l1_whold[beat_of(va + 48'd16)] = 1;
      fork
        run_program();
        begin
          while (prog_commit[s] < 0)
            @(negedge clk);
          count_at = ops_taken;
          wait_cycles(200);
          note($sformatf("%0d operations taken while bank 0 waited for a write response", ops_taken - count_at));
          window_check(s);
          l1_whold.delete(beat_of(va));
          l1_whold.delete(beat_of(va + 48'd16));
        end
      join
    end

    // As above, but the store Y is the second of bank 0, and the first, Z, holds
    // base_seq until Y has resolved. Z is 9 to 15 numbers older, so base_seq then moves
    // up to Y in one step. Nothing but the window stops dispatch, which must fill it.
    for (int round = 0; round < window_rounds; round++) begin
      int y;
      bit [47:0] va;
      bit [47:0] first_va;
      va = in_bank(region(62) + 48'(round) * 48'h1000 + 48'h100, 0);
      first_va = in_bank(region(62) + 48'(round) * 48'h1000 + 48'h800, 0);
      void'(add_store(first_va, 2));
      for (int i = 0; i < 8 + 2 * round; i++)
        void'(add_load(5'(i % 32), in_bank(region(63) + 48'(round * 64 + i) * 48'h100, 1 + i % 3)));
      y = add_store(va);
      for (int i = 0; i < 90; i++)
        void'(add_load(5'(i % 32), in_bank(region(63) + 48'h10_0000 + 48'(round * 128 + i) * 48'h100, 1 + i % 3)));
      l1_whold[beat_of(first_va)] = 1;
      l1_whold[beat_of(first_va + 48'd16)] = 1;
      l1_whold[beat_of(va)] = 1;
      l1_whold[beat_of(va + 48'd16)] = 1;
      fork
        run_program();
        begin
          while (prog_commit[y] < 0)
            @(negedge clk);
          wait_cycles(5);
          l1_whold.delete(beat_of(first_va));
          l1_whold.delete(beat_of(first_va + 48'd16));
          wait_cycles(150);
          window_check(y);
          l1_whold.delete(beat_of(va));
          l1_whold.delete(beat_of(va + 48'd16));
        end
      join
    end

    // Stores to one word with a load after each, spread over the window by other operations,
    // all held in a stalled bank 0, so that each load picks its youngest older store among many.
    for (int round = 0; round < ladder_rounds; round++) begin
      int first;
      bit [47:0] word;
      word = in_bank(region(52) + 48'(round) * 48'h1000, 0) + 48'(4 * (round % 16));
      first = add_sstore(word, 32'h0, 2);
      for (int k = 0; k < 7; k++) begin
        int gap;
        gap = rnd_below(10);
        for (int i = 0; i < gap; i++)
          void'(add_load(5'(16 + i), in_bank(region(53) + 48'(round * 128 + k * 16 + i) * 48'h40, 1 + i % 3)));
        void'(add_sload(5'(k), word, 32'h0));
        if (k < 6)
          void'(add_sstore(word, 32'h0));
      end
      fork
        run_program();
        begin
          wait_accept(first);
          l1_low_until[0] = FOREVER;
          wait_cycles(120);
          l1_low_until[0] = 0;
        end
      join
    end

    // Stores A and B write one word, B translated first, and A's write response is late.
    // A load C that arrives between the two responses must still get B's data.
    for (int round = 0; round < swap_rounds; round++) begin
      int a;
      int b;
      int c;
      bit [47:0] addr;
      bit [36:0] key;
      addr = in_bank(region(29) + 48'(round) * 48'h1000 + 48'h100, round % 4);
      key = {1'b1, addr[47:12]};
      a = add_store(addr, 2);
      b = add_store(addr + 48'(4 * (round % 2)));
      c = (round < 2) ? add_load(5'(round), addr) : add_sload(5'(round), addr + 48'd12, 32'h0);
      for (int i = 0; i < 3; i++)
        void'(add_load(5'(8 + i), in_bank(region(29) + 48'h8_0000 + 48'(i) * 48'h1000, (round + 1 + i) % 4)));
      tlb_hold[key] = 1;
      core_gate = c;
      fork
        run_program();
        begin
          while (prog_translated[b] < 0 || tlb_hold[key] != 2)
            @(negedge clk);
          l1_wdelay_once[beat_of(addr)] = 40;
          l1_wdelay_once[beat_of(addr + 48'd16)] = 40;
          tlb_hold.delete(key);
          while (prog_drained[b] < 0 && prog_drained[a] < 0)
            @(negedge clk);
          core_gate = -1;
        end
      join
      note($sformatf("write responses swapped in bank %0d: B's last response %0d cycles before A's, C translated %0d cycles before it",
                     round % 4, prog_drained[a] - prog_drained[b], prog_drained[a] - prog_translated[c]));
      if (prog_drained[b] >= prog_drained[a] || prog_translated[c] >= prog_drained[a])
        note("the load did not meet the store of A alone, the case was not reached");
      if (stale_words(c, a, b) > 0)
        fail($sformatf("load op %0d first wrote store op %0d's data on %0d words that the younger store op %0d wrote",
                       c, a, stale_words(c, a, b), b));
    end

    // One line with a store queue full of stores to its words and loads that forward from
    // them. The first rounds stall the fabric until the queue is full, the others run with
    // a slow, random fabric so that stores free while loads are in flight.
    for (int round = 0; round < crowd_rounds; round++) begin
      int bank;
      int first;
      int vreg;
      bit [47:0] line;
      bank = (round % 2 == 0) ? 0 : (round / 2) % 4;
      line = in_bank(region(44) + 48'(round) * 48'h1000, bank);
      first = add_sstore(line + 48'(4 * rnd_below(16)), 32'h0, 2);
      vreg = 0;
      for (int i = 1; i < crowd_ops; i++) begin
        int kind;
        kind = rnd_below(10);
        if (kind < 4) begin
          void'(add_sstore(line + 48'(4 * rnd_below(16)), 32'h0));
        end else if (kind < 5) begin
          void'(add_store(line + 48'(4 * rnd_below(9))));
        end else if (kind < 9) begin
          if (kind < 7)
            void'(add_sload(5'(vreg), line + 48'(4 * rnd_below(16)), 32'h0));
          else
            void'(add_load(5'(vreg), line + 48'(4 * rnd_below(9))));
          vreg = (vreg + 1) % 24;
        end else begin
          void'(add_load(5'(24 + i % 8), in_bank(region(44) + 48'h8_0000 + 48'(round * 64 + i) * 48'h40, (bank + 1 + i) % 4)));
        end
      end
      if (round >= crowd_rounds / 2) begin
        l1_ready_pct[bank] = 40;
        l1_lat_min = 1;
        l1_lat_max = 30;
      end
      fork
        run_program();
        if (round < crowd_rounds / 2) begin
          wait_accept(first);
          l1_low_until[bank] = FOREVER;
          wait_cycles(150);
          l1_low_until[bank] = 0;
        end
      join
      knobs_default();
    end

    // Load L forwards from store S and waits at select-high, because four loads that
    // forward from S and read the rest of the beat from L1 hold every merge slot.
    // Meanwhile S resolves, drains and gets its write response, and a younger store to
    // the same word reaches bank 0 behind L. S's entry must not be given to it before L
    // has read S's data. Round k first fills k entries with stores whose write
    // responses are held, so S takes entry k of the 16, and every entry that leaves
    // room for the younger store is tried.
    for (int round = 0; round < held_slot_rounds; round++) begin
      int o;
      int s;
      int l;
      int late;
      int first;
      int fillers [$];
      bit [47:0] line;
      bit [47:0] other;
      fillers.delete();
      line = in_bank(region(57) + 48'(round) * 48'h1000, 0);
      other = in_bank(region(58) + 48'(round) * 48'h1000, 1 + round % 3);
      for (int i = 0; i < round; i++) begin
        fillers.push_back(add_sstore(in_bank(region(57) + 48'(round) * 48'h1000 + 48'(i + 1) * 48'h100, 0), 32'h0,
                                     i == 0 ? 2 : 0));
        l1_whold[beat_of(prog[fillers[i]].base)] = 1;
      end
      o = add_load(5'd0, other, round == 0 ? 2 : 0);
      s = add_sstore(line + 48'(4 * (round % 4)), 32'h0);
      first = prog.size();
      for (int i = 0; i < 4; i++)
        void'(add_load(5'(1 + i), line));
      l = add_sload(5'd5, line + 48'(4 * (round % 4)), 32'h0);
      late = add_sstore(line + 48'(4 * (round % 4)), 32'h0);
      l1_hold[beat_of(other)] = 1;
      l1_hold[beat_of(other + 48'd16)] = 1;
      l1_hold[beat_of(line)] = 1;
      core_gate = s;
      fork
        run_program();
        begin
          foreach (fillers[i])
            while (prog_translated[fillers[i]] < 0)
              @(negedge clk);
          wait_cycles(8);
          core_gate = first;
          while (prog_translated[s] < 0)
            @(negedge clk);
          wait_cycles(8);
          core_gate = l;
          while (prog_translated[l - 1] < 0 || prog_translated[l - 2] < 0 || prog_translated[l - 3] < 0 ||
                 prog_translated[l - 4] < 0)
            @(negedge clk);
          wait_cycles(8);
          core_gate = late;
          wait_accept(l);
          wait_cycles(30);
          l1_hold.delete(beat_of(other));
          l1_hold.delete(beat_of(other + 48'd16));
          while (prog_drained[s] < 0)
            @(negedge clk);
          wait_cycles(4);
          core_gate = -1;
          wait_accept(late);
          wait_cycles(20);
          l1_hold.delete(beat_of(line));
          wait_cycles(20);
          foreach (fillers[i])
            l1_whold.delete(beat_of(prog[fillers[i]].base));
        end
      join
      if (prog_drained[s] > prog_commit[l] || prog_refetches[l] != 0)
        note($sformatf("round %0d: the store was still waiting when the load resolved, or the load was refetched, the case was not reached",
                       round));
    end
    note($sformatf("store entries 0 to %0d tried with a load still to read them", held_slot_rounds - 1));

    note($sformatf("%0d operations, %0d refetches", prog.size(), refetch_count));
  endtask

  // elements of load c whose first write held older store a's data where younger store b also wrote
  function automatic int stale_words(int c, int a, int b);
    int count;
    count = 0;
    for (int i = 0; i < element_count; i++) begin
      bit [37:0] word;
      bit in_a;
      bit in_b;
      bit [31:0] data_a;
      word = elem_word(prog[c], i);
      in_a = 0;
      in_b = 0;
      for (int j = 0; j < element_count; j++) begin
        if (elem_active(prog[a], j) && elem_word(prog[a], j) == word) begin
          in_a = 1;
          data_a = prog[a].data[32*j +: 32];
        end
        if (elem_active(prog[b], j) && elem_word(prog[b], j) == word)
          in_b = 1;
      end
      if (in_a && in_b && prog_wb_first[c][32*i +: 32] == data_a)
        count++;
    end
    return count;
  endfunction

  task automatic test_order();
    for (int p = 0; p < order_points; p++) begin
      bit [47:0] addr;
      int s;
      int l;
      addr = in_bank(region(7) + 48'(p) * 48'h1000 + 48'h100, p % 4);
      s = add_store(addr, 2);
      l = add_load(5'(p), addr);
      void'(add_load(5'(p + 1), region(8) + 48'(p) * 48'h1000));
      void'(add_load(5'(p + 2), region(8) + 48'(p) * 48'h1000 + 48'h40));
      tlb_hold[{1'b1, addr[47:12]}] = 1;
      l1_hold[beat_of(addr)] = 1;
      l1_hold[beat_of(addr + 48'd16)] = 1;
    end
    fork
      run_program();
      for (int p = 0; p < order_points; p++) begin
        int d;
        int s;
        int l;
        int release_tlb;
        int release_l1;
        bit [47:0] addr;
        bit [36:0] key;
        // the last points answer the store well after the load has written back
        d = (p < 17) ? p + 3 : 30 + 15 * (p - 17);
        s = 4 * p;
        l = s + 1;
        addr = prog[l].base;
        key = {1'b1, addr[47:12]};
        wait_accept(l);
        while (tlb_hold[key] != 2 || !l1_read_seen.exists(beat_of(addr)) || !l1_read_seen.exists(beat_of(addr + 48'd16)) ||
               l1_read_seen[beat_of(addr)] < prog_accept[l] || l1_read_seen[beat_of(addr + 48'd16)] < prog_accept[l])
          @(negedge clk);
        wait_cycles(2);
        if (d < 0) begin
          tlb_hold.delete(key);
          release_tlb = cycle;
          wait_cycles(-d);
          l1_hold.delete(beat_of(addr));
          l1_hold.delete(beat_of(addr + 48'd16));
          release_l1 = cycle;
        end else begin
          l1_hold.delete(beat_of(addr));
          l1_hold.delete(beat_of(addr + 48'd16));
          release_l1 = cycle;
          wait_cycles(d);
          tlb_hold.delete(key);
          release_tlb = cycle;
        end
        wait_commit(l);
        note($sformatf("store translation released %0d cycles after the load data, %0d cycles from the load writeback, refetches %0d",
                       release_tlb - release_l1, release_tlb - prog_wb_cycle[l], prog_refetches[l]));
        if (prog_wb_first[l] != prog[s].data) begin
          if (prog_refetches[l] != 1 || prog_refetch_cause[l] != 2)
            fail($sformatf("load op %0d wrote stale data, expected one ordering refetch at its PC, saw %0d (cause %0d)",
                           l, prog_refetches[l], prog_refetch_cause[l]));
        end else if (prog_refetches[l] != 0) begin
          fail($sformatf("load op %0d had the store's data and was refetched anyway", l));
        end
        if (prog_refetches[s] != 0)
          fail($sformatf("store op %0d was refetched", s));
      end
    join

    // a store arrives while the younger load's read waits behind a drain at a stalled fabric
    for (int round = 0; round < queued_rounds; round++) begin
      int bank;
      int drain;
      int s;
      int l;
      bit [47:0] addr;
      bit [36:0] key;
      bank = round % 4;
      addr = in_bank(region(26) + 48'(round) * 48'h1000 + 48'h100, bank);
      drain = add_store(in_bank(region(27) + 48'(round) * 48'h1000, bank), 2);
      s = add_store(addr);
      l = add_load(5'(round), addr);
      for (int i = 0; i < 3; i++)
        void'(add_load(5'(8 + i), in_bank(region(27) + 48'h8_0000 + 48'(i) * 48'h1000, (bank + 1 + i) % 4)));
      key = {1'b1, addr[47:12]};
      tlb_hold[key] = 1;
      fork
        run_program();
        begin
          wait_accept(drain);
          l1_low_until[bank] = FOREVER;
          wait_commit(drain);
          while (prog_translated[l] < 0 || tlb_hold[key] != 2)
            @(negedge clk);
          wait_cycles(8);
          tlb_hold.delete(key);
          wait_cycles(10);
          l1_low_until[bank] = 0;
        end
      join
      note($sformatf("store behind a queued read in bank %0d: load refetched %0d times", bank, prog_refetches[l]));
      if (prog_refetches[s] != 0 || prog_refetches[drain] != 0)
        fail($sformatf("store op %0d or %0d was refetched", drain, s));
      if (prog_refetches[l] > 1 || (prog_refetches[l] == 1 && prog_refetch_cause[l] != 2))
        fail($sformatf("load op %0d refetched %0d times (cause %0d), expected at most one ordering refetch",
                       l, prog_refetches[l], prog_refetch_cause[l]));
    end

    // Beats of F+1 and F+2 wait in a stalled bank when F faults. Once re-issued, the
    // store F+1 translates last, so the load F+2 must not resolve before it is checked.
    for (int round = 0; round < redispatch_rounds; round++) begin
      int bank;
      int first;
      int f;
      int s;
      int l;
      bit [47:0] base;
      bit [47:0] addr;
      bit [36:0] fault_key;
      bit [36:0] store_key;
      int events;
      bank = (round < 5) ? 0 : round - 4;
      base = region(28) + 48'(round) * 48'h10_0000;
      first = prog.size();
      for (int i = 0; i < ((round < 5) ? 4 + round : 5); i++)
        void'(add_sload(5'(12 + i), in_bank(base + 48'(i) * 48'h100 + 48'(4 * i), bank), 32'h0, i == 0 ? 2 : 0));
      f = add_load(5'd20, in_bank(base + 48'h8000, (bank + 2) % 4));
      addr = in_bank(base + 48'h4000 + 48'h100, bank);
      s = add_store(addr);
      l = add_load(5'd21, addr);
      for (int i = 0; i < 3; i++)
        void'(add_load(5'(22 + i), in_bank(base + 48'hC000 + 48'(i) * 48'h100, (bank + 1 + i) % 4)));
      fault_key = {1'b0, prog[f].base[47:12]};
      store_key = {1'b1, addr[47:12]};
      tlb_fault_page[fault_key[35:0]] = 1;
      tlb_hold[fault_key] = 1;
      fork
        run_program();
        begin
          int waited;
          wait_accept(first);
          l1_low_until[bank] = FOREVER;
          // with eight stalled loads the store and load may not get through, and F faults anyway
          waited = 0;
          while ((prog_translated[l] < 0 || tlb_hold[fault_key] != 2) && waited < 80) begin
            @(negedge clk);
            waited++;
          end
          wait_cycles(10);
          while (tlb_hold[fault_key] != 2)
            @(negedge clk);
          events = fault_events;
          tlb_hold.delete(fault_key);
          while (fault_events == events)
            @(negedge clk);
          tlb_hold[store_key] = 1;
          wait_cycles(20);
          l1_low_until[bank] = 0;
          while (prog_refetches[f] == 0 || tlb_hold[store_key] != 2)
            @(negedge clk);
          wait_cycles(30);
          tlb_hold.delete(store_key);
        end
      join
      note($sformatf("re-dispatch behind bank %0d: refetches at F %0d, at the load %0d", bank,
                     prog_refetches[f], prog_refetches[l]));
      if (prog_refetches[f] != 1 || prog_refetch_cause[f] != 0)
        fail($sformatf("op %0d: %0d refetches (cause %0d), expected one TLB refetch", f, prog_refetches[f],
                       prog_refetch_cause[f]));
      if (prog_commit[l] < prog_translated[s])
        fail($sformatf("load op %0d resolved before the older store op %0d was translated", l, s));
    end

    // several younger loads have read the late store's words, and the oldest of them must take the violation
    for (int round = 0; round < oldest_rounds; round++) begin
      int bank;
      int s;
      int loads [3];
      bit [47:0] addr;
      bit [36:0] key;
      bank = (round < 4) ? 0 : round % 4;
      addr = in_bank(region(45) + 48'(round) * 48'h1000 + 48'h100, bank);
      key = {1'b1, addr[47:12]};
      s = add_store(addr, 2);
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < (round * 3 + k * 5) % 7; i++)
          void'(add_load(5'(8 + i), in_bank(region(46) + 48'(round * 32 + k * 8 + i) * 48'h40, (bank + 1 + i) % 4)));
        loads[k] = add_sload(5'(k), addr + 48'(4 * ((round + k) % 8)), 32'h0);
      end
      tlb_hold[key] = 1;
      fork
        run_program();
        begin
          while (prog_wb_cycle[loads[2]] < 0 || tlb_hold[key] != 2)
            @(negedge clk);
          wait_cycles(4);
          tlb_hold.delete(key);
        end
      join
      if (prog_refetches[loads[0]] != 1 || prog_refetch_cause[loads[0]] != 2)
        fail($sformatf("oldest violating load op %0d: %0d refetches (cause %0d), expected one ordering refetch",
                       loads[0], prog_refetches[loads[0]], prog_refetch_cause[loads[0]]));
    end

    // The late store waits in bank 0 behind five to seven loads stalled at a blocked
    // fabric when a younger F faults. The squash must not mark its line checked, so
    // the load that read its word first still takes the ordering refetch.
    for (int round = 0; round < stalled_store_rounds; round++) begin
      int s;
      int l;
      int f;
      int first;
      int events;
      bit [47:0] addr;
      bit [36:0] store_key;
      bit [36:0] fault_key;
      addr = in_bank(region(54) + 48'(round) * 48'h1000 + 48'h100, 0) + 48'(4 * (round % 4));
      s = add_sstore(addr, 32'h0, 2);
      l = add_sload(5'd1, addr, 32'h0);
      first = prog.size();
      for (int i = 0; i < 5 + round % 3; i++)
        void'(add_sload(5'(8 + i), in_bank(region(55) + 48'(round) * 48'h1000 + 48'(i) * 48'h100, 0), 32'h0));
      f = add_load(5'd2, in_bank(region(56) + 48'(round) * 48'h1000 + 48'h40, 1));
      store_key = {1'b1, addr[47:12]};
      fault_key = {1'b0, prog[f].base[47:12]};
      tlb_hold[store_key] = 1;
      tlb_fault_page[fault_key[35:0]] = 1;
      tlb_hold[fault_key] = 1;
      core_gate = first;
      fork
        run_program();
        begin
          while (prog_wb_cycle[l] < 0)
            @(negedge clk);
          l1_low_until[0] = FOREVER;
          core_gate = -1;
          while (tlb_hold[fault_key] != 2 || tlb_hold[store_key] != 2)
            @(negedge clk);
          wait_cycles(12);
          tlb_hold.delete(store_key);
          wait_cycles(15);
          events = fault_events;
          tlb_hold.delete(fault_key);
          while (fault_events == events)
            @(negedge clk);
          wait_cycles(10);
          l1_low_until[0] = 0;
        end
      join
      note($sformatf("late store behind %0d stalled loads at a squash: load refetched %0d times (cause %0d)",
                     f - first, prog_refetches[l], prog_refetch_cause[l]));
      if (prog_refetches[l] != 1 || prog_refetch_cause[l] != 2)
        fail($sformatf("load op %0d read before the late store op %0d: %0d refetches (cause %0d), expected one ordering refetch",
                       l, s, prog_refetches[l], prog_refetch_cause[l]));
    end

    // Store S reaches bank n after the younger load L has read its word and written back,
    // and F, younger than L, takes a translation fault released 0 to 15 cycles after S's
    // translation, so the squash of F meets S's beat at every stage of the ordering check.
    for (int round = 0; round < kill_sweep_rounds; round++) begin
      int bank;
      int delay;
      int s;
      int l;
      int f;
      bit [47:0] addr;
      bit [36:0] store_key;
      bit [36:0] fault_key;
      bank = round / 16;
      delay = round % 16;
      addr = in_bank(region(57) + 48'(round) * 48'h1000 + 48'h100, bank) + 48'(4 * (round % 4));
      s = add_sstore(addr, 32'h0, 2);
      l = add_sload(5'd1, addr, 32'h0);
      f = add_load(5'd2, in_bank(region(58) + 48'(round) * 48'h1000 + 48'h40, (bank + 1) % 4));
      store_key = {1'b1, addr[47:12]};
      fault_key = {1'b0, prog[f].base[47:12]};
      tlb_hold[store_key] = 1;
      tlb_fault_page[fault_key[35:0]] = 1;
      tlb_hold[fault_key] = 1;
      fork
        run_program();
        begin
          while (prog_wb_cycle[l] < 0 || tlb_hold[fault_key] != 2 || tlb_hold[store_key] != 2)
            @(negedge clk);
          wait_cycles(4);
          tlb_hold.delete(store_key);
          wait_cycles(delay);
          tlb_hold.delete(fault_key);
        end
      join
      if (prog_refetches[l] != 1 || prog_refetch_cause[l] != 2)
        fail($sformatf("load op %0d read before store op %0d, squash %0d cycles later: %0d refetches (cause %0d), expected one ordering refetch",
                       l, s, delay, prog_refetches[l], prog_refetch_cause[l]));
      if (prog_refetches[f] != 1 || prog_refetch_cause[f] != 0)
        fail($sformatf("op %0d: %0d refetches (cause %0d), expected one TLB refetch", f, prog_refetches[f],
                       prog_refetch_cause[f]));
    end
    note($sformatf("%0d ordering refetches", refetch_by_cause[2]));
  endtask

  task automatic test_queue_full();
    for (int phase = 0; phase < queue_phases; phase++) begin
      int first;
      int last;
      bit [47:0] page;
      bit [36:0] key;
      int released;
      for (int b = 0; b < 4; b++)
        l1_ready_pct[b] = 90;
      page = region(9) + 48'(phase) * 48'h10_0000;
      key = {phase == 0, page[47:12]};
      tlb_hold[key] = 1;
      if (phase == 0)
        first = add_store(in_bank(page + 48'h40, 3), 2);
      else
        first = add_load(5'd0, in_bank(page + 48'h40, 3), 2);
      for (int i = 0; i < queue_stores; i++)
        void'(add_sstore(in_bank(page + 48'h1_0000 + 48'(i) * 48'h800, 3), 32'd256));
      for (int i = 0; i < queue_loads; i++)
        void'(add_sload(5'(i + 1), in_bank(page + 48'h2_0000 + 48'(i) * 48'h800, 3), 32'd256));
      for (int i = 0; i < queue_tail; i++)
        if (i % 2 == 0)
          void'(add_store(in_bank(page + 48'h3_0000 + 48'(i) * 48'h100, 3)));
        else
          void'(add_load(5'(i), in_bank(page + 48'h3_0000 + 48'(i) * 48'h100, 3)));
      last = prog.size() - 1;
      fork
        run_program();
        begin
          while (!tlb_hold.exists(key) || tlb_hold[key] != 2)
            @(negedge clk);
          wait_cycles(300);
          tlb_hold.delete(key);
          released = cycle;
          while (commit_ptr <= last && cycle - released < 2000)
            @(negedge clk);
          if (commit_ptr <= last)
            fail($sformatf("bank 3 made no progress within 2000 cycles of the translation (op %0d of %0d)", commit_ptr, last));
          else
            note($sformatf("phase %0d: %0d operations resolved %0d cycles after the 300-cycle miss returned",
                           phase, last - first + 1, cycle - released));
        end
      join
    end
  endtask

  // One-line operations that a bank takes while none of its entries can free: stores
  // wait at a stalled fabric, loads wait for held read data. A lost credit shows as a
  // smaller count than in the same probe before the faults.
  int probe_round;

  task automatic probe_entries(int bank, bit store, output int taken);
    int first;
    int last;
    int count;
    bit [47:0] base;
    base = region(40 + bank) + 48'(probe_round) * 48'h10_0000;
    probe_round++;
    first = prog.size();
    for (int i = 0; i < probe_ops; i++) begin
      bit [47:0] va;
      va = in_bank(base + 48'(i) * 48'h100, bank);
      if (store) begin
        void'(add_store(va, i == 0 ? 2 : 0));
      end else begin
        void'(add_load(5'(i), va, i == 0 ? 2 : 0));
        l1_hold[beat_of(va)] = 1;
        l1_hold[beat_of(va + 48'd16)] = 1;
      end
    end
    last = prog.size() - 1;
    taken = 0;
    fork
      run_program();
      begin
        int still;
        wait_accept(first);
        if (store)
          l1_low_until[bank] = FOREVER;
        still = 0;
        count = ops_taken;
        while (still < 100) begin
          @(negedge clk);
          still = (ops_taken == count) ? still + 1 : 0;
          count = ops_taken;
        end
        for (int i = first; i <= last; i++)
          if (prog_accept[i] >= 0)
            taken++;
        l1_low_until[bank] = 0;
        for (int i = first; i <= last; i++) begin
          l1_hold.delete(beat_of(prog[i].base));
          l1_hold.delete(beat_of(prog[i].base + 48'd16));
        end
      end
    join
  endtask

  // faults in every bank and the TLB port against random traffic
  task automatic test_squash();
    int n;
    int capacity [4][2];
    int after;
    string text;

    // entries free at the start, per bank, stores and loads
    for (int b = 0; b < bank_count; b++)
      for (int k = 0; k < 2; k++)
        probe_entries(b, k == 0, capacity[b][k]);

    core_gap_pct = 5;
    tlb_ready_pct = 75;
    tlb_lat_min = 2;
    tlb_lat_max = 12;
    tlb_long_pct = 10;
    for (int b = 0; b < 4; b++)
      l1_ready_pct[b] = 70;
    l1_lat_min = 2;
    l1_lat_max = 10;
    l1_long_pct = 10;
    n = 0;
    for (int j = 0; j < squash_faults; j++) begin
      add_random(30, region(10), 32768, 30, 20, region(11));
      if (j % 5 == 4) begin
        int x;
        x = add_load(5'(rnd()), region(13) + 48'(j) * 48'h1000 + 48'(16 * rnd_below(200)));
        tlb_fault_page[prog[x].base[47:12]] = 1;
      end else begin
        int x;
        int b;
        bit [47:0] va;
        b = n % 4;
        n++;
        va = in_bank(region(12) + 48'(j) * 48'h1000 + 48'h200, b) + 48'(16 * rnd_below(2));
        x = add_load(5'(rnd()), va);
        l1_rerr[beat_of(va)] = 1;
      end
      add_random(8, region(10), 32768, 30, 20, region(11));
    end

    // a credit lost to the squashes would leave a bank short, and these need every entry
    for (int b = 0; b < bank_count; b++)
      for (int i = 0; i < ops_per_stride; i++)
        void'(add_sstore(in_bank(region(11) + 48'h10_0000 + 48'(i) * 48'h800, b), 32'd256, i == 0 ? 2 : 0));
    run_program();
    knobs_default();

    // A TLB fault with nothing to restore while a younger load forwards from a store in
    // the same bank. The release sweeps the fault over the load's return. In the first
    // sweep the faulting operation is the oldest. In the later ones the store writes one
    // word, so the load also reads L1 and holds a merge slot, and an older load X that
    // also forwards reaches bank 0 one or two cycles behind it and must keep its data.
    for (int k = 0; k < early_points; k++) begin
      int f;
      int l;
      int x;
      bit [47:0] addr;
      bit [36:0] key;
      bit [36:0] x_key;
      tlb_lat_min = 3;
      tlb_lat_max = 3;
      addr = in_bank(region(30) + 48'(k) * 48'h1000 + 48'h100, (k < 16) ? k % 4 : 0);
      x = -1;
      if (k >= 16) begin
        void'(add_sstore(addr + 48'h104, 32'h0, 2));
        x = add_load(5'd4, addr + 48'h100);
        x_key = {1'b0, prog[x].base[47:12]};
        tlb_hold[x_key] = 1;
      end
      f = add_load(5'd1, region(31) + 48'(k) * 48'h1000 + 48'h40, (k < 16) ? 2 : 0);
      if (k < 16)
        void'(add_store(addr));
      else
        void'(add_sstore(addr + 48'd4, 32'h0));
      l = add_load(5'd2, addr);
      void'(add_load(5'd3, addr + 48'd8));
      key = {1'b0, prog[f].base[47:12]};
      tlb_fault_page[key[35:0]] = 1;
      tlb_hold[key] = 1;
      fork
        run_program();
        begin
          while (prog_translated[l] < 0 || tlb_hold[key] != 2 || (x >= 0 && tlb_hold[x_key] != 2))
            @(negedge clk);
          if (x >= 0) begin
            wait_cycles((k - 16) / 16);
            tlb_hold.delete(x_key);
            wait_cycles(k % 16 - (k - 16) / 16);
          end else begin
            wait_cycles(k);
          end
          tlb_hold.delete(key);
        end
      join
      if (prog_refetches[f] != 1)
        fail($sformatf("op %0d: %0d refetches, expected one", f, prog_refetches[f]));
    end
    note($sformatf("earliest refetch at edge %0d of its fault", min_refetch_edge));
    knobs_default();

    // Late responses to squashed loads: their L1 reads and a TLB request of another come back
    // 40 cycles after the fault, while the re-issued stream needs every entry and tag.
    for (int round = 0; round < 4; round++) begin
      int bank;
      int f;
      int y [$];
      int z;
      int events;
      bit [36:0] f_key;
      bit [36:0] z_key;
      bank = (round == 3) ? 2 : 0;
      y.delete();
      f = add_load(5'd1, region(33) + 48'(round) * 48'h1000 + 48'h40, 2);
      for (int i = 0; i <= round; i++)
        y.push_back(add_load(5'(2 + i), in_bank(region(32) + 48'(round) * 48'h1000 + 48'(i) * 48'h100, bank)));
      z = add_load(5'd7, region(34) + 48'(round) * 48'h1000 + 48'h80);
      for (int i = 0; i < 3; i++)
        void'(add_sload(5'(8 + i), in_bank(region(32) + 48'h10_0000 + 48'(round) * 48'h4000 + 48'(i) * 48'h800, bank), 32'd256));
      for (int i = 0; i < 20; i++)
        void'(add_load(5'(12 + i % 16), region(35) + 48'(round * 32 + i) * 48'h1000 + 48'h40));
      f_key = {1'b0, prog[f].base[47:12]};
      z_key = {1'b0, prog[z].base[47:12]};
      tlb_fault_page[f_key[35:0]] = 1;
      tlb_hold[f_key] = 1;
      tlb_hold[z_key] = 1;
      foreach (y[i]) begin
        l1_hold[beat_of(prog[y[i]].base)] = 1;
        l1_hold[beat_of(prog[y[i]].base + 48'd16)] = 1;
      end
      fork
        run_program();
        begin
          bit all_read;
          wait_accept(z);
          all_read = 0;
          while (!all_read || tlb_hold[z_key] != 2) begin
            @(negedge clk);
            all_read = 1;
            foreach (y[i])
              if (!l1_read_seen.exists(beat_of(prog[y[i]].base)) || l1_read_seen[beat_of(prog[y[i]].base)] < prog_accept[y[i]])
                all_read = 0;
          end
          events = fault_events;
          tlb_hold.delete(f_key);
          while (fault_events == events)
            @(negedge clk);
          wait_cycles(40);
          tlb_hold.delete(z_key);
          foreach (y[i]) begin
            l1_hold.delete(beat_of(prog[y[i]].base));
            l1_hold.delete(beat_of(prog[y[i]].base + 48'd16));
          end
        end
      join
    end

    // A squash clears a full load queue whose reads are all out, once in each bank. An
    // entry may only be used again once the late responses of both its beats have come back.
    for (int bank = 0; bank < bank_count; bank++) begin
      int f;
      int first;
      int last;
      int events;
      bit [36:0] key;
      f = add_load(5'd1, region(48) + 48'(bank) * 48'h1000 + 48'h40, 2);
      first = prog.size();
      for (int i = 0; i < probe_ops / 2; i++)
        void'(add_load(5'(2 + i), in_bank(region(49) + 48'(bank) * 48'h10_0000 + 48'(i) * 48'h100, bank)));
      last = prog.size() - 1;
      key = {1'b0, prog[f].base[47:12]};
      tlb_fault_page[key[35:0]] = 1;
      tlb_hold[key] = 1;
      for (int i = first; i <= last; i++) begin
        l1_hold[beat_of(prog[i].base)] = 1;
        l1_hold[beat_of(prog[i].base + 48'd16)] = 1;
      end
      fork
        run_program();
        begin
          int still;
          int count;
          wait_accept(first);
          still = 0;
          count = ops_taken;
          while (still < 30) begin
            @(negedge clk);
            still = (ops_taken == count) ? still + 1 : 0;
            count = ops_taken;
          end
          events = fault_events;
          tlb_hold.delete(key);
          while (fault_events == events)
            @(negedge clk);
          wait_cycles(40);
          for (int i = first; i <= last; i++)
            l1_hold.delete(beat_of(prog[i].base));
          wait_cycles(60);
          for (int i = first; i <= last; i++)
            l1_hold.delete(beat_of(prog[i].base + 48'd16));
        end
      join
    end

    // A squash splits a two-line load, one line in bank 1 and the other held in the
    // steering queue of a stalled bank 2, then both banks get a stream that needs every entry.
    begin
      int first;
      int f;
      int x;
      int events;
      bit [36:0] key;
      first = prog.size();
      for (int i = 0; i < 8; i++)
        void'(add_sload(5'(10 + i), in_bank(region(36) + 48'(i) * 48'h100, 2), 32'h0, i == 0 ? 2 : 0));
      f = add_load(5'd1, region(37) + 48'h40);
      x = add_load(5'd2, in_bank(region(38) + 48'h100, 1) + 48'h24);
      for (int i = 0; i < 3; i++)
        void'(add_load(5'(3 + i), region(38) + 48'h1000 + 48'(i) * 48'h40));
      for (int b = 1; b <= 2; b++)
        for (int i = 0; i < 3; i++)
          void'(add_sstore(in_bank(region(39) + 48'(i) * 48'h800, b), 32'd256, (b == 1 && i == 0) ? 1 : 0));
      key = {1'b0, prog[f].base[47:12]};
      tlb_fault_page[key[35:0]] = 1;
      tlb_hold[key] = 1;
      fork
        run_program();
        begin
          wait_accept(first);
          l1_low_until[2] = FOREVER;
          while (prog_translated[x] < 0 || tlb_hold[key] != 2)
            @(negedge clk);
          wait_cycles(8);
          events = fault_events;
          tlb_hold.delete(key);
          while (fault_events == events)
            @(negedge clk);
          wait_cycles(20);
          l1_low_until[2] = 0;
        end
      join
    end

    // A squash meets load D, younger than F, while it forwards in bank 0, and load E,
    // older than F and two beats behind D, forwards from another store and takes a merge
    // slot just after. D and E are released two cycles apart, and the fault of F is swept
    // over their arrival. An older load held in bank 2 keeps both stores from draining.
    for (int k = 0; k < kill_points; k++) begin
      int o;
      int e;
      int f;
      int d;
      bit [47:0] e_addr;
      bit [47:0] d_addr;
      bit [47:0] o_addr;
      bit [36:0] e_key;
      bit [36:0] d_key;
      bit [36:0] f_key;
      e_addr = in_bank(region(59) + 48'(k) * 48'h2000 + 48'h100, 0) + 48'(4 * (k % 4));
      d_addr = in_bank(region(59) + 48'(k) * 48'h2000 + 48'h1100, 0) + 48'(4 * (k % 4));
      o_addr = in_bank(region(60) + 48'(k) * 48'h1000, 2);
      o = add_load(5'd0, o_addr, 2);
      void'(add_sstore(e_addr, 32'h0));
      void'(add_sstore(d_addr, 32'h0));
      e = add_sload(5'd1, e_addr, 32'h0);
      f = add_load(5'd2, in_bank(region(61) + 48'(k) * 48'h1000 + 48'h40, 1));
      d = add_sload(5'd3, d_addr, 32'h0);
      e_key = {1'b0, e_addr[47:12]};
      d_key = {1'b0, d_addr[47:12]};
      f_key = {1'b0, prog[f].base[47:12]};
      tlb_hold[e_key] = 1;
      tlb_hold[d_key] = 1;
      tlb_hold[f_key] = 1;
      tlb_fault_page[f_key[35:0]] = 1;
      l1_hold[beat_of(o_addr)] = 1;
      l1_hold[beat_of(o_addr + 48'd16)] = 1;
      fork
        run_program();
        begin
          int fault_at;
          while (tlb_hold[d_key] != 2)
            @(negedge clk);
          wait_cycles(10);
          fault_at = k - 2;
          for (int c = -2; c < 18; c++) begin
            if (c == 0)
              tlb_hold.delete(d_key);
            if (c == 2)
              tlb_hold.delete(e_key);
            if (c == fault_at)
              tlb_hold.delete(f_key);
            @(negedge clk);
          end
          wait_cycles(20);
          l1_hold.delete(beat_of(o_addr));
          l1_hold.delete(beat_of(o_addr + 48'd16));
        end
      join
      if (prog_refetches[f] != 1 || prog_refetch_cause[f] != 0)
        fail($sformatf("op %0d: %0d refetches (cause %0d), expected one TLB refetch", f, prog_refetches[f],
                       prog_refetch_cause[f]));
      if (prog_refetches[e] != 0)
        fail($sformatf("load op %0d, older than the fault, was refetched", e));
    end

    // F and fifteen younger loads, each on a page of its own, hold all sixteen TLB tags
    // when F's fault squashes the loads. The core waits before issuing F again until the
    // held responses have come back, so a response that is not dropped shows as a read
    // or a register write with no live load.
    begin
      int f;
      int younger [$];
      bit [36:0] f_key;
      younger.delete();
      f = add_load(5'd1, region(52) + 48'h40, 2);
      for (int i = 0; i < tag_count - 1; i++)
        younger.push_back(add_load(5'(2 + i), region(53) + 48'(i) * 48'h1000 + 48'h80));
      f_key = {1'b0, prog[f].base[47:12]};
      tlb_fault_page[f_key[35:0]] = 1;
      tlb_hold[f_key] = 1;
      foreach (younger[i])
        tlb_hold[{1'b0, prog[younger[i]].base[47:12]}] = 1;
      fork
        run_program();
        begin
          bit all_sent;
          int waited;
          all_sent = 0;
          waited = 0;
          while (!all_sent && waited < 400) begin
            @(negedge clk);
            waited++;
            all_sent = tlb_hold[f_key] == 2;
            foreach (younger[i])
              if (tlb_hold[{1'b0, prog[younger[i]].base[47:12]}] != 2)
                all_sent = 0;
          end
          if (!all_sent)
            fail("the sixteen translations of the tag case were not all sent");
          core_gate = f;
          tlb_hold.delete(f_key);
          while (prog_refetches[f] == 0)
            @(negedge clk);
          wait_cycles(4);
          foreach (younger[i])
            tlb_hold.delete({1'b0, prog[younger[i]].base[47:12]});
          wait_cycles(40);
          core_gate = -1;
        end
      join
    end

    // every entry is back after the faults
    text = "";
    for (int b = 0; b < bank_count; b++)
      for (int k = 0; k < 2; k++) begin
        probe_entries(b, k == 0, after);
        text = {text, $sformatf(" %0d/%0d", capacity[b][k], after)};
        if (after != capacity[b][k])
          fail($sformatf("bank %0d takes %0d one-line %0s after the faults, %0d before", b, after,
                         k == 0 ? "stores" : "loads", capacity[b][k]));
      end
    note($sformatf("one-line stores and loads taken by a blocked bank, before/after:%0s", text));
    note($sformatf("%0d refetches: %0d TLB, %0d L1 (banks %0d %0d %0d %0d), %0d ordering", refetch_count,
                   refetch_by_cause[0], refetch_by_cause[1], bank_squashes[0], bank_squashes[1], bank_squashes[2],
                   bank_squashes[3], refetch_by_cause[2]));
    note($sformatf("latest new read of a squashed op at edge %0d, latest writeback at edge %0d",
                   max_squashed_read_edge, max_squashed_wb_edge));
    for (int b = 0; b < 4; b++)
      if (bank_squashes[b] == 0)
        fail($sformatf("no squash from bank %0d", b));
    if (refetch_by_cause[0] == 0)
      fail("no squash from the TLB port");
  endtask

  task automatic test_nested();
    int gaps [4] = '{1, 5, 20, 120};
    for (int v = 0; v < nested_variants; v++)
      for (int g_i = 0; g_i < nested_gaps; g_i++) begin
        int ep;
        bit [47:0] base;
        int o;
        int g;
        int f;
        int last;
        int t0;
        int gap;
        bit [47:0] g_va;
        bit [47:0] f_va;
        bit [47:0] o_va;
        int log_start;
        ep = v * 4 + g_i;
        gap = gaps[g_i];
        base = region(14) + 48'(ep) * 48'h1_0000;
        o_va = in_bank(base + 48'h200, 0);
        g_va = (v == 0) ? in_bank(base + 48'h1200, ep % 4) : base + 48'h2000;
        f_va = (v == 0) ? base + 48'h3000 : in_bank(base + 48'h4200, (ep + 1) % 4);
        o = add_load(5'd0, o_va, 2);
        l1_hold[beat_of(o_va)] = 1;
        g = add_load(5'd1, g_va);
        for (int i = 0; i < 3; i++)
          void'(add_load(5'(2 + i), base + 48'h5000 + 48'(i * 64)));
        f = add_load(5'd5, f_va);
        for (int i = 0; i < 4; i++)
          void'(add_load(5'(6 + i), base + 48'h6000 + 48'(i * 64)));
        last = prog.size() - 1;
        if (v == 0) begin
          l1_rerr[beat_of(g_va)] = 1;
          l1_hold[beat_of(g_va)] = 1;
          tlb_fault_page[f_va[47:12]] = 1;
          tlb_hold[{1'b0, f_va[47:12]}] = 1;
        end else begin
          tlb_fault_page[g_va[47:12]] = 1;
          tlb_hold[{1'b0, g_va[47:12]}] = 1;
          l1_rerr[beat_of(f_va)] = 1;
          l1_hold[beat_of(f_va)] = 1;
        end
        log_start = refetch_log_idx.size();
        fork
          run_program();
          begin
            wait_accept(f);
            if (v == 0)
              while (!l1_read_seen.exists(beat_of(g_va)) || tlb_hold[{1'b0, f_va[47:12]}] != 2)
                @(negedge clk);
            else
              while (!l1_read_seen.exists(beat_of(f_va)) || tlb_hold[{1'b0, g_va[47:12]}] != 2)
                @(negedge clk);
            wait_cycles(4);
            t0 = cycle;
            if (v == 0)
              tlb_hold.delete({1'b0, f_va[47:12]});
            else
              l1_hold.delete(beat_of(f_va));
            wait_cycles(gap);
            if (v == 0)
              l1_hold.delete(beat_of(g_va));
            else
              tlb_hold.delete({1'b0, g_va[47:12]});
            wait_cycles(10);
            l1_hold.delete(beat_of(o_va));
          end
        join
        if (refetch_log_idx.size() <= log_start || refetch_log_idx[log_start] != g)
          fail($sformatf("nested faults %0d cycles apart: the first refetch is not at the older op %0d", gap, g));
        if (prog_refetches[g] != 1)
          fail($sformatf("nested faults %0d cycles apart: %0d refetches at the older op", gap, prog_refetches[g]));
        if (refetch_log_idx.size() > log_start && prog_wb_cycle[o] >= refetch_log_cycle[log_start])
          fail("refetch raised before an older load wrote its register");
        note($sformatf("older fault %0d cycles after the younger: refetches at ops %0s", gap,
                       refetch_list(log_start)));
      end
  endtask

  function automatic string refetch_list(int from);
    string text;
    text = "";
    for (int i = from; i < refetch_log_idx.size(); i++)
      text = {text, $sformatf("%0d ", refetch_log_idx[i])};
    return text;
  endfunction

  task automatic test_history();
    bit [47:0] warm;
    warm = region(15);
    add_random(320, warm, 65536, 25, 10, region(16));
    for (int e = 0; e < history_episodes; e++) begin
      int f;
      int last;
      bit [47:0] va;
      va = in_bank(region(17) + 48'(e) * 48'h1000 + 48'h400, e % 4);
      f = add_load(5'd31, va, 2);
      for (int i = 0; i < history_younger; i++)
        void'(add_load(5'(i % 31), warm + 48'(rnd_below(65536))));
      last = prog.size() - 1;
      if (e % 2 == 0) begin
        l1_rerr[beat_of(va)] = 1;
        l1_hold[beat_of(va)] = 1;
      end else begin
        tlb_fault_page[va[47:12]] = 1;
        tlb_hold[{1'b0, va[47:12]}] = 1;
      end
      fork
        run_program();
        begin
          int waited;
          wait_accept(f);
          waited = 0;
          while (prog_wb_cycle[last] < 0 && waited < 400) begin
            @(negedge clk);
            waited++;
          end
          if (e % 2 == 0)
            l1_hold.delete(beat_of(va));
          else
            tlb_hold.delete({1'b0, va[47:12]});
        end
      join
      add_random(200, warm, 65536, 25, 10, region(16));
    end
    run_program();

    // Full window. Store S of bank 0 holds base_seq at its write response, F takes a
    // translation fault and the youngest load L, 63 numbers past S, writes back before F
    // is released. The rounds put S on every number modulo 64, and L must be restored in
    // each.
    for (int round = 0; round < window_positions; round++) begin
      int s;
      int f;
      int l;
      int pad;
      bit [47:0] store_va;
      bit [36:0] key;
      pad = (round - int'(next_seq)) & 63;
      for (int i = 0; i < pad; i++)
        void'(add_load(5'(i % 24), in_bank(region(18) + 48'(round * 64 + i) * 48'h100, 1 + i % 3)));
      store_va = in_bank(region(19) + 48'(round) * 48'h1000 + 48'h100, 0);
      s = add_sstore(store_va, 32'h0, 2);
      for (int i = 0; i < window_size - 3; i++)
        void'(add_load(5'(i % 24), in_bank(region(20) + 48'(round * 64 + i) * 48'h100, 1 + i % 3)));
      f = add_load(5'd30, region(21) + 48'(round) * 48'h1000 + 48'h40);
      l = add_load(5'd31, in_bank(region(22) + 48'(round) * 48'h1000 + 48'h100, 1));
      key = {1'b0, prog[f].base[47:12]};
      tlb_fault_page[key[35:0]] = 1;
      tlb_hold[key] = 1;
      l1_whold[beat_of(store_va)] = 1;
      fork
        run_program();
        begin
          int waited;
          waited = 0;
          while (prog_wb_cycle[l] < 0 && waited < 600) begin
            @(negedge clk);
            waited++;
          end
          if (prog_wb_cycle[l] < 0 || seq_of(s) % 64 != round)
            fail($sformatf("full window at %0d: load op %0d did not write back behind store op %0d", round, l, s));
          wait_cycles(8);
          tlb_hold.delete(key);
          while (prog_refetches[f] == 0 && waited < 1200) begin
            @(negedge clk);
            waited++;
          end
          l1_whold.delete(beat_of(store_va));
        end
      join
      if (prog_refetches[f] != 1)
        fail($sformatf("full window at %0d: op %0d has %0d refetches, expected one", round, f, prog_refetches[f]));
    end

    // The restore pick within the lowest eight numbers. F takes number 0 modulo 64 with a
    // translation fault and nothing older in the LSU, so base_seq is F. Loads follow up to
    // number cut, stores to number 7, then eight more loads, all written back before F is
    // released, and each round moves the cut.
    for (int cut = 0; cut < low_cuts; cut++) begin
      int f;
      int last;
      int pad;
      bit [36:0] key;
      pad = (64 - int'(next_seq)) & 63;
      for (int i = 0; i < pad; i++)
        void'(add_load(5'(i % 24), in_bank(region(23) + 48'(cut * 64 + i) * 48'h100, i % 4)));
      f = add_load(5'd31, region(25) + 48'(cut) * 48'h1000 + 48'h40, 2);
      for (int i = 1; i < 16; i++) begin
        bit [47:0] va;
        va = in_bank(region(26) + 48'(cut * 16 + i) * 48'h100, i % 4);
        if (i > cut && i < 8)
          void'(add_store(va));
        else
          void'(add_load(5'(i), va));
      end
      last = prog.size() - 1;
      key = {1'b0, prog[f].base[47:12]};
      tlb_fault_page[key[35:0]] = 1;
      tlb_hold[key] = 1;
      fork
        run_program();
        begin
          int waited;
          waited = 0;
          while (prog_wb_cycle[last] < 0 && waited < 400) begin
            @(negedge clk);
            waited++;
          end
          if (seq_of(f) % 64 != 0)
            fail($sformatf("low restore round %0d: op %0d has number %0d", cut, f, seq_of(f)));
          tlb_hold.delete(key);
        end
      join
    end
    note($sformatf("%0d operations, %0d refetches, %0d restores, first restore at edge %0d at the latest over %0d rollbacks",
                   prog.size(), refetch_count, restores_total, max_first_restore_edge, restore_episodes));
    if (restores_total < 150)
      fail($sformatf("only %0d restores", restores_total));
  endtask

  task automatic test_werr();
    int x;
    int s;
    bit [47:0] va;

    // a TLB fault fills the fault record first
    for (int i = 0; i < 6; i++)
      void'(add_load(5'(i), region(18) + 48'(i * 64)));
    x = add_load(5'd7, region(18) + 48'h5_0000);
    tlb_fault_page[prog[x].base[47:12]] = 1;
    for (int i = 0; i < 6; i++)
      void'(add_load(5'(8 + i), region(18) + 48'h1000 + 48'(i * 64)));
    run_program();
    check_fault_record();
    axi_expect(A_STATUS, 32'h9, 32'hF);
    axi_expect(A_ROLLBACKS, 32'd1);

    for (int round = 0; round < werr_rounds; round++) begin
      int bank;
      int last;
      int refetches;
      bank = (2 * round + 1 + round / 2) % 4;
      va = in_bank(region(18) + 48'h2_0000 + 48'(round) * 48'h1000, bank);
      s = add_store(va, 2);
      for (int i = 0; i < werr_loads; i++)
        void'(add_load(5'(i), region(18) + 48'h3_0000 + 48'(i * 48)));
      last = prog.size() - 1;
      l1_werr[beat_of(va)] = 1;
      l1_werr[beat_of(va + 48'd16)] = 1;
      l1_whold[beat_of(va)] = 1;
      l1_whold[beat_of(va + 48'd16)] = 1;
      refetches = refetch_count;
      fork
        run_program();
        begin
          wait_commit(last);
          if (werr_count != 2 * round)
            fail("write error answered before it was released");
          l1_whold.delete(beat_of(va));
          l1_whold.delete(beat_of(va + 48'd16));
        end
      join
      if (refetch_count != refetches)
        fail("a write error caused a refetch");
      if (werr_count != 2 * (round + 1))
        fail($sformatf("%0d write errors answered, expected %0d", werr_count, 2 * (round + 1)));
      axi_expect(A_STATUS, 32'hB, 32'hF);
      axi_expect(A_WERR_INFO, {22'h0, 2'(bank), 8'(last_werr_seq)}, 32'h3FF);
      if (last_werr_pc != prog[s].pc)
        fail("write error answered for another store");
      axi_expect(A_WERR_PCLO, last_werr_pc[31:0]);
      axi_expect(A_WERR_PCHI, {16'h0, last_werr_pc[47:32]}, 32'hFFFF);
      check_fault_record();
      axi_expect(A_ROLLBACKS, 32'd1);

      // clear WERR alone, then nothing, and FAULT in the last round
      axi_write_ok(A_STATUS, 32'h2);
      axi_expect(A_STATUS, 32'h9, 32'hF);
      axi_write_ok(A_STATUS, 32'h0);
      axi_expect(A_STATUS, 32'h9, 32'hF);
    end
    axi_write_ok(A_STATUS, 32'h1);
    axi_expect(A_STATUS, 32'h8, 32'hF);
    axi_expect(A_WERR_INFO, {22'h0, 2'(last_werr_bank), 8'(last_werr_seq)}, 32'h3FF);

    // streams of write errors, one bank at a time, at most one response every gap cycles
    l1_lat_min = 2;
    l1_lat_max = 2;
    for (int gap = 1; gap <= 4; gap++) begin
      int bank;
      int total;
      bank = gap % 4;
      werr_log_edge.delete();
      werr_log_seq.delete();
      werr_log_pc.delete();
      for (int i = 0; i < werr_stream_stores; i++) begin
        bit [47:0] va;
        va = in_bank(region(41) + 48'(gap) * 48'h10_0000 + 48'(i) * 48'h100, bank);
        void'(add_store(va, i == 0 ? 2 : 0));
        l1_werr[beat_of(va)] = 1;
        l1_werr[beat_of(va + 48'd16)] = 1;
      end
      total = 2 * werr_stream_stores;
      l1_rsp_gap[bank] = gap;
      fork
        run_program();
        werr_stream_clears(bank, gap, total);
      join
      l1_rsp_gap[bank] = 0;
      if (werr_log_edge.size() != total)
        fail($sformatf("%0d write errors in the stream, expected %0d", werr_log_edge.size(), total));
    end
  endtask

  // first write error taken after the given edge, or -1
  function automatic int werr_after(int edge_number);
    foreach (werr_log_edge[i])
      if (werr_log_edge[i] > edge_number)
        return werr_log_edge[i];
    return -1;
  endfunction

  // Clears STATUS.WERR while a stream of write errors goes on, and expects a record of an
  // error taken after the clear within werr_bound edges of that error.
  task automatic werr_stream_clears(int bank, int gap, int total);
    int clears;
    clears = 0;
    while (werr_log_edge.size() < 8)
      @(negedge clk);
    while (clears < werr_clears && werr_log_edge.size() < total - 40) begin
      int cleared;
      int first;
      int last_poll;
      bit [31:0] status;
      bit [31:0] info;
      bit [31:0] pc_low;
      bit named;

      axi_write_ok(A_STATUS, 32'h2);
      cleared = wr_taken_edge;
      clears++;

      // poll until WERR is set again
      status = 0;
      while (!status[1]) begin
        axi_get(A_STATUS, status);
        first = werr_after(cleared);
        last_poll = rd_taken_edge;
        if (!status[1] && first >= 0 && last_poll - 1 >= first + werr_bound) begin
          fail($sformatf("gap %0d: STATUS.WERR still clear %0d edges after the first write error since the clear",
                         gap, last_poll - 1 - first));
          return;
        end
        if (!status[1] && werr_log_edge.size() == total) begin
          fail($sformatf("gap %0d: STATUS.WERR never set again after the clear at edge %0d", gap, cleared));
          return;
        end
      end

      // once an error after the clear must have been recorded, the record names one
      while (werr_after(cleared) < 0 || clk_edges <= werr_after(cleared) + werr_bound)
        @(negedge clk);
      axi_get(A_WERR_INFO, info);
      named = 0;
      foreach (werr_log_edge[i])
        if (werr_log_edge[i] > cleared && werr_log_edge[i] < rd_taken_edge && 8'(werr_log_seq[i]) == info[7:0])
          named = 1;
      if (!named || info[9:8] != 2'(bank))
        fail($sformatf("gap %0d: WERR_INFO %h names no write error of bank %0d taken after the clear at edge %0d",
                       gap, info, bank, cleared));
      axi_get(A_WERR_PCLO, pc_low);
      named = 0;
      foreach (werr_log_edge[i])
        if (werr_log_edge[i] > cleared && werr_log_edge[i] < rd_taken_edge && werr_log_pc[i][31:0] == pc_low)
          named = 1;
      if (!named)
        fail($sformatf("gap %0d: WERR_PC_LO %h names no write error taken after the clear at edge %0d",
                       gap, pc_low, cleared));
    end
    if (clears == 0)
      fail($sformatf("gap %0d: the stream of write errors ended before WERR could be cleared", gap));
    note($sformatf("gap %0d: WERR cleared %0d times during %0d write errors", gap, clears, total));
  endtask

  // An access to OPS held across the start of rst_n. The slave first sees the valid at edge
  // e + seen, where e is the first edge at which rst_n is sampled low.
  task automatic axi_across_reset(bit write, int seen);
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0] resp;
    int e;
    int taken;
    string what;
    value = 32'h3C00_0000 + 32'(seen + 2) * 32'h0001_0100;
    what = $sformatf("%0s of OPS first seen at edge %0d of rst_n", write ? "write" : "read", seen);

    // The master raises its valid at the aclk edge after this falling edge, and the slave
    // sees it at the next one.
    while (aclk)
      @(negedge clk);
    fork
      begin
        if (write)
          axi_write(A_OPS, value, 4'hF, resp);
        else
          axi_read(A_OPS, data, resp);
      end
      begin
        wait_cycles(2 - seen);
        rst_n = 0;
        e = cycle + 1;
        // readies seen at a falling edge are sampled at the rising edge after it
        for (int k = 0; k < 6; k++) begin
          @(negedge clk);
          if (cycle + 1 >= e + 2 && cycle + 1 < e + 6 && (axi_awready || axi_wready || axi_arready))
            fail($sformatf("%0s: ready high at edge %0d of rst_n (awready %0d wready %0d arready %0d)", what,
                           cycle + 1 - e, axi_awready, axi_wready, axi_arready));
        end
        rst_n = 1;
      end
    join

    taken = write ? wr_taken_edge : rd_taken_edge;
    if (resp != 2'b00)
      fail($sformatf("%0s answered %0d", what, resp));
    if (seen >= 0 && taken < e + 6)
      fail($sformatf("%0s taken at edge %0d of rst_n, which lasts 6 edges", what, taken - e));
    if (seen < 0 && taken >= e + 2)
      fail($sformatf("%0s taken at edge %0d of rst_n, expected before edge 2", what, taken - e));
    if (seen >= 0 && !write && data != 32'h0)
      fail($sformatf("%0s gives %h, expected the reset value 0", what, data));

    // a write answered during the reset is lost, one taken after it holds and counts on
    if (seen < 0 && write)
      axi_expect(A_OPS, 32'h0);
    if (seen >= 0 && write) begin
      axi_expect(A_OPS, value);
      for (int i = 0; i < 6; i++)
        void'(add_load(5'(i), region(40) + 48'(seen + 2) * 48'h1000 + 48'(i * 32)));
      run_program();
      axi_expect(A_OPS, value + 32'(ops_taken));
    end
  endtask

  task automatic test_resets();
    int seen_edges [3] = '{-2, 0, 1};
    int x;
    int y;
    int at_low;
    int at_high;
    bit [31:0] ops_reg;
    bit [31:0] after;
    bit [31:0] saved [6];
    bit [11:0] record_regs [6];
    record_regs = '{A_STATUS, A_FAULT_INFO, A_FAULT_PCLO, A_FAULT_PCHI, A_FAULT_ALO, A_FAULT_AHI};
    core_gap_pct = 10;
    tlb_ready_pct = 85;
    for (int b = 0; b < 4; b++)
      l1_ready_pct[b] = 85;

    // rst_n alone in mid-traffic, with stores apart from loads so that no refetch follows it
    x = add_load(5'd1, region(19) + 48'h8_0000);
    tlb_fault_page[prog[x].base[47:12]] = 1;
    add_random(300, region(19), 32768, 35, 20, region(25));
    fork
      run_program();
      begin
        bit [1:0] resp;
        wait_commit(120);
        axi_expect(A_STATUS, 32'h1, 32'h1);
        fork
          core_reset(12);
          begin
            // a write offered during rst_n is held off and taken after it
            wait_cycles(2);
            axi_write(A_ROLLBACKS, 32'h5A5, 4'hF, resp);
            if (resp != 2'b00)
              fail($sformatf("write offered during rst_n answered %0d", resp));
          end
        join
      end
    join
    if (accept_after_reset < 0)
      fail("no operation taken after rst_n");
    else
      note($sformatf("first operation after rst_n taken at edge %0d after the reset", accept_after_reset - reset_end_cycle + 1));
    axi_expect(A_STATUS, 32'h8, 32'h9);
    axi_expect(A_ROLLBACKS, 32'h5A5);
    axi_expect(A_OPS, 32'(ops_taken));

    // aresetn alone in the middle of traffic, with counting switched off before it
    axi_write_ok(A_CTRL, 32'h0);
    axi_expect(A_CTRL, 32'h0, 32'h1);
    axi_get(A_OPS, ops_reg);
    y = add_load(5'd2, region(19) + 48'h9_0000);
    tlb_fault_page[prog[y].base[47:12]] = 1;
    add_random(300, region(19), 32768, 35, 20, region(25));
    at_low = 0;
    at_high = 0;
    fork
      run_program();
      begin
        bit [31:0] data;
        bit [1:0] resp;
        wait_commit(y + 100);
        for (int i = 0; i < 6; i++)
          axi_get(record_regs[i], saved[i]);
        at_low = ops_taken;
        aresetn = 0;
        fork
          begin
            wait_cycles(8);
            at_high = ops_taken;
            aresetn = 1;
          end
          begin
            // a read offered during aresetn is taken once it ends
            wait_cycles(3);
            axi_read(A_ID, data, resp);
            if (resp != 2'b00 || data != 32'h4C53_5501)
              fail($sformatf("read offered during aresetn gives %h (%0d)", data, resp));
          end
        join
        axi_expect(A_CTRL, 32'h1, 32'h1);
        for (int i = 0; i < 6; i++)
          axi_expect(record_regs[i], saved[i], i == 0 ? 32'h3 : 32'hFFFF_FFFF);
      end
    join

    // counting restarts when aresetn sets COUNT_EN, somewhere inside the reset
    axi_get(A_OPS, after);
    if (after < ops_reg + 32'(ops_taken - at_high) || after > ops_reg + 32'(ops_taken - at_low))
      fail($sformatf("OPS %0d after aresetn, expected %0d to %0d", after, ops_reg + 32'(ops_taken - at_high),
                     ops_reg + 32'(ops_taken - at_low)));

    // rst_n 0 to 3 cycles after a fault at the pins, before its squash has cleared the fault registers
    for (int round = 0; round < 8; round++) begin
      int x;
      int events;
      bit [47:0] va;
      va = in_bank(region(47) + 48'(round) * 48'h1000 + 48'h100, (round < 6) ? 0 : round % 4);
      for (int i = 0; i < 4; i++)
        void'(add_load(5'(i), region(47) + 48'h10_0000 + 48'(round * 8 + i) * 48'h40, i == 0 ? 2 : 0));
      x = add_load(5'd5, va);
      for (int i = 0; i < 4; i++)
        void'(add_load(5'(6 + i), region(47) + 48'h20_0000 + 48'(round * 8 + i) * 48'h40));
      if (round % 2 == 0)
        l1_rerr[beat_of(va)] = 1;
      else
        tlb_fault_page[va[47:12]] = 1;
      fork
        run_program();
        begin
          wait_accept(x);
          events = fault_events;
          while (fault_events == events)
            @(negedge clk);
          wait_cycles(round / 2);
          core_reset(4);
        end
      join
    end
    note($sformatf("%0d operations since rst_n, %0d refetches", ops_taken, refetch_count));

    // AXI4-Lite accesses held across the start of rst_n, whose first edge falls on and between aclk edges
    foreach (seen_edges[i]) begin
      axi_across_reset(0, seen_edges[i]);
      axi_across_reset(1, seen_edges[i]);
    end
  endtask

  task automatic test_axi();
    bit [31:0] data;
    bit [1:0] resp;
    int o;
    int g;
    int f;
    bit [47:0] va;

    axi_expect(A_ID, 32'h4C53_5501);
    axi_expect(12'h003, 32'h4C53_5501);
    axi_write_ok(A_ID, 32'hFFFF_FFFF);
    axi_expect(A_ID, 32'h4C53_5501);
    axi_expect(A_CTRL, 32'h1, 32'h1);
    axi_write_ok(A_CTRL, 32'h0, 4'h0);
    axi_expect(A_CTRL, 32'h1, 32'h1);
    axi_write_ok(A_CTRL, 32'h0, 4'h1);
    axi_expect(A_CTRL, 32'h0, 32'h1);
    axi_write_ok(A_CTRL, 32'h1, 4'h1);
    axi_expect(A_CTRL, 32'h1, 32'h1);
    axi_expect(A_STATUS, 32'h8, 32'hF);
    axi_write_ok(A_STATUS, 32'hF);
    axi_expect(A_STATUS, 32'h8, 32'hF);

    // counters and byte strobes
    axi_write_ok(A_OPS, 32'h1234_5678);
    axi_expect(A_OPS, 32'h1234_5678);
    axi_write_ok(A_OPS, 32'hAABB_CCDD, 4'b0010);
    axi_expect(A_OPS, 32'h1234_CC78);
    axi_write_ok(A_OPS, 32'hAABB_CCDD, 4'b1001);
    axi_expect(A_OPS, 32'hAA34_CCDD);
    axi_write_ok(A_ROLLBACKS, 32'hCAFE_F00D, 4'b1100);
    axi_expect(A_ROLLBACKS, 32'hCAFE_0000);
    axi_write_ok(A_ROLLBACKS, 32'h0000_0001, 4'b0001, 2'b00);
    axi_expect(A_ROLLBACKS, 32'hCAFE_0001);

    // read-only registers ignore writes
    for (int a = 12; a <= 40; a += 4) begin
      axi_get(12'(a), data);
      axi_write_ok(12'(a), ~data);
      axi_expect(12'(a), data);
    end

    // unmapped addresses
    axi_expect(12'h034, 32'h0, 32'hFFFF_FFFF, 2'b10);
    axi_expect(12'h0FC, 32'h0, 32'hFFFF_FFFF, 2'b10);
    axi_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, 2'b10);
    axi_write_ok(12'h038, 32'h1, 4'hF, 2'b10);
    axi_write_ok(12'h800, 32'h1, 4'hF, 2'b10);

    // a write whose data comes three cycles after its address
    axi_write(A_OPS, 32'h0, 4'hF, resp, 3);
    if (resp != 2'b00)
      fail("write with late data not answered OKAY");
    axi_expect(A_OPS, 32'h0);
    axi_write_ok(A_ROLLBACKS, 32'h0);

    // a read and a write at once
    fork
      axi_write_ok(A_ROLLBACKS, 32'h0000_0000);
      axi_expect(A_ID, 32'h4C53_5501);
    join

    // nothing counted with COUNT_EN off
    axi_write_ok(A_CTRL, 32'h0);
    for (int i = 0; i < 10; i++)
      void'(add_load(5'(i), region(20) + 48'(i * 32)));
    run_program();
    axi_expect(A_OPS, 32'h0);
    axi_write_ok(A_CTRL, 32'h1);
    ops_taken = 0;
    refetch_count = 0;

    // a TLB fault in a long rollback behind a held older load, then a bank fault
    va = in_bank(region(20) + 48'h1000, 2);
    o = add_load(5'd10, va, 2);
    l1_hold[beat_of(va)] = 1;
    g = add_load(5'd11, region(20) + 48'h7_0000);
    tlb_fault_page[prog[g].base[47:12]] = 1;
    for (int i = 0; i < 5; i++)
      void'(add_load(5'(12 + i), region(20) + 48'h2000 + 48'(i * 32)));
    fork
      run_program();
      begin
        wait_accept(g);
        while (ev_seq.size() == 0)
          @(negedge clk);
        wait_cycles(6);
        axi_expect(A_STATUS, 32'h4, 32'hC);
        l1_hold.delete(beat_of(va));
      end
    join
    check_fault_record();
    axi_expect(A_STATUS, 32'h9, 32'hF);
    va = in_bank(region(20) + 48'h3000, 3);
    f = add_load(5'd20, va, 2);
    l1_rerr[beat_of(va)] = 1;
    for (int i = 0; i < 5; i++)
      void'(add_load(5'(21 + i), region(20) + 48'h4000 + 48'(i * 32)));
    run_program();
    check_fault_record();
    axi_expect(A_OPS, 32'(ops_taken));
    axi_expect(A_ROLLBACKS, 32'(refetch_count));
    axi_write_ok(A_STATUS, 32'h1);
    axi_expect(A_STATUS, 32'h8, 32'hF);
    note($sformatf("%0d operations, %0d refetches", ops_taken, refetch_count));

    counter_writes_in_flow(0);
    counter_writes_in_flow(1);
    rollback_writes_at_refetch();
  endtask

  // A counter reads as the bench's own count plus an offset that only writes change. The
  // bytes below the lowest strobe go on counting, so the result does not depend on the
  // exact edge of the write as long as they do not carry into a written byte meanwhile.
  function automatic bit [31:0] counter_offset(bit [31:0] offset, bit [31:0] count, bit [31:0] data,
                                               bit [3:0] strobe);
    bit [31:0] mask;
    for (int k = 0; k < 4; k++)
      mask[8*k +: 8] = {8{strobe[k]}};
    return ((data & mask) | ((count + offset) & ~mask)) - count;
  endfunction

  // room left below the lowest strobed byte before the count carries into it
  function automatic bit [31:0] carry_room(bit [31:0] value, bit [3:0] strobe);
    bit [31:0] low;
    low = 32'hFFFF_FFFF;
    for (int k = 0; k < 4; k++)
      if (strobe[k]) begin
        low = (32'h1 << (8 * k)) - 32'h1;
        break;
      end
    return low - (value & low);
  endfunction

  // OPS written while operations are taken about every cycle, with no strobe or with strobes
  // that leave the low bytes counting
  task automatic counter_writes_in_flow(bit partial);
    bit [3:0] strobes [6] = '{4'b1110, 4'b1100, 4'b0110, 4'b1000, 4'b0010, 4'b1010};
    bit [31:0] offset;
    bit [31:0] value;
    int target;
    int done;
    int start;
    int vreg;

    axi_write_ok(A_OPS, 32'h0);
    offset = -32'(ops_taken);
    start = prog.size();
    vreg = 0;
    for (int i = 0; i < counter_ops; i++)
      if (i % 4 == 3) begin
        void'(add_store(region(42) + 48'h80_0000 + 48'(i * 32)));
      end else begin
        void'(add_load(5'(vreg), region(42) + 48'(i * 32)));
        vreg = (vreg + 1) % 32;
      end

    target = partial ? counter_partial_writes : counter_writes;
    done = 0;
    fork
      run_program();
      begin
        wait_accept(start + 16);
        while (done < target && prog_accept[prog.size() - 40] < 0) begin
          bit [31:0] data;
          bit [3:0] strobe;
          int counted;
          data = 32'hFFFF_FFFF;
          strobe = 4'b0000;
          if (partial) begin
            strobe = strobes[done % 6];
            data = (strobe == 4'b1110) ? 32'h0 : rnd();
            if (carry_room(32'(ops_taken) + offset, strobe) < 128) begin
              strobe = 4'b0000;
              data = 32'hFFFF_FFFF;
            end
          end
          counted = ops_taken;
          axi_write_ok(A_OPS, data, strobe);
          offset = counter_offset(offset, 32'(counted), data, strobe);
          wait_cycles(2);
          if (ops_taken - counted >= 4 && (strobe != 4'b0000) == partial)
            done++;
        end
      end
    join
    if (done < target)
      fail($sformatf("only %0d of %0d OPS writes landed while operations were taken", done, target));
    axi_get(A_OPS, value);
    if (value != 32'(ops_taken) + offset)
      fail($sformatf("OPS %h after %0d writes %0s while counting, expected %h", value, done,
                     partial ? "with partial strobes" : "with no strobe", 32'(ops_taken) + offset));
    note($sformatf("OPS %h after %0d writes %0s while counting", value, done,
                   partial ? "with partial strobes" : "with no strobe"));
  endtask

  // ROLLBACKS written at 16 consecutive edges around a refetch, with no strobe and then with
  // partial strobes
  task automatic rollback_writes_at_refetch();
    bit [3:0] strobes [4] = '{4'b1110, 4'b1100, 4'b0110, 4'b1000};
    bit [31:0] offset;
    int earliest;
    int latest;
    earliest = FOREVER;
    latest = -FOREVER;
    axi_write_ok(A_ROLLBACKS, 32'h0);
    offset = -32'(refetch_count);
    for (int round = 0; round < 2 * rollback_offsets; round++) begin
      int x;
      int counted;
      int place;
      int distance;
      bit [36:0] key;
      bit [31:0] data;
      bit [3:0] strobe;
      bit [31:0] value;
      place = round % rollback_offsets;
      strobe = 4'b0000;
      data = 32'hFFFF_FFFF;
      if (round >= rollback_offsets) begin
        strobe = strobes[place % 4];
        data = (strobe == 4'b1110) ? 32'h0 : rnd();
      end

      x = add_load(5'(round % 32), region(43) + 48'(round) * 48'h1000 + 48'h40, 2);
      key = {1'b0, prog[x].base[47:12]};
      tlb_fault_page[key[35:0]] = 1;
      tlb_hold[key] = 1;
      fork
        run_program();
        begin
          while (tlb_hold[key] != 2)
            @(negedge clk);
          wait_cycles(4);
          while (aclk)
            @(negedge clk);
          fork
            begin
              wait_cycles(2 + place % 2);
              tlb_hold.delete(key);
            end
            begin
              wait_cycles(2 * (place / 2));
              counted = refetch_count;
              axi_write_ok(A_ROLLBACKS, data, strobe);
            end
          join
        end
      join
      offset = counter_offset(offset, 32'(counted), data, strobe);
      distance = wr_taken_edge - refetch_log_cycle[$];
      if (distance < earliest)
        earliest = distance;
      if (distance > latest)
        latest = distance;
      axi_get(A_ROLLBACKS, value);
      if (value != 32'(refetch_count) + offset) begin
        fail($sformatf("ROLLBACKS %h after a write (strobe %b) taken %0d edges after refetch_valid, expected %h",
                       value, strobe, distance, 32'(refetch_count) + offset));
        offset = value - 32'(refetch_count);
      end
    end
    note($sformatf("ROLLBACKS writes taken from %0d to %0d edges after refetch_valid", earliest, latest));
  endtask

  task automatic test_random();
    int start;
    int first;
    int last;
    int beats;
    core_gap_pct = 20;
    tlb_ready_pct = 60;
    tlb_lat_min = 1;
    tlb_lat_max = 30;
    tlb_long_pct = 3;
    for (int b = 0; b < 4; b++)
      l1_ready_pct[b] = 55 + 10 * b;
    l1_lat_min = 1;
    l1_lat_max = 25;
    l1_long_pct = 5;
    for (int j = 0; j < random_blocks; j++) begin
      add_random(100, region(21), 8192, 40, 35);
      if (j % 2 == 0) begin
        int x;
        x = add_load(5'(rnd()), region(22) + 48'(j) * 48'h1000);
        tlb_fault_page[prog[x].base[47:12]] = 1;
      end else begin
        int x;
        bit [47:0] va;
        va = in_bank(region(23) + 48'(j) * 48'h1000, j % 4);
        x = add_load(5'(rnd()), va);
        l1_rerr[beat_of(va)] = 1;
      end
    end
    run_program();
    note($sformatf("%0d operations, %0d refetches (%0d TLB, %0d L1, %0d ordering)", prog.size(), refetch_count,
                   refetch_by_cause[0], refetch_by_cause[1], refetch_by_cause[2]));

    // a stream that reuses eight registers, for the record
    knobs_default();
    start = prog.size();
    for (int i = 0; i < 240; i++)
      void'(add_load(5'(i % 8), region(24) + 48'(i * 32), i == 0 ? 2 : 0));
    run_program();
    first = prog_accept[start];
    last = prog_commit[prog.size() - 1];
    beats = 0;
    for (int i = start; i < prog.size(); i++)
      beats += op_beats(prog[i]);
    $display("FIGURE waw_beats_per_cycle %0.2f", real'(beats) / real'(last - first));
  endtask

  // ---------------------------------------------------------------------------
  // main

  // The design's assertions come on after the first reset. Before it the netlist
  // simulations start every flop at random, so a bound can read as broken.
  initial begin
    $assertoff;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));

    element_count = 8;
    word_count = 4;
    bank_count = 4;
    tag_count = 16;
    register_count = 32;
    window_size = 64;
    cycle = 0;
    errors = 0;
    max_cycles = 60000;
    stall_limit = 1000;
    reset_done = 0;
    reset_edges = 0;
    uid_next = 0;
    commit_ptr = 0;
    core_idx = 0;
    core_offer = 0;
    core_offer_idx = 0;
    core_gate = -1;
    fault_events = 0;
    probe_round = 0;
    min_refetch_edge = -1;
    offer_in_reset = 0;
    last_commit_cycle = 0;
    head = 0;
    next_seq = 0;
    ops_taken = 0;
    refetch_count = 0;
    werr_count = 0;
    last_werr_seq = 0;
    last_werr_bank = 0;
    last_fault_seq = 0;
    last_fault_cause = 0;
    last_fault_pc = 0;
    last_fault_addr = 0;
    last_fault_addr_known = 0;
    max_squashed_read_edge = 0;
    max_squashed_wb_edge = 0;
    max_first_restore_edge = 0;
    restore_episodes = 0;
    restores_total = 0;
    stat_issue_wait = 0;
    stat_tlb_requests = 0;
    stat_tlb_wait = 0;
    stat_l1_requests = 0;
    accept_after_reset = -1;
    reset_end_cycle = 0;
    pass_kind = 1;
    rd_now = 0;
    rd_reg_now = 0;
    for (int i = 0; i < 4; i++) begin
      refetch_by_cause[i] = 0;
      bank_squashes[i] = 0;
      l1_rsp_next[i] = 0;
    end
    for (int s = 0; s < 256; s++) begin
      slot_state[s] = FREE;
      slot_idx[s] = -1;
    end
    for (int i = 0; i < MAX_OPS; i++) begin
      prog_accept[i] = -1;
      prog_wb_cycle[i] = -1;
      prog_wb_first[i] = '0;
      prog_commit[i] = -1;
      prog_refetches[i] = 0;
      prog_refetch_cause[i] = -1;
      prog_translated[i] = -1;
      prog_drained[i] = -1;
    end
    for (int r = 0; r < 32; r++) begin
      rf[r] = rf_init(r);
      last_rd[r] = -1;
      last_wr[r] = -1;
    end
    ref_reset_state();
    a_rst_low = 0;
    a_ares_low = 0;
    axi_checking = 0;
    wr_state = 0;
    wr_go = 0;
    wr_done = 0;
    rd_state = 0;
    rd_go = 0;
    rd_done = 0;
    wr_taken_edge = -1;
    rd_taken_edge = -1;
    b_wait = 0;
    r_wait = 0;
    axi_abort = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    scan_en = 0;
    scan_in = 0;
    knobs_default();
    clear_links();

    rst_n = 0;
    aresetn = 0;
    wait_cycles(10);
    rst_n = 1;
    aresetn = 1;
    wait_cycles(2);
    $asserton;

    case (test_name)
      "workload":   test_workload();
      "strided":    test_strided();
      "forward":    test_forward();
      "order":      test_order();
      "queue_full": test_queue_full();
      "squash":     test_squash();
      "nested":     test_nested();
      "history":    test_history();
      "werr":       test_werr();
      "resets":     test_resets();
      "axi":        test_axi();
      "random":     test_random();
      default:      fail({"unknown test ", test_name});
    endcase

    // nothing may move once the program is done
    wait_cycles(20);
    if (!quiet())
      fail("activity after the program ended");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
