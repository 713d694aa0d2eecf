`timescale 1ns/1ps

package bwv_bench_reference_pkg;

  import bwv_bench_pkg::*;

  typedef struct {
    bit stale;
    bit beam_high;
    logic [3:0] in_use;
    int beam;
  } re_class_t;

  // Tap values of checked REs: the recomputed value, that value with a small
  // random error, or the far end of the tap range.
  typedef enum int {
    TAP_EXACT,
    TAP_NEAR,
    TAP_FAR
  } tap_mode_t;

  class bwv_reference;
    logic [31:0] seed;
    tap_mode_t tap_mode;
    int error_range;

    // GRID RING
    bit row_valid[LAYERS][RING_ROWS];
    int row_slot[LAYERS][RING_ROWS];
    int row_symbol[LAYERS][RING_ROWS];
    int row_prb[LAYERS][RING_ROWS];
    logic [3:0] row_exponent[LAYERS][RING_ROWS];
    logic [7:0] row_i[LAYERS][RING_ROWS][RES_PER_ROW];
    logic [7:0] row_q[LAYERS][RING_ROWS][RES_PER_ROW];

    // WEIGHT BANKS
    int bank_slot[2];
    bit weight_valid[2][LAYERS][BUNDLES];
    int beam_id[2][LAYERS][BUNDLES];
    logic [7:0] weight_i[2][LAYERS][BUNDLES][ANTENNAS];
    logic [7:0] weight_q[2][LAYERS][BUNDLES][ANTENNAS];

    // REGISTERS AS WRITTEN
    logic [31:0] control;
    logic [31:0] round_shift;
    logic [31:0] eaxc_match;
    logic [31:0] eaxc_mask;
    logic [31:0] lane_control;

    // CHECKING STATE
    bit lanes_locked;
    bit aligned;
    bit enabled;
    int shift;
    int symbol_slot;
    int symbol_index;
    bit symbol_marked;
    bit slot_lost;
    int lost_slot;
    bit after_core_reset;
    bit overrun_pending;
    slot_record open_slot;
    slot_record expected[$];

    // ACCUMULATOR BANKS
    // Opened slots take the two banks in turn and a lost slot takes none, so
    // the bank of a slot is not its slot count parity. The weight banks above
    // do follow the parity.
    int next_bank;
    int unexplained_losses;               // slots declared lost while their bank had no report queued

    // Word positions from this one on are lost to an elastic buffer overflow
    // and counted nowhere; negative when none are.
    int counted_positions;

    // GIVEN TAPS, {Q, I} per antenna and RE, for a case from the model
    bit use_given_taps;
    logic [31:0] given_taps[ANTENNAS][$];

    // STIMULUS STATISTICS
    int saturated_values;
    longint largest_sum;

    // COUNTERS
    longint checked_total;
    longint stale_total;
    longint header_errors;
    longint errored_frames;
    longint overruns;
    longint dropped_records;
    int lock_losses[2];

    function new(input logic [31:0] seed_value);
      seed = (seed_value == 0) ? 32'h1234_5678 : seed_value;
      tap_mode = TAP_NEAR;
      error_range = 2;
      use_given_taps = 1'b0;
      counted_positions = -1;
      saturated_values = 0;
      largest_sum = 0;
      foreach (row_valid[layer, row]) begin
        row_valid[layer][row] = 1'b0;
        row_slot[layer][row] = -1;
        row_symbol[layer][row] = -1;
        row_prb[layer][row] = -1;
        row_exponent[layer][row] = '0;
      end
      foreach (row_i[layer, row, re]) begin
        row_i[layer][row][re] = '0;
        row_q[layer][row][re] = '0;
      end
      foreach (weight_i[bank, layer, bundle, antenna]) begin
        weight_i[bank][layer][bundle][antenna] = '0;
        weight_q[bank][layer][bundle][antenna] = '0;
      end
      foreach (weight_valid[bank, layer, bundle]) begin
        weight_valid[bank][layer][bundle] = 1'b0;
        beam_id[bank][layer][bundle] = 0;
      end
      bank_slot[0] = -1;
      bank_slot[1] = -1;
      reset_registers();
      clear_counters();
      lanes_locked = 1'b0;
      aligned = 1'b0;
      enabled = 1'b1;
      shift = 0;
      symbol_slot = -1;
      symbol_index = 0;
      symbol_marked = 1'b0;
      slot_lost = 1'b0;
      lost_slot = -1;
      after_core_reset = 1'b1;
      overrun_pending = 1'b0;
      open_slot = null;
      next_bank = 0;
      unexplained_losses = 0;
    endfunction

    function void reset_registers();
      control = 32'h1;
      round_shift = 32'h0;
      eaxc_match = 32'h0;
      eaxc_mask = 32'h0;
      lane_control = 32'h3;
    endfunction

    function void clear_counters();
      checked_total = 0;
      stale_total = 0;
      header_errors = 0;
      errored_frames = 0;
      overruns = 0;
      dropped_records = 0;
      lock_losses[0] = 0;
      lock_losses[1] = 0;
    endfunction

    function int random(input int low, input int high);
      return random_range(seed, low, high);
    endfunction

    function bit accepts(input logic [15:0] eaxc);
      return (eaxc & eaxc_mask[15:0]) == (eaxc_match[15:0] & eaxc_mask[15:0]);
    endfunction

    // GRID
    function void write_prb(input int layer, input int slot, input int symbol, input int prb,
                            input logic [3:0] exponent, input logic [7:0] samples_i[RES_PER_PRB],
                            input logic [7:0] samples_q[RES_PER_PRB]);
      int row;
      for (int half = 0; half < 2; half++) begin
        row = ring_row(slot, symbol, prb, half);
        row_valid[layer][row] = 1'b1;
        row_slot[layer][row] = slot;
        row_symbol[layer][row] = symbol;
        row_prb[layer][row] = prb;
        row_exponent[layer][row] = exponent;
        for (int re = 0; re < RES_PER_ROW; re++) begin
          row_i[layer][row][re] = samples_i[RES_PER_ROW * half + re];
          row_q[layer][row][re] = samples_q[RES_PER_ROW * half + re];
        end
      end
    endfunction

    function void invalidate_prb(input int layer, input int slot, input int symbol, input int prb);
      for (int half = 0; half < 2; half++)
        row_valid[layer][ring_row(slot, symbol, prb, half)] = 1'b0;
    endfunction

    // An errored frame invalidates the rows from its first one forward in ring
    // order to the farthest one it wrote, rows that it skipped included.
    function void invalidate_frame_rows(input int layer, input int rows[$]);
      int span;
      span = 0;
      foreach (rows[index])
        if ((rows[index] - rows[0] + RING_ROWS) % RING_ROWS > span)
          span = (rows[index] - rows[0] + RING_ROWS) % RING_ROWS;
      for (int offset = 0; offset <= span; offset++)
        row_valid[layer][(rows[0] + offset) % RING_ROWS] = 1'b0;
    endfunction

    function bit grid_current(input int layer, input int slot, input int symbol, input int prb, input int half);
      int row;
      row = ring_row(slot, symbol, prb, half);
      return row_valid[layer][row] && row_slot[layer][row] == slot && row_symbol[layer][row] == symbol
             && row_prb[layer][row] == prb;
    endfunction

    // WEIGHTS
    function void take_bank(input int slot);
      int bank;
      bank = slot % 2;
      if (bank_slot[bank] != slot) begin
        bank_slot[bank] = slot;
        foreach (weight_valid[bank][layer, bundle])
          weight_valid[bank][layer][bundle] = 1'b0;
      end
    endfunction

    function void set_weights(input int slot, input int layer, input int bundle, input int beam,
                              input logic [7:0] values_i[ANTENNAS], input logic [7:0] values_q[ANTENNAS]);
      int bank;
      bank = slot % 2;
      take_bank(slot);
      weight_valid[bank][layer][bundle] = 1'b1;
      beam_id[bank][layer][bundle] = beam;
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        weight_i[bank][layer][bundle][antenna] = values_i[antenna];
        weight_q[bank][layer][bundle][antenna] = values_q[antenna];
      end
    endfunction

    function void clear_weights(input int slot, input int layer, input int bundle);
      if (bank_slot[slot % 2] == slot)
        weight_valid[slot % 2][layer][bundle] = 1'b0;
    endfunction

    function bit weights_valid(input int slot, input int layer, input int bundle);
      return bank_slot[slot % 2] == slot && weight_valid[slot % 2][layer][bundle];
    endfunction

    // STALE RULES
    function re_class_t classify(input int slot, input int symbol, input int re);
      re_class_t result;
      int prb;
      int half;
      int bundle;
      bit weighted;
      bit current;
      prb = re / RES_PER_PRB;
      half = (re % RES_PER_PRB) / RES_PER_ROW;
      bundle = prb / PRBS_PER_BUNDLE;
      result.stale = 1'b0;
      result.beam_high = 1'b0;
      result.in_use = '0;
      result.beam = -1;
      for (int layer = 0; layer < LAYERS; layer++) begin
        weighted = weights_valid(slot, layer, bundle);
        current = grid_current(layer, slot, symbol, prb, half);
        if (weighted && current)
          result.in_use[layer] = 1'b1;
        else if (weighted || current)
          result.stale = 1'b1;
      end
      if (result.in_use == '0)
        result.stale = 1'b1;
      if (!result.stale) begin
        for (int layer = LAYERS - 1; layer >= 0; layer--)
          if (result.in_use[layer])
            result.beam = beam_id[slot % 2][layer][bundle];
        result.beam_high = result.beam >= BEAMS;
      end
      return result;
    endfunction

    // RECOMPUTATION
    function void recompute(input int slot, input int symbol, input int re, input int antenna,
                            input logic [3:0] in_use, output longint value_i, output longint value_q);
      longint sum_i;
      longint sum_q;
      int prb;
      int row;
      int bank;
      int bundle;
      int exponent;
      logic [7:0] sample_i;
      logic [7:0] sample_q;
      logic [7:0] coefficient_i;
      logic [7:0] coefficient_q;
      prb = re / RES_PER_PRB;
      row = ring_row(slot, symbol, prb, (re % RES_PER_PRB) / RES_PER_ROW);
      bank = slot % 2;
      bundle = prb / PRBS_PER_BUNDLE;
      sum_i = 0;
      sum_q = 0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (in_use[layer]) begin
          exponent = int'(row_exponent[layer][row]);
          sample_i = row_i[layer][row][re % RES_PER_ROW];
          sample_q = row_q[layer][row][re % RES_PER_ROW];
          coefficient_i = weight_i[bank][layer][bundle][antenna];
          coefficient_q = weight_q[bank][layer][bundle][antenna];
          sum_i += aligned_product(coefficient_i, sample_i, coefficient_q, sample_q, 1'b1, exponent);
          sum_q += aligned_product(coefficient_i, sample_q, coefficient_q, sample_i, 1'b0, exponent);
        end
      end
      value_i = round_saturate(sum_i, shift);
      value_q = round_saturate(sum_q, shift);
      if (value_i == 65535 || value_i == -65536 || value_q == 65535 || value_q == -65536)
        saturated_values++;
    endfunction

    function longint tap_value(input bit checked, input longint value);
      if (!checked)
        return longint'(random(-32768, 32767));
      case (tap_mode)
        TAP_EXACT: return clamp_tap(value);
        TAP_FAR: return value >= 0 ? -32768 : 32767;
        default: return clamp_tap(value + longint'(random(-error_range, error_range)));
      endcase
    endfunction

    // SLOT BOOKKEEPING
    function void close_slot(input bit stopped);
      if (open_slot != null) begin
        foreach (open_slot.sums[beam])
          if (open_slot.sums[beam] > largest_sum)
            largest_sum = open_slot.sums[beam];
        if (stopped || open_slot.first_symbol != 0 || open_slot.last_symbol != SYMBOLS_PER_SLOT - 1
            || !open_slot.contiguous)
          open_slot.partial = 1'b1;
        expected.push_back(open_slot);
        open_slot = null;
      end
      slot_lost = 1'b0;
    endfunction

    // A closed slot whose report has not yet been received may still be read
    // out of its bank.
    function bit bank_reading(input int bank);
      foreach (expected[index])
        if (expected[index].bank == bank)
          return 1'b1;
      return 1'b0;
    endfunction

    // A symbol start that the block takes from both lanes. The bench says
    // when a slot is lost to an overrun, because only it knows how long the
    // result stream was held.
    function void symbol_start(input int slot, input int symbol, input bit lost);
      if (!lanes_locked)
        return;
      aligned = 1'b1;
      enabled = control[0];
      shift = int'(round_shift[4:0]);
      symbol_slot = slot;
      symbol_index = symbol;
      symbol_marked = 1'b0;
      if (!enabled) begin
        close_slot(1'b0);
        return;
      end
      if (open_slot != null && open_slot.slot == slot) begin
        if (symbol != open_slot.last_symbol + 1)
          open_slot.contiguous = 1'b0;
        open_slot.last_symbol = symbol;
        return;
      end
      if (slot_lost && lost_slot == slot)
        return;
      close_slot(1'b0);
      if (lost) begin
        if (!bank_reading(next_bank))
          unexplained_losses++;
        slot_lost = 1'b1;
        lost_slot = slot;
        overruns++;
        overrun_pending = 1'b1;
        return;
      end
      open_slot = new(slot, symbol);
      open_slot.bank = next_bank;
      next_bank = 1 - next_bank;
      open_slot.partial = after_core_reset;
      open_slot.overrun = overrun_pending;
      after_core_reset = 1'b0;
      overrun_pending = 1'b0;
    endfunction

    // Lock loss, lane reset or misalignment.
    function void stop_checking();
      close_slot(1'b1);
      aligned = 1'b0;
    endfunction

    function bit counting();
      return lanes_locked && aligned && enabled;
    endfunction

    function void account(input re_class_t re_class, input bit forced_stale, input longint tap_i,
                          input longint tap_q, input longint value_i, input longint value_q);
      longint error_i;
      longint error_q;
      if (!counting())
        return;
      if (slot_lost) begin
        stale_total++;
        return;
      end
      if (forced_stale || re_class.stale || re_class.beam_high) begin
        stale_total++;
        open_slot.stale++;
        if (re_class.beam_high && !forced_stale)
          open_slot.stale_high++;
        return;
      end
      checked_total++;
      error_i = tap_i - value_i;
      error_q = tap_q - value_q;
      open_slot.checked++;
      open_slot.sums[re_class.beam] += error_i * error_i + error_q * error_q;
      open_slot.counts[re_class.beam]++;
    endfunction

    // The eight word positions of one RE pair: lane 0 carries antennas 0 to
    // 7, lane 1 antennas 8 to 15. Positions from marker_position on are stale.
    // Only the words from first_word to last_word are built and counted.
    function void build_pair(input int pair, input int marker_position, output logic [63:0] words[2][WORDS_PER_PAIR],
                             input int first_word = 0, input int last_word = WORDS_PER_PAIR - 1);
      re_class_t classes[2];
      longint values_i[2];
      longint values_q[2];
      longint taps_i[2];
      longint taps_q[2];
      int position;
      int antenna;
      for (int part = 0; part < 2; part++)
        classes[part] = classify(symbol_slot, symbol_index, 2 * pair + part);
      for (int word = first_word; word <= last_word; word++) begin
        position = WORDS_PER_PAIR * pair + word;
        if (marker_position >= 0 && position >= marker_position)
          symbol_marked = 1'b1;
        for (int lane = 0; lane < 2; lane++) begin
          antenna = WORDS_PER_PAIR * lane + word;
          for (int part = 0; part < 2; part++) begin
            recompute(symbol_slot, symbol_index, 2 * pair + part, antenna, classes[part].in_use,
                      values_i[part], values_q[part]);
            if (use_given_taps) begin
              taps_i[part] = longint'($signed(given_taps[antenna][2 * pair + part][15:0]));
              taps_q[part] = longint'($signed(given_taps[antenna][2 * pair + part][31:16]));
            end else begin
              taps_i[part] = tap_value(!classes[part].stale && !classes[part].beam_high, values_i[part]);
              taps_q[part] = tap_value(!classes[part].stale && !classes[part].beam_high, values_q[part]);
            end
            if (counted_positions < 0 || position < counted_positions)
              account(classes[part], symbol_marked, taps_i[part], taps_q[part], values_i[part], values_q[part]);
          end
          words[lane][word] = data_payload(taps_i[0], taps_q[0], taps_i[1], taps_q[1]);
        end
      end
    endfunction

    // Accounts the four REs of one word position with the words that the
    // deskew pairs there, which after an overflow are not the ones built for it.
    function void account_words(input int position, input logic [63:0] paired[2]);
      re_class_t classes[2];
      longint value_i;
      longint value_q;
      int pair;
      int antenna;
      pair = position / WORDS_PER_PAIR;
      for (int part = 0; part < 2; part++)
        classes[part] = classify(symbol_slot, symbol_index, 2 * pair + part);
      for (int lane = 0; lane < 2; lane++) begin
        antenna = WORDS_PER_PAIR * lane + position % WORDS_PER_PAIR;
        for (int part = 0; part < 2; part++) begin
          recompute(symbol_slot, symbol_index, 2 * pair + part, antenna, classes[part].in_use, value_i, value_q);
          account(classes[part], symbol_marked, longint'($signed(paired[lane][32 * part +: 16])),
                  longint'($signed(paired[lane][32 * part + 16 +: 16])), value_i, value_q);
        end
      end
    endfunction

    // RESETS
    // Reports still queued are settled by the bench, which knows which
    // packet is on the port.
    function void core_reset();
      open_slot = null;
      slot_lost = 1'b0;
      aligned = 1'b0;
      enabled = 1'b1;
      shift = 0;
      after_core_reset = 1'b1;
      overrun_pending = 1'b0;
      next_bank = 0;
      reset_registers();
      clear_counters();
      foreach (weight_valid[bank, layer, bundle])
        weight_valid[bank][layer][bundle] = 1'b0;
      bank_slot[0] = -1;
      bank_slot[1] = -1;
    endfunction

    function void fh_reset();
      eaxc_match = 32'h0;
      eaxc_mask = 32'h0;
    endfunction

  endclass

endpackage
