`timescale 1ns/1ps

// AXI4-Stream on fh_clk; the bench drives ready on the result stream and
// everything else on the ingress stream.
interface bwv_stream_if (
  input logic clk
);
  logic [63:0] data;
  logic [7:0] keep;
  logic last;
  logic user;
  logic valid;
  logic ready;
endinterface

interface bwv_tap_if (
  input logic clk
);
  logic [65:0] word;
  logic valid;
endinterface

// Clocks, resets and lane 1 phase, shared by the top and the runs.
interface bwv_bench_if;
  logic core_clk = 1'b0;
  logic fh_clk = 1'b0;
  logic lane0_clk = 1'b0;
  logic lane1_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fh_rst_n = 1'b0;
  logic lane0_rst_n = 1'b0;
  logic lane1_rst_n = 1'b0;
  real lane1_phase = 1.1;               // lane 1 edges after lane 0 edges
  real lane1_jump = 0.0;                // added once to the next lane 1 edge
  int errors = 0;                       // found by the checks in the top
endinterface
