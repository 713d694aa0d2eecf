// Register file and status counters, written and read through configuration commands.
module bwv_config
  import bwv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION COMMANDS
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_data,

  // FRAME EVENTS
  input  logic        errored_frame,
  input  logic        dropped_valid,
  input  logic [7:0]  dropped_records,

  // STATUS
  input  logic [31:0] total_checked,
  input  logic [31:0] total_stale,
  input  logic [1:0]  lane_locked,
  input  logic        aligned,
  input  logic [1:0]  header_errors,
  input  logic        overrun,

  // SETTINGS
  output logic        check_enable,
  output logic [4:0]  round_shift,
  output logic [1:0]  lane_control,

  // READ-BACK
  output logic        readback_valid,
  input  logic        readback_ready,
  output logic [63:0] readback_data
);

  logic        write;
  logic        read;
  logic [31:0] read_value;

  logic        control_q;
  logic [4:0]  round_shift_q;
  logic [1:0]  lane_control_q;
  logic [1:0]  locked_q;
  logic [15:0] lock_losses_q [2];
  logic [31:0] header_errors_q;
  logic [31:0] errored_frames_q;
  logic [31:0] overruns_q;
  logic [31:0] dropped_q;
  logic [32:0] dropped_sum;
  logic [32:0] header_sum;
  logic        readback_valid_q;
  logic [7:0]  readback_index_q;
  logic [31:0] readback_value_q;

  // COMMAND HANDSHAKE
  // A read waits while the previous read-back beat is pending. Writes never wait.
  assign cfg_ready = !cfg_read || !readback_valid_q;
  assign write = cfg_valid && !cfg_read;
  assign read = cfg_valid && cfg_read && !readback_valid_q;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= 1'b1;
      round_shift_q <= '0;
      lane_control_q <= 2'b11;
    end else if (write) begin
      case (cfg_index)
        REG_CONTROL: control_q <= cfg_data[0];
        REG_ROUND_SHIFT: round_shift_q <= cfg_data[4:0];
        REG_LANE_CONTROL: lane_control_q <= cfg_data[1:0];
        default: ;
      endcase
    end
  end

  assign check_enable = control_q;
  assign round_shift = round_shift_q;
  assign lane_control = lane_control_q;

  // LOCK LOSSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= '0;
      lock_losses_q[0] <= '0;
      lock_losses_q[1] <= '0;
    end else begin
      locked_q <= lane_locked;
      for (int lane = 0; lane < 2; lane++) begin
        if (locked_q[lane] && !lane_locked[lane] && lock_losses_q[lane] != '1) begin
          lock_losses_q[lane] <= lock_losses_q[lane] + 16'd1;
        end
      end
    end
  end

  // EVENT COUNTERS
  assign dropped_sum = {1'b0, dropped_q} + {25'd0, dropped_records};
  assign header_sum = {1'b0, header_errors_q} + {31'd0, header_errors};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_errors_q <= '0;
      errored_frames_q <= '0;
      overruns_q <= '0;
      dropped_q <= '0;
    end else begin
      header_errors_q <= header_sum[32] ? '1 : header_sum[31:0];
      if (errored_frame && errored_frames_q != '1) begin
        errored_frames_q <= errored_frames_q + 32'd1;
      end
      if (overrun && overruns_q != '1) begin
        overruns_q <= overruns_q + 32'd1;
      end
      if (dropped_valid) begin
        dropped_q <= dropped_sum[32] ? '1 : dropped_sum[31:0];
      end
    end
  end

  // READ-BACK
  // The eAxC filter lives in the fronthaul domain, so the command brings its value along.
  always_comb begin
    case (cfg_index)
      REG_ID: read_value = BLOCK_ID;
      REG_CONTROL: read_value = {31'd0, control_q};
      REG_ROUND_SHIFT: read_value = {27'd0, round_shift_q};
      REG_EAXC_MATCH: read_value = cfg_data;
      REG_EAXC_MASK: read_value = cfg_data;
      REG_LANE_CONTROL: read_value = {30'd0, lane_control_q};
      REG_CHECKED_RES: read_value = total_checked;
      REG_STALE_RES: read_value = total_stale;
      REG_LINK_STATUS: read_value = {29'd0, aligned, lane_locked};
      REG_LOCK_LOSSES: read_value = {lock_losses_q[1], lock_losses_q[0]};
      REG_HEADER_ERRORS: read_value = header_errors_q;
      REG_ERRORED_FRAMES: read_value = errored_frames_q;
      REG_OVERRUNS: read_value = overruns_q;
      REG_DROPPED_RECORDS: read_value = dropped_q;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_valid_q <= 1'b0;
    end else if (read) begin
      readback_valid_q <= 1'b1;
    end else if (readback_ready) begin
      readback_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      readback_index_q <= cfg_index;
      readback_value_q <= read_value;
    end
  end

  assign readback_valid = readback_valid_q;
  assign readback_data = {PACKET_READ_BACK, readback_index_q, 16'd0, readback_value_q};

endmodule
