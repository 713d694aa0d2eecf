// Bosun-BWV top level: clocks, resets and the units of the beamforming-weight verifier.
module bwv
  import bwv_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fh_clk,
  input  logic         fh_rst_n,
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,

  // INGRESS STREAM
  input  logic [63:0]  ing_tdata,
  input  logic [7:0]   ing_tkeep,
  input  logic         ing_tlast,
  input  logic         ing_tuser,
  input  logic         ing_tvalid,
  output logic         ing_tready,

  // RESULT STREAM
  output logic [63:0]  res_tdata,
  output logic [7:0]   res_tkeep,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  // TAP LANES
  input  logic [65:0]  tap0_word,
  input  logic         tap0_valid,
  input  logic [65:0]  tap1_word,
  input  logic         tap1_valid,

  // CAPTURE BUS
  input  logic [543:0] cap_in,
  output logic [543:0] cap_out,

  // SCAN
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,             // stitched to the chains by the scan stage
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int ENTRY_BITS = $bits(elastic_entry_t);
  localparam int ELASTIC_DEPTH = 16;

  // CLOCK ROOTS
  logic core_clock;
  logic fh_clock;
  logic lane0_clock;
  logic lane1_clock;

  bwv_clock_mux u_core_clk_mux (
    .clk_func(core_clk),
    .clk_test(scan_clk),
    .select(scan_mode),
    .clk_out(core_clock)
  );

  bwv_clock_mux u_fh_clk_mux (
    .clk_func(fh_clk),
    .clk_test(scan_clk),
    .select(scan_mode),
    .clk_out(fh_clock)
  );

  bwv_clock_mux u_lane0_clk_mux (
    .clk_func(lane0_clk),
    .clk_test(scan_clk),
    .select(scan_mode),
    .clk_out(lane0_clock)
  );

  bwv_clock_mux u_lane1_clk_mux (
    .clk_func(lane1_clk),
    .clk_test(scan_clk),
    .select(scan_mode),
    .clk_out(lane1_clock)
  );

  // RESETS
  logic core_reset_n;
  logic fh_reset_n;
  logic lane0_reset_n;
  logic lane1_reset_n;

  bwv_reset_sync u_core_rst_sync (
    .clk(core_clock),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_reset_n)
  );

  bwv_reset_sync u_fh_rst_sync (
    .clk(fh_clock),
    .async_rst_n(fh_rst_n),
    .scan_mode(scan_mode),
    .rst_n(fh_reset_n)
  );

  bwv_reset_sync u_lane0_rst_sync (
    .clk(lane0_clock),
    .async_rst_n(lane0_rst_n),
    .scan_mode(scan_mode),
    .rst_n(lane0_reset_n)
  );

  bwv_reset_sync u_lane1_rst_sync (
    .clk(lane1_clock),
    .async_rst_n(lane1_rst_n),
    .scan_mode(scan_mode),
    .rst_n(lane1_reset_n)
  );

  // INGRESS
  logic             command_push_valid;
  logic             command_push_ready;
  ingress_command_t command_push;
  logic             command_push_link_up;
  logic             command_valid;
  logic             command_ready;
  ingress_command_t command;
  logic             command_link_up;

  bwv_ingress u_ingress (
    .clk(fh_clock),
    .rst_n(fh_reset_n),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tlast(ing_tlast),
    .ing_tuser(ing_tuser),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .link_up(command_push_link_up),
    .cmd_valid(command_push_valid),
    .cmd_ready(command_push_ready),
    .cmd(command_push)
  );

  bwv_async_fifo #(
    .WIDTH(COMMAND_BITS),
    .DEPTH(16)
  ) u_ingress_fifo (
    .wr_clk(fh_clock),
    .wr_rst_n(fh_reset_n),
    .wr_valid(command_push_valid),
    .wr_ready(command_push_ready),
    .wr_data(command_push),
    .wr_link_up(command_push_link_up),
    .rd_clk(core_clock),
    .rd_rst_n(core_reset_n),
    .rd_valid(command_valid),
    .rd_ready(command_ready),
    .rd_data(command),
    .rd_link_up(command_link_up),
    .scan_en(scan_en)
  );

  // WRITER
  logic [LAYERS-1:0]        grid_wr_valid;
  logic [LAYERS-1:0]        grid_wr_ready;
  logic [9:0]               grid_wr_row;
  logic [127:0]             grid_wr_data;
  logic [LAYERS-1:0]        pending_valid;
  logic [9:0]               pending_first;
  logic [10:0]              pending_count;
  logic [ANTENNA_LANES-1:0] weight_wr_valid;
  logic [ANTENNA_LANES-1:0] weight_wr_ready;
  logic                     weight_wr_bank;
  logic [7:0]               weight_wr_row [ANTENNA_LANES];
  logic [63:0]              weight_wr_data [ANTENNA_LANES];
  logic                     lookup_bank;
  logic [4:0]               lookup_bundle;
  logic [12:0]              lookup_slot;
  logic [3:0]               lookup_valid;
  logic [3:0][6:0]          lookup_beam;
  logic [3:0]               lookup_beam_high;
  logic                     cfg_valid;
  logic                     cfg_ready;
  logic                     cfg_read;
  logic [7:0]               cfg_index;
  logic [31:0]              cfg_data;
  logic                     errored_frame;
  logic                     dropped_valid;
  logic [7:0]               dropped_records;

  bwv_writer u_writer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .rd_valid(command_valid),
    .rd_ready(command_ready),
    .rd_data(command),
    .rd_link_up(command_link_up),
    .grid_wr_valid(grid_wr_valid),
    .grid_wr_ready(grid_wr_ready),
    .grid_wr_row(grid_wr_row),
    .grid_wr_data(grid_wr_data),
    .pending_valid(pending_valid),
    .pending_first(pending_first),
    .pending_count(pending_count),
    .weight_wr_valid(weight_wr_valid),
    .weight_wr_ready(weight_wr_ready),
    .weight_wr_bank(weight_wr_bank),
    .weight_wr_row(weight_wr_row),
    .weight_wr_data(weight_wr_data),
    .lookup_bank(lookup_bank),
    .lookup_bundle(lookup_bundle),
    .lookup_slot(lookup_slot),
    .lookup_valid(lookup_valid),
    .lookup_beam(lookup_beam),
    .lookup_beam_high(lookup_beam_high),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_read(cfg_read),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .errored_frame(errored_frame),
    .dropped_valid(dropped_valid),
    .dropped_records(dropped_records)
  );

  // GRID LAYERS
  logic                 grid_rd_valid;
  logic [9:0]           grid_rd_row;
  logic [2:0]           grid_rd_select;
  logic [25:0]          grid_rd_tag;
  logic [LAYERS-1:0]    grid_current;
  logic [3:0][7:0]      grid_i;
  logic [3:0][7:0]      grid_q;
  logic [3:0][3:0]      grid_exponent;

  bwv_grid_layer u_grid0 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .read_valid(grid_rd_valid),
    .read_row(grid_rd_row),
    .read_select(grid_rd_select),
    .read_tag(grid_rd_tag),
    .write_valid(grid_wr_valid[0]),
    .write_ready(grid_wr_ready[0]),
    .write_row(grid_wr_row),
    .write_data(grid_wr_data),
    .pending_valid(pending_valid[0]),
    .pending_first(pending_first),
    .pending_count(pending_count),
    .sample_i(grid_i[0]),
    .sample_q(grid_q[0]),
    .sample_exponent(grid_exponent[0]),
    .current(grid_current[0])
  );

  bwv_grid_layer u_grid1 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .read_valid(grid_rd_valid),
    .read_row(grid_rd_row),
    .read_select(grid_rd_select),
    .read_tag(grid_rd_tag),
    .write_valid(grid_wr_valid[1]),
    .write_ready(grid_wr_ready[1]),
    .write_row(grid_wr_row),
    .write_data(grid_wr_data),
    .pending_valid(pending_valid[1]),
    .pending_first(pending_first),
    .pending_count(pending_count),
    .sample_i(grid_i[1]),
    .sample_q(grid_q[1]),
    .sample_exponent(grid_exponent[1]),
    .current(grid_current[1])
  );

  bwv_grid_layer u_grid2 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .read_valid(grid_rd_valid),
    .read_row(grid_rd_row),
    .read_select(grid_rd_select),
    .read_tag(grid_rd_tag),
    .write_valid(grid_wr_valid[2]),
    .write_ready(grid_wr_ready[2]),
    .write_row(grid_wr_row),
    .write_data(grid_wr_data),
    .pending_valid(pending_valid[2]),
    .pending_first(pending_first),
    .pending_count(pending_count),
    .sample_i(grid_i[2]),
    .sample_q(grid_q[2]),
    .sample_exponent(grid_exponent[2]),
    .current(grid_current[2])
  );

  bwv_grid_layer u_grid3 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .read_valid(grid_rd_valid),
    .read_row(grid_rd_row),
    .read_select(grid_rd_select),
    .read_tag(grid_rd_tag),
    .write_valid(grid_wr_valid[3]),
    .write_ready(grid_wr_ready[3]),
    .write_row(grid_wr_row),
    .write_data(grid_wr_data),
    .pending_valid(pending_valid[3]),
    .pending_first(pending_first),
    .pending_count(pending_count),
    .sample_i(grid_i[3]),
    .sample_q(grid_q[3]),
    .sample_exponent(grid_exponent[3]),
    .current(grid_current[3])
  );

  // TAP RECEIVERS
  logic [1:0]                                   lane_control;
  logic                                         descramble0;
  logic                                         descramble1;
  logic                                         locked0;
  logic                                         locked1;
  logic [1:0]                                   lane_locked;
  logic [ELASTIC_DEPTH-1:0][ENTRY_BITS-1:0]     lane0_storage;
  logic [$clog2(ELASTIC_DEPTH):0]               lane0_write_gray;
  logic                                         lane0_write_request;
  logic                                         lane0_write_acknowledge;
  logic                                         lane0_write_in_reset;
  logic [$clog2(ELASTIC_DEPTH):0]               lane0_read_gray;
  logic                                         lane0_read_request;
  logic                                         lane0_read_acknowledge;
  logic                                         lane0_read_in_reset;
  logic [ELASTIC_DEPTH-1:0][ENTRY_BITS-1:0]     lane1_storage;
  logic [$clog2(ELASTIC_DEPTH):0]               lane1_write_gray;
  logic                                         lane1_write_request;
  logic                                         lane1_write_acknowledge;
  logic                                         lane1_write_in_reset;
  logic [$clog2(ELASTIC_DEPTH):0]               lane1_read_gray;
  logic                                         lane1_read_request;
  logic                                         lane1_read_acknowledge;
  logic                                         lane1_read_in_reset;

  bwv_sync u_lane0_control_sync (
    .clk(lane0_clock),
    .rst_n(lane0_reset_n),
    .d(lane_control[0]),
    .q(descramble0)
  );

  bwv_sync u_lane1_control_sync (
    .clk(lane1_clock),
    .rst_n(lane1_reset_n),
    .d(lane_control[1]),
    .q(descramble1)
  );

  bwv_tap_receiver u_tap0 (
    .clk(lane0_clock),
    .rst_n(lane0_reset_n),
    .scan_en(scan_en),
    .tap_word(tap0_word),
    .tap_valid(tap0_valid),
    .descramble(descramble0),
    .locked(locked0),
    .storage(lane0_storage),
    .write_gray(lane0_write_gray),
    .write_request(lane0_write_request),
    .write_acknowledge(lane0_write_acknowledge),
    .write_in_reset(lane0_write_in_reset),
    .read_gray(lane0_read_gray),
    .read_request(lane0_read_request),
    .read_acknowledge(lane0_read_acknowledge),
    .read_in_reset(lane0_read_in_reset)
  );

  bwv_tap_receiver u_tap1 (
    .clk(lane1_clock),
    .rst_n(lane1_reset_n),
    .scan_en(scan_en),
    .tap_word(tap1_word),
    .tap_valid(tap1_valid),
    .descramble(descramble1),
    .locked(locked1),
    .storage(lane1_storage),
    .write_gray(lane1_write_gray),
    .write_request(lane1_write_request),
    .write_acknowledge(lane1_write_acknowledge),
    .write_in_reset(lane1_write_in_reset),
    .read_gray(lane1_read_gray),
    .read_request(lane1_read_request),
    .read_acknowledge(lane1_read_acknowledge),
    .read_in_reset(lane1_read_in_reset)
  );

  bwv_sync u_lane0_locked_sync (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .d(locked0),
    .q(lane_locked[0])
  );

  bwv_sync u_lane1_locked_sync (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .d(locked1),
    .q(lane_locked[1])
  );

  // SEQUENCER
  logic                                 check_enable;
  logic [4:0]                           round_shift_setting;
  logic                                 fill_request;
  logic                                 fill_bank;
  logic [4:0]                           fill_bundle;
  logic [ANTENNA_LANES-1:0]             fill_busy;
  logic [ANTENNA_LANES-1:0]             weight_valid;
  logic                                 weight_swap;
  logic [2:0]                           weight_antenna;
  logic [ANTENNA_LANES-1:0]             lane_valid;
  logic [3:0]                           layer_use;
  logic [ANTENNA_LANES-1:0][15:0]       tap_i;
  logic [ANTENNA_LANES-1:0][15:0]       tap_q;
  logic [4:0]                           round_shift;
  logic                                 side_valid;
  logic [ANTENNA_LANES-1:0]             side_lanes;
  logic [ANTENNA_LANES-1:0]             side_checked;
  logic [ANTENNA_LANES-1:0]             side_beam_high;
  logic [7:0]                           side_row;
  logic                                 slot_open;
  logic [12:0]                          slot_open_count;
  logic                                 slot_open_bank;
  logic                                 slot_open_partial;
  logic                                 slot_close_partial;
  logic                                 slot_open_overrun;
  logic                                 slot_close;
  logic [1:0]                           bank_busy;
  logic                                 table_ready;
  logic [1:0]                           header_errors;
  logic                                 overrun;
  logic                                 aligned;

  bwv_sequencer u_seq (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .lane0_storage(lane0_storage),
    .lane0_write_gray(lane0_write_gray),
    .lane0_write_request(lane0_write_request),
    .lane0_write_acknowledge(lane0_write_acknowledge),
    .lane0_write_in_reset(lane0_write_in_reset),
    .lane0_read_gray(lane0_read_gray),
    .lane0_read_request(lane0_read_request),
    .lane0_read_acknowledge(lane0_read_acknowledge),
    .lane0_read_in_reset(lane0_read_in_reset),
    .lane1_storage(lane1_storage),
    .lane1_write_gray(lane1_write_gray),
    .lane1_write_request(lane1_write_request),
    .lane1_write_acknowledge(lane1_write_acknowledge),
    .lane1_write_in_reset(lane1_write_in_reset),
    .lane1_read_gray(lane1_read_gray),
    .lane1_read_request(lane1_read_request),
    .lane1_read_acknowledge(lane1_read_acknowledge),
    .lane1_read_in_reset(lane1_read_in_reset),
    .lane_locked(lane_locked),
    .check_enable(check_enable),
    .round_shift_setting(round_shift_setting),
    .grid_rd_valid(grid_rd_valid),
    .grid_rd_row(grid_rd_row),
    .grid_rd_select(grid_rd_select),
    .grid_rd_tag(grid_rd_tag),
    .grid_current(grid_current),
    .fill_request(fill_request),
    .fill_bank(fill_bank),
    .fill_bundle(fill_bundle),
    .fill_busy(fill_busy),
    .weight_valid(weight_valid),
    .weight_swap(weight_swap),
    .weight_antenna(weight_antenna),
    .lookup_bank(lookup_bank),
    .lookup_bundle(lookup_bundle),
    .lookup_slot(lookup_slot),
    .lookup_valid(lookup_valid),
    .lookup_beam(lookup_beam),
    .lookup_beam_high(lookup_beam_high),
    .lane_valid(lane_valid),
    .layer_use(layer_use),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .round_shift(round_shift),
    .side_valid(side_valid),
    .side_lanes(side_lanes),
    .side_checked(side_checked),
    .side_beam_high(side_beam_high),
    .side_row(side_row),
    .slot_open(slot_open),
    .slot_open_count(slot_open_count),
    .slot_open_bank(slot_open_bank),
    .slot_open_partial(slot_open_partial),
    .slot_open_overrun(slot_open_overrun),
    .slot_close(slot_close),
    .slot_close_partial(slot_close_partial),
    .bank_busy(bank_busy),
    .table_ready(table_ready),
    .header_errors(header_errors),
    .overrun(overrun),
    .aligned(aligned)
  );

  // WEIGHT STORES AND ANTENNA LANES
  logic [ANTENNA_LANES-1:0][3:0][7:0]   w_i;
  logic [ANTENNA_LANES-1:0][3:0][7:0]   w_q;
  logic [ANTENNA_LANES-1:0]             error_valid;
  logic [ANTENNA_LANES-1:0][17:0]       error_i;
  logic [ANTENNA_LANES-1:0][17:0]       error_q;

  bwv_weight_store #(
    .LANE(0)
  ) u_weight0 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .write_valid(weight_wr_valid[0]),
    .write_ready(weight_wr_ready[0]),
    .write_bank(weight_wr_bank),
    .write_row(weight_wr_row[0]),
    .write_data(weight_wr_data[0]),
    .fill_request(fill_request),
    .fill_bank(fill_bank),
    .fill_bundle(fill_bundle),
    .fill_busy(fill_busy[0]),
    .select_valid(weight_valid[0]),
    .select_swap(weight_swap),
    .select_antenna(weight_antenna),
    .w_i(w_i[0]),
    .w_q(w_q[0])
  );

  bwv_lane u_lane0 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(lane_valid[0]),
    .x_i(grid_i),
    .x_q(grid_q),
    .x_exp(grid_exponent),
    .layer_use(layer_use),
    .w_i(w_i[0]),
    .w_q(w_q[0]),
    .tap_i(tap_i[0]),
    .tap_q(tap_q[0]),
    .round_shift(round_shift),
    .out_valid(error_valid[0]),
    .err_i(error_i[0]),
    .err_q(error_q[0])
  );

  bwv_weight_store #(
    .LANE(1)
  ) u_weight1 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .write_valid(weight_wr_valid[1]),
    .write_ready(weight_wr_ready[1]),
    .write_bank(weight_wr_bank),
    .write_row(weight_wr_row[1]),
    .write_data(weight_wr_data[1]),
    .fill_request(fill_request),
    .fill_bank(fill_bank),
    .fill_bundle(fill_bundle),
    .fill_busy(fill_busy[1]),
    .select_valid(weight_valid[1]),
    .select_swap(weight_swap),
    .select_antenna(weight_antenna),
    .w_i(w_i[1]),
    .w_q(w_q[1])
  );

  bwv_lane u_lane1 (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(lane_valid[1]),
    .x_i(grid_i),
    .x_q(grid_q),
    .x_exp(grid_exponent),
    .layer_use(layer_use),
    .w_i(w_i[1]),
    .w_q(w_q[1]),
    .tap_i(tap_i[1]),
    .tap_q(tap_q[1]),
    .round_shift(round_shift),
    .out_valid(error_valid[1]),
    .err_i(error_i[1]),
    .err_q(error_q[1])
  );

  if (ANTENNA_LANES == 3) begin : g_third_lane
    bwv_weight_store #(
      .LANE(2)
    ) u_weight2 (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .write_valid(weight_wr_valid[2]),
      .write_ready(weight_wr_ready[2]),
      .write_bank(weight_wr_bank),
      .write_row(weight_wr_row[2]),
      .write_data(weight_wr_data[2]),
      .fill_request(fill_request),
      .fill_bank(fill_bank),
      .fill_bundle(fill_bundle),
      .fill_busy(fill_busy[2]),
      .select_valid(weight_valid[2]),
      .select_swap(weight_swap),
      .select_antenna(weight_antenna),
      .w_i(w_i[2]),
      .w_q(w_q[2])
    );

    bwv_lane u_lane2 (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .in_valid(lane_valid[2]),
      .x_i(grid_i),
      .x_q(grid_q),
      .x_exp(grid_exponent),
      .layer_use(layer_use),
      .w_i(w_i[2]),
      .w_q(w_q[2]),
      .tap_i(tap_i[2]),
      .tap_q(tap_q[2]),
      .round_shift(round_shift),
      .out_valid(error_valid[2]),
      .err_i(error_i[2]),
      .err_q(error_q[2])
    );
  end

  // COMPARATOR
  logic        report_valid;
  logic        report_ready;
  logic [63:0] report_data;
  logic        report_last;
  logic [31:0] total_checked;
  logic [31:0] total_stale;

  bwv_comparator u_cmp (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .lane_valid(error_valid),
    .err_i(error_i),
    .err_q(error_q),
    .side_valid(side_valid),
    .side_lanes(side_lanes),
    .side_checked(side_checked),
    .side_beam_high(side_beam_high),
    .side_row(side_row),
    .slot_open(slot_open),
    .slot_open_count(slot_open_count),
    .slot_open_bank(slot_open_bank),
    .slot_open_partial(slot_open_partial),
    .slot_open_overrun(slot_open_overrun),
    .slot_close(slot_close),
    .slot_close_partial(slot_close_partial),
    .bank_busy(bank_busy),
    .table_ready(table_ready),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .report_last(report_last),
    .total_checked(total_checked),
    .total_stale(total_stale)
  );

  // CONFIGURATION
  logic        readback_valid;
  logic        readback_ready;
  logic [63:0] readback_data;

  bwv_config u_config (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_read(cfg_read),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .errored_frame(errored_frame),
    .dropped_valid(dropped_valid),
    .dropped_records(dropped_records),
    .total_checked(total_checked),
    .total_stale(total_stale),
    .lane_locked(lane_locked),
    .aligned(aligned),
    .header_errors(header_errors),
    .overrun(overrun),
    .check_enable(check_enable),
    .round_shift(round_shift_setting),
    .lane_control(lane_control),
    .readback_valid(readback_valid),
    .readback_ready(readback_ready),
    .readback_data(readback_data)
  );

  // RESULT
  bwv_result u_result (
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .fh_clk(fh_clock),
    .fh_rst_n(fh_reset_n),
    .scan_en(scan_en),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .report_last(report_last),
    .readback_valid(readback_valid),
    .readback_ready(readback_ready),
    .readback_data(readback_data),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready)
  );

  // CAPTURE PIPE
  bwv_capture u_capture (
    .clk(core_clock),
    .cap_in(cap_in),
    .cap_out(cap_out)
  );

  // SCAN
  assign scan_out = '0;

endmodule
