// Elastic buffer read sides and alignment of the two tap lanes on symbol starts.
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
  output logic [1:0][63:0] pair_payload,
  output logic aligned,
  output logic misaligned,
  output logic excess_word
);
  // A symbol start may wait this long for the other lane, more than the buffer can absorb.
  localparam int START_WAIT_CYCLES = 48;

  // READ SIDES
  elastic_entry_t [1:0] head;
  logic [1:0] head_valid;
  logic [1:0] pop;
  logic [1:0] link_up;

  bwv_fifo_read #(
    .WIDTH($bits(elastic_entry_t)),
    .DEPTH(16)
  ) u_elastic_read0 (
    .clk(clk),
    .rst_n(rst_n),
    .valid(head_valid[0]),
    .ready(pop[0]),
    .data(head[0]),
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
    .valid(head_valid[1]),
    .ready(pop[1]),
    .data(head[1]),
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

  // HEAD CLASSES
  logic [1:0] is_start;
  logic [1:0] is_marker;
  logic both_valid;
  logic both_start;
  logic same_symbol;
  logic one_start;
  logic lanes_up;

  assign is_start[0] = head[0].kind == ENTRY_SYMBOL_START;
  assign is_start[1] = head[1].kind == ENTRY_SYMBOL_START;
  assign is_marker[0] = head[0].kind == ENTRY_BAD_HEADER;
  assign is_marker[1] = head[1].kind == ENTRY_BAD_HEADER;
  assign both_valid = head_valid[0] && head_valid[1];
  assign both_start = is_start[0] && is_start[1];
  assign one_start = is_start[0] != is_start[1];
  assign same_symbol = head[0].payload[29:8] == head[1].payload[29:8];
  assign lanes_up = lane_locked[0] && lane_locked[1] && link_up[0] && link_up[1];

  // ALIGNMENT STATE
  logic aligned_q;
  logic [13:0] word_count_q;
  logic [5:0] wait_count_q;
  logic symbol_done;
  logic search_pair;
  logic search_drop_both;
  logic [1:0] search_discard;
  logic wait_expired;
  logic run_mismatch;

  assign symbol_done = word_count_q == 14'(WORDS_PER_SYMBOL);
  assign wait_expired = wait_count_q == 6'(START_WAIT_CYCLES);

  // Searching: data ahead of a symbol start is discarded, and a symbol start
  // without its partner in time, or with another symbol's fields, is dropped.
  assign search_pair = lanes_up && both_valid && both_start && same_symbol;
  assign search_drop_both = both_valid && both_start && !same_symbol;
  assign search_discard[0] = head_valid[0] && (!is_start[0] || (wait_expired && !head_valid[1]));
  assign search_discard[1] = head_valid[1] && (!is_start[1] || (wait_expired && !head_valid[0]));

  // Running: a symbol start against a data word means the lanes slipped apart.
  assign run_mismatch = both_valid && (one_start || (both_start && !same_symbol));

  always_comb begin
    pair_valid = 1'b0;
    pop = 2'b00;
    if (!aligned_q) begin
      pair_valid = search_pair;
      if (search_pair) begin
        pop = {2{pair_ready}};
      end else if (search_drop_both) begin
        pop = 2'b11;
      end else begin
        pop = search_discard;
      end
    end else if (both_valid && !run_mismatch) begin
      if (!both_start && symbol_done) begin
        pop = 2'b11;
      end else begin
        pair_valid = 1'b1;
        pop = {2{pair_ready}};
      end
    end
  end

  always_comb begin
    if (both_start) begin
      pair_kind = ENTRY_SYMBOL_START;
    end else if (is_marker[0] || is_marker[1]) begin
      pair_kind = ENTRY_BAD_HEADER;
    end else begin
      pair_kind = ENTRY_DATA;
    end
  end

  assign pair_payload[0] = head[0].payload;
  assign pair_payload[1] = head[1].payload;
  assign aligned = aligned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      word_count_q <= '0;
      wait_count_q <= '0;
      misaligned <= 1'b0;
      excess_word <= 1'b0;
    end else begin
      misaligned <= 1'b0;
      excess_word <= 1'b0;
      if (!aligned_q) begin
        if (search_pair && pair_ready) begin
          aligned_q <= 1'b1;
          word_count_q <= '0;
        end
        if ((head_valid[0] && is_start[0]) != (head_valid[1] && is_start[1]) && !wait_expired) begin
          wait_count_q <= wait_count_q + 6'd1;
        end else begin
          wait_count_q <= '0;
        end
      end else if (!lanes_up) begin
        aligned_q <= 1'b0;
      end else if (run_mismatch) begin
        aligned_q <= 1'b0;
        misaligned <= 1'b1;
      end else if (both_valid && !both_start && symbol_done) begin
        excess_word <= 1'b1;
      end else if (pair_valid && pair_ready) begin
        if (both_start) begin
          word_count_q <= '0;
        end else begin
          word_count_q <= word_count_q + 14'd1;
        end
      end
    end
  end
endmodule
