// Four-state check that no control output of the gate netlist is unknown once every domain is in reset.
`timescale 1ps/1fs
module bwv_reset_x_tb;

  // TIMING
  localparam real CORE_PERIOD = 813.802;
  localparam real FH_PERIOD = 2560.0;
  localparam real LANE_PERIOD = 2712.67;
  localparam real CHECK_FROM = 50000.0;     // 18 lane cycles into reset
  localparam real RELEASE_AT = 100000.0;
  localparam integer CORE_CYCLES = 400;     // run after the release

  // PORTS
  reg          core_clk = 1'b0;
  reg          fh_clk = 1'b0;
  reg          lane0_clk = 1'b0;
  reg          lane1_clk = 1'b0;
  reg          core_reset_n = 1'b0;
  reg          fh_reset_n = 1'b0;
  reg          lane0_reset_n = 1'b0;
  reg          lane1_reset_n = 1'b0;
  reg  [63:0]  ing_tdata = 64'h0;
  reg  [7:0]   ing_tkeep = 8'h0;
  reg          ing_tlast = 1'b0;
  reg          ing_tuser = 1'b0;
  reg          ing_tvalid = 1'b0;
  wire         ing_tready;
  wire [63:0]  res_tdata;
  wire [7:0]   res_tkeep;
  wire         res_tlast;
  wire         res_tvalid;
  reg          res_tready = 1'b1;
  reg  [65:0]  tap0_word = 66'h1;
  reg          tap0_valid = 1'b0;
  reg  [65:0]  tap1_word = 66'h1;
  reg          tap1_valid = 1'b0;
  reg  [543:0] cap_in = {544{1'b0}};
  wire [543:0] cap_out;
  wire [31:0]  scan_out;

  // Failure variants: +hold_reset=NAME never releases a reset, +skip_reset=NAME never asserts one,
  // +x_input=NAME drives an input to X throughout.
  reg [8*16-1:0] hold_reset;
  reg [8*16-1:0] skip_reset;
  reg [8*16-1:0] x_input;

  wire core_rst_n = core_reset_n | (skip_reset == "core");
  wire fh_rst_n = fh_reset_n | (skip_reset == "fh");
  wire lane0_rst_n = lane0_reset_n | (skip_reset == "lane0");
  wire lane1_rst_n = lane1_reset_n | (skip_reset == "lane1");

  bwv dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fh_clk(fh_clk),
    .fh_rst_n(fh_rst_n),
    .lane0_clk(lane0_clk),
    .lane0_rst_n(lane0_rst_n),
    .lane1_clk(lane1_clk),
    .lane1_rst_n(lane1_rst_n),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tlast(ing_tlast),
    .ing_tuser(ing_tuser),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .tap0_word(tap0_word),
    .tap0_valid(tap0_valid),
    .tap1_word(tap1_word),
    .tap1_valid(tap1_valid),
    .cap_in(cap_in),
    .cap_out(cap_out),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'h0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FH_PERIOD / 2.0) fh_clk = ~fh_clk;
  always #(LANE_PERIOD / 2.0) lane0_clk = ~lane0_clk;
  initial begin
    // The lane clocks are asynchronous to each other, so lane 1 starts a third of a cycle late.
    #(LANE_PERIOD / 3.0);
    forever #(LANE_PERIOD / 2.0) lane1_clk = ~lane1_clk;
  end

  // CONTROL OUTPUTS
  localparam integer CONTROLS = 3;
  wire [CONTROLS-1:0] control = {res_tlast, res_tvalid, ing_tready};
  reg  [8*12-1:0] control_name [0:CONTROLS-1];
  real first_known [0:CONTROLS-1];
  real first_unknown [0:CONTROLS-1];
  integer unknown_samples [0:CONTROLS-1];
  integer samples = 0;
  integer misses = 0;
  reg checking = 1'b0;
  integer i;

  initial begin
    control_name[0] = "ing_tready";
    control_name[1] = "res_tvalid";
    control_name[2] = "res_tlast";
    for (i = 0; i < CONTROLS; i = i + 1) begin
      first_known[i] = -1.0;
      first_unknown[i] = -1.0;
      unknown_samples[i] = 0;
    end
  end

  // Every change of a control output is checked at once, so an unknown value between samples is
  // caught too. The samples are taken at each falling edge of the core clock.
  task check_controls(input sampling);
    integer index;
    begin
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (control[index] === 1'bx || control[index] === 1'bz) begin
          if (checking && first_unknown[index] < 0.0) begin
            first_unknown[index] = $realtime;
            $display("MISS %0s is %b at %0.3f ns", control_name[index], control[index], $realtime / 1000.0);
          end
          if (checking && sampling)
            unknown_samples[index] = unknown_samples[index] + 1;
        end else if (first_known[index] < 0.0) begin
          first_known[index] = $realtime;
        end
      end
      if (checking && sampling)
        samples = samples + 1;
    end
  endtask

  always @(control or posedge checking)
    check_controls(1'b0);

  always @(negedge core_clk)
    check_controls(1'b1);

  // STIMULUS
  initial begin
    if (!$value$plusargs("hold_reset=%s", hold_reset))
      hold_reset = "";
    if (!$value$plusargs("skip_reset=%s", skip_reset))
      skip_reset = "";
    if (!$value$plusargs("x_input=%s", x_input))
      x_input = "";
    if (hold_reset != "")
      $display("VARIANT %0s_rst_n is never released", hold_reset);
    if (skip_reset != "")
      $display("VARIANT %0s_rst_n is never asserted", skip_reset);
    if (x_input != "") begin
      $display("VARIANT %0s is driven to X", x_input);
      case (x_input)
        "ing_tvalid": ing_tvalid = 1'bx;
        "ing_tdata": ing_tdata = {64{1'bx}};
        "res_tready": res_tready = 1'bx;
        "tap0_valid": tap0_valid = 1'bx;
        "tap1_valid": tap1_valid = 1'bx;
        "tap0_word": tap0_word = {66{1'bx}};
        default: begin
          $display("FAIL unknown input %0s for +x_input", x_input);
          $fatal(1);
        end
      endcase
    end

    #(CHECK_FROM);
    checking = 1'b1;
    #(RELEASE_AT - CHECK_FROM);
    core_reset_n = (hold_reset != "core");
    fh_reset_n = (hold_reset != "fh");
    lane0_reset_n = (hold_reset != "lane0");
    lane1_reset_n = (hold_reset != "lane1");
    repeat (CORE_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 2.0);
    report;
  end

  // REPORT
  task report;
    begin
      $display("checked from %0.1f ns to %0.1f ns, every reset asserted from 0 and released at %0.1f ns",
               CHECK_FROM / 1000.0, $realtime / 1000.0, RELEASE_AT / 1000.0);
      for (i = 0; i < CONTROLS; i = i + 1) begin
        if (first_known[i] < 0.0)
          $display("%-12s never known", control_name[i]);
        else if (first_unknown[i] < 0.0)
          $display("%-12s known from %0.3f ns, never unknown after %0.1f ns, now %b",
                   control_name[i], first_known[i] / 1000.0, CHECK_FROM / 1000.0, control[i]);
        else
          $display("%-12s unknown from %0.3f ns, at %0d of %0d samples, now %b",
                   control_name[i], first_unknown[i] / 1000.0, unknown_samples[i], samples, control[i]);
        if (first_known[i] < 0.0 || first_unknown[i] >= 0.0)
          misses = misses + 1;
      end
      // Data outputs are reported and not judged, because they may hold unknown data while idle.
      $display("data res_tdata: %0d of 64 bits unknown", $countbits(res_tdata, 1'bx, 1'bz));
      $display("data res_tkeep: %0d of 8 bits unknown", $countbits(res_tkeep, 1'bx, 1'bz));
      $display("data cap_out: %0d of 544 bits unknown", $countbits(cap_out, 1'bx, 1'bz));
      $display("data scan_out: %0d of 32 bits unknown", $countbits(scan_out, 1'bx, 1'bz));
      if (misses == 0) begin
        $display("PASS no control output unknown after %0.1f ns", CHECK_FROM / 1000.0);
        $finish;
      end else begin
        $display("FAIL %0d control outputs unknown after %0.1f ns", misses, CHECK_FROM / 1000.0);
        $fatal(1);
      end
    end
  endtask

endmodule
