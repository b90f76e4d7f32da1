// Translation entries and the TLB port of the LSU top.
//
// Each of the 16 entries is one TLB tag: an operation's elements in one 4 KB
// page. Requests leave in allocation order through the tlb_req register and
// three places behind it, and responses come back in any order. A translated
// entry waits until the expansion in lsu_steer takes it, picked round robin
// over the tags, and its tag is free again once expansion is done with it.
module lsu_tlb_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  output reg          tlb_req_valid,
  input  wire         tlb_req_ready,
  output reg  [35:0]  tlb_req_vpn,
  output reg  [3:0]   tlb_req_tag,
  output reg          tlb_req_store,
  input  wire         tlb_rsp_valid,
  input  wire [3:0]   tlb_rsp_tag,
  input  wire [27:0]  tlb_rsp_ppn,
  input  wire         tlb_rsp_fault,

  output reg          tlb_fault_valid,
  output wire [7:0]   tlb_fault_seq,
  output wire [35:0]  tlb_fault_vpn,

  input  wire         squash_valid,
  input  wire [7:0]   squash_seq,

  input  wire         entry_alloc,
  input  wire         entry_extend,
  input  wire [3:0]   entry_extend_tag,
  input  wire [7:0]   entry_seq,
  input  wire         entry_store,
  input  wire [4:0]   entry_regslot,
  input  wire [2:0]   entry_lo,
  input  wire [2:0]   entry_hi,
  input  wire [9:0]   entry_offset,
  input  wire [9:0]   entry_stride,
  input  wire         entry_strided,
  input  wire         entry_complete,
  input  wire         entry_splat,
  input  wire         entry_image,
  input  wire [35:0]  entry_vpn,
  output wire         entry_ready,
  output reg  [3:0]   entry_tag,
  output reg  [7:0]   tag_slot_held,

  output wire         expand_valid,
  output wire [3:0]   expand_tag,
  output wire [7:0]   expand_seq,
  output wire         expand_store,
  output wire [4:0]   expand_regslot,
  output wire [2:0]   expand_lo,
  output wire [2:0]   expand_hi,
  output wire [9:0]   expand_offset,
  output wire [9:0]   expand_stride,
  output wire         expand_strided,
  output wire         expand_splat,
  output wire         expand_squashed,
  output wire [27:0]  expand_ppn,
  input  wire         expand_take,
  input  wire         ret_ready,
  input  wire         ret_spare,
  input  wire         ret_alloc_valid,
  input  wire [7:0]   ret_alloc_seq,
  output wire         image_alloc,
  input  wire         expand_done,
  input  wire [3:0]   expand_done_tag,

  input  wire [7:0]   sent_seq,
  output reg  [1:0]   tag_holds_sent
);

  localparam integer TAGS = 16;
  localparam integer WAITS = 3;
  localparam [2:0] WAITS_FULL = 3'd3;
  localparam [1:0] WAITS_LAST = 2'd2;

  // a is at or after b; both live, so within 64 of each other
  function automatic at_or_after;
    input [7:0] a;
    input [7:0] b;
    reg [7:0] difference;
    begin
      difference = a - b;
      at_or_after = difference < 8'd128;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Entry state

  reg [TAGS-1:0] busy;
  reg [TAGS-1:0] translated;
  reg [TAGS-1:0] complete;
  reg [TAGS-1:0] taken;
  reg [TAGS-1:0] squashed;
  reg [TAGS-1:0] faulted;
  reg [TAGS-1:0] imaged;

  wire [7:0]  seq     [0:TAGS-1];
  wire        store   [0:TAGS-1];
  wire [4:0]  regslot [0:TAGS-1];
  wire [2:0]  lo      [0:TAGS-1];
  wire [2:0]  hi      [0:TAGS-1];
  wire [9:0]  offset  [0:TAGS-1];
  wire [9:0]  stride  [0:TAGS-1];
  wire        strided [0:TAGS-1];
  wire        splat   [0:TAGS-1];
  wire [35:0] page    [0:TAGS-1];

  // -------------------------------------------------------------------------
  // Allocation

  reg [2:0] wait_count;
  reg any_free;
  integer free_tag;

  always @(*) begin
    entry_tag = 4'd0;
    any_free = 1'b0;
    for (free_tag = TAGS - 1; free_tag >= 0; free_tag = free_tag - 1) begin
      if (!busy[free_tag]) begin
        entry_tag = free_tag[3:0];
        any_free = 1'b1;
      end
    end
  end

  assign entry_ready = any_free & (wait_count != WAITS_FULL);

  // -------------------------------------------------------------------------
  // Responses

  reg        response_valid;
  reg [3:0]  response_tag;
  reg [27:0] response_ppn;
  reg        response_fault;

  // Whether each entry could still take a fault is settled from registers
  // before the response arrives, so only a one-bit pick by tlb_rsp_tag lies
  // between the pins and tlb_fault_valid.
  wire [TAGS-1:0] entry_doomed;
  wire [TAGS-1:0] entry_live;

  reg        response_live;
  integer response_index;

  always @(*) begin
    response_live = 1'b0;
    for (response_index = 0; response_index < TAGS; response_index = response_index + 1) begin
      if (tlb_rsp_tag == response_index[3:0])
        response_live = response_live | entry_live[response_index];
    end
  end

  // The sequence number and VPN of a fault are read through the response
  // register. The entry still holds its VPN in that cycle, since its PPN is
  // written at the next edge, and a busy entry keeps its sequence number.
  reg [7:0]  fault_seq;
  reg [35:0] fault_page;
  integer fault_index;

  always @(*) begin
    fault_seq = 8'd0;
    fault_page = 36'd0;
    for (fault_index = 0; fault_index < TAGS; fault_index = fault_index + 1) begin
      if (response_tag == fault_index[3:0]) begin
        fault_seq = fault_seq | seq[fault_index];
        fault_page = fault_page | page[fault_index];
      end
    end
  end

  assign tlb_fault_seq = fault_seq;
  assign tlb_fault_vpn = fault_page;

  always @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      tlb_fault_valid <= 1'b0;
    end else begin
      response_valid <= tlb_rsp_valid;
      tlb_fault_valid <= tlb_rsp_valid & tlb_rsp_fault & response_live;
    end
  end

  always @(posedge clk) begin
    response_tag <= tlb_rsp_tag;
    response_ppn <= tlb_rsp_ppn;
    response_fault <= tlb_rsp_fault;
  end

  // -------------------------------------------------------------------------
  // Entry fields, clock gated per tag

  genvar g;

  generate
    for (g = 0; g < TAGS; g = g + 1) begin : gen_entry
      wire alloc_here = entry_alloc & (entry_tag == g);
      wire response_here = response_valid & (response_tag == g);
      wire [7:0] squash_distance = seq[g] - squash_seq;
      wire fields_clk;
      wire page_clk;
      reg [7:0]  seq_q;
      reg        store_q;
      reg [4:0]  regslot_q;
      reg [2:0]  lo_q;
      reg [2:0]  hi_q;
      reg [9:0]  offset_q;
      reg [9:0]  stride_q;
      reg        strided_q;
      reg        splat_q;
      reg [35:0] page_q;

      assign seq[g] = seq_q;
      assign store[g] = store_q;
      assign regslot[g] = regslot_q;
      assign lo[g] = lo_q;
      assign hi[g] = hi_q;
      assign offset[g] = offset_q;
      assign stride[g] = stride_q;
      assign strided[g] = strided_q;
      assign splat[g] = splat_q;
      assign page[g] = page_q;
      assign entry_doomed[g] = squash_valid & (squash_distance < 8'd128);
      assign entry_live[g] = busy[g] & ~squashed[g] & ~entry_doomed[g];

      lsu_clock_gate u_gate_fields (
        .clk(clk),
        .enable(alloc_here),
        .test_enable(scan_en),
        .gated_clk(fields_clk)
      );

      lsu_clock_gate u_gate_page (
        .clk(clk),
        .enable(alloc_here | response_here),
        .test_enable(scan_en),
        .gated_clk(page_clk)
      );

      always @(posedge fields_clk) begin
        seq_q <= entry_seq;
        store_q <= entry_store;
        regslot_q <= entry_regslot;
        lo_q <= entry_lo;
        offset_q <= entry_offset;
        stride_q <= entry_stride;
        strided_q <= entry_strided;
        splat_q <= entry_splat;
      end

      // the VPN stays until the response, which the fault register reads first
      always @(posedge page_clk) begin
        if (alloc_here)
          page_q <= entry_vpn;
        else
          page_q <= {8'd0, response_ppn};
      end

      always @(posedge clk) begin
        if (alloc_here | (entry_extend & (entry_extend_tag == g)))
          hi_q <= entry_hi;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          busy[g] <= 1'b0;
          translated[g] <= 1'b0;
          complete[g] <= 1'b0;
          taken[g] <= 1'b0;
          squashed[g] <= 1'b0;
          faulted[g] <= 1'b0;
          imaged[g] <= 1'b0;
        end else if (alloc_here) begin
          busy[g] <= 1'b1;
          translated[g] <= 1'b0;
          complete[g] <= entry_complete;
          taken[g] <= 1'b0;
          squashed[g] <= 1'b0;
          faulted[g] <= 1'b0;
          imaged[g] <= entry_image;
        end else begin
          if (ret_alloc_valid & (seq_q == ret_alloc_seq))
            imaged[g] <= 1'b1;
          if (expand_done & (expand_done_tag == g))
            busy[g] <= 1'b0;
          if (response_here) begin
            translated[g] <= 1'b1;
            faulted[g] <= response_fault;
          end
          if (entry_extend & (entry_extend_tag == g))
            complete[g] <= entry_complete;
          if (expand_take & (expand_tag == g))
            taken[g] <= 1'b1;
          if (busy[g] & entry_doomed[g])
            squashed[g] <= 1'b1;
        end
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Request queue: the tlb_req register and WAITS places behind it

  wire request_pop = tlb_req_valid & tlb_req_ready;
  wire head_free = ~tlb_req_valid | request_pop;
  wire waiting = wait_count != 3'd0;
  wire [40:0] request_new = {entry_store, entry_tag, entry_vpn};

  reg [40:0] wait_place [0:WAITS-1];
  reg [1:0]  wait_read;
  reg [1:0]  wait_write;

  wire wait_push = entry_alloc & (waiting | ~head_free);
  wire wait_pop = head_free & waiting;

  always @(posedge clk) begin
    if (!rst_n) begin
      tlb_req_valid <= 1'b0;
      wait_count <= 3'd0;
      wait_read <= 2'd0;
      wait_write <= 2'd0;
    end else begin
      if (head_free)
        tlb_req_valid <= waiting | entry_alloc;
      wait_count <= wait_count + {2'd0, wait_push} - {2'd0, wait_pop};
      if (wait_push)
        wait_write <= (wait_write == WAITS_LAST) ? 2'd0 : wait_write + 2'd1;
      if (wait_pop)
        wait_read <= (wait_read == WAITS_LAST) ? 2'd0 : wait_read + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (head_free) begin
      if (waiting)
        {tlb_req_store, tlb_req_tag, tlb_req_vpn} <= wait_place[wait_read];
      else
        {tlb_req_store, tlb_req_tag, tlb_req_vpn} <= request_new;
    end
    // The free place is written on every allocation, and counts only when
    // pushed, which keeps tlb_req_ready off its enable.
    if (entry_alloc)
      wait_place[wait_write] <= request_new;
  end

  // -------------------------------------------------------------------------
  // Expansion pick, round robin from the tag after the last one taken. The
  // tags above the last pick are kept as a mask, and the pick is the lowest
  // eligible tag in the mask, or else the lowest eligible tag at all. Both
  // are found as one-hot words by prefix ORs, which stay shallow.

  reg [TAGS-1:0] upper;
  reg [TAGS-1:0] eligible;
  wire [TAGS-1:0] eligible_upper = eligible & upper;
  wire [TAGS-1:0] pick_onehot;
  wire [TAGS-1:0] above_pick;
  reg [3:0] pick;
  wire pick_found = |eligible;

  // The response register counts as translated already, so an entry can be
  // taken in the cycle its PPN is written. A faulted entry still waits for
  // complete or squashed, because the walk may extend it until the squash.
  // A load entry that still needs a return image is passed over while none
  // is free. Every load holding an image can then finish its other entries,
  // so the images always come free again. The back has not yet counted the
  // image taken in the cycle before, so a second free one is needed then.
  // Entries of the load that took an image are marked imaged one edge later,
  // from ret_alloc_valid, and count as imaged in that cycle already.
  reg [TAGS-1:0] arriving;
  reg [TAGS-1:0] image_needed;
  wire image_free = ret_spare | (ret_ready & ~ret_alloc_valid);

  integer eligible_tag;

  always @(*) begin
    for (eligible_tag = 0; eligible_tag < TAGS; eligible_tag = eligible_tag + 1) begin
      arriving[eligible_tag] = response_valid & (response_tag == eligible_tag[3:0]);
      image_needed[eligible_tag] = ~imaged[eligible_tag] & ~squashed[eligible_tag] & ~faulted[eligible_tag] &
                                   ~(ret_alloc_valid & (seq[eligible_tag] == ret_alloc_seq));
      eligible[eligible_tag] = busy[eligible_tag] & (translated[eligible_tag] | arriving[eligible_tag]) & ~taken[eligible_tag] & (complete[eligible_tag] | squashed[eligible_tag]) & (~image_needed[eligible_tag] | image_free);
    end
  end

  wire upper_found = |eligible_upper;

  generate
    for (g = 0; g < TAGS; g = g + 1) begin : gen_pick
      if (g == 0) begin : g_lowest
        assign pick_onehot[g] = upper_found ? eligible_upper[g] : eligible[g];
        assign above_pick[g] = 1'b0;
      end else begin : g_higher
        assign pick_onehot[g] = upper_found ? (eligible_upper[g] & ~|eligible_upper[g-1:0]) :
                                              (eligible[g] & ~|eligible[g-1:0]);
        assign above_pick[g] = |pick_onehot[g-1:0];
      end
    end
  endgenerate

  integer pick_tag;

  always @(*) begin
    pick = 4'd0;
    for (pick_tag = 0; pick_tag < TAGS; pick_tag = pick_tag + 1) begin
      if (pick_onehot[pick_tag])
        pick = pick | pick_tag[3:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      upper <= {TAGS{1'b1}};
    else if (expand_take)
      upper <= above_pick;
  end

  // fields of the picked entry, one-hot AND-OR
  reg [7:0]  pick_seq;
  reg        pick_store;
  reg [4:0]  pick_regslot;
  reg [2:0]  pick_lo;
  reg [2:0]  pick_hi;
  reg [9:0]  pick_offset;
  reg [9:0]  pick_stride;
  reg        pick_strided;
  reg        pick_splat;
  reg        pick_image;
  reg [27:0] pick_ppn;
  reg        pick_dropped;
  integer field_tag;

  always @(*) begin
    pick_seq = 8'd0;
    pick_store = 1'b0;
    pick_regslot = 5'd0;
    pick_lo = 3'd0;
    pick_hi = 3'd0;
    pick_offset = 10'd0;
    pick_stride = 10'd0;
    pick_strided = 1'b0;
    pick_splat = 1'b0;
    pick_image = 1'b0;
    pick_ppn = 28'd0;
    pick_dropped = 1'b0;
    for (field_tag = 0; field_tag < TAGS; field_tag = field_tag + 1) begin
      pick_seq = pick_seq | ({8{pick_onehot[field_tag]}} & seq[field_tag]);
      pick_store = pick_store | (pick_onehot[field_tag] & store[field_tag]);
      pick_regslot = pick_regslot | ({5{pick_onehot[field_tag]}} & regslot[field_tag]);
      pick_lo = pick_lo | ({3{pick_onehot[field_tag]}} & lo[field_tag]);
      pick_hi = pick_hi | ({3{pick_onehot[field_tag]}} & hi[field_tag]);
      pick_offset = pick_offset | ({10{pick_onehot[field_tag]}} & offset[field_tag]);
      pick_stride = pick_stride | ({10{pick_onehot[field_tag]}} & stride[field_tag]);
      pick_strided = pick_strided | (pick_onehot[field_tag] & strided[field_tag]);
      pick_splat = pick_splat | (pick_onehot[field_tag] & splat[field_tag]);
      pick_image = pick_image | (pick_onehot[field_tag] & image_needed[field_tag]);
      pick_ppn = pick_ppn | ({28{pick_onehot[field_tag] & ~arriving[field_tag]}} & page[field_tag][27:0]) | ({28{pick_onehot[field_tag] & arriving[field_tag]}} & response_ppn);
      pick_dropped = pick_dropped | (pick_onehot[field_tag] & (squashed[field_tag] | faulted[field_tag] | (arriving[field_tag] & response_fault)));
    end
  end

  assign expand_valid = pick_found;
  assign expand_tag = pick;
  assign expand_seq = pick_seq;
  assign expand_store = pick_store;
  assign expand_regslot = pick_regslot;
  assign expand_lo = pick_lo;
  assign expand_hi = pick_hi;
  assign expand_offset = pick_offset;
  assign expand_stride = pick_stride;
  assign expand_strided = pick_strided;
  assign expand_ppn = pick_ppn;
  assign expand_splat = pick_splat;
  assign expand_squashed = pick_dropped | (squash_valid & at_or_after(pick_seq, squash_seq));
  assign image_alloc = expand_take & pick_image & ~expand_squashed;

  // -------------------------------------------------------------------------
  // Store slots and sent_seq holders

  wire [7:0] sent_seq_plus = sent_seq + 8'd1;

  integer held_tag;

  always @(*) begin
    tag_slot_held = 8'd0;
    tag_holds_sent = 2'd0;
    for (held_tag = 0; held_tag < TAGS; held_tag = held_tag + 1) begin
      if (busy[held_tag] & ~squashed[held_tag] & store[held_tag])
        tag_slot_held[regslot[held_tag][2:0]] = 1'b1;
      if (busy[held_tag] & ~squashed[held_tag] & (seq[held_tag] == sent_seq))
        tag_holds_sent[0] = 1'b1;
      if (busy[held_tag] & ~squashed[held_tag] & (seq[held_tag] == sent_seq_plus))
        tag_holds_sent[1] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Checks

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(entry_alloc & ~entry_ready));
      assert (!(tlb_rsp_valid & ~busy[tlb_rsp_tag]));
    end
  end

endmodule
