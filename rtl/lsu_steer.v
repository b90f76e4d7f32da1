// Expansion, steering queues and the disp links of the LSU top.
//
// The expansion register takes one translated entry at a time and turns it
// into beats, two per cycle for a contiguous entry and one per cycle for a
// strided one, each written to the 4-beat queue of its bank, or for a load
// straight into the disp register when the queue is empty. A queue hands one
// beat per cycle to its bank over a credit link. Store data stays in the 10
// store data slots until its beat leaves the queue, and two read ports pick
// the words of a store beat on the way into the disp register.
module lsu_steer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [255:0]  issue_data,
  input  wire          store_write,
  input  wire [3:0]    store_slot,

  input  wire          expand_valid,
  input  wire [3:0]    expand_tag,
  input  wire [7:0]    expand_seq,
  input  wire          expand_store,
  input  wire [4:0]    expand_regslot,
  input  wire [2:0]    expand_lo,
  input  wire [2:0]    expand_hi,
  input  wire [9:0]    expand_offset,
  input  wire [9:0]    expand_stride,
  input  wire          expand_strided,
  input  wire          expand_splat,
  input  wire          expand_squashed,
  input  wire [27:0]   expand_ppn,
  output wire          expand_take,
  output wire          expand_done,
  output wire [3:0]    expand_done_tag,
  input  wire          image_alloc,

  output reg           ret_alloc_valid,
  output reg  [7:0]    ret_alloc_seq,
  output reg  [4:0]    ret_alloc_reg,
  output reg           ret_alloc_splat,

  output wire [3:0]    disp_valid,
  output wire [31:0]   disp_seq,
  output wire [3:0]    disp_store,
  output wire [3:0]    disp_first,
  output wire [3:0]    disp_last,
  output wire [135:0]  disp_line,
  output wire [7:0]    disp_beat,
  output wire [15:0]   disp_mask,
  output wire [511:0]  disp_data,
  output wire [19:0]   disp_reg,
  output wire [47:0]   disp_elem,
  input  wire [3:0]    disp_credit,

  input  wire          squash_valid,
  input  wire [7:0]    squash_seq,
  input  wire          refetch_fire,
  input  wire [7:0]    next_seq,
  input  wire [1:0]    dispatch_holds_sent,
  input  wire [1:0]    tag_holds_sent,
  output reg  [7:0]    sent_seq,

  output reg  [9:0]    queue_slot_held,
  output reg  [11:0]   refund_load,
  output reg  [11:0]   refund_store
);

  function automatic at_or_after;
    input [7:0] a;
    input [7:0] b;
    reg [7:0] difference;
    begin
      difference = a - b;
      at_or_after = difference < 8'd128;
    end
  endfunction

  integer n;
  integer e;
  integer w;
  genvar g;

  // -------------------------------------------------------------------------
  // Store data slots

  wire [255:0] slot_data [0:9];

  generate
    for (g = 0; g < 10; g = g + 1) begin : gen_slot
      wire slot_clk;
      reg [255:0] data;

      assign slot_data[g] = data;

      lsu_clock_gate u_gate_slot (
        .clk(clk),
        .enable(store_write & (store_slot == g)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always @(posedge slot_clk)
        data <= issue_data;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Expansion register

  reg        cur_valid;
  reg [3:0]  cur_tag;
  reg [7:0]  cur_seq;
  reg        cur_store;
  reg [4:0]  cur_regslot;
  reg [2:0]  cur_lo;
  reg [2:0]  cur_hi;
  reg [9:0]  cur_offset;
  reg [9:0]  cur_stride;
  reg [9:0]  cur_stride3;
  reg        cur_strided;
  reg        cur_squashed;
  reg [27:0] cur_ppn;
  reg [1:0]  cur_beat;
  reg [2:0]  cur_elem;
  reg [9:0]  cur_word;
  reg        cur_first;

  // contiguous entry: beats cur_beat and cur_beat + 1
  wire [2:0] element_count = cur_hi - cur_lo;
  wire [3:0] word_span = {2'd0, cur_offset[1:0]} + {1'b0, element_count};
  wire [1:0] last_beat = word_span[3:2];
  wire unused_word_span = ^word_span[1:0];

  reg [1:0]  lane_beat_index [0:1];
  reg        lane_exists     [0:1];
  reg [7:0]  lane_address    [0:1];
  reg [3:0]  lane_mask       [0:1];
  reg [11:0] lane_elem       [0:1];
  reg        lane_first      [0:1];
  reg        lane_last       [0:1];
  reg [3:0]  position;
  reg [3:0]  relative;
  reg [2:0]  beat_index;
  integer j;

  always @(*) begin
    for (j = 0; j < 2; j = j + 1) begin
      beat_index = {1'b0, cur_beat} + j[2:0];
      lane_beat_index[j] = beat_index[1:0];
      lane_exists[j] = beat_index <= {1'b0, last_beat};
      lane_address[j] = cur_offset[9:2] + {5'd0, beat_index};
      lane_first[j] = (beat_index == 3'd0) | (lane_address[j][1:0] == 2'd0);
      lane_last[j] = (beat_index[1:0] == last_beat) | (lane_address[j][1:0] == 2'd3);
      for (w = 0; w < 4; w = w + 1) begin
        position = {beat_index[1:0], w[1:0]};
        relative = position - {2'd0, cur_offset[1:0]};
        lane_mask[j][w] = (position >= {2'd0, cur_offset[1:0]}) & (relative <= {1'b0, element_count});
        lane_elem[j][3*w +: 3] = cur_lo + relative[2:0];
      end
    end
  end

  // strided entry: the current element and up to three more in its beat
  wire [9:0] word1 = cur_word + cur_stride;
  wire [9:0] word2 = cur_word + {cur_stride[8:0], 1'b0};
  wire [9:0] word3 = cur_word + cur_stride3;
  wire [9:0] word4 = cur_word + {cur_stride[7:0], 2'b0};
  wire [3:0] elem_plus1 = {1'b0, cur_elem} + 4'd1;
  wire [3:0] elem_plus2 = {1'b0, cur_elem} + 4'd2;
  wire [3:0] elem_plus3 = {1'b0, cur_elem} + 4'd3;
  wire join1 = (elem_plus1 <= {1'b0, cur_hi}) & (word1[9:2] == cur_word[9:2]);
  wire join2 = join1 & (elem_plus2 <= {1'b0, cur_hi}) & (word2[9:2] == cur_word[9:2]);
  wire join3 = join2 & (elem_plus3 <= {1'b0, cur_hi}) & (word3[9:2] == cur_word[9:2]);
  wire [9:0] strided_next_word = join3 ? word4 : (join2 ? word3 : (join1 ? word2 : word1));
  wire [3:0] strided_next_elem = {1'b0, cur_elem} + 4'd1 + {3'd0, join1} + {3'd0, join2} + {3'd0, join3};
  wire strided_more = strided_next_elem <= {1'b0, cur_hi};
  wire strided_last = ~strided_more | (strided_next_word[9:4] != cur_word[9:4]);

  reg [3:0]  strided_mask;
  reg [11:0] strided_elem;

  always @(*) begin
    strided_mask = 4'd0;
    strided_elem = 12'd0;
    strided_mask[cur_word[1:0]] = 1'b1;
    strided_elem[3*cur_word[1:0] +: 3] = cur_elem;
    if (join1) begin
      strided_mask[word1[1:0]] = 1'b1;
      strided_elem[3*word1[1:0] +: 3] = elem_plus1[2:0];
    end
    if (join2) begin
      strided_mask[word2[1:0]] = 1'b1;
      strided_elem[3*word2[1:0] +: 3] = elem_plus2[2:0];
    end
    if (join3) begin
      strided_mask[word3[1:0]] = 1'b1;
      strided_elem[3*word3[1:0] +: 3] = elem_plus3[2:0];
    end
  end

  // the two lanes
  wire        a_valid = cur_valid & (cur_strided | lane_exists[0]);
  wire [7:0]  a_address = cur_strided ? cur_word[9:2] : lane_address[0];
  wire [3:0]  a_mask = cur_strided ? strided_mask : lane_mask[0];
  wire [11:0] a_elem = cur_strided ? strided_elem : lane_elem[0];
  wire        a_first = cur_strided ? cur_first : lane_first[0];
  wire        a_last = cur_strided ? strided_last : lane_last[0];
  wire        a_final = cur_strided ? ~strided_more : (lane_beat_index[0] == last_beat);
  wire [1:0]  a_bank = a_address[3:2];

  wire        b_valid = cur_valid & ~cur_strided & lane_exists[1];
  wire [7:0]  b_address = lane_address[1];
  wire [1:0]  b_bank = b_address[3:2];

  // -------------------------------------------------------------------------
  // Queue state

  wire        q_valid   [0:15];
  wire [7:0]  q_seq     [0:15];
  wire        q_store   [0:15];
  wire        q_first   [0:15];
  wire        q_last    [0:15];
  wire [33:0] q_line    [0:15];
  wire [1:0]  q_beat    [0:15];
  wire [3:0]  q_mask    [0:15];
  wire [11:0] q_elem    [0:15];
  wire [4:0]  q_regslot [0:15];

  reg [1:0]   head  [0:3];
  reg [1:0]   tail  [0:3];
  reg [2:0]   count [0:3];
  reg [2:0]   send_credit [0:3];

  // head entry of each queue, read with one-hot selects
  reg [3:0]   h_valid;
  reg [7:0]   h_seq     [0:3];
  reg [3:0]   h_store;
  reg [3:0]   h_first;
  reg [3:0]   h_last;
  reg [33:0]  h_line    [0:3];
  reg [1:0]   h_beat    [0:3];
  reg [3:0]   h_mask    [0:3];
  reg [11:0]  h_elem    [0:3];
  reg [4:0]   h_regslot [0:3];
  reg         at_head;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      h_valid[n] = 1'b0;
      h_seq[n] = 8'd0;
      h_store[n] = 1'b0;
      h_first[n] = 1'b0;
      h_last[n] = 1'b0;
      h_line[n] = 34'd0;
      h_beat[n] = 2'd0;
      h_mask[n] = 4'd0;
      h_elem[n] = 12'd0;
      h_regslot[n] = 5'd0;
      for (e = 0; e < 4; e = e + 1) begin
        at_head = head[n] == e[1:0];
        h_valid[n] = h_valid[n] | (at_head & q_valid[n*4 + e]);
        h_seq[n] = h_seq[n] | ({8{at_head}} & q_seq[n*4 + e]);
        h_store[n] = h_store[n] | (at_head & q_store[n*4 + e]);
        h_first[n] = h_first[n] | (at_head & q_first[n*4 + e]);
        h_last[n] = h_last[n] | (at_head & q_last[n*4 + e]);
        h_line[n] = h_line[n] | ({34{at_head}} & q_line[n*4 + e]);
        h_beat[n] = h_beat[n] | ({2{at_head}} & q_beat[n*4 + e]);
        h_mask[n] = h_mask[n] | ({4{at_head}} & q_mask[n*4 + e]);
        h_elem[n] = h_elem[n] | ({12{at_head}} & q_elem[n*4 + e]);
        h_regslot[n] = h_regslot[n] | ({5{at_head}} & q_regslot[n*4 + e]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Dequeue and store data read ports

  reg [3:0] occupied;
  reg [3:0] hole;
  reg [3:0] ready_to_send;
  reg [3:0] wants_port;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      occupied[n] = count[n] != 3'd0;
      hole[n] = occupied[n] & ~h_valid[n];
      ready_to_send[n] = occupied[n] & h_valid[n] & (send_credit[n] != 3'd0) & ~(squash_valid & at_or_after(h_seq[n], squash_seq));
      wants_port[n] = ready_to_send[n] & h_store[n];
    end
  end

  reg [1:0] port_start;
  reg [1:0] port_bank [0:1];
  reg [1:0] port_found;
  reg [1:0] candidate;
  integer i;

  always @(*) begin
    port_found = 2'd0;
    port_bank[0] = 2'd0;
    port_bank[1] = 2'd0;
    for (i = 0; i < 4; i = i + 1) begin
      candidate = port_start + i[1:0];
      if (wants_port[candidate]) begin
        if (!port_found[0]) begin
          port_bank[0] = candidate;
          port_found[0] = 1'b1;
        end else if (!port_found[1]) begin
          port_bank[1] = candidate;
          port_found[1] = 1'b1;
        end
      end
    end
  end

  reg [3:0] granted;
  reg [3:0] from_port1;
  reg [3:0] send;
  reg [3:0] pop;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      granted[n] = (port_found[0] & (port_bank[0] == n[1:0])) | (port_found[1] & (port_bank[1] == n[1:0]));
      from_port1[n] = port_found[1] & (port_bank[1] == n[1:0]);
      send[n] = ready_to_send[n] & (~h_store[n] | granted[n]);
      pop[n] = hole[n] | send[n];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      port_start <= 2'd0;
    else
      port_start <= port_start + 2'd1;
  end

  // Each read port picks a slot, then for every word the element named by
  // disp_elem. Both selects are one-hot AND-OR trees to keep them small.
  reg [3:0]   port_slot_index;
  reg [11:0]  port_elem;
  reg [255:0] port_slot;
  reg [127:0] port_data [0:1];
  reg         port_pick;
  integer p;

  always @(*) begin
    for (p = 0; p < 2; p = p + 1) begin
      port_slot_index = 4'd0;
      port_elem = 12'd0;
      for (n = 0; n < 4; n = n + 1) begin
        port_pick = port_bank[p] == n[1:0];
        port_slot_index = port_slot_index | ({4{port_pick}} & h_regslot[n][3:0]);
        port_elem = port_elem | ({12{port_pick}} & h_elem[n]);
      end
      port_slot = 256'd0;
      for (e = 0; e < 10; e = e + 1)
        port_slot = port_slot | ({256{port_slot_index == e[3:0]}} & slot_data[e]);
      port_data[p] = 128'd0;
      for (w = 0; w < 4; w = w + 1) begin
        for (e = 0; e < 8; e = e + 1)
          port_data[p][32*w +: 32] = port_data[p][32*w +: 32] | ({32{port_elem[3*w +: 3] == e[2:0]}} & port_slot[32*e +: 32]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Expansion control

  reg [2:0] room [0:3];

  always @(*) begin
    for (n = 0; n < 4; n = n + 1)
      room[n] = 3'd4 - count[n] + {2'd0, pop[n]};
  end

  // A load beat whose queue is empty and whose bank has a credit skips the
  // queue and goes straight into the disp register. Store beats always pass
  // the queue, whose head has the store data read ports.
  reg [3:0] open_bank;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1)
      open_bank[n] = (count[n] == 3'd0) & (send_credit[n] != 3'd0);
  end

  wire drop = cur_squashed | (squash_valid & at_or_after(cur_seq, squash_seq));
  wire bypass_a = a_valid & ~drop & ~cur_store & open_bank[a_bank];
  wire write_a = a_valid & ~drop & ~bypass_a & (room[a_bank] != 3'd0);
  wire go_a = bypass_a | write_a;
  wire bypass_b = go_a & b_valid & ~drop & ~cur_store & open_bank[b_bank] & (b_bank != a_bank);
  wire b_fits = (b_bank == a_bank) ? ((room[a_bank] >= 3'd2) | bypass_a) : (room[b_bank] != 3'd0);
  wire write_b = go_a & b_valid & ~drop & ~bypass_b & b_fits;
  wire drop_a = a_valid & drop;
  wire drop_b = b_valid & drop;
  wire emit_a = go_a | drop_a;
  wire emit_b = bypass_b | write_b | drop_b;
  wire finish = cur_strided ? (emit_a & a_final) : ((emit_a & a_final) | (emit_b & (lane_beat_index[1] == last_beat)));

  assign expand_take = expand_valid & (~cur_valid | finish);
  assign expand_done = cur_valid & finish;
  assign expand_done_tag = cur_tag;

  always @(posedge clk) begin
    if (!rst_n)
      cur_valid <= 1'b0;
    else
      cur_valid <= expand_take | (cur_valid & ~finish);
  end

  always @(posedge clk) begin
    if (expand_take) begin
      cur_tag <= expand_tag;
      cur_seq <= expand_seq;
      cur_store <= expand_store;
      cur_regslot <= expand_regslot;
      cur_lo <= expand_lo;
      cur_hi <= expand_hi;
      cur_offset <= expand_offset;
      cur_stride <= expand_stride;
      cur_stride3 <= expand_stride + {expand_stride[8:0], 1'b0};
      cur_strided <= expand_strided;
      cur_ppn <= expand_ppn;
      cur_beat <= 2'd0;
      cur_elem <= expand_lo;
      cur_word <= expand_offset;
      cur_first <= 1'b1;
    end else begin
      cur_beat <= cur_beat + {1'b0, emit_a} + {1'b0, emit_b};
      if (emit_a) begin
        cur_elem <= strided_next_elem[2:0];
        cur_word <= strided_next_word;
        cur_first <= strided_last;
      end
    end
    // a squash seen in mid-entry turns the rest of it into drops
    if (!expand_take & drop)
      cur_squashed <= 1'b1;
    else if (expand_take)
      cur_squashed <= expand_squashed;
  end

  // return image of a load, asked for when its first entry is taken
  always @(posedge clk) begin
    if (!rst_n)
      ret_alloc_valid <= 1'b0;
    else
      ret_alloc_valid <= image_alloc;
  end

  always @(posedge clk) begin
    if (image_alloc) begin
      ret_alloc_seq <= expand_seq;
      ret_alloc_reg <= expand_regslot;
      ret_alloc_splat <= expand_splat;
    end
  end

  // -------------------------------------------------------------------------
  // Queue writes

  reg [3:0] write_a_bank;
  reg [3:0] write_b_bank;
  reg [3:0] bypass_a_bank;
  reg [3:0] bypass_b_bank;
  reg [3:0] load_disp;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      write_a_bank[n] = write_a & (a_bank == n[1:0]);
      write_b_bank[n] = write_b & (b_bank == n[1:0]);
      bypass_a_bank[n] = bypass_a & (a_bank == n[1:0]);
      bypass_b_bank[n] = bypass_b & (b_bank == n[1:0]);
      load_disp[n] = send[n] | bypass_a_bank[n] | bypass_b_bank[n];
    end
  end

  wire [33:0] a_line = {cur_ppn, a_address[7:2]};
  wire [33:0] b_line = {cur_ppn, b_address[7:2]};

  generate
    for (g = 0; g < 16; g = g + 1) begin : gen_queue_entry
      localparam integer BANK = g / 4;
      localparam [1:0] INDEX = g[1:0];
      wire [1:0] tail_next = tail[BANK] + 2'd1;
      wire take_a = write_a_bank[BANK] & (tail[BANK] == INDEX);
      wire take_b = write_b_bank[BANK] & ((write_a_bank[BANK] & (tail_next == INDEX)) | (~write_a_bank[BANK] & (tail[BANK] == INDEX)));
      wire entry_clk;
      reg        valid;
      reg [7:0]  seq;
      reg        store;
      reg        first;
      reg        last;
      reg [33:0] line;
      reg [1:0]  beat;
      reg [3:0]  mask;
      reg [11:0] elem;
      reg [4:0]  regslot;

      assign q_valid[g] = valid;
      assign q_seq[g] = seq;
      assign q_store[g] = store;
      assign q_first[g] = first;
      assign q_last[g] = last;
      assign q_line[g] = line;
      assign q_beat[g] = beat;
      assign q_mask[g] = mask;
      assign q_elem[g] = elem;
      assign q_regslot[g] = regslot;

      lsu_clock_gate u_gate_entry (
        .clk(clk),
        .enable(take_a | take_b),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        seq <= cur_seq;
        store <= cur_store;
        regslot <= cur_regslot;
        if (take_b) begin
          first <= lane_first[1];
          last <= lane_last[1];
          line <= b_line;
          beat <= b_address[1:0];
          mask <= lane_mask[1];
          elem <= lane_elem[1];
        end else begin
          first <= a_first;
          last <= a_last;
          line <= a_line;
          beat <= a_address[1:0];
          mask <= a_mask;
          elem <= a_elem;
        end
      end

      always @(posedge clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else if (take_a | take_b)
          valid <= 1'b1;
        else if (pop[BANK] & (head[BANK] == INDEX))
          valid <= 1'b0;
        else if (squash_valid & at_or_after(seq, squash_seq))
          valid <= 1'b0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    for (n = 0; n < 4; n = n + 1) begin
      if (!rst_n) begin
        head[n] <= 2'd0;
        tail[n] <= 2'd0;
        count[n] <= 3'd0;
        send_credit[n] <= 3'd4;
      end else begin
        head[n] <= head[n] + {1'b0, pop[n]};
        tail[n] <= tail[n] + {1'b0, write_a_bank[n]} + {1'b0, write_b_bank[n]};
        count[n] <= count[n] + {2'd0, write_a_bank[n]} + {2'd0, write_b_bank[n]} - {2'd0, pop[n]};
        send_credit[n] <= send_credit[n] - {2'd0, load_disp[n]} + {2'd0, disp_credit[n]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Credit refunds: flushed first beats and first beats dropped in expansion

  reg flushed;

  always @(*) begin
    refund_load = 12'd0;
    refund_store = 12'd0;
    for (e = 0; e < 16; e = e + 1) begin
      flushed = squash_valid & q_valid[e] & q_first[e] & at_or_after(q_seq[e], squash_seq);
      if (flushed & q_store[e])
        refund_store[(e/4)*3 +: 3] = refund_store[(e/4)*3 +: 3] + 3'd1;
      if (flushed & ~q_store[e])
        refund_load[(e/4)*3 +: 3] = refund_load[(e/4)*3 +: 3] + 3'd1;
    end
    if (drop_a & a_first & cur_store)
      refund_store[a_bank*3 +: 3] = refund_store[a_bank*3 +: 3] + 3'd1;
    if (drop_a & a_first & ~cur_store)
      refund_load[a_bank*3 +: 3] = refund_load[a_bank*3 +: 3] + 3'd1;
    if (drop_b & lane_first[1] & cur_store)
      refund_store[b_bank*3 +: 3] = refund_store[b_bank*3 +: 3] + 3'd1;
    if (drop_b & lane_first[1] & ~cur_store)
      refund_load[b_bank*3 +: 3] = refund_load[b_bank*3 +: 3] + 3'd1;
  end

  // -------------------------------------------------------------------------
  // Disp registers

  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_disp
      wire beat_clk;
      wire data_clk;

      lsu_clock_gate u_gate_beat (
        .clk(clk),
        .enable(load_disp[g]),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );

      lsu_clock_gate u_gate_data (
        .clk(clk),
        .enable(send[g] & h_store[g]),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      reg         valid;
      reg [7:0]   seq;
      reg         store;
      reg         first;
      reg         last;
      reg [33:0]  line;
      reg [1:0]   beat;
      reg [3:0]   mask;
      reg [4:0]   regslot;
      reg [11:0]  elem;
      reg [127:0] data;

      always @(posedge beat_clk) begin
        if (send[g]) begin
          seq <= h_seq[g];
          store <= h_store[g];
          first <= h_first[g];
          last <= h_last[g];
          line <= h_line[g];
          beat <= h_beat[g];
          mask <= h_mask[g];
          regslot <= h_regslot[g];
          elem <= h_elem[g];
        end else if (bypass_b_bank[g]) begin
          seq <= cur_seq;
          store <= 1'b0;
          first <= lane_first[1];
          last <= lane_last[1];
          line <= b_line;
          beat <= b_address[1:0];
          mask <= lane_mask[1];
          regslot <= cur_regslot;
          elem <= lane_elem[1];
        end else begin
          seq <= cur_seq;
          store <= 1'b0;
          first <= a_first;
          last <= a_last;
          line <= a_line;
          beat <= a_address[1:0];
          mask <= a_mask;
          regslot <= cur_regslot;
          elem <= a_elem;
        end
      end

      always @(posedge data_clk)
        data <= from_port1[g] ? port_data[1] : port_data[0];

      always @(posedge clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= load_disp[g];
      end

      assign disp_valid[g] = valid;
      assign disp_seq[g*8 +: 8] = seq;
      assign disp_store[g] = store;
      assign disp_first[g] = first;
      assign disp_last[g] = last;
      assign disp_line[g*34 +: 34] = line;
      assign disp_beat[g*2 +: 2] = beat;
      assign disp_mask[g*4 +: 4] = mask;
      assign disp_reg[g*5 +: 5] = regslot;
      assign disp_elem[g*12 +: 12] = elem;
      assign disp_data[g*128 +: 128] = data;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Store slots still named by a queue

  // A beat leaving the queue now has its data read this cycle, so its slot
  // already counts as free. This saves a cycle of slot turnaround.
  always @(*) begin
    queue_slot_held = 10'd0;
    for (e = 0; e < 16; e = e + 1) begin
      if (q_valid[e] & q_store[e] & ~(send[e/4] & (head[e/4] == e[1:0])))
        queue_slot_held[q_regslot[e][3:0]] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // sent_seq

  wire [7:0] sent_seq_plus = sent_seq + 8'd1;
  reg queue_holds0;
  reg queue_holds1;

  always @(*) begin
    queue_holds0 = 1'b0;
    queue_holds1 = 1'b0;
    for (e = 0; e < 16; e = e + 1) begin
      if (q_valid[e] & (q_seq[e] == sent_seq))
        queue_holds0 = 1'b1;
      if (q_valid[e] & (q_seq[e] == sent_seq_plus))
        queue_holds1 = 1'b1;
    end
  end

  // next_seq only falls back to F at the edge after refetch_fire, so the
  // squash is treated as held through that cycle too
  wire held = squash_valid | refetch_fire;
  wire advance1 = ~queue_holds0 & ~dispatch_holds_sent[0] & ~tag_holds_sent[0] & (sent_seq != next_seq) & ~(held & (sent_seq == squash_seq));
  wire advance2 = advance1 & ~queue_holds1 & ~dispatch_holds_sent[1] & ~tag_holds_sent[1] & (sent_seq_plus != next_seq) & ~(held & (sent_seq_plus == squash_seq));

  always @(posedge clk) begin
    if (!rst_n)
      sent_seq <= 8'd0;
    else if (held & at_or_after(sent_seq, squash_seq))
      sent_seq <= squash_seq;
    else
      sent_seq <= sent_seq + {7'd0, advance1} + {7'd0, advance2};
  end

  // -------------------------------------------------------------------------
  // Checks

  always @(posedge clk) begin
    if (rst_n) begin
      for (n = 0; n < 4; n = n + 1) begin
        assert (count[n] <= 3'd4);
        assert (send_credit[n] <= 3'd4);
      end
    end
  end

endmodule
