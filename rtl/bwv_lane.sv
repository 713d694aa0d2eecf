// Antenna lane that recomputes one antenna value from four layers and subtracts it from the tap.
module bwv_lane
  import bwv_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [3:0][7:0] x_i,
  input  logic [3:0][7:0] x_q,
  input  logic [3:0][3:0] x_exp,
  input  logic [3:0]      layer_use,
  input  logic [3:0][7:0] w_i,
  input  logic [3:0][7:0] w_q,
  input  logic [15:0]     tap_i,
  input  logic [15:0]     tap_q,
  input  logic [4:0]      round_shift,
  output logic            out_valid,
  output logic [17:0]     err_i,
  output logic [17:0]     err_q
);

  // VALID PIPELINE
  // The valid bits run on the free clock, so the gate closes once the last sample has left stage 9.
  logic [LANE_LATENCY-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LANE_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[LANE_LATENCY-1];

  // CLOCK GATE
  // in_valid enters the enable directly, so the first sample after an idle spell is captured at stage 3.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = in_valid | (|stage_valid[LANE_LATENCY-2:0]);

  bwv_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // STAGE 3: INPUT REGISTER
  logic [3:0][7:0] sample_i;
  logic [3:0][7:0] sample_q;
  logic [3:0][7:0] weight_i;
  logic [3:0][7:0] weight_q;

  always_ff @(posedge gated_clk) begin
    sample_i <= x_i;
    sample_q <= x_q;
    weight_i <= w_i;
    weight_q <= w_q;
  end

  // SIDE PIPELINES
  // Exponents and layer flags are needed at stage 6, the shift at stage 8 and the tap at stage 9.
  logic [2:0][3:0][3:0] exponent_pipe;
  logic [2:0][3:0]      use_pipe;
  logic [4:0][31:0]     tap_pipe;
  logic [4:0][4:0]      shift_pipe;

  always_ff @(posedge gated_clk) begin
    exponent_pipe <= {exponent_pipe[1:0], x_exp};
    use_pipe <= {use_pipe[1:0], layer_use};
    tap_pipe <= {tap_pipe[3:0], tap_i, tap_q};
    shift_pipe <= {shift_pipe[3:0], round_shift};
  end

  // STAGES 4 TO 6: MULTIPLY AND ALIGN
  logic [3:0][31:0] aligned_i;
  logic [3:0][31:0] aligned_q;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [16:0] product_i;
    logic [16:0] product_q;

    bwv_complex_multiplier u_multiplier (
      .clk      (gated_clk),
      .x_i      (sample_i[layer]),
      .x_q      (sample_q[layer]),
      .w_i      (weight_i[layer]),
      .w_q      (weight_q[layer]),
      .product_i(product_i),
      .product_q(product_q)
    );

    bwv_exponent_align u_align (
      .product_i(product_i),
      .product_q(product_q),
      .exponent (exponent_pipe[2][layer]),
      .layer_use(use_pipe[2][layer]),
      .aligned_i(aligned_i[layer]),
      .aligned_q(aligned_q[layer])
    );
  end

  // STAGES 6 AND 7: LAYER SUM
  logic [33:0] layer_sum_i;
  logic [33:0] layer_sum_q;

  bwv_adder_tree u_tree_i (
    .clk      (gated_clk),
    .aligned_0(aligned_i[0]),
    .aligned_1(aligned_i[1]),
    .aligned_2(aligned_i[2]),
    .aligned_3(aligned_i[3]),
    .layer_sum(layer_sum_i)
  );

  bwv_adder_tree u_tree_q (
    .clk      (gated_clk),
    .aligned_0(aligned_q[0]),
    .aligned_1(aligned_q[1]),
    .aligned_2(aligned_q[2]),
    .aligned_3(aligned_q[3]),
    .layer_sum(layer_sum_q)
  );

  // STAGES 8 AND 9: ROUND AND SUBTRACT
  bwv_round_error u_error_i (
    .clk        (gated_clk),
    .layer_sum  (layer_sum_i),
    .round_shift(shift_pipe[4]),
    .tap        (tap_pipe[4][31:16]),
    .error      (err_i)
  );

  bwv_round_error u_error_q (
    .clk        (gated_clk),
    .layer_sum  (layer_sum_q),
    .round_shift(shift_pipe[4]),
    .tap        (tap_pipe[4][15:0]),
    .error      (err_q)
  );

endmodule
