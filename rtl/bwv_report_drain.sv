// Read-out of a closed accumulator bank into slot report beats.
module bwv_report_drain
  import bwv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_closed,      // close has passed the accumulator
  input  logic        closed_bank,
  input  logic [63:0] header_first,     // beats 0 and 1 of drain_bank
  input  logic [63:0] header_second,
  output logic        drain_bank,
  output logic        drain_done,
  output logic        row_request,
  output logic [7:0]  row_address,
  input  logic        row_grant,
  input  logic [63:0] table_rdata,
  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data,
  output logic        report_last
);

  typedef enum logic [1:0] {
    PHASE_FIRST,
    PHASE_SECOND,
    PHASE_ROWS
  } phase_t;

  // BANK QUEUE
  logic       drain_active;
  logic [1:0] bank_pending;
  phase_t     phase;
  logic [6:0] beam;
  logic       rows_issued;
  logic       row_in_port;
  logic       row_in_macro;
  logic       handshake;

  assign handshake = report_valid & report_ready;
  assign drain_done = drain_active & handshake & report_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pending <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_closed && closed_bank == 1'(bank)) begin
          bank_pending[bank] <= 1'b1;
        end else if (drain_done && drain_bank == 1'(bank)) begin
          bank_pending[bank] <= 1'b0;
        end
      end
    end
  end

  // SEQUENCE
  // One row is in flight at a time, and only while the output register is empty, so a row that has
  // been cleared in the table always has a place to land.
  assign row_request = drain_active & (phase == PHASE_ROWS) & ~rows_issued & ~report_valid & ~row_in_port & ~row_in_macro;
  assign row_address = {drain_bank, beam};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_bank <= 1'b0;
      phase <= PHASE_FIRST;
      beam <= '0;
      rows_issued <= 1'b0;
    end else if (!drain_active) begin
      if (|bank_pending) begin
        drain_active <= 1'b1;
        drain_bank <= ~bank_pending[0];
        phase <= PHASE_FIRST;
        beam <= '0;
        rows_issued <= 1'b0;
      end
    end else begin
      if (drain_done) begin
        drain_active <= 1'b0;
      end
      if (!report_valid && phase == PHASE_FIRST) begin
        phase <= PHASE_SECOND;
      end
      if (!report_valid && phase == PHASE_SECOND) begin
        phase <= PHASE_ROWS;
      end
      if (row_grant) begin
        beam <= beam + 7'd1;
        rows_issued <= &beam;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_in_port <= 1'b0;
      row_in_macro <= 1'b0;
    end else begin
      row_in_port <= row_grant;
      row_in_macro <= row_in_port;
    end
  end

  // OUTPUT REGISTER
  logic load_header;

  assign load_header = drain_active & ~report_valid & (phase != PHASE_ROWS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_last <= 1'b0;
    end else if (row_in_macro) begin
      report_valid <= 1'b1;
      report_last <= rows_issued;
    end else if (load_header) begin
      report_valid <= 1'b1;
      report_last <= 1'b0;
    end else if (report_ready) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_in_macro) begin
      report_data <= table_rdata;
    end else if (load_header) begin
      report_data <= (phase == PHASE_FIRST) ? header_first : header_second;
    end
  end

endmodule
