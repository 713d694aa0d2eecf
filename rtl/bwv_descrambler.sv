// Self-synchronous descrambler x^58 + x^39 + 1 over one 64-bit block payload.
module bwv_descrambler (
  input  logic clk,
  input  logic enable,
  input  logic [63:0] scrambled,
  output logic [63:0] payload
);

  // Scrambled bits 63:6 of the previous block, oldest first.
  logic [57:0] history;
  logic [121:0] line;

  always_ff @(posedge clk) begin
    history <= scrambled[63:6];
  end

  assign line = {scrambled, history};

  for (genvar index = 0; index < 64; index++) begin : g_bit
    assign payload[index] = enable ? line[58 + index] ^ line[19 + index] ^ line[index] : scrambled[index];
  end

endmodule
