// Store drain engine: takes the oldest resolved store from the store queue
// and reads one present beat per cycle from the store data buffer. The write
// request is pushed a cycle later, when the macro data is out.
module bank_drain (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         pick_valid,
  input  wire [4:0]   pick_entry,
  input  wire [33:0]  pick_line,
  input  wire [15:0]  pick_mask,
  output wire         take_valid,

  input  wire         forward_busy,
  input  wire         write_space,
  output wire         read_valid,
  output wire [6:0]   read_row,
  output wire [4:0]   issue_entry,
  output wire [1:0]   issue_beat,
  output wire         issue_last,

  output reg          push_valid,
  output reg  [35:0]  push_addr,
  output reg  [15:0]  push_mask,
  output reg  [7:0]   push_tag
);

  reg        active;
  reg [4:0]  entry;
  reg [33:0] line;
  reg [15:0] mask;
  reg [3:0]  remaining;

  wire [3:0] pick_present = {|pick_mask[15:12], |pick_mask[11:8], |pick_mask[7:4], |pick_mask[3:0]};
  wire [3:0] next_beat = remaining & (~remaining + 4'd1);
  wire [1:0] beat = next_beat[3] ? 2'd3 : next_beat[2] ? 2'd2 : next_beat[1] ? 2'd1 : 2'd0;
  wire [3:0] left = remaining & ~next_beat;
  wire [3:0] words = mask[beat*4 +: 4];

  assign take_valid = !active && pick_valid;
  assign read_valid = active && !forward_busy && write_space;
  assign read_row = {entry, beat};
  assign issue_entry = entry;
  assign issue_beat = beat;
  assign issue_last = left == 4'd0;

  always @(posedge clk) begin
    if (take_valid) begin
      entry <= pick_entry;
      line <= pick_line;
      mask <= pick_mask;
    end
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= 4'd0;
    end else if (take_valid) begin
      active <= 1'b1;
      remaining <= pick_present;
    end else if (read_valid) begin
      active <= !issue_last;
      remaining <= left;
    end
  end

  // write push, with the buffer data of the read
  always @(posedge clk) begin
    push_addr <= {line, beat};
    push_mask <= {{4{words[3]}}, {4{words[2]}}, {4{words[1]}}, {4{words[0]}}};
    push_tag <= {1'b1, entry, beat};
    if (!rst_n)
      push_valid <= 1'b0;
    else
      push_valid <= read_valid;
  end

endmodule
