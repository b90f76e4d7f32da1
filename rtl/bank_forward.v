// Store-to-load forwarding. Match compares a load beat with every store entry
// and keeps, per word, the older stores that wrote it with their distance
// (load seq - store seq). Select-high and select-low eliminate to the nearest
// one per word. The read stage then reads the store data buffer, each macro
// half on its own address, once or twice, and the data lands in the beat's
// merge slot one edge later.
module bank_forward #(
  parameter integer ENTRIES = 24
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   squash_kill,
  input  wire [7:0]             squash_first,
  input  wire                   stall,

  input  wire                   match_valid,
  input  wire                   match_store,
  input  wire [7:0]             match_seq,
  input  wire [1:0]             match_beat,
  input  wire [3:0]             match_mask,
  input  wire [33:0]            match_line,

  input  wire [ENTRIES-1:0]     store_live,
  input  wire [ENTRIES*8-1:0]   store_seq,
  input  wire [ENTRIES*34-1:0]  store_line,
  input  wire [ENTRIES*16-1:0]  store_mask,

  output wire [3:0]             high_forward,

  input  wire                   low_go,
  input  wire [7:0]             low_seq,
  input  wire [1:0]             low_beat,
  input  wire [1:0]             low_slot,
  output wire                   read_hold,

  output wire                   read_a,
  output wire [6:0]             read_a_row,
  output wire                   read_b,
  output wire [6:0]             read_b_row,

  output reg                    merge_valid,
  output reg  [1:0]             merge_slot,
  output reg  [3:0]             merge_words,
  output reg                    merge_last,

  output wire [ENTRIES-1:0]     referenced
);

  function automatic at_or_after;
    input [7:0] seq;
    input [7:0] first;
    reg [7:0] distance;
    begin
      distance = seq - first;
      at_or_after = distance < 8'd64;
    end
  endfunction

  // match
  wire               match_load = match_valid && !match_store;
  wire [ENTRIES-1:0] line_equal;
  wire [ENTRIES-1:0] candidate [0:3];
  wire [ENTRIES*6-1:0] distance_flat;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
      wire [7:0]  distance = match_seq - store_seq[entry*8 +: 8];
      wire        older = (distance != 8'd0) && distance[7:6] == 2'b00;
      wire [15:0] written = store_mask[entry*16 +: 16];
      wire [3:0]  beat_written = written[match_beat*4 +: 4];
      wire        hit = match_load && store_live[entry] && line_equal[entry] && older;

      assign line_equal[entry] = store_line[entry*34 +: 34] == match_line;
      assign distance_flat[entry*6 +: 6] = distance[5:0];
      assign candidate[0][entry] = hit && beat_written[0] && match_mask[0];
      assign candidate[1][entry] = hit && beat_written[1] && match_mask[1];
      assign candidate[2][entry] = hit && beat_written[2] && match_mask[2];
      assign candidate[3][entry] = hit && beat_written[3] && match_mask[3];
    end
  endgenerate

  // Select stages move only when not stalled. The candidates have no reset:
  // once the valid bits are reset the stages run and load zeros.
  wire stage_clk;

  lsu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  reg [ENTRIES-1:0]   high_candidate [0:3];
  reg [ENTRIES*6-1:0] high_distance;

  always @(posedge stage_clk) begin
    high_candidate[0] <= candidate[0];
    high_candidate[1] <= candidate[1];
    high_candidate[2] <= candidate[2];
    high_candidate[3] <= candidate[3];
    high_distance <= distance_flat;
  end

  assign high_forward = {|high_candidate[3], |high_candidate[2], |high_candidate[1], |high_candidate[0]};

  wire [ENTRIES*3-1:0] distance_high;
  wire [ENTRIES*3-1:0] distance_low;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_split
      assign distance_high[entry*3 +: 3] = high_distance[entry*6+3 +: 3];
      assign distance_low[entry*3 +: 3] = high_distance[entry*6 +: 3];
    end
  endgenerate

  wire [ENTRIES-1:0] high_alive [0:3];

  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_high
      wire [2:0] unused_minimum;

      bank_pick_min #(.COUNT(ENTRIES), .BITS(3)) u_pick (
        .alive_in(high_candidate[word]),
        .value(distance_high),
        .alive_out(high_alive[word]),
        .minimum(unused_minimum)
      );
    end
  endgenerate

  // select-low
  reg [ENTRIES-1:0]   low_candidate [0:3];
  reg [ENTRIES*3-1:0] low_distance;

  always @(posedge stage_clk) begin
    low_candidate[0] <= high_alive[0];
    low_candidate[1] <= high_alive[1];
    low_candidate[2] <= high_alive[2];
    low_candidate[3] <= high_alive[3];
    low_distance <= distance_low;
  end

  wire [ENTRIES-1:0] low_alive [0:3];
  wire [ENTRIES-1:0] low_grant [0:3];
  wire [3:0]         low_found;
  wire [4:0]         low_index [0:3];

  generate
    for (word = 0; word < 4; word = word + 1) begin : g_low
      wire [2:0] unused_minimum;

      bank_pick_min #(.COUNT(ENTRIES), .BITS(3)) u_pick (
        .alive_in(low_candidate[word]),
        .value(low_distance),
        .alive_out(low_alive[word]),
        .minimum(unused_minimum)
      );

      bank_first_one #(.COUNT(ENTRIES), .INDEX_BITS(5)) u_encode (
        .request(low_alive[word]),
        .found(low_found[word]),
        .grant(low_grant[word]),
        .index(low_index[word])
      );
    end
  endgenerate

  // read stage
  reg               read_valid;
  reg               read_phase;
  reg [3:0]         read_forward;
  reg [4:0]         read_index [0:3];
  reg               read_same_low;
  reg               read_same_high;
  reg [1:0]         read_slot;
  reg [1:0]         read_beat;
  reg [7:0]         read_seq;
  reg [ENTRIES-1:0] read_referenced;

  wire read_dead = squash_kill && at_or_after(read_seq, squash_first);
  wire second_low = read_forward[0] && read_forward[1] && !read_same_low;
  wire second_high = read_forward[2] && read_forward[3] && !read_same_high;
  wire read_double = second_low || second_high;
  wire read_active = read_valid && !read_dead;

  wire read_busy_next = read_active && !read_phase && read_double;

  // A beat that dies in the read stage still reads the macros and holds
  // select-low, because the squash compare is too late for the port enables
  // and the stall. Only its merge write is dropped.
  assign read_hold = read_valid && !read_phase && read_double;
  assign read_a = read_valid && (read_phase ? second_low : (read_forward[0] || read_forward[1]));
  assign read_b = read_valid && (read_phase ? second_high : (read_forward[2] || read_forward[3]));
  assign read_a_row = {(read_phase || !read_forward[0]) ? read_index[1] : read_index[0], read_beat};
  assign read_b_row = {(read_phase || !read_forward[2]) ? read_index[3] : read_index[2], read_beat};

  wire [3:0] first_words = {read_forward[3] && (!read_forward[2] || read_same_high), read_forward[2], read_forward[1] && (!read_forward[0] || read_same_low), read_forward[0]};
  wire [3:0] second_words = {second_high, 1'b0, second_low, 1'b0};

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_phase <= 1'b0;
    end else if (read_busy_next) begin
      read_phase <= 1'b1;
    end else begin
      read_valid <= low_go;
      read_phase <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (low_go) begin
      read_forward <= low_found;
      read_index[0] <= low_index[0];
      read_index[1] <= low_index[1];
      read_index[2] <= low_index[2];
      read_index[3] <= low_index[3];
      read_same_low <= |(low_grant[0] & low_grant[1]);
      read_same_high <= |(low_grant[2] & low_grant[3]);
      read_slot <= low_slot;
      read_beat <= low_beat;
      read_seq <= low_seq;
      read_referenced <= low_grant[0] | low_grant[1] | low_grant[2] | low_grant[3];
    end
  end

  // merge capture, the cycle after the macro read
  always @(posedge clk) begin
    merge_slot <= read_slot;
    merge_words <= read_phase ? second_words : first_words;
    merge_last <= !read_busy_next;
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= read_active;
  end

  // stores a load in flight may still read
  wire [ENTRIES-1:0] match_referenced = match_load ? (line_equal & store_live) : {ENTRIES{1'b0}};

  assign referenced = match_referenced
                    | high_candidate[0] | high_candidate[1] | high_candidate[2] | high_candidate[3]
                    | low_candidate[0] | low_candidate[1] | low_candidate[2] | low_candidate[3]
                    | (read_valid ? read_referenced : {ENTRIES{1'b0}});

  always @(posedge clk) begin
    if (rst_n && low_go) begin
      assert ((low_alive[0] & ~low_grant[0]) == {ENTRIES{1'b0}});
      assert ((low_alive[2] & ~low_grant[2]) == {ENTRIES{1'b0}});
    end
  end

endmodule
