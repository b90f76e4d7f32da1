// Ordering check. Match compares a store beat with every load entry and keeps
// the younger loads of the line that have a word of the beat in their mask,
// with their distance (load seq - store seq). The select stages eliminate to
// the smallest distance, V1 adds it back to the store's number, and V2 holds
// the violation for the fault register.
module bank_order #(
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

  input  wire [ENTRIES-1:0]     load_live,
  input  wire [ENTRIES*8-1:0]   load_seq,
  input  wire [ENTRIES*34-1:0]  load_line,
  input  wire [ENTRIES*16-1:0]  load_mask,

  input  wire                   low_valid,
  input  wire                   low_store,
  input  wire [7:0]             low_seq,
  input  wire [33:0]            low_line,
  input  wire [7:0]             low_snap,

  output reg                    sum_valid,
  output reg  [7:0]             sum_snap,
  output reg                    violation_valid,
  output reg                    violation_hit,
  output reg  [7:0]             violation_seq,
  output reg  [33:0]            violation_line,
  output reg  [7:0]             violation_snap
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

  // match
  wire                 match_check = match_valid && match_store;
  wire [ENTRIES-1:0]   candidate;
  wire [ENTRIES*6-1:0] distance_flat;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
      wire [7:0]  distance = load_seq[entry*8 +: 8] - match_seq;
      wire        later = (distance != 8'd0) && distance[7:6] == 2'b00;
      wire [15:0] touched = load_mask[entry*16 +: 16];
      wire [3:0]  beat_touched = touched[match_beat*4 +: 4];
      wire        line_equal = load_line[entry*34 +: 34] == match_line;

      assign distance_flat[entry*6 +: 6] = distance[5:0];
      assign candidate[entry] = match_check && load_live[entry] && line_equal && later && |(beat_touched & match_mask);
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

  // select-high
  reg [ENTRIES-1:0]   high_candidate;
  reg [ENTRIES*6-1:0] high_distance;

  always @(posedge stage_clk) begin
    high_candidate <= candidate;
    high_distance <= distance_flat;
  end

  wire [ENTRIES*3-1:0] distance_high;
  wire [ENTRIES*3-1:0] distance_low;
  wire [ENTRIES-1:0]   high_alive;
  wire [2:0]           high_minimum;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_split
      assign distance_high[entry*3 +: 3] = high_distance[entry*6+3 +: 3];
      assign distance_low[entry*3 +: 3] = high_distance[entry*6 +: 3];
    end
  endgenerate

  bank_pick_min #(.COUNT(ENTRIES), .BITS(3)) u_high (
    .alive_in(high_candidate),
    .value(distance_high),
    .alive_out(high_alive),
    .minimum(high_minimum)
  );

  // select-low
  reg [ENTRIES-1:0]   low_candidate;
  reg [ENTRIES*3-1:0] low_distance;
  reg [2:0]           low_high_minimum;

  always @(posedge stage_clk) begin
    low_candidate <= high_alive;
    low_distance <= distance_low;
    low_high_minimum <= high_minimum;
  end

  wire [ENTRIES-1:0] unused_low_alive;
  wire [2:0]         low_minimum;

  bank_pick_min #(.COUNT(ENTRIES), .BITS(3)) u_low (
    .alive_in(low_candidate),
    .value(low_distance),
    .alive_out(unused_low_alive),
    .minimum(low_minimum)
  );

  // V1: distance back to a sequence number
  reg        sum_hit;
  reg [7:0]  sum_seq;
  reg [5:0]  sum_distance;
  reg [33:0] sum_line;

  wire low_dead = squash_kill && at_or_after(low_seq, squash_first);
  wire sum_dead = squash_kill && at_or_after(sum_seq, squash_first);

  always @(posedge stage_clk) begin
    sum_hit <= |low_candidate;
    sum_seq <= low_seq;
    sum_distance <= {low_high_minimum, low_minimum};
    sum_line <= low_line;
  end

  always @(posedge clk) begin
    sum_snap <= (!stall && low_valid && low_store) ? clamp(low_snap, squash_kill, squash_first) : clamp(sum_snap, squash_kill, squash_first);
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= !stall && low_valid && low_store && !low_dead;
  end

  // V2: violation for the fault register
  always @(posedge clk) begin
    violation_seq <= sum_seq + {2'b00, sum_distance};
    violation_line <= sum_line;
    violation_snap <= clamp(sum_snap, squash_kill, squash_first);
    if (!rst_n) begin
      violation_valid <= 1'b0;
      violation_hit <= 1'b0;
    end else begin
      violation_valid <= sum_valid && !sum_dead;
      violation_hit <= sum_valid && !sum_dead && sum_hit;
    end
  end

endmodule
