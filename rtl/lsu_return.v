// A load gets a 256-bit image slot when expansion takes its first entry.
// Every beat from a bank lands in that bank's four-place buffer together with
// the slot it belongs to, and two merge ports move buffer heads into the
// slots. The one word of a stride-zero load is copied to every element as it
// is merged. A complete image reads the old register value on rf_rd and writes the
// image on rf_wr at the next edge, while the old value goes from the pins into
// the history buffer. Restores share the rf_wr register.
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
  output wire [7:0]   wb_issued_seq,
  output wire [4:0]   wb_issued_reg
);

  localparam integer SLOTS = 16;
  localparam integer SLOT_BITS = 4;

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
  integer              lookup_bank;
  integer              lookup_slot;

  always @(*) begin
    for (lookup_bank = 0; lookup_bank < 4; lookup_bank = lookup_bank + 1) begin
      arrival_slot[lookup_bank] = {SLOT_BITS{1'b0}};
      arrival_found[lookup_bank] = 1'b0;
      for (lookup_slot = 0; lookup_slot < SLOTS; lookup_slot = lookup_slot + 1) begin
        if (slot_valid[lookup_slot] && slot_seq[lookup_slot] == ret_seq[8 * lookup_bank +: 8]) begin
          arrival_slot[lookup_bank] = lookup_slot[SLOT_BITS-1:0];
          arrival_found[lookup_bank] = 1'b1;
        end
      end
    end
  end

  wire [3:0]           arrival_live = ret_valid & arrival_found & ~arrival_dropped;

  // Return buffers, four places per bank as the bank has four credits. Every
  // beat is written at the edge after it is on ret_, with its slot found
  // already, so the merge starts from registers. A place turns dead when its
  // slot is freed by a squash, and a dead head leaves without a port.
  reg  [15:0]          place_live;
  reg  [15:0]          place_splat;
  reg  [SLOT_BITS-1:0] place_slot [0:15];
  reg  [1:0]           write_pointer [0:3];
  reg  [1:0]           read_pointer [0:3];
  reg  [2:0]           place_count [0:3];
  wire [3:0]           place_mask [0:15];
  wire [11:0]          place_elem [0:15];
  wire [127:0]         place_data [0:15];

  genvar place;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_buffer
      for (place = 0; place < 4; place = place + 1) begin : g_place
        wire          place_clk;
        reg  [3:0]    mask;
        reg  [11:0]   elem;
        reg  [127:0]  data;

        lsu_clock_gate u_gate (
          .clk(clk),
          .enable(ret_valid[bank] && write_pointer[bank] == place),
          .test_enable(scan_en),
          .gated_clk(place_clk)
        );

        always @(posedge place_clk) begin
          mask <= ret_mask[4 * bank +: 4];
          elem <= ret_elem[12 * bank +: 12];
          data <= ret_data[128 * bank +: 128];
        end

        assign place_mask[4 * bank + place] = mask;
        assign place_elem[4 * bank + place] = elem;
        assign place_data[4 * bank + place] = data;
      end
    end
  endgenerate

  // Buffer heads. The live flag and slot of each head are kept in their own
  // registers, loaded with those of the place that will be the head after the
  // edge, so that the port choice does not wait on the read pointers.
  reg  [3:0]           head_occupied;
  reg  [3:0]           head_live;
  reg  [SLOT_BITS-1:0] head_slot [0:3];
  integer              head_bank;

  always @(*) begin
    for (head_bank = 0; head_bank < 4; head_bank = head_bank + 1) begin
      head_occupied[head_bank] = place_count[head_bank] != 3'd0;
    end
  end

  // Two merge ports. Even slots are written only by port 0 and odd slots
  // only by port 1, so a slot element needs no input multiplexer. Each port
  // takes one head per cycle, banks in turn. The grants are registers: they
  // are chosen at the end of the cycle before, from the heads that will be
  // there after the edge, so the port choice is off the merge data path.
  reg  [1:0]           turn [0:1];
  reg  [3:0]           grant [0:1];
  reg  [1:0]           port_valid;
  reg  [1:0]           port_bank [0:1];

  // The head place of each buffer, one-hot, turned with every leave so that
  // no read pointer is on the merge path. Both ports read the four heads
  // through it, and each port then picks one head by its grant.
  reg  [3:0]           head_place [0:3];
  reg  [3:0]           head_mask [0:3];
  reg  [11:0]          head_elem [0:3];
  reg  [3:0]           head_splat;
  reg  [127:0]         head_data [0:3];
  integer              read_bank;
  integer              read_place;

  always @(*) begin
    for (read_bank = 0; read_bank < 4; read_bank = read_bank + 1) begin
      head_mask[read_bank] = 4'd0;
      head_elem[read_bank] = 12'd0;
      head_splat[read_bank] = 1'b0;
      head_data[read_bank] = 128'd0;
      for (read_place = 0; read_place < 4; read_place = read_place + 1) begin
        head_mask[read_bank] = head_mask[read_bank] | ({4{head_place[read_bank][read_place]}} & place_mask[4 * read_bank + read_place]);
        head_elem[read_bank] = head_elem[read_bank] | ({12{head_place[read_bank][read_place]}} & place_elem[4 * read_bank + read_place]);
        head_splat[read_bank] = head_splat[read_bank] | (head_place[read_bank][read_place] & place_splat[4 * read_bank + read_place]);
        head_data[read_bank] = head_data[read_bank] | ({128{head_place[read_bank][read_place]}} & place_data[4 * read_bank + read_place]);
      end
    end
  end

  // A head leaves when it is merged or dead, and each leave returns one credit.
  wire [3:0]           merged = grant[0] | grant[1];
  wire [3:0]           pop = head_occupied & (merged | ~head_live);

  // Port aligners. Each port takes the mask, element numbers and data of the
  // head it was granted, and for each image element the word of the beat
  // that carries it.
  reg  [SLOT_BITS-1:0] port_slot [0:1];
  reg  [3:0]           port_mask [0:1];
  reg  [11:0]          port_elem [0:1];
  reg  [1:0]           port_splat;
  reg  [31:0]          port_route [0:1];
  reg  [127:0]         port_data [0:1];
  reg  [511:0]         aligned;
  reg  [15:0]          element_hit;
  integer              align_port;
  integer              align_bank;
  integer              align_element;
  integer              align_word;

  always @(*) begin
    aligned = 512'd0;
    element_hit = 16'd0;
    for (align_port = 0; align_port < 2; align_port = align_port + 1) begin
      port_slot[align_port] = {SLOT_BITS{1'b0}};
      port_mask[align_port] = 4'd0;
      port_elem[align_port] = 12'd0;
      port_splat[align_port] = 1'b0;
      port_data[align_port] = 128'd0;
      for (align_bank = 0; align_bank < 4; align_bank = align_bank + 1) begin
        port_slot[align_port] = port_slot[align_port] | ({SLOT_BITS{grant[align_port][align_bank]}} & head_slot[align_bank]);
        port_mask[align_port] = port_mask[align_port] | ({4{grant[align_port][align_bank]}} & head_mask[align_bank]);
        port_elem[align_port] = port_elem[align_port] | ({12{grant[align_port][align_bank]}} & head_elem[align_bank]);
        port_splat[align_port] = port_splat[align_port] | (grant[align_port][align_bank] & head_splat[align_bank]);
        port_data[align_port] = port_data[align_port] | ({128{grant[align_port][align_bank]}} & head_data[align_bank]);
      end
      for (align_element = 0; align_element < 8; align_element = align_element + 1) begin
        for (align_word = 0; align_word < 4; align_word = align_word + 1) begin
          port_route[align_port][4 * align_element + align_word] = port_mask[align_port][align_word] &&
            (port_splat[align_port] || port_elem[align_port][3 * align_word +: 3] == align_element[2:0]);
        end
      end
      for (align_element = 0; align_element < 8; align_element = align_element + 1) begin
        element_hit[8 * align_port + align_element] = |port_route[align_port][4 * align_element +: 4];
        for (align_word = 0; align_word < 4; align_word = align_word + 1) begin
          if (port_route[align_port][4 * align_element + align_word]) begin
            aligned[256 * align_port + 32 * align_element +: 32] = aligned[256 * align_port + 32 * align_element +: 32] |
              port_data[align_port][32 * align_word +: 32];
          end
        end
      end
    end
  end

  // slot element writes
  reg  [8*SLOTS-1:0]   element_write;
  integer              write_slot;
  integer              write_element;

  always @(*) begin
    for (write_slot = 0; write_slot < SLOTS; write_slot = write_slot + 1) begin
      for (write_element = 0; write_element < 8; write_element = write_element + 1) begin
        element_write[8 * write_slot + write_element] = port_slot[write_slot % 2] == write_slot[SLOT_BITS-1:0] &&
          element_hit[8 * (write_slot % 2) + write_element];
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

  // Each place is tested against the squash on its own, so that the head
  // choice below only picks a finished bit.
  reg  [15:0]          place_alive;
  integer              alive_place;

  always @(*) begin
    for (alive_place = 0; alive_place < 16; alive_place = alive_place + 1) begin
      place_alive[alive_place] = place_live[alive_place] && !slot_squashed[place_slot[alive_place]];
    end
  end

  // the place at the head after the edge, or the beat arriving into an
  // empty buffer
  reg  [3:0]           next_live;
  reg  [SLOT_BITS-1:0] next_slot [0:3];
  reg  [3:0]           next_index;
  reg  [2:0]           next_count;
  integer              next_bank;

  always @(*) begin
    for (next_bank = 0; next_bank < 4; next_bank = next_bank + 1) begin
      next_count = place_count[next_bank] - {2'd0, pop[next_bank]};
      next_index = {next_bank[1:0], read_pointer[next_bank] + {1'b0, pop[next_bank]}};
      if (next_count != 3'd0) begin
        next_live[next_bank] = place_alive[next_index];
        next_slot[next_bank] = place_slot[next_index];
      end else begin
        next_live[next_bank] = ret_valid[next_bank] && arrival_live[next_bank];
        next_slot[next_bank] = arrival_slot[next_bank];
      end
    end
  end

  // port choice for the next cycle
  reg  [1:0]           turn_next [0:1];
  reg  [3:0]           grant_next [0:1];
  reg  [1:0]           port_valid_next;
  reg  [1:0]           port_bank_next [0:1];
  reg  [1:0]           candidate_bank;
  integer              arbiter_port;
  integer              arbiter_step;

  always @(*) begin
    for (arbiter_port = 0; arbiter_port < 2; arbiter_port = arbiter_port + 1) begin
      turn_next[arbiter_port] = port_valid[arbiter_port] ? port_bank[arbiter_port] + 2'd1 : turn[arbiter_port];
      port_valid_next[arbiter_port] = 1'b0;
      port_bank_next[arbiter_port] = 2'd0;
      for (arbiter_step = 3; arbiter_step >= 0; arbiter_step = arbiter_step - 1) begin
        candidate_bank = turn_next[arbiter_port] + arbiter_step[1:0];
        if (next_live[candidate_bank] && next_slot[candidate_bank][0] == arbiter_port[0]) begin
          port_valid_next[arbiter_port] = 1'b1;
          port_bank_next[arbiter_port] = candidate_bank;
        end
      end
      grant_next[arbiter_port] = {3'd0, port_valid_next[arbiter_port]} << port_bank_next[arbiter_port];
    end
  end

  // return buffer state
  integer              buffer_bank;
  integer              buffer_place;

  always @(posedge clk) begin
    if (!rst_n) begin
      place_live <= 16'd0;
      place_splat <= 16'd0;
      head_live <= 4'd0;
      for (buffer_bank = 0; buffer_bank < 4; buffer_bank = buffer_bank + 1) begin
        write_pointer[buffer_bank] <= 2'd0;
        read_pointer[buffer_bank] <= 2'd0;
        head_place[buffer_bank] <= 4'b0001;
        place_count[buffer_bank] <= 3'd0;
        head_slot[buffer_bank] <= {SLOT_BITS{1'b0}};
      end
      for (buffer_place = 0; buffer_place < 16; buffer_place = buffer_place + 1) begin
        place_slot[buffer_place] <= {SLOT_BITS{1'b0}};
      end
      turn[0] <= 2'd0;
      turn[1] <= 2'd0;
      grant[0] <= 4'd0;
      grant[1] <= 4'd0;
      port_valid <= 2'd0;
      port_bank[0] <= 2'd0;
      port_bank[1] <= 2'd0;
      ret_credit <= 4'd0;
    end else begin
      for (buffer_place = 0; buffer_place < 16; buffer_place = buffer_place + 1) begin
        if (slot_squashed[place_slot[buffer_place]]) begin
          place_live[buffer_place] <= 1'b0;
        end
      end
      for (buffer_bank = 0; buffer_bank < 4; buffer_bank = buffer_bank + 1) begin
        if (ret_valid[buffer_bank]) begin
          place_live[{buffer_bank[1:0], write_pointer[buffer_bank]}] <= arrival_live[buffer_bank];
          place_slot[{buffer_bank[1:0], write_pointer[buffer_bank]}] <= arrival_slot[buffer_bank];
          place_splat[{buffer_bank[1:0], write_pointer[buffer_bank]}] <= slot_splat[arrival_slot[buffer_bank]];
          write_pointer[buffer_bank] <= write_pointer[buffer_bank] + 2'd1;
        end
        if (pop[buffer_bank]) begin
          read_pointer[buffer_bank] <= read_pointer[buffer_bank] + 2'd1;
          head_place[buffer_bank] <= {head_place[buffer_bank][2:0], head_place[buffer_bank][3]};
        end
        place_count[buffer_bank] <= place_count[buffer_bank] + {2'd0, ret_valid[buffer_bank]} - {2'd0, pop[buffer_bank]};
        head_live[buffer_bank] <= next_live[buffer_bank];
        head_slot[buffer_bank] <= next_slot[buffer_bank];
      end
      for (buffer_bank = 0; buffer_bank < 2; buffer_bank = buffer_bank + 1) begin
        turn[buffer_bank] <= turn_next[buffer_bank];
        grant[buffer_bank] <= grant_next[buffer_bank];
        port_valid[buffer_bank] <= port_valid_next[buffer_bank];
        port_bank[buffer_bank] <= port_bank_next[buffer_bank];
      end
      ret_credit <= pop;
    end
  end

  // slot allocation, alternating between the two port groups
  reg                  allocate_odd;
  reg  [SLOT_BITS-1:0] free_slot;
  reg                  free_found;
  reg  [SLOT_BITS-1:0] other_slot;
  reg                  other_found;
  integer              free_index;

  always @(*) begin
    free_slot = {SLOT_BITS{1'b0}};
    free_found = 1'b0;
    other_slot = {SLOT_BITS{1'b0}};
    other_found = 1'b0;
    for (free_index = SLOTS - 1; free_index >= 0; free_index = free_index - 1) begin
      if (!slot_valid[free_index] && (free_index % 2 == 1) == allocate_odd) begin
        free_slot = free_index[SLOT_BITS-1:0];
        free_found = 1'b1;
      end
      if (!slot_valid[free_index] && (free_index % 2 == 1) != allocate_odd) begin
        other_slot = free_index[SLOT_BITS-1:0];
        other_found = 1'b1;
      end
    end
    if (!free_found) begin
      free_slot = other_slot;
      free_found = other_found;
    end
  end

  // Writeback pick, the lowest complete slot, as a one-hot word so that the
  // read registers take their fields without an index to decode.
  reg  [SLOTS-1:0]     complete;
  wire [SLOTS-1:0]     pick_onehot;
  reg  [SLOT_BITS-1:0] pick_slot;
  wire                 pick_found = |complete;
  wire                 pick_held;
  wire                 pick;
  integer              complete_index;
  integer              pick_index;

  always @(*) begin
    for (complete_index = 0; complete_index < SLOTS; complete_index = complete_index + 1) begin
      complete[complete_index] = slot_valid[complete_index] && slot_received[complete_index] == 8'hff &&
                                 !slot_squashed[complete_index];
    end
  end

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_pick
      if (slot == 0) begin : g_lowest
        assign pick_onehot[slot] = complete[slot];
      end else begin : g_higher
        assign pick_onehot[slot] = complete[slot] && !(|complete[slot - 1:0]);
      end
    end
  endgenerate

  reg  [4:0]           pick_reg;
  reg  [7:0]           pick_seq;

  always @(*) begin
    pick_slot = {SLOT_BITS{1'b0}};
    pick_reg = 5'd0;
    pick_seq = 8'd0;
    for (pick_index = 0; pick_index < SLOTS; pick_index = pick_index + 1) begin
      if (pick_onehot[pick_index]) begin
        pick_slot = pick_slot | pick_index[SLOT_BITS-1:0];
      end
      pick_reg = pick_reg | ({5{pick_onehot[pick_index]}} & slot_reg[pick_index]);
      pick_seq = pick_seq | ({8{pick_onehot[pick_index]}} & slot_seq[pick_index]);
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
    valid_next = slot_valid & ~slot_squashed & ~({SLOTS{pick}} & pick_onehot);
    if (ret_alloc_valid) begin
      valid_next[free_slot] = 1'b1;
    end
  end

  // Expansion takes a load on ret_ready or ret_spare in the same cycle, and
  // that request reaches us a cycle later. The count after the edge is taken
  // from the slots free now, plus the pick, less the allocation, which always
  // finds a free slot, so it waits on neither the pick nor the free slot.
  reg  [SLOT_BITS:0]   free_now;
  wire [SLOT_BITS+1:0] free_count;
  integer              free_index_count;

  always @(*) begin
    free_now = {SLOT_BITS + 1{1'b0}};
    for (free_index_count = 0; free_index_count < SLOTS; free_index_count = free_index_count + 1) begin
      free_now = free_now + {{SLOT_BITS{1'b0}}, !slot_valid[free_index_count] || slot_squashed[free_index_count]};
    end
  end

  assign free_count = {1'b0, free_now} + {{SLOT_BITS + 1{1'b0}}, pick} - {{SLOT_BITS + 1{1'b0}}, ret_alloc_valid};

  integer              state_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= {SLOTS{1'b0}};
      slot_splat <= {SLOTS{1'b0}};
      allocate_odd <= 1'b0;
      for (state_index = 0; state_index < SLOTS; state_index = state_index + 1) begin
        slot_seq[state_index] <= 8'd0;
        slot_reg[state_index] <= 5'd0;
        slot_received[state_index] <= 8'd0;
      end
      ret_ready <= 1'b0;
      ret_spare <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      for (state_index = 0; state_index < SLOTS; state_index = state_index + 1) begin
        slot_received[state_index] <= slot_received[state_index] | element_write[8 * state_index +: 8];
      end
      if (ret_alloc_valid) begin
        allocate_odd <= !free_slot[0];
        slot_seq[free_slot] <= ret_alloc_seq;
        slot_reg[free_slot] <= ret_alloc_reg;
        slot_splat[free_slot] <= ret_alloc_splat;
        slot_received[free_slot] <= 8'd0;
      end
      ret_ready <= free_count != {SLOT_BITS + 2{1'b0}};
      ret_spare <= free_count > {{SLOT_BITS + 1{1'b0}}, 1'b1};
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
        rf_rd_reg <= pick_reg;
        read_slot <= pick_slot;
        read_seq <= pick_seq;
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

  // writeback image
  reg  [255:0]         writeback_image;
  integer              read_index;

  always @(*) begin
    writeback_image = 256'd0;
    for (read_index = 0; read_index < SLOTS; read_index = read_index + 1) begin
      if (read_slot == read_index[SLOT_BITS-1:0]) begin
        writeback_image = writeback_image | image[256 * read_index +: 256];
      end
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
    end else begin
      rf_wr_valid <= restore_valid | write_keep;
      rf_wr_restore <= restore_valid;
      if (restore_valid) begin
        rf_wr_reg <= restore_reg;
      end else if (write_keep) begin
        rf_wr_reg <= rf_rd_reg;
      end
      wb_issued_valid <= write_keep;
    end
  end

  // The capture stage holds the same load in the cycle of wb_issued_valid.
  assign wb_issued_seq = capture_seq;
  assign wb_issued_reg = capture_reg;

  // checks
  integer              check_bank;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(restore_valid && rf_rd_valid));
      assert (!(ret_alloc_valid && !free_found));
      for (check_bank = 0; check_bank < 4; check_bank = check_bank + 1) begin
        assert (head_place[check_bank] == 4'b0001 << read_pointer[check_bank]);
        if (ret_valid[check_bank]) begin
          assert (place_count[check_bank] != 3'd4);
          if (!arrival_dropped[check_bank]) begin
            assert (arrival_found[check_bank]);
            assert (ret_reg[5 * check_bank +: 5] == slot_reg[arrival_slot[check_bank]]);
          end
        end
      end
    end
  end

endmodule
