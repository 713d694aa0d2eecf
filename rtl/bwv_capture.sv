// Two register stages that carry the trace recorder's capture bus across the block.
module bwv_capture (
  input  logic         clk,
  input  logic [543:0] cap_in,
  output logic [543:0] cap_out
);

  logic [543:0] stage1_q;    // west edge of the centre
  logic [543:0] stage2_q;    // east edge of the centre

  always_ff @(posedge clk) begin
    stage1_q <= cap_in;
    stage2_q <= stage1_q;
  end

  assign cap_out = stage2_q;

endmodule
