// Squared error of every antenna lane, summed over the lanes.
module bwv_squarer
  import bwv_pkg::*;
(
  input  logic                                     clk,
  input  logic [ANTENNA_LANES-1:0]                 lane_valid,
  input  logic [ANTENNA_LANES-1:0][ERROR_BITS-1:0] err_i,
  input  logic [ANTENNA_LANES-1:0][ERROR_BITS-1:0] err_q,
  output logic [SQUARE_SUM_BITS-1:0]               sample_sum
);

  localparam int W = SQUARE_SUM_BITS;

  // PARTIAL PRODUCT ROWS
  // The square is taken of the ones' complement magnitude v = d ^ s, with d^2 = v^2 + 2sv + s.
  // Each v_i v_j pair appears once at twice its weight, so row i is the contiguous field
  // {v_i v_16 .. v_i v_(i+1), v_i} at bit 2i. The last row holds 2sv + s.
  function automatic logic [17:0][W-1:0] square_rows(input logic [17:0] error);
    logic        sign;
    logic [16:0] magnitude;
    square_rows = '0;
    sign = error[17];
    magnitude = error[16:0] ^ {17{sign}};
    for (int row = 0; row < 17; row++) begin
      square_rows[row][2 * row] = magnitude[row];
      for (int column = row + 1; column < 17; column++) begin
        square_rows[row][row + column + 1] = magnitude[row] & magnitude[column];
      end
    end
    square_rows[17] = W'({magnitude & {17{sign}}, sign});
  endfunction

  function automatic logic [1:0][W-1:0] carry_save(input logic [W-1:0] first, input logic [W-1:0] second, input logic [W-1:0] third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Eight carry-save levels reduce the 36 rows of one lane to two.
  function automatic logic [1:0][W-1:0] reduce_rows(input logic [35:0][W-1:0] rows);
    logic [23:0][W-1:0] level_1;
    logic [15:0][W-1:0] level_2;
    logic [10:0][W-1:0] level_3;
    logic [7:0][W-1:0]  level_4;
    logic [5:0][W-1:0]  level_5;
    logic [3:0][W-1:0]  level_6;
    logic [2:0][W-1:0]  level_7;
    for (int group = 0; group < 12; group++) begin
      level_1[2 * group +: 2] = carry_save(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    for (int group = 0; group < 8; group++) begin
      level_2[2 * group +: 2] = carry_save(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
    end
    for (int group = 0; group < 5; group++) begin
      level_3[2 * group +: 2] = carry_save(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
    end
    level_3[10] = level_2[15];
    for (int group = 0; group < 3; group++) begin
      level_4[2 * group +: 2] = carry_save(level_3[3 * group], level_3[3 * group + 1], level_3[3 * group + 2]);
    end
    level_4[7:6] = level_3[10:9];
    for (int group = 0; group < 2; group++) begin
      level_5[2 * group +: 2] = carry_save(level_4[3 * group], level_4[3 * group + 1], level_4[3 * group + 2]);
    end
    level_5[5:4] = level_4[7:6];
    for (int group = 0; group < 2; group++) begin
      level_6[2 * group +: 2] = carry_save(level_5[3 * group], level_5[3 * group + 1], level_5[3 * group + 2]);
    end
    level_7[1:0] = carry_save(level_6[0], level_6[1], level_6[2]);
    level_7[2] = level_6[3];
    reduce_rows = carry_save(level_7[0], level_7[1], level_7[2]);
  endfunction

  // STAGE 10: ERROR REGISTER
  // The errors are registered again beside the squarers, because the lanes sit across the centre line
  // and a full carry-save square leaves no time for that wire in the same cycle.
  logic [ANTENNA_LANES-1:0][17:0] held_i;
  logic [ANTENNA_LANES-1:0][17:0] held_q;

  for (genvar lane = 0; lane < ANTENNA_LANES; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      held_i[lane] <= err_i[lane] & {18{lane_valid[lane]}};
      held_q[lane] <= err_q[lane] & {18{lane_valid[lane]}};
    end
  end

  // STAGE 11: CARRY-SAVE SQUARES
  logic [ANTENNA_LANES-1:0][1:0][W-1:0] saved;

  for (genvar lane = 0; lane < ANTENNA_LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      saved[lane] <= reduce_rows({square_rows(held_q[lane]), square_rows(held_i[lane])});
    end
  end

  // STAGE 12: SUM OF ALL LANES
  logic [W-1:0] lane_total;

  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
      lane_total = lane_total + saved[lane][0] + saved[lane][1];
    end
  end

  always_ff @(posedge clk) begin
    sample_sum <= lane_total;
  end

endmodule
