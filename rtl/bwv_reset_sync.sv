// Reset synchronizer that samples a raw active-low reset into the domain of clk.
module bwv_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  // Flops have no asynchronous reset in this kit, so the raw reset is sampled
  // like any other input. Assertion and release both take two clock edges.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], async_rst_n};
  end

  assign rst_n = stage[1] | scan_mode;

endmodule
