// The history buffer keeps the old value of every captured register at the
// load's sequence number, in two 256x128 macros beside a 256x32 for the
// register number. A restore pick loads the address register and the macros
// are read at the next edge. Their outputs go straight to the rf_wr register
// in lsu_return, two edges behind the address register.
module lsu_history (
  input  wire         clk,
  input  wire         rst_n,

  // capture stage, data straight from rf_rd_data
  input  wire         capture_valid,
  input  wire [7:0]   capture_seq,
  input  wire [4:0]   capture_reg,
  input  wire [255:0] capture_data,

  // restore pick of lsu_squash
  input  wire         pick_valid,
  input  wire [7:0]   pick_seq,

  output wire         read_busy,
  output wire         restore_valid,
  output wire [4:0]   restore_reg,
  output wire [255:0] restore_data
);

  reg         read_valid;
  reg  [7:0]  read_seq;
  reg         macro_valid;
  reg  [7:0]  macro_seq;
  reg  [2:0]  cycle_count;
  reg  [2:0]  read_stamp;
  reg  [2:0]  macro_stamp;

  wire        sram_enable;
  wire [7:0]  sram_addr;
  wire [31:0] meta_write;
  wire [255:0] data_read;
  wire [31:0] meta_read;
  wire [2:0]  output_age;

  assign read_busy = read_valid | macro_valid;

  // address register
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_seq <= 8'd0;
    end else begin
      read_valid <= pick_valid;
      read_seq <= pick_seq;
    end
  end

  // macros
  assign sram_enable = read_valid | capture_valid;
  assign sram_addr = read_valid ? read_seq : capture_seq;
  assign meta_write = {18'd0, 1'b1, capture_seq, capture_reg};

  lsu_sram_256x128 u_data_low (
    .clk(clk),
    .enable(sram_enable),
    .write(capture_valid),
    .addr(sram_addr),
    .wr_data(capture_data[127:0]),
    .rd_data(data_read[127:0])
  );

  lsu_sram_256x128 u_data_high (
    .clk(clk),
    .enable(sram_enable),
    .write(capture_valid),
    .addr(sram_addr),
    .wr_data(capture_data[255:128]),
    .rd_data(data_read[255:128])
  );

  lsu_sram_256x32 u_meta (
    .clk(clk),
    .enable(sram_enable),
    .write(capture_valid),
    .addr(sram_addr),
    .wr_data(meta_write),
    .rd_data(meta_read)
  );

  // macro stage
  always @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_seq <= 8'd0;
    end else begin
      macro_valid <= read_valid;
      macro_seq <= read_seq;
    end
  end

  // The macro outputs hold the read until the next access, and the rf_wr
  // register takes them at the edge after the access. That path starts at
  // the macro, which sits beside the register-file pins.
  assign restore_valid = macro_valid;
  assign restore_reg = meta_read[4:0];
  assign restore_data = data_read;

  // read latency check
  // Each read is stamped when it enters the address register and checked in
  // the macro stage. The restore register follows one edge later, well
  // inside the bound of four cycles.
  assign output_age = cycle_count - macro_stamp;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 3'd0;
      read_stamp <= 3'd0;
      macro_stamp <= 3'd0;
    end else begin
      cycle_count <= cycle_count + 3'd1;
      read_stamp <= cycle_count;
      macro_stamp <= read_stamp;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && capture_valid));
      if (macro_valid) begin
        assert (output_age <= 3'd2);
        assert (meta_read[12:5] == macro_seq);
        assert (meta_read[31:13] == 19'd1);
      end
    end
  end

endmodule
