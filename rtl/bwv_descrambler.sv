// Self-synchronous descrambler for x^58 + x^39 + 1, one 64-bit block a cycle.
module bwv_descrambler (
  input  logic clk,
  input  logic advance,
  input  logic enable,
  input  logic [63:0] scrambled,
  output logic [63:0] plain
);
  logic [57:0] history_q;                   // last 58 scrambled bits, bit 57 the newest
  logic [121:0] stream;

  assign stream = {scrambled, history_q};

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
    assign plain[bit_index] = enable ? stream[bit_index + 58] ^ stream[bit_index + 19] ^ stream[bit_index] : scrambled[bit_index];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      history_q <= scrambled[63:6];
    end
  end
endmodule
