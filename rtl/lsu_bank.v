// Load-store queue bank partition: 24 load and 24 store entries, store data
// buffer, forwarding, ordering check, L1 port and the bank's squash logic.
// Beats from the top run down one in-order pipeline (input buffer, allocate,
// match, select-high, select-low), loads then read the store data buffer and
// L1 and return on ret_, stores wait for head_seq and drain oldest first.
module lsu_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,

  input  wire         disp_valid,
  output wire         disp_credit,
  input  wire [7:0]   disp_seq,
  input  wire         disp_store,
  input  wire         disp_first,
  input  wire         disp_last,
  input  wire [33:0]  disp_line,
  input  wire [1:0]   disp_beat,
  input  wire [3:0]   disp_mask,
  input  wire [127:0] disp_data,
  input  wire [4:0]   disp_reg,
  input  wire [11:0]  disp_elem,

  output wire         ret_valid,
  input  wire         ret_credit,
  output wire [7:0]   ret_seq,
  output wire [4:0]   ret_reg,
  output wire [3:0]   ret_mask,
  output wire [11:0]  ret_elem,
  output wire [127:0] ret_data,

  output wire         fault_valid,
  output wire [7:0]   fault_seq,
  output wire [1:0]   fault_cause,
  output wire [33:0]  fault_line,
  output wire [7:0]   checked_seq,
  output wire         credit_load,
  output wire         credit_store,
  output wire         drain_valid,
  output wire [7:0]   drain_seq,
  output wire         werr_valid,
  output wire [7:0]   werr_seq,

  input  wire         squash_valid,
  input  wire [7:0]   squash_seq,
  input  wire [7:0]   head_seq,
  input  wire [7:0]   base_seq,
  input  wire [7:0]   sent_seq,

  output wire         l1_req_valid,
  input  wire         l1_req_ready,
  output wire         l1_req_write,
  output wire [35:0]  l1_req_addr,
  output wire [127:0] l1_req_data,
  output wire [15:0]  l1_req_mask,
  output wire [7:0]   l1_req_tag,
  input  wire         l1_rsp_valid,
  output wire         l1_rsp_ready,
  input  wire [7:0]   l1_rsp_tag,
  input  wire [127:0] l1_rsp_data,
  input  wire         l1_rsp_error
);

  /* verilator lint_off UNUSEDPARAM */
  `include "lsu_defs.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam integer N = LSU_ENTRIES;
  localparam integer ENTRY_BITS = $clog2(N);

  // scan chains are stitched later
  assign scan_out = 2'b00;

  wire unused_scan = ^scan_in;

  // pointer registers
  reg [7:0] head_q;
  reg [7:0] base_q;
  reg [7:0] sent_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 8'd0;
      base_q <= 8'd0;
      sent_q <= 8'd0;
    end else begin
      head_q <= head_seq;
      base_q <= base_seq;
      sent_q <= sent_seq;
    end
  end

  // squash
  wire         squash_hold;
  wire [7:0]   squash_first;
  wire         squash_kill;
  wire [N-1:0] load_invalidate;
  wire [N-1:0] store_invalidate;
  wire [7:0]   sent_view;

  // entries
  wire         load_free_found;
  wire [4:0]   load_free_index;
  wire [N-1:0] load_live;
  wire [N-1:0] load_cleared;
  wire [N*8-1:0]  load_seq;
  wire [N*34-1:0] load_line;
  wire [N*16-1:0] load_mask;
  wire         store_free_found;
  wire [4:0]   store_free_index;
  wire [N-1:0] store_live;
  wire [N-1:0] store_forwardable;
  wire [N*8-1:0]  store_seq;
  wire [N*34-1:0] store_line;
  wire [N*16-1:0] store_mask;
  wire [N-1:0] store_referenced;

  // allocate stage
  wire         stall;
  wire         alloc_valid;
  wire         alloc_fire;
  wire         alloc_store;
  wire         alloc_first;
  wire         alloc_last;
  wire [7:0]   alloc_seq;
  wire [33:0]  alloc_line;
  wire [1:0]   alloc_beat;
  wire [3:0]   alloc_mask;
  wire [127:0] alloc_data;
  wire [4:0]   alloc_reg;
  wire [11:0]  alloc_elem;
  wire [7:0]   alloc_snap;
  wire [4:0]   alloc_entry;
  wire         drop_credit_load;
  wire         drop_credit_store;
  wire         input_snap_valid;
  wire [7:0]   input_snap;

  bank_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .sent_view(sent_view),
    .squash_hold(squash_hold),
    .squash_kill(squash_kill),
    .squash_first(squash_first),
    .stall(stall),
    .load_free_found(load_free_found),
    .load_free_index(load_free_index),
    .store_free_found(store_free_found),
    .store_free_index(store_free_index),
    .alloc_valid(alloc_valid),
    .alloc_fire(alloc_fire),
    .alloc_store(alloc_store),
    .alloc_first(alloc_first),
    .alloc_last(alloc_last),
    .alloc_seq(alloc_seq),
    .alloc_line(alloc_line),
    .alloc_beat(alloc_beat),
    .alloc_mask(alloc_mask),
    .alloc_data(alloc_data),
    .alloc_reg(alloc_reg),
    .alloc_elem(alloc_elem),
    .alloc_snap(alloc_snap),
    .alloc_entry(alloc_entry),
    .drop_credit_load(drop_credit_load),
    .drop_credit_store(drop_credit_store),
    .input_snap_valid(input_snap_valid),
    .input_snap(input_snap)
  );

  // match and select stages
  wire         match_valid;
  wire         match_store;
  wire [7:0]   match_seq;
  wire [1:0]   match_beat;
  wire [3:0]   match_mask;
  wire [33:0]  match_line;
  wire [7:0]   match_snap;
  wire         high_valid;
  wire [7:0]   high_seq;
  wire [7:0]   high_snap;
  wire [3:0]   high_forward;
  wire         low_valid;
  wire         low_store;
  wire [7:0]   low_seq;
  wire [1:0]   low_beat;
  wire [33:0]  low_line;
  wire [7:0]   low_snap;
  wire [1:0]   low_slot;
  wire         low_go;
  wire         read_hold;
  wire         read_push_valid;
  wire         read_push_space;
  wire [35:0]  read_push_addr;
  wire [15:0]  read_push_mask;
  wire [7:0]   read_push_tag;
  wire         read_push_ok;
  wire         slot_alloc_valid;
  wire [3:0]   slot_read_words;
  wire         slot_free_found;
  wire [1:0]   slot_free_index;

  bank_pipeline u_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .squash_kill(squash_kill),
    .squash_first(squash_first),
    .alloc_fire(alloc_fire),
    .alloc_store(alloc_store),
    .alloc_seq(alloc_seq),
    .alloc_entry(alloc_entry),
    .alloc_beat(alloc_beat),
    .alloc_mask(alloc_mask),
    .alloc_line(alloc_line),
    .alloc_snap(alloc_snap),
    .stall(stall),
    .match_valid(match_valid),
    .match_store(match_store),
    .match_seq(match_seq),
    .match_beat(match_beat),
    .match_mask(match_mask),
    .match_line(match_line),
    .match_snap(match_snap),
    .high_valid(high_valid),
    .high_seq(high_seq),
    .high_snap(high_snap),
    .high_forward(high_forward),
    .low_valid(low_valid),
    .low_store(low_store),
    .low_seq(low_seq),
    .low_beat(low_beat),
    .low_line(low_line),
    .low_snap(low_snap),
    .low_slot(low_slot),
    .low_go(low_go),
    .read_hold(read_hold),
    .read_push_valid(read_push_valid),
    .read_push_space(read_push_space),
    .read_push_addr(read_push_addr),
    .read_push_mask(read_push_mask),
    .read_push_tag(read_push_tag),
    .read_push_ok(read_push_ok),
    .slot_alloc_valid(slot_alloc_valid),
    .slot_read_words(slot_read_words),
    .slot_free_found(slot_free_found),
    .slot_free_index(slot_free_index)
  );

  // load queue
  wire         response_valid;
  wire         response_write;
  wire [4:0]   response_entry;
  wire [1:0]   response_beat;
  wire         response_error;
  wire [127:0] response_data;
  wire         read_drop_valid;
  wire [4:0]   read_drop_entry;
  wire [1:0]   read_drop_beat;
  wire [4:0]   return_entry;
  wire [1:0]   return_beat;
  wire         returned_valid;
  wire [4:0]   lookup_reg;
  wire [11:0]  lookup_elem;
  wire [3:0]   lookup_mask;

  bank_load_queue #(.ENTRIES(N)) u_load_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .free_found(load_free_found),
    .free_index(load_free_index),
    .write_valid(alloc_fire && !alloc_store),
    .write_first(alloc_first),
    .write_last(alloc_last),
    .write_entry(alloc_entry),
    .write_seq(alloc_seq),
    .write_line(alloc_line),
    .write_beat(alloc_beat),
    .write_mask(alloc_mask),
    .write_reg(alloc_reg),
    .write_elem(alloc_elem),
    .read_set_valid(read_push_valid),
    .read_set_entry(read_push_tag[6:2]),
    .read_set_beat(read_push_tag[1:0]),
    .read_done_valid(response_valid && !response_write),
    .read_done_entry(response_entry),
    .read_done_beat(response_beat),
    .read_drop_valid(read_drop_valid),
    .read_drop_entry(read_drop_entry),
    .read_drop_beat(read_drop_beat),
    .return_valid(returned_valid),
    .return_entry(return_entry),
    .return_beat(return_beat),
    .lookup_reg(lookup_reg),
    .lookup_elem(lookup_elem),
    .lookup_mask(lookup_mask),
    .invalidate(load_invalidate),
    .checked_seq(checked_seq),
    .base_seq(base_q),
    .hold_credit(drop_credit_load),
    .credit_load(credit_load),
    .live(load_live),
    .cleared(load_cleared),
    .seq_flat(load_seq),
    .line_flat(load_line),
    .mask_flat(load_mask)
  );

  // store queue and drain
  wire         pick_valid;
  wire [4:0]   pick_entry;
  wire [33:0]  pick_line;
  wire [15:0]  pick_mask;
  wire         take_valid;
  wire         drain_read;
  wire [6:0]   drain_row;
  wire [4:0]   issue_entry;
  wire [1:0]   issue_beat;
  wire         issue_last;
  wire         write_push_valid;
  wire [35:0]  write_push_addr;
  wire [15:0]  write_push_mask;
  wire [7:0]   write_push_tag;
  wire         write_space;
  wire         forward_busy;
  wire [7:0]   werr_lookup_seq;

  bank_store_queue #(.ENTRIES(N)) u_store_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .free_found(store_free_found),
    .free_index(store_free_index),
    .write_valid(alloc_fire && alloc_store),
    .write_first(alloc_first),
    .write_last(alloc_last),
    .write_entry(alloc_entry),
    .write_seq(alloc_seq),
    .write_line(alloc_line),
    .write_beat(alloc_beat),
    .write_mask(alloc_mask),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .pick_line(pick_line),
    .pick_mask(pick_mask),
    .take_valid(take_valid),
    .take_entry(pick_entry),
    .issue_valid(drain_read),
    .issue_entry(issue_entry),
    .issue_beat(issue_beat),
    .issue_last(issue_last),
    .write_done_valid(response_valid && response_write),
    .write_done_entry(response_entry),
    .write_done_beat(response_beat),
    .lookup_entry(response_entry[ENTRY_BITS-1:0]),
    .lookup_seq(werr_lookup_seq),
    .referenced(store_referenced),
    .invalidate(store_invalidate),
    .head_seq(head_q),
    .base_seq(base_q),
    .hold_credit(drop_credit_store),
    .credit_store(credit_store),
    .drain_valid(drain_valid),
    .drain_seq(drain_seq),
    .live(store_live),
    .forwardable(store_forwardable),
    .seq_flat(store_seq),
    .line_flat(store_line),
    .mask_flat(store_mask)
  );

  bank_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .pick_line(pick_line),
    .pick_mask(pick_mask),
    .take_valid(take_valid),
    .forward_busy(forward_busy),
    .write_space(write_space),
    .read_valid(drain_read),
    .read_row(drain_row),
    .issue_entry(issue_entry),
    .issue_beat(issue_beat),
    .issue_last(issue_last),
    .push_valid(write_push_valid),
    .push_addr(write_push_addr),
    .push_mask(write_push_mask),
    .push_tag(write_push_tag)
  );

  // forwarding and store data buffer
  wire         forward_a;
  wire [6:0]   forward_a_row;
  wire         forward_b;
  wire [6:0]   forward_b_row;
  wire         merge_valid;
  wire [1:0]   merge_slot;
  wire [3:0]   merge_words;
  wire         merge_last;
  wire [127:0] buffer_data;

  bank_forward #(.ENTRIES(N)) u_forward (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .squash_kill(squash_kill),
    .squash_first(squash_first),
    .stall(stall),
    .match_valid(match_valid),
    .match_store(match_store),
    .match_seq(match_seq),
    .match_beat(match_beat),
    .match_mask(match_mask),
    .match_line(match_line),
    .store_live(store_forwardable),
    .store_seq(store_seq),
    .store_line(store_line),
    .store_mask(store_mask),
    .high_forward(high_forward),
    .low_go(low_go),
    .low_seq(low_seq),
    .low_beat(low_beat),
    .low_slot(low_slot),
    .read_hold(read_hold),
    .read_a(forward_a),
    .read_a_row(forward_a_row),
    .read_b(forward_b),
    .read_b_row(forward_b_row),
    .merge_valid(merge_valid),
    .merge_slot(merge_slot),
    .merge_words(merge_words),
    .merge_last(merge_last),
    .referenced(store_referenced)
  );

  bank_sdb u_sdb (
    .clk(clk),
    .write_valid(alloc_fire && alloc_store),
    .write_entry(alloc_entry),
    .write_beat(alloc_beat),
    .write_mask(alloc_mask),
    .write_data(alloc_data),
    .forward_a(forward_a),
    .forward_a_row(forward_a_row),
    .forward_b(forward_b),
    .forward_b_row(forward_b_row),
    .forward_busy(forward_busy),
    .drain_read(drain_read),
    .drain_row(drain_row),
    .read_data(buffer_data)
  );

  // ordering check
  wire         sum_valid;
  wire [7:0]   sum_snap;
  wire         violation_valid;
  wire         violation_hit;
  wire [7:0]   violation_seq;
  wire [33:0]  violation_line;
  wire [7:0]   violation_snap;

  bank_order #(.ENTRIES(N)) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .squash_kill(squash_kill),
    .squash_first(squash_first),
    .stall(stall),
    .match_valid(match_valid),
    .match_store(match_store),
    .match_seq(match_seq),
    .match_beat(match_beat),
    .match_mask(match_mask),
    .match_line(match_line),
    .load_live(load_live),
    .load_seq(load_seq),
    .load_line(load_line),
    .load_mask(load_mask),
    .low_valid(low_valid),
    .low_store(low_store),
    .low_seq(low_seq),
    .low_line(low_line),
    .low_snap(low_snap),
    .sum_valid(sum_valid),
    .sum_snap(sum_snap),
    .violation_valid(violation_valid),
    .violation_hit(violation_hit),
    .violation_seq(violation_seq),
    .violation_line(violation_line),
    .violation_snap(violation_snap)
  );

  // merge slots
  wire         response_hit;
  wire         merge_out_valid;
  wire [7:0]   merge_out_seq;
  wire [4:0]   merge_out_entry;
  wire [1:0]   merge_out_beat;
  wire [127:0] merge_out_data;
  wire         merge_take;
  wire         response_read = response_valid && !response_write;

  bank_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .squash_kill(squash_kill),
    .squash_first(squash_first),
    .free_found(slot_free_found),
    .free_index(slot_free_index),
    .alloc_valid(slot_alloc_valid),
    .alloc_seq(high_seq),
    .alloc_entry(read_push_tag[6:2]),
    .alloc_beat(read_push_tag[1:0]),
    .alloc_read_words(slot_read_words),
    .forward_valid(merge_valid),
    .forward_slot(merge_slot),
    .forward_words(merge_words),
    .forward_last(merge_last),
    .forward_data(buffer_data),
    .response_entry(response_entry),
    .response_beat(response_beat),
    .response_hit(response_hit),
    .response_write(response_read && response_hit && !response_error && load_live[response_entry[ENTRY_BITS-1:0]]),
    .response_drop(response_read && response_hit && response_error),
    .response_data(response_data),
    .out_valid(merge_out_valid),
    .out_seq(merge_out_seq),
    .out_entry(merge_out_entry),
    .out_beat(merge_out_beat),
    .out_data(merge_out_data),
    .out_take(merge_take)
  );

  // L1 port
  wire [2:0] return_count_next;

  bank_l1_port #(.ENTRIES(N)) u_l1_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_push_valid(read_push_valid),
    .read_push_space(read_push_space),
    .read_push_addr(read_push_addr),
    .read_push_mask(read_push_mask),
    .read_push_tag(read_push_tag),
    .read_push_ok(read_push_ok),
    .write_space(write_space),
    .write_push_valid(write_push_valid),
    .write_push_addr(write_push_addr),
    .write_push_mask(write_push_mask),
    .write_push_tag(write_push_tag),
    .write_push_data(buffer_data),
    .load_cleared(load_cleared),
    .read_drop_valid(read_drop_valid),
    .read_drop_entry(read_drop_entry),
    .read_drop_beat(read_drop_beat),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_write(l1_req_write),
    .l1_req_addr(l1_req_addr),
    .l1_req_data(l1_req_data),
    .l1_req_mask(l1_req_mask),
    .l1_req_tag(l1_req_tag),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_tag(l1_rsp_tag),
    .l1_rsp_data(l1_rsp_data),
    .l1_rsp_error(l1_rsp_error),
    .return_count_next(return_count_next),
    .response_valid(response_valid),
    .response_write(response_write),
    .response_entry(response_entry),
    .response_beat(response_beat),
    .response_error(response_error),
    .response_data(response_data)
  );

  // write errors
  reg       werr_pulse;
  reg [7:0] werr_number;

  always @(posedge clk) begin
    werr_number <= werr_lookup_seq;
    if (!rst_n)
      werr_pulse <= 1'b0;
    else
      werr_pulse <= response_valid && response_write && response_error;
  end

  assign werr_valid = werr_pulse;
  assign werr_seq = werr_number;

  // return
  bank_return #(.ENTRIES(N)) u_return (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .squash_kill(squash_kill),
    .squash_first(squash_first),
    .response_valid(response_valid),
    .response_write(response_write),
    .response_error(response_error),
    .response_entry(response_entry),
    .response_beat(response_beat),
    .response_data(response_data),
    .response_hit(response_hit),
    .rsp_ready(l1_rsp_ready),
    .load_live(load_live),
    .load_seq(load_seq),
    .merge_valid(merge_out_valid),
    .merge_seq(merge_out_seq),
    .merge_entry(merge_out_entry),
    .merge_beat(merge_out_beat),
    .merge_data(merge_out_data),
    .merge_take(merge_take),
    .count_next(return_count_next),
    .lookup_entry(return_entry),
    .lookup_beat(return_beat),
    .lookup_reg(lookup_reg),
    .lookup_elem(lookup_elem),
    .lookup_mask(lookup_mask),
    .returned_valid(returned_valid),
    .ret_valid(ret_valid),
    .ret_credit(ret_credit),
    .ret_seq(ret_seq),
    .ret_reg(ret_reg),
    .ret_mask(ret_mask),
    .ret_elem(ret_elem),
    .ret_data(ret_data)
  );

  // squash and faults
  bank_squash #(.ENTRIES(N)) u_squash (
    .clk(clk),
    .rst_n(rst_n),
    .squash_valid(squash_valid),
    .squash_seq(squash_seq),
    .head_seq(head_q),
    .base_seq(base_q),
    .sent_seq(sent_q),
    .squash_hold(squash_hold),
    .squash_first(squash_first),
    .squash_kill(squash_kill),
    .load_invalidate(load_invalidate),
    .store_invalidate(store_invalidate),
    .load_live(load_live),
    .load_seq(load_seq),
    .load_line(load_line),
    .store_live(store_live),
    .store_seq(store_seq),
    .violation_hit(violation_hit),
    .violation_seq(violation_seq),
    .violation_line(violation_line),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_write(l1_rsp_tag[7]),
    .l1_rsp_entry(l1_rsp_tag[2 +: ENTRY_BITS]),
    .l1_rsp_error(l1_rsp_error),
    .fault_valid(fault_valid),
    .fault_seq(fault_seq),
    .fault_cause(fault_cause),
    .fault_line(fault_line),
    .violation_valid(violation_valid),
    .violation_snap(violation_snap),
    .sum_valid(sum_valid),
    .sum_snap(sum_snap),
    .low_valid(low_valid),
    .low_snap(low_snap),
    .high_valid(high_valid),
    .high_snap(high_snap),
    .match_valid(match_valid),
    .match_snap(match_snap),
    .alloc_valid(alloc_valid),
    .alloc_snap(alloc_snap),
    .input_snap_valid(input_snap_valid),
    .input_snap(input_snap),
    .sent_view(sent_view),
    .checked_seq(checked_seq)
  );

endmodule
