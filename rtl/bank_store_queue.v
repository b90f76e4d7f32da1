// Store queue: one entry per store line, payload behind a clock gate per entry.
// Three stages find the oldest store that may drain and the oldest live store
// (ages from base_seq, elimination on bits 5-3, then 2-0), and a fourth adds
// base_seq back for drain_seq. An entry is freed after its last write response,
// never while a load in the forwarding stages may still read it.
module bank_store_queue #(
  parameter integer ENTRIES = 24
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,

  output wire                     free_found,
  output wire [4:0]               free_index,

  input  wire                     write_valid,
  input  wire                     write_first,
  input  wire                     write_last,
  input  wire [4:0]               write_entry,
  input  wire [7:0]               write_seq,
  input  wire [33:0]              write_line,
  input  wire [1:0]               write_beat,
  input  wire [3:0]               write_mask,

  output wire                     pick_valid,
  output wire [4:0]               pick_entry,
  output wire [33:0]              pick_line,
  output wire [15:0]              pick_mask,
  input  wire                     take_valid,
  input  wire [4:0]               take_entry,
  input  wire                     issue_valid,
  input  wire [4:0]               issue_entry,
  input  wire [1:0]               issue_beat,
  input  wire                     issue_last,
  input  wire                     write_done_valid,
  input  wire [4:0]               write_done_entry,
  input  wire [1:0]               write_done_beat,
  input  wire [4:0]               lookup_entry,
  output wire [7:0]               lookup_seq,

  input  wire [ENTRIES-1:0]       referenced,
  input  wire [ENTRIES-1:0]       invalidate,
  input  wire [7:0]               head_seq,
  input  wire [7:0]               base_seq,
  input  wire                     hold_credit,
  output reg                      credit_store,
  output reg                      drain_valid,
  output reg  [7:0]               drain_seq,

  output wire [ENTRIES-1:0]       live,
  output wire [ENTRIES*8-1:0]     seq_flat,
  output wire [ENTRIES*34-1:0]    line_flat,
  output wire [ENTRIES*16-1:0]    mask_flat
);

  reg [ENTRIES-1:0] valid;
  reg [ENTRIES-1:0] clear;
  reg [ENTRIES-1:0] complete;
  reg [ENTRIES-1:0] started;
  reg [ENTRIES-1:0] drained;
  reg [3:0]         writing [0:ENTRIES-1];

  wire [ENTRIES-1:0] freeable;
  wire [ENTRIES-1:0] free_grant;
  wire               free_any;
  wire               free_fire = free_any && !hold_credit;
  wire [4:0]         unused_free_index;
  wire [ENTRIES-1:0] unused_alloc_grant;

  wire [15:0] placed_mask = {12'd0, write_mask} << {write_beat, 2'b00};
  wire [7:0]  head_age = head_seq - base_seq;

  wire [ENTRIES-1:0]   may_drain;
  wire [ENTRIES*50-1:0] pick_payload;
  wire [ENTRIES*6-1:0] age_flat;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire write_here = write_valid && write_entry == entry;
      wire entry_clk;

      lsu_clock_gate u_gate (
        .clk(clk),
        .enable(write_here),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      // payload
      reg [33:0] line;
      reg [7:0]  seq;
      reg [15:0] mask;

      // Every beat of a line carries the same line and seq.
      always @(posedge entry_clk) begin
        line <= write_line;
        seq <= write_seq;
        mask <= write_first ? placed_mask : (mask | placed_mask);
      end

      // state
      wire [3:0] set_write = (issue_valid && issue_entry == entry) ? (4'd1 << issue_beat) : 4'd0;
      wire [3:0] done_write = (write_done_valid && write_done_entry == entry) ? (4'd1 << write_done_beat) : 4'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid[entry] <= 1'b0;
          clear[entry] <= 1'b0;
          complete[entry] <= 1'b0;
          started[entry] <= 1'b0;
          drained[entry] <= 1'b0;
          writing[entry] <= 4'd0;
        end else if (write_here && write_first) begin
          valid[entry] <= 1'b1;
          clear[entry] <= 1'b0;
          complete[entry] <= write_last;
          started[entry] <= 1'b0;
          drained[entry] <= 1'b0;
          writing[entry] <= 4'd0;
        end else begin
          if (free_fire && free_grant[entry])
            valid[entry] <= 1'b0;
          if (valid[entry] && invalidate[entry])
            clear[entry] <= 1'b1;
          if (write_here && write_last)
            complete[entry] <= 1'b1;
          if (take_valid && take_entry == entry)
            started[entry] <= 1'b1;
          if (issue_valid && issue_last && issue_entry == entry)
            drained[entry] <= 1'b1;
          writing[entry] <= (writing[entry] | set_write) & ~done_write;
        end
      end

      assign freeable[entry] = valid[entry] && !referenced[entry] && (clear[entry] || (drained[entry] && writing[entry] == 4'd0));

      wire [7:0] age = seq - base_seq;

      assign age_flat[entry*6 +: 6] = age[5:0];
      assign may_drain[entry] = live[entry] && complete[entry] && !started[entry] && age < head_age;

      assign seq_flat[entry*8 +: 8] = seq;
      assign line_flat[entry*34 +: 34] = line;
      assign mask_flat[entry*16 +: 16] = mask;
      assign pick_payload[entry*50 +: 50] = {line, mask};

      always @(posedge clk) begin
        if (rst_n && live[entry])
          assert (age < 8'd64);
        if (rst_n && valid[entry] && invalidate[entry])
          assert (!started[entry]);
      end
    end
  endgenerate

  assign live = valid & ~clear;

  bank_first_one #(.COUNT(ENTRIES), .INDEX_BITS(5)) u_free_pick (
    .request(freeable),
    .found(free_any),
    .grant(free_grant),
    .index(unused_free_index)
  );

  bank_first_one #(.COUNT(ENTRIES), .INDEX_BITS(5)) u_alloc_pick (
    .request(~valid),
    .found(free_found),
    .grant(unused_alloc_grant),
    .index(free_index)
  );

  always @(posedge clk) begin
    if (!rst_n)
      credit_store <= 1'b0;
    else
      credit_store <= free_fire || hold_credit;
  end

  // drain pick, stage 1: candidates and ages
  reg [ENTRIES-1:0]   age_drain;
  reg [ENTRIES-1:0]   age_live;
  reg [ENTRIES*6-1:0] age_value;
  reg [7:0]           age_base;

  always @(posedge clk) begin
    age_value <= age_flat;
    age_base <= base_seq;
    if (!rst_n) begin
      age_drain <= {ENTRIES{1'b0}};
      age_live <= {ENTRIES{1'b0}};
    end else begin
      age_drain <= may_drain;
      age_live <= live;
    end
  end

  // stage 2: bits 5 to 3
  wire [ENTRIES*3-1:0] age_high;
  wire [ENTRIES*3-1:0] age_low;
  wire [ENTRIES-1:0]   high_drain_alive;
  wire [ENTRIES-1:0]   high_live_alive;
  wire [2:0]           unused_high_drain_min;
  wire [2:0]           high_live_min;

  genvar slice;
  generate
    for (slice = 0; slice < ENTRIES; slice = slice + 1) begin : g_split
      assign age_high[slice*3 +: 3] = age_value[slice*6+3 +: 3];
      assign age_low[slice*3 +: 3] = age_value[slice*6 +: 3];
    end
  endgenerate

  bank_pick_min #(.COUNT(ENTRIES), .BITS(3)) u_high_drain (
    .alive_in(age_drain),
    .value(age_high),
    .alive_out(high_drain_alive),
    .minimum(unused_high_drain_min)
  );

  bank_pick_min #(.COUNT(ENTRIES), .BITS(3)) u_high_live (
    .alive_in(age_live),
    .value(age_high),
    .alive_out(high_live_alive),
    .minimum(high_live_min)
  );

  reg [ENTRIES-1:0]   high_drain;
  reg [ENTRIES-1:0]   high_live;
  reg [ENTRIES*3-1:0] high_value;
  reg [2:0]           high_minimum;
  reg [7:0]           high_base;

  always @(posedge clk) begin
    high_value <= age_low;
    high_minimum <= high_live_min;
    high_base <= age_base;
    if (!rst_n) begin
      high_drain <= {ENTRIES{1'b0}};
      high_live <= {ENTRIES{1'b0}};
    end else begin
      high_drain <= high_drain_alive;
      high_live <= high_live_alive;
    end
  end

  // stage 3: bits 2 to 0, pick
  wire [ENTRIES-1:0] low_drain_alive;
  wire [ENTRIES-1:0] unused_low_live_alive;
  wire [ENTRIES-1:0] unused_drain_grant;
  wire [2:0]         unused_low_drain_min;
  wire [2:0]         low_live_min;
  wire               low_found;
  wire [4:0]         low_index;

  bank_pick_min #(.COUNT(ENTRIES), .BITS(3)) u_low_drain (
    .alive_in(high_drain),
    .value(high_value),
    .alive_out(low_drain_alive),
    .minimum(unused_low_drain_min)
  );

  bank_pick_min #(.COUNT(ENTRIES), .BITS(3)) u_low_live (
    .alive_in(high_live),
    .value(high_value),
    .alive_out(unused_low_live_alive),
    .minimum(low_live_min)
  );

  // Strided stores can put two lines of one number in the bank, so equal
  // ages are possible and the lowest entry is taken.
  bank_first_one #(.COUNT(ENTRIES), .INDEX_BITS(5)) u_drain_pick (
    .request(low_drain_alive),
    .found(low_found),
    .grant(unused_drain_grant),
    .index(low_index)
  );

  reg       pick_found;
  reg [4:0] pick_index;
  reg       oldest_found;
  reg [5:0] oldest_age;
  reg [7:0] oldest_base;

  always @(posedge clk) begin
    pick_index <= low_index;
    oldest_age <= {high_minimum, low_live_min};
    oldest_base <= high_base;
    if (!rst_n) begin
      pick_found <= 1'b0;
      oldest_found <= 1'b0;
    end else begin
      pick_found <= low_found;
      oldest_found <= |high_live;
    end
  end

  // stage 4: drain_seq
  always @(posedge clk) begin
    drain_seq <= oldest_base + {2'b00, oldest_age};
    if (!rst_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= oldest_found;
  end

  // The pick is three edges old, so it is checked against the entry as it
  // stands now.
  assign pick_entry = pick_index;
  assign pick_valid = pick_found && live[pick_index] && !started[pick_index];
  bank_select #(.COUNT(ENTRIES), .WIDTH(50), .INDEX_BITS(5)) u_pick_payload (
    .value(pick_payload),
    .index(pick_index),
    .chosen({pick_line, pick_mask})
  );

  bank_select #(.COUNT(ENTRIES), .WIDTH(8), .INDEX_BITS(5)) u_lookup_seq (
    .value(seq_flat),
    .index(lookup_entry),
    .chosen(lookup_seq)
  );

endmodule
