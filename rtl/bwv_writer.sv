// Carries ingress commands into the grid layers, weight banks, section table and registers.
module bwv_writer
  import bwv_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // INGRESS FIFO READ SIDE
  input  logic                               rd_valid,
  output logic                               rd_ready,
  input  ingress_command_t                   rd_data,
  input  logic                               rd_link_up,

  // GRID ROW WRITE
  output logic [LAYERS-1:0]                  grid_wr_valid,
  input  logic [LAYERS-1:0]                  grid_wr_ready,
  output logic [9:0]                         grid_wr_row,
  output logic [127:0]                       grid_wr_data,

  // ROWS OF THE U-PLANE FRAME IN PROGRESS
  output logic [LAYERS-1:0]                  pending_valid,
  output logic [9:0]                         pending_first,
  output logic [10:0]                        pending_count,

  // WEIGHT ROW WRITE
  output logic [ANTENNA_LANES-1:0]           weight_wr_valid,
  input  logic [ANTENNA_LANES-1:0]           weight_wr_ready,
  output logic                               weight_wr_bank,
  output logic [7:0]                         weight_wr_row [ANTENNA_LANES],
  output logic [63:0]                        weight_wr_data [ANTENNA_LANES],

  // SECTION TABLE LOOKUP
  input  logic                               lookup_bank,
  input  logic [4:0]                         lookup_bundle,
  output logic [12:0]                        lookup_slot,
  output logic [3:0]                         lookup_valid,
  output logic [3:0][6:0]                    lookup_beam,
  output logic [3:0]                         lookup_beam_high,

  // CONFIGURATION COMMANDS
  output logic                               cfg_valid,
  input  logic                               cfg_ready,
  output logic                               cfg_read,
  output logic [7:0]                         cfg_index,
  output logic [31:0]                        cfg_data,

  // FRAME EVENTS
  output logic                               errored_frame,
  output logic                               dropped_valid,
  output logic [7:0]                         dropped_records
);

  logic                     take;
  logic                     busy;
  logic                     link_lost;
  logic                     frame_end;
  logic                     frame_errored;
  plane_t                   frame_plane;
  logic                     grid_accept;
  logic [9:0]               row_offset;

  logic [127:0]             data_q;                 // row image, weights of the newest half, register value
  logic [127:0]             half0_q;                // weights of antennas 0 to 7 of the open section
  logic [LAYERS-1:0]        grid_valid_q;
  logic [9:0]               grid_row_q;
  logic                     rewrite_q;              // rewriting the rows of an errored frame
  logic [10:0]              rewrite_left_q;         // rows still to follow the current one
  logic                     pending_valid_q;
  logic [1:0]               pending_layer_q;
  logic [9:0]               pending_first_q;
  logic [10:0]              pending_count_q;
  logic                     control_open_q;         // weights taken since the last frame end

  logic [12:0]              section_slot_q;
  logic [1:0]               section_layer_q;
  logic [4:0]               section_bundle_q;
  logic [14:0]              section_beam_q;
  logic                     section_open;
  logic                     close_pending_q;
  logic [ANTENNA_LANES-1:0] weight_valid_q;
  logic [ANTENNA_LANES-1:0] weight_quad_q;

  logic                     cfg_valid_q;
  logic                     cfg_read_q;
  logic [7:0]               cfg_index_q;
  logic                     errored_frame_q;
  logic                     dropped_valid_q;
  logic [7:0]               dropped_records_q;

  // COMMAND HANDSHAKE
  // One command at a time: the next is taken once every write of the last has landed.
  assign busy = |grid_valid_q || |weight_valid_q || cfg_valid_q || close_pending_q;
  assign rd_ready = !busy;
  assign take = rd_valid && rd_ready;

  // FRAME END
  // When the fronthaul side resets, the FIFO link falls and the frame in progress has no
  // end command, so it is ended here as errored.
  assign link_lost = !busy && !rd_link_up && (pending_valid_q || control_open_q);
  assign frame_end = (take && rd_data.kind == CMD_FRAME_END) || link_lost;
  assign frame_errored = link_lost || rd_data.errored;

  always_comb begin
    if (!link_lost) begin
      frame_plane = rd_data.plane;
    end else if (pending_valid_q) begin
      frame_plane = PLANE_USER;
    end else begin
      frame_plane = PLANE_CONTROL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errored_frame_q <= 1'b0;
      dropped_valid_q <= 1'b0;
    end else begin
      errored_frame_q <= frame_end && frame_errored;
      dropped_valid_q <= take && rd_data.kind == CMD_FRAME_END && rd_data.plane == PLANE_CONFIGURATION;
    end
  end

  always_ff @(posedge clk) begin
    if (take && rd_data.kind == CMD_FRAME_END) begin
      dropped_records_q <= rd_data.data[7:0];
    end
  end

  assign errored_frame = errored_frame_q;
  assign dropped_valid = dropped_valid_q;
  assign dropped_records = dropped_records_q;

  // COMMAND DATA
  always_ff @(posedge clk) begin
    if (frame_end && frame_errored && frame_plane == PLANE_USER) begin
      data_q <= '0;
    end else if (take) begin
      data_q <= rd_data.data;
    end
  end

  always_ff @(posedge clk) begin
    if (take && rd_data.kind == CMD_WEIGHTS && !rd_data.half) begin
      half0_q <= rd_data.data;
    end
  end

  // GRID ROW WRITE
  // An errored U-plane frame rewrites every row of its range with zeros, valid bit included.
  assign grid_accept = |(grid_valid_q & grid_wr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_valid_q <= '0;
      grid_row_q <= '0;
      rewrite_q <= 1'b0;
      rewrite_left_q <= '0;
    end else if (take && rd_data.kind == CMD_GRID_ROW) begin
      grid_valid_q <= 4'b0001 << rd_data.layer;
      grid_row_q <= rd_data.row;
    end else if (frame_end && frame_errored && frame_plane == PLANE_USER && pending_valid_q) begin
      grid_valid_q <= 4'b0001 << pending_layer_q;
      grid_row_q <= pending_first_q;
      rewrite_q <= 1'b1;
      rewrite_left_q <= pending_count_q - 11'd1;
    end else if (grid_accept) begin
      if (rewrite_q && rewrite_left_q != 11'd0) begin
        grid_row_q <= grid_row_q + 10'd1;
        rewrite_left_q <= rewrite_left_q - 11'd1;
      end else begin
        grid_valid_q <= '0;
        rewrite_q <= 1'b0;
      end
    end
  end

  assign grid_wr_valid = grid_valid_q;
  assign grid_wr_row = grid_row_q;
  assign grid_wr_data = data_q;

  // PENDING RANGE
  // The range starts at the frame's first row and grows forward in ring order to cover each
  // row written, so a frame whose sections step backwards covers more rows than it wrote.
  assign row_offset = rd_data.row - pending_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_layer_q <= '0;
      pending_first_q <= '0;
      pending_count_q <= '0;
    end else if (take && rd_data.kind == CMD_GRID_ROW) begin
      if (!pending_valid_q) begin
        pending_valid_q <= 1'b1;
        pending_layer_q <= rd_data.layer;
        pending_first_q <= rd_data.row;
        pending_count_q <= 11'd1;
      end else if ({1'b0, row_offset} >= pending_count_q) begin
        pending_count_q <= {1'b0, row_offset} + 11'd1;
      end
    end else if (frame_end && frame_plane == PLANE_USER && !(frame_errored && pending_valid_q)) begin
      pending_valid_q <= 1'b0;
    end else if (grid_accept && rewrite_q && rewrite_left_q == 11'd0) begin
      pending_valid_q <= 1'b0;
    end
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_pending
    assign pending_valid[l] = pending_valid_q && pending_layer_q == 2'(l);
  end

  assign pending_first = pending_first_q;
  assign pending_count = pending_count_q;

  // WEIGHT SECTIONS
  // A lane writes its rows as soon as the half that holds its last antenna has arrived, and
  // the section's valid bit is set once every lane has written both rows.
  assign section_open = take && rd_data.kind == CMD_WEIGHTS && !rd_data.half;

  always_ff @(posedge clk) begin
    if (take && rd_data.kind == CMD_WEIGHTS) begin
      section_slot_q <= rd_data.slot;
      section_layer_q <= rd_data.layer;
      section_bundle_q <= rd_data.bundle;
      section_beam_q <= rd_data.beam;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending_q <= 1'b0;
      control_open_q <= 1'b0;
    end else begin
      if (take && rd_data.kind == CMD_WEIGHTS && rd_data.half) begin
        close_pending_q <= 1'b1;
      end else if (!(|weight_valid_q)) begin
        close_pending_q <= 1'b0;
      end
      if (take && rd_data.kind == CMD_WEIGHTS) begin
        control_open_q <= 1'b1;
      end else if (frame_end && frame_plane == PLANE_CONTROL) begin
        control_open_q <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < ANTENNA_LANES; k++) begin : g_lane
    localparam int FIRST = lane_first_antenna(k);
    localparam int COUNT = lane_antennas(k);
    localparam logic HALF = FIRST + COUNT > TAP_LANE_ANTENNAS;

    logic [255:0] section;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weight_valid_q[k] <= 1'b0;
        weight_quad_q[k] <= 1'b0;
      end else if (take && rd_data.kind == CMD_WEIGHTS && rd_data.half == HALF) begin
        weight_valid_q[k] <= 1'b1;
        weight_quad_q[k] <= 1'b0;
      end else if (weight_valid_q[k] && weight_wr_ready[k]) begin
        weight_valid_q[k] <= !weight_quad_q[k];
        weight_quad_q[k] <= 1'b1;
      end
    end

    assign section = HALF ? {data_q, half0_q} : {128'd0, data_q};

    always_comb begin
      weight_wr_data[k] = '0;
      for (int i = 0; i < 4; i++) begin
        if (weight_quad_q[k] == 1'b0 && i < COUNT) begin
          weight_wr_data[k][16 * i +: 16] = section[16 * (FIRST + i) +: 16];
        end
        if (weight_quad_q[k] == 1'b1 && i + 4 < COUNT) begin
          weight_wr_data[k][16 * i +: 16] = section[16 * (FIRST + 4 + i) +: 16];
        end
      end
    end

    assign weight_wr_row[k] = {section_bundle_q, weight_quad_q[k], section_layer_q};
  end

  assign weight_wr_valid = weight_valid_q;
  assign weight_wr_bank = section_slot_q[0];

  bwv_section_table u_sections (
    .clk(clk),
    .rst_n(rst_n),
    .section_bank(section_open ? rd_data.slot[0] : section_slot_q[0]),
    .section_slot(section_open ? rd_data.slot : section_slot_q),
    .section_layer(section_open ? rd_data.layer : section_layer_q),
    .section_bundle(section_open ? rd_data.bundle : section_bundle_q),
    .section_beam(section_beam_q),
    .section_open(section_open),
    .section_close(close_pending_q && !(|weight_valid_q)),
    .frame_commit(frame_end && frame_plane == PLANE_CONTROL && !frame_errored),
    .frame_revert(frame_end && frame_plane == PLANE_CONTROL && frame_errored),
    .lookup_bank(lookup_bank),
    .lookup_bundle(lookup_bundle),
    .lookup_slot(lookup_slot),
    .lookup_valid(lookup_valid),
    .lookup_beam(lookup_beam),
    .lookup_beam_high(lookup_beam_high)
  );

  // CONFIGURATION COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else if (take && (rd_data.kind == CMD_CONFIG_WRITE || rd_data.kind == CMD_CONFIG_READ)) begin
      cfg_valid_q <= 1'b1;
    end else if (cfg_ready) begin
      cfg_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_read_q <= rd_data.kind == CMD_CONFIG_READ;
      cfg_index_q <= rd_data.index;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_read = cfg_read_q;
  assign cfg_index = cfg_index_q;
  assign cfg_data = data_q[31:0];

endmodule
