// Merge slots: a load beat with forwarded words takes a slot at select-high.
// The forwarded words come from the store data buffer, the other words from
// the beat's L1 response, in either order. A complete slot goes to the return
// queue, the lowest first.
module bank_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         squash_kill,
  input  wire [7:0]   squash_first,

  output wire         free_found,
  output wire [1:0]   free_index,
  input  wire         alloc_valid,
  input  wire [7:0]   alloc_seq,
  input  wire [4:0]   alloc_entry,
  input  wire [1:0]   alloc_beat,
  input  wire [3:0]   alloc_read_words,

  input  wire         forward_valid,
  input  wire [1:0]   forward_slot,
  input  wire [3:0]   forward_words,
  input  wire         forward_last,
  input  wire [127:0] forward_data,

  input  wire [4:0]   response_entry,
  input  wire [1:0]   response_beat,
  output wire         response_hit,
  input  wire         response_write,
  input  wire         response_drop,
  input  wire [127:0] response_data,

  output wire         out_valid,
  output wire [7:0]   out_seq,
  output wire [4:0]   out_entry,
  output wire [1:0]   out_beat,
  output wire [127:0] out_data,
  input  wire         out_take
);

  localparam integer SLOTS = 4;

  function automatic at_or_after;
    input [7:0] seq;
    input [7:0] first;
    reg [7:0] distance;
    begin
      distance = seq - first;
      at_or_after = distance < 8'd64;
    end
  endfunction

  reg [SLOTS-1:0] valid;
  reg [SLOTS-1:0] forward_done;
  reg [SLOTS-1:0] read_done;
  reg [7:0]       seq [0:SLOTS-1];
  reg [4:0]       entry [0:SLOTS-1];
  reg [1:0]       beat [0:SLOTS-1];
  reg [3:0]       read_words [0:SLOTS-1];
  wire [SLOTS*128-1:0] data_flat;

  wire [SLOTS-1:0] alloc_grant;
  wire [SLOTS-1:0] hit;
  wire [SLOTS-1:0] complete;
  wire [SLOTS-1:0] out_grant;
  wire [1:0]       out_index;

  bank_first_one #(.COUNT(SLOTS), .INDEX_BITS(2)) u_free (
    .request(~valid),
    .found(free_found),
    .grant(alloc_grant),
    .index(free_index)
  );

  genvar slot;
  genvar word;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      wire alloc_here = alloc_valid && alloc_grant[slot];
      wire forward_here = forward_valid && forward_slot == slot;
      wire response_here = response_write && hit[slot];
      wire dead = squash_kill && at_or_after(seq[slot], squash_first);
      wire data_clk;

      assign hit[slot] = valid[slot] && !read_done[slot] && read_words[slot] != 4'd0 && entry[slot] == response_entry && beat[slot] == response_beat;
      assign complete[slot] = valid[slot] && forward_done[slot] && (read_done[slot] || read_words[slot] == 4'd0);

      always @(posedge clk) begin
        if (alloc_here) begin
          seq[slot] <= alloc_seq;
          entry[slot] <= alloc_entry;
          beat[slot] <= alloc_beat;
          read_words[slot] <= alloc_read_words;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid[slot] <= 1'b0;
          forward_done[slot] <= 1'b0;
          read_done[slot] <= 1'b0;
        end else if (alloc_here) begin
          valid[slot] <= 1'b1;
          forward_done[slot] <= 1'b0;
          read_done[slot] <= 1'b0;
        end else if (dead || (out_take && out_grant[slot]) || (response_drop && hit[slot])) begin
          valid[slot] <= 1'b0;
        end else begin
          if (forward_here && forward_last)
            forward_done[slot] <= 1'b1;
          if (response_here)
            read_done[slot] <= 1'b1;
        end
      end

      lsu_clock_gate u_gate (
        .clk(clk),
        .enable(forward_here || response_here),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      reg [127:0] data;

      for (word = 0; word < 4; word = word + 1) begin : g_word
        always @(posedge data_clk) begin
          if (forward_here && forward_words[word])
            data[word*32 +: 32] <= forward_data[word*32 +: 32];
          else if (response_here && read_words[slot][word])
            data[word*32 +: 32] <= response_data[word*32 +: 32];
        end
      end

      assign data_flat[slot*128 +: 128] = data;
    end
  endgenerate

  bank_first_one #(.COUNT(SLOTS), .INDEX_BITS(2)) u_out (
    .request(complete),
    .found(out_valid),
    .grant(out_grant),
    .index(out_index)
  );

  assign response_hit = |hit;

  assign out_seq = seq[out_index];
  assign out_entry = entry[out_index];
  assign out_beat = beat[out_index];
  assign out_data = data_flat[out_index*128 +: 128];

endmodule
