// Comparator that squares the lane errors and accumulates them per beam and slot in the accumulator table.
module bwv_comparator
  import bwv_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [ANTENNA_LANES-1:0]                 lane_valid,
  input  logic [ANTENNA_LANES-1:0][ERROR_BITS-1:0] err_i,
  input  logic [ANTENNA_LANES-1:0][ERROR_BITS-1:0] err_q,
  input  logic                                     side_valid,
  input  logic [ANTENNA_LANES-1:0]                 side_lanes,
  input  logic [ANTENNA_LANES-1:0]                 side_checked,
  input  logic [ANTENNA_LANES-1:0]                 side_beam_high,
  input  logic [7:0]                               side_row,
  input  logic                                     slot_open,
  input  logic [12:0]                              slot_open_count,
  input  logic                                     slot_open_bank,
  input  logic                                     slot_open_partial,
  input  logic                                     slot_close_partial,
  input  logic                                     slot_open_overrun,
  input  logic                                     slot_close,
  output logic [1:0]                               bank_busy,
  output logic                                     table_ready,
  output logic                                     report_valid,
  input  logic                                     report_ready,
  output logic [63:0]                              report_data,
  output logic                                     report_last,
  output logic [31:0]                              total_checked,
  output logic [31:0]                              total_stale
);

  // STAGE 3: SIDEBAND REGISTER
  logic                     early_valid;
  logic [ANTENNA_LANES-1:0] early_lanes;
  logic [ANTENNA_LANES-1:0] early_checked;
  logic [ANTENNA_LANES-1:0] early_beam_high;
  logic [7:0]               early_row;
  logic                     early_open;
  logic [12:0]              early_open_count;
  logic                     early_open_bank;
  logic                     early_open_partial;
  logic                     early_open_overrun;
  logic                     early_close;
  logic                     early_close_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_open <= 1'b0;
      early_close <= 1'b0;
    end else begin
      early_valid <= side_valid;
      early_open <= slot_open;
      early_close <= slot_close;
    end
  end

  always_ff @(posedge clk) begin
    early_lanes <= side_lanes;
    early_checked <= side_checked;
    early_beam_high <= side_beam_high;
    early_row <= side_row;
    early_open_count <= slot_open_count;
    early_open_bank <= slot_open_bank;
    early_open_partial <= slot_open_partial;
    early_open_overrun <= slot_open_overrun;
    early_close_partial <= slot_close_partial;
  end

  // SLOT AND ROW TRACKING
  // Within one cycle a close takes effect first, then an open, then the sample.
  logic       slot_active;
  logic       open_bank;
  logic       slot_live;
  logic       sample_bank;
  logic       closing;
  logic       row_known;
  logic [7:0] last_row;
  logic       row_tracked;
  logic       accumulate;
  logic       row_start;
  logic [ANTENNA_LANES-1:0] checked_lanes;
  logic [1:0] checked_count;
  logic [1:0] stale_count;
  logic [1:0] stale_high_count;

  assign checked_lanes = early_lanes & early_checked;
  assign slot_live = early_open | (slot_active & ~early_close);
  assign sample_bank = early_open ? early_open_bank : open_bank;
  assign closing = early_close & slot_active;
  assign accumulate = early_valid & (|checked_lanes) & slot_live;
  assign row_tracked = row_known & ~early_close;
  assign row_start = accumulate & (~row_tracked | (early_row != last_row));

  always_comb begin
    checked_count = '0;
    stale_count = '0;
    stale_high_count = '0;
    for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
      checked_count = checked_count + 2'(checked_lanes[lane]);
      stale_count = stale_count + 2'(early_lanes[lane] & ~early_checked[lane]);
      stale_high_count = stale_high_count + 2'(early_lanes[lane] & early_beam_high[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      row_known <= 1'b0;
    end else begin
      slot_active <= slot_live;
      row_known <= accumulate | row_tracked;
    end
  end

  always_ff @(posedge clk) begin
    if (early_open) begin
      open_bank <= early_open_bank;
    end
    if (accumulate) begin
      last_row <= early_row;
    end
  end

  // SLOT COUNTS
  // The RE counts of a sample are added one cycle later, at stage 4. Each bank keeps the header of its
  // own slot until the bank has been read out. One cycle on, slot_active and open_bank hold the liveness
  // and bank of the sample.
  logic       count_open;
  logic [1:0] checked_step;
  logic [1:0] stale_step;
  logic [1:0] stale_high_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_step <= '0;
      stale_step <= '0;
      stale_high_step <= '0;
    end else begin
      checked_step <= early_valid ? checked_count : '0;
      stale_step <= early_valid ? stale_count : '0;
      stale_high_step <= early_valid ? stale_high_count : '0;
    end
  end

  always_ff @(posedge clk) begin
    count_open <= early_open;
  end

  logic [1:0][12:0] bank_slot;
  logic [1:0]       bank_partial;
  logic [1:0]       bank_overrun;
  logic [1:0][31:0] bank_checked;
  logic [1:0][31:0] bank_stale;
  logic [1:0][31:0] bank_stale_high;

  // A slot found short when it closes is marked partial then; the close comes before any open.
  always_ff @(posedge clk) begin
    if (closing && early_close_partial) begin
      bank_partial[open_bank] <= 1'b1;
    end
    if (early_open) begin
      bank_slot[sample_bank] <= early_open_count;
      bank_partial[sample_bank] <= early_open_partial;
      bank_overrun[sample_bank] <= early_open_overrun;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (slot_active && open_bank == 1'(bank)) begin
        bank_checked[bank] <= (count_open ? '0 : bank_checked[bank]) + 32'(checked_step);
        bank_stale[bank] <= (count_open ? '0 : bank_stale[bank]) + 32'(stale_step);
        bank_stale_high[bank] <= (count_open ? '0 : bank_stale_high[bank]) + 32'(stale_high_step);
      end
    end
  end

  // TOTALS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_checked <= '0;
      total_stale <= '0;
    end else begin
      total_checked <= total_checked + 32'(checked_step);
      total_stale <= total_stale + 32'(stale_step);
    end
  end

  // SIDEBAND DELAY
  // Stages 4 to 12 of the sideband. Stage 9 starts the read of a new row, stage 11 loads it and stage 12
  // meets the sample sum at the accumulator.
  localparam int FIRST_STAGE = 4;
  localparam int LAST_STAGE = 12;
  localparam int SQUARE_STAGE = 9;          // the lane errors enter the squarer

  logic [LAST_STAGE:FIRST_STAGE] delayed_accumulate;
  logic [LAST_STAGE:FIRST_STAGE] delayed_row_start;
  logic [LAST_STAGE:FIRST_STAGE] delayed_close;
  logic [7:0]                    delayed_row [LAST_STAGE:FIRST_STAGE];
  logic [1:0]                    delayed_count [LAST_STAGE:FIRST_STAGE];
  logic [LAST_STAGE:FIRST_STAGE] delayed_bank;
  logic [SQUARE_STAGE:FIRST_STAGE][ANTENNA_LANES-1:0] delayed_lanes;   // checked lanes

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_accumulate <= '0;
      delayed_row_start <= '0;
      delayed_close <= '0;
    end else begin
      delayed_accumulate <= {delayed_accumulate[LAST_STAGE-1:FIRST_STAGE], accumulate};
      delayed_row_start <= {delayed_row_start[LAST_STAGE-1:FIRST_STAGE], row_start};
      delayed_close <= {delayed_close[LAST_STAGE-1:FIRST_STAGE], closing};
    end
  end

  always_ff @(posedge clk) begin
    delayed_row[FIRST_STAGE] <= early_row;
    delayed_count[FIRST_STAGE] <= checked_count;
    delayed_bank[FIRST_STAGE] <= open_bank;
    delayed_lanes[FIRST_STAGE] <= checked_lanes;
    for (int stage = FIRST_STAGE + 1; stage <= LAST_STAGE; stage++) begin
      delayed_row[stage] <= delayed_row[stage - 1];
      delayed_count[stage] <= delayed_count[stage - 1];
      delayed_bank[stage] <= delayed_bank[stage - 1];
    end
    for (int stage = FIRST_STAGE + 1; stage <= SQUARE_STAGE; stage++) begin
      delayed_lanes[stage] <= delayed_lanes[stage - 1];
    end
  end

  // STAGES 10 TO 12: SQUARES
  // Only checked lanes enter the sum, because a cycle can mix checked and stale lanes.
  logic [SQUARE_SUM_BITS-1:0] sample_sum;
  logic [ANTENNA_LANES-1:0]   square_lanes;

  assign square_lanes = lane_valid & delayed_lanes[SQUARE_STAGE];

  bwv_squarer u_squarer (
    .clk       (clk),
    .lane_valid(square_lanes),
    .err_i     (err_i),
    .err_q     (err_q),
    .sample_sum(sample_sum)
  );

  // TABLE PORT
  // One access a cycle, by priority: the read of a new row, a write-back, a read-out step, a clear step.
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic        read_request;
  logic        write_request;
  logic        write_grant;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic        row_request;
  logic        row_grant;
  logic [7:0]  row_address;
  logic        clearing;
  logic        clear_grant;
  logic [7:0]  clear_row;

  assign read_request = delayed_row_start[9];
  assign write_grant = write_request & ~read_request;
  assign row_grant = row_request & ~read_request & ~write_request;
  assign clear_grant = clearing & ~read_request & ~write_request & ~row_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
      table_addr <= '0;
    end else begin
      table_ce <= read_request | write_request | row_request | clearing;
      table_we <= ~read_request & (write_request | row_request | clearing);
      if (read_request) begin
        table_addr <= delayed_row[9];
      end else if (write_request) begin
        table_addr <= write_row;
      end else if (row_request) begin
        table_addr <= row_address;
      end else begin
        table_addr <= clear_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_wdata <= write_grant ? write_data : '0;
  end

  bwv_sram_256x64 u_table (
    .clk  (clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  // TABLE CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clear_grant) begin
      clearing <= ~&clear_row;
      clear_row <= clear_row + 8'd1;
    end
  end

  assign table_ready = ~clearing;

  // STAGE 13: ACCUMULATOR
  bwv_accumulator u_accumulator (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_sum        (sample_sum),
    .accumulate        (delayed_accumulate[12]),
    .row_start         (delayed_row_start[12]),
    .row               (delayed_row[12]),
    .re_count          (delayed_count[12]),
    .slot_close        (delayed_close[12]),
    .load_row_start    (delayed_row_start[11]),
    .load_row          (delayed_row[11]),
    .table_rdata       (table_rdata),
    .table_we          (table_we),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .write_request     (write_request),
    .write_row         (write_row),
    .write_data        (write_data),
    .write_grant       (write_grant)
  );

  // READ-OUT
  logic        drain_bank;
  logic        drain_done;
  logic [63:0] header_first;
  logic [63:0] header_second;

  assign header_first = {PACKET_SLOT_REPORT, bank_slot[drain_bank], bank_partial[drain_bank], bank_overrun[drain_bank], 9'd0, bank_checked[drain_bank]};
  assign header_second = {bank_stale[drain_bank], bank_stale_high[drain_bank]};

  bwv_report_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_closed  (delayed_close[12]),
    .closed_bank  (delayed_bank[12]),
    .header_first (header_first),
    .header_second(header_second),
    .drain_bank   (drain_bank),
    .drain_done   (drain_done),
    .row_request  (row_request),
    .row_address  (row_address),
    .row_grant    (row_grant),
    .table_rdata  (table_rdata),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .report_last  (report_last)
  );

  // BANK BUSY
  logic [1:0] bank_closed_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_closed_busy <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (closing && open_bank == 1'(bank)) begin
          bank_closed_busy[bank] <= 1'b1;
        end else if (drain_done && drain_bank == 1'(bank)) begin
          bank_closed_busy[bank] <= 1'b0;
        end
      end
    end
  end

  assign bank_busy = bank_closed_busy | {2{clearing}};

endmodule
