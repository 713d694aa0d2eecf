// Packet arbitration into the result FIFO and the fronthaul-side result stream.
module bwv_result
  import bwv_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fh_clk,
  input  logic        fh_rst_n,
  input  logic        scan_en,

  // SLOT REPORTS
  input  logic        report_valid,
  output logic        report_ready,
  input  logic [63:0] report_data,
  input  logic        report_last,

  // READ-BACK
  input  logic        readback_valid,
  output logic        readback_ready,
  input  logic [63:0] readback_data,

  // RESULT STREAM
  output logic [63:0] res_tdata,
  output logic [7:0]  res_tkeep,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready
);

  typedef enum logic [1:0] {
    SOURCE_IDLE,
    SOURCE_REPORT,
    SOURCE_DROP
  } source_t;

  source_t      source_q;
  logic         push_valid;
  logic         push_ready;
  result_beat_t push_beat;
  logic         push_link_up;
  logic         pop_valid;
  logic         pop_ready;
  result_beat_t pop_beat;
  logic         pop_link_up;
  logic         take_readback;

  // SOURCE SELECT
  // A read-back is a single beat, so it goes first whenever no report packet is open.
  assign take_readback = (source_q == SOURCE_IDLE) && readback_valid;

  always_comb begin
    push_beat.padding = 1'b0;
    if (take_readback) begin
      push_valid = 1'b1;
      push_beat.last = 1'b1;
      push_beat.data = readback_data;
    end else begin
      push_valid = report_valid && (source_q != SOURCE_DROP);
      push_beat.last = report_last;
      push_beat.data = report_data;
    end
  end

  assign readback_ready = take_readback && push_ready;
  assign report_ready = (source_q == SOURCE_DROP) || (!take_readback && push_ready);

  // When a fronthaul reset cuts a report, its remaining beats are taken from the comparator
  // and discarded, so that the read-out finishes and the next report starts whole.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      source_q <= SOURCE_IDLE;
    end else begin
      case (source_q)
        SOURCE_IDLE: begin
          if (!take_readback && report_valid && push_ready && !report_last) begin
            source_q <= SOURCE_REPORT;
          end
        end
        SOURCE_REPORT: begin
          if (report_valid && push_ready && report_last) begin
            source_q <= SOURCE_IDLE;
          end else if (!push_link_up) begin
            source_q <= SOURCE_DROP;
          end
        end
        default: begin
          if (report_valid && report_last) begin
            source_q <= SOURCE_IDLE;
          end
        end
      endcase
    end
  end

  // RESULT FIFO
  bwv_async_fifo #(
    .WIDTH($bits(result_beat_t)),
    .DEPTH(32)
  ) u_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_valid(push_valid),
    .wr_ready(push_ready),
    .wr_data(push_beat),
    .wr_link_up(push_link_up),
    .rd_clk(fh_clk),
    .rd_rst_n(fh_rst_n),
    .rd_valid(pop_valid),
    .rd_ready(pop_ready),
    .rd_data(pop_beat),
    .rd_link_up(pop_link_up),
    .scan_en(scan_en)
  );

  // OUTPUT STAGE
  bwv_result_output u_output (
    .clk(fh_clk),
    .rst_n(fh_rst_n),
    .pop_valid(pop_valid),
    .pop_ready(pop_ready),
    .pop_beat(pop_beat),
    .pop_link_up(pop_link_up),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready)
  );

endmodule
