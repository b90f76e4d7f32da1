// The oldest fault of the TLB port and the four banks is loaded into the
// squash register, which is held until the refetch. While it is held we
// restore every captured load at or after F, youngest first, and raise the
// refetch once head_seq has reached F. We also keep head_seq and base_seq,
// and read the PC of a store with a write error.
module lsu_squash (
  input  wire         clk,
  input  wire         rst_n,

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
  output reg  [7:0]   refetch_head_seq,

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

  integer i;
  integer k;

  reg  [1:0]  squash_cause;
  reg  [47:0] squash_addr;
  reg  [1:0]  squash_hold;

  reg  [63:0] captured;
  reg  [63:0] is_load;
  reg  [63:0] written;

  reg         pc_need;
  reg         pc_wait;
  reg         pc_for_werr;
  reg         pc_have;
  reg  [47:0] pc_value;

  reg         werr_pending;
  reg         werr_need;
  reg  [7:0]  werr_pending_seq;
  reg  [1:0]  werr_pending_bank;

  wire [7:0]  head_age;
  wire [7:0]  squash_age;

  // fault candidates: 0 TLB, 1 to 4 banks 0 to 3
  wire [4:0]  candidate_valid;
  wire [7:0]  candidate_seq [0:4];
  wire [1:0]  candidate_cause [0:4];
  wire [47:0] candidate_addr [0:4];
  wire [7:0]  candidate_age [0:4];
  wire [4:0]  candidate_counts;

  assign head_age = head_seq - base_seq;
  assign squash_age = squash_seq - base_seq;

  assign candidate_valid[0] = tlb_fault_valid;
  assign candidate_seq[0] = tlb_fault_seq;
  assign candidate_cause[0] = 2'd0;
  assign candidate_addr[0] = {tlb_fault_vpn, 12'h000};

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
      assign candidate_age[c] = candidate_seq[c] - base_seq;
      assign candidate_counts[c] = candidate_valid[c] && candidate_age[c] >= head_age && (!squash_valid || candidate_age[c] < squash_age);
    end
  endgenerate

  assign fault_seen = |candidate_valid;

  // oldest select tree, lower source wins a tie
  wire        pair_a_valid;
  wire        pair_b_valid;
  wire        quad_valid;
  wire        select_valid;
  wire [2:0]  pair_a_index;
  wire [2:0]  pair_b_index;
  wire [2:0]  quad_index;
  wire [2:0]  select_index;

  assign pair_a_valid = candidate_counts[0] | candidate_counts[1];
  assign pair_a_index = (candidate_counts[0] && (!candidate_counts[1] || candidate_age[0] <= candidate_age[1])) ? 3'd0 : 3'd1;
  assign pair_b_valid = candidate_counts[2] | candidate_counts[3];
  assign pair_b_index = (candidate_counts[2] && (!candidate_counts[3] || candidate_age[2] <= candidate_age[3])) ? 3'd2 : 3'd3;
  assign quad_valid = pair_a_valid | pair_b_valid;
  assign quad_index = (pair_a_valid && (!pair_b_valid || candidate_age[pair_a_index] <= candidate_age[pair_b_index])) ? pair_a_index : pair_b_index;
  assign select_valid = quad_valid | candidate_counts[4];
  assign select_index = (quad_valid && (!candidate_counts[4] || candidate_age[quad_index] <= candidate_age[4])) ? quad_index : 3'd4;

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
  wire        any_found;
  wire [5:0]  any_index;
  wire [5:0]  pick_index;

  assign base_low = base_seq[5:0];
  assign head_low = head_seq[5:0];
  assign squash_low = squash_seq[5:0];

  always @(*) begin
    for (k = 0; k < 64; k = k + 1) begin
      below_base[k] = k < base_low;
      below_head[k] = k < head_low;
      below_squash[k] = k < squash_low;
    end
  end

  assign passed = (base_low <= head_low) ? (~below_base & below_head) : (~below_base | below_head);
  assign at_or_after_squash = (squash_low >= base_low) ? (~below_squash | below_base) : (~below_squash & below_base);
  assign restore_candidates = squash_valid ? (captured & at_or_after_squash) : 64'd0;
  assign wrapped_candidates = restore_candidates & below_base;
  lsu_squash_highest u_wrapped_pick (
    .bits(wrapped_candidates),
    .found(wrapped_found),
    .index(wrapped_index)
  );

  lsu_squash_highest u_any_pick (
    .bits(restore_candidates),
    .found(any_found),
    .index(any_index)
  );

  assign pick_index = wrapped_found ? wrapped_index : any_index;

  // A writeback sets its captured flag two edges after its rf_wr decision,
  // so we skip the first cycle of a new squash_seq, when a write just made
  // may not have its flag yet. A read right behind a writeback read would
  // meet that capture on the history macros, so it waits a cycle too.
  assign restore_due = any_found;
  assign pick_valid = restore_due && squash_hold != 2'd0 && !writeback_read;
  assign pick_seq = {base_seq[7:6] + {1'b0, pick_index < base_low}, pick_index};

  // captured flags
  always @(posedge clk) begin
    if (!rst_n) begin
      captured <= 64'd0;
    end else begin
      for (i = 0; i < 64; i = i + 1) begin
        if (passed[i] || (pick_valid && pick_index == i[5:0])) begin
          captured[i] <= 1'b0;
        end
        if (capture_valid && capture_slot == i[5:0]) begin
          captured[i] <= 1'b1;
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

  // per-bank ages
  wire [7:0]  checked_age [0:3];
  wire [7:0]  drain_age [0:3];

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_bank_age
      assign checked_age[n] = checked_seq[8 * n +: 8] - base_seq;
      assign drain_age[n] = drain_seq[8 * n +: 8] - base_seq;
    end
  endgenerate

  // Resolution of up to four operations from head_seq. One a cycle would let
  // head_seq fall behind for good after every long miss, since dispatch
  // keeps adding close to one a cycle.
  wire [7:0]  sent_age;
  wire [7:0]  pending_age;
  wire [63:0] load_waiting;
  wire [3:0]  resolvable;

  assign sent_age = sent_seq - base_seq;
  assign pending_age = next_seq - base_seq;
  assign load_waiting = is_load & ~written;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_resolve
      wire [7:0] seq;
      wire [7:0] age;
      wire [3:0] checked_past;
      wire [3:0] named_by_fault;

      assign seq = head_seq + r;
      assign age = head_age + r;

      for (n = 0; n < 4; n = n + 1) begin : g_bank
        assign checked_past[n] = checked_age[n] > age;
        assign named_by_fault[n] = fault_valid[n] && fault_seq[8 * n +: 8] == seq;
      end

      assign resolvable[r] = pending_age > age && sent_age > age && (&checked_past) &&
                             !(|named_by_fault) && !(squash_valid && age >= squash_age) &&
                             !load_waiting[seq[5:0]];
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

  // base_seq: oldest of head, drains and write errors
  wire [7:0]  werr_in_age;
  wire [7:0]  werr_pending_age;
  wire [7:0]  pair_low_age;
  wire [7:0]  pair_high_age;
  wire [7:0]  drains_age;
  wire [7:0]  werrs_age;
  wire [7:0]  others_age;
  wire [7:0]  oldest_age;

  assign werr_in_age = werr_in ? werr_seq_in - base_seq : 8'hff;
  assign werr_pending_age = werr_pending ? werr_pending_seq - base_seq : 8'hff;
  assign pair_low_age = (drain_valid[0] && (!drain_valid[1] || drain_age[0] < drain_age[1])) ? drain_age[0] :
                        drain_valid[1] ? drain_age[1] : 8'hff;
  assign pair_high_age = (drain_valid[2] && (!drain_valid[3] || drain_age[2] < drain_age[3])) ? drain_age[2] :
                         drain_valid[3] ? drain_age[3] : 8'hff;
  assign drains_age = pair_low_age < pair_high_age ? pair_low_age : pair_high_age;
  assign werrs_age = werr_in_age < werr_pending_age ? werr_in_age : werr_pending_age;
  assign others_age = drains_age < werrs_age ? drains_age : werrs_age;
  assign oldest_age = others_age < head_age ? others_age : head_age;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_seq <= 8'd0;
      refetch_head_seq <= 8'd0;
      base_seq <= 8'd0;
    end else begin
      head_seq <= head_seq + {5'd0, resolved_count};
      refetch_head_seq <= head_seq + {5'd0, resolved_count};
      base_seq <= base_seq + oldest_age;
    end
  end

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
      squash_addr <= 48'd0;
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
        squash_seq <= candidate_seq[select_index];
        squash_cause <= candidate_cause[select_index];
        squash_addr <= candidate_addr[select_index];
        squash_hold <= 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      refetch_valid <= 1'b0;
      refetch_pc <= 48'd0;
      refetch_seq <= 8'd0;
      refetch_cause <= 2'd0;
    end else begin
      refetch_valid <= refetch_now;
      if (refetch_now) begin
        refetch_pc <= pc_value;
        refetch_seq <= squash_seq;
        refetch_cause <= squash_cause;
      end
    end
  end

  assign fault_record_valid = refetch_now;
  assign fault_record_seq = squash_seq;
  assign fault_record_cause = squash_cause;
  assign fault_record_pc = pc_value;
  assign fault_record_addr = squash_addr;

  // PC reads, refetch first
  wire        read_for_refetch;
  wire        read_for_werr;
  wire        werr_answer;

  assign read_for_refetch = pc_need && !pc_wait;
  assign read_for_werr = werr_need && !pc_need && !pc_wait;
  assign werr_answer = pc_rd_done && pc_for_werr && !werr_need && !werr_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      pc_rd_valid <= 1'b0;
      pc_rd_slot <= 6'd0;
      pc_need <= 1'b0;
      pc_wait <= 1'b0;
      pc_for_werr <= 1'b0;
      pc_have <= 1'b0;
      pc_value <= 48'd0;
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
          pc_value <= pc_rd_data;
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

  // write errors
  always @(posedge clk) begin
    if (!rst_n) begin
      werr_pending <= 1'b0;
      werr_need <= 1'b0;
      werr_pending_seq <= 8'd0;
      werr_pending_bank <= 2'd0;
    end else begin
      if (read_for_werr) begin
        werr_need <= 1'b0;
      end
      if (werr_answer) begin
        werr_pending <= 1'b0;
      end
      if (werr_in) begin
        werr_pending <= 1'b1;
        werr_need <= 1'b1;
        werr_pending_seq <= werr_seq_in;
        werr_pending_bank <= werr_bank_in;
      end
    end
  end

  assign werr_record_valid = werr_answer;
  assign werr_record_seq = werr_pending_seq;
  assign werr_record_bank = werr_pending_bank;
  assign werr_record_pc = pc_rd_data;

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      for (i = 0; i < 5; i = i + 1) begin
        if (candidate_valid[i]) begin
          assert (candidate_age[i] >= head_age);
        end
      end
      assert (!(refetch_now && select_valid));
      assert (!(pc_rd_done && !pc_wait));
    end
  end

endmodule
