// L1 fabric port. Requests wait in a 2-place queue in front of the request
// register that drives the pins, so l1_req_ready only loads that register and
// pops the queue. A read of a cleared load entry is dropped at the queue head
// instead of being presented. Responses are captured straight from the pins.
module bank_l1_port #(
  parameter integer ENTRIES = 24
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  input  wire               read_push_valid,
  input  wire               read_push_space,
  input  wire [35:0]        read_push_addr,
  input  wire [15:0]        read_push_mask,
  input  wire [7:0]         read_push_tag,
  output wire               read_push_ok,

  output wire               write_space,
  input  wire               write_push_valid,
  input  wire [35:0]        write_push_addr,
  input  wire [15:0]        write_push_mask,
  input  wire [7:0]         write_push_tag,
  input  wire [127:0]       write_push_data,

  input  wire [ENTRIES-1:0] load_cleared,
  output wire               read_drop_valid,
  output wire [4:0]         read_drop_entry,
  output wire [1:0]         read_drop_beat,

  output reg                l1_req_valid,
  input  wire               l1_req_ready,
  output reg                l1_req_write,
  output reg  [35:0]        l1_req_addr,
  output reg  [127:0]       l1_req_data,
  output reg  [15:0]        l1_req_mask,
  output reg  [7:0]         l1_req_tag,

  input  wire               l1_rsp_valid,
  output reg                l1_rsp_ready,
  input  wire [7:0]         l1_rsp_tag,
  input  wire [127:0]       l1_rsp_data,
  input  wire               l1_rsp_error,

  input  wire [2:0]         return_count_next,
  output reg                response_valid,
  output wire               response_write,
  output wire [4:0]         response_entry,
  output wire [1:0]         response_beat,
  output reg                response_error,
  output reg  [127:0]       response_data
);

  localparam integer PLACES = 2;
  localparam integer INDEX_BITS = $clog2(ENTRIES);
  localparam integer REQUEST_BITS = 1 + 36 + 16 + 8;

  // request queue
  wire [PLACES*REQUEST_BITS-1:0] request_flat;
  wire [PLACES*128-1:0]          data_flat;
  reg                    write_pointer;
  reg                    read_pointer;
  reg [1:0]              count;

  wire push = write_push_valid || read_push_valid;
  wire [REQUEST_BITS-1:0] push_request = write_push_valid ? {1'b1, write_push_addr, write_push_mask, write_push_tag} : {1'b0, read_push_addr, read_push_mask, read_push_tag};

  // Writes own the push in their cycle, and a drain read reserves its place
  // one cycle ahead. Neither looks at l1_req_ready. A read that dies in its
  // push cycle still counts against the drain, which keeps the squash compare
  // off this path.
  assign read_push_ok = !write_push_valid && count != 2'd2;
  assign write_space = ({1'b0, count} + {2'd0, write_push_valid} + {2'd0, read_push_space}) < 3'd2;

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

      reg [REQUEST_BITS-1:0] request;
      reg [127:0]            data;

      always @(posedge place_clk) begin
        request <= push_request;
        if (write_push_valid)
          data <= write_push_data;
      end

      assign request_flat[place*REQUEST_BITS +: REQUEST_BITS] = request;
      assign data_flat[place*128 +: 128] = data;
    end
  endgenerate

  wire [REQUEST_BITS-1:0] head = request_flat[read_pointer*REQUEST_BITS +: REQUEST_BITS];
  wire                    head_present = count != 2'd0;
  wire                    head_write = head[REQUEST_BITS-1];
  wire [6:0]              head_tag = head[6:0];
  wire                    head_drop = head_present && !head_write && load_cleared[head_tag[2 +: INDEX_BITS]];
  wire                    request_free = !l1_req_valid || l1_req_ready;
  wire                    present = head_present && !head_drop && request_free;
  wire                    pop = head_drop || present;

  assign read_drop_valid = head_drop;
  assign read_drop_entry = head_tag[6:2];
  assign read_drop_beat = head_tag[1:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // request register
  always @(posedge clk) begin
    if (!rst_n) begin
      l1_req_valid <= 1'b0;
      l1_req_write <= 1'b0;
      l1_req_addr <= 36'd0;
      l1_req_mask <= 16'd0;
      l1_req_tag <= 8'd0;
    end else if (present) begin
      l1_req_valid <= 1'b1;
      {l1_req_write, l1_req_addr, l1_req_mask, l1_req_tag} <= head;
    end else if (l1_req_ready) begin
      l1_req_valid <= 1'b0;
    end
    if (present)
      l1_req_data <= data_flat[read_pointer*128 +: 128];
  end

  // response registers
  reg [7:0] response_tag;

  always @(posedge clk) begin
    response_tag <= l1_rsp_tag;
    response_error <= l1_rsp_error;
    response_data <= l1_rsp_data;
    if (!rst_n) begin
      response_valid <= 1'b0;
      l1_rsp_ready <= 1'b0;
    end else begin
      response_valid <= l1_rsp_valid && l1_rsp_ready;
      l1_rsp_ready <= ({1'b0, return_count_next} + {3'd0, l1_rsp_valid && l1_rsp_ready}) <= 4'd2;
    end
  end

  assign response_write = response_tag[7];
  assign response_entry = response_tag[6:2];
  assign response_beat = response_tag[1:0];

  always @(posedge clk) begin
    if (rst_n && push)
      assert (count != 2'd2 || pop);
  end

endmodule
