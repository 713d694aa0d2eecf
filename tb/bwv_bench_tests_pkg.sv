`timescale 1ns/1ps

package bwv_bench_tests_pkg;

  import bwv_bench_pkg::*;
  import bwv_bench_reference_pkg::*;
  import bwv_bench_stimulus_pkg::*;

  // TIMING OF THE RUNS
  localparam real INGRESS_SETTLE_NS = 100.0;
  localparam real TAP_SETTLE_NS = 150.0;
  localparam int LOCK_WORDS = 700;          // idle words that cover a full bit-slip search and lock
  localparam int SILENT_FROM = 296;         // word position where a lane falls silent in the skew run
  localparam int SILENT_WORDS = 40;
  localparam int KEPT_AHEAD = 17;           // words a lane keeps beyond the other: 16 buffered, one at the head
  localparam int IDLE_SLOT_WORDS = 7373;    // 20 us of idle blocks
  localparam real PAUSE_WRITE_NS = 100.0;   // from a configuration frame's last beat to a symbol start

  // The interface note does not say how soon an asserted reset reaches the
  // ports. These allow for the two-flop reset synchronizer and, for the core
  // reset, the FIFO handshake into the fh domain.
  localparam int CORE_RESET_FH_EDGES = 5;
  localparam int FH_RESET_EDGES = 3;

  typedef struct {
    logic [7:0] opcode;
    logic [7:0] index;
    logic [31:0] value;
  } record_t;

  typedef enum int {
    FOREIGN_NONE,
    FOREIGN_ETHERTYPE,
    FOREIGN_MESSAGE
  } foreign_t;

  class bwv_bench;
    virtual bwv_bench_if control;
    ingress_driver ingress;
    tap_driver lanes[2];
    result_monitor results;
    bwv_reference reference;

    // RUN STATE
    string test_name;
    int errors;
    bit judging;
    int reports_checked;
    result_packet received[$];
    slot_record padded_record;              // report on the port when the core was reset
    int padded_data_beats;
    int exponent_max;
    realtime watchdog_ns;
    int fh_low_edges;
    int core_low_edges;

    function new(input virtual bwv_bench_if control_handle, input virtual bwv_stream_if ingress_port,
                 input virtual bwv_stream_if result_port, input virtual bwv_tap_if lane0_port,
                 input virtual bwv_tap_if lane1_port);
      control = control_handle;
      ingress = new(ingress_port, 32'h2545_F491);
      results = new(result_port, control_handle, 32'h7F4A_7C15, FH_RESET_EDGES);
      lanes[0] = new(lane0_port, 32'hC2B2_AE35);
      lanes[1] = new(lane1_port, 32'h27D4_EB2F);
      test_name = "";
      errors = 0;
      judging = 1'b0;
      reports_checked = 0;
      padded_record = null;
      padded_data_beats = 0;
      exponent_max = 4;
      watchdog_ns = 100000.0;
      fh_low_edges = 0;
      core_low_edges = 0;
      keep_plan = 1'b0;
      eaxc_base = 16'h0000;
      sequence_id = 0;
      foreign = FOREIGN_NONE;
      marker_count = 1;
      marker_lanes = 2'b01;
      marker_offset = 0;
      marker_inserted = 1'b0;
      loose_words = 0;
      vlan_mode = -1;
      cuts_expected = 0;
    endfunction

    function int total_errors();
      return errors + results.errors + control.errors;
    endfunction

    // A missing packet would make every later check wait for its time-out,
    // so the run ends at once.
    function void fatal(input string message);
      fail(message);
      $display("BENCH FAIL %s: stopped", test_name);
      $finish(0);
    endfunction

    function void fail(input string message);
      errors++;
      $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, message);
      if (total_errors() > 20) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
        $finish(0);
      end
    endfunction

    // REPORT CHECKER
    function string describe(input logic [63:0] value, input int index);
      if (index == 0)
        return $sformatf("type 0x%02h slot %0d partial %0d overrun %0d checked %0d", value[63:56], value[55:43],
                         value[42], value[41], value[31:0]);
      if (index == 1)
        return $sformatf("stale %0d stale by beam ID %0d", value[63:32], value[31:0]);
      return $sformatf("sum %0d count %0d", value[63:24], value[23:0]);
    endfunction

    function void compare_report(input result_packet packet, input slot_record record, input int beats);
      int shown;
      shown = 0;
      for (int index = 0; index < beats; index++) begin
        if (packet.beats[index] !== record.beat(index)) begin
          if (shown < 6)
            fail($sformatf("slot %0d report beat %0d (%s): got %s, expected %s", record.slot, index,
                           beat_field(index), describe(packet.beats[index], index),
                           describe(record.beat(index), index)));
          shown++;
        end
      end
      if (shown > 6)
        fail($sformatf("slot %0d report: %0d beats differ in all", record.slot, shown));
    endfunction

    function void check_packet(input result_packet packet);
      slot_record record;
      if (padded_record != null) begin
        if (!packet.padded || packet.data_beats != padded_data_beats)
          fail($sformatf("report cut by the core reset: %0d data beats, padded %0d; expected %0d, then padding",
                         packet.data_beats, packet.padded, padded_data_beats));
        compare_report(packet, padded_record,
                       packet.data_beats < padded_data_beats ? packet.data_beats : padded_data_beats);
        padded_record = null;
        return;
      end
      if (packet.padded) begin
        fail("padded slot report without a core reset");
        return;
      end
      if (reference.expected.size() == 0) begin
        fail($sformatf("unexpected slot report: %s", describe(packet.beats[0], 0)));
        return;
      end
      record = reference.expected.pop_front();
      compare_report(packet, record, REPORT_BEATS);
      received.push_back(packet);
      reports_checked++;
    endfunction

    // Called at every falling edge of fh_clk.
    function void check_received();
      while (results.reports.size() != 0)
        check_packet(results.reports.pop_front());
    endfunction

    // WAITING
    task wait_ns(input real time_ns);
      #(time_ns);
    endtask

    task wait_ingress_idle();
      while (ingress.busy)
        wait_ns(5.0);
    endtask

    task wait_taps_sent();
      while (!lanes[0].idle() || !lanes[1].idle())
        wait_ns(10.0);
      wait_ns(TAP_SETTLE_NS);
    endtask

    task wait_words(input int words);
      repeat (words)
        @(posedge control.lane0_clk);
    endtask

    // Waits until every expected report has arrived; the bench uses this
    // before it opens a slot whose bank must have been read out.
    task wait_reports(input real timeout_ns);
      realtime limit;
      limit = $realtime + timeout_ns;
      while ((reference.expected.size() != 0 || padded_record != null) && $realtime < limit)
        wait_ns(10.0);
      if (reference.expected.size() != 0)
        fatal($sformatf("%0d slot reports missing, first for slot %0d", reference.expected.size(),
                        reference.expected[0].slot));
      if (padded_record != null)
        fatal($sformatf("padded report for slot %0d missing", padded_record.slot));
    endtask

    // REGISTERS
    function record_t write_record(input logic [7:0] index, input logic [31:0] value);
      record_t record;
      record.opcode = OPCODE_WRITE;
      record.index = index;
      record.value = value;
      return record;
    endfunction

    function record_t read_record(input logic [7:0] index);
      record_t record;
      record.opcode = OPCODE_READ;
      record.index = index;
      record.value = next_random(reference.seed);
      return record;
    endfunction

    function void apply_write(input logic [7:0] index, input logic [31:0] value);
      case (index)
        REG_CONTROL: reference.control = value & 32'h1;
        REG_ROUND_SHIFT: reference.round_shift = value & 32'h1F;
        REG_EAXC_MATCH: reference.eaxc_match = value & 32'hFFFF;
        REG_EAXC_MASK: reference.eaxc_mask = value & 32'hFFFF;
        REG_LANE_CONTROL: reference.lane_control = value & 32'h3;
        default: ;
      endcase
    endfunction

    function bit random_vlan();
      if (vlan_mode >= 0)
        return vlan_mode == 1;
      return reference.random(0, 2) == 0;
    endfunction

    // Sends one configuration frame. Returns the read records that the
    // block must answer, in order.
    task send_config(input record_t records[$], input bit errored, input int trailing_bytes,
                     output logic [7:0] answered[$]);
      frame_t frame;
      bit vlan;
      vlan = random_vlan();
      start_frame(frame, vlan, 16'(reference.random(0, 65535)), TYPE_CONFIG);
      foreach (records[index])
        put_record(frame, records[index].opcode, records[index].index, records[index].value);
      for (int index = 0; index < trailing_bytes; index++)
        frame.push_back(8'(reference.random(0, 255)));
      foreach (config_tail[index])
        frame.push_back(config_tail[index]);
      finish_frame(frame, vlan);
      ingress.send_frame(frame, errored);
      answered.delete();
      if (errored) begin
        reference.errored_frames++;
        return;
      end
      foreach (records[index]) begin
        if (index >= 8) begin
          reference.dropped_records++;
          continue;
        end
        if (records[index].opcode == OPCODE_WRITE)
          apply_write(records[index].index, records[index].value);
        else if (records[index].opcode == OPCODE_READ)
          answered.push_back(records[index].index);
      end
    endtask

    task collect_read_backs(input logic [7:0] indices[$], output logic [31:0] values[$]);
      realtime limit;
      logic [63:0] beat;
      values.delete();
      foreach (indices[position]) begin
        limit = $realtime + 5000.0;
        while (results.read_backs.size() == 0 && $realtime < limit)
          wait_ns(5.0);
        if (results.read_backs.size() == 0)
          fatal($sformatf("no read-back for register 0x%02h", indices[position]));
        beat = results.read_backs.pop_front();
        if (beat[55:48] != indices[position])
          fail($sformatf("read-back for register 0x%02h, expected 0x%02h", beat[55:48], indices[position]));
        values.push_back(beat[31:0]);
      end
    endtask

    function logic [31:0] model_register(input logic [7:0] index);
      case (index)
        REG_ID: return BLOCK_ID;
        REG_CONTROL: return reference.control;
        REG_ROUND_SHIFT: return reference.round_shift;
        REG_EAXC_MATCH: return reference.eaxc_match;
        REG_EAXC_MASK: return reference.eaxc_mask;
        REG_LANE_CONTROL: return reference.lane_control;
        default: return '0;
      endcase
    endfunction

    // Writes one register and reads it back in the same frame, so the write
    // is known to be done when the task returns.
    task write_register(input logic [7:0] index, input logic [31:0] value);
      record_t records[$];
      logic [7:0] answered[$];
      logic [31:0] values[$];
      records.push_back(write_record(index, value));
      records.push_back(read_record(index));
      send_config(records, 1'b0, 0, answered);
      collect_read_backs(answered, values);
      if (values.size() == 1 && values[0] !== model_register(index))
        fail($sformatf("register 0x%02h reads 0x%08h after writing 0x%08h, expected 0x%08h", index, values[0], value,
                       model_register(index)));
    endtask

    // Reads up to eight registers in one frame and compares them.
    task expect_registers(input logic [7:0] indices[$], input logic [31:0] expected[$], input string when);
      record_t records[$];
      logic [7:0] answered[$];
      logic [31:0] values[$];
      foreach (indices[index])
        records.push_back(read_record(indices[index]));
      send_config(records, 1'b0, 0, answered);
      collect_read_backs(answered, values);
      foreach (values[index])
        if (values[index] !== expected[index])
          fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", when, indices[index], values[index],
                         expected[index]));
    endtask

    task expect_register(input logic [7:0] index, input logic [31:0] expected, input string when);
      logic [7:0] indices[$];
      logic [31:0] values[$];
      indices.push_back(index);
      values.push_back(expected);
      expect_registers(indices, values, when);
    endtask

    // No run reaches 2^32 - 1 in a saturating counter. The fastest, HEADER_ERRORS
    // on excess words, takes about 12 s of taps to get there, the counters are
    // read-only, and the bench may not preload them inside the block.
    function logic [31:0] saturated32(input longint value);
      return value > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(value);
    endfunction

    // Counters against the bench's own count. The lock-loss register is left
    // out where the documents do not say whether a lane reset counts.
    task check_counters(input string when, input bit lock_losses, input logic [31:0] link_status);
      logic [7:0] indices[$];
      logic [31:0] values[$];
      indices = '{REG_CHECKED_RES, REG_STALE_RES, REG_HEADER_ERRORS, REG_ERRORED_FRAMES, REG_OVERRUNS,
                  REG_DROPPED_RECORDS, REG_LINK_STATUS};
      values = '{32'(reference.checked_total), 32'(reference.stale_total), saturated32(reference.header_errors),
                 saturated32(reference.errored_frames), saturated32(reference.overruns),
                 saturated32(reference.dropped_records), link_status};
      if (lock_losses) begin
        indices.push_back(REG_LOCK_LOSSES);
        values.push_back({16'(reference.lock_losses[1]), 16'(reference.lock_losses[0])});
      end
      expect_registers(indices, values, when);
    endtask

    // STIMULUS PLANS
    // Runs fill these where they need given values; the senders draw random
    // values unless keep_plan is set.
    int beam_plan[LAYERS][BUNDLES];
    logic [7:0] plan_weight_i[LAYERS][BUNDLES][ANTENNAS];
    logic [7:0] plan_weight_q[LAYERS][BUNDLES][ANTENNAS];
    logic [3:0] plan_exponent[LAYERS][PRBS];
    logic [7:0] plan_sample_i[LAYERS][PRBS][RES_PER_PRB];
    logic [7:0] plan_sample_q[LAYERS][PRBS][RES_PER_PRB];
    bit keep_plan;
    logic [15:0] eaxc_base;                 // eAxC of layer l is eaxc_base | l
    int sequence_id;
    foreign_t foreign;                      // U-plane sent with another EtherType or message type
    int marker_count;
    logic [1:0] marker_lanes;               // lanes that carry the markers of tap_pairs
    int marker_offset;                      // lane 1 markers this many words after lane 0's
    bit marker_inserted;                    // the marker stands in for an idle block, ahead of its word
    int loose_words;                        // data words sent just ahead of the next symbol start
    int vlan_mode;                          // 0 untagged, 1 tagged, else drawn for each frame
    logic [7:0] config_tail[$];             // bytes after the last whole configuration record
    int cuts_expected;                      // result packets cut by an fh reset

    function void default_beams(input int base, input int step);
      foreach (beam_plan[layer, bundle])
        beam_plan[layer][bundle] = (base + 29 * layer + step * bundle) % BEAMS;
    endfunction

    function logic [7:0] random_sample();
      return 8'(reference.random(-128, 127));
    endfunction

    // C-plane frame for one layer and a run of bundles. A fault breaks the
    // first section; the frame is then malformed from that section on.
    task send_weights(input int slot, input logic [15:0] eaxc, input int first_bundle, input int bundles,
                      input bit errored, input section_fault_t fault);
      frame_t frame;
      bit vlan;
      int layer;
      int bundle;
      logic [7:0] values_i[ANTENNAS];
      logic [7:0] values_q[ANTENNAS];
      layer = int'(eaxc[1:0]);
      vlan = random_vlan();
      start_frame(frame, vlan, 16'(reference.random(0, 65535)), TYPE_CPLANE);
      put_cplane_header(frame, eaxc, sequence_id++, slot, bundles, fault == SECTION_TYPE);
      for (int index = 0; index < bundles; index++) begin
        bundle = first_bundle + index;
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          if (!keep_plan) begin
            plan_weight_i[layer][bundle][antenna] = random_sample();
            plan_weight_q[layer][bundle][antenna] = random_sample();
          end
          values_i[antenna] = plan_weight_i[layer][bundle][antenna];
          values_q[antenna] = plan_weight_q[layer][bundle][antenna];
        end
        put_cplane_section(frame, reference.random(0, 4095), bundle, beam_plan[layer][bundle], values_i, values_q,
                           (index == 0 && fault != SECTION_TYPE) ? fault : SECTION_GOOD);
      end
      finish_frame(frame, vlan);
      ingress.send_frame(frame, errored);
      if (!reference.accepts(eaxc))
        return;
      if (errored || fault != SECTION_GOOD)
        reference.errored_frames++;
      if (fault != SECTION_GOOD)
        return;
      if (errored)
        reference.take_bank(slot);
      for (int index = 0; index < bundles; index++) begin
        bundle = first_bundle + index;
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          values_i[antenna] = plan_weight_i[layer][bundle][antenna];
          values_q[antenna] = plan_weight_q[layer][bundle][antenna];
        end
        if (errored)
          reference.clear_weights(slot, layer, bundle);
        else
          reference.set_weights(slot, layer, bundle, beam_plan[layer][bundle], values_i, values_q);
      end
    endtask

    task slot_weights_from(input int slot, input logic [3:0] layers, input int first_bundle, input int bundles);
      for (int layer = 0; layer < LAYERS; layer++)
        if (layers[layer])
          send_weights(slot, eaxc_base | 16'(layer), first_bundle, bundles, 1'b0, SECTION_GOOD);
    endtask

    task slot_weights(input int slot, input logic [3:0] layers, input int bundles);
      slot_weights_from(slot, layers, 0, bundles);
    endtask

    // U-plane frame for one layer and a run of PRBs, split into sections.
    // An interrupted frame is cut by a reset and handled as errored.
    task send_grid(input int slot, input int symbol, input logic [15:0] eaxc, input int first_prb,
                   input int prbs, input int sections, input bit errored, input bit interrupted);
      frame_t frame;
      bit vlan;
      int layer;
      int prb;
      int section_prbs;
      int done;
      bit to_end;
      logic [7:0] values_i[RES_PER_PRB];
      logic [7:0] values_q[RES_PER_PRB];
      layer = int'(eaxc[1:0]);
      if (sections > prbs)
        sections = prbs;
      vlan = random_vlan();
      start_frame(frame, vlan, 16'(reference.random(0, 65535)), TYPE_UPLANE);
      put_uplane_header(frame, eaxc, sequence_id++, slot, symbol);
      done = 0;
      for (int section = 0; section < sections; section++) begin
        section_prbs = (section == sections - 1) ? prbs - done : prbs / sections;
        to_end = first_prb + done + section_prbs == PRBS && (section_prbs > 255 || reference.random(0, 1) == 1);
        put_uplane_section(frame, reference.random(0, 4095), first_prb + done, to_end ? 0 : section_prbs);
        for (int index = 0; index < section_prbs; index++) begin
          prb = first_prb + done + index;
          if (!keep_plan) begin
            plan_exponent[layer][prb] = 4'(reference.random(0, exponent_max));
            for (int re = 0; re < RES_PER_PRB; re++) begin
              plan_sample_i[layer][prb][re] = random_sample();
              plan_sample_q[layer][prb][re] = random_sample();
            end
          end
          values_i = plan_sample_i[layer][prb];
          values_q = plan_sample_q[layer][prb];
          put_prb(frame, {4'(reference.random(0, 15)), plan_exponent[layer][prb]}, values_i, values_q);
        end
        done += section_prbs;
      end
      for (int index = reference.random(0, 3); index > 0; index--)
        frame.push_back(8'(reference.random(0, 255)));
      finish_frame(frame, vlan);
      if (foreign == FOREIGN_ETHERTYPE)
        frame[header_bytes(vlan) - 2] = 8'h88;
      if (foreign == FOREIGN_MESSAGE)
        frame[header_bytes(vlan) + 1] = 8'h05;
      ingress.send_frame(frame, errored);
      if (!reference.accepts(eaxc) || foreign != FOREIGN_NONE)
        return;
      if (errored || interrupted)
        reference.errored_frames++;
      for (int index = 0; index < prbs; index++) begin
        prb = first_prb + index;
        if (errored || interrupted)
          reference.invalidate_prb(layer, slot, symbol, prb);
        else
          reference.write_prb(layer, slot, symbol, prb, plan_exponent[layer][prb], plan_sample_i[layer][prb],
                              plan_sample_q[layer][prb]);
      end
    endtask

    // U-plane frame with sections as given: a start PRB and a numPrbu field each.
    // Sections may overlap, a later one rewriting the PRBs of an earlier one, and
    // PRBs at or beyond 273 carry noise that the block must ignore.
    task send_grid_sections(input int slot, input int symbol, input logic [15:0] eaxc, input int starts[$],
                            input int fields[$], input bit errored);
      frame_t frame;
      bit vlan;
      int layer;
      int prbs;
      logic [7:0] values_i[RES_PER_PRB];
      logic [7:0] values_q[RES_PER_PRB];
      int written[$];
      int rows[$];
      layer = int'(eaxc[1:0]);
      vlan = random_vlan();
      start_frame(frame, vlan, 16'(reference.random(0, 65535)), TYPE_UPLANE);
      put_uplane_header(frame, eaxc, sequence_id++, slot, symbol);
      foreach (starts[section]) begin
        prbs = fields[section];
        if (prbs == 0)
          prbs = starts[section] < PRBS ? PRBS - starts[section] : 0;
        put_uplane_section(frame, reference.random(0, 4095), starts[section], fields[section]);
        for (int prb = starts[section]; prb < starts[section] + prbs; prb++) begin
          if (prb < PRBS) begin
            plan_exponent[layer][prb] = 4'(reference.random(0, exponent_max));
            for (int re = 0; re < RES_PER_PRB; re++) begin
              plan_sample_i[layer][prb][re] = random_sample();
              plan_sample_q[layer][prb][re] = random_sample();
            end
            values_i = plan_sample_i[layer][prb];
            values_q = plan_sample_q[layer][prb];
            put_prb(frame, {4'd0, plan_exponent[layer][prb]}, values_i, values_q);
            written.push_back(prb);
          end else begin
            for (int re = 0; re < RES_PER_PRB; re++) begin
              values_i[re] = random_sample();
              values_q[re] = random_sample();
            end
            put_prb(frame, 8'(reference.random(0, 255)), values_i, values_q);
          end
        end
      end
      finish_frame(frame, vlan);
      ingress.send_frame(frame, errored);
      if (!reference.accepts(eaxc))
        return;
      if (errored) begin
        reference.errored_frames++;
        foreach (written[index])
          for (int half = 0; half < 2; half++)
            rows.push_back(ring_row(slot, symbol, written[index], half));
        reference.invalidate_frame_rows(layer, rows);
        return;
      end
      foreach (written[index])
        reference.write_prb(layer, slot, symbol, written[index], plan_exponent[layer][written[index]],
                            plan_sample_i[layer][written[index]], plan_sample_q[layer][written[index]]);
    endtask

    function int prbs_for(input int pairs);
      return (2 * pairs + RES_PER_PRB - 1) / RES_PER_PRB;
    endfunction

    task symbol_grid(input int slot, input int symbol, input logic [3:0] layers, input int pairs);
      for (int layer = 0; layer < LAYERS; layer++)
        if (layers[layer])
          send_grid(slot, symbol, eaxc_base | 16'(layer), 0, prbs_for(pairs), reference.random(1, 2), 1'b0, 1'b0);
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
    endtask

    // TAPS
    // Blocks are queued just after a lane 1 edge, so lane 0 sends them first
    // and lane 1 follows by its clock phase plus the skew in words.
    task tap_symbol_start(input int slot, input int symbol, input bit lost);
      @(posedge control.lane1_clk);
      #0.01;
      tap_random_words(loose_words);
      loose_words = 0;
      lanes[0].push_symbol_start(slot, symbol);
      lanes[1].push_symbol_start(slot, symbol);
      reference.symbol_start(slot, symbol, lost);
    endtask

    // A marker position (pair times eight plus antenna) puts an invalid sync
    // header on that word and the marker_count - 1 words after it, on the
    // lanes of marker_lanes. Each marker counts once in HEADER_ERRORS, also
    // where both lanes have one at the same position.
    task tap_pairs(input int first_pair, input int pairs, input int marker_position);
      logic [63:0] words[2][WORDS_PER_PAIR];
      int position;
      int first_marked;
      for (int pair = first_pair; pair < first_pair + pairs; pair++) begin
        reference.build_pair(pair, marker_position, words);
        for (int word = 0; word < WORDS_PER_PAIR; word++) begin
          position = WORDS_PER_PAIR * pair + word;
          if (marker_inserted && position == marker_position) begin
            lanes[0].push_bad_header(idle_payload(), reference.random(0, 1) == 1);
            reference.header_errors++;
            lanes[0].push_data(words[0][word]);
            lanes[1].push_data(words[1][word]);
            continue;
          end
          for (int lane = 0; lane < 2; lane++) begin
            first_marked = marker_position + (lane == 1 ? marker_offset : 0);
            if (marker_position >= 0 && marker_lanes[lane] && position >= first_marked
                && position < first_marked + marker_count) begin
              lanes[lane].push_bad_header(words[lane][word], reference.random(0, 1) == 1);
              reference.header_errors++;
            end else begin
              lanes[lane].push_data(words[lane][word]);
            end
          end
        end
      end
    endtask

    // The first words of one RE pair on both lanes, the rest of it left out.
    task tap_pair_head(input int pair, input int words);
      logic [63:0] built[2][WORDS_PER_PAIR];
      reference.build_pair(pair, -1, built, 0, words - 1);
      for (int word = 0; word < words; word++) begin
        lanes[0].push_data(built[0][word]);
        lanes[1].push_data(built[1][word]);
      end
    endtask

    // One lane carries more words of the symbol than the other, whose next
    // symbol start then meets a data word: checking stops and the lanes align
    // again at the symbol start that follows on the longer lane. The extra
    // words are discarded while the lanes are searched.
    task tap_lane_ahead(input int lane, input int words);
      for (int word = 0; word < words; word++) begin
        lanes[lane].push_data({next_random(reference.seed), next_random(reference.seed)});
        lanes[1 - lane].push_idles(1);
      end
      reference.stop_checking();
      reference.header_errors++;
    endtask

    // A symbol start on one lane only, with an idle on the other, which the
    // block must drop; the reference takes no note of it.
    task tap_lone_start(input int lane, input int slot, input int symbol);
      @(posedge control.lane1_clk);
      #0.01;
      lanes[lane].push_symbol_start(slot, symbol);
      lanes[1 - lane].push_idles(1);
    endtask

    // Symbol starts on both lanes that the block cannot pair; the reference
    // takes no note of them.
    task tap_unpaired_start(input int slot, input int symbol);
      @(posedge control.lane1_clk);
      #0.01;
      lanes[0].push_symbol_start(slot, symbol);
      lanes[1].push_symbol_start(slot, symbol);
    endtask

    task tap_idles(input int count);
      lanes[0].push_idles(count);
      lanes[1].push_idles(count);
    endtask

    // Data words outside the count of any symbol, on both lanes.
    task tap_random_words(input int count);
      for (int word = 0; word < count; word++) begin
        lanes[0].push_data({next_random(reference.seed), next_random(reference.seed)});
        lanes[1].push_data({next_random(reference.seed), next_random(reference.seed)});
      end
    endtask

    // The note does not say whether a word position over the limit counts
    // once or once per lane, so either is taken. A marker over the limit is
    // discarded and counts once.
    task expect_excess_words(input int positions, input int markers, input string when);
      record_t records[$];
      logic [7:0] answered[$];
      logic [31:0] values[$];
      longint counted;
      records.push_back(read_record(REG_HEADER_ERRORS));
      send_config(records, 1'b0, 0, answered);
      collect_read_backs(answered, values);
      if (values.size() != 1)
        return;
      counted = longint'(values[0]) - reference.header_errors - longint'(markers);
      if (counted != longint'(positions) && counted != longint'(2 * positions))
        fail($sformatf("%s: HEADER_ERRORS rose by %0d, expected %0d or %0d", when, counted + markers,
                       positions + markers, 2 * positions + markers));
      reference.header_errors = longint'(values[0]);
    endtask

    // One short symbol: its U-plane, then its taps, then time for checking.
    task symbol_traffic(input int slot, input int symbol, input logic [3:0] layers, input int pairs);
      symbol_grid(slot, symbol, layers, pairs);
      tap_symbol_start(slot, symbol, 1'b0);
      tap_pairs(0, pairs, -1);
      tap_idles(4);
      wait_taps_sent();
    endtask

    // A new slot starts only once every closed slot has been reported, so its
    // accumulator bank is free.
    task begin_slot(input int slot, input logic [3:0] layers, input int bundles);
      wait_reports(20000.0);
      slot_weights(slot, layers, bundles);
    endtask

    // A symbol start of the next slot closes the slot before it.
    task closing_symbol(input int slot);
      tap_symbol_start(slot, 0, 1'b0);
      tap_idles(4);
      wait_taps_sent();
    endtask

    // START AND END OF A RUN
    // Every domain leaves reset, then both lanes get enough idle words to
    // slip to the block boundary and lock.
    task start_up();
      wait_ns(40.0);
      @(posedge control.core_clk);
      control.core_rst_n <= 1'b1;
      @(posedge control.fh_clk);
      control.fh_rst_n <= 1'b1;
      @(posedge control.lane0_clk);
      control.lane0_rst_n <= 1'b1;
      @(posedge control.lane1_clk);
      control.lane1_rst_n <= 1'b1;
      wait_ns(30.0);
      judging = 1'b1;
      results.judging = 1'b1;
      wait_words(LOCK_WORDS);
      reference.lanes_locked = 1'b1;
      expect_register(REG_LINK_STATUS, 32'h3, "both lanes locked before any symbol start");
    endtask

    task finish_run();
      wait_reports(30000.0);
      check_received();
      if (results.cut_packets != cuts_expected)
        fail($sformatf("%0d result packets cut, expected %0d", results.cut_packets, cuts_expected));
      if (results.current != null)
        fail("a result packet was left incomplete");
      if (results.read_backs.size() != 0)
        fail($sformatf("%0d read-back packets that no frame asked for", results.read_backs.size()));
      if (reference.unexplained_losses != 0)
        fail($sformatf("%0d slots declared lost while no report of their bank was outstanding",
                       reference.unexplained_losses));
      $display("%s: %0d slot reports checked, %0d checked and %0d stale REs counted", test_name, reports_checked,
               reference.checked_total, reference.stale_total);
      if (errors + results.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors + results.errors);
      $finish(0);
    endtask

    // WORKLOAD
    // Both lanes back to back over two whole symbols of four layers; the
    // symbol start of the next slot closes the window.
    task run_workload();
      int slot;
      realtime window_start;
      realtime window_end;
      real rate;
      longint checked;
      longint stale;
      longint delivered;
      result_packet packet;
      watchdog_ns = 200000.0;
      exponent_max = 3;
      ingress.gap_percent = 5;
      results.ready_percent = 80;
      default_beams(11, 5);
      start_up();
      write_register(REG_ROUND_SHIFT, 6);

      slot = 1600;
      begin_slot(slot, 4'hF, BUNDLES);
      for (int layer = 0; layer < LAYERS; layer++)
        send_grid(slot, 0, eaxc_base | 16'(layer), 0, PRBS, 2, 1'b0, 1'b0);
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, PAIRS_PER_SYMBOL, -1);

      // The next symbol's rows of PRBs 239 to 272 overwrite this symbol's PRBs
      // 0 to 33, so its U-plane waits until the taps are past them.
      wait_ns(5000.0);
      for (int layer = 0; layer < LAYERS; layer++)
        send_grid(slot, 1, eaxc_base | 16'(layer), 0, PRBS, 2, 1'b0, 1'b0);
      wait_ingress_idle();
      if (lanes[0].blocks.size() < 1000)
        fail("U-plane of the second symbol was too late to keep the taps back to back");
      tap_symbol_start(slot, 1, 1'b0);
      tap_pairs(0, PAIRS_PER_SYMBOL, -1);

      // The taps run on into a symbol of the next slot, so samples of both
      // slots follow each other closely. Its U-plane is the second after
      // symbol 0 and waits until that symbol is checked, so only its first
      // 40 pairs can be checked. It carries three words too many, which are
      // discarded and counted nowhere but in HEADER_ERRORS; the second of them
      // has an invalid header on lane 0.
      while (lanes[0].symbol_start_times.size() < 2)
        wait_ns(100.0);
      wait_ns(1000.0);
      slot_weights(slot + 1, 4'hF, 1);
      symbol_grid(slot + 1, 0, 4'hF, 40);
      if (lanes[0].blocks.size() < 1000)
        fail("U-plane of the third symbol was too late to keep the taps back to back");
      tap_symbol_start(slot + 1, 0, 1'b0);
      tap_pairs(0, PAIRS_PER_SYMBOL, -1);
      tap_random_words(1);
      lanes[0].push_bad_header({next_random(reference.seed), next_random(reference.seed)}, 1'b1);
      lanes[1].push_data({next_random(reference.seed), next_random(reference.seed)});
      tap_random_words(1);
      closing_symbol(slot + 2);
      wait_reports(20000.0);
      expect_excess_words(2, 1, "after a symbol three words over");

      if (lanes[0].symbol_start_times.size() != 4 || received.size() != 2) begin
        fail("workload window not measured");
        return;
      end
      window_start = lanes[0].symbol_start_times[0];
      window_end = lanes[0].symbol_start_times[2];
      packet = received[0];
      checked = longint'(packet.beats[0][31:0]);
      stale = longint'(packet.beats[1][63:32]);
      delivered = 2 * WORDS_PER_SYMBOL * 4;
      if (checked + stale != delivered)
        fail($sformatf("checked %0d plus stale %0d REs differ from the %0d delivered in the window", checked, stale,
                       delivered));
      rate = real'(checked) / ((window_end - window_start) / 1000.0);
      $display("FIGURE checked_res_per_us %0.1f", rate);
      $display("FIGURE window_start_ns %0.1f", window_start);
      $display("FIGURE window_end_ns %0.1f", window_end);
      if (rate < 1467.0)
        fail($sformatf("%0.1f checked REs per us is below the 1,467 of the specification", rate));
      packet = received[1];
      checked = longint'(packet.beats[0][31:0]);
      stale = longint'(packet.beats[1][63:32]);
      if (checked + stale != WORDS_PER_SYMBOL * 4)
        fail($sformatf("checked %0d plus stale %0d REs of the symbol with extra words, expected %0d", checked, stale,
                       WORDS_PER_SYMBOL * 4));
      check_counters("end of workload", 1'b1, 32'h7);
    endtask

    // SKEW
    // Lane 1 first lags by 11.0 ns (four words and 0.149 ns of phase); then,
    // with only idles in flight, lane 0 lags by 11.0 ns (five words less
    // 2.563 ns of phase). Then lane 0 runs past what its buffer holds, and
    // lane 1 past the reach of the search.
    function real measured_skew();
      int last0;
      int last1;
      last0 = lanes[0].symbol_start_times.size() - 1;
      last1 = lanes[1].symbol_start_times.size() - 1;
      return lanes[1].symbol_start_times[last1] - lanes[0].symbol_start_times[last0];
    endfunction

    task run_skew();
      int slot;
      real skew;
      watchdog_ns = 60000.0;
      reference.tap_mode = TAP_EXACT;
      control.lane1_phase = 11.0 - 4.0 * LANE_PERIOD;
      void'(lanes[1].set_delay(4));
      start_up();
      write_register(REG_ROUND_SHIFT, 7);

      slot = 5000;
      for (int index = 0; index < 3; index++) begin
        begin_slot(slot, 4'hF, 1);
        symbol_traffic(slot, 0, 4'hF, 40);
        slot++;
      end
      skew = measured_skew();
      $display("lane 1 lags lane 0 by %0.3f ns", skew);
      if (skew < 10.99 || skew > 11.01)
        fail($sformatf("bench skew %0.3f ns instead of 11.0 ns", skew));

      if (!lanes[1].set_delay(0) || !lanes[0].set_delay(5))
        fail("skew changed while words were in flight");
      control.lane1_jump = 5.0 * LANE_PERIOD - 11.0 - control.lane1_phase;
      wait_words(20);
      for (int index = 0; index < 3; index++) begin
        begin_slot(slot, 4'hF, 1);
        symbol_traffic(slot, 0, 4'hF, 40);
        slot++;
      end
      skew = -measured_skew();
      $display("lane 0 lags lane 1 by %0.3f ns", skew);
      if (skew < 10.99 || skew > 11.01)
        fail($sformatf("bench skew %0.3f ns instead of 11.0 ns", skew));

      // Beyond the buffers: lane 1 falls silent in two symbols in a row. Lane
      // 0 overflows at read pointers two apart (a symbol with an overflow
      // leaves 314 entries between them), so the lowest bit of the Gray read
      // pointer differs between the two. The first time lane 0 catches up in
      // the gap after the symbol and the lanes align again at the misaligned
      // start.
      begin_slot(slot, 4'hF, 1);
      overflow_symbol(slot, 1, 1'b0);
      begin_slot(slot + 1, 4'hF, 1);
      overflow_symbol(slot + 1, 1, 1'b1);

      // The second time lane 1 stays 16 words behind, 32.4 ns with the phase,
      // which is past the 32 core cycles that a symbol start waits while the
      // lanes are searched. No start is taken and nothing is counted until
      // lane 1 is brought back.
      reference.stop_checking();
      reference.header_errors++;
      void'(lanes[1].set_delay(16));
      for (int symbol = 0; symbol < 2; symbol++) begin
        tap_unpaired_start(slot + 2, symbol);
        tap_pairs(0, 40, -1);
        tap_idles(4);
        wait_taps_sent();
      end
      skew = measured_skew();
      $display("lane 1 lags lane 0 by %0.3f ns", skew);
      if (skew < 32.3 || skew > 32.5)
        fail($sformatf("bench skew %0.3f ns instead of 32.4 ns", skew));
      expect_register(REG_LINK_STATUS, 32'h3, "lane 1 32.4 ns behind, after two symbol starts");
      if (!lanes[1].set_delay(0))
        fail("skew changed while words were in flight");
      wait_words(20);
      begin_slot(slot + 3, 4'hF, 1);
      symbol_traffic(slot + 3, 0, 4'hF, 40);

      // The same with lane 0 silent, so that lane 1 overflows, and then a
      // symbol whose words go on after the loss.
      begin_slot(slot + 4, 4'hF, 1);
      overflow_symbol(slot + 4, 0, 1'b0);
      begin_slot(slot + 5, 4'hF, 1);
      mispaired_symbol(slot + 5, 1'b1);
      reference.stop_checking();
      reference.header_errors++;
      closing_symbol(slot + 6);
      wait_reports(20000.0);
      check_counters("end of skew", 1'b1, 32'h7);
    endtask

    // One lane sends idle blocks for 40 words in place of the last 24 data
    // words of the symbol and then sends them. The other lane keeps 17 words
    // beyond the silent one, 16 in its elastic buffer and one at the deskew's
    // head, and loses its last 7, which are counted nowhere. The next symbol
    // start meets a data word of the silent lane, so checking stops there,
    // HEADER_ERRORS counts it and the slot is reported partial.
    task overflow_symbol(input int slot, input int silent_lane, input bit after_overflow);
      symbol_grid(slot, 0, 4'hF, 40);
      if (after_overflow) begin
        reference.stop_checking();
        reference.header_errors++;
      end
      tap_symbol_start(slot, 0, 1'b0);
      reference.counted_positions = SILENT_FROM + KEPT_AHEAD;
      tap_pairs(0, SILENT_FROM / WORDS_PER_PAIR, -1);
      lanes[silent_lane].push_idles(SILENT_WORDS);
      tap_pairs(SILENT_FROM / WORDS_PER_PAIR, 40 - SILENT_FROM / WORDS_PER_PAIR, -1);
      reference.counted_positions = -1;
      tap_idles(4);
      wait_taps_sent();
    endtask

    // Lane 1 falls silent for 30 words at word 296 of a 400-word symbol while
    // lane 0 sends 20 more, and lane 0 then pauses for 26 words. Lane 0 keeps
    // 17 of the 20 and loses words 313 to 315, so from position 313 on the
    // deskew pairs each word of lane 1 with the word of lane 0 three positions
    // later, and both are counted there. Lane 1 is left with three words when
    // lane 0's next symbol start comes.
    task mispaired_symbol(input int slot, input bit after_overflow);
      localparam int PAIRS = 50;
      localparam int LOST = 3;
      logic [63:0] words[2][WORDS_PER_PAIR];
      logic [63:0] stream[2][$];
      logic [63:0] paired[2];
      symbol_grid(slot, 0, 4'hF, PAIRS);
      if (after_overflow) begin
        reference.stop_checking();
        reference.header_errors++;
      end
      tap_symbol_start(slot, 0, 1'b0);
      reference.counted_positions = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        reference.build_pair(pair, -1, words);
        for (int word = 0; word < WORDS_PER_PAIR; word++)
          for (int lane = 0; lane < 2; lane++)
            stream[lane].push_back(words[lane][word]);
      end
      reference.counted_positions = -1;
      foreach (stream[0][position]) begin
        if (position == SILENT_FROM)
          lanes[1].push_idles(30);
        if (position == SILENT_FROM + KEPT_AHEAD + LOST)
          lanes[0].push_idles(26);
        lanes[0].push_data(stream[0][position]);
        lanes[1].push_data(stream[1][position]);
      end
      for (int position = 0; position < WORDS_PER_PAIR * PAIRS - LOST; position++) begin
        paired[0] = stream[0][position < SILENT_FROM + KEPT_AHEAD ? position : position + LOST];
        paired[1] = stream[1][position];
        reference.account_words(position, paired);
      end
      tap_idles(4);
      wait_taps_sent();
    endtask

    // LOCK
    // Lane 0 loses lock in an idle gap of symbol 1 of slot n, relocks during
    // the rest of that symbol, and checking resumes in slot n + 2.
    task run_lock();
      int slot;
      logic [31:0] values[$];
      record_t records[$];
      logic [7:0] answered[$];
      watchdog_ns = 120000.0;

      // Lane 0 locks at the last slip position, so the slip that ends its lock
      // wraps to the first. Lane 1 locks in the middle, so its search after a
      // lock loss wraps.
      lanes[0].bit_offset = 1;
      lanes[1].bit_offset = 30;
      start_up();
      write_register(REG_ROUND_SHIFT, 7);
      if (case_name != "") begin
        counting_cases();
        return;
      end

      // Fifteen invalid headers in a row keep lock whatever the window phase;
      // their markers make the rest of the symbol stale. Lane 1 first shows the
      // start of the symbol before, which is behind and dropped.
      slot = 3000;
      begin_slot(slot, 4'hF, 1);
      symbol_grid(slot, 0, 4'hF, 40);
      tap_lone_start(1, slot - 1, 13);
      tap_symbol_start(slot, 0, 1'b0);
      marker_count = 15;
      tap_pairs(0, 40, 100);
      marker_count = 1;
      tap_idles(4);
      wait_taps_sent();
      expect_registers('{REG_HEADER_ERRORS, REG_LOCK_LOSSES, REG_LINK_STATUS}, '{32'd15, 32'd0, 32'h7},
                       "after 15 invalid headers");
      symbol_grid(slot, 1, 4'hF, 40);
      tap_symbol_start(slot, 1, 1'b0);
      tap_pairs(0, 30, -1);
      tap_idles(10);

      // One invalid header in every four blocks puts exactly 16 in any window
      // of 64, wherever the receiver's windows start.
      reference.stop_checking();
      reference.lanes_locked = 1'b0;
      reference.lock_losses[0]++;
      for (int index = 0; index < 31; index++) begin
        lanes[0].push_bad_header(idle_payload(), index % 2 == 1);
        lanes[0].push_idles(3);
      end
      lanes[1].push_idles(124);
      tap_pairs(30, 10, -1);
      tap_idles(LOCK_WORDS);
      wait_taps_sent();
      reference.lanes_locked = 1'b1;
      tap_pairs(40, 10, -1);
      tap_idles(4);
      wait_taps_sent();
      expect_register(REG_LINK_STATUS, 32'h3, "relocked, before a new symbol start");

      // The window start is not visible at the ports, so lock is lost at the
      // 16th to the 31st invalid header, and the header that ends lock is not
      // a marker.
      records.push_back(read_record(REG_HEADER_ERRORS));
      send_config(records, 1'b0, 0, answered);
      collect_read_backs(answered, values);
      if (values.size() == 1) begin
        if (values[0] < 15 + 15 || values[0] > 15 + 30)
          fail($sformatf("HEADER_ERRORS is %0d after 15 and then 15 to 30 markers while locked", values[0]));
        reference.header_errors = longint'(values[0]);
      end

      slot += 2;
      begin_slot(slot, 4'hF, 1);
      symbol_traffic(slot, 0, 4'hF, 40);
      symbol_traffic(slot, 1, 4'hF, 40);
      begin_slot(slot + 1, 4'hF, 1);
      symbol_traffic(slot + 1, 0, 4'hF, 40);
      closing_symbol(slot + 2);
      wait_reports(20000.0);
      check_counters("end of lock", 1'b1, 32'h7);

      // A symbol start on lane 0 meets a data word of lane 1 in the middle of
      // symbol 1: checking stops, the slot closes as partial and HEADER_ERRORS
      // counts it. The lone start is then dropped.
      begin_slot(slot + 3, 4'hF, 1);
      symbol_traffic(slot + 3, 0, 4'hF, 40);
      symbol_grid(slot + 3, 1, 4'hF, 40);
      tap_symbol_start(slot + 3, 1, 1'b0);
      tap_pairs(0, 40, -1);
      lanes[1].push_data({next_random(reference.seed), next_random(reference.seed)});
      tap_lone_start(0, slot + 3, 2);
      reference.stop_checking();
      reference.header_errors++;
      tap_idles(30);
      wait_taps_sent();
      expect_register(REG_LINK_STATUS, 32'h3, "after a symbol start met a data word");

      // Lane 1 loses lock while the lanes are not aligned. Its markers are
      // discarded and counted, 15 to 30 of them as above.
      reference.lanes_locked = 1'b0;
      reference.lock_losses[1]++;
      for (int index = 0; index < 31; index++) begin
        lanes[1].push_bad_header(idle_payload(), index % 2 == 0);
        lanes[1].push_idles(3);
      end
      lanes[0].push_idles(124);
      tap_idles(LOCK_WORDS);
      wait_taps_sent();
      reference.lanes_locked = 1'b1;
      records.delete();
      records.push_back(read_record(REG_HEADER_ERRORS));
      send_config(records, 1'b0, 0, answered);
      collect_read_backs(answered, values);
      if (values.size() == 1) begin
        if (longint'(values[0]) < reference.header_errors + 15 || longint'(values[0]) > reference.header_errors + 30)
          fail($sformatf("HEADER_ERRORS is %0d after %0d and then 15 to 30 markers of lane 1", values[0],
                         reference.header_errors));
        reference.header_errors = longint'(values[0]);
      end
      expect_registers('{REG_LINK_STATUS, REG_LOCK_LOSSES}, '{32'h3, 32'h0001_0001}, "lane 1 relocked");

      // The same at the first word after a symbol start. The lone start of lane
      // 0 has the position of the next common one and must have been dropped
      // when that one comes.
      begin_slot(slot + 4, 4'hF, 1);
      symbol_traffic(slot + 4, 0, 4'hF, 40);
      symbol_grid(slot + 4, 1, 4'hF, 40);
      tap_symbol_start(slot + 4, 1, 1'b0);
      lanes[0].push_symbol_start(slot + 5, 0);
      for (int word = 0; word < 16; word++)
        lanes[1].push_data({next_random(reference.seed), next_random(reference.seed)});
      reference.stop_checking();
      reference.header_errors++;
      tap_idles(30);
      wait_taps_sent();
      begin_slot(slot + 5, 4'hF, 1);
      symbol_traffic(slot + 5, 0, 4'hF, 40);

      // A slot that misses symbol 6 is partial, although it runs from symbol 0
      // to 13.
      begin_slot(slot + 6, 4'b0011, 1);
      for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++)
        if (symbol != 6)
          symbol_traffic(slot + 6, symbol, 4'b0011, 6);
      closing_symbol(slot + 7);
      wait_reports(20000.0);
      check_counters("end of lock, after misaligned starts", 1'b1, 32'h7);
      counting_cases();
    endtask

    // CORE RESET
    // The result stream is held at beat 40 of the slot n report while the
    // taps of slot n + 1 run; core_rst_n is then pulsed alone.
    task run_core_reset();
      int slot;
      realtime limit;
      longint first_beat;
      record_t records[$];
      logic [7:0] answered[$];
      watchdog_ns = 80000.0;
      start_up();
      write_register(REG_ROUND_SHIFT, 7);

      slot = 700;
      begin_slot(slot, 4'hF, 1);
      symbol_traffic(slot, 0, 4'hF, 40);
      begin_slot(slot + 1, 4'hF, 1);
      symbol_grid(slot + 1, 0, 4'hF, 40);
      results.stall_at_beat = 40;
      tap_symbol_start(slot + 1, 0, 1'b0);
      tap_pairs(0, 200, -1);
      limit = $realtime + 5000.0;
      while (!(results.hold && results.port.valid) && $realtime < limit)
        @(negedge control.fh_clk);
      if (!results.hold)
        fail("slot report did not reach beat 40");
      wait_ns(300.0);
      if (lanes[0].idle())
        fail("taps ended before the core reset");

      // The packet on the port ends in padding; every other report and the
      // open slot are lost.
      check_received();
      if (results.current == null || reference.expected.size() == 0) begin
        fail("no slot report on the port at the core reset");
      end else begin
        padded_record = reference.expected.pop_front();
        padded_data_beats = results.current.beats.size() + 1;
      end
      reference.expected.delete();
      @(posedge control.core_clk);
      control.core_rst_n <= 1'b0;
      reference.core_reset();
      repeat (60)
        @(posedge control.core_clk);
      control.core_rst_n <= 1'b1;

      // First access: a C-plane beat presented in the first fh cycle after
      // the release; the held beat is taken 40 fh cycles later.
      @(posedge control.fh_clk);
      fork
        begin
          repeat (40)
            @(posedge control.fh_clk);
          results.hold = 1'b0;
        end
      join_none
      slot += 2;
      slot_weights(slot, 4'h1, 1);
      limit = $realtime + 5000.0;
      while (padded_record != null && $realtime < limit)
        @(negedge control.fh_clk);
      if (padded_record != null)
        fail("the report cut by the core reset was not completed");
      expect_registers('{REG_CONTROL, REG_ROUND_SHIFT, REG_CHECKED_RES, REG_ERRORED_FRAMES},
                       '{32'h1, 32'h0, 32'h0, 32'h0}, "after the core reset");
      write_register(REG_ROUND_SHIFT, 7);
      wait_ns(400.0);

      // The first slot after the reset is partial although it runs from
      // symbol 0 to 13; the next one is whole.
      for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++)
        symbol_traffic(slot, symbol, 4'h1, 6);
      begin_slot(slot + 1, 4'h1, 1);
      for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++)
        symbol_traffic(slot + 1, symbol, 4'h1, 6);
      closing_symbol(slot + 2);
      wait_reports(20000.0);
      check_counters("end of core reset", 1'b1, 32'h7);

      // A U-plane frame that repeats the rows of symbol 3 of slot n + 3 is cut
      // by a core reset. The rows keep their data and tags, the rest of the
      // frame is discarded, and the symbol is checked in full afterwards.
      symbol_grid(slot + 3, 3, 4'h1, 60);
      keep_plan = 1'b1;
      first_beat = ingress.beats_accepted;
      fork
        send_grid(slot + 3, 3, eaxc_base | 16'd0, 0, 10, 1, 1'b0, 1'b0);
      join_none
      while (ingress.beats_accepted < first_beat + 12)
        @(posedge control.fh_clk);
      reference.core_reset();
      @(posedge control.core_clk);
      control.core_rst_n <= 1'b0;
      repeat (40)
        @(posedge control.core_clk);
      control.core_rst_n <= 1'b1;
      wait_ingress_idle();
      keep_plan = 1'b0;

      // A tagged configuration frame is cut after its first beat. Its records
      // write 0x0200AEFE to an unmapped index, so that from any later beat
      // its bytes read as an untagged configuration frame of register reads:
      // a read-back shows that the rest was parsed. It is cut by the first of
      // twelve trials, each a long reset and then a one-cycle pulse 1 to 12
      // cycles after the release, while the FIFO handshakes of the release
      // may still run. After each trial ing_tready must rise and a register
      // must read back, so both FIFOs have come up again.
      vlan_mode = 1;
      repeat (8)
        records.push_back(write_record(8'h3E, 32'h0200_AEFE));
      first_beat = ingress.beats_accepted;
      fork
        send_config(records, 1'b0, 0, answered);
      join_none
      while (ingress.beats_accepted < first_beat + 1)
        @(posedge control.fh_clk);
      vlan_mode = -1;
      for (int gap = 1; gap <= 12; gap++) begin
        @(posedge control.core_clk);
        control.core_rst_n <= 1'b0;
        repeat (40)
          @(posedge control.core_clk);
        control.core_rst_n <= 1'b1;
        repeat (gap)
          @(posedge control.core_clk);
        control.core_rst_n <= 1'b0;
        @(posedge control.core_clk);
        control.core_rst_n <= 1'b1;

        // Ready may still be high from before the pulse, and a beat taken
        // before the fh side learns of the reset is flushed, so the check
        // starts once the pulse has reached the port.
        repeat (2 * CORE_RESET_FH_EDGES)
          @(posedge control.fh_clk);
        limit = $realtime + 2000.0;
        while (!ingress.port.ready && $realtime < limit)
          @(negedge control.fh_clk);
        if (!ingress.port.ready)
          fatal($sformatf("ing_tready still low 2 us after a reset pulse %0d cycles after a release", gap));
        wait_ingress_idle();
        expect_register(REG_LANE_CONTROL, 32'h3, $sformatf("after a reset pulse %0d cycles after a release", gap));
      end
      wait_ingress_idle();
      expect_registers('{REG_CONTROL, REG_ROUND_SHIFT, REG_CHECKED_RES, REG_ERRORED_FRAMES},
                       '{32'h1, 32'h0, 32'h0, 32'h0}, "after a burst of core resets");
      write_register(REG_ROUND_SHIFT, 7);
      wait_ns(400.0);
      begin_slot(slot + 3, 4'h1, 1);
      tap_symbol_start(slot + 3, 3, 1'b0);
      tap_pairs(0, 60, -1);
      tap_idles(4);
      wait_taps_sent();
      closing_symbol(slot + 4);
      wait_reports(20000.0);
      check_counters("end of core reset, after a burst of resets", 1'b1, 32'h7);
    endtask

    // FH RESET
    // fh_rst_n is pulsed in the middle of a U-plane frame of symbol 1 while
    // the taps of symbol 0 are checked; the frame sent first after the
    // release has an eAxC that only the reset value of the filter accepts.
    task run_fh_reset();
      int slot;
      longint first_beat;
      realtime limit;
      slot_record lost;
      watchdog_ns = 60000.0;
      start_up();
      write_register(REG_ROUND_SHIFT, 7);
      write_register(REG_EAXC_MATCH, 32'h1200);
      write_register(REG_EAXC_MASK, 32'hFF00);
      eaxc_base = 16'h1200;

      slot = 1100;
      begin_slot(slot, 4'hF, 3);
      symbol_grid(slot, 0, 4'hF, 150);
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, 150, -1);
      tap_idles(4);

      send_grid(slot, 1, eaxc_base | 16'd0, 0, 25, 1, 1'b0, 1'b0);
      send_grid(slot, 1, eaxc_base | 16'd1, 0, 25, 2, 1'b0, 1'b0);
      send_grid(slot, 1, eaxc_base | 16'd2, 10, 15, 1, 1'b0, 1'b0);

      // The reset flushes the ingress FIFO, so the complete frames are given
      // time to be written first.
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      first_beat = ingress.beats_accepted;
      fork
        send_grid(slot, 1, eaxc_base | 16'd2, 0, 10, 1, 1'b0, 1'b1);
      join_none
      while (ingress.beats_accepted < first_beat + 15)
        @(posedge control.fh_clk);
      control.fh_rst_n <= 1'b0;
      ingress.abort = 1'b1;
      reference.fh_reset();
      repeat (12)
        @(posedge control.fh_clk);
      if (ingress.busy)
        fail("ingress driver still busy after the abort");
      if (lanes[0].idle())
        fail("taps of symbol 0 ended before the fh reset");
      control.fh_rst_n <= 1'b1;
      ingress.abort = 1'b0;
      send_grid(slot, 1, 16'h3403, 0, 25, 2, 1'b0, 1'b0);
      eaxc_base = 16'h3400;
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      wait_taps_sent();

      tap_symbol_start(slot, 1, 1'b0);
      tap_pairs(0, 150, -1);
      tap_idles(4);
      wait_taps_sent();
      closing_symbol(slot + 1);
      wait_reports(20000.0);
      check_counters("end of fh reset", 1'b1, 32'h7);

      // A second fh reset comes while the report of slot n + 2 is held at
      // beat 20 and a C-plane frame of layer 3 for slot n + 4 is cut after its
      // second section. The report is lost, the frame counts as errored and
      // its weights stay invalid, and the taps of slot n + 3 are checked on.
      begin_slot(slot + 2, 4'b0111, 3);
      symbol_traffic(slot + 2, 0, 4'b0111, 150);
      begin_slot(slot + 3, 4'b0111, 3);
      symbol_grid(slot + 3, 0, 4'b0111, 150);
      results.stall_at_beat = 20;
      tap_symbol_start(slot + 3, 0, 1'b0);
      tap_pairs(0, 150, -1);
      tap_idles(4);
      limit = $realtime + 5000.0;
      while (!(results.hold && results.port.valid) && $realtime < limit)
        @(negedge control.fh_clk);
      if (!results.hold)
        fail("report of slot n + 2 did not reach beat 20");
      first_beat = ingress.beats_accepted;
      fork
        send_weights(slot + 4, eaxc_base | 16'd3, 0, 3, 1'b1, SECTION_GOOD);
      join_none
      while (ingress.beats_accepted < first_beat + 16)
        @(posedge control.fh_clk);
      control.fh_rst_n <= 1'b0;
      ingress.abort = 1'b1;
      reference.fh_reset();
      check_received();
      if (reference.expected.size() == 0 || reference.expected[0].slot != slot + 2) begin
        fail("no report of slot n + 2 held at the second fh reset");
        lost = null;
      end else begin
        lost = reference.expected.pop_front();
        cuts_expected++;
      end
      repeat (12)
        @(posedge control.fh_clk);
      if (lanes[0].idle())
        fail("taps of slot n + 3 ended before the second fh reset");
      control.fh_rst_n <= 1'b1;
      ingress.abort = 1'b0;
      results.hold = 1'b0;
      if (results.cut.size() != 1 || lost == null)
        fail($sformatf("%0d packets cut by the second fh reset, expected one", results.cut.size()));
      else if (results.cut[0].beats.size() != 20)
        fail($sformatf("report cut after %0d beats, 20 were taken", results.cut[0].beats.size()));
      else
        compare_report(results.cut[0], lost, 20);
      wait_taps_sent();

      begin_slot(slot + 4, 4'b0111, 3);
      symbol_traffic(slot + 4, 0, 4'b0111, 150);
      closing_symbol(slot + 5);
      wait_reports(20000.0);
      check_counters("end of fh reset, after a report was cut", 1'b1, 32'h7);
    endtask

    // LANE RESET
    // The lane is reset in an idle gap of a symbol, so the words checked
    // before it are known exactly. During the reset the other lane carries
    // the start of the next symbol alone; data words resume in the first
    // cycle after the release and stay unchecked until the next symbol
    // start.
    task lane_reset_in_symbol(input int lane, input int slot, input int symbol, input logic [31:0] lane_control);
      longint first;
      longint assert_at;
      longint release_at;
      symbol_grid(slot, symbol, 4'hF, 50);
      tap_symbol_start(slot, symbol, 1'b0);
      first = (lane == 0) ? lanes[0].emitted : lanes[1].emitted;
      tap_pairs(0, 30, -1);
      tap_idles(30);
      assert_at = first + 1 + 30 * WORDS_PER_PAIR + 6;
      release_at = first + 1 + 30 * WORDS_PER_PAIR + 30 + 1 + 10 * WORDS_PER_PAIR + 10 - 1;

      // The descrambler of the lane is turned off while the lane still runs
      // this symbol with it on. The lane sends unscrambled from its reset on
      // and must take the new bit at its first symbol start after the reset.
      write_register(REG_LANE_CONTROL, lane_control);
      if (lanes[lane].emitted >= assert_at)
        fail("LANE_CONTROL written after the lane reset was due");
      if (lane == 0) begin
        while (lanes[0].emitted < assert_at)
          @(posedge control.lane0_clk);
        control.lane0_rst_n <= 1'b0;
      end else begin
        while (lanes[1].emitted < assert_at)
          @(posedge control.lane1_clk);
        control.lane1_rst_n <= 1'b0;
      end
      lanes[lane].scrambling = lane_control[lane];
      reference.stop_checking();
      reference.lanes_locked = 1'b0;

      // The other lane sends a whole symbol start alone, which the block
      // must drop once its partner is overdue.
      tap_symbol_start(slot, symbol + 1, 1'b0);
      tap_pairs(0, 10, -1);
      tap_idles(10);

      // Sixteen words are too few to lock on, so the reset lane writes
      // nothing until its partner's symbol start is overdue. A lane without
      // scrambling locks on data blocks of random payload, because in a run
      // of unscrambled idle blocks the bit positions next to the header also
      // alternate in every block, and the slip search may lock there. The
      // data blocks are discarded while the lanes are searched.
      tap_pairs(10, 2, -1);
      if (lane_control[lane]) begin
        tap_idles(LOCK_WORDS);
      end else begin
        for (int word = 0; word < LOCK_WORDS; word++) begin
          lanes[lane].push_data({next_random(reference.seed), next_random(reference.seed)});
          lanes[1 - lane].push_idles(1);
        end
      end
      if (lane == 0) begin
        while (lanes[0].emitted < release_at)
          @(posedge control.lane0_clk);
        control.lane0_rst_n <= 1'b1;
      end else begin
        while (lanes[1].emitted < release_at)
          @(posedge control.lane1_clk);
        control.lane1_rst_n <= 1'b1;
      end
      wait_taps_sent();
      reference.lanes_locked = 1'b1;
      expect_register(REG_LINK_STATUS, 32'h3, $sformatf("lane %0d relocked, before a new symbol start", lane));
    endtask

    task run_lane_reset();
      int slot;
      watchdog_ns = 60000.0;
      reference.tap_mode = TAP_EXACT;
      start_up();
      write_register(REG_ROUND_SHIFT, 7);

      slot = 2222;
      begin_slot(slot, 4'hF, 1);
      symbol_traffic(slot, 0, 4'hF, 40);
      // The first symbol start after each lane reset follows data words
      // rather than idles, so it is read correctly only if the reset lane has
      // taken its new LANE_CONTROL bit.
      lane_reset_in_symbol(0, slot, 1, 32'h2);
      begin_slot(slot + 1, 4'hF, 1);
      loose_words = 4;
      symbol_traffic(slot + 1, 0, 4'hF, 40);
      begin_slot(slot + 2, 4'hF, 1);
      lane_reset_in_symbol(1, slot + 2, 0, 32'h0);
      begin_slot(slot + 3, 4'hF, 1);
      loose_words = 4;
      symbol_traffic(slot + 3, 0, 4'hF, 40);
      closing_symbol(slot + 4);
      wait_reports(20000.0);
      check_counters("end of lane reset", 1'b0, 32'h7);
    endtask

    // ERRORED FRAMES
    task run_errored();
      int slot;
      record_t records[$];
      logic [7:0] answered[$];
      section_fault_t faults[$];
      watchdog_ns = 60000.0;
      ingress.gap_percent = 30;
      results.ready_percent = 70;
      lanes[0].gap_period = 37;
      lanes[1].gap_period = 37;
      start_up();
      write_register(REG_ROUND_SHIFT, 7);

      // U-plane of PRBs 8 to 16 of layer 1 errored: those REs are stale
      slot = 4000;
      begin_slot(slot, 4'hF, 2);
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layer == 1) begin
          send_grid(slot, 0, eaxc_base | 16'd1, 0, 8, 1, 1'b0, 1'b0);
          send_grid(slot, 0, eaxc_base | 16'd1, 8, 9, 1, 1'b1, 1'b0);

          // Frames with another EtherType or message type have no effect,
          // so these rows stay stale.
          foreign = FOREIGN_ETHERTYPE;
          send_grid(slot, 0, eaxc_base | 16'd1, 8, 5, 1, 1'b0, 1'b0);
          foreign = FOREIGN_MESSAGE;
          send_grid(slot, 0, eaxc_base | 16'd1, 13, 4, 1, 1'b0, 1'b0);
          foreign = FOREIGN_NONE;
        end else begin
          send_grid(slot, 0, eaxc_base | 16'(layer), 0, 17, 2, 1'b0, 1'b0);
        end
      end
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, 100, -1);
      tap_idles(4);
      wait_taps_sent();

      // C-plane of layer 3, bundle 0 errored: its REs are stale, bundle 1 is
      // checked
      slot++;
      begin_slot(slot, 4'b0111, 2);
      send_weights(slot, eaxc_base | 16'd3, 1, 1, 1'b0, SECTION_GOOD);
      send_weights(slot, eaxc_base | 16'd3, 0, 1, 1'b1, SECTION_GOOD);

      // Errored configuration frame: neither the write nor the read happens
      records.push_back(write_record(REG_ROUND_SHIFT, 32'd3));
      records.push_back(read_record(REG_ROUND_SHIFT));
      send_config(records, 1'b1, 0, answered);
      expect_register(REG_ROUND_SHIFT, 32'd7, "after an errored configuration frame");
      symbol_traffic(slot, 0, 4'hF, 100);

      // Malformed C-plane frames for layer 1: neither the broken first section
      // nor the good one after it is applied, so layer 1 is stale
      slot++;
      begin_slot(slot, 4'b1101, 2);
      faults = '{SECTION_TYPE, SECTION_EF, SECTION_EXTENSION_TYPE, SECTION_EXTENSION_EF, SECTION_EXTENSION_LENGTH,
                 SECTION_IQ_WIDTH, SECTION_COMPRESSION, SECTION_START_PRB, SECTION_BUNDLE_RANGE};
      foreach (faults[index])
        send_weights(slot, eaxc_base | 16'd1, 0, 2, 1'b0, faults[index]);
      symbol_traffic(slot, 0, 4'hF, 100);

      // Layer 0 of symbol 0 comes in sections that overlap and run past the
      // carrier: PRBs 4 to 6 and 10 to 12 are sent again with new data, and
      // PRBs 273 and above (in a section from PRB 270 and one at PRB 280) are
      // ignored. Those would land on rows of symbol 1, which is written first
      // and checked after symbol 0. A section at PRB 300 with numPrbu 0 has no
      // PRBs, so the next header follows it at once. An errored frame
      // of layer 1 with overlapping sections makes PRBs 0 to 8 stale. Foreign
      // frames come with a VLAN tag and without one.
      slot++;
      begin_slot(slot, 4'hF, 2);
      symbol_grid(slot, 1, 4'hF, 100);
      send_grid_sections(slot, 0, eaxc_base | 16'd0, '{0, 4, 9, 270, 300, 10, 280},
                         '{9, 3, 8, 5, 0, 3, 2}, 1'b0);
      for (int layer = 1; layer < LAYERS; layer++)
        send_grid(slot, 0, eaxc_base | 16'(layer), 0, 17, 2, 1'b0, 1'b0);
      send_grid_sections(slot, 0, eaxc_base | 16'd1, '{0, 2}, '{9, 3}, 1'b1);
      vlan_mode = 1;
      foreign = FOREIGN_ETHERTYPE;
      send_grid(slot, 0, eaxc_base | 16'd2, 0, 17, 1, 1'b0, 1'b0);
      vlan_mode = 0;
      foreign = FOREIGN_MESSAGE;
      send_grid(slot, 0, eaxc_base | 16'd3, 0, 17, 1, 1'b0, 1'b0);
      vlan_mode = -1;
      foreign = FOREIGN_NONE;
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, 100, -1);
      tap_idles(4);
      tap_symbol_start(slot, 1, 1'b0);
      tap_pairs(0, 100, -1);
      tap_idles(4);
      wait_taps_sent();

      // An errored frame of layer 2 steps back from PRBs 9 to 16 to PRBs 0 to
      // 3 of symbol 0. Its range runs forward around the ring from the row of
      // PRB 9 to that of PRB 3, so every row of layer 2 is invalidated except
      // those of PRBs 4 to 8 of symbol 0, and symbol 1 loses layer 2 entirely.
      slot++;
      begin_slot(slot, 4'hF, 2);
      symbol_grid(slot, 0, 4'hF, 100);
      symbol_grid(slot, 1, 4'hF, 100);
      send_grid_sections(slot, 0, eaxc_base | 16'd2, '{9, 0}, '{8, 4}, 1'b1);
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      for (int symbol = 0; symbol < 2; symbol++) begin
        tap_symbol_start(slot, symbol, 1'b0);
        tap_pairs(0, 100, -1);
        tap_idles(4);
      end
      wait_taps_sent();
      closing_symbol(slot + 1);
      wait_reports(20000.0);
      check_counters("end of errored", 1'b1, 32'h7);
    endtask

    // RANK
    task run_rank();
      int slot;
      watchdog_ns = 60000.0;
      start_up();
      write_register(REG_ROUND_SHIFT, 7);
      slot = 2600;

      // rank 1 and rank 2
      beam_plan[0][0] = 5;
      beam_plan[0][1] = 9;
      begin_slot(slot, 4'b0001, 2);
      symbol_traffic(slot, 0, 4'b0001, 100);
      beam_plan[1][0] = 20;
      beam_plan[1][1] = 21;
      begin_slot(slot + 1, 4'b0011, 2);
      symbol_traffic(slot + 1, 0, 4'b0011, 100);

      // rank 3, the lowest layer has beam 130 in bundle 0
      beam_plan[0][0] = 130;
      beam_plan[0][1] = 77;
      beam_plan[1][0] = 3;
      beam_plan[1][1] = 4;
      beam_plan[2][0] = 40;
      beam_plan[2][1] = 41;
      begin_slot(slot + 2, 4'b0111, 2);
      symbol_traffic(slot + 2, 0, 4'b0111, 100);

      // rank 4 without the layer 2 weights of bundle 1; beam 256 has bits 6:0
      // clear
      beam_plan[0][0] = 256;
      beam_plan[0][1] = 44;
      begin_slot(slot + 3, 4'b1011, 2);
      send_weights(slot + 3, eaxc_base | 16'd2, 0, 1, 1'b0, SECTION_GOOD);
      symbol_traffic(slot + 3, 0, 4'hF, 100);

      // no C-plane: the bank still holds the weights of slot n - 2
      begin_slot(slot + 4, 4'b0000, 0);
      symbol_traffic(slot + 4, 0, 4'hF, 100);

      // layer 0 unused; the beam is layer 1's although layer 2's is lower
      beam_plan[1][0] = 32'h7FFF;
      beam_plan[1][1] = 100;
      beam_plan[2][0] = 1;
      beam_plan[2][1] = 2;
      beam_plan[3][0] = 50;
      beam_plan[3][1] = 51;
      begin_slot(slot + 5, 4'b1110, 2);
      symbol_traffic(slot + 5, 0, 4'b1110, 100);

      // layers 2 and 3 only, then layer 3 only
      beam_plan[2][0] = 60;
      beam_plan[2][1] = 61;
      beam_plan[3][0] = 90;
      beam_plan[3][1] = 91;
      begin_slot(slot + 6, 4'b1100, 2);
      symbol_traffic(slot + 6, 0, 4'b1100, 100);
      begin_slot(slot + 7, 4'b1000, 2);
      symbol_traffic(slot + 7, 0, 4'b1000, 100);
      closing_symbol(slot + 8);
      wait_reports(20000.0);
      check_counters("end of rank", 1'b1, 32'h7);
    endtask

    // BEAMS
    // The last word position of a bundle is held back until a U-plane frame
    // has written the bundle's last PRB, so that its four REs are the only
    // checked REs of the bundle. The word leaves at a lane 0 cycle of the
    // given phase modulo 3, because three lane cycles span ten core cycles
    // and the phase decides whether the next bundle's first RE follows the
    // held word by three or by four core cycles. With three lanes an RE pair
    // is issued only once all its words are in, so there the whole pair
    // follows the frame.
    task tap_late_bundle_end(input int slot, input int symbol, input int bundle, input int phase);
      logic [63:0] words[2][WORDS_PER_PAIR];
      int pair;
      int first_late;
      pair = PAIRS_PER_BUNDLE * (bundle + 1) - 1;
      first_late = ANTENNA_LANES == 2 ? WORDS_PER_PAIR - 1 : 0;
      if (first_late > 0) begin
        reference.build_pair(pair, -1, words, 0, first_late - 1);
        for (int word = 0; word < first_late; word++) begin
          lanes[0].push_data(words[0][word]);
          lanes[1].push_data(words[1][word]);
        end
      end
      wait_taps_sent();
      send_grid(slot, symbol, eaxc_base, PRBS_PER_BUNDLE * (bundle + 1) - 1, 1, 1, 1'b0, 1'b0);
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      do
        @(posedge control.lane1_clk);
      while (lanes[0].cycles % 3 != phase);
      #0.01;
      reference.build_pair(pair, -1, words, first_late, WORDS_PER_PAIR - 1);
      for (int word = first_late; word < WORDS_PER_PAIR; word++) begin
        lanes[0].push_data(words[0][word]);
        lanes[1].push_data(words[1][word]);
      end
    endtask

    task run_beams();
      int slot;
      watchdog_ns = 250000.0;
      results.ready_percent = 50;
      start_up();
      write_register(REG_ROUND_SHIFT, 7);
      if (case_name != "") begin
        slot_bank_cases();
        return;
      end

      // one beam across three slots, with new weights in each bank
      foreach (beam_plan[layer, bundle])
        beam_plan[layer][bundle] = 17;
      slot = 3500;
      begin_slot(slot, 4'hF, 2);
      symbol_traffic(slot, 0, 4'hF, 100);

      // layer 2 rows of PRBs 8 to 16 hold symbol 5: stale
      begin_slot(slot + 1, 4'hF, 2);
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layer == 2) begin
          send_grid(slot + 1, 0, eaxc_base | 16'd2, 0, 8, 1, 1'b0, 1'b0);
          send_grid(slot + 1, 5, eaxc_base | 16'd2, 8, 9, 1, 1'b0, 1'b0);
        end else begin
          send_grid(slot + 1, 0, eaxc_base | 16'(layer), 0, 17, 1, 1'b0, 1'b0);
        end
      end
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      tap_symbol_start(slot + 1, 0, 1'b0);
      tap_pairs(0, 100, -1);
      tap_idles(4);
      wait_taps_sent();
      begin_slot(slot + 2, 4'hF, 2);
      symbol_traffic(slot + 2, 0, 4'hF, 100);

      // Weights of bundles 3 to 22 are written again while bundle 0 of the
      // same bank is checked: bundles 3 and 4, fetched later, use the new
      // ones.
      default_beams(3, 7);
      begin_slot(slot + 3, 4'hF, 5);
      symbol_grid(slot + 3, 0, 4'hF, 300);
      tap_symbol_start(slot + 3, 0, 1'b0);
      tap_pairs(0, 216, -1);
      slot_weights_from(slot + 3, 4'hF, 3, 20);
      if (lanes[0].blocks.size() < 700)
        fail("weights rewritten too late in the symbol");

      // The same weights are written again and again while the cache
      // fills of bundles 1 and 2 read the bank.
      keep_plan = 1'b1;
      while (lanes[0].blocks.size() > 300)
        slot_weights_from(slot + 3, 4'hF, 3, 20);
      keep_plan = 1'b0;
      tap_pairs(216, 84, -1);
      tap_idles(4);
      wait_taps_sent();
      symbol_traffic(slot + 3, 1, 4'hF, 300);
      slot++;

      // a whole slot of 14 short symbols is not partial
      begin_slot(slot + 3, 4'b0011, 1);
      for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++)
        symbol_traffic(slot + 3, symbol, 4'b0011, 6);

      // The result stream is held while slot 3533 is reported, so slot 3536
      // finds both banks busy and is lost. The count jumps by two there, so
      // that the held report of slot 3534 and the lost slot differ in bit 4.
      slot = 3533;
      begin_slot(slot, 4'hF, 1);
      symbol_traffic(slot, 0, 4'hF, 30);
      begin_slot(slot + 1, 4'hF, 1);
      results.hold = 1'b1;
      symbol_traffic(slot + 1, 0, 4'hF, 30);
      slot_weights(slot + 3, 4'hF, 1);
      symbol_grid(slot + 3, 0, 4'hF, 30);
      tap_symbol_start(slot + 3, 0, 1'b1);
      tap_pairs(0, 30, -1);
      tap_idles(4);
      wait_taps_sent();
      wait_ns(500.0);
      results.hold = 1'b0;
      begin_slot(slot + 4, 4'hF, 1);
      symbol_traffic(slot + 4, 0, 4'hF, 30);
      closing_symbol(slot + 5);

      // Weights of bundles 2 to 6 are written again with new values while
      // very short symbols keep the bundle cache filling from the same bank.
      // Those bundles are fetched only by the last symbol, which must see
      // every new row.
      slot += 6;
      begin_slot(slot, 4'hF, 7);
      for (int symbol = 0; symbol < SYMBOLS_PER_SLOT - 1; symbol++) begin
        tap_symbol_start(slot, symbol, 1'b0);
        tap_pairs(0, 2, -1);
      end
      slot_weights_from(slot, 4'hF, 2, 5);
      if (lanes[0].idle())
        fail("weights rewritten after the short symbols had ended");
      wait_taps_sent();
      symbol_traffic(slot, SYMBOLS_PER_SLOT - 1, 4'hF, 504);

      // Table rows that change three cycles apart. Bundles 1, 3 and 5 check
      // only their last word position, so their rows open three or four
      // cycles before the beam 40 row of the next bundle. At three, the beam
      // 40 row left by the bundle before meets the read of the next row on
      // the table port and is written back a cycle late, while that same
      // row is being read back.
      slot++;
      foreach (beam_plan[layer, bundle])
        beam_plan[layer][bundle] = bundle % 2 == 0 ? 40 : 40 + bundle;
      begin_slot(slot, 4'b0001, 7);
      for (int bundle = 0; bundle < 7; bundle += 2)
        send_grid(slot, 0, eaxc_base, PRBS_PER_BUNDLE * bundle, PRBS_PER_BUNDLE, 1, 1'b0, 1'b0);
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, 2 * PAIRS_PER_BUNDLE - 1, -1);
      for (int bundle = 1; bundle < 7; bundle += 2) begin
        tap_late_bundle_end(slot, 0, bundle, bundle / 2);
        tap_pairs(PAIRS_PER_BUNDLE * (bundle + 1), bundle == 5 ? PAIRS_PER_BUNDLE : 2 * PAIRS_PER_BUNDLE - 1, -1);
      end
      tap_idles(4);
      wait_taps_sent();
      closing_symbol(slot + 1);
      wait_reports(20000.0);
      check_counters("end of beams", 1'b1, 32'h7);
      slot_bank_cases();
    endtask

    // CONFIGURATION
    // The write lands while the symbol still has some 2,000 words to go,
    // which all keep the lane's old descrambling.
    task lane_control_in_symbol(input int slot, input int symbol, input logic [31:0] value);
      symbol_grid(slot, symbol, 4'b0011, 300);
      tap_symbol_start(slot, symbol, 1'b0);
      tap_pairs(0, 300, -1);
      tap_idles(4);
      write_register(REG_LANE_CONTROL, value);
      if (lanes[1].blocks.size() < 1500)
        fail("LANE_CONTROL written too late in the symbol");
      lanes[0].request_scrambling(value[0]);
      lanes[1].request_scrambling(value[1]);
      wait_taps_sent();
    endtask

    task run_config();
      int slot;
      record_t records[$];
      logic [7:0] answered[$];
      logic [31:0] values[$];
      logic [31:0] expected[$];
      watchdog_ns = 80000.0;
      start_up();

      // reset values, unmapped indices and writes that must have no effect
      expect_registers('{REG_ID, REG_CONTROL, REG_ROUND_SHIFT, REG_EAXC_MATCH, REG_EAXC_MASK, REG_LANE_CONTROL,
                         REG_CHECKED_RES, REG_STALE_RES},
                       '{BLOCK_ID, 32'h1, 32'h0, 32'h0, 32'h0, 32'h3, 32'h0, 32'h0}, "after reset");
      expect_registers('{REG_LOCK_LOSSES, REG_HEADER_ERRORS, REG_ERRORED_FRAMES, REG_OVERRUNS, REG_DROPPED_RECORDS,
                         8'h06, 8'h18, 8'hFF},
                       '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, "after reset");
      write_register(REG_ID, 32'h1234_5678);
      write_register(8'h20, 32'h5);
      write_register(REG_CONTROL, 32'hFFFF_FFFF);
      write_register(REG_ROUND_SHIFT, 32'hFFFF_FFE5);
      write_register(REG_EAXC_MATCH, 32'hFFFF_0A40);
      write_register(REG_EAXC_MASK, 32'hFFFF_FFF0);
      write_register(REG_LANE_CONTROL, 32'hFFFF_FFFF);
      eaxc_base = 16'h0A40;

      // frames that the eAxC filter refuses: layer 3 weights, layer 2 rows
      slot = 4500;
      begin_slot(slot, 4'b0011, 2);
      send_weights(slot, 16'h0B43, 0, 2, 1'b0, SECTION_GOOD);
      send_grid(slot, 0, 16'h0B42, 0, 17, 1, 1'b0, 1'b0);
      symbol_traffic(slot, 0, 4'b0011, 60);

      // ROUND_SHIFT written in the middle of symbol 1 takes effect at symbol 2
      symbol_grid(slot, 1, 4'b0011, 100);
      tap_symbol_start(slot, 1, 1'b0);
      tap_pairs(0, 100, -1);
      tap_idles(4);
      write_register(REG_ROUND_SHIFT, 32'd7);
      if (lanes[0].idle())
        fail("ROUND_SHIFT write landed after the symbol");
      wait_taps_sent();
      symbol_traffic(slot, 2, 4'b0011, 60);

      // checking off for slot n + 1, on again for slot n + 2
      write_register(REG_CONTROL, 32'h0);
      begin_slot(slot + 1, 4'b0011, 1);
      symbol_traffic(slot + 1, 0, 4'b0011, 40);
      expect_register(REG_LINK_STATUS, 32'h3, "checking disabled");
      write_register(REG_CONTROL, 32'h1);
      begin_slot(slot + 2, 4'b0011, 5);
      symbol_traffic(slot + 2, 0, 4'b0011, 40);

      // LANE_CONTROL written in the middle of a symbol: lane 1 sends the
      // next symbol unscrambled, then lane 0 the one after, then both
      // scramble again
      lane_control_in_symbol(slot + 2, 1, 32'h1);
      lane_control_in_symbol(slot + 2, 2, 32'h2);
      lane_control_in_symbol(slot + 2, 3, 32'h3);
      symbol_traffic(slot + 2, 4, 4'b0011, 40);

      // Unknown opcodes and a partial record at the end have no effect. The
      // note leaves open whether an unknown opcode counts toward the eight
      // records kept, so it is sent in a short frame.
      records.push_back('{opcode: 8'h03, index: REG_ROUND_SHIFT, value: 32'd12});
      records.push_back('{opcode: 8'h00, index: REG_CONTROL, value: 32'd0});
      records.push_back(read_record(REG_ROUND_SHIFT));
      send_config(records, 1'b0, 5, answered);
      collect_read_backs(answered, values);
      if (values.size() == 1 && values[0] !== 32'd7)
        fail($sformatf("ROUND_SHIFT reads 0x%08h after unknown opcodes, expected 0x00000007", values[0]));

      // A tagged frame that ends in the first five bytes of a read record has
      // three bytes in its last beat. The five beyond tkeep carry noise, which
      // must not complete the record into a read-back.
      vlan_mode = 1;
      config_tail = '{OPCODE_READ, REG_ID, 8'h00, 8'h00, 8'h00};
      records.delete();
      records.push_back(read_record(REG_CONTROL));
      send_config(records, 1'b0, 0, answered);
      collect_read_backs(answered, values);
      if (values.size() == 1 && values[0] !== 32'h1)
        fail($sformatf("CONTROL reads 0x%08h in a frame with a partial record, expected 0x00000001", values[0]));
      config_tail.delete();
      vlan_mode = -1;
      wait_ns(500.0);
      if (results.read_backs.size() != 0)
        fail("a partial record at the end of a frame was answered");

      // thirty records: the last 22 are dropped
      records.delete();
      records.push_back(write_record(REG_ROUND_SHIFT, 32'd6));
      records.push_back(read_record(REG_ID));
      records.push_back(read_record(REG_CONTROL));
      records.push_back(read_record(REG_ROUND_SHIFT));
      records.push_back(read_record(REG_EAXC_MATCH));
      records.push_back(read_record(REG_EAXC_MASK));
      records.push_back(read_record(REG_LANE_CONTROL));
      records.push_back(read_record(REG_LINK_STATUS));
      for (int index = 0; index < 11; index++) begin
        records.push_back(write_record(REG_ROUND_SHIFT, 32'd9));
        records.push_back(read_record(REG_ROUND_SHIFT));
      end
      send_config(records, 1'b0, 0, answered);
      collect_read_backs(answered, values);
      expected = '{BLOCK_ID, 32'h1, 32'd6, 32'h0A40, 32'hFFF0, 32'h3, 32'h7};
      foreach (values[index])
        if (values[index] !== expected[index])
          fail($sformatf("read-back %0d of a thirty-record frame is 0x%08h, expected 0x%08h", index, values[index],
                         expected[index]));

      begin_slot(slot + 3, 4'b0011, 1);
      symbol_traffic(slot + 3, 0, 4'b0011, 40);
      closing_symbol(slot + 4);
      wait_reports(20000.0);
      expect_registers('{REG_ID, REG_CONTROL, REG_ROUND_SHIFT, REG_EAXC_MATCH, REG_EAXC_MASK, REG_LANE_CONTROL},
                       '{BLOCK_ID, 32'h1, 32'd6, 32'h0A40, 32'hFFF0, 32'h3}, "end of config");
      check_counters("end of config", 1'b1, 32'h7);
    endtask

    // SATURATION
    // Layer sums at the rounding and saturation limits. Layers 0 to 2 carry
    // weights 127, 64 and 1 (negated on odd antennas) and exponents 3, 0
    // and 0, so RE samples x0, x1 and x2 give s = 1016 x0 + 64 x1 + x2.
    function void boundary_samples(input int layer_sum, input int prb, input int re, input bit quadrature);
      int rest;
      int parts[3];
      parts[0] = layer_sum / 1016;
      parts[0] = parts[0] > 127 ? 127 : (parts[0] < -128 ? -128 : parts[0]);
      rest = layer_sum - 1016 * parts[0];
      parts[1] = rest / 64;
      parts[1] = parts[1] > 127 ? 127 : (parts[1] < -128 ? -128 : parts[1]);
      parts[2] = rest - 64 * parts[1];
      if (parts[2] > 127 || parts[2] < -128)
        fail($sformatf("layer sum %0d cannot be built", layer_sum));
      for (int layer = 0; layer < 3; layer++) begin
        if (quadrature)
          plan_sample_q[layer][prb][re] = 8'(parts[layer]);
        else
          plan_sample_i[layer][prb][re] = 8'(parts[layer]);
      end
    endfunction

    // One symbol of a slot of its own, so that the sum of its large errors
    // stays below saturation. The Q sums are the I sums turned by half.
    task boundary_slot(input int slot, input int shift, input int sums[$]);
      int weights[3];
      int exponents[3];
      int prbs;
      weights = '{127, 64, 1};
      exponents = '{3, 0, 0};
      prbs = (sums.size() + RES_PER_PRB - 1) / RES_PER_PRB;
      keep_plan = 1'b1;
      for (int layer = 0; layer < 3; layer++) begin
        for (int prb = 0; prb < prbs; prb++)
          plan_exponent[layer][prb] = 4'(exponents[layer]);
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          plan_weight_i[layer][0][antenna] = 8'(antenna % 2 == 1 ? -weights[layer] : weights[layer]);
          plan_weight_q[layer][0][antenna] = 8'd0;
        end
      end
      for (int index = 0; index < RES_PER_PRB * prbs; index++) begin
        boundary_samples(sums[index % sums.size()], index / RES_PER_PRB, index % RES_PER_PRB, 1'b0);
        boundary_samples(sums[(index + sums.size() / 2) % sums.size()], index / RES_PER_PRB, index % RES_PER_PRB,
                         1'b1);
      end
      write_register(REG_ROUND_SHIFT, shift);
      begin_slot(slot, 4'b0111, 1);
      symbol_traffic(slot, 0, 4'b0111, RES_PER_ROW * prbs);
      keep_plan = 1'b0;
    endtask

    task run_saturation();
      int slot;
      int sums[$];
      watchdog_ns = 60000.0;
      start_up();

      // Taps at the far end of the range saturate the sum of the beam. The
      // first slot is slot 0, and lane 0 first shows the start of symbol 13 of
      // slot 5119, which is behind modulo 256 frames and dropped.
      write_register(REG_ROUND_SHIFT, 2);
      exponent_max = 12;
      reference.tap_mode = TAP_FAR;
      slot = 0;
      begin_slot(slot, 4'hF, 1);
      symbol_grid(slot, 0, 4'hF, 60);
      tap_lone_start(0, SLOTS - 1, SYMBOLS_PER_SLOT - 1);
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, 60, -1);
      tap_idles(4);
      wait_taps_sent();

      // recomputed values saturate, the beam sum does not
      write_register(REG_ROUND_SHIFT, 3);
      exponent_max = 9;
      reference.tap_mode = TAP_NEAR;
      reference.saturated_values = 0;
      begin_slot(slot + 1, 4'b0011, 1);
      symbol_traffic(slot + 1, 0, 4'b0011, 10);
      if (reference.saturated_values < 40)
        fail($sformatf("only %0d saturated recomputed values", reference.saturated_values));

      // no shift: four layer sums spread around the 17-bit limit
      write_register(REG_ROUND_SHIFT, 0);
      exponent_max = 2;
      reference.saturated_values = 0;
      begin_slot(slot + 2, 4'hF, 1);
      symbol_traffic(slot + 2, 0, 4'hF, 10);
      if (reference.saturated_values < 10)
        fail($sformatf("only %0d saturated recomputed values without a shift", reference.saturated_values));

      // Sums one LSB of y below the maximum in every bit, then the limits
      // themselves, with a shift of 1 and with none.
      reference.tap_mode = TAP_EXACT;
      sums.delete();
      for (int bit_index = 0; bit_index < 16; bit_index++)
        sums.push_back(2 * (65535 - (1 << bit_index)) + 1);
      sums = {sums, 131071, 131070, 131072, -131072, -131073, -131074, 3, -3};
      boundary_slot(slot + 3, 1, sums);
      sums.delete();
      for (int bit_index = 0; bit_index < 16; bit_index++)
        sums.push_back(65535 - (1 << bit_index));
      sums = {sums, 65535, 65536, -65536, -65537, 131072, -131073, 1, -1};
      boundary_slot(slot + 4, 0, sums);
      reference.tap_mode = TAP_NEAR;

      // an invalid header at word 100 of symbol 0 makes the rest of it stale
      write_register(REG_ROUND_SHIFT, 7);
      exponent_max = 4;
      begin_slot(slot + 5, 4'hF, 1);
      symbol_grid(slot + 5, 0, 4'hF, 40);
      tap_symbol_start(slot + 5, 0, 1'b0);
      tap_pairs(0, 40, 100);
      tap_idles(4);
      wait_taps_sent();

      // An invalid header in place of an idle block puts lane 0 one word
      // behind for the rest of symbol 1, which is stale. The word it has left
      // at the next symbol start is dropped, and symbol 2 is checked.
      symbol_grid(slot + 5, 1, 4'hF, 40);
      tap_symbol_start(slot + 5, 1, 1'b0);
      marker_inserted = 1'b1;
      tap_pairs(0, 40, 60);
      marker_inserted = 1'b0;
      tap_idles(4);
      wait_taps_sent();
      symbol_traffic(slot + 5, 2, 4'hF, 40);
      closing_symbol(slot + 6);
      wait_reports(20000.0);
      if (reference.largest_sum <= SUM_LIMIT)
        fail("no beam sum reached saturation");
      check_counters("end of saturation", 1'b1, 32'h7);
    endtask

    // CASE SELECTION
    // The lock and beams runs end in cases of their own. +case=NAME runs only
    // that one, straight after start-up. Each case opens slots of its own,
    // above those of the cases before it.
    string case_name;

    function bit selected(input string name);
      return case_name == "" || case_name == name;
    endfunction

    // U-plane of a run of symbols of one slot, sent ahead of their taps. The
    // first rows of symbols up to 13 apart lie at least 68 rows apart on the
    // ring, so they never meet while a symbol covers at most 34 PRBs.
    task slot_grid(input int slot, input int first_symbol, input int last_symbol, input logic [3:0] layers,
                   input int pairs);
      for (int symbol = first_symbol; symbol <= last_symbol; symbol++)
        for (int layer = 0; layer < LAYERS; layer++)
          if (layers[layer])
            send_grid(slot, symbol, eaxc_base | 16'(layer), 0, prbs_for(pairs), 1, 1'b0, 1'b0);
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
    endtask

    // Short symbols of one slot with a few idles between them.
    task slot_traffic(input int slot, input int first_symbol, input int last_symbol, input logic [3:0] layers,
                      input int pairs);
      slot_grid(slot, first_symbol, last_symbol, layers, pairs);
      for (int symbol = first_symbol; symbol <= last_symbol; symbol++) begin
        tap_symbol_start(slot, symbol, 1'b0);
        tap_pairs(0, pairs, -1);
        tap_idles(4);
      end
      wait_taps_sent();
    endtask

    // Reports received for slots from first to last.
    function int reports_between(input int first, input int last);
      int count;
      count = 0;
      foreach (received[index])
        if (int'(received[index].beats[0][55:43]) >= first && int'(received[index].beats[0][55:43]) <= last)
          count++;
      return count;
    endfunction

    // TDD CARRIER
    // Ten RE pairs of a standard 64b/66b stream (data blocks sent 0 then 1)
    // must be taken and checked.
    task standard_stream(input int slot);
      longint checked;
      checked = reference.checked_total;
      begin_slot(slot, 4'hF, 1);
      symbol_grid(slot, 0, 4'hF, 10);
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, 10, -1);
      tap_idles(4);
      wait_taps_sent();
      if (reference.checked_total != checked + 10 * WORDS_PER_PAIR * 4)
        fail("bench reference does not check all ten RE pairs of the standard stream");
      expect_registers('{REG_LINK_STATUS, REG_CHECKED_RES, REG_STALE_RES},
                       '{32'h7, 32'(reference.checked_total), 32'(reference.stale_total)},
                       "ten RE pairs of a standard 64b/66b stream");
    endtask

    // Slot n, 20 us of idle blocks as in an uplink slot, then slot n + 2.
    // The bank of slot n is read out when n + 2 opens, and n + 2 must take
    // the other one.
    task slot_without_taps(input int slot);
      begin_slot(slot, 4'b0011, 1);
      slot_traffic(slot, 0, SYMBOLS_PER_SLOT - 1, 4'b0011, 6);
      tap_idles(IDLE_SLOT_WORDS);
      wait_taps_sent();
      begin_slot(slot + 2, 4'b0011, 1);
      slot_traffic(slot + 2, 0, SYMBOLS_PER_SLOT - 1, 4'b0011, 6);
      begin_slot(slot + 3, 4'b0011, 1);
      symbol_traffic(slot + 3, 0, 4'b0011, 6);
      wait_reports(20000.0);
      if (reports_between(slot, slot + 2) != 2)
        fail($sformatf("%0d reports of slots %0d and %0d, expected 2", reports_between(slot, slot + 2), slot,
                       slot + 2));
      check_counters("slot after 20 us without taps", 1'b1, 32'h7);
    endtask

    // In symbol 2 lane 0 leaves out its last word, so symbol 3's start meets
    // lane 1's word 127: checking stops and slot n is reported partial. The
    // lanes align again at that start, and symbols 3 to 13 make a second
    // partial report of slot n.
    task realignment_in_slot(input int slot);
      begin_slot(slot, 4'b0011, 1);
      slot_grid(slot, 0, SYMBOLS_PER_SLOT - 1, 4'b0011, 16);
      for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++) begin
        tap_symbol_start(slot, symbol, 1'b0);
        if (symbol == 2) begin
          tap_pairs(0, 15, -1);
          tap_pair_head(15, WORDS_PER_PAIR - 1);
          tap_lane_ahead(1, 1);
        end else begin
          tap_pairs(0, 16, -1);
          tap_idles(4);
        end
      end
      wait_taps_sent();
      if (reference.open_slot == null || reference.open_slot.slot != slot || reference.open_slot.checked != 11 * 512)
        fail("bench reference does not check symbols 3 to 13 after the realignment");
      begin_slot(slot + 1, 4'b0011, 1);
      symbol_traffic(slot + 1, 0, 4'b0011, 6);
      wait_reports(20000.0);
      if (reports_between(slot, slot) != 2)
        fail($sformatf("%0d reports of slot %0d, expected 2", reports_between(slot, slot), slot));
      check_counters("after a realignment within a slot", 1'b1, 32'h7);
    endtask

    // DDDSU twice: the S slot has symbols 0 to 9 and the U slot no taps.
    // Every one of the eight downlink slots is reported.
    task tdd_pattern(input int first_slot);
      int slot;
      for (int period = 0; period < 2; period++) begin
        for (int index = 0; index < 5; index++) begin
          slot = first_slot + 5 * period + index;
          if (index == 4) begin
            tap_idles(IDLE_SLOT_WORDS / 2);
            wait_taps_sent();
          end else begin
            begin_slot(slot, 4'b0011, 1);
            slot_traffic(slot, 0, index == 3 ? 9 : SYMBOLS_PER_SLOT - 1, 4'b0011, 4);
          end
        end
      end
      begin_slot(first_slot + 10, 4'b0011, 1);
      symbol_traffic(first_slot + 10, 0, 4'b0011, 4);
      wait_reports(20000.0);
      if (reports_between(first_slot, first_slot + 9) != 8)
        fail($sformatf("%0d reports of the eight downlink slots of DDDSU twice",
                       reports_between(first_slot, first_slot + 9)));
      check_counters("after DDDSU twice", 1'b1, 32'h7);
    endtask

    // The result stream is held from before slot n closes. Slot n + 2 opens
    // on the other bank. Slot n + 4 would take slot n's bank, whose read-out
    // is held, so it is lost, and so is n + 5, which tries the same bank.
    // Once the stream runs again, n + 6 opens there with the overrun flag.
    task held_results(input int slot);
      begin_slot(slot, 4'b0011, 1);
      symbol_traffic(slot, 0, 4'b0011, 10);
      wait_reports(20000.0);
      results.hold = 1'b1;
      begin_slot(slot + 2, 4'b0011, 1);
      symbol_traffic(slot + 2, 0, 4'b0011, 10);
      for (int lost = 4; lost <= 5; lost++) begin
        tap_symbol_start(slot + lost, 0, 1'b1);
        tap_pairs(0, 10, -1);
        tap_idles(4);
      end
      wait_taps_sent();
      wait_ns(500.0);
      results.hold = 1'b0;
      begin_slot(slot + 6, 4'b0011, 1);
      symbol_traffic(slot + 6, 0, 4'b0011, 10);
      begin_slot(slot + 7, 4'b0011, 1);
      symbol_traffic(slot + 7, 0, 4'b0011, 6);
      wait_reports(20000.0);
      if (reports_between(slot, slot + 6) != 3)
        fail($sformatf("%0d reports of slots %0d to %0d, expected 3 (n, n + 2, n + 6)",
                       reports_between(slot, slot + 6), slot, slot + 6));
      check_counters("after two slots lost to a held result stream", 1'b1, 32'h7);
    endtask

    // CONTROL bit 0 is low at the start of symbol 3 of slot n and high again
    // at symbol 4, which follows within the read-out of the part before. The
    // slot closes at symbol 3 and opens again at symbol 4 on the other bank,
    // so both parts are reported, each partial.
    task checking_paused(input int slot);
      int starts;
      record_t records[$];
      logic [7:0] answered[$];
      begin_slot(slot, 4'b0011, 1);
      slot_grid(slot, 0, 6, 4'b0011, 6);
      for (int symbol = 0; symbol < 3; symbol++) begin
        tap_symbol_start(slot, symbol, 1'b0);
        tap_pairs(0, 6, -1);
        tap_idles(4);
      end
      wait_taps_sent();
      write_register(REG_CONTROL, 32'h0);
      starts = lanes[0].symbol_start_times.size();
      tap_symbol_start(slot, 3, 1'b0);
      while (lanes[0].symbol_start_times.size() == starts)
        wait_ns(2.0);
      wait_ns(30.0);
      records.push_back(write_record(REG_CONTROL, 32'h1));
      send_config(records, 1'b0, 0, answered);
      wait_ns(PAUSE_WRITE_NS);
      for (int symbol = 4; symbol < 7; symbol++) begin
        tap_symbol_start(slot, symbol, 1'b0);
        tap_pairs(0, 6, -1);
        tap_idles(4);
      end
      wait_taps_sent();
      expect_register(REG_CONTROL, 32'h1, "after checking paused for one symbol");
      begin_slot(slot + 1, 4'b0011, 1);
      symbol_traffic(slot + 1, 0, 4'b0011, 6);
      wait_reports(20000.0);
      if (reports_between(slot, slot) != 2)
        fail($sformatf("%0d reports of slot %0d, expected 2", reports_between(slot, slot), slot));
      check_counters("after checking paused for one symbol", 1'b1, 32'h7);
    endtask

    // The cases run with res_tready high, as a TDD carrier's slots without
    // taps must not depend on back-pressure.
    task slot_bank_cases();
      results.ready_percent = 100;
      if (selected("stream"))
        standard_stream(3600);
      if (selected("idle_slot"))
        slot_without_taps(3610);
      if (selected("realign"))
        realignment_in_slot(3620);
      if (selected("dddsu"))
        tdd_pattern(3630);
      if (selected("held"))
        held_results(3650);
      if (selected("paused"))
        checking_paused(3660);
      closing_symbol(3670);
      wait_reports(20000.0);
      check_counters("end of the slot bank cases", 1'b1, 32'h7);
    endtask

    // COUNTING
    // Checking is stopped first where the lanes are aligned, by a lone symbol
    // start on lane 0 that meets a data word of lane 1. While the lanes are
    // searched, eight invalid headers at the same positions of both lanes are
    // discarded and count once each.
    task markers_while_searching(input int slot);
      if (reference.aligned) begin
        lanes[1].push_data({next_random(reference.seed), next_random(reference.seed)});
        tap_lone_start(0, slot, 0);
        reference.stop_checking();
        reference.header_errors++;
        tap_idles(30);
      end
      @(posedge control.lane1_clk);
      #0.01;
      for (int index = 0; index < 8; index++)
        for (int lane = 0; lane < 2; lane++)
          lanes[lane].push_bad_header(idle_payload(), index % 2 == 1);
      reference.header_errors += 16;
      tap_idles(20);
      wait_taps_sent();
      expect_registers('{REG_HEADER_ERRORS, REG_LINK_STATUS}, '{32'(reference.header_errors), 32'h3},
                       "eight markers on both lanes while searched");
    endtask

    // Slot n symbol 5 on layers 0 and 1, then slot n + 1. Slot n + 2,048
    // writes symbol 5 of layer 0 only, on the ring rows of slot n, so layer 1
    // keeps rows of slot n, which must not be current. Bundle 0 has weights
    // on layer 0 only, so every RE of it is checked. Bundle 1 has weights on
    // layers 0 and 1, so every RE of it is stale.
    task tag_aliasing(input int slot);
      begin_slot(slot, 4'b0011, 2);
      symbol_traffic(slot, 5, 4'b0011, 2 * PAIRS_PER_BUNDLE);
      begin_slot(slot + 1, 4'b0011, 1);
      symbol_traffic(slot + 1, 0, 4'b0011, 16);
      begin_slot(slot + 2048, 4'b0001, 2);
      send_weights(slot + 2048, eaxc_base | 16'd1, 1, 1, 1'b0, SECTION_GOOD);
      symbol_traffic(slot + 2048, 5, 4'b0001, 2 * PAIRS_PER_BUNDLE);
      if (reference.open_slot == null || reference.open_slot.checked != 2304 || reference.open_slot.stale != 2304)
        fail($sformatf("bench reference takes layer 1 rows of slot %0d as current in slot %0d", slot, slot + 2048));
      closing_symbol(slot + 2049);
      wait_reports(20000.0);
      check_counters("after a slot 2,048 slots later", 1'b1, 32'h7);
    endtask

    // Symbol 0 has invalid headers at word 50 of both lanes, symbol 1 at
    // word 40 of lane 0 and word 70 of lane 1. Each counts once.
    task markers_per_lane(input int slot);
      begin_slot(slot, 4'b0011, 1);
      symbol_grid(slot, 0, 4'b0011, 16);
      symbol_grid(slot, 1, 4'b0011, 16);
      marker_lanes = 2'b11;
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, 16, 50);
      tap_idles(4);
      marker_offset = 30;
      tap_symbol_start(slot, 1, 1'b0);
      tap_pairs(0, 16, 40);
      tap_idles(4);
      marker_offset = 0;
      marker_lanes = 2'b01;
      wait_taps_sent();
      expect_register(REG_HEADER_ERRORS, 32'(reference.header_errors), "markers at one word position of both lanes");
      closing_symbol(slot + 1);
      wait_reports(20000.0);
      check_counters("after markers on both lanes", 1'b1, 32'h7);
    endtask

    // Symbol 1 of slot n ends on lane 0 after word 125, inside RE pair 15,
    // while lane 1 carries all 128 words: checking stops at the next symbol
    // start, and words 120 to 125 are counted. In slot n + 1 symbols 0 and 1
    // end inside RE pairs 10 and 12, and their words there are counted too.
    task partial_pairs(input int slot);
      begin_slot(slot, 4'b0011, 1);
      slot_weights(slot + 1, 4'b0011, 1);
      symbol_grid(slot, 0, 4'b0011, 16);
      symbol_grid(slot, 1, 4'b0011, 16);
      tap_symbol_start(slot, 0, 1'b0);
      tap_pairs(0, 16, -1);
      tap_idles(4);
      tap_symbol_start(slot, 1, 1'b0);
      tap_pairs(0, 15, -1);
      tap_pair_head(15, 6);
      if (reference.open_slot == null || reference.open_slot.checked != 1016)
        fail("bench reference does not count the six words of the cut RE pair");
      tap_lane_ahead(1, 2);
      wait_taps_sent();

      // The rows of slot n + 1 would overwrite those of slot n, so they wait
      // until its taps have been sent.
      slot_grid(slot + 1, 0, 2, 4'b0011, 16);
      tap_symbol_start(slot + 1, 0, 1'b0);
      tap_pairs(0, 10, -1);
      tap_pair_head(10, 3);
      tap_symbol_start(slot + 1, 1, 1'b0);
      tap_pairs(0, 12, -1);
      tap_pair_head(12, 7);
      tap_idles(4);
      tap_symbol_start(slot + 1, 2, 1'b0);
      tap_pairs(0, 16, -1);
      tap_idles(4);
      wait_taps_sent();
      if (reference.open_slot == null || reference.open_slot.checked != 332 + 412 + 512)
        fail("bench reference does not count the words of symbols ended inside an RE pair");
      closing_symbol(slot + 2);
      wait_reports(20000.0);
      check_counters("after RE pairs cut short", 1'b1, 32'h7);
    endtask

    // Fourteen symbols of slot n, each two RE pairs and a few words of the
    // third, sent back to back. Every symbol start must be taken in time, so
    // the slot gives one whole report with the words of every cut pair.
    task short_cut_symbols(input int slot, input int words);
      int reports;
      begin_slot(slot, 4'b0011, 1);
      slot_grid(slot, 0, SYMBOLS_PER_SLOT - 1, 4'b0011, 3);
      for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++) begin
        tap_symbol_start(slot, symbol, 1'b0);
        tap_pairs(0, 2, -1);
        tap_pair_head(2, words);
      end
      if (reference.open_slot == null
          || reference.open_slot.checked != SYMBOLS_PER_SLOT * 4 * (2 * WORDS_PER_PAIR + words))
        fail("bench reference does not count every word of the short symbols");
      tap_idles(4);
      wait_taps_sent();
      closing_symbol(slot + 1);
      wait_reports(20000.0);

      reports = 0;
      foreach (received[index])
        if (int'(received[index].beats[0][55:43]) == slot) begin
          reports++;
          if (received[index].beats[0][42] || received[index].beats[0][41])
            fail($sformatf("short symbols back to back: %s", describe(received[index].beats[0], 0)));
        end
      if (reports != 1)
        fail($sformatf("%0d reports of slot %0d of short symbols back to back, expected 1", reports, slot));
      check_counters($sformatf("short symbols back to back, two RE pairs and %0d words", words), 1'b1, 32'h7);
    endtask

    task counting_cases();
      if (selected("searched_markers"))
        markers_while_searching(3015);
      if (selected("aliasing"))
        tag_aliasing(3020);
      if (selected("markers"))
        markers_per_lane(5080);
      if (selected("partial_pairs"))
        partial_pairs(5090);
      // The first slot after a core reset is partial, so a lone symbol start
      // comes ahead of the case when it runs alone.
      if (selected("short_symbols")) begin
        closing_symbol(5093);
        short_cut_symbols(5094, 1);
        short_cut_symbols(5096, 2);
      end
      closing_symbol(5100);
      wait_reports(20000.0);
      check_counters("end of the counting cases", 1'b1, 32'h7);
    endtask

    // MODEL CASE
    // A case written by the reference model: its inputs are sent as given and
    // the slot report must match the model's beats exactly.
    logic [31:0] case_params[4];
    logic [31:0] case_sections[LAYERS * BUNDLES];
    logic [15:0] case_weights[LAYERS * BUNDLES * ANTENNAS];
    logic [7:0] case_exponents[LAYERS * PRBS];
    logic [15:0] case_grid[LAYERS * PRBS * RES_PER_PRB];
    logic [31:0] case_taps[ANTENNAS * 2 * PAIRS_PER_SYMBOL];
    logic [63:0] case_expected[REPORT_BEATS];

    task run_model();
      int slot;
      int symbol;
      int pairs;
      int first;
      bit present;
      slot_record record;
      watchdog_ns = 60000.0;
      foreach (case_params[index])
        case_params[index] = '1;
      foreach (case_expected[index])
        case_expected[index] = '1;
      $readmemh("tests/cases/model/params.memh", case_params);
      $readmemh("tests/cases/model/sections.memh", case_sections);
      $readmemh("tests/cases/model/weights.memh", case_weights);
      $readmemh("tests/cases/model/exponents.memh", case_exponents);
      $readmemh("tests/cases/model/grid.memh", case_grid);
      $readmemh("tests/cases/model/taps.memh", case_taps);
      $readmemh("tests/cases/model/expected.memh", case_expected);
      if (case_params[3] == '1 || case_expected[REPORT_BEATS - 1] == '1) begin
        fail("model case files missing or short in tests/cases/model");
        return;
      end
      slot = int'(case_params[0]);
      symbol = int'(case_params[1]);
      pairs = int'(case_params[3]);
      if (slot >= SLOTS || symbol >= SYMBOLS_PER_SLOT || pairs < 1 || pairs > PAIRS_PER_SYMBOL) begin
        fail($sformatf("model case parameters out of range: slot %0d symbol %0d pairs %0d", slot, symbol, pairs));
        return;
      end

      keep_plan = 1'b1;
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int bundle = 0; bundle < BUNDLES; bundle++) begin
          beam_plan[layer][bundle] = int'(case_sections[layer * BUNDLES + bundle][14:0]);
          for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
            plan_weight_i[layer][bundle][antenna] = case_weights[(layer * BUNDLES + bundle) * ANTENNAS + antenna][15:8];
            plan_weight_q[layer][bundle][antenna] = case_weights[(layer * BUNDLES + bundle) * ANTENNAS + antenna][7:0];
          end
        end
        for (int prb = 0; prb < PRBS; prb++) begin
          plan_exponent[layer][prb] = case_exponents[layer * PRBS + prb][3:0];
          for (int re = 0; re < RES_PER_PRB; re++) begin
            plan_sample_i[layer][prb][re] = case_grid[(layer * PRBS + prb) * RES_PER_PRB + re][15:8];
            plan_sample_q[layer][prb][re] = case_grid[(layer * PRBS + prb) * RES_PER_PRB + re][7:0];
          end
        end
      end
      reference.use_given_taps = 1'b1;
      for (int antenna = 0; antenna < ANTENNAS; antenna++)
        for (int re = 0; re < 2 * pairs; re++)
          reference.given_taps[antenna].push_back(case_taps[antenna * 2 * pairs + re]);

      start_up();
      write_register(REG_ROUND_SHIFT, case_params[2]);

      // C-plane and U-plane as runs of present bundles and PRBs
      for (int layer = 0; layer < LAYERS; layer++) begin
        first = -1;
        for (int bundle = 0; bundle <= BUNDLES; bundle++) begin
          present = bundle < BUNDLES && case_sections[layer * BUNDLES + bundle][16];
          if (present && first < 0)
            first = bundle;
          if (!present && first >= 0) begin
            send_weights(slot, eaxc_base | 16'(layer), first, bundle - first, 1'b0, SECTION_GOOD);
            first = -1;
          end
        end
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        first = -1;
        for (int prb = 0; prb <= PRBS; prb++) begin
          present = prb < PRBS && case_exponents[layer * PRBS + prb][4];
          if (present && first < 0)
            first = prb;
          if (!present && first >= 0) begin
            send_grid(slot, symbol, eaxc_base | 16'(layer), first, prb - first, 2, 1'b0, 1'b0);
            first = -1;
          end
        end
      end
      wait_ingress_idle();
      wait_ns(INGRESS_SETTLE_NS);
      tap_symbol_start(slot, symbol, 1'b0);
      tap_pairs(0, pairs, -1);

      // The bench's own reference must agree with the model before the block
      // is judged.
      tap_symbol_start((slot + 1) % SLOTS, 0, 1'b0);
      if (reference.expected.size() != 1) begin
        fail("model case slot not closed in the bench reference");
      end else begin
        record = reference.expected[0];
        for (int index = 0; index < REPORT_BEATS; index++)
          if (record.beat(index) !== case_expected[index])
            fail($sformatf("bench reference and model case differ at beat %0d: %s against %s", index,
                           describe(record.beat(index), index), describe(case_expected[index], index)));
      end
      tap_idles(4);
      wait_taps_sent();
      wait_reports(20000.0);
      if (received.size() != 1) begin
        fail("no slot report for the model case");
      end else begin
        for (int index = 0; index < REPORT_BEATS; index++)
          if (received[0].beats[index] !== case_expected[index])
            fail($sformatf("model case beat %0d (%s): got %s, model expects %s", index, beat_field(index),
                           describe(received[0].beats[index], index), describe(case_expected[index], index)));
      end
      check_counters("end of model", 1'b1, 32'h7);
    endtask

    // ALWAYS-ON CHECKS
    // No transfer is accepted at the ingress while either domain behind it
    // is in reset, once the reset has had time to reach the port.
    // Called at every falling edge of fh_clk.
    function void watch_ingress();
      fh_low_edges = control.fh_rst_n ? 0 : fh_low_edges + 1;
      core_low_edges = control.core_rst_n ? 0 : core_low_edges + 1;
      if (judging && ingress.port.ready && fh_low_edges > FH_RESET_EDGES)
        fail("ing_tready high while fh_rst_n is asserted");
      if (judging && ingress.port.ready && core_low_edges > CORE_RESET_FH_EDGES)
        fail("ing_tready high while core_rst_n is asserted");
    endfunction

    task watchdog();
      #1;
      #(watchdog_ns);
      fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      $finish(0);
    endtask

    // RUN SELECTION
    task main();
      logic [31:0] seed_value;
      seed_value = 32'h5EED_0001;
      void'($value$plusargs("seed=%d", seed_value));
      void'($value$plusargs("test=%s", test_name));
      case_name = "";
      void'($value$plusargs("case=%s", case_name));
      foreach (test_name[index])
        seed_value = seed_value * 31 + 32'(test_name[index]);
      reference = new(seed_value);
      default_beams(0, 3);
      lanes[0].bit_offset = reference.random(1, 65);
      lanes[1].bit_offset = reference.random(1, 65);
      fork
        watchdog();
      join_none
      case (test_name)
        "workload": run_workload();
        "skew": run_skew();
        "lock": run_lock();
        "core_reset": run_core_reset();
        "fh_reset": run_fh_reset();
        "lane_reset": run_lane_reset();
        "errored": run_errored();
        "rank": run_rank();
        "beams": run_beams();
        "config": run_config();
        "saturation": run_saturation();
        "model": run_model();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
