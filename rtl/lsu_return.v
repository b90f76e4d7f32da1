// A load gets a 256-bit image slot when expansion takes its first entry.
// Beats from the banks are merged into the slots by two ports, straight from
// the ret_ pins when the port is free and through a four-place buffer per bank
// when it is not. A complete image reads the old register value on rf_rd and
// writes the image on rf_wr at the next edge, while the old value goes from
// the pins into the history buffer. Restores share the rf_wr register.
module lsu_return (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // image requests from expansion
  input  wire         ret_alloc_valid,
  input  wire [7:0]   ret_alloc_seq,
  input  wire [4:0]   ret_alloc_reg,
  input  wire         ret_alloc_splat,
  output reg          ret_ready,
  output reg          ret_spare,

  // banks, n at field n
  input  wire [3:0]   ret_valid,
  input  wire [31:0]  ret_seq,
  input  wire [19:0]  ret_reg,
  input  wire [15:0]  ret_mask,
  input  wire [47:0]  ret_elem,
  input  wire [511:0] ret_data,
  output reg  [3:0]   ret_credit,

  // squash and history
  input  wire         squash_valid,
  input  wire [7:0]   squash_seq,
  input  wire         fault_seen,
  input  wire         restore_due,
  input  wire         history_busy,
  input  wire         restore_valid,
  input  wire [4:0]   restore_reg,
  input  wire [255:0] restore_data,
  output reg          capture_valid,
  output reg  [7:0]   capture_seq,
  output reg  [4:0]   capture_reg,

  // register file
  output reg          rf_rd_valid,
  output reg  [4:0]   rf_rd_reg,
  output reg          rf_wr_valid,
  output reg  [4:0]   rf_wr_reg,
  output reg  [255:0] rf_wr_data,
  output reg          rf_wr_restore,

  output reg          wb_issued_valid,
  output reg  [7:0]   wb_issued_seq,
  output reg  [4:0]   wb_issued_reg
);

  localparam integer SLOTS = 16;
  localparam integer SLOT_BITS = 4;

  integer s;
  integer e;
  integer b;
  integer w;
  integer k;

  reg  [SLOTS-1:0]     slot_valid;
  reg  [SLOTS-1:0]     slot_splat;
  reg  [7:0]           slot_seq [0:SLOTS-1];
  reg  [4:0]           slot_reg [0:SLOTS-1];
  reg  [7:0]           slot_received [0:SLOTS-1];

  reg  [SLOT_BITS-1:0] read_slot;
  reg  [7:0]           read_seq;

  // Numbers at or after F lie less than 64 above it, because every live
  // number is within 64 of base_seq.
  wire [3:0]           arrival_dropped;
  wire [SLOTS-1:0]     slot_squashed;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [7:0] distance;

      assign distance = ret_seq[8 * bank +: 8] - squash_seq;
      assign arrival_dropped[bank] = squash_valid && distance < 8'd64;
    end
  endgenerate

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot_squash
      wire [7:0] distance;

      assign distance = slot_seq[slot] - squash_seq;
      assign slot_squashed[slot] = squash_valid && distance < 8'd64;
    end
  endgenerate

  // slot of each arriving beat
  reg  [SLOT_BITS-1:0] arrival_slot [0:3];
  reg  [3:0]           arrival_found;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      arrival_slot[b] = {SLOT_BITS{1'b0}};
      arrival_found[b] = 1'b0;
      for (s = 0; s < SLOTS; s = s + 1) begin
        if (slot_valid[s] && slot_seq[s] == ret_seq[8 * b +: 8]) begin
          arrival_slot[b] = s[SLOT_BITS-1:0];
          arrival_found[b] = 1'b1;
        end
      end
    end
  end

  wire [3:0]           arrival_live = ret_valid & arrival_found & ~arrival_dropped;

  // Return buffers, four places per bank as the bank has four credits. A beat
  // is buffered only when its port is taken or the buffer already holds one.
  // A buffered beat is dead when its slot has been freed by a squash.
  reg  [15:0]          entry_live;
  reg  [SLOT_BITS-1:0] entry_slot [0:15];
  reg  [1:0]           write_pointer [0:3];
  reg  [1:0]           read_pointer [0:3];
  reg  [2:0]           entry_count [0:3];
  wire [3:0]           entry_mask [0:15];
  wire [11:0]          entry_elem [0:15];
  wire [127:0]         entry_data [0:15];
  reg  [3:0]           push;

  genvar entry;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_buffer
      for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
        wire          entry_clk;
        reg  [3:0]    mask;
        reg  [11:0]   elem;
        reg  [127:0]  data;

        lsu_clock_gate u_gate (
          .clk(clk),
          .enable(push[bank] && write_pointer[bank] == entry),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
          mask <= ret_mask[4 * bank +: 4];
          elem <= ret_elem[12 * bank +: 12];
          data <= ret_data[128 * bank +: 128];
        end

        assign entry_mask[4 * bank + entry] = mask;
        assign entry_elem[4 * bank + entry] = elem;
        assign entry_data[4 * bank + entry] = data;
      end
    end
  endgenerate

  // what each bank offers the ports: its buffer head, or else the beat on
  // the pins
  reg  [3:0]           buffered;
  reg  [3:0]           offer_valid;
  reg  [3:0]           offer_live;
  reg  [SLOT_BITS-1:0] offer_slot [0:3];
  reg  [3:0]           offer_mask [0:3];
  reg  [11:0]          offer_elem [0:3];
  reg  [127:0]         offer_data [0:3];
  reg  [3:0]           head_index;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      head_index = {b[1:0], read_pointer[b]};
      buffered[b] = entry_count[b] != 3'd0;
      if (buffered[b]) begin
        offer_valid[b] = 1'b1;
        offer_slot[b] = entry_slot[head_index];
        offer_live[b] = entry_live[head_index] && slot_valid[entry_slot[head_index]];
        offer_mask[b] = entry_mask[head_index];
        offer_elem[b] = entry_elem[head_index];
        offer_data[b] = entry_data[head_index];
      end else begin
        offer_valid[b] = ret_valid[b];
        offer_slot[b] = arrival_slot[b];
        offer_live[b] = arrival_live[b];
        offer_mask[b] = ret_mask[4 * b +: 4];
        offer_elem[b] = ret_elem[12 * b +: 12];
        offer_data[b] = ret_data[128 * b +: 128];
      end
    end
  end

  // Two merge ports. Even slots are written only by port 0 and odd slots
  // only by port 1, so a slot element needs no input multiplexer. Each port
  // takes one beat per cycle, banks in turn.
  reg  [1:0]           turn [0:1];
  reg  [1:0]           port_bank [0:1];
  reg  [1:0]           port_valid;
  reg  [3:0]           merged;
  reg  [1:0]           candidate_bank;

  always @(*) begin
    merged = 4'd0;
    for (k = 0; k < 2; k = k + 1) begin
      port_valid[k] = 1'b0;
      port_bank[k] = 2'd0;
      for (b = 3; b >= 0; b = b - 1) begin
        candidate_bank = turn[k] + b[1:0];
        if (offer_live[candidate_bank] && offer_slot[candidate_bank][0] == k[0]) begin
          port_valid[k] = 1'b1;
          port_bank[k] = candidate_bank;
        end
      end
      if (port_valid[k]) begin
        merged[port_bank[k]] = 1'b1;
      end
    end
  end

  // A beat leaves its bank's place when it is merged or dead, and each leave
  // returns one credit. Only one of head and pins can leave in a cycle.
  reg  [3:0]           leave;
  reg  [3:0]           pop;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      leave[b] = offer_valid[b] && (merged[b] || !offer_live[b]);
      pop[b] = buffered[b] && leave[b];
      push[b] = ret_valid[b] && (buffered[b] || (offer_live[b] && !merged[b]));
    end
  end

  // port aligners: word w of the beat goes to element elem[3w+2:3w]
  reg  [SLOT_BITS-1:0] port_slot [0:1];
  reg  [511:0]         aligned;
  reg  [15:0]          element_hit;
  reg  [3:0]           beat_mask;
  reg  [11:0]          beat_elem;
  reg  [127:0]         beat_data;

  always @(*) begin
    aligned = 512'd0;
    element_hit = 16'd0;
    for (k = 0; k < 2; k = k + 1) begin
      port_slot[k] = offer_slot[port_bank[k]];
      beat_mask = offer_mask[port_bank[k]];
      beat_elem = offer_elem[port_bank[k]];
      beat_data = offer_data[port_bank[k]];
      for (w = 0; w < 4; w = w + 1) begin
        for (e = 0; e < 8; e = e + 1) begin
          if (port_valid[k] && beat_mask[w] && beat_elem[3 * w +: 3] == e[2:0]) begin
            aligned[256 * k + 32 * e +: 32] = aligned[256 * k + 32 * e +: 32] | beat_data[32 * w +: 32];
            element_hit[8 * k + e] = 1'b1;
          end
        end
      end
    end
  end

  // slot element writes
  reg  [8*SLOTS-1:0]   element_write;

  always @(*) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      for (e = 0; e < 8; e = e + 1) begin
        element_write[8 * s + e] = port_slot[s % 2] == s[SLOT_BITS-1:0] && element_hit[8 * (s % 2) + e];
      end
    end
  end

  // image elements, each behind its own clock gate
  wire [256*SLOTS-1:0] image;

  genvar element;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      for (element = 0; element < 8; element = element + 1) begin : g_element
        wire       element_clk;
        reg [31:0] word;

        lsu_clock_gate u_gate (
          .clk(clk),
          .enable(element_write[8 * slot + element]),
          .test_enable(scan_en),
          .gated_clk(element_clk)
        );

        always @(posedge element_clk) begin
          word <= aligned[256 * (slot % 2) + 32 * element +: 32];
        end

        assign image[256 * slot + 32 * element +: 32] = word;
      end
    end
  endgenerate

  // return buffer state
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_live <= 16'd0;
      for (b = 0; b < 4; b = b + 1) begin
        write_pointer[b] <= 2'd0;
        read_pointer[b] <= 2'd0;
        entry_count[b] <= 3'd0;
      end
      for (k = 0; k < 16; k = k + 1) begin
        entry_slot[k] <= {SLOT_BITS{1'b0}};
      end
      turn[0] <= 2'd0;
      turn[1] <= 2'd0;
      ret_credit <= 4'd0;
    end else begin
      for (k = 0; k < 16; k = k + 1) begin
        if (!slot_valid[entry_slot[k]]) begin
          entry_live[k] <= 1'b0;
        end
      end
      for (b = 0; b < 4; b = b + 1) begin
        if (push[b]) begin
          entry_live[{b[1:0], write_pointer[b]}] <= arrival_live[b];
          entry_slot[{b[1:0], write_pointer[b]}] <= arrival_slot[b];
          write_pointer[b] <= write_pointer[b] + 2'd1;
        end
        if (pop[b]) begin
          read_pointer[b] <= read_pointer[b] + 2'd1;
        end
        entry_count[b] <= entry_count[b] + {2'd0, push[b]} - {2'd0, pop[b]};
      end
      for (k = 0; k < 2; k = k + 1) begin
        if (port_valid[k]) begin
          turn[k] <= port_bank[k] + 2'd1;
        end
      end
      ret_credit <= leave;
    end
  end

  // slot allocation, alternating between the two port groups
  reg                  allocate_odd;
  reg  [SLOT_BITS-1:0] free_slot;
  reg                  free_found;
  reg  [SLOT_BITS-1:0] other_slot;
  reg                  other_found;

  always @(*) begin
    free_slot = {SLOT_BITS{1'b0}};
    free_found = 1'b0;
    other_slot = {SLOT_BITS{1'b0}};
    other_found = 1'b0;
    for (s = SLOTS - 1; s >= 0; s = s - 1) begin
      if (!slot_valid[s] && (s % 2 == 1) == allocate_odd) begin
        free_slot = s[SLOT_BITS-1:0];
        free_found = 1'b1;
      end
      if (!slot_valid[s] && (s % 2 == 1) != allocate_odd) begin
        other_slot = s[SLOT_BITS-1:0];
        other_found = 1'b1;
      end
    end
    if (!free_found) begin
      free_slot = other_slot;
      free_found = other_found;
    end
  end

  // writeback pick
  reg  [SLOTS-1:0]     complete;
  reg  [SLOT_BITS-1:0] pick_slot;
  reg                  pick_found;
  wire                 pick_held;
  wire                 pick;

  always @(*) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      complete[s] = slot_valid[s] &&
                    (slot_received[s] == 8'hff || (slot_splat[s] && slot_received[s] != 8'h00)) &&
                    !slot_squashed[s];
    end
    pick_slot = {SLOT_BITS{1'b0}};
    pick_found = 1'b0;
    for (s = SLOTS - 1; s >= 0; s = s - 1) begin
      if (complete[s]) begin
        pick_slot = s[SLOT_BITS-1:0];
        pick_found = 1'b1;
      end
    end
  end

  // Hold picks while a fault is on the inputs, while restores are due and
  // while a restore read is in the history pipeline, whose rf_wr slot
  // would otherwise meet the writeback.
  assign pick_held = fault_seen || (squash_valid && restore_due) || history_busy;
  assign pick = pick_found && !pick_held;

  // A write is dropped when its load is squashed by then.
  wire [7:0]           read_distance = read_seq - squash_seq;
  wire                 write_keep = rf_rd_valid && !(squash_valid && read_distance < 8'd64);

  // slot state
  reg  [SLOTS-1:0]     valid_next;

  always @(*) begin
    valid_next = slot_valid;
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (slot_squashed[s]) begin
        valid_next[s] = 1'b0;
      end
    end
    if (pick) begin
      valid_next[pick_slot] = 1'b0;
    end
    if (ret_alloc_valid) begin
      valid_next[free_slot] = 1'b1;
    end
  end

  // Expansion takes a load on ret_ready or ret_spare in the same cycle, and
  // that request reaches us a cycle later.
  reg  [SLOT_BITS:0]   free_count;

  always @(*) begin
    free_count = {SLOT_BITS + 1{1'b0}};
    for (s = 0; s < SLOTS; s = s + 1) begin
      free_count = free_count + {{SLOT_BITS{1'b0}}, !valid_next[s]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= {SLOTS{1'b0}};
      slot_splat <= {SLOTS{1'b0}};
      allocate_odd <= 1'b0;
      for (s = 0; s < SLOTS; s = s + 1) begin
        slot_seq[s] <= 8'd0;
        slot_reg[s] <= 5'd0;
        slot_received[s] <= 8'd0;
      end
      ret_ready <= 1'b0;
      ret_spare <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      for (s = 0; s < SLOTS; s = s + 1) begin
        slot_received[s] <= slot_received[s] | element_write[8 * s +: 8];
      end
      if (ret_alloc_valid) begin
        allocate_odd <= !free_slot[0];
        slot_seq[free_slot] <= ret_alloc_seq;
        slot_reg[free_slot] <= ret_alloc_reg;
        slot_splat[free_slot] <= ret_alloc_splat;
        slot_received[free_slot] <= 8'd0;
      end
      ret_ready <= free_count != {SLOT_BITS + 1{1'b0}};
      ret_spare <= free_count > {{SLOT_BITS{1'b0}}, 1'b1};
    end
  end

  // read of the old value
  always @(posedge clk) begin
    if (!rst_n) begin
      rf_rd_valid <= 1'b0;
      rf_rd_reg <= 5'd0;
      read_slot <= {SLOT_BITS{1'b0}};
      read_seq <= 8'd0;
    end else begin
      rf_rd_valid <= pick;
      if (pick) begin
        rf_rd_reg <= slot_reg[pick_slot];
        read_slot <= pick_slot;
        read_seq <= slot_seq[pick_slot];
      end
    end
  end

  // capture stage: the old value is on rf_rd_data in this cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_seq <= 8'd0;
      capture_reg <= 5'd0;
    end else begin
      capture_valid <= write_keep;
      if (rf_rd_valid) begin
        capture_seq <= read_seq;
        capture_reg <= rf_rd_reg;
      end
    end
  end

  // writeback image, with a stride-zero word copied to every element
  reg  [255:0]         writeback_image;
  reg  [31:0]          splat_word;
  reg                  writeback_splat;

  always @(*) begin
    writeback_image = 256'd0;
    writeback_splat = 1'b0;
    splat_word = 32'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (read_slot == s[SLOT_BITS-1:0]) begin
        writeback_image = writeback_image | image[256 * s +: 256];
        writeback_splat = writeback_splat | slot_splat[s];
        for (e = 0; e < 8; e = e + 1) begin
          if (slot_received[s][e]) begin
            splat_word = splat_word | image[256 * s + 32 * e +: 32];
          end
        end
      end
    end
    if (writeback_splat) begin
      writeback_image = {8{splat_word}};
    end
  end

  // register write, one edge after the read
  wire                 write_clk;

  lsu_clock_gate u_write_gate (
    .clk(clk),
    .enable(restore_valid | write_keep),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    rf_wr_data <= restore_valid ? restore_data : writeback_image;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rf_wr_valid <= 1'b0;
      rf_wr_reg <= 5'd0;
      rf_wr_restore <= 1'b0;
      wb_issued_valid <= 1'b0;
      wb_issued_seq <= 8'd0;
      wb_issued_reg <= 5'd0;
    end else begin
      rf_wr_valid <= restore_valid | write_keep;
      rf_wr_restore <= restore_valid;
      if (restore_valid) begin
        rf_wr_reg <= restore_reg;
      end else if (write_keep) begin
        rf_wr_reg <= rf_rd_reg;
      end
      wb_issued_valid <= write_keep;
      if (write_keep) begin
        wb_issued_seq <= read_seq;
        wb_issued_reg <= rf_rd_reg;
      end
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(restore_valid && rf_rd_valid));
      assert (!(ret_alloc_valid && !free_found));
      for (b = 0; b < 4; b = b + 1) begin
        if (ret_valid[b]) begin
          assert (!(push[b] && entry_count[b] == 3'd4));
          if (!arrival_dropped[b]) begin
            assert (arrival_found[b]);
            assert (ret_reg[5 * b +: 5] == slot_reg[arrival_slot[b]]);
          end
        end
      end
    end
  end

endmodule
