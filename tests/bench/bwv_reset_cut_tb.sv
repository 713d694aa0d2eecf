`timescale 1ns/1ps

module bwv_reset_cut_tb;

  import bwv_bench_pkg::*;
  import bwv_reset_cut_pkg::*;

  bwv_bench_if control ();
  bwv_stream_if ingress_port (control.fh_clk);
  bwv_stream_if result_port (control.fh_clk);
  bwv_tap_if lane0_port (control.lane0_clk);
  bwv_tap_if lane1_port (control.lane1_clk);

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [543:0] cap_in = '0;
  logic [543:0] cap_out;

  // INGRESS PINS
  // The pins are copied from the interface here, 20 ps after each falling edge,
  // rather than driven by the class. Verilator does not re-evaluate combinational
  // logic whose only inputs are written through a virtual interface, so the byte
  // count of a partial last beat was never computed.
  logic [63:0] ing_tdata = '0;
  logic [7:0] ing_tkeep = '0;
  logic ing_tlast = 1'b0;
  logic ing_tuser = 1'b0;
  logic ing_tvalid = 1'b0;

  always @(negedge control.fh_clk) begin
    #0.02;
    ing_tdata = ingress_port.data;
    ing_tkeep = ingress_port.keep;
    ing_tlast = ingress_port.last;
    ing_tuser = ingress_port.user;
    ing_tvalid = ingress_port.valid;
  end

  // CLOCKS
  // Edges are placed on an absolute grid, so the mean period is exact at
  // the 1 ps resolution.
  initial begin
    realtime next_edge;
    real period;
    period = CORE_PERIOD;
    void'($value$plusargs("period_ns=%f", period));
    next_edge = 0.0;
    forever begin
      next_edge += period / 2.0;
      #(next_edge - $realtime) control.core_clk = ~control.core_clk;
    end
  end

  initial begin
    realtime next_edge;
    next_edge = 0.37;
    forever begin
      next_edge += FH_PERIOD / 2.0;
      #(next_edge - $realtime) control.fh_clk = ~control.fh_clk;
    end
  end

  initial begin
    realtime next_edge;
    next_edge = 0.2;
    forever begin
      next_edge += LANE_PERIOD / 2.0;
      #(next_edge - $realtime) control.lane0_clk = ~control.lane0_clk;
    end
  end

  // Lane 1 reads its phase after the run has set it at time zero.
  initial begin
    realtime next_edge;
    #0.05;
    next_edge = 0.2 + control.lane1_phase;
    forever begin
      next_edge += LANE_PERIOD / 2.0 + control.lane1_jump;
      control.lane1_jump = 0.0;
      #(next_edge - $realtime) control.lane1_clk = ~control.lane1_clk;
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end
  end

  // DESIGN
  bwv dut (
    .core_clk    (control.core_clk),
    .core_rst_n  (control.core_rst_n),
    .fh_clk      (control.fh_clk),
    .fh_rst_n    (control.fh_rst_n),
    .lane0_clk   (control.lane0_clk),
    .lane0_rst_n (control.lane0_rst_n),
    .lane1_clk   (control.lane1_clk),
    .lane1_rst_n (control.lane1_rst_n),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (ing_tkeep),
    .ing_tlast   (ing_tlast),
    .ing_tuser   (ing_tuser),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ingress_port.ready),
    .res_tdata   (result_port.data),
    .res_tkeep   (result_port.keep),
    .res_tlast   (result_port.last),
    .res_tvalid  (result_port.valid),
    .res_tready  (result_port.ready),
    .tap0_word   (lane0_port.word),
    .tap0_valid  (lane0_port.valid),
    .tap1_word   (lane1_port.word),
    .tap1_valid  (lane1_port.valid),
    .cap_in      (cap_in),
    .cap_out     (cap_out),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN
  // Per-cycle work runs in these blocks rather than in waiting class tasks,
  // which keeps the simulation fast.
  bwv_reset_cut_bench bench = null;

  initial begin
    bench = new(control, ingress_port, result_port, lane0_port, lane1_port);
    bench.run();
  end

  always @(posedge control.lane0_clk)
    if (bench != null)
      bench.lanes[0].step();

  always @(posedge control.lane1_clk)
    if (bench != null)
      bench.lanes[1].step();

  always @(posedge control.fh_clk)
    if (bench != null)
      bench.results.drive_ready();

  always @(negedge control.fh_clk) begin
    if (bench != null) begin
      bench.results.sample();
      bench.watch_ingress();
      bench.check_received();
    end
  end

endmodule
