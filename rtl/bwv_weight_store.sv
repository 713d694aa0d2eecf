// Weight banks of one antenna lane and its double-buffered bundle cache.
module bwv_weight_store
  import bwv_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  // ROW WRITE
  input  logic            write_valid,
  output logic            write_ready,
  input  logic            write_bank,
  input  logic [7:0]      write_row,
  input  logic [63:0]     write_data,

  // BUNDLE FILL
  input  logic            fill_request,
  input  logic            fill_bank,
  input  logic [4:0]      fill_bundle,
  output logic            fill_busy,

  // ANTENNA SELECT
  input  logic            select_valid,
  input  logic            select_swap,
  input  logic [2:0]      select_antenna,

  // WEIGHTS OF THE SELECTED ANTENNA
  output logic [3:0][7:0] w_i,
  output logic [3:0][7:0] w_q
);

  localparam int ANTENNA_COUNT = lane_antennas(LANE);

  logic        fill_active_q;
  logic        fill_bank_q;
  logic [4:0]  fill_bundle_q;
  logic [2:0]  fill_step_q;
  logic        capture_valid_q;
  logic        capture_bank_q;
  logic [2:0]  capture_step_q;
  logic [63:0] capture_data;

  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [7:0]  fill_row;
  logic [63:0] bank_data [2];

  logic        active_q;                                  // cache half in use by the lane
  logic [1:0][ANTENNA_COUNT-1:0][LAYERS-1:0][15:0] cache_q;    // half, antenna, layer: I and Q

  logic        valid_1_q;
  logic        half_1_q;
  logic [2:0]  antenna_1_q;
  logic [63:0] weights_q;

  // FILL SEQUENCE
  // Eight reads, quad 0 then quad 1, layers 0 to 3, so the step is the low part of the row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active_q <= 1'b0;
      fill_bank_q <= 1'b0;
      fill_bundle_q <= '0;
      fill_step_q <= '0;
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= fill_active_q;
      if (fill_request) begin
        fill_active_q <= 1'b1;
        fill_bank_q <= fill_bank;
        fill_bundle_q <= fill_bundle;
        fill_step_q <= '0;
      end else if (fill_active_q) begin
        fill_step_q <= fill_step_q + 3'd1;
        if (fill_step_q == 3'd7) begin
          fill_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_bank_q <= fill_bank_q;
    capture_step_q <= fill_step_q;
  end

  assign fill_busy = fill_request || fill_active_q || capture_valid_q;
  assign fill_row = {fill_bundle_q, fill_step_q};

  // BANK PORTS
  // The fill holds its bank for all eight reads; a row write to that bank waits.
  assign write_ready = !(fill_active_q && write_bank == fill_bank_q);

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_read[b] = fill_active_q && fill_bank_q == 1'(b);
    assign bank_write[b] = write_valid && write_ready && write_bank == 1'(b);
  end

  bwv_sram_256x64 u_ram0 (
    .clk(clk),
    .ce(bank_read[0] || bank_write[0]),
    .we(!bank_read[0]),
    .addr(bank_read[0] ? fill_row : write_row),
    .wdata(write_data),
    .rdata(bank_data[0])
  );

  bwv_sram_256x64 u_ram1 (
    .clk(clk),
    .ce(bank_read[1] || bank_write[1]),
    .we(!bank_read[1]),
    .addr(bank_read[1] ? fill_row : write_row),
    .wdata(write_data),
    .rdata(bank_data[1])
  );

  // CACHE
  assign capture_data = bank_data[capture_bank_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (select_swap) begin
      active_q <= !active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      for (int i = 0; i < 4; i++) begin
        if (4 * int'(capture_step_q[2]) + i < ANTENNA_COUNT) begin
          cache_q[!active_q][4 * int'(capture_step_q[2]) + i][capture_step_q[1:0]] <= capture_data[16 * i +: 16];
        end
      end
    end
  end

  // ANTENNA SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
    end else begin
      valid_1_q <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      half_1_q <= active_q ^ select_swap;
      antenna_1_q <= select_antenna;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1_q) begin
      for (int l = 0; l < LAYERS; l++) begin
        weights_q[16 * l +: 16] <= cache_q[half_1_q][antenna_1_q][l];
      end
    end
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_weight
    assign w_i[l] = weights_q[16 * l + 8 +: 8];
    assign w_q[l] = weights_q[16 * l +: 8];
  end

endmodule
