// Grid ring of one layer: four stacked macros, read register, RE select and tag check.
module bwv_grid_layer
  import bwv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // READ REQUEST
  input  logic         read_valid,
  input  logic [9:0]   read_row,
  input  logic [2:0]   read_select,
  input  logic [25:0]  read_tag,          // slot count, symbol, PRB

  // ROW WRITE
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [9:0]   write_row,
  input  logic [127:0] write_data,

  // ROWS OF THE U-PLANE FRAME IN PROGRESS
  input  logic         pending_valid,
  input  logic [9:0]   pending_first,
  input  logic [10:0]  pending_count,

  // SAMPLE
  output logic [7:0]   sample_i,
  output logic [7:0]   sample_q,
  output logic [3:0]   sample_exponent,
  output logic         current
);

  localparam int KEPT_BITS = ROW_VALID_BIT + 1;    // REs, exponent, tag and valid

  logic [3:0]           read_macro;
  logic [3:0]           write_macro;
  logic [3:0]           macro_enable;
  logic [7:0]           macro_address [4];
  logic [9:0]           pending_offset;
  logic                 pending_hit;
  logic [127:0]         macro_data [4];

  logic                 valid_1_q;
  logic [1:0]           macro_1_q;
  logic [2:0]           select_1_q;
  logic [25:0]          tag_1_q;
  logic                 pending_1_q;

  logic                 valid_2_q;
  logic [2:0]           select_2_q;
  logic [25:0]          tag_2_q;
  logic                 pending_2_q;
  logic [KEPT_BITS-1:0] row_2_q;
  logic [15:0]          sample;

  // PORT ARBITRATION
  // A read owns its macro for the cycle, so a write to the same macro waits.
  assign write_ready = !(read_valid && read_row[9:8] == write_row[9:8]);

  for (genvar m = 0; m < 4; m++) begin : g_port
    assign read_macro[m] = read_valid && read_row[9:8] == 2'(m);
    assign write_macro[m] = write_valid && write_ready && write_row[9:8] == 2'(m);
    assign macro_enable[m] = read_macro[m] || write_macro[m];
    assign macro_address[m] = read_macro[m] ? read_row[7:0] : write_row[7:0];
  end

  // MACROS
  bwv_sram_256x128 u_ram0 (
    .clk(clk),
    .ce(macro_enable[0]),
    .we(!read_macro[0]),
    .addr(macro_address[0]),
    .wdata(write_data),
    .rdata(macro_data[0])
  );

  bwv_sram_256x128 u_ram1 (
    .clk(clk),
    .ce(macro_enable[1]),
    .we(!read_macro[1]),
    .addr(macro_address[1]),
    .wdata(write_data),
    .rdata(macro_data[1])
  );

  bwv_sram_256x128 u_ram2 (
    .clk(clk),
    .ce(macro_enable[2]),
    .we(!read_macro[2]),
    .addr(macro_address[2]),
    .wdata(write_data),
    .rdata(macro_data[2])
  );

  bwv_sram_256x128 u_ram3 (
    .clk(clk),
    .ce(macro_enable[3]),
    .we(!read_macro[3]),
    .addr(macro_address[3]),
    .wdata(write_data),
    .rdata(macro_data[3])
  );

  // PENDING RANGE
  // The range is compared in the cycle that presents the read address. The writer clears it
  // at the edge that writes the last invalidated row, so a read that returns an old row of
  // the range always finds it pending.
  assign pending_offset = read_row - pending_first;
  assign pending_hit = pending_valid && {1'b0, pending_offset} < pending_count;

  // MACRO STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
    end else begin
      valid_1_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      macro_1_q <= read_row[9:8];
      select_1_q <= read_select;
      tag_1_q <= read_tag;
      pending_1_q <= pending_hit;
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2_q <= 1'b0;
    end else begin
      valid_2_q <= valid_1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1_q) begin
      row_2_q <= macro_data[macro_1_q][KEPT_BITS-1:0];
      select_2_q <= select_1_q;
      tag_2_q <= tag_1_q;
      pending_2_q <= pending_1_q;
    end
  end

  // RE SELECT AND TAG CHECK
  assign sample = row_2_q[16 * select_2_q +: 16];
  assign sample_i = sample[15:8];
  assign sample_q = sample[7:0];
  assign sample_exponent = row_2_q[ROW_PRB_LSB-1:ROW_EXP_LSB];
  assign current = valid_2_q && row_2_q[ROW_VALID_BIT] && !pending_2_q
                && row_2_q[ROW_VALID_BIT-1:ROW_PRB_LSB] == tag_2_q;

endmodule
