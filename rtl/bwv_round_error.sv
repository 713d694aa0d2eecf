// Rounding, saturation and tap subtraction of one component of the layer sum.
module bwv_round_error (
  input  logic               clk,
  input  logic signed [33:0] layer_sum,
  input  logic [4:0]         round_shift,
  input  logic signed [15:0] tap,
  output logic signed [17:0] error
);

  // SHIFT AND ROUND BIT
  // Rounding adds bit k-1 of the sum to the shifted sum. That addition is carried to stage 9 as a borrow
  // and folded into the tap subtraction.
  logic [16:0] shifted;
  logic [33:0] sum_doubled;
  logic        round_bit;

  assign shifted = 17'(layer_sum >>> round_shift);
  assign sum_doubled = {layer_sum[32:0], 1'b0};
  assign round_bit = sum_doubled[{1'b0, round_shift}];

  // SATURATION
  // The range is checked on the unshifted sum, in parallel with the shifter.
  logic [16:0] above_mask;
  logic [33:0] window_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      above_mask[bit_index] = 5'(bit_index) >= round_shift;
    end
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      window_mask[bit_index] = 6'(bit_index) >= {1'b0, round_shift} && 6'(bit_index) <= {1'b0, round_shift} + 6'd15;
    end
  end

  logic overflow;
  logic at_maximum;     // shifted sum is exactly 65,535
  logic saturate_high;
  logic saturate_low;

  assign overflow = |((layer_sum[32:16] ^ {17{layer_sum[33]}}) & above_mask);
  assign at_maximum = &(layer_sum | ~window_mask);
  assign saturate_high = ~layer_sum[33] & (overflow | at_maximum);
  assign saturate_low = layer_sum[33] & overflow;

  // STAGE 8
  // A shifted value of 65,535 is the maximum whether or not it rounds up, so it takes no borrow.
  logic signed [16:0] rounded_base;
  logic               borrow;
  logic signed [15:0] tap_delayed;

  always_ff @(posedge clk) begin
    if (saturate_high) begin
      rounded_base <= 17'sh0FFFF;
    end else if (saturate_low) begin
      rounded_base <= 17'sh10000;
    end else begin
      rounded_base <= shifted;
    end
    borrow <= round_bit & ~saturate_high & ~saturate_low;
    tap_delayed <= tap;
  end

  // STAGE 9
  always_ff @(posedge clk) begin
    error <= 18'(tap_delayed) - 18'(rounded_base) - 18'(borrow);
  end

endmodule
