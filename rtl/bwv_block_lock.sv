// Block lock of a tap lane: sync header counting and the bit slip of the gearbox.
module bwv_block_lock (
  input  logic clk,
  input  logic rst_n,
  input  logic header_valid,
  output logic [6:0] offset,
  output logic locked,
  output logic window_full
);

  localparam logic [6:0] LAST_OFFSET = 7'd65;

  logic [5:0] good_count;       // consecutive valid headers while unlocked
  logic [5:0] block_count;      // blocks of the current window while locked
  logic [3:0] invalid_count;    // invalid headers of the current window

  // The 16th invalid header of a window ends the lock.
  assign window_full = !header_valid && invalid_count == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      locked <= 1'b0;
      good_count <= '0;
      block_count <= '0;
      invalid_count <= '0;
    end else if (!locked) begin
      if (header_valid) begin
        good_count <= good_count + 1'b1;
        if (good_count == 6'd63) begin
          locked <= 1'b1;
          block_count <= '0;
          invalid_count <= '0;
        end
      end else begin
        good_count <= '0;
        offset <= offset == LAST_OFFSET ? '0 : offset + 1'b1;
      end
    end else begin
      block_count <= block_count + 1'b1;
      if (window_full) begin
        locked <= 1'b0;
        good_count <= '0;
        offset <= offset == LAST_OFFSET ? '0 : offset + 1'b1;
      end else if (block_count == 6'd63) begin
        invalid_count <= '0;
      end else if (!header_valid) begin
        invalid_count <= invalid_count + 1'b1;
      end
    end
  end

endmodule
