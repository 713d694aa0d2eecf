// Complex product of one layer sample and its weight, carry-save at stage 4 and resolved at stage 5.
module bwv_complex_multiplier (
  input  logic               clk,
  input  logic [7:0]         x_i,
  input  logic [7:0]         x_q,
  input  logic [7:0]         w_i,
  input  logic [7:0]         w_q,
  output logic signed [16:0] product_i,
  output logic signed [16:0] product_q
);

  // PARTIAL PRODUCT ROWS
  // Every row has its sign bit inverted, so no row needs sign extension. That inversion and the negated
  // rows each leave a constant, and the constants of one output are summed into a single extra row.
  localparam logic [16:0] CONSTANT_I = 17'h101FF;  // rows of w_i * x_i - w_q * x_q
  localparam logic [16:0] CONSTANT_Q = 17'h10200;  // rows of w_i * x_q + w_q * x_i

  function automatic logic [7:0][16:0] product_rows(input logic [7:0] multiplicand, input logic [7:0] multiplier, input logic negate);
    logic [7:0] row;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      row = multiplicand & {8{multiplier[bit_index]}};
      if ((bit_index == 7) != negate) begin
        row = ~row;
      end
      product_rows[bit_index] = 17'({~row[7], row[6:0]}) << bit_index;
    end
  endfunction

  function automatic logic [1:0][16:0] carry_save(input logic [16:0] first, input logic [16:0] second, input logic [16:0] third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Six carry-save levels reduce the 17 rows of one output to two.
  function automatic logic [1:0][16:0] reduce_rows(input logic [16:0][16:0] rows);
    logic [11:0][16:0] level_1;
    logic [7:0][16:0]  level_2;
    logic [5:0][16:0]  level_3;
    logic [3:0][16:0]  level_4;
    logic [2:0][16:0]  level_5;
    for (int group = 0; group < 5; group++) begin
      level_1[2 * group +: 2] = carry_save(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level_1[11:10] = rows[16:15];
    for (int group = 0; group < 4; group++) begin
      level_2[2 * group +: 2] = carry_save(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
    end
    level_3[1:0] = carry_save(level_2[0], level_2[1], level_2[2]);
    level_3[3:2] = carry_save(level_2[3], level_2[4], level_2[5]);
    level_3[5:4] = level_2[7:6];
    level_4[1:0] = carry_save(level_3[0], level_3[1], level_3[2]);
    level_4[3:2] = carry_save(level_3[3], level_3[4], level_3[5]);
    level_5[1:0] = carry_save(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    reduce_rows = carry_save(level_5[0], level_5[1], level_5[2]);
  endfunction

  logic [16:0][16:0] rows_i;
  logic [16:0][16:0] rows_q;

  assign rows_i = {CONSTANT_I, product_rows(w_q, x_q, 1'b1), product_rows(w_i, x_i, 1'b0)};
  assign rows_q = {CONSTANT_Q, product_rows(w_q, x_i, 1'b0), product_rows(w_i, x_q, 1'b0)};

  // STAGE 4: CARRY-SAVE PRODUCTS
  logic [1:0][16:0] saved_i;
  logic [1:0][16:0] saved_q;

  always_ff @(posedge clk) begin
    saved_i <= reduce_rows(rows_i);
    saved_q <= reduce_rows(rows_q);
  end

  // STAGE 5: RESOLVE
  always_ff @(posedge clk) begin
    product_i <= saved_i[0] + saved_i[1];
    product_q <= saved_q[0] + saved_q[1];
  end

endmodule
