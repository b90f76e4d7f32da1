// Store queue: one entry per store line, payload behind a clock gate per entry.
// Three stages find the oldest store that may drain and the oldest live store
// (ages from base_seq, elimination on bits 5-3, then 2-0), and a fourth adds
// base_seq back for drain_seq. An entry is freed after its last write response,
// never while a load in the forwarding stages may still read it, and its
// credit joins a count that pulses credit_store once per cycle.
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
  input  wire [$clog2(ENTRIES)-1:0] lookup_entry,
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
  output wire [ENTRIES-1:0]       forwardable,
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
  wire [ENTRIES-1:0] unused_alloc_grant;

  wire [15:0] placed_mask = {12'd0, write_mask} << {write_beat, 2'b00};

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
          if (freeable[entry])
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
      // Older than head_seq. Both lie within 64 of base_seq, so the distance
      // from the entry to head_seq is between 1 and 64.
      wire [7:0] head_distance = head_seq - seq;

      assign may_drain[entry] = live[entry] && complete[entry] && !started[entry] && head_distance != 8'd0 && head_distance <= 8'd64;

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

  // A drained store has all its writes in the request queue or beyond, so a
  // load that reads L1 later queues behind them. Forwarding skips it, because
  // a younger store to the same word may already have been written and freed
  // while this one still waits for its responses.
  assign forwardable = live & ~drained;

  bank_first_one #(.COUNT(ENTRIES), .INDEX_BITS(5)) u_alloc_pick (
    .request(~valid),
    .found(free_found),
    .grant(unused_alloc_grant),
    .index(free_index)
  );

  // owed credits
  reg [5:0] owed;
  reg [5:0] freed_count;
  integer   index;

  always @* begin
    freed_count = 6'd0;
    for (index = 0; index < ENTRIES; index = index + 1)
      freed_count = freed_count + {5'd0, freeable[index]};
  end

  wire       credit_due = owed != 6'd0 || freeable != {ENTRIES{1'b0}} || hold_credit;
  wire [6:0] owed_total = {1'b0, owed} + {1'b0, freed_count} + {6'd0, hold_credit};

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= 6'd0;
      credit_store <= 1'b0;
    end else begin
      owed <= owed_total[5:0] - {5'd0, credit_due};
      credit_store <= credit_due;
    end
  end

  always @(posedge clk) begin
    if (rst_n)
      assert (owed_total < 7'd64);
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
  wire [ENTRIES-1:0] low_grant;
  wire [2:0]         unused_low_drain_min;
  wire [2:0]         low_live_min;
  wire               unused_low_found;
  wire [4:0]         unused_low_index;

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
  // ages are possible and the lowest entry is taken. The pick is kept one-hot
  // and encoded only where it is used.
  bank_first_one #(.COUNT(ENTRIES), .INDEX_BITS(5)) u_drain_pick (
    .request(low_drain_alive),
    .found(unused_low_found),
    .grant(low_grant),
    .index(unused_low_index)
  );

  reg [ENTRIES-1:0] pick_grant;
  reg               oldest_found;
  reg [5:0]         oldest_age;
  reg [7:0]         oldest_base;

  always @(posedge clk) begin
    oldest_age <= {high_minimum, low_live_min};
    oldest_base <= high_base;
    if (!rst_n) begin
      pick_grant <= {ENTRIES{1'b0}};
      oldest_found <= 1'b0;
    end else begin
      pick_grant <= low_grant;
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
  reg [4:0]  pick_index;
  reg [49:0] pick_chosen;

  integer    position;

  always @* begin
    pick_index = 5'd0;
    pick_chosen = 50'd0;
    for (position = 0; position < ENTRIES; position = position + 1) begin
      if (pick_grant[position])
        pick_index = pick_index | position[4:0];
      pick_chosen = pick_chosen | ({50{pick_grant[position]}} & pick_payload[position*50 +: 50]);
    end
  end

  assign pick_entry = pick_index;
  assign pick_valid = |(pick_grant & live & ~started);
  assign pick_line = pick_chosen[49:16];
  assign pick_mask = pick_chosen[15:0];

  bank_select #(.COUNT(ENTRIES), .WIDTH(8), .INDEX_BITS($clog2(ENTRIES))) u_lookup_seq (
    .value(seq_flat),
    .index(lookup_entry),
    .chosen(lookup_seq)
  );

endmodule
