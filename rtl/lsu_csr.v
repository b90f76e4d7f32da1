// AXI4-Lite registers on aclk, with the fault records and counters on clk.
// The handshake and CTRL live on aclk. Reads load axi_rdata straight from the
// clk registers (the fault record is the refetch register set of lsu_squash),
// and writes to STATUS, OPS and ROLLBACKS reach clk through a
// request register that clk acts on at its rising edge, so once per write.
module lsu_csr (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pin_rst_n,
  input  wire         aclk,
  input  wire         aresetn,

  // AXI4-Lite slave
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [11:2]  axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output reg          axi_bvalid,
  input  wire         axi_bready,
  output reg  [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output reg          axi_arready,
  input  wire [11:2]  axi_araddr,
  output reg          axi_rvalid,
  input  wire         axi_rready,
  output reg  [31:0]  axi_rdata,
  output reg  [1:0]   axi_rresp,

  // events on clk
  input  wire         op_valid,
  input  wire         rollback,
  input  wire         idle,
  input  wire         fault_record_valid,
  input  wire [7:0]   fault_record_seq,
  input  wire [1:0]   fault_record_cause,
  input  wire [47:0]  fault_record_pc,
  input  wire [47:0]  fault_record_addr,
  input  wire         werr_record_valid,
  input  wire [7:0]   werr_record_seq,
  input  wire [1:0]   werr_record_bank,
  input  wire [47:0]  werr_record_pc
);

  localparam [9:0] REG_ID = 10'd0;
  localparam [9:0] REG_CTRL = 10'd1;
  localparam [9:0] REG_STATUS = 10'd2;
  localparam [9:0] REG_FAULT_INFO = 10'd3;
  localparam [9:0] REG_FAULT_PC_LO = 10'd4;
  localparam [9:0] REG_FAULT_PC_HI = 10'd5;
  localparam [9:0] REG_FAULT_ADDR_LO = 10'd6;
  localparam [9:0] REG_FAULT_ADDR_HI = 10'd7;
  localparam [9:0] REG_WERR_INFO = 10'd8;
  localparam [9:0] REG_WERR_PC_LO = 10'd9;
  localparam [9:0] REG_WERR_PC_HI = 10'd10;
  localparam [9:0] REG_OPS = 10'd11;
  localparam [9:0] REG_ROLLBACKS = 10'd12;

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  // clk registers
  reg         fault_flag;
  reg         werr_flag;
  reg  [7:0]  werr_seq;
  reg  [1:0]  werr_bank;
  reg  [47:0] werr_pc;
  reg  [31:0] ops_count;
  reg  [31:0] rollback_count;
  reg         request_seen;

  // aclk registers
  reg         count_enable;
  reg         write_ready;
  reg         request;
  reg  [1:0]  request_code;
  reg  [31:0] request_data;
  reg  [3:0]  request_strobe;

  // While rst_n is low the slave takes nothing new, but a transfer already
  // taken is still answered, because its master is not in reset. The readies
  // also take the pin itself, since rst_n here is registered one clk edge
  // after it and an aclk edge would otherwise raise a ready in the reset.
  wire        core_reset;

  assign core_reset = !rst_n || !pin_rst_n;

  // write channel
  wire [9:0]  write_index;
  wire        write_go;
  wire        write_mapped;

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign write_index = axi_awaddr[11:2];
  assign write_go = write_ready && axi_awvalid && axi_wvalid;
  assign write_mapped = write_index <= REG_ROLLBACKS;

  always @(posedge aclk) begin
    if (!aresetn) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      request <= 1'b0;
      request_code <= 2'd0;
      request_data <= 32'd0;
      request_strobe <= 4'd0;
    end else begin
      write_ready <= !core_reset && axi_awvalid && axi_wvalid && !write_ready && !axi_bvalid;
      if (write_go) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      request <= write_go && !core_reset && (write_index == REG_STATUS || write_index == REG_OPS || write_index == REG_ROLLBACKS);
      if (write_go) begin
        request_code <= write_index[1:0];
        request_data <= axi_wdata;
        request_strobe <= axi_wstrb;
      end
    end
  end

  // CTRL, reset by aresetn alone
  always @(posedge aclk) begin
    if (!aresetn) begin
      count_enable <= 1'b1;
    end else if (write_go && write_index == REG_CTRL && axi_wstrb[0]) begin
      count_enable <= axi_wdata[0];
    end
  end

  // read channel
  wire [9:0]  read_index;
  wire        read_go;
  reg  [31:0] read_value;

  assign read_index = axi_araddr[11:2];
  assign read_go = axi_arready && axi_arvalid;

  always @(*) begin
    case (read_index)
      REG_ID: read_value = 32'h4c53_5501;
      REG_CTRL: read_value = {31'd0, count_enable};
      REG_STATUS: read_value = {28'd0, idle, rollback, werr_flag, fault_flag};
      REG_FAULT_INFO: read_value = {22'd0, fault_record_cause, fault_record_seq};
      REG_FAULT_PC_LO: read_value = fault_record_pc[31:0];
      REG_FAULT_PC_HI: read_value = {16'd0, fault_record_pc[47:32]};
      REG_FAULT_ADDR_LO: read_value = fault_record_addr[31:0];
      REG_FAULT_ADDR_HI: read_value = {16'd0, fault_record_addr[47:32]};
      REG_WERR_INFO: read_value = {22'd0, werr_bank, werr_seq};
      REG_WERR_PC_LO: read_value = werr_pc[31:0];
      REG_WERR_PC_HI: read_value = {16'd0, werr_pc[47:32]};
      REG_OPS: read_value = ops_count;
      REG_ROLLBACKS: read_value = rollback_count;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge aclk) begin
    if (!aresetn) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_arready <= !core_reset && axi_arvalid && !axi_arready && !axi_rvalid;
      if (read_go) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= (read_index <= REG_ROLLBACKS) ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Write requests on clk. The request is high for two clk edges, and we act
  // on the first. request_seen follows request through a core reset too, so
  // a request that spans the reset is not taken after it.
  wire        request_rise;
  wire        status_write;
  wire        ops_write;
  wire        rollbacks_write;

  always @(posedge clk) begin
    request_seen <= request;
  end

  assign request_rise = request && !request_seen;
  assign status_write = request_rise && request_code == REG_STATUS[1:0];
  assign ops_write = request_rise && request_code == REG_OPS[1:0];
  assign rollbacks_write = request_rise && request_code == REG_ROLLBACKS[1:0];

  // records and status
  always @(posedge clk) begin
    if (!rst_n) begin
      fault_flag <= 1'b0;
      werr_flag <= 1'b0;
      werr_seq <= 8'd0;
      werr_bank <= 2'd0;
      werr_pc <= 48'd0;
    end else begin
      if (status_write && request_strobe[0] && request_data[0]) begin
        fault_flag <= 1'b0;
      end
      if (status_write && request_strobe[0] && request_data[1]) begin
        werr_flag <= 1'b0;
      end
      if (fault_record_valid) begin
        fault_flag <= 1'b1;
      end
      if (werr_record_valid) begin
        werr_flag <= 1'b1;
        werr_seq <= werr_record_seq;
        werr_bank <= werr_record_bank;
        werr_pc <= werr_record_pc;
      end
    end
  end

  // Counters, written byte by byte. A write replaces only the bytes whose
  // strobe is set, and the others keep the count of that cycle. Each
  // increment flips the bits up to the lowest zero, found by prefix ANDs,
  // which synthesis keeps shallower than the carry chain of an adder.
  wire [31:0] ops_counted;
  wire [31:0] rollbacks_counted;
  wire [31:0] ops_written;
  wire [31:0] rollbacks_written;
  wire [31:0] ops_carry;
  wire [31:0] rollbacks_carry;

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_byte
      assign ops_written[8 * byte_index +: 8] = request_strobe[byte_index] ? request_data[8 * byte_index +: 8] : ops_counted[8 * byte_index +: 8];
      assign rollbacks_written[8 * byte_index +: 8] = request_strobe[byte_index] ? request_data[8 * byte_index +: 8] : rollbacks_counted[8 * byte_index +: 8];
    end
  endgenerate

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_carry
      if (bit_index == 0) begin : g_first
        assign ops_carry[bit_index] = 1'b1;
        assign rollbacks_carry[bit_index] = 1'b1;
      end else begin : g_rest
        assign ops_carry[bit_index] = &ops_count[bit_index - 1:0];
        assign rollbacks_carry[bit_index] = &rollback_count[bit_index - 1:0];
      end
    end
  endgenerate

  assign ops_counted = (op_valid && count_enable) ? ops_count ^ ops_carry : ops_count;
  assign rollbacks_counted = (fault_record_valid && count_enable) ? rollback_count ^ rollbacks_carry : rollback_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      ops_count <= 32'd0;
      rollback_count <= 32'd0;
    end else begin
      ops_count <= ops_write ? ops_written : ops_counted;
      rollback_count <= rollbacks_write ? rollbacks_written : rollbacks_counted;
    end
  end

endmodule
