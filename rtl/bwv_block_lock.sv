// 64b/66b block lock: bit slip while searching, header error window while locked.
module bwv_block_lock (
  input  logic clk,
  input  logic rst_n,
  input  logic block_valid,
  input  logic [1:0] header,
  output logic [6:0] offset,
  output logic locked,
  output logic lock_lost,
  output logic bad_header
);
  localparam int LOCK_BLOCKS = 64;
  localparam int WINDOW_BLOCKS = 64;
  localparam int LOSS_ERRORS = 16;

  logic header_ok;
  logic skip_q;                             // block still cut at the old offset
  logic [6:0] good_count_q;
  logic [5:0] window_count_q;
  logic [4:0] error_count_q;
  logic judge;
  logic slip;
  logic lose;

  assign header_ok = header == 2'b01 || header == 2'b10;
  assign judge = block_valid && !skip_q;
  assign lose = locked && judge && !header_ok && error_count_q == 5'(LOSS_ERRORS - 1);
  assign slip = judge && !header_ok && (!locked || lose);
  assign bad_header = locked && judge && !header_ok && !lose;
  assign lock_lost = lose;

  // OFFSET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      skip_q <= 1'b0;
    end else begin
      if (slip) begin
        offset <= offset == 7'd65 ? 7'd0 : offset + 7'd1;
      end
      if (slip) begin
        skip_q <= 1'b1;
      end else if (block_valid) begin
        skip_q <= 1'b0;
      end
    end
  end

  // LOCK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_count_q <= '0;
      window_count_q <= '0;
      error_count_q <= '0;
    end else if (judge) begin
      if (!locked) begin
        if (!header_ok) begin
          good_count_q <= '0;
        end else if (good_count_q == 7'(LOCK_BLOCKS - 1)) begin
          locked <= 1'b1;
          good_count_q <= '0;
          window_count_q <= '0;
          error_count_q <= '0;
        end else begin
          good_count_q <= good_count_q + 7'd1;
        end
      end else if (lose) begin
        locked <= 1'b0;
      end else begin
        window_count_q <= window_count_q + 6'd1;
        if (window_count_q == 6'(WINDOW_BLOCKS - 1)) begin
          error_count_q <= '0;
        end else if (!header_ok) begin
          error_count_q <= error_count_q + 5'd1;
        end
      end
    end
  end
endmodule
