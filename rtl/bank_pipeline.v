// Match, select-high and select-low stage registers that every beat passes
// through, the global stall, and the select-high decisions of a load beat:
// an L1 read for the words no older store covers and a merge slot for the
// rest. The stages move together, and a stall holds allocate as well.
module bank_pipeline (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         squash_kill,
  input  wire [7:0]   squash_first,

  input  wire         alloc_fire,
  input  wire         alloc_store,
  input  wire [7:0]   alloc_seq,
  input  wire [4:0]   alloc_entry,
  input  wire [1:0]   alloc_beat,
  input  wire [3:0]   alloc_mask,
  input  wire [33:0]  alloc_line,
  input  wire [7:0]   alloc_snap,
  output wire         stall,

  output reg          match_valid,
  output reg          match_store,
  output reg  [7:0]   match_seq,
  output reg  [1:0]   match_beat,
  output reg  [3:0]   match_mask,
  output reg  [33:0]  match_line,
  output reg  [7:0]   match_snap,

  output reg          high_valid,
  output reg  [7:0]   high_seq,
  output reg  [7:0]   high_snap,
  input  wire [3:0]   high_forward,

  output reg          low_valid,
  output reg          low_store,
  output reg  [7:0]   low_seq,
  output reg  [1:0]   low_beat,
  output reg  [33:0]  low_line,
  output reg  [7:0]   low_snap,
  output reg  [1:0]   low_slot,
  output wire         low_go,
  input  wire         read_hold,

  output wire         read_push_valid,
  output wire         read_push_space,
  output wire [35:0]  read_push_addr,
  output wire [15:0]  read_push_mask,
  output wire [7:0]   read_push_tag,
  input  wire         read_push_ok,

  output wire         slot_alloc_valid,
  output wire [3:0]   slot_read_words,
  input  wire         slot_free_found,
  input  wire [1:0]   slot_free_index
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

  function automatic younger;
    input [7:0] seq;
    input [7:0] first;
    reg [7:0] distance;
    begin
      distance = seq - first;
      younger = (distance != 8'd0) && !distance[7];
    end
  endfunction

  function automatic [7:0] clamp;
    input [7:0] snap;
    input       kill;
    input [7:0] first;
    begin
      clamp = (kill && younger(snap, first)) ? first : snap;
    end
  endfunction

  function automatic [15:0] bytes_of;
    input [3:0] words;
    begin
      bytes_of = {{4{words[3]}}, {4{words[2]}}, {4{words[1]}}, {4{words[0]}}};
    end
  endfunction

  reg [4:0]  match_entry;
  reg        high_store;
  reg        low_forwards;
  reg [4:0]  high_entry;
  reg [1:0]  high_beat;
  reg [3:0]  high_mask;
  reg [33:0] high_line;

  wire match_dead = squash_kill && at_or_after(match_seq, squash_first);
  wire high_dead = squash_kill && at_or_after(high_seq, squash_first);
  wire low_dead = squash_kill && at_or_after(low_seq, squash_first);

  // select-high decisions
  wire       high_load = high_valid && !high_store;
  wire       high_live = high_load && !high_dead;
  wire [3:0] high_read_words = high_mask & ~high_forward;
  wire [3:0] high_slot_words = high_mask & high_forward;
  wire       high_needs_read = |high_read_words;
  wire       high_needs_slot = |high_slot_words;

  // The stall ignores a squash in its kill cycle and may hold the stages one
  // cycle for a beat that dies. This keeps squash_first off every stage enable.
  wire       high_block = high_load && ((high_needs_read && !read_push_ok) || (high_needs_slot && !slot_free_found));
  wire       low_block = low_valid && !low_store && low_forwards && read_hold;

  assign stall = high_block || low_block;

  assign read_push_valid = high_live && high_needs_read && !stall;
  assign read_push_space = high_load && high_needs_read && !stall;
  assign read_push_addr = {high_line, high_beat};
  assign read_push_mask = bytes_of(high_read_words);
  assign read_push_tag = {1'b0, high_entry, high_beat};

  assign slot_alloc_valid = high_live && high_needs_slot && !stall;
  assign slot_read_words = high_read_words;

  assign low_go = low_valid && !low_store && low_forwards && !low_dead && !stall;

  // stage registers
  wire stage_clk;

  lsu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk) begin
    match_store <= alloc_store;
    match_seq <= alloc_seq;
    match_entry <= alloc_entry;
    match_beat <= alloc_beat;
    match_mask <= alloc_mask;
    match_line <= alloc_line;

    high_store <= match_store;
    high_seq <= match_seq;
    high_entry <= match_entry;
    high_beat <= match_beat;
    high_mask <= match_mask;
    high_line <= match_line;

    low_store <= high_store;
    low_seq <= high_seq;
    low_beat <= high_beat;
    low_line <= high_line;
    low_forwards <= high_needs_slot && !high_store;
    low_slot <= slot_free_index;
  end

  // Carried sent_seq values are clamped at a squash even while stalled.
  always @(posedge clk) begin
    match_snap <= clamp(stall ? match_snap : alloc_snap, squash_kill, squash_first);
    high_snap <= clamp(stall ? high_snap : match_snap, squash_kill, squash_first);
    low_snap <= clamp(stall ? low_snap : high_snap, squash_kill, squash_first);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      high_valid <= 1'b0;
      low_valid <= 1'b0;
    end else if (!stall) begin
      match_valid <= alloc_fire;
      high_valid <= match_valid && !match_dead;
      low_valid <= high_valid && !high_dead;
    end else begin
      match_valid <= match_valid && !match_dead;
      high_valid <= high_valid && !high_dead;
      low_valid <= low_valid && !low_dead;
    end
  end

endmodule
