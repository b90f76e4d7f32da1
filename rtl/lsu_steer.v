// Expansion, steering queues and the disp links of the LSU top.
//
// The expansion register takes one translated entry at a time and turns it
// into beats, two per cycle for a contiguous entry and one per cycle for a
// strided one, each written to the 4-beat queue of its bank, or for a load
// straight into the disp register when the queue is empty. A queue hands one
// beat per cycle to its bank over a credit link. Store data stays in the 8
// store data slots until its beat reaches the queue head, where one of two
// read ports picks its words into a read register a cycle before the beat is
// sent.
module lsu_steer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [255:0]  issue_data,
  input  wire          store_write,
  input  wire [2:0]    store_slot,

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

  output reg  [7:0]    queue_slot_held,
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

  genvar g;

  // -------------------------------------------------------------------------
  // Store data slots

  wire [255:0] slot_data [0:7];

  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_slot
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
  integer w;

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
  wire [9:0] word3 = cur_word + cur_stride + {cur_stride[8:0], 1'b0};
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

  // Each word position takes the last joined element that lands on it, as the
  // elements are visited in order.
  wire [3:0]  strided_mask;
  wire [11:0] strided_elem;

  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_strided_word
      wire hit0 = cur_word[1:0] == g;
      wire hit1 = join1 & (word1[1:0] == g);
      wire hit2 = join2 & (word2[1:0] == g);
      wire hit3 = join3 & (word3[1:0] == g);
      assign strided_mask[g] = hit0 | hit1 | hit2 | hit3;
      assign strided_elem[3*g +: 3] = hit3 ? elem_plus3[2:0] :
                                      hit2 ? elem_plus2[2:0] :
                                      hit1 ? elem_plus1[2:0] :
                                      hit0 ? cur_elem : 3'd0;
    end
  endgenerate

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
  integer head_queue;
  integer head_entry;
  integer room_queue;
  integer open_queue;
  integer write_queue;
  integer pointer_queue;
  integer held_entry;
  integer sent_entry;
  integer check_queue;

  always @(*) begin
    for (head_queue = 0; head_queue < 4; head_queue = head_queue + 1) begin
      h_valid[head_queue] = 1'b0;
      h_seq[head_queue] = 8'd0;
      h_store[head_queue] = 1'b0;
      h_first[head_queue] = 1'b0;
      h_last[head_queue] = 1'b0;
      h_line[head_queue] = 34'd0;
      h_beat[head_queue] = 2'd0;
      h_mask[head_queue] = 4'd0;
      h_elem[head_queue] = 12'd0;
      h_regslot[head_queue] = 5'd0;
      for (head_entry = 0; head_entry < 4; head_entry = head_entry + 1) begin
        at_head = head[head_queue] == head_entry[1:0];
        h_valid[head_queue] = h_valid[head_queue] | (at_head & q_valid[head_queue*4 + head_entry]);
        h_seq[head_queue] = h_seq[head_queue] | ({8{at_head}} & q_seq[head_queue*4 + head_entry]);
        h_store[head_queue] = h_store[head_queue] | (at_head & q_store[head_queue*4 + head_entry]);
        h_first[head_queue] = h_first[head_queue] | (at_head & q_first[head_queue*4 + head_entry]);
        h_last[head_queue] = h_last[head_queue] | (at_head & q_last[head_queue*4 + head_entry]);
        h_line[head_queue] = h_line[head_queue] | ({34{at_head}} & q_line[head_queue*4 + head_entry]);
        h_beat[head_queue] = h_beat[head_queue] | ({2{at_head}} & q_beat[head_queue*4 + head_entry]);
        h_mask[head_queue] = h_mask[head_queue] | ({4{at_head}} & q_mask[head_queue*4 + head_entry]);
        h_elem[head_queue] = h_elem[head_queue] | ({12{at_head}} & q_elem[head_queue*4 + head_entry]);
        h_regslot[head_queue] = h_regslot[head_queue] | ({5{at_head}} & q_regslot[head_queue*4 + head_entry]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Dequeue and the store data read port

  // A store beat is read one cycle ahead into read_data, and only when its
  // bank has a credit for it. No other beat of that queue can use the credit
  // in between, so the beat is always sent in the next cycle unless a squash
  // flushes it, which keeps the read off the path from the queue heads to the
  // disp registers. While the head is leaving, the read looks at the entry
  // behind it, so one queue can send a store beat every cycle. Whether the
  // head leaves is judged without the squash test: a head that a squash
  // holds back is flushed at the next edge, and the beat read for the entry
  // behind it is simply read again.
  reg [1:0]   read_valid;
  reg [1:0]   read_high;
  wire [127:0] read_data [0:1];
  reg [3:0]   read_done;

  reg [3:0]   advance;
  reg [3:0]   t_valid;
  reg [3:0]   t_store;
  reg [7:0]   t_seq     [0:3];
  reg [11:0]  t_elem    [0:3];
  reg [4:0]   t_regslot [0:3];

  // The entry behind each head is read at once beside the head, and advance
  // only chooses between the two, so it stays off the select of the queues.
  reg [3:0]   n_valid;
  reg [3:0]   n_store;
  reg [7:0]   n_seq     [0:3];
  reg [11:0]  n_elem    [0:3];
  reg [4:0]   n_regslot [0:3];
  reg         at_next;
  integer     target_queue;
  integer     target_entry;

  always @(*) begin
    for (target_queue = 0; target_queue < 4; target_queue = target_queue + 1) begin
      read_done[target_queue] = read_valid[target_queue % 2] & (read_high[target_queue % 2] == target_queue[1]);
      advance[target_queue] = h_valid[target_queue] & (send_credit[target_queue] != 3'd0) &
                              (~h_store[target_queue] | read_done[target_queue]);
      n_valid[target_queue] = 1'b0;
      n_store[target_queue] = 1'b0;
      n_seq[target_queue] = 8'd0;
      n_elem[target_queue] = 12'd0;
      n_regslot[target_queue] = 5'd0;
      for (target_entry = 0; target_entry < 4; target_entry = target_entry + 1) begin
        at_next = head[target_queue] + 2'd1 == target_entry[1:0];
        n_valid[target_queue] = n_valid[target_queue] | (at_next & q_valid[target_queue*4 + target_entry]);
        n_store[target_queue] = n_store[target_queue] | (at_next & q_store[target_queue*4 + target_entry]);
        n_seq[target_queue] = n_seq[target_queue] | ({8{at_next}} & q_seq[target_queue*4 + target_entry]);
        n_elem[target_queue] = n_elem[target_queue] | ({12{at_next}} & q_elem[target_queue*4 + target_entry]);
        n_regslot[target_queue] = n_regslot[target_queue] | ({5{at_next}} & q_regslot[target_queue*4 + target_entry]);
      end
      t_valid[target_queue] = advance[target_queue] ? n_valid[target_queue] : h_valid[target_queue];
      t_store[target_queue] = advance[target_queue] ? n_store[target_queue] : h_store[target_queue];
      t_seq[target_queue] = advance[target_queue] ? n_seq[target_queue] : h_seq[target_queue];
      t_elem[target_queue] = advance[target_queue] ? n_elem[target_queue] : h_elem[target_queue];
      t_regslot[target_queue] = advance[target_queue] ? n_regslot[target_queue] : h_regslot[target_queue];
    end
  end

  reg [3:0] occupied;
  reg [3:0] hole;
  reg [3:0] ready_to_send;
  reg [3:0] wants_read;
  reg [3:0] read_credit;
  reg [3:0] read_doomed;
  reg [3:0] send;
  reg [3:0] pop;
  // Squash compares of the queue heads and next entries. They are kept out of the
  // procedural loops below, where Yosys's reader mis-builds a function call on an
  // array element.
  wire [3:0] head_doomed;
  wire [3:0] target_doomed;
  wire [15:0] entry_doomed;

  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_queue_doom
      wire [7:0] head_distance = h_seq[g] - squash_seq;
      wire [7:0] target_distance = t_seq[g] - squash_seq;
      assign head_doomed[g] = squash_valid & (head_distance < 8'd128);
      assign target_doomed[g] = squash_valid & (target_distance < 8'd128);
    end
    for (g = 0; g < 16; g = g + 1) begin : gen_entry_doom
      wire [7:0] entry_distance = q_seq[g] - squash_seq;
      assign entry_doomed[g] = squash_valid & (entry_distance < 8'd128);
    end
  endgenerate

  integer queue;

  always @(*) begin
    for (queue = 0; queue < 4; queue = queue + 1) begin
      occupied[queue] = count[queue] != 3'd0;
      hole[queue] = occupied[queue] & ~h_valid[queue];
      ready_to_send[queue] = occupied[queue] & h_valid[queue] & (send_credit[queue] != 3'd0) & ~head_doomed[queue];
      wants_read[queue] = t_valid[queue] & t_store[queue] &
                          (advance[queue] ? count[queue] >= 3'd2 : send_credit[queue] != 3'd0);
      read_credit[queue] = ~advance[queue] | (send_credit[queue] >= 3'd2) | disp_credit[queue];
      read_doomed[queue] = target_doomed[queue];
      send[queue] = ready_to_send[queue] & (~h_store[queue] | read_done[queue]);
      pop[queue] = hole[queue] | send[queue];
    end
  end

  // Two read ports, port 0 for banks 0 and 2 and port 1 for banks 1 and 3,
  // so the two beats of a line pair, which go to neighbouring banks, never
  // wait on each other. A port takes its two banks in turn. A bank is chosen
  // without the squash test and without the credit that the bank returns in
  // this cycle, so that neither the compare nor the bank's disp_credit output
  // is on the data path. Both only decide whether the read counts. A read
  // lost this way costs the port a cycle during a squash, or when the bank
  // has no credit left for the beat.
  reg [1:0] port_turn;
  reg [1:0] port_found;
  reg [1:0] port_high;
  reg [1:0] port_bank [0:1];
  integer   port_index;

  always @(*) begin
    for (port_index = 0; port_index < 2; port_index = port_index + 1) begin
      port_found[port_index] = wants_read[port_index] | wants_read[port_index + 2];
      port_high[port_index] = wants_read[port_index + 2] & (port_turn[port_index] | ~wants_read[port_index]);
      port_bank[port_index] = {port_high[port_index], port_index[0]};
    end
  end

  // Each port picks the slot, then for every word the element named by
  // disp_elem, as one-hot AND-OR trees.
  reg [2:0]   port_slot_index;
  reg [11:0]  port_elem;
  reg [255:0] port_slot;
  reg [127:0] port_data [0:1];
  reg         port_pick;
  integer     port;
  integer     port_queue;
  integer     port_source;
  integer     port_word;

  always @(*) begin
    for (port = 0; port < 2; port = port + 1) begin
      port_slot_index = 3'd0;
      port_elem = 12'd0;
      for (port_queue = 0; port_queue < 4; port_queue = port_queue + 1) begin
        port_pick = port_bank[port] == port_queue[1:0];
        port_slot_index = port_slot_index | ({3{port_pick}} & t_regslot[port_queue][2:0]);
        port_elem = port_elem | ({12{port_pick}} & t_elem[port_queue]);
      end
      port_slot = 256'd0;
      for (port_source = 0; port_source < 8; port_source = port_source + 1)
        port_slot = port_slot | ({256{port_slot_index == port_source[2:0]}} & slot_data[port_source]);
      port_data[port] = 128'd0;
      for (port_word = 0; port_word < 4; port_word = port_word + 1) begin
        for (port_source = 0; port_source < 8; port_source = port_source + 1)
          port_data[port][32*port_word +: 32] = port_data[port][32*port_word +: 32] |
            ({32{port_elem[3*port_word +: 3] == port_source[2:0]}} & port_slot[32*port_source +: 32]);
      end
    end
  end

  genvar r;
  generate
    for (r = 0; r < 2; r = r + 1) begin : gen_read
      wire read_clk;
      reg [127:0] data;

      lsu_clock_gate u_gate_read (
        .clk(clk),
        .enable(port_found[r]),
        .test_enable(scan_en),
        .gated_clk(read_clk)
      );

      always @(posedge read_clk)
        data <= port_data[r];

      assign read_data[r] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      port_turn <= 2'd0;
      read_valid <= 2'd0;
      read_high <= 2'd0;
    end else begin
      port_turn <= port_turn ^ port_found;
      read_valid[0] <= port_found[0] & ~read_doomed[port_bank[0]] & read_credit[port_bank[0]];
      read_valid[1] <= port_found[1] & ~read_doomed[port_bank[1]] & read_credit[port_bank[1]];
      read_high <= port_high;
    end
  end

  // -------------------------------------------------------------------------
  // Expansion control

  reg [2:0] room [0:3];

  always @(*) begin
    for (room_queue = 0; room_queue < 4; room_queue = room_queue + 1)
      room[room_queue] = 3'd4 - count[room_queue] + {2'd0, pop[room_queue]};
  end

  // A load beat whose queue is empty and whose bank has a credit skips the
  // queue and goes straight into the disp register. Store beats always pass
  // the queue, whose head has the store data read ports.
  reg [3:0] open_bank;

  always @(*) begin
    for (open_queue = 0; open_queue < 4; open_queue = open_queue + 1)
      open_bank[open_queue] = (count[open_queue] == 3'd0) & (send_credit[open_queue] != 3'd0);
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
    ret_alloc_seq <= expand_seq;
    ret_alloc_reg <= expand_regslot;
    ret_alloc_splat <= expand_splat;
  end

  // -------------------------------------------------------------------------
  // Queue writes

  reg [3:0] write_a_bank;
  reg [3:0] write_b_bank;
  reg [3:0] bypass_a_bank;
  reg [3:0] bypass_b_bank;
  reg [3:0] load_disp;

  always @(*) begin
    for (write_queue = 0; write_queue < 4; write_queue = write_queue + 1) begin
      write_a_bank[write_queue] = write_a & (a_bank == write_queue[1:0]);
      write_b_bank[write_queue] = write_b & (b_bank == write_queue[1:0]);
      bypass_a_bank[write_queue] = bypass_a & (a_bank == write_queue[1:0]);
      bypass_b_bank[write_queue] = bypass_b & (b_bank == write_queue[1:0]);
      load_disp[write_queue] = send[write_queue] | bypass_a_bank[write_queue] | bypass_b_bank[write_queue];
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
    for (pointer_queue = 0; pointer_queue < 4; pointer_queue = pointer_queue + 1) begin
      if (!rst_n) begin
        head[pointer_queue] <= 2'd0;
        tail[pointer_queue] <= 2'd0;
        count[pointer_queue] <= 3'd0;
        send_credit[pointer_queue] <= 3'd4;
      end else begin
        head[pointer_queue] <= head[pointer_queue] + {1'b0, pop[pointer_queue]};
        tail[pointer_queue] <= tail[pointer_queue] + {1'b0, write_a_bank[pointer_queue]} + {1'b0, write_b_bank[pointer_queue]};
        count[pointer_queue] <= count[pointer_queue] + {2'd0, write_a_bank[pointer_queue]} + {2'd0, write_b_bank[pointer_queue]} - {2'd0, pop[pointer_queue]};
        send_credit[pointer_queue] <= send_credit[pointer_queue] - {2'd0, load_disp[pointer_queue]} + {2'd0, disp_credit[pointer_queue]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Credit refunds: flushed first beats and first beats dropped in expansion

  // The refunds are registered, so a credit comes back to dispatch one edge
  // after its line is flushed. That keeps the squash compare off the credit
  // counters.
  wire [11:0] refund_load_next;
  wire [11:0] refund_store_next;

  // Per bank, so that every count has fixed indices: Yosys's reader mis-builds a
  // read-modify-write of a part-select whose position moves with a loop index.
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_refund
      wire [3:0] flushed_entry;
      wire       lane_a_here = drop_a & a_first & (a_bank == g);
      wire       lane_b_here = drop_b & lane_first[1] & (b_bank == g);

      assign flushed_entry[0] = q_valid[4*g] & q_first[4*g] & entry_doomed[4*g];
      assign flushed_entry[1] = q_valid[4*g + 1] & q_first[4*g + 1] & entry_doomed[4*g + 1];
      assign flushed_entry[2] = q_valid[4*g + 2] & q_first[4*g + 2] & entry_doomed[4*g + 2];
      assign flushed_entry[3] = q_valid[4*g + 3] & q_first[4*g + 3] & entry_doomed[4*g + 3];

      wire [3:0] store_entry = {q_store[4*g + 3], q_store[4*g + 2], q_store[4*g + 1], q_store[4*g]};
      wire [3:0] store_flushed = flushed_entry & store_entry;
      wire [3:0] load_flushed = flushed_entry & ~store_entry;

      assign refund_store_next[3*g +: 3] = {2'd0, store_flushed[0]} + {2'd0, store_flushed[1]} +
                                           {2'd0, store_flushed[2]} + {2'd0, store_flushed[3]} +
                                           {2'd0, lane_a_here & cur_store} + {2'd0, lane_b_here & cur_store};
      assign refund_load_next[3*g +: 3] = {2'd0, load_flushed[0]} + {2'd0, load_flushed[1]} +
                                          {2'd0, load_flushed[2]} + {2'd0, load_flushed[3]} +
                                          {2'd0, lane_a_here & ~cur_store} + {2'd0, lane_b_here & ~cur_store};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      refund_load <= 12'd0;
      refund_store <= 12'd0;
    end else begin
      refund_load <= refund_load_next;
      refund_store <= refund_store_next;
    end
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
        data <= read_data[g % 2];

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

  // A head whose data is in read_data no longer needs its slot.
  always @(*) begin
    queue_slot_held = 8'd0;
    for (held_entry = 0; held_entry < 16; held_entry = held_entry + 1) begin
      if (q_valid[held_entry] & q_store[held_entry] & ~(read_done[held_entry/4] & (head[held_entry/4] == held_entry[1:0])))
        queue_slot_held[q_regslot[held_entry][2:0]] = 1'b1;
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
    for (sent_entry = 0; sent_entry < 16; sent_entry = sent_entry + 1) begin
      if (q_valid[sent_entry] & (q_seq[sent_entry] == sent_seq))
        queue_holds0 = 1'b1;
      if (q_valid[sent_entry] & (q_seq[sent_entry] == sent_seq_plus))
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
      for (check_queue = 0; check_queue < 4; check_queue = check_queue + 1) begin
        assert (count[check_queue] <= 3'd4);
        assert (send_credit[check_queue] <= 3'd4);
      end
    end
  end

endmodule
