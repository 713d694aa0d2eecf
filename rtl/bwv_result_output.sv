// AXI4-Stream output stage of the result stream in the fronthaul domain.
module bwv_result_output
  import bwv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // RESULT FIFO READ SIDE
  input  logic         pop_valid,
  output logic         pop_ready,
  input  result_beat_t pop_beat,
  input  logic         pop_link_up,

  // RESULT STREAM
  output logic [63:0]  res_tdata,
  output logic [7:0]   res_tkeep,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready
);

  localparam int PACKET_BEATS = 130;    // slot report, the only packet longer than one beat

  logic         load;
  logic         pad;
  logic         pad_last;
  logic         loading;
  logic         open_next;
  logic         valid_q;
  logic         last_q;
  logic         padding_q;
  logic [63:0]  data_q;
  logic         open_q;                 // a packet has begun and its last beat is not loaded yet
  logic         lost_q;                 // the FIFO link fell while a packet was open
  logic [7:0]   count_q;                // beats of the open packet loaded so far

  // LOAD DECISION
  // Once the link has fallen inside a packet, the FIFO no longer holds its tail, so the
  // packet is completed with padding beats up to its full length.
  assign load = !valid_q || res_tready;
  assign pad = lost_q;
  assign pad_last = count_q == 8'(PACKET_BEATS - 1);
  assign pop_ready = load && !pad;
  assign loading = load && (pad || pop_valid);

  assign open_next = loading ? (pad ? !pad_last : !pop_beat.last) : open_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      padding_q <= 1'b0;
      open_q <= 1'b0;
      lost_q <= 1'b0;
      count_q <= '0;
    end else begin
      open_q <= open_next;
      lost_q <= open_next && (lost_q || !pop_link_up);
      if (load) begin
        valid_q <= pad || pop_valid;
      end
      if (loading) begin
        last_q <= pad ? pad_last : pop_beat.last;
        padding_q <= pad || pop_beat.padding;
        count_q <= open_next ? count_q + 8'd1 : 8'd0;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (loading) begin
      data_q <= pad ? 64'd0 : pop_beat.data;
    end
  end

  assign res_tvalid = valid_q && rst_n;
  assign res_tdata = data_q;
  assign res_tkeep = padding_q ? 8'h00 : 8'hFF;
  assign res_tlast = last_q;

endmodule
