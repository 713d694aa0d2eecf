// Ingress parser that turns fronthaul frames into grid, weight, register and frame-end commands.
module bwv_ingress
  import bwv_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // INGRESS STREAM
  input  logic [63:0]      ing_tdata,
  input  logic [7:0]       ing_tkeep,
  input  logic             ing_tlast,
  input  logic             ing_tuser,
  input  logic             ing_tvalid,
  output logic             ing_tready,

  // COMMANDS
  input  logic             link_up,
  output logic             cmd_valid,
  input  logic             cmd_ready,
  output ingress_command_t cmd
);

  localparam logic [5:0] ACCEPT_LIMIT = 6'd24;    // room for a whole beat in the 32-byte aligner
  localparam logic [7:0] SECTION_TYPE = 8'h01;
  localparam logic [7:0] EXTENSION_TYPE = 8'h01;  // ef clear, extType 1
  localparam logic [7:0] EXTENSION_LENGTH = 8'h09;
  localparam logic [7:0] BFW_FORMAT = 8'h80;      // 8-bit I and Q, no compression

  typedef enum logic [3:0] {
    PARSE_ETHERNET,
    PARSE_VLAN,
    PARSE_ECPRI,
    PARSE_UPLANE,
    PARSE_CPLANE,
    PARSE_USECTION,
    PARSE_PRB_LOW,
    PARSE_PRB_HIGH,
    PARSE_CSECTION,
    PARSE_WEIGHTS_LOW,
    PARSE_WEIGHTS_HIGH,
    PARSE_RECORD,
    PARSE_SKIP
  } parse_t;

  // STREAM AND ALIGNER
  logic         accept;
  logic         append;
  logic [3:0]   beat_bytes;
  logic         flush;
  logic [4:0]   take_bytes;
  logic [127:0] head_bits;
  logic [7:0]   head [16];
  logic [5:0]   count;
  logic         in_frame_q;               // beats of a frame accepted, its last not yet
  logic         drop_q;                   // discard the rest of a frame cut by a link loss
  logic         end_pending_q;            // the last beat of the frame is in the aligner
  logic         end_user_q;

  // PARSER
  parse_t       state_q;
  logic [4:0]   need;
  logic         emit;
  logic         piece;
  logic         take;
  logic         finish;
  logic         draining;
  logic         done;
  logic         errored;
  logic         section_open;
  logic         active_q;                 // the frame owes a FRAME_END
  plane_t       plane_q;
  logic         malformed_q;

  // FRAME AND SECTION FIELDS
  logic [15:0]  eaxc;
  logic         eaxc_accepted;
  logic [12:0]  slot_count;
  logic [8:0]   symbol_index;
  logic [9:0]   base;
  logic [9:0]   start;
  logic [8:0]   prb_count;
  logic         bundle_found;
  logic [4:0]   bundle;
  logic         section_good;
  logic [1:0]   layer_q;
  logic [12:0]  slot_q;
  logic [3:0]   symbol_q;
  logic [9:2]   base_q;                  // bit 1 of the base is symbol_q[0], bit 0 is zero
  logic [10:0]  prb_q;
  logic [8:0]   prbs_left_q;
  logic [9:0]   row_q;
  logic [3:0]   exponent_q;
  logic [7:0]   sections_left_q;
  logic [4:0]   bundle_q;
  logic [14:0]  beam_q;

  // SETTINGS AND RECORDS
  logic [15:0]  eaxc_match_q;
  logic [15:0]  eaxc_mask_q;
  logic         record_valid;
  logic         record_head_valid;
  logic         record_head_read;
  logic [7:0]   record_head_index;
  logic [15:0]  record_head_value;
  logic [15:0]  record_data;
  logic [7:0]   dropped;
  logic         eaxc_write;

  // COMMAND
  logic [95:0]  pairs;
  logic [95:0]  pairs_offset;
  logic [31:0]  pairs_more;
  logic [31:0]  grid_tag;

  // STREAM HANDSHAKE
  // The aligner only ever holds one frame, so the next frame waits until the last one is closed.
  assign ing_tready = rst_n && link_up && !end_pending_q && count <= ACCEPT_LIMIT;
  assign accept = ing_tvalid && ing_tready;
  assign append = accept && !drop_q;

  always_comb begin
    beat_bytes = 4'd8;
    if (ing_tlast) begin
      beat_bytes = 4'd0;
      for (int i = 0; i < 8; i++) begin
        beat_bytes = beat_bytes + {3'b000, ing_tkeep[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      if (accept) begin
        in_frame_q <= !ing_tlast;
      end
      if (accept && ing_tlast) begin
        drop_q <= 1'b0;
      end else if (!link_up && in_frame_q) begin
        drop_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || done) begin
      end_pending_q <= 1'b0;
    end else if (append && ing_tlast) begin
      end_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (append && ing_tlast) begin
      end_user_q <= ing_tuser;
    end
  end

  assign flush = !link_up || finish || state_q == PARSE_SKIP;
  assign take_bytes = take ? need : 5'd0;

  bwv_byte_aligner u_aligner (
    .clk(clk),
    .rst_n(rst_n),
    .append(append),
    .append_data(ing_tdata),
    .append_bytes(beat_bytes),
    .flush(flush),
    .take_bytes(take_bytes),
    .head(head_bits),
    .count(count)
  );

  for (genvar i = 0; i < 16; i++) begin : g_head
    assign head[i] = head_bits[8*i+:8];
  end

  // PIECES
  // Each state takes one fixed-size piece off the head, at most one command a cycle.
  always_comb begin
    emit = 1'b0;
    case (state_q)
      PARSE_ETHERNET: need = 5'd14;
      PARSE_VLAN: need = 5'd4;
      PARSE_ECPRI: need = 5'd4;
      PARSE_UPLANE: need = 5'd8;
      PARSE_CPLANE: need = 5'd12;
      PARSE_USECTION: need = 5'd4;
      PARSE_PRB_LOW: begin
        need = 5'd13;
        emit = prb_q < 11'(PRBS);
      end
      PARSE_PRB_HIGH: begin
        need = 5'd12;
        emit = prb_q < 11'(PRBS);
      end
      PARSE_CSECTION: need = 5'd11;
      PARSE_WEIGHTS_LOW: begin
        need = 5'd16;
        emit = 1'b1;
      end
      PARSE_WEIGHTS_HIGH: begin
        need = 5'd17;
        emit = 1'b1;
      end
      PARSE_RECORD: need = 5'd8;
      default: need = 5'd0;
    endcase
  end

  assign piece = state_q != PARSE_SKIP && {1'b0, need} <= count;
  assign take = piece && (!emit || cmd_ready);

  // FRAME END
  // A malformed C-plane frame, or one that ends before its last section, is errored.
  assign section_open = state_q == PARSE_CSECTION || state_q == PARSE_WEIGHTS_LOW || state_q == PARSE_WEIGHTS_HIGH;
  assign finish = end_pending_q && !piece;
  assign errored = end_user_q || malformed_q || section_open;
  assign draining = finish && active_q && plane_q == PLANE_CONFIGURATION && !errored && record_head_valid;
  assign done = finish && !draining && (!active_q || cmd_ready);

  // HEADER FIELDS
  assign eaxc = {head[0], head[1]};
  assign eaxc_accepted = (eaxc & eaxc_mask_q) == (eaxc_match_q & eaxc_mask_q);
  assign slot_count = {1'b0, head[5], 4'b0000} + {3'b000, head[5], 2'b00}
                    + {8'd0, head[6][7:4], 1'b0} + {7'd0, head[6][3:0], head[7][7:6]};
  assign symbol_index = {slot_count[5:0], 3'b000} + {slot_count[6:0], 2'b00} + {slot_count[7:0], 1'b0} + {3'b000, head[7][5:0]};
  assign base = {symbol_index[0], 9'd0} + {symbol_index[4:0], 5'd0} + {symbol_index, 1'b0};

  // SECTION FIELDS
  assign start = {head[1][1:0], head[2]};

  always_comb begin
    if (head[3] != 8'd0) begin
      prb_count = {1'b0, head[3]};
    end else if (start < 10'(PRBS)) begin
      prb_count = 9'(10'(PRBS) - start);
    end else begin
      prb_count = 9'd0;
    end
  end

  always_comb begin
    bundle_found = 1'b0;
    bundle = 5'd0;
    for (int b = 0; b < BUNDLES; b++) begin
      if (start == 10'(PRBS_PER_BUNDLE * b)) begin
        bundle_found = 1'b1;
        bundle = 5'(b);
      end
    end
  end

  assign section_good = bundle_found && head[6][7] && head[8] == EXTENSION_TYPE
                      && head[9] == EXTENSION_LENGTH && head[10] == BFW_FORMAT;

  // PARSER STATE
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || done) begin
      state_q <= PARSE_ETHERNET;
      active_q <= 1'b0;
      malformed_q <= 1'b0;
      prbs_left_q <= '0;
      sections_left_q <= '0;
    end else if (take) begin
      case (state_q)
        PARSE_ETHERNET: begin
          if ({head[12], head[13]} == ETHERTYPE_VLAN) begin
            state_q <= PARSE_VLAN;
          end else if ({head[12], head[13]} == ETHERTYPE_ECPRI) begin
            state_q <= PARSE_ECPRI;
          end else begin
            state_q <= PARSE_SKIP;
          end
        end
        PARSE_VLAN: begin
          if ({head[2], head[3]} == ETHERTYPE_ECPRI) begin
            state_q <= PARSE_ECPRI;
          end else begin
            state_q <= PARSE_SKIP;
          end
        end
        PARSE_ECPRI: begin
          case (head[1])
            MSG_IQ_DATA: state_q <= PARSE_UPLANE;
            MSG_REALTIME_CONTROL: state_q <= PARSE_CPLANE;
            MSG_CONFIGURATION: begin
              state_q <= PARSE_RECORD;
              active_q <= 1'b1;
            end
            default: state_q <= PARSE_SKIP;
          endcase
        end
        PARSE_UPLANE: begin
          active_q <= eaxc_accepted;
          if (eaxc_accepted) begin
            state_q <= PARSE_USECTION;
          end else begin
            state_q <= PARSE_SKIP;
          end
        end
        PARSE_CPLANE: begin
          active_q <= eaxc_accepted;
          malformed_q <= head[9] != SECTION_TYPE;
          sections_left_q <= head[8];
          if (eaxc_accepted && head[9] == SECTION_TYPE && head[8] != 8'd0) begin
            state_q <= PARSE_CSECTION;
          end else begin
            state_q <= PARSE_SKIP;
          end
        end
        PARSE_USECTION: begin
          prbs_left_q <= prb_count;
          if (prb_count != 9'd0) begin
            state_q <= PARSE_PRB_LOW;
          end
        end
        PARSE_PRB_LOW: begin
          state_q <= PARSE_PRB_HIGH;
        end
        PARSE_PRB_HIGH: begin
          prbs_left_q <= prbs_left_q - 9'd1;
          if (prbs_left_q == 9'd1) begin
            state_q <= PARSE_USECTION;
          end else begin
            state_q <= PARSE_PRB_LOW;
          end
        end
        PARSE_CSECTION: begin
          malformed_q <= !section_good;
          if (section_good) begin
            state_q <= PARSE_WEIGHTS_LOW;
          end else begin
            state_q <= PARSE_SKIP;
          end
        end
        PARSE_WEIGHTS_LOW: begin
          state_q <= PARSE_WEIGHTS_HIGH;
        end
        PARSE_WEIGHTS_HIGH: begin
          sections_left_q <= sections_left_q - 8'd1;
          if (sections_left_q == 8'd1) begin
            state_q <= PARSE_SKIP;
          end else begin
            state_q <= PARSE_CSECTION;
          end
        end
        default: ;
      endcase
    end
  end

  // FRAME REGISTERS
  always_ff @(posedge clk) begin
    if (take && (state_q == PARSE_UPLANE || state_q == PARSE_CPLANE)) begin
      layer_q <= head[1][1:0];
      slot_q <= slot_count;
      symbol_q <= head[7][3:0];
      base_q <= base[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      case (state_q)
        PARSE_ECPRI: begin
          plane_q <= PLANE_CONFIGURATION;
        end
        PARSE_UPLANE: begin
          plane_q <= PLANE_USER;
        end
        PARSE_CPLANE: begin
          plane_q <= PLANE_CONTROL;
        end
        PARSE_USECTION: begin
          prb_q <= {1'b0, start};
          row_q <= {base_q, symbol_q[0], 1'b0} + {start[8:0], 1'b0};
        end
        PARSE_PRB_LOW: begin
          exponent_q <= head[0][3:0];
          row_q <= row_q + 10'd1;
        end
        PARSE_PRB_HIGH: begin
          prb_q <= prb_q + 11'd1;
          row_q <= row_q + 10'd1;
        end
        PARSE_CSECTION: begin
          bundle_q <= bundle;
          beam_q <= {head[6][6:0], head[7]};
        end
        default: ;
      endcase
    end
  end

  // CONFIGURATION RECORDS
  // Records wait here for a clean last beat, and other opcodes take no place in the buffer.
  assign record_valid = take && state_q == PARSE_RECORD && (head[0] == OP_WRITE || head[0] == OP_READ);

  bwv_config_buffer u_records (
    .clk(clk),
    .rst_n(rst_n),
    .clear(!link_up || done),
    .record_valid(record_valid),
    .record_read(head[0] == OP_READ),
    .record_index(head[1]),
    .record_value({head[6], head[7]}),
    .head_valid(record_head_valid),
    .head_read(record_head_read),
    .head_index(record_head_index),
    .head_value(record_head_value),
    .head_take(draining && cmd_ready),
    .dropped(dropped)
  );

  // EAXC FILTER
  // The filter is written as its record is sent, so a later read in the same frame sees the new value.
  assign eaxc_write = draining && cmd_ready && !record_head_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eaxc_match_q <= '0;
      eaxc_mask_q <= '0;
    end else if (eaxc_write) begin
      if (record_head_index == REG_EAXC_MATCH) begin
        eaxc_match_q <= record_head_value;
      end
      if (record_head_index == REG_EAXC_MASK) begin
        eaxc_mask_q <= record_head_value;
      end
    end
  end

  always_comb begin
    record_data = record_head_value;
    if (record_head_read && record_head_index == REG_EAXC_MATCH) begin
      record_data = eaxc_match_q;
    end else if (record_head_read && record_head_index == REG_EAXC_MASK) begin
      record_data = eaxc_mask_q;
    end
  end

  // COMMAND
  // Fields that a command kind does not use carry the frame's last values.
  for (genvar k = 0; k < 6; k++) begin : g_pair
    assign pairs[16*k+:16] = {head[2*k], head[2*k+1]};
    assign pairs_offset[16*k+:16] = {head[2*k+1], head[2*k+2]};
  end

  assign pairs_more = {head[14], head[15], head[12], head[13]};

  assign grid_tag = {1'b0, 1'b1, slot_q, symbol_q, prb_q[8:0], state_q == PARSE_PRB_LOW ? head[0][3:0] : exponent_q};

  always_comb begin
    cmd.layer = layer_q;
    cmd.row = row_q;
    cmd.half = state_q == PARSE_WEIGHTS_HIGH;
    cmd.bundle = bundle_q;
    cmd.slot = slot_q;
    cmd.beam = beam_q;
    cmd.plane = plane_q;
    cmd.errored = errored;
    cmd.index = record_head_index;
    if (finish) begin
      if (draining) begin
        if (record_head_read) begin
          cmd.kind = CMD_CONFIG_READ;
        end else begin
          cmd.kind = CMD_CONFIG_WRITE;
        end
        cmd.data = {112'd0, record_data};
      end else begin
        cmd.kind = CMD_FRAME_END;
        cmd.data = {120'd0, dropped};
      end
    end else if (state_q == PARSE_PRB_LOW) begin
      cmd.kind = CMD_GRID_ROW;
      cmd.data = {grid_tag, pairs_offset};
    end else if (state_q == PARSE_PRB_HIGH) begin
      cmd.kind = CMD_GRID_ROW;
      cmd.data = {grid_tag, pairs};
    end else begin
      cmd.kind = CMD_WEIGHTS;
      cmd.data = {pairs_more, pairs};
    end
  end

  assign cmd_valid = finish ? active_q : piece && emit;

endmodule
