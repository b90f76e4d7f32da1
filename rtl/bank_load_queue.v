// Load queue: one entry per load line, payload behind a clock gate per entry.
// An entry is freed once its beats are all returned, no read is out and
// checked_seq has passed it, so a late older store still finds it. Cleared
// entries wait only for their reads. Every freeable entry is freed at once,
// and a count of owed credits pulses credit_load once per cycle.
module bank_load_queue #(
  parameter integer ENTRIES = 24
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,

  output wire                        free_found,
  output wire [4:0]                  free_index,

  input  wire                        write_valid,
  input  wire                        write_first,
  input  wire                        write_last,
  input  wire [4:0]                  write_entry,
  input  wire [7:0]                  write_seq,
  input  wire [33:0]                 write_line,
  input  wire [1:0]                  write_beat,
  input  wire [3:0]                  write_mask,
  input  wire [4:0]                  write_reg,
  input  wire [11:0]                 write_elem,

  input  wire                        read_set_valid,
  input  wire [4:0]                  read_set_entry,
  input  wire [1:0]                  read_set_beat,
  input  wire                        read_done_valid,
  input  wire [4:0]                  read_done_entry,
  input  wire [1:0]                  read_done_beat,
  input  wire                        read_drop_valid,
  input  wire [4:0]                  read_drop_entry,
  input  wire [1:0]                  read_drop_beat,

  input  wire                        return_valid,
  input  wire [4:0]                  return_entry,
  input  wire [1:0]                  return_beat,
  output wire [4:0]                  lookup_reg,
  output wire [11:0]                 lookup_elem,
  output wire [3:0]                  lookup_mask,

  input  wire [ENTRIES-1:0]          invalidate,
  input  wire [7:0]                  checked_seq,
  input  wire [7:0]                  base_seq,
  input  wire                        hold_credit,
  output reg                         credit_load,

  output wire [ENTRIES-1:0]      live,
  output wire [ENTRIES-1:0]      cleared,
  output wire [ENTRIES*8-1:0]    seq_flat,
  output wire [ENTRIES*34-1:0]   line_flat,
  output wire [ENTRIES*16-1:0]   mask_flat
);

  localparam integer INDEX_BITS = $clog2(ENTRIES);

  wire [ENTRIES*5-1:0]  register_flat;
  wire [ENTRIES*48-1:0] elem_flat;

  reg [ENTRIES-1:0] valid;
  reg [ENTRIES-1:0] clear;
  reg [ENTRIES-1:0] complete;
  reg [3:0]             reading [0:ENTRIES-1];
  reg [3:0]             returned [0:ENTRIES-1];

  wire [ENTRIES-1:0] freeable;
  wire [ENTRIES-1:0] unused_alloc_grant;

  wire [15:0] placed_mask = {12'd0, write_mask} << {write_beat, 2'b00};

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
      reg [4:0]  register;
      reg [47:0] elem;
      reg [15:0] mask;

      // Every beat of a line carries the same line, seq and reg, so they are
      // written on each beat and need no enable of their own.
      always @(posedge entry_clk) begin
        line <= write_line;
        seq <= write_seq;
        register <= write_reg;
        mask <= write_first ? placed_mask : (mask | placed_mask);
        case (write_beat)
          2'd0: elem[11:0] <= write_elem;
          2'd1: elem[23:12] <= write_elem;
          2'd2: elem[35:24] <= write_elem;
          default: elem[47:36] <= write_elem;
        endcase
      end

      // state
      wire [3:0] set_read = (read_set_valid && read_set_entry == entry) ? (4'd1 << read_set_beat) : 4'd0;
      wire [3:0] done_read = (read_done_valid && read_done_entry == entry) ? (4'd1 << read_done_beat) : 4'd0;
      wire [3:0] drop_read = (read_drop_valid && read_drop_entry == entry) ? (4'd1 << read_drop_beat) : 4'd0;
      wire [3:0] set_return = (return_valid && return_entry == entry) ? (4'd1 << return_beat) : 4'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid[entry] <= 1'b0;
          clear[entry] <= 1'b0;
          complete[entry] <= 1'b0;
          reading[entry] <= 4'd0;
          returned[entry] <= 4'd0;
        end else if (write_here && write_first) begin
          valid[entry] <= 1'b1;
          clear[entry] <= 1'b0;
          complete[entry] <= write_last;
          reading[entry] <= 4'd0;
          returned[entry] <= 4'd0;
        end else begin
          if (freeable[entry])
            valid[entry] <= 1'b0;
          if (valid[entry] && invalidate[entry])
            clear[entry] <= 1'b1;
          if (write_here && write_last)
            complete[entry] <= 1'b1;
          reading[entry] <= (reading[entry] | set_read) & ~done_read & ~drop_read;
          returned[entry] <= returned[entry] | set_return;
        end
      end

      wire [3:0] present = {|mask[15:12], |mask[11:8], |mask[7:4], |mask[3:0]};
      wire [7:0] checked_distance = checked_seq - seq;
      wire       checked_past = (checked_distance != 8'd0) && !checked_distance[7];
      wire       all_returned = complete[entry] && returned[entry] == present && checked_past;

      assign freeable[entry] = valid[entry] && reading[entry] == 4'd0 && (clear[entry] || all_returned);

      assign seq_flat[entry*8 +: 8] = seq;
      assign line_flat[entry*34 +: 34] = line;
      assign mask_flat[entry*16 +: 16] = mask;
      assign register_flat[entry*5 +: 5] = register;
      assign elem_flat[entry*48 +: 48] = elem;

      wire [7:0] age = seq - base_seq;

      always @(posedge clk) begin
        if (rst_n && live[entry])
          assert (age < 8'd64);
      end
    end
  endgenerate

  assign live = valid & ~clear;
  assign cleared = valid & clear;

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
      credit_load <= 1'b0;
    end else begin
      owed <= owed_total[5:0] - {5'd0, credit_due};
      credit_load <= credit_due;
    end
  end

  always @(posedge clk) begin
    if (rst_n)
      assert (owed_total < 7'd64);
  end

  // return lookup
  wire [ENTRIES*4*12-1:0] elem_by_beat;
  wire [ENTRIES*4*4-1:0]  mask_by_beat;

  assign elem_by_beat = elem_flat;
  assign mask_by_beat = mask_flat;

  bank_select #(.COUNT(ENTRIES), .WIDTH(5), .INDEX_BITS(INDEX_BITS)) u_lookup_reg (
    .value(register_flat),
    .index(return_entry[INDEX_BITS-1:0]),
    .chosen(lookup_reg)
  );

  bank_select #(.COUNT(ENTRIES*4), .WIDTH(12), .INDEX_BITS(INDEX_BITS+2)) u_lookup_elem (
    .value(elem_by_beat),
    .index({return_entry[INDEX_BITS-1:0], return_beat}),
    .chosen(lookup_elem)
  );

  bank_select #(.COUNT(ENTRIES*4), .WIDTH(4), .INDEX_BITS(INDEX_BITS+2)) u_lookup_mask (
    .value(mask_by_beat),
    .index({return_entry[INDEX_BITS-1:0], return_beat}),
    .chosen(lookup_mask)
  );

endmodule
