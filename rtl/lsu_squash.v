// The oldest fault of the TLB port and the four banks is loaded into the
// squash register, which is held until the refetch. While it is held we
// restore every captured load at or after F, youngest first, and raise the
// refetch once head_seq has reached F. We also keep head_seq and base_seq,
// and read the PC of a store with a write error. Every order test compares
// two live numbers directly: they lie within 64 of each other, so bit 7 of
// their difference tells which is older, and base_seq stays off these paths.
module lsu_squash (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // dispatch
  input  wire         op_valid,
  input  wire [5:0]   op_slot,
  input  wire         op_store,
  input  wire [7:0]   next_seq,
  input  wire [7:0]   sent_seq,
  input  wire         tlb_fault_valid,
  input  wire [7:0]   tlb_fault_seq,
  input  wire [35:0]  tlb_fault_vpn,
  input  wire         pc_rd_done,
  input  wire [47:0]  pc_rd_data,
  output reg          pc_rd_valid,
  output reg  [5:0]   pc_rd_slot,

  // banks, n at bit n (or field n)
  input  wire [3:0]   fault_valid,
  input  wire [31:0]  fault_seq,
  input  wire [7:0]   fault_cause,
  input  wire [135:0] fault_line,
  input  wire [31:0]  checked_seq,
  input  wire [3:0]   drain_valid,
  input  wire [31:0]  drain_seq,
  input  wire [3:0]   werr_valid,
  input  wire [31:0]  werr_seq,

  // return and history
  input  wire         wb_issued_valid,
  input  wire [5:0]   wb_issued_slot,
  input  wire         capture_valid,
  input  wire [5:0]   capture_slot,
  input  wire         writeback_read,
  input  wire         history_busy,
  input  wire         history_output_valid,
  output wire         fault_seen,
  output wire         restore_due,
  output wire         pick_valid,
  output wire [7:0]   pick_seq,

  // pointers and squash
  output reg          squash_valid,
  output reg  [7:0]   squash_seq,
  output reg  [7:0]   head_seq,
  output reg  [7:0]   base_seq,

  // refetch port
  output reg          refetch_valid,
  output reg  [47:0]  refetch_pc,
  output reg  [7:0]   refetch_seq,
  output reg  [1:0]   refetch_cause,
  output wire [7:0]   refetch_head_seq,

  // records
  output wire         fault_record_valid,
  output wire [7:0]   fault_record_seq,
  output wire [1:0]   fault_record_cause,
  output wire [47:0]  fault_record_pc,
  output wire [47:0]  fault_record_addr,
  output wire         werr_record_valid,
  output wire [7:0]   werr_record_seq,
  output wire [1:0]   werr_record_bank,
  output wire [47:0]  werr_record_pc
);

  reg  [1:0]  squash_cause;
  reg  [47:0] squash_addr;
  reg  [1:0]  squash_hold;
  reg  [47:0] refetch_addr;

  reg  [63:0] captured;
  reg  [63:0] is_load;
  reg  [63:0] written;

  reg         pc_need;
  reg         pc_wait;
  reg         pc_for_werr;
  reg         pc_have;
  reg  [47:0] pc_value;

  reg         werr_pending;
  reg  [7:0]  werr_pending_seq;
  reg  [1:0]  werr_pending_bank;
  reg         werr_reading;
  reg  [7:0]  werr_read_seq;
  reg  [1:0]  werr_read_bank;

  // fault candidates: 0 TLB, 1 to 4 banks 0 to 3
  wire [4:0]  candidate_valid;
  wire [7:0]  candidate_seq [0:4];
  wire [1:0]  candidate_cause [0:4];
  wire [47:0] candidate_addr [0:4];
  wire [4:0]  candidate_counts;
  wire [4:0]  candidate_before_head;

  // The TLB port shows a fault's page for one cycle, and the address select
  // below runs a cycle after the sequence select, so the page is held here.
  reg  [35:0] tlb_vpn_held;

  always @(posedge clk) begin
    tlb_vpn_held <= tlb_fault_vpn;
  end

  assign candidate_valid[0] = tlb_fault_valid;
  assign candidate_seq[0] = tlb_fault_seq;
  assign candidate_cause[0] = 2'd0;
  assign candidate_addr[0] = {tlb_vpn_held, 12'h000};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank_fault
      assign candidate_valid[b + 1] = fault_valid[b];
      assign candidate_seq[b + 1] = fault_seq[8 * b +: 8];
      assign candidate_cause[b + 1] = fault_cause[2 * b +: 2];
      assign candidate_addr[b + 1] = {8'h00, fault_line[34 * b +: 34], 6'h00};
    end
  endgenerate

  genvar c;
  generate
    for (c = 0; c < 5; c = c + 1) begin : g_candidate
      wire [7:0] from_head;
      wire [7:0] from_squash;

      assign from_head = candidate_seq[c] - head_seq;
      assign from_squash = candidate_seq[c] - squash_seq;
      assign candidate_before_head[c] = from_head >= 8'd128;
      assign candidate_counts[c] = candidate_valid[c] && from_head < 8'd128 && (!squash_valid || from_squash >= 8'd128);
    end
  endgenerate

  assign fault_seen = |candidate_valid;

  // Oldest select. Every pair is compared at once, and a candidate wins when
  // no other counting one is older, the lower source winning a tie.
  wire [4:0]  select_onehot;

  genvar d;
  generate
    for (c = 0; c < 5; c = c + 1) begin : g_select
      wire [4:0] beaten;

      for (d = 0; d < 5; d = d + 1) begin : g_other
        if (d == c) begin : g_self
          assign beaten[d] = 1'b0;
        end else begin : g_pair
          wire [7:0] difference;

          assign difference = candidate_seq[d] - candidate_seq[c];
          if (d < c) begin : g_lower
            assign beaten[d] = candidate_counts[d] && (difference >= 8'd128 || difference == 8'd0);
          end else begin : g_higher
            assign beaten[d] = candidate_counts[d] && difference >= 8'd128;
          end
        end
      end

      assign select_onehot[c] = candidate_counts[c] && !(|beaten);
    end
  endgenerate

  wire        select_valid;
  reg  [7:0]  select_seq;
  reg  [1:0]  select_cause;
  integer     select_index;

  assign select_valid = |candidate_counts;

  always @(*) begin
    select_seq = 8'd0;
    select_cause = 2'd0;
    for (select_index = 0; select_index < 5; select_index = select_index + 1) begin
      select_seq = select_seq | ({8{select_onehot[select_index]}} & candidate_seq[select_index]);
      select_cause = select_cause | ({2{select_onehot[select_index]}} & candidate_cause[select_index]);
    end
  end

  // The address follows the select one edge later, from the registered
  // winner. A bank keeps the faulting line in its fault register until our
  // squash has reached its squash-input register, two edges after the
  // select, or until an older fault replaces it, which the select then
  // takes as well. The path from the banks' fault pins through the select
  // into all 48 address bits missed setup by 96 ps in one edge.
  reg         address_load;
  reg  [4:0]  address_onehot;
  reg  [47:0] select_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      address_load <= 1'b0;
      address_onehot <= 5'd0;
    end else begin
      address_load <= select_valid;
      address_onehot <= select_onehot;
    end
  end

  always @(*) begin
    select_addr = 48'd0;
    for (select_index = 0; select_index < 5; select_index = select_index + 1) begin
      select_addr = select_addr | ({48{address_onehot[select_index]}} & candidate_addr[select_index]);
    end
  end

  // restore pick
  wire [5:0]  base_low;
  wire [5:0]  head_low;
  wire [5:0]  squash_low;
  reg  [63:0] below_base;
  reg  [63:0] below_head;
  reg  [63:0] below_squash;
  wire [63:0] passed;
  wire [63:0] at_or_after_squash;
  wire [63:0] restore_candidates;
  wire [63:0] wrapped_candidates;
  wire        wrapped_found;
  wire [5:0]  wrapped_index;
  wire [63:0] wrapped_onehot;
  wire        any_found;
  wire [5:0]  any_index;
  wire [63:0] any_onehot;
  wire [5:0]  pick_index;
  wire [63:0] pick_onehot;

  assign base_low = base_seq[5:0];
  assign head_low = head_seq[5:0];
  assign squash_low = squash_seq[5:0];

  integer     below_index;

  always @(*) begin
    for (below_index = 0; below_index < 64; below_index = below_index + 1) begin
      below_base[below_index] = below_index < base_low;
      below_head[below_index] = below_index < head_low;
      below_squash[below_index] = below_index < squash_low;
    end
  end

  // With the window full, head_seq is 64 past base_seq and the low bits are equal, as
  // they are when it is empty, so the full distance decides.
  wire [7:0]  resolved_span;

  assign resolved_span = head_seq - base_seq;
  assign passed = resolved_span[6] ? {64{1'b1}} :
                  (base_low <= head_low) ? (~below_base & below_head) : (~below_base | below_head);
  assign at_or_after_squash = (squash_low >= base_low) ? (~below_squash | below_base) : (~below_squash & below_base);
  assign restore_candidates = squash_valid ? (captured & at_or_after_squash) : 64'd0;
  assign wrapped_candidates = restore_candidates & below_base;
  lsu_squash_highest u_wrapped_pick (
    .bits(wrapped_candidates),
    .found(wrapped_found),
    .index(wrapped_index),
    .onehot(wrapped_onehot)
  );

  lsu_squash_highest u_any_pick (
    .bits(restore_candidates),
    .found(any_found),
    .index(any_index),
    .onehot(any_onehot)
  );

  assign pick_index = wrapped_found ? wrapped_index : any_index;
  assign pick_onehot = wrapped_found ? wrapped_onehot : any_onehot;

  // A writeback sets its captured flag two edges after its rf_wr decision,
  // so we skip the first cycle of a new squash_seq, when a write just made
  // may not have its flag yet. A read right behind a writeback read would
  // meet that capture on the history macros, so it waits a cycle too.
  assign restore_due = any_found;
  assign pick_valid = restore_due && squash_hold != 2'd0 && !writeback_read;
  assign pick_seq = {base_seq[7:6] + {1'b0, wrapped_found}, pick_index};

  // captured flags
  integer     flag_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      captured <= 64'd0;
    end else begin
      for (flag_index = 0; flag_index < 64; flag_index = flag_index + 1) begin
        if (passed[flag_index] || (pick_valid && pick_onehot[flag_index])) begin
          captured[flag_index] <= 1'b0;
        end
        if (capture_valid && capture_slot == flag_index[5:0]) begin
          captured[flag_index] <= 1'b1;
        end
      end
    end
  end

  // operation flags for resolution
  always @(posedge clk) begin
    if (!rst_n) begin
      is_load <= 64'd0;
      written <= 64'd0;
    end else begin
      if (op_valid) begin
        is_load[op_slot] <= !op_store;
        written[op_slot] <= 1'b0;
      end
      if (wb_issued_valid) begin
        written[wb_issued_slot] <= 1'b1;
      end
    end
  end

  // Resolution of up to four operations from head_seq. One a cycle would let
  // head_seq fall behind for good after every long miss, since dispatch
  // keeps adding close to one a cycle. Each pointer is taken as a distance
  // from head_seq, and "younger than head_seq + r" is a distance above r.
  wire [63:0] load_waiting;
  wire [7:0]  next_distance;
  wire [7:0]  sent_distance;
  wire [7:0]  squash_distance;
  wire [7:0]  checked_distance [0:3];
  wire [7:0]  fault_distance [0:3];
  wire [3:0]  resolvable;

  assign load_waiting = is_load & ~written;
  assign next_distance = next_seq - head_seq;
  assign sent_distance = sent_seq - head_seq;
  assign squash_distance = squash_seq - head_seq;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_bank_distance
      assign checked_distance[n] = checked_seq[8 * n +: 8] - head_seq;
      assign fault_distance[n] = fault_seq[8 * n +: 8] - head_seq;
    end
  endgenerate

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_resolve
      wire       next_past;
      wire       sent_past;
      wire       squash_past;
      wire [3:0] checked_past;
      wire [3:0] named_by_fault;

      assign next_past = !next_distance[7] && next_distance > r;
      assign sent_past = !sent_distance[7] && sent_distance > r;
      assign squash_past = !squash_distance[7] && squash_distance > r;

      for (n = 0; n < 4; n = n + 1) begin : g_bank
        assign checked_past[n] = !checked_distance[n][7] && checked_distance[n] > r;
        assign named_by_fault[n] = fault_valid[n] && fault_distance[n] == r;
      end

      // load_waiting turned by r, so that head_seq picks the bit of slot
      // head_seq + r with no add in front of the 64-way select
      wire [63:0] waiting_from;

      if (r == 0) begin : g_unturned
        assign waiting_from = load_waiting;
      end else begin : g_turned
        assign waiting_from = {load_waiting[r - 1:0], load_waiting[63:r]};
      end

      assign resolvable[r] = next_past && sent_past && (&checked_past) && !(|named_by_fault) &&
                             !(squash_valid && !squash_past) && !waiting_from[head_seq[5:0]];
    end
  endgenerate

  wire [2:0]  resolved_count;

  assign resolved_count = !resolvable[0] ? 3'd0 :
                          !resolvable[1] ? 3'd1 :
                          !resolvable[2] ? 3'd2 :
                          !resolvable[3] ? 3'd3 : 3'd4;

  // write error taken this cycle, lowest bank first
  wire        werr_in;
  wire [1:0]  werr_bank_in;
  wire [7:0]  werr_seq_in;

  assign werr_in = |werr_valid;
  assign werr_bank_in = werr_valid[0] ? 2'd0 : werr_valid[1] ? 2'd1 : werr_valid[2] ? 2'd2 : 2'd3;
  assign werr_seq_in = werr_valid[0] ? werr_seq[7:0] : werr_valid[1] ? werr_seq[15:8] : werr_valid[2] ? werr_seq[23:16] : werr_seq[31:24];

  // One holder for the pending error and the read in flight: werr_hold is
  // loaded every cycle with the oldest of the error on the inputs, the
  // pending one and the one being read, so it covers both registers of the
  // next cycle. The pending and reading pair is chosen from registers alone,
  // and the inputs meet it in one compare.
  wire        werr_kept_valid;
  wire [7:0]  werr_kept_seq;
  wire [7:0]  werr_kept_difference;
  wire [7:0]  werr_new_difference;
  reg         werr_hold_valid;
  reg  [7:0]  werr_hold_seq;

  assign werr_kept_difference = werr_read_seq - werr_pending_seq;
  assign werr_kept_valid = werr_pending | werr_reading;
  assign werr_kept_seq = (werr_reading && (!werr_pending || werr_kept_difference >= 8'd128)) ?
                         werr_read_seq : werr_pending_seq;
  assign werr_new_difference = werr_kept_seq - werr_seq_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      werr_hold_valid <= 1'b0;
      werr_hold_seq <= 8'd0;
    end else begin
      werr_hold_valid <= werr_in | werr_kept_valid;
      werr_hold_seq <= (werr_in && !(werr_kept_valid && werr_new_difference >= 8'd128)) ?
                       werr_seq_in : werr_kept_seq;
    end
  end

  // base_seq: oldest of head, drains, the write error on the inputs and
  // werr_hold, all pairs compared at once as in the oldest select
  wire [6:0]  holder_valid;
  wire [7:0]  holder_seq [0:6];
  wire [6:0]  holder_onehot;

  assign holder_valid = {werr_hold_valid, werr_in, drain_valid, 1'b1};
  assign holder_seq[0] = head_seq;
  assign holder_seq[5] = werr_seq_in;
  assign holder_seq[6] = werr_hold_seq;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_drain
      assign holder_seq[n + 1] = drain_seq[8 * n +: 8];
    end
  endgenerate

  // The lowest bank with werr_valid, whose error werr_seq_in takes. A pair with
  // the error on the inputs is compared for each bank's werr_seq and the
  // result then chosen by werr_first, so that the bank choice stands beside
  // the compares rather than in front of them.
  wire [3:0]  werr_first;

  assign werr_first = {werr_valid[3] && !(|werr_valid[2:0]), werr_valid[2] && !(|werr_valid[1:0]),
                       werr_valid[1] && !werr_valid[0], werr_valid[0]};

  genvar h;
  genvar o;
  generate
    for (h = 0; h < 7; h = h + 1) begin : g_holder
      wire [6:0] beaten;

      for (o = 0; o < 7; o = o + 1) begin : g_other
        if (o == h) begin : g_self
          assign beaten[o] = 1'b0;
        end else if (o == 5 || h == 5) begin : g_werr
          wire [3:0] bank_beats;

          for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [7:0] other_seq;
            wire [7:0] own_seq;
            wire [7:0] difference;

            assign other_seq = (o == 5) ? werr_seq[8 * b +: 8] : holder_seq[o];
            assign own_seq = (h == 5) ? werr_seq[8 * b +: 8] : holder_seq[h];
            assign difference = other_seq - own_seq;
            if (o < h) begin : g_lower
              assign bank_beats[b] = werr_first[b] && (difference >= 8'd128 || difference == 8'd0);
            end else begin : g_higher
              assign bank_beats[b] = werr_first[b] && difference >= 8'd128;
            end
          end
          assign beaten[o] = holder_valid[o] && (|bank_beats);
        end else begin : g_pair
          wire [7:0] difference;

          assign difference = holder_seq[o] - holder_seq[h];
          if (o < h) begin : g_lower
            assign beaten[o] = holder_valid[o] && (difference >= 8'd128 || difference == 8'd0);
          end else begin : g_higher
            assign beaten[o] = holder_valid[o] && difference >= 8'd128;
          end
        end
      end

      assign holder_onehot[h] = holder_valid[h] && !(|beaten);
    end
  endgenerate

  reg  [7:0]  oldest_seq;
  integer     holder_index;

  always @(*) begin
    oldest_seq = 8'd0;
    for (holder_index = 0; holder_index < 7; holder_index = holder_index + 1) begin
      oldest_seq = oldest_seq | ({8{holder_onehot[holder_index]}} & holder_seq[holder_index]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head_seq <= 8'd0;
      base_seq <= 8'd0;
    end else begin
      head_seq <= head_seq + {5'd0, resolved_count};
      base_seq <= oldest_seq;
    end
  end

  assign refetch_head_seq = head_seq;

  // refetch
  wire        refetch_now;

  assign refetch_now = squash_valid && !restore_due && !history_busy && !history_output_valid &&
                       head_seq == squash_seq && squash_hold == 2'd3 && pc_have;

  // squash register
  always @(posedge clk) begin
    if (!rst_n) begin
      squash_valid <= 1'b0;
      squash_seq <= 8'd0;
      squash_cause <= 2'd0;
      squash_hold <= 2'd0;
    end else begin
      if (refetch_now) begin
        squash_valid <= 1'b0;
      end
      if (squash_valid && squash_hold != 2'd3) begin
        squash_hold <= squash_hold + 2'd1;
      end
      if (select_valid) begin
        squash_valid <= 1'b1;
        squash_seq <= select_seq;
        squash_cause <= select_cause;
        squash_hold <= 2'd0;
      end
    end
  end

  // The address is read only at the refetch, at least three edges after it
  // was loaded. It sits behind a clock gate so that address_load drives one
  // gate instead of 48 flop enables.
  wire        address_clk;

  lsu_clock_gate u_gate_address (
    .clk(clk),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always @(posedge address_clk) begin
    squash_addr <= select_addr;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      refetch_valid <= 1'b0;
      refetch_pc <= 48'd0;
      refetch_seq <= 8'd0;
      refetch_cause <= 2'd0;
      refetch_addr <= 48'd0;
    end else begin
      refetch_valid <= refetch_now;
      if (refetch_now) begin
        refetch_pc <= pc_value;
        refetch_seq <= squash_seq;
        refetch_cause <= squash_cause;
        refetch_addr <= squash_addr;
      end
    end
  end

  // The refetch registers are the fault record. They change only at a
  // refetch, and the registers take the pulse one edge after they load.
  assign fault_record_valid = refetch_valid;
  assign fault_record_seq = refetch_seq;
  assign fault_record_cause = refetch_cause;
  assign fault_record_pc = refetch_pc;
  assign fault_record_addr = refetch_addr;

  // PC reads, refetch first
  wire        read_for_refetch;
  wire        read_for_werr;
  wire        werr_answer;

  assign read_for_refetch = pc_need && !pc_wait;
  assign read_for_werr = werr_pending && !pc_need && !pc_wait;
  assign werr_answer = pc_rd_done && pc_for_werr;

  always @(posedge clk) begin
    if (!rst_n) begin
      pc_rd_valid <= 1'b0;
      pc_rd_slot <= 6'd0;
      pc_need <= 1'b0;
      pc_wait <= 1'b0;
      pc_for_werr <= 1'b0;
      pc_have <= 1'b0;
    end else begin
      pc_rd_valid <= read_for_refetch | read_for_werr;
      if (read_for_refetch) begin
        pc_rd_slot <= squash_seq[5:0];
        pc_need <= 1'b0;
        pc_wait <= 1'b1;
        pc_for_werr <= 1'b0;
      end else if (read_for_werr) begin
        pc_rd_slot <= werr_pending_seq[5:0];
        pc_wait <= 1'b1;
        pc_for_werr <= 1'b1;
      end
      if (pc_rd_done) begin
        pc_wait <= 1'b0;
        if (!pc_for_werr && !pc_need && !select_valid) begin
          pc_have <= 1'b1;
        end
      end
      if (refetch_now) begin
        pc_have <= 1'b0;
      end
      if (select_valid) begin
        pc_need <= 1'b1;
        pc_have <= 1'b0;
      end
    end
  end

  // pc_value counts only with pc_have, so it is loaded without the select
  // test that clears pc_have, which keeps select_valid off its 48 enables.
  always @(posedge clk) begin
    if (!rst_n) begin
      pc_value <= 48'd0;
    end else if (pc_rd_done && !pc_for_werr && !pc_need) begin
      pc_value <= pc_rd_data;
    end
  end

  // Write errors. The newest error taken waits for a PC read, and the read
  // in flight keeps its own sequence number and bank, so every answer writes
  // a record even while newer errors keep arriving.
  always @(posedge clk) begin
    if (!rst_n) begin
      werr_pending <= 1'b0;
      werr_pending_seq <= 8'd0;
      werr_pending_bank <= 2'd0;
      werr_reading <= 1'b0;
      werr_read_seq <= 8'd0;
      werr_read_bank <= 2'd0;
    end else begin
      if (read_for_werr) begin
        werr_pending <= 1'b0;
        werr_reading <= 1'b1;
        werr_read_seq <= werr_pending_seq;
        werr_read_bank <= werr_pending_bank;
      end else if (werr_answer) begin
        werr_reading <= 1'b0;
      end
      if (werr_in) begin
        werr_pending <= 1'b1;
        werr_pending_seq <= werr_seq_in;
        werr_pending_bank <= werr_bank_in;
      end
    end
  end

  assign werr_record_valid = werr_answer;
  assign werr_record_seq = werr_read_seq;
  assign werr_record_bank = werr_read_bank;
  assign werr_record_pc = pc_rd_data;

  // checks
  integer     check_index;

  always @(posedge clk) begin
    if (rst_n) begin
      for (check_index = 0; check_index < 5; check_index = check_index + 1) begin
        if (candidate_valid[check_index]) begin
          assert (!candidate_before_head[check_index]);
        end
      end
      assert (!(refetch_now && select_valid));
      assert (!(pc_rd_done && !pc_wait));
      // werr_hold is valid and no younger than a pending or reading error
      if (werr_pending) begin
        assert (werr_hold_valid && werr_pending_seq - werr_hold_seq < 8'd128);
      end
      if (werr_reading) begin
        assert (werr_hold_valid && werr_read_seq - werr_hold_seq < 8'd128);
      end
    end
  end

endmodule
