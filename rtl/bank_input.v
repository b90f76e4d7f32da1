// Bank input: the 4-beat input buffer, whose places are the disp_ registers,
// and the allocate stage. Beats of a held squash are marked killed in the
// buffer and still leave it in turn, so disp_credit has a single source. A
// killed first beat returns its entry credit at allocate.
module bank_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         disp_valid,
  input  wire [7:0]   disp_seq,
  input  wire         disp_store,
  input  wire         disp_first,
  input  wire         disp_last,
  input  wire [33:0]  disp_line,
  input  wire [1:0]   disp_beat,
  input  wire [3:0]   disp_mask,
  input  wire [127:0] disp_data,
  input  wire [4:0]   disp_reg,
  input  wire [11:0]  disp_elem,
  output reg          disp_credit,

  input  wire [7:0]   sent_view,
  input  wire         squash_hold,
  input  wire         squash_kill,
  input  wire [7:0]   squash_first,
  input  wire         stall,

  input  wire         load_free_found,
  input  wire [4:0]   load_free_index,
  input  wire         store_free_found,
  input  wire [4:0]   store_free_index,

  output reg          alloc_valid,
  output wire         alloc_fire,
  output reg          alloc_store,
  output reg          alloc_first,
  output reg          alloc_last,
  output reg  [7:0]   alloc_seq,
  output reg  [33:0]  alloc_line,
  output reg  [1:0]   alloc_beat,
  output reg  [3:0]   alloc_mask,
  output reg  [127:0] alloc_data,
  output reg  [4:0]   alloc_reg,
  output reg  [11:0]  alloc_elem,
  output reg  [7:0]   alloc_snap,
  output wire [4:0]   alloc_entry,
  output wire         drop_credit_load,
  output wire         drop_credit_store,

  output wire         input_snap_valid,
  output wire [7:0]   input_snap
);

  localparam integer PLACES = 4;
  localparam integer BEAT_FIELDS = 8 + 1 + 1 + 1 + 34 + 2 + 4 + 128 + 5 + 12;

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

  // input buffer
  wire [PLACES*BEAT_FIELDS-1:0] place_flat;
  reg [7:0]             place_snap [0:PLACES-1];
  reg [PLACES-1:0]      place_killed;
  wire [PLACES-1:0]     place_dead;
  reg [1:0]             write_pointer;
  reg [1:0]             read_pointer;
  reg [2:0]             count;

  wire buffer_ready = count != 3'd0;
  wire pop = buffer_ready && (!alloc_valid || !stall);
  wire push = disp_valid;
  wire [BEAT_FIELDS-1:0] disp_fields = {disp_seq, disp_store, disp_first, disp_last, disp_line, disp_beat, disp_mask, disp_data, disp_reg, disp_elem};

  genvar place;
  generate
    for (place = 0; place < PLACES; place = place + 1) begin : g_place
      wire place_clk;

      lsu_clock_gate u_gate (
        .clk(clk),
        .enable(push && write_pointer == place),
        .test_enable(scan_en),
        .gated_clk(place_clk)
      );

      reg [BEAT_FIELDS-1:0] held_beat;

      always @(posedge place_clk)
        held_beat <= disp_fields;

      assign place_flat[place*BEAT_FIELDS +: BEAT_FIELDS] = held_beat;

      wire [7:0] held_seq = held_beat[BEAT_FIELDS-1 -: 8];

      // Every beat is checked against F for as long as the squash is held,
      // which covers the beats already here at edge 3 and those that arrive
      // later.
      assign place_dead[place] = squash_hold && at_or_after(held_seq, squash_first);

      // Clamp the carried sent_seq at a squash, so a killed beat cannot hold
      // checked_seq above F for the re-dispatched operations.
      always @(posedge clk) begin
        if (push && write_pointer == place)
          place_snap[place] <= sent_view;
        else if (squash_kill && younger(place_snap[place], squash_first))
          place_snap[place] <= squash_first;
      end

      always @(posedge clk) begin
        if (!rst_n)
          place_killed[place] <= 1'b0;
        else if (push && write_pointer == place)
          place_killed[place] <= 1'b0;
        else if (place_dead[place])
          place_killed[place] <= 1'b1;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      disp_credit <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pop};
      disp_credit <= pop;
    end
  end

  wire [BEAT_FIELDS-1:0] head_beat = place_flat[read_pointer*BEAT_FIELDS +: BEAT_FIELDS];
  wire                   head_killed = place_killed[read_pointer] || place_dead[read_pointer];

  assign input_snap_valid = buffer_ready;
  assign input_snap = place_snap[read_pointer];

  // allocate stage
  reg  alloc_killed;
  wire alloc_dead;
  wire alloc_clk;

  lsu_clock_gate u_alloc_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(alloc_clk)
  );

  always @(posedge alloc_clk)
    {alloc_seq, alloc_store, alloc_first, alloc_last, alloc_line, alloc_beat, alloc_mask, alloc_data, alloc_reg, alloc_elem} <= head_beat;

  always @(posedge clk) begin
    if (pop)
      alloc_snap <= place_snap[read_pointer];
    else if (squash_kill && younger(alloc_snap, squash_first))
      alloc_snap <= squash_first;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_killed <= 1'b0;
    end else if (pop) begin
      alloc_valid <= 1'b1;
      alloc_killed <= head_killed;
    end else if (!stall) begin
      alloc_valid <= 1'b0;
      alloc_killed <= 1'b0;
    end else if (alloc_dead) begin
      alloc_killed <= 1'b1;
    end
  end

  assign alloc_dead = alloc_killed || (squash_kill && at_or_after(alloc_seq, squash_first));
  assign alloc_fire = alloc_valid && !alloc_dead && !stall;

  // entry of the line being written
  reg [4:0] open_load;
  reg [4:0] open_store;

  assign alloc_entry = alloc_first ? (alloc_store ? store_free_index : load_free_index) : (alloc_store ? open_store : open_load);

  always @(posedge clk) begin
    if (!rst_n) begin
      open_load <= 5'd0;
      open_store <= 5'd0;
    end else if (alloc_fire && alloc_first) begin
      if (alloc_store)
        open_store <= store_free_index;
      else
        open_load <= load_free_index;
    end
  end

  assign drop_credit_load = alloc_valid && alloc_dead && !stall && alloc_first && !alloc_store;
  assign drop_credit_store = alloc_valid && alloc_dead && !stall && alloc_first && alloc_store;

  always @(posedge clk) begin
    if (rst_n && alloc_fire && alloc_first) begin
      assert (!alloc_store || store_free_found);
      assert (alloc_store || load_free_found);
    end
  end

endmodule
