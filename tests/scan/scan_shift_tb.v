// Scan shift testbench for a stitched netlist of lsu_bank, or of lsu_top with LSU_TOP defined
`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 2;
  parameter MARGIN = 64;
  parameter PERIOD = 10.0;

  reg               clk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open. With scan_en high every flop takes SI and every
  // clock gate is open, so the unknowns they cause never reach a chain.
`ifdef LSU_TOP
  lsu_top dut (
    .clk(clk),
    .aclk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lsu_bank dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Bit shifted into a chain at a given cycle: alternating, pairs, a single one and a
  // single zero, the last two placed by chain number so that two chains cannot be mistaken
  // for each other, then zeros. Because every flop inverts, the zeros leave the flops
  // behind them unchanged from edge to edge, so only the 64-bit head toggles any logic.
  // An alternating tail took six times as long on the bank.
  function pattern;
    input integer chain;
    input integer cycle;
    begin
      if (cycle < 16)
        pattern = cycle % 2;
      else if (cycle < 32)
        pattern = (cycle / 2) % 2;
      else if (cycle < 48)
        pattern = (cycle == 34 + chain);
      else if (cycle < 64)
        pattern = (cycle != 50 + chain);
      else
        pattern = 1'b0;
    end
  endfunction

  integer length [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  reg [8*32-1:0] argument;
  integer chain;
  integer cycle;
  integer cycles;
  integer index;
  integer value;
  integer failed;
  reg expected;

  initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(argument, "length%0d=%%d", chain);
      if (!$value$plusargs(argument, value)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      errors[chain] = 0;
      checked[chain] = 0;
      if (length[chain] + MARGIN > cycles)
        cycles = length[chain] + MARGIN;
    end

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};

    // One cycle: new scan_in bits in the low phase, the rising edge, then the outputs
    // checked before the next bits go in. A chain of n flops returns the bit shifted in n
    // edges earlier, inverted n times.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern(chain, cycle);
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle + 1 - length[chain];
        if (index >= 0) begin
          expected = pattern(chain, index) ^ (length[chain] % 2);
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 4)
              $display("chain %0d: edge %0d, scan_out %b, expected %b (bit %0d)",
                       chain, cycle + 1, scan_out[chain], expected, index);
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < MARGIN)
        failed = 1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
