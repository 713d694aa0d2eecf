// Deskew of the two tap lanes: elastic buffer read sides and alignment on symbol starts.
module bwv_deskew
  import bwv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0][$bits(elastic_entry_t)-1:0] lane0_storage,
  input  logic [4:0] lane0_write_gray,
  input  logic lane0_write_request,
  input  logic lane0_write_acknowledge,
  input  logic lane0_write_in_reset,
  output logic [4:0] lane0_read_gray,
  output logic lane0_read_request,
  output logic lane0_read_acknowledge,
  output logic lane0_read_in_reset,
  input  logic [15:0][$bits(elastic_entry_t)-1:0] lane1_storage,
  input  logic [4:0] lane1_write_gray,
  input  logic lane1_write_request,
  input  logic lane1_write_acknowledge,
  input  logic lane1_write_in_reset,
  output logic [4:0] lane1_read_gray,
  output logic lane1_read_request,
  output logic lane1_read_acknowledge,
  output logic lane1_read_in_reset,
  input  logic [1:0] lane_locked,
  output logic pair_valid,
  input  logic pair_ready,
  output entry_kind_t pair_kind,
  output logic [1:0] pair_markers,           // markers in the pair on offer, one per lane
  output logic [1:0][63:0] pair_payload,
  output logic aligned,
  output logic misaligned,
  output logic excess_word,
  output logic [1:0] markers_dropped
);

  // A symbol start waits at most 32 cycles (26 ns) for the one of the other
  // lane, so that the buffer of the waiting lane stays below 16 entries.
  localparam logic [4:0] HOLD_LAST = 5'd31;

  // ELASTIC BUFFER READ SIDES
  logic [1:0] fifo_valid;
  logic [1:0] fifo_ready;
  logic [1:0] link_up;
  elastic_entry_t [1:0] fifo_data;

  bwv_fifo_read #(
    .WIDTH($bits(elastic_entry_t)),
    .DEPTH(16)
  ) u_elastic_read0 (
    .clk(clk),
    .rst_n(rst_n),
    .valid(fifo_valid[0]),
    .ready(fifo_ready[0]),
    .data(fifo_data[0]),
    .link_up(link_up[0]),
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

  bwv_fifo_read #(
    .WIDTH($bits(elastic_entry_t)),
    .DEPTH(16)
  ) u_elastic_read1 (
    .clk(clk),
    .rst_n(rst_n),
    .valid(fifo_valid[1]),
    .ready(fifo_ready[1]),
    .data(fifo_data[1]),
    .link_up(link_up[1]),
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

  // HEAD REGISTERS
  logic [1:0] head_valid;
  elastic_entry_t [1:0] head;
  logic [1:0] drop;             // discard the head of a lane in this cycle
  logic [1:0] pair_lanes;       // lanes whose heads make up the pair on offer
  logic [1:0] pop;

  assign pop = ({2{pair_valid & pair_ready}} & pair_lanes) | drop;
  assign fifo_ready = ~head_valid | pop;

  for (genvar lane = 0; lane < 2; lane++) begin : g_head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[lane] <= 1'b0;
      end else if (fifo_ready[lane]) begin
        head_valid[lane] <= fifo_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (fifo_ready[lane] && fifo_valid[lane]) begin
        head[lane] <= fifo_data[lane];
      end
    end
  end

  assign pair_payload[0] = head[0].payload;
  assign pair_payload[1] = head[1].payload;

  // HEAD COMPARISON
  logic [1:0] is_start;
  logic [1:0] is_data;
  logic [1:0] is_marker;
  logic [1:0][21:0] position;   // frame, subframe, slot, symbol
  logic [21:0] distance;
  logic same_position;
  logic lane0_behind;

  for (genvar lane = 0; lane < 2; lane++) begin : g_kind
    assign is_start[lane] = head_valid[lane] && head[lane].kind == ENTRY_SYMBOL_START;
    assign is_data[lane] = head_valid[lane] && head[lane].kind == ENTRY_DATA;
    assign is_marker[lane] = head_valid[lane] && head[lane].kind == ENTRY_BAD_HEADER;
    assign position[lane] = {head[lane].payload[15:8], head[lane].payload[19:16], head[lane].payload[25:20], head[lane].payload[29:26]};
  end

  // Positions are compared modulo 256 frames, so a lane that has wrapped to
  // frame 0 counts as ahead of one still in frame 255.
  assign distance = position[1] - position[0];
  assign same_position = distance == '0;
  assign lane0_behind = !distance[21];

  // DECISION
  // At most one decision is taken every other cycle, on registered heads,
  // which is enough because a lane delivers one word in 3.3 core cycles.
  logic deciding;
  logic both_usable;
  logic marker_seen;            // a marker was handed out in this symbol
  logic holding;
  logic held_too_long;
  logic [4:0] hold_count;
  logic [13:0] word_count;
  logic word_room;
  logic start_match;

  assign deciding = !pair_valid && drop == 2'b00;
  assign both_usable = &(lane_locked & link_up);
  assign holding = both_usable && is_start[0] != is_start[1] && (!aligned || marker_seen);
  assign held_too_long = hold_count == HOLD_LAST;
  assign word_room = word_count != 14'(WORDS_PER_SYMBOL);
  assign start_match = is_start == 2'b11 && same_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!holding || (drop & is_start) != 2'b00) begin
      hold_count <= '0;
    end else if (!held_too_long) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // A marker takes the place of a word: it goes out with the other lane's head
  // at the same position and counts as a word. A marker that replaced an idle
  // block therefore costs one word position, which the rest of the symbol,
  // stale after a marker, absorbs until the next symbol start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      marker_seen <= 1'b0;
      pair_valid <= 1'b0;
      pair_lanes <= 2'b11;
      drop <= 2'b00;
      misaligned <= 1'b0;
      excess_word <= 1'b0;
      markers_dropped <= '0;
    end else begin
      drop <= 2'b00;
      misaligned <= 1'b0;
      excess_word <= 1'b0;
      markers_dropped <= 2'(drop[0] & is_marker[0]) + 2'(drop[1] & is_marker[1]);
      if (pair_valid && pair_ready) begin
        pair_valid <= 1'b0;
      end
      if (!both_usable) begin
        aligned <= 1'b0;
        pair_valid <= 1'b0;
      end

      if (deciding && !both_usable) begin
        drop <= head_valid;
      end else if (deciding && !aligned) begin
        if (start_match) begin
          pair_valid <= 1'b1;
          pair_lanes <= 2'b11;
          aligned <= 1'b1;
          marker_seen <= 1'b0;
        end else if (is_start == 2'b11) begin
          drop <= lane0_behind ? 2'b01 : 2'b10;
        end else if (holding && held_too_long) begin
          drop <= is_start;
        end else begin
          drop <= head_valid & ~is_start;
        end
      end else if (deciding && is_marker != 2'b00 && head_valid == 2'b11) begin
        pair_valid <= word_room;
        pair_lanes <= 2'b11;
        drop <= word_room ? 2'b00 : 2'b11;
        marker_seen <= 1'b1;
      end else if (deciding && is_data == 2'b11) begin
        pair_valid <= word_room;
        pair_lanes <= 2'b11;
        drop <= word_room ? 2'b00 : 2'b11;
        excess_word <= !word_room;
      end else if (deciding && head_valid == 2'b11) begin
        if (start_match) begin
          pair_valid <= 1'b1;
          pair_lanes <= 2'b11;
          marker_seen <= 1'b0;
        end else if (holding && !held_too_long) begin
          drop <= head_valid & ~is_start;
        end else begin
          aligned <= 1'b0;
          misaligned <= 1'b1;
        end
      end
    end
  end

  // PAIR KIND AND WORD COUNT
  always_ff @(posedge clk) begin
    if (deciding) begin
      pair_kind <= is_marker != 2'b00 && aligned ? ENTRY_BAD_HEADER : is_start[0] ? ENTRY_SYMBOL_START : ENTRY_DATA;
      pair_markers <= 2'(is_marker[0]) + 2'(is_marker[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (deciding && both_usable && start_match) begin
      word_count <= '0;
    end else if (deciding && both_usable && aligned && head_valid == 2'b11 && is_start == 2'b00 && word_room) begin
      word_count <= word_count + 1'b1;
    end
  end

endmodule
