// Squash and faults. The squash-input register takes squash_valid/squash_seq
// at edge 3, and at edge 4 every entry and in-flight beat at or after F is
// cleared or killed. The fault register keeps the oldest fault of the bank.
// A read error goes into it straight from the L1 response pins, so the
// comparison with the current fault is made per load entry ahead of the
// response and only a multiplexer by the tag remains on the pin path.
module bank_squash #(
  parameter integer ENTRIES = 24
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire                   squash_valid,
  input  wire [7:0]             squash_seq,
  input  wire [7:0]             head_seq,
  input  wire [7:0]             base_seq,
  input  wire [7:0]             sent_seq,

  output reg                    squash_hold,
  output reg  [7:0]             squash_first,
  output reg                    squash_kill,
  output wire [ENTRIES-1:0]     load_invalidate,
  output wire [ENTRIES-1:0]     store_invalidate,

  input  wire [ENTRIES-1:0]     load_live,
  input  wire [ENTRIES*8-1:0]   load_seq,
  input  wire [ENTRIES*34-1:0]  load_line,
  input  wire [ENTRIES-1:0]     store_live,
  input  wire [ENTRIES*8-1:0]   store_seq,

  input  wire                   violation_hit,
  input  wire [7:0]             violation_seq,
  input  wire [33:0]            violation_line,

  input  wire                   l1_rsp_valid,
  input  wire                   l1_rsp_ready,
  input  wire                   l1_rsp_write,
  input  wire [$clog2(ENTRIES)-1:0] l1_rsp_entry,
  input  wire                   l1_rsp_error,

  output reg                    fault_valid,
  output reg  [7:0]             fault_seq,
  output reg  [1:0]             fault_cause,
  output reg  [33:0]            fault_line,

  input  wire                   violation_valid,
  input  wire [7:0]             violation_snap,
  input  wire                   sum_valid,
  input  wire [7:0]             sum_snap,
  input  wire                   low_valid,
  input  wire [7:0]             low_snap,
  input  wire                   high_valid,
  input  wire [7:0]             high_snap,
  input  wire                   match_valid,
  input  wire [7:0]             match_snap,
  input  wire                   alloc_valid,
  input  wire [7:0]             alloc_snap,
  input  wire                   input_snap_valid,
  input  wire [7:0]             input_snap,
  output wire [7:0]             sent_view,
  output reg  [7:0]             checked_seq
);

  /* verilator lint_off UNUSEDPARAM */
  `include "lsu_defs.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam integer INDEX_BITS = $clog2(ENTRIES);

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

  // a is older than b
  function automatic older;
    input [7:0] a;
    input [7:0] b;
    reg [7:0] distance;
    begin
      distance = b - a;
      older = (distance != 8'd0) && distance[7:6] == 2'b00;
    end
  endfunction

  // squash-input register
  always @(posedge clk) begin
    squash_first <= squash_seq;
    if (!rst_n) begin
      squash_hold <= 1'b0;
      squash_kill <= 1'b0;
    end else begin
      squash_hold <= squash_valid;
      squash_kill <= squash_valid && (!squash_hold || squash_seq != squash_first);
    end
  end

  // invalidation, one subtractor per entry
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_invalidate
      assign load_invalidate[entry] = squash_kill && at_or_after(load_seq[entry*8 +: 8], squash_first);
      assign store_invalidate[entry] = squash_kill && at_or_after(store_seq[entry*8 +: 8], squash_first);
    end
  endgenerate

  // current fault against a new violation
  wire keep = fault_valid && !(squash_kill && at_or_after(fault_seq, squash_first));
  wire violation_counts = violation_hit && !(squash_hold && at_or_after(violation_seq, squash_first));
  wire violation_wins = violation_counts && (!keep || older(violation_seq, fault_seq));
  wire best_valid = keep || violation_counts;
  wire [7:0] best_seq = violation_wins ? violation_seq : fault_seq;

  // read error from the pins, compared per entry beforehand
  wire [ENTRIES-1:0] error_wins;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_error
      wire [7:0] seq = load_seq[entry*8 +: 8];
      assign error_wins[entry] = load_live[entry] && !load_invalidate[entry] && (!best_valid || older(seq, best_seq));
    end
  endgenerate

  wire [INDEX_BITS-1:0] error_entry = l1_rsp_entry;
  wire                  error_take = l1_rsp_valid && l1_rsp_ready && l1_rsp_error && !l1_rsp_write && error_wins[error_entry];
  wire [7:0] error_seq;
  wire [33:0] error_line;
  wire [ENTRIES*42-1:0] error_payload;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_payload
      assign error_payload[entry*42 +: 42] = {load_seq[entry*8 +: 8], load_line[entry*34 +: 34]};
    end
  endgenerate

  bank_select #(.COUNT(ENTRIES), .WIDTH(42), .INDEX_BITS(INDEX_BITS)) u_error_payload (
    .value(error_payload),
    .index(error_entry),
    .chosen({error_seq, error_line})
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
      fault_seq <= 8'd0;
      fault_cause <= 2'd0;
      fault_line <= 34'd0;
    end else if (error_take) begin
      fault_valid <= 1'b1;
      fault_seq <= error_seq;
      fault_cause <= CAUSE_L1_ERROR;
      fault_line <= error_line;
    end else if (violation_wins) begin
      fault_valid <= 1'b1;
      fault_seq <= violation_seq;
      fault_cause <= CAUSE_ORDER;
      fault_line <= violation_line;
    end else begin
      fault_valid <= keep;
    end
  end

  // checked_seq: the value carried by the oldest beat not yet checked
  assign sent_view = (squash_hold && younger(sent_seq, squash_first)) ? squash_first : sent_seq;

  wire [7:0] oldest_snap = violation_valid ? violation_snap
                         : sum_valid ? sum_snap
                         : low_valid ? low_snap
                         : high_valid ? high_snap
                         : match_valid ? match_snap
                         : alloc_valid ? alloc_snap
                         : input_snap_valid ? input_snap
                         : sent_view;

  always @(posedge clk) begin
    if (!rst_n)
      checked_seq <= 8'd0;
    else
      checked_seq <= (squash_hold && younger(oldest_snap, squash_first)) ? squash_first : oldest_snap;
  end

  // checks
  reg       kill_seen;
  reg [7:0] kill_seq;

  always @(posedge clk) begin
    kill_seq <= squash_first;
    if (!rst_n)
      kill_seen <= 1'b0;
    else
      kill_seen <= squash_kill;
  end

  integer index;

  always @(posedge clk) begin
    if (rst_n && kill_seen) begin
      for (index = 0; index < ENTRIES; index = index + 1) begin
        assert (!(load_live[index] && at_or_after(load_seq[index*8 +: 8], kill_seq)));
        assert (!(store_live[index] && at_or_after(store_seq[index*8 +: 8], kill_seq)));
      end
    end
    if (rst_n && error_take)
      assert ((error_seq - base_seq) >= (head_seq - base_seq));
    if (rst_n && violation_wins && !error_take)
      assert ((violation_seq - base_seq) >= (head_seq - base_seq));
  end

endmodule
