// Symbol and RE sequencing from the deskewed tap words to the grid, weight and lane inputs.
module bwv_sequencer
  import bwv_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // ELASTIC BUFFER READ SIDES
  input  logic [15:0][$bits(elastic_entry_t)-1:0]  lane0_storage,
  input  logic [4:0]                               lane0_write_gray,
  input  logic                                     lane0_write_request,
  input  logic                                     lane0_write_acknowledge,
  input  logic                                     lane0_write_in_reset,
  output logic [4:0]                               lane0_read_gray,
  output logic                                     lane0_read_request,
  output logic                                     lane0_read_acknowledge,
  output logic                                     lane0_read_in_reset,
  input  logic [15:0][$bits(elastic_entry_t)-1:0]  lane1_storage,
  input  logic [4:0]                               lane1_write_gray,
  input  logic                                     lane1_write_request,
  input  logic                                     lane1_write_acknowledge,
  input  logic                                     lane1_write_in_reset,
  output logic [4:0]                               lane1_read_gray,
  output logic                                     lane1_read_request,
  output logic                                     lane1_read_acknowledge,
  output logic                                     lane1_read_in_reset,
  input  logic [1:0]                               lane_locked,

  // SETTINGS
  input  logic                                     check_enable,
  input  logic [4:0]                               round_shift_setting,

  // GRID READ
  output logic                                     grid_rd_valid,
  output logic [9:0]                               grid_rd_row,
  output logic [2:0]                               grid_rd_select,
  output logic [25:0]                              grid_rd_tag,
  input  logic [LAYERS-1:0]                        grid_current,

  // WEIGHT FILL AND SELECT
  output logic                                     fill_request,
  output logic                                     fill_bank,
  output logic [4:0]                               fill_bundle,
  input  logic [ANTENNA_LANES-1:0]                 fill_busy,
  output logic [ANTENNA_LANES-1:0]                 weight_valid,
  output logic                                     weight_swap,
  output logic [2:0]                               weight_antenna,

  // SECTION TABLE
  output logic                                     lookup_bank,
  output logic [4:0]                               lookup_bundle,
  input  logic [12:0]                              lookup_slot,
  input  logic [3:0]                               lookup_valid,
  input  logic [3:0][6:0]                          lookup_beam,
  input  logic [3:0]                               lookup_beam_high,

  // ANTENNA LANES
  output logic [ANTENNA_LANES-1:0]                 lane_valid,
  output logic [3:0]                               layer_use,
  output logic [ANTENNA_LANES-1:0][15:0]           tap_i,
  output logic [ANTENNA_LANES-1:0][15:0]           tap_q,
  output logic [4:0]                               round_shift,

  // COMPARATOR
  output logic                                     side_valid,
  output logic [ANTENNA_LANES-1:0]                 side_lanes,
  output logic [ANTENNA_LANES-1:0]                 side_checked,
  output logic [ANTENNA_LANES-1:0]                 side_beam_high,
  output logic [7:0]                               side_row,
  output logic                                     slot_open,
  output logic [12:0]                              slot_open_count,
  output logic                                     slot_open_bank,
  output logic                                     slot_open_partial,
  output logic                                     slot_open_overrun,
  output logic                                     slot_close,
  output logic                                     slot_close_partial,
  input  logic [1:0]                               bank_busy,
  input  logic                                     table_ready,

  // STATUS
  output logic [1:0]                               header_errors,
  output logic                                     overrun,
  output logic                                     aligned
);

  // The comparator raises bank_busy two cycles after it is given slot_close, so the bank of
  // a new slot is tested only once a slot closed just before has had time to show as busy.
  localparam logic [1:0] CLOSE_SETTLE = 2'd3;
  localparam int PAIR_POSITIONS = TAP_LANE_ANTENNAS;

  typedef enum logic [2:0] {
    ST_DISCARD,                               // not checking: words are dropped
    ST_COUNT,                                 // slot count of a symbol start
    ST_SLOT,                                  // slot change, ring index
    ST_BASE,                                  // ring base row
    ST_WAIT,                                  // close settling, first bundle fill under way
    ST_RUN,                                   // checking the symbol
    ST_STOP                                   // alignment lost: issue what is buffered, then stop
  } state_t;

  // DESKEW
  logic                 pair_valid;
  logic                 pair_ready;
  entry_kind_t          pair_kind;
  logic [1:0]           pair_markers;
  logic [1:0][63:0]     pair_payload;
  logic                 deskew_aligned;
  logic                 misaligned;
  logic                 excess_word;
  logic [1:0]           markers_dropped;

  bwv_deskew u_deskew (
    .clk(clk),
    .rst_n(rst_n),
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
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_kind(pair_kind),
    .pair_markers(pair_markers),
    .pair_payload(pair_payload),
    .aligned(deskew_aligned),
    .misaligned(misaligned),
    .excess_word(excess_word),
    .markers_dropped(markers_dropped)
  );

  // CONTROL STATE
  state_t               state_q;
  logic                 take_pair;
  logic                 take_start;
  logic                 take_word;
  logic                 take_marker;
  logic                 intake_free;
  logic                 issue_idle;
  logic                 issue_go;

  logic [7:0]           frame_q;
  logic [3:0]           subframe_q;
  logic [5:0]           slot_id_q;
  logic [3:0]           symbol_q;
  logic                 enable_q;                 // CONTROL bit 0 taken at the symbol start
  logic [4:0]           shift_next_q;             // ROUND_SHIFT taken at the symbol start
  logic [4:0]           shift_q;
  logic [12:0]          count_q;                  // slot count of the symbol
  logic [8:0]           index_q;                  // (14 x slot count + symbol) mod 512
  logic [9:0]           base_q;                   // ring row of PRB 0

  // SLOT STATE
  logic                 slot_active_q;            // a slot is open or dropped
  logic                 slot_dropped_q;           // its bank was busy: every RE is stale
  logic                 bank_q;                   // accumulator bank of the last slot opened
  logic [12:0]          slot_count_q;
  logic                 new_slot_q;
  logic                 after_reset_q;
  logic [1:0]           settle_q;
  logic                 slot_open_q;
  logic                 slot_close_q;
  logic                 close_partial_q;
  logic                 slot_gap_q;               // the slot missed a symbol or started late
  logic [3:0]           slot_last_symbol_q;
  logic                 open_partial_q;
  logic                 open_overrun_q;
  logic                 overrun_q;
  logic [1:0]           header_errors_q;
  logic                 slot_change;
  logic                 slot_ready;
  logic                 pipe_empty;
  logic                 close_now;

  // RE POSITION
  logic [1:0]           third_q;                  // RE pair within the row
  logic [9:0]           row_q;
  logic                 prb_half_q;
  logic [8:0]           prb_q;
  logic [3:0]           prb_in_bundle_q;
  logic [4:0]           bundle_q;
  logic                 bundle_start_q;           // the next RE pair opens a bundle
  logic                 bad_seen_q;               // a bad-header marker was taken in this symbol
  logic                 pair_done;

  // ISSUE
  logic                 issue_have;
  logic                 issue_first;
  logic                 issue_last;
  logic                 issue_odd;
  logic [2:0]           issue_antenna;
  logic [ANTENNA_LANES-1:0] issue_lanes;
  logic [ANTENNA_LANES-1:0][31:0] issue_tap;
  logic [ANTENNA_LANES-1:0] issue_stale;          // per lane: the word lies at or after a marker
  logic                 swap;

  // FILL
  logic                 fill_request_q;
  logic                 fill_pending_q;
  logic                 next_valid_q;             // idle cache half holds the fill below
  logic [4:0]           fill_bundle_q;
  logic [12:0]          fill_slot_q;
  logic                 fill_done;
  logic                 first_fill_started;       // idle half holds or is taking bundle 0 of the slot
  logic [3:0]           next_weights_q;           // valid weights of the filled bundle, per layer
  logic [3:0][6:0]      next_beam_q;
  logic [3:0]           next_beam_high_q;
  logic [3:0]           active_weights_q;
  logic [3:0][6:0]      active_beam_q;
  logic [3:0]           active_beam_high_q;

  // PIPELINE
  // With two lanes every RE issues to both lanes with one stale flag, so the lane flags
  // are kept once for both lanes. Lane k uses flag k % LANE_FLAGS.
  localparam int LANE_FLAGS = (ANTENNA_LANES == 2) ? 1 : ANTENNA_LANES;

  logic                 s0_valid_q;
  logic [9:0]           s0_row_q;
  logic [2:0]           s0_select_q;
  logic [25:0]          s0_tag_q;                 // slot count, symbol, PRB
  logic                 s0_bank_q;
  logic [2:0]           s0_antenna_q;
  logic [LANE_FLAGS-1:0] s0_lanes_q;
  logic                 s0_swap_q;
  logic [LANE_FLAGS-1:0] s0_stale_q;
  logic                 s1_valid_q;
  logic [LANE_FLAGS-1:0] s1_lanes_q;
  logic                 s1_swap_q;
  logic [LANE_FLAGS-1:0] s1_stale_q;
  logic                 s1_bank_q;
  logic                 s2_valid_q;
  logic [LANE_FLAGS-1:0] s2_lanes_q;
  logic [LANE_FLAGS-1:0] s2_fresh_q;              // lanes with an RE that no marker or drop made stale
  logic                 s2_bank_q;

  // PAIR HANDSHAKE
  // A symbol start waits until every RE of the symbol before it has been issued.
  always_comb begin
    pair_ready = 1'b0;
    case (state_q)
      ST_DISCARD: pair_ready = 1'b1;
      ST_RUN: pair_ready = pair_kind == ENTRY_SYMBOL_START ? issue_idle : intake_free;
      default: pair_ready = 1'b0;
    endcase
  end

  assign take_pair = pair_valid && pair_ready;
  assign take_start = take_pair && pair_kind == ENTRY_SYMBOL_START && (state_q == ST_RUN || table_ready);
  assign take_word = take_pair && pair_kind != ENTRY_SYMBOL_START && state_q == ST_RUN;
  assign take_marker = take_pair && pair_kind == ENTRY_BAD_HEADER;

  // SYMBOL START FIELDS
  always_ff @(posedge clk) begin
    if (take_start) begin
      frame_q <= pair_payload[0][15:8];
      subframe_q <= pair_payload[0][19:16];
      slot_id_q <= pair_payload[0][25:20];
      symbol_q <= pair_payload[0][29:26];
      enable_q <= check_enable;
      shift_next_q <= round_shift_setting;
    end
  end

  // RING POSITION OF THE SYMBOL
  // Slot count, then (14 n + s) mod 512, then that times 546 mod 1024, one step a cycle.
  always_ff @(posedge clk) begin
    if (state_q == ST_COUNT) begin
      count_q <= {frame_q, 4'd0} + {2'd0, frame_q, 2'd0} + {8'd0, subframe_q, 1'b0} + {7'd0, slot_id_q};
    end
    if (state_q == ST_SLOT) begin
      index_q <= {count_q[4:0], 4'd0} - {count_q[7:0], 1'b0} + {5'd0, symbol_q};
    end
    if (state_q == ST_BASE) begin
      base_q <= {index_q[0], 9'd0} + {index_q[4:0], 5'd0} + {index_q, 1'b0};
    end
  end

  // SLOT DECISIONS
  // A slot is closed only once its last sample has left the pipeline, so the comparator
  // sees the close after that sample.
  assign slot_change = !slot_active_q || count_q != slot_count_q;
  // Slots take the two accumulator banks in turn, so a slot that opens just after another
  // has closed never meets that slot's read-out. It finds its bank busy only when the
  // read-out of the slot opened before that one is still under way: held up by the result
  // stream, or begun less than a read-out (about 520 cycles) earlier.
  // The symbol runs once its bundle-0 fill has started, and the first swap waits for the fill
  // to end. Waiting for the whole fill here would cost ten cycles at every symbol start, more
  // than three lanes can spare when short symbols come back to back.
  assign first_fill_started = (next_valid_q || fill_pending_q) && fill_slot_q == count_q && fill_bundle_q == 5'd0;
  assign slot_ready = state_q == ST_WAIT && deskew_aligned && first_fill_started && settle_q == 2'd0;
  assign pipe_empty = issue_idle && !s0_valid_q && !s1_valid_q && !s2_valid_q;
  assign close_now = slot_active_q && !slot_dropped_q
                  && ((state_q == ST_SLOT && (!enable_q || slot_change))
                   || (state_q == ST_WAIT && !deskew_aligned)
                   || (state_q == ST_STOP && pipe_empty));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ST_DISCARD;
      new_slot_q <= 1'b0;
      slot_active_q <= 1'b0;
      slot_dropped_q <= 1'b0;
      bank_q <= 1'b1;
      slot_count_q <= '0;
      after_reset_q <= 1'b1;
      settle_q <= '0;
      slot_open_q <= 1'b0;
      slot_close_q <= 1'b0;
      open_partial_q <= 1'b0;
      open_overrun_q <= 1'b0;
      overrun_q <= 1'b0;
      shift_q <= '0;
    end else begin
      slot_open_q <= 1'b0;
      slot_close_q <= close_now;
      close_partial_q <= slot_gap_q || slot_last_symbol_q != 4'd13 || state_q != ST_SLOT || !enable_q;
      overrun_q <= 1'b0;
      if (close_now) begin
        settle_q <= CLOSE_SETTLE;
      end else if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
      case (state_q)
        ST_DISCARD: begin
          if (take_start) begin
            state_q <= ST_COUNT;
          end
        end
        ST_COUNT: begin
          state_q <= ST_SLOT;
        end
        ST_SLOT: begin
          new_slot_q <= slot_change;
          if (!enable_q) begin
            slot_active_q <= 1'b0;
            state_q <= ST_DISCARD;
          end else begin
            state_q <= ST_BASE;
          end
        end
        ST_BASE: begin
          state_q <= ST_WAIT;
        end
        ST_WAIT: begin
          if (!deskew_aligned) begin
            slot_active_q <= 1'b0;
            state_q <= ST_DISCARD;
          end else if (slot_ready) begin
            state_q <= ST_RUN;
            shift_q <= shift_next_q;
            slot_last_symbol_q <= symbol_q;
            if (new_slot_q) begin
              slot_gap_q <= after_reset_q || symbol_q != 4'd0;
            end else if (symbol_q != slot_last_symbol_q + 4'd1) begin
              slot_gap_q <= 1'b1;
            end
            if (new_slot_q) begin
              slot_active_q <= 1'b1;
              slot_count_q <= count_q;
              if (bank_busy[!bank_q]) begin
                slot_dropped_q <= 1'b1;
                overrun_q <= 1'b1;
              end else begin
                slot_dropped_q <= 1'b0;
                bank_q <= !bank_q;
                slot_open_q <= 1'b1;
                open_partial_q <= after_reset_q || symbol_q != 4'd0;
                open_overrun_q <= slot_dropped_q;
                after_reset_q <= 1'b0;
              end
            end
          end
        end
        ST_RUN: begin
          if (take_start) begin
            state_q <= ST_COUNT;
          end else if (!deskew_aligned) begin
            state_q <= ST_STOP;
          end
        end
        default: begin
          if (pipe_empty) begin
            slot_active_q <= 1'b0;
            state_q <= ST_DISCARD;
          end
        end
      endcase
    end
  end

  assign slot_open = slot_open_q;
  assign slot_open_count = slot_count_q;
  assign slot_open_bank = bank_q;
  assign slot_open_partial = open_partial_q;
  assign slot_open_overrun = open_overrun_q;
  assign slot_close = slot_close_q;
  assign slot_close_partial = close_partial_q;
  assign overrun = overrun_q;
  assign round_shift = shift_q;
  assign aligned = deskew_aligned && state_q != ST_DISCARD;

  // The deskew raises at most one of these in a cycle, so two bits hold the sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_errors_q <= '0;
    end else begin
      header_errors_q <= 2'(misaligned) + 2'(excess_word) + (take_marker ? pair_markers : 2'd0) + markers_dropped;
    end
  end

  assign header_errors = header_errors_q;

  // RE POSITION
  // The ring row advances every three RE pairs (six REs), the PRB every six. The deskew
  // discards words beyond the symbol's 13,104, so the position never passes PRB 272.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      third_q <= '0;
      row_q <= '0;
      prb_half_q <= 1'b0;
      prb_q <= '0;
      prb_in_bundle_q <= '0;
      bundle_q <= '0;
      bundle_start_q <= 1'b0;
      bad_seen_q <= 1'b0;
    end else if (state_q == ST_WAIT) begin
      third_q <= '0;
      row_q <= base_q;
      prb_half_q <= 1'b0;
      prb_q <= '0;
      prb_in_bundle_q <= '0;
      bundle_q <= '0;
      bundle_start_q <= 1'b1;
      bad_seen_q <= 1'b0;
    end else begin
      if (take_word && pair_kind == ENTRY_BAD_HEADER) begin
        bad_seen_q <= 1'b1;
      end
      if (issue_go && swap) begin
        bundle_start_q <= 1'b0;
      end
      if (pair_done) begin
        third_q <= third_q == 2'd2 ? 2'd0 : third_q + 2'd1;
        if (third_q == 2'd2) begin
          row_q <= row_q + 10'd1;
          prb_half_q <= !prb_half_q;
          if (prb_half_q) begin
            prb_q <= prb_q + 9'd1;
            prb_in_bundle_q <= prb_in_bundle_q == 4'(PRBS_PER_BUNDLE - 1) ? 4'd0 : prb_in_bundle_q + 4'd1;
            if (prb_in_bundle_q == 4'(PRBS_PER_BUNDLE - 1)) begin
              bundle_q <= bundle_q + 5'd1;
              bundle_start_q <= 1'b1;
            end
          end
        end
      end
    end
  end

  // WORD INTAKE AND ISSUE ORDER
  if (ANTENNA_LANES == 2) begin : g_two_lanes
    // Each word pair is issued over two cycles, RE 2q then RE 2q+1; lane k takes tap lane k.
    logic             buffer_valid_q;
    logic             buffer_stale_q;
    logic [2:0]       buffer_position_q;
    logic [1:0][63:0] buffer_words_q;
    logic [2:0]       position_q;
    logic             odd_q;

    assign intake_free = !buffer_valid_q || (issue_go && odd_q);
    assign issue_idle = !buffer_valid_q;
    assign issue_have = buffer_valid_q;
    assign issue_odd = odd_q;
    assign issue_first = buffer_position_q == 3'd0 && !odd_q;
    assign issue_last = buffer_position_q == 3'd7 && odd_q;
    assign issue_antenna = buffer_position_q;
    assign issue_lanes = '1;
    assign issue_stale = {2{buffer_stale_q}};

    for (genvar k = 0; k < 2; k++) begin : g_tap
      assign issue_tap[k] = buffer_words_q[k][32 * odd_q +: 32];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid_q <= 1'b0;
        position_q <= '0;
        odd_q <= 1'b0;
      end else begin
        if (take_word) begin
          buffer_valid_q <= 1'b1;
        end else if (issue_go && odd_q) begin
          buffer_valid_q <= 1'b0;
        end
        if (state_q == ST_WAIT) begin
          position_q <= '0;
        end else if (take_word) begin
          position_q <= position_q + 3'd1;
        end
        if (issue_go) begin
          odd_q <= !odd_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_word) begin
        buffer_stale_q <= bad_seen_q || pair_kind == ENTRY_BAD_HEADER;
        buffer_position_q <= position_q;
        buffer_words_q <= pair_payload;
      end
    end
  end else begin : g_three_lanes
    // The 16 words of an RE pair are collected, then issued over twelve cycles, one antenna
    // slot of every lane at a time. A position is refilled once its last slot has issued.
    // An RE pair cut short by a symbol start or a stop is issued with the positions it has,
    // and the antennas of the missing positions are left out of every count. Its issue ends at
    // the last slot that holds a word, so that short symbols sent back to back do not build a
    // backlog in front of each symbol start.
    localparam int SLOTS = LANE_ANTENNAS_MAX;

    function automatic int last_use(int position);
      int last;
      last = 0;
      for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
        for (int tap_lane = 0; tap_lane < 2; tap_lane++) begin
          int antenna;
          antenna = TAP_LANE_ANTENNAS * tap_lane + position;
          if (antenna >= lane_first_antenna(lane) && antenna < lane_first_antenna(lane) + lane_antennas(lane)
              && antenna - lane_first_antenna(lane) > last) begin
            last = antenna - lane_first_antenna(lane);
          end
        end
      end
      return last;
    endfunction

    function automatic int group_last(int positions);
      int last;
      last = 0;
      for (int p = 0; p < positions; p++) begin
        if (last_use(p) > last) begin
          last = last_use(p);
        end
      end
      return last;
    endfunction

    logic [PAIR_POSITIONS-1:0][1:0][63:0] group_words_q;
    logic             group_ready_q;                // a whole RE pair is held for issue
    logic [PAIR_POSITIONS-1:0] position_stale_q;    // the word of the position lies at or after a marker
    logic [PAIR_POSITIONS-1:0] position_present_q;  // the position of the group on issue holds a word
    logic             flush;
    logic [2:0]       write_position_q;
    logic [2:0]       slot_q;
    logic [2:0]       last_slot_q;                  // last antenna slot of the group on issue
    logic [PAIR_POSITIONS-1:0][2:0] flush_last;
    logic             odd_q;
    logic [PAIR_POSITIONS-1:0] position_free;

    for (genvar n = 0; n < PAIR_POSITIONS; n++) begin : g_flush_last
      assign flush_last[n] = 3'(group_last(n));
    end

    for (genvar p = 0; p < PAIR_POSITIONS; p++) begin : g_free
      assign position_free[p] = !group_ready_q || slot_q > 3'(last_use(p));
    end

    assign flush = !group_ready_q && write_position_q != 3'd0
                && ((state_q == ST_RUN && pair_valid && pair_kind == ENTRY_SYMBOL_START) || state_q == ST_STOP);
    assign intake_free = position_free[write_position_q];
    assign issue_idle = !group_ready_q && write_position_q == 3'd0;
    assign issue_have = group_ready_q;
    assign issue_odd = odd_q;
    assign issue_first = slot_q == 3'd0 && !odd_q;
    assign issue_last = slot_q == last_slot_q && odd_q;
    assign issue_antenna = slot_q;

    for (genvar k = 0; k < ANTENNA_LANES; k++) begin : g_tap
      localparam int FIRST = lane_first_antenna(k);

      logic [SLOTS-1:0][63:0] slot_words;
      logic [SLOTS-1:0]       slot_stale;
      logic [SLOTS-1:0]       slot_present;
      logic [63:0]            word;

      assign issue_lanes[k] = slot_present[slot_q];

      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        if (s < lane_antennas(k)) begin : g_antenna
          assign slot_words[s] = group_words_q[(FIRST + s) % TAP_LANE_ANTENNAS][(FIRST + s) / TAP_LANE_ANTENNAS];
          assign slot_stale[s] = position_stale_q[(FIRST + s) % TAP_LANE_ANTENNAS];
          assign slot_present[s] = position_present_q[(FIRST + s) % TAP_LANE_ANTENNAS];
        end else begin : g_idle
          assign slot_words[s] = '0;
          assign slot_stale[s] = 1'b0;
          assign slot_present[s] = 1'b0;
        end
      end

      assign word = slot_words[slot_q];
      assign issue_tap[k] = word[32 * odd_q +: 32];
      assign issue_stale[k] = slot_stale[slot_q];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_ready_q <= 1'b0;
        write_position_q <= '0;
        slot_q <= '0;
        odd_q <= 1'b0;
      end else begin
        if ((take_word && write_position_q == 3'(PAIR_POSITIONS - 1)) || flush) begin
          group_ready_q <= 1'b1;
        end else if (issue_go && issue_last) begin
          group_ready_q <= 1'b0;
        end
        if (state_q == ST_WAIT || flush) begin
          write_position_q <= '0;
        end else if (take_word) begin
          write_position_q <= write_position_q + 3'd1;
        end
        if (issue_go) begin
          odd_q <= !odd_q;
          if (odd_q) begin
            slot_q <= issue_last ? 3'd0 : slot_q + 3'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_word) begin
        group_words_q[write_position_q] <= pair_payload;
        position_stale_q[write_position_q] <= bad_seen_q || pair_kind == ENTRY_BAD_HEADER;
      end
      if (take_word && write_position_q == 3'(PAIR_POSITIONS - 1)) begin
        position_present_q <= '1;
        last_slot_q <= 3'(SLOTS - 1);
      end else if (flush) begin
        for (int p = 0; p < PAIR_POSITIONS; p++) begin
          position_present_q[p] <= 3'(p) < write_position_q;
        end
        last_slot_q <= flush_last[write_position_q];
      end
    end
  end

  // ISSUE
  // The first RE of a bundle swaps the bundle caches, so it waits for the fill of that bundle.
  // It also follows the last RE of the bundle before it by at least two cycles, because the
  // comparator needs two cycles between samples that open new table rows, and the beam, so
  // the row, changes only at a bundle boundary.
  assign swap = bundle_start_q && issue_first;
  assign issue_go = issue_have && (state_q == ST_RUN || state_q == ST_STOP) && (!swap || (next_valid_q && !s0_valid_q));
  assign pair_done = issue_go && issue_last;

  // BUNDLE FILL
  // After each swap the idle half is filled with the next bundle; after the last bundle it
  // takes bundle 0 of the same slot, which the next symbol uses unless its slot changes.
  assign fill_done = fill_pending_q && !(|fill_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_request_q <= 1'b0;
      fill_pending_q <= 1'b0;
      next_valid_q <= 1'b0;
      fill_bundle_q <= '0;
      fill_slot_q <= '0;
    end else begin
      fill_request_q <= 1'b0;
      if (fill_done) begin
        fill_pending_q <= 1'b0;
        next_valid_q <= 1'b1;
      end
      if (issue_go && swap) begin
        fill_request_q <= 1'b1;
        fill_pending_q <= 1'b1;
        next_valid_q <= 1'b0;
        fill_bundle_q <= bundle_q == 5'(BUNDLES - 1) ? 5'd0 : bundle_q + 5'd1;
        fill_slot_q <= count_q;
      end else if (state_q == ST_WAIT && !first_fill_started && !fill_pending_q) begin
        fill_request_q <= 1'b1;
        fill_pending_q <= 1'b1;
        next_valid_q <= 1'b0;
        fill_bundle_q <= '0;
        fill_slot_q <= count_q;
      end
    end
  end

  assign fill_request = fill_request_q;
  assign fill_bank = fill_slot_q[0];
  assign fill_bundle = fill_bundle_q;
  assign lookup_bank = fill_slot_q[0];
  assign lookup_bundle = fill_bundle_q;

  // The section table is read as the fill ends: a valid bit set by then was set after its
  // rows were written, and those writes could not fall inside the fill.
  always_ff @(posedge clk) begin
    if (fill_done) begin
      next_weights_q <= lookup_slot == fill_slot_q ? lookup_valid : 4'd0;
      next_beam_q <= lookup_beam;
      next_beam_high_q <= lookup_beam_high;
    end
  end

  // ADDRESS STAGE (EDGE 0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
      s0_row_q <= '0;
      s0_lanes_q <= '0;
      s0_swap_q <= 1'b0;
    end else begin
      s0_valid_q <= issue_go;
      s0_swap_q <= issue_go && swap;
      if (issue_go) begin
        s0_row_q <= row_q;
        s0_lanes_q <= issue_lanes[LANE_FLAGS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      s0_select_q <= {third_q, issue_odd};
      s0_tag_q <= {count_q, symbol_q, prb_q};
      s0_bank_q <= bank_q;
      s0_antenna_q <= issue_antenna;
      s0_stale_q <= issue_stale[LANE_FLAGS-1:0] | {LANE_FLAGS{slot_dropped_q}};
    end
  end

  assign grid_rd_valid = s0_valid_q;
  assign grid_rd_row = s0_row_q;
  assign grid_rd_select = s0_select_q;
  assign grid_rd_tag = s0_tag_q;

  for (genvar k = 0; k < ANTENNA_LANES; k++) begin : g_weight_select
    assign weight_valid[k] = s0_valid_q && s0_lanes_q[k % LANE_FLAGS];
  end

  assign weight_swap = s0_swap_q;
  assign weight_antenna = s0_antenna_q;

  // MACRO AND READ REGISTER STAGES (EDGES 1 AND 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_swap_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid_q;
      s1_swap_q <= s0_swap_q;
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid_q) begin
      s1_lanes_q <= s0_lanes_q;
      s1_stale_q <= s0_stale_q;
      s1_bank_q <= s0_bank_q;
    end
    if (s1_valid_q) begin
      s2_lanes_q <= s1_lanes_q;
      s2_fresh_q <= s1_lanes_q & ~s1_stale_q;
      s2_bank_q <= s1_bank_q;
    end
    if (s1_swap_q) begin
      active_weights_q <= next_weights_q;
      active_beam_q <= next_beam_q;
      active_beam_high_q <= next_beam_high_q;
    end
  end

  // TAP ALIGNMENT
  // Edge 0 to edge 2, so that the taps reach the lane input register with the grid samples.
  logic [ANTENNA_LANES-1:0][31:0] aligned_tap;

  bwv_tap_align #(
    .WIDTH(ANTENNA_LANES * 32),
    .DEPTH(3)
  ) u_tap_align (
    .clk(clk),
    .load(issue_go),
    .d(issue_tap),
    .q(aligned_tap)
  );

  for (genvar k = 0; k < ANTENNA_LANES; k++) begin : g_tap_out
    assign tap_i[k] = aligned_tap[k][15:0];
    assign tap_q[k] = aligned_tap[k][31:16];
  end

  // STALE DECISION
  // A layer is in use when its row is current and its weights are valid, unused when
  // neither holds; any other mix makes the RE stale. The beam comes from the lowest layer
  // in use. Markers and dropped slots are applied per lane, because with three lanes one
  // cycle can carry words from both sides of a marker.
  logic [3:0] in_use;
  logic       mixed;
  logic       consistent;
  logic [6:0] beam;
  logic       beam_high;

  assign in_use = grid_current & active_weights_q;
  assign mixed = |(grid_current ^ active_weights_q);
  assign consistent = !mixed && |in_use;

  always_comb begin
    beam = '0;
    beam_high = 1'b0;
    for (int l = LAYERS - 1; l >= 0; l--) begin
      if (in_use[l]) begin
        beam = active_beam_q[l];
        beam_high = active_beam_high_q[l];
      end
    end
  end

  assign side_valid = s2_valid_q;
  assign side_row = {s2_bank_q, beam};
  assign layer_use = |s2_fresh_q && consistent && !beam_high ? in_use : 4'd0;

  for (genvar k = 0; k < ANTENNA_LANES; k++) begin : g_lane_valid
    assign side_lanes[k] = s2_lanes_q[k % LANE_FLAGS];
    assign side_checked[k] = s2_fresh_q[k % LANE_FLAGS] && consistent && !beam_high;
    assign side_beam_high[k] = s2_fresh_q[k % LANE_FLAGS] && consistent && beam_high;
    assign lane_valid[k] = s2_valid_q && s2_lanes_q[k % LANE_FLAGS];
  end

endmodule
