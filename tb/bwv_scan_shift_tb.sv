// Scan shift through all 32 chains of the stitched netlist, checked bit by bit at scan_out.
`timescale 1ps/1ps
module bwv_scan_shift_tb;

  localparam integer CHAINS = 32;
  localparam integer MAX_CYCLES = 8192;
  localparam integer SCAN_PERIOD = 10000;    // 100 MHz

  // PORTS
  reg          scan_clk = 1'b0;
  reg          scan_mode = 1'b1;
  reg          scan_en = 1'b1;
  reg  [31:0]  scan_in = 32'h0;
  wire [31:0]  scan_out;
  wire         ing_tready;
  wire [63:0]  res_tdata;
  wire [7:0]   res_tkeep;
  wire         res_tlast;
  wire         res_tvalid;
  wire [543:0] cap_out;

  // Functional clocks stay low and every reset stays asserted, so only scan_mode can release them.
  bwv dut (
    .core_clk(1'b0),
    .core_rst_n(1'b0),
    .fh_clk(1'b0),
    .fh_rst_n(1'b0),
    .lane0_clk(1'b0),
    .lane0_rst_n(1'b0),
    .lane1_clk(1'b0),
    .lane1_rst_n(1'b0),
    .ing_tdata(64'h0),
    .ing_tkeep(8'h0),
    .ing_tlast(1'b0),
    .ing_tuser(1'b0),
    .ing_tvalid(1'b0),
    .ing_tready(ing_tready),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .tap0_word(66'h0),
    .tap0_valid(1'b0),
    .tap1_word(66'h0),
    .tap1_valid(1'b0),
    .cap_in({544{1'b0}}),
    .cap_out(cap_out),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  integer length [0:CHAINS-1];
  integer inverting [0:CHAINS-1];
  integer longest;
  integer cycles;
  reg [8*256-1:0] chain_path;

  initial begin : read_chains
    integer file;
    integer chain;
    integer fields;
    integer index;
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("FAIL no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(chain_path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", chain_path);
      $fatal(1);
    end
    longest = 0;
    for (index = 0; index < CHAINS; index = index + 1) begin
      fields = $fscanf(file, "%d %d %d\n", chain, length[index], inverting[index]);
      if (fields != 3 || chain != index || length[index] < 1 || inverting[index] > 1 || inverting[index] < 0) begin
        $display("FAIL line %0d of %0s is not chain %0d", index + 1, chain_path, index);
        $fatal(1);
      end
      if (length[index] > longest)
        longest = length[index];
    end
    $fclose(file);
  end

  // PATTERN
  // Each cycle gets a fresh 32-bit word from a xorshift generator, one bit per chain, so that chains
  // see different data and a crossed pair shows up. The run lasts twice the longest chain.
  reg [31:0] applied [0:MAX_CYCLES-1];
  reg [31:0] state = 32'h2545f491;

  function [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // SHIFT AND COMPARE
  integer compared [0:CHAINS-1];
  integer missed [0:CHAINS-1];
  integer first_miss [0:CHAINS-1];
  integer failing;
  integer cycle;
  integer chain;
  reg expected;

  initial begin
    #1;
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL %0d shift cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      missed[chain] = 0;
      first_miss[chain] = -1;
    end

    // Inputs change while scan_clk is low, and scan_out is sampled a quarter cycle after each rising edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      state = xorshift(state);
      applied[cycle] = state;
      scan_in = state;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      // After rising edge number cycle, the last flop of a chain of n holds the bit applied n - 1 edges earlier.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = applied[cycle - length[chain] + 1][chain] ^ (inverting[chain] != 0);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            missed[chain] = missed[chain] + 1;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b0;
    end

    // REPORT
    failing = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (missed[chain] == 0 && compared[chain] > length[chain])
        $display("chain %2d: %4d flops, %0s, %4d bits compared, PASS", chain, length[chain],
                 inverting[chain] ? "inverting    " : "non-inverting", compared[chain]);
      else begin
        failing = failing + 1;
        $display("chain %2d: %4d flops, %0s, %4d bits compared, %0d missed from cycle %0d, FAIL", chain,
                 length[chain], inverting[chain] ? "inverting    " : "non-inverting", compared[chain],
                 missed[chain], first_miss[chain]);
      end
    end
    $display("%0d shift cycles of scan_clk at %0d ps", cycles, SCAN_PERIOD);
    if (failing == 0) begin
      $display("PASS all %0d chains shift", CHAINS);
      $finish;
    end else begin
      $display("FAIL %0d of %0d chains", failing, CHAINS);
      $fatal(1);
    end
  end

endmodule
