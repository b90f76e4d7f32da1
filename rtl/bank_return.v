// Return path: a 4-beat return queue in front of the ret_ register. L1 read
// responses without a merge slot enter from the response registers and have
// priority, complete merge slots enter when there is room to spare. The room
// kept back covers the response registers and one more response on the pins,
// because l1_rsp_ready is decided a cycle ahead.
module bank_return #(
  parameter integer ENTRIES = 24
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   squash_kill,
  input  wire [7:0]             squash_first,

  input  wire                   response_valid,
  input  wire                   response_write,
  input  wire                   response_error,
  input  wire [4:0]             response_entry,
  input  wire [1:0]             response_beat,
  input  wire [127:0]           response_data,
  input  wire                   response_hit,
  input  wire                   rsp_ready,
  input  wire [ENTRIES-1:0]     load_live,
  input  wire [ENTRIES*8-1:0]   load_seq,

  input  wire                   merge_valid,
  input  wire [7:0]             merge_seq,
  input  wire [4:0]             merge_entry,
  input  wire [1:0]             merge_beat,
  input  wire [127:0]           merge_data,
  output wire                   merge_take,

  output wire [2:0]             count_next,

  output wire [4:0]             lookup_entry,
  output wire [1:0]             lookup_beat,
  input  wire [4:0]             lookup_reg,
  input  wire [11:0]            lookup_elem,
  input  wire [3:0]             lookup_mask,
  output wire                   returned_valid,

  output reg                    ret_valid,
  input  wire                   ret_credit,
  output reg  [7:0]             ret_seq,
  output reg  [4:0]             ret_reg,
  output reg  [3:0]             ret_mask,
  output reg  [11:0]            ret_elem,
  output reg  [127:0]           ret_data
);

  localparam integer PLACES = 4;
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

  // L1 read responses that go straight to the queue
  wire [7:0] response_seq;

  bank_select #(.COUNT(ENTRIES), .WIDTH(8), .INDEX_BITS(INDEX_BITS)) u_response_seq (
    .value(load_seq),
    .index(response_entry[INDEX_BITS-1:0]),
    .chosen(response_seq)
  );

  wire       response_live = load_live[response_entry[INDEX_BITS-1:0]];
  wire       direct = response_valid && !response_write && !response_error && response_live && !response_hit
                      && !(squash_kill && at_or_after(response_seq, squash_first));

  // queue
  reg [PLACES-1:0] valid;
  reg [PLACES-1:0] killed;
  wire [PLACES-1:0] dead;
  wire [PLACES*8-1:0]   seq_flat;
  wire [PLACES*5-1:0]   entry_flat;
  wire [PLACES*2-1:0]   beat_flat;
  wire [PLACES*128-1:0] data_flat;
  reg [1:0]        write_pointer;
  reg [1:0]        read_pointer;
  reg [2:0]        count;

  assign merge_take = merge_valid && !direct && ({1'b0, count} + {3'd0, response_valid} + {3'd0, rsp_ready}) <= 4'd3;

  wire       push = direct || merge_take;
  wire [7:0] push_seq = direct ? response_seq : merge_seq;

  // credits
  reg       credit_in;
  reg [2:0] credits;

  wire head_present = count != 3'd0;
  wire [7:0] head_seq = seq_flat[read_pointer*8 +: 8];
  wire head_killed = killed[read_pointer] || dead[read_pointer];
  wire credit_ready = credits != 3'd0 || credit_in;
  wire send = head_present && !head_killed && credit_ready;
  wire pop = head_present && (head_killed || credit_ready);

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  genvar place;
  generate
    for (place = 0; place < PLACES; place = place + 1) begin : g_place
      wire push_here = push && write_pointer == place;
      wire place_clk;

      lsu_clock_gate u_gate (
        .clk(clk),
        .enable(push_here),
        .test_enable(scan_en),
        .gated_clk(place_clk)
      );

      reg [7:0]   held_seq;
      reg [4:0]   held_entry;
      reg [1:0]   held_beat;
      reg [127:0] held_data;

      always @(posedge place_clk) begin
        held_seq <= push_seq;
        held_entry <= direct ? response_entry : merge_entry;
        held_beat <= direct ? response_beat : merge_beat;
        held_data <= direct ? response_data : merge_data;
      end

      assign seq_flat[place*8 +: 8] = held_seq;
      assign dead[place] = valid[place] && squash_kill && at_or_after(held_seq, squash_first);
      assign entry_flat[place*5 +: 5] = held_entry;
      assign beat_flat[place*2 +: 2] = held_beat;
      assign data_flat[place*128 +: 128] = held_data;

      always @(posedge clk) begin
        if (!rst_n)
          killed[place] <= 1'b0;
        else if (push_here)
          killed[place] <= 1'b0;
        else if (dead[place])
          killed[place] <= 1'b1;
      end

      always @(posedge clk) begin
        if (!rst_n)
          valid[place] <= 1'b0;
        else if (push_here)
          valid[place] <= 1'b1;
        else if (pop && read_pointer == place)
          valid[place] <= 1'b0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit_in <= 1'b0;
      credits <= 3'd4;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count_next;
      credit_in <= ret_credit;
      credits <= credits + {2'd0, credit_in} - {2'd0, send};
    end
  end

  // ret_ register
  assign lookup_entry = entry_flat[read_pointer*5 +: 5];
  assign lookup_beat = beat_flat[read_pointer*2 +: 2];
  assign returned_valid = send;

  wire ret_clk;

  lsu_clock_gate u_ret_gate (
    .clk(clk),
    .enable(send || !rst_n),
    .test_enable(scan_en),
    .gated_clk(ret_clk)
  );

  always @(posedge ret_clk) begin
    if (!rst_n) begin
      ret_seq <= 8'd0;
      ret_reg <= 5'd0;
      ret_mask <= 4'd0;
      ret_elem <= 12'd0;
    end else begin
      ret_seq <= head_seq;
      ret_reg <= lookup_reg;
      ret_mask <= lookup_mask;
      ret_elem <= lookup_elem;
    end
    ret_data <= data_flat[read_pointer*128 +: 128];
  end

  always @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= send;
  end

  always @(posedge clk) begin
    if (rst_n)
      assert (credits <= 3'd4);
  end

endmodule
