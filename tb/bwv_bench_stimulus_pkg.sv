`timescale 1ns/1ps

package bwv_bench_stimulus_pkg;

  import bwv_bench_pkg::*;

  // INGRESS MASTER
  class ingress_driver;
    virtual bwv_stream_if port;
    int gap_percent;                      // chance of an idle cycle between beats
    bit abort;                            // set by the bench when fh_rst_n is asserted
    bit busy;
    longint beats_accepted;
    logic [31:0] seed;

    function new(input virtual bwv_stream_if port_handle, input logic [31:0] seed_value);
      port = port_handle;
      gap_percent = 0;
      abort = 1'b0;
      busy = 1'b0;
      beats_accepted = 0;
      seed = seed_value;
      port.data = '0;
      port.keep = '0;
      port.last = 1'b0;
      port.user = 1'b0;
      port.valid = 1'b0;
    endfunction

    // Fields that the block must ignore carry noise: data beyond tkeep,
    // tuser before tlast and everything while tvalid is low.
    function void drive_idle();
      logic [31:0] noise;
      noise = next_random(seed);
      port.valid = 1'b0;
      port.data = {next_random(seed), next_random(seed)};
      port.keep = noise[7:0];
      port.last = noise[8];
      port.user = noise[9];
    endfunction

    function void drive_beat(input frame_t frame, input int beat, input int beats, input bit errored);
      logic [63:0] value;
      logic [7:0] enables;
      logic [31:0] noise;
      value = {next_random(seed), next_random(seed)};
      noise = next_random(seed);
      enables = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * beat + lane < frame.size()) begin
          value[8 * lane +: 8] = frame[8 * beat + lane];
          enables[lane] = 1'b1;
        end
      end
      port.valid = 1'b1;
      port.data = value;
      port.keep = enables;
      port.last = (beat == beats - 1);
      port.user = (beat == beats - 1) ? errored : noise[0];
    endfunction

    // Beats change only at falling edges, half a cycle away from the edge
    // that takes them, and ready is read just after. A presented beat stays
    // until the handshake, unless the frame is aborted. Frames are separated
    // by one idle cycle.
    task send_frame(input frame_t frame, input bit errored);
      int beats;
      int beat;
      busy = 1'b1;
      beats = (frame.size() + 7) / 8;
      beat = 0;
      while (beat < beats && !abort) begin
        @(negedge port.clk);
        if (abort)
          break;
        if (beat != 0 && gap_percent != 0 && random_range(seed, 0, 99) < gap_percent) begin
          drive_idle();
          continue;
        end
        drive_beat(frame, beat, beats, errored);
        #0.05;
        while (!port.ready && !abort) begin
          @(negedge port.clk);
          #0.05;
        end
        if (!abort) begin
          beat++;
          beats_accepted++;
        end
      end
      @(negedge port.clk);
      drive_idle();
      busy = 1'b0;
    endtask
  endclass

  // TAP LANE
  class tap_driver;
    virtual bwv_tap_if port;
    block_t blocks[$];                    // waiting to be sent
    block_t delay_line[$];                // idles ahead of the blocks, for lane-to-lane skew
    int bit_offset;                       // block boundary within the 66-bit word
    int gap_period;                       // one cycle with valid low every gap_period cycles
    bit scrambling;
    bit scrambling_pending;
    bit scrambling_next;
    longint emitted;
    longint cycles;
    realtime symbol_start_times[$];
    logic [31:0] seed;
    logic [57:0] scrambler;
    logic [65:0] previous;

    function new(input virtual bwv_tap_if port_handle, input logic [31:0] seed_value);
      port = port_handle;
      bit_offset = 0;
      gap_period = 0;
      scrambling = 1'b1;
      scrambling_pending = 1'b0;
      scrambling_next = 1'b1;
      emitted = 0;
      cycles = 0;
      seed = seed_value;
      scrambler = {26'h2A5_5AA5, seed_value};
      previous = '0;
      port.word = '0;
      port.valid = 1'b0;
    endfunction

    function block_t make_block(input logic [1:0] header, input logic [63:0] payload, input bit start);
      block_t block;
      block.header = header;
      block.payload = payload;
      block.symbol_start = start;
      return block;
    endfunction

    function void push_idles(input int count);
      for (int index = 0; index < count; index++)
        blocks.push_back(make_block(SYNC_CONTROL, idle_payload(), 1'b0));
    endfunction

    function void push_symbol_start(input int slot, input int symbol);
      blocks.push_back(make_block(SYNC_CONTROL, symbol_start_payload(slot, symbol), 1'b1));
    endfunction

    function void push_data(input logic [63:0] payload);
      blocks.push_back(make_block(SYNC_DATA, payload, 1'b0));
    endfunction

    // A block whose sync header is 2'b00 or 2'b11.
    function void push_bad_header(input logic [63:0] payload, input bit ones);
      blocks.push_back(make_block(ones ? 2'b11 : 2'b00, payload, 1'b0));
    endfunction

    // The skew changes only while idles are in flight, so no word is lost.
    function bit set_delay(input int words);
      bit clean;
      clean = 1'b1;
      while (delay_line.size() < words)
        delay_line.push_back(make_block(SYNC_CONTROL, idle_payload(), 1'b0));
      while (delay_line.size() > words) begin
        if (delay_line[0].header != SYNC_CONTROL || delay_line[0].payload != idle_payload())
          clean = 1'b0;
        void'(delay_line.pop_front());
      end
      return clean;
    endfunction

    // Takes effect from the block after the next symbol start.
    function void request_scrambling(input bit enable);
      scrambling_pending = 1'b1;
      scrambling_next = enable;
    endfunction

    function bit idle();
      return blocks.size() == 0;
    endfunction

    // Called at every rising edge of the lane clock.
    function void step();
      block_t block;
      logic [65:0] line;
      logic [131:0] stream;
      logic [31:0] noise;
      cycles++;
      if (gap_period != 0 && cycles % longint'(gap_period) == 0) begin
        noise = next_random(seed);
        port.valid <= 1'b0;
        port.word <= {noise[1:0], next_random(seed), next_random(seed)};
        return;
      end
      block = (blocks.size() != 0) ? blocks.pop_front() : make_block(SYNC_CONTROL, idle_payload(), 1'b0);
      delay_line.push_back(block);
      block = delay_line.pop_front();
      line = {scramble(block.payload, scrambling, scrambler), block.header};
      stream = {line, previous} >> bit_offset;
      port.word <= stream[65:0];
      port.valid <= 1'b1;
      previous = line;
      emitted++;
      if (block.symbol_start) begin
        symbol_start_times.push_back($realtime);
        if (scrambling_pending) begin
          scrambling = scrambling_next;
          scrambling_pending = 1'b0;
        end
      end
    endfunction

  endclass

  // RESULT SLAVE
  class result_monitor;
    virtual bwv_stream_if port;
    virtual bwv_bench_if control;
    int reset_allowance;                  // fh edges before a reset reaches the port logic

    // back-pressure
    int ready_percent;
    bit hold;                             // ready low until the bench clears it
    int stall_at_beat;                    // sets hold when a slot report reaches this beat
    logic [31:0] seed;

    // received
    bit judging;                          // nothing is judged before reset has acted
    int errors;
    int cut_packets;
    result_packet cut[$];                 // packets cut by fh_rst_n, as far as they came
    result_packet reports[$];
    logic [63:0] read_backs[$];
    result_packet current;

    // port history
    bit pending;                          // a beat was shown without the handshake
    logic [63:0] pending_data;
    logic [7:0] pending_keep;
    logic pending_last;
    int reset_low_edges;

    function new(input virtual bwv_stream_if port_handle, input virtual bwv_bench_if control_handle,
                 input logic [31:0] seed_value, input int allowance);
      port = port_handle;
      control = control_handle;
      reset_allowance = allowance;
      ready_percent = 100;
      hold = 1'b0;
      stall_at_beat = -1;
      seed = seed_value;
      judging = 1'b0;
      errors = 0;
      cut_packets = 0;
      current = null;
      pending = 1'b0;
      pending_data = '0;
      pending_keep = '0;
      pending_last = 1'b0;
      reset_low_edges = 0;
      port.ready = 1'b0;
    endfunction

    function void fail(input string message);
      errors++;
      $display("BENCH FAIL %0.1f ns result stream: %s", $realtime, message);
    endfunction

    function int packet_length(input logic [63:0] first);
      return (first[63:56] == PACKET_SLOT_REPORT) ? REPORT_BEATS : 1;
    endfunction

    function void take_beat();
      int length;
      if (port.keep != 8'hFF && port.keep != 8'h00)
        fail($sformatf("tkeep 0x%02h is neither 0xFF nor 0x00", port.keep));
      if (current == null) begin
        current = new();
        current.padded = 1'b0;
        current.data_beats = 0;
        if (port.keep == 8'h00)
          fail("packet starts with a padding beat");
        else if (port.data[63:56] != PACKET_SLOT_REPORT && port.data[63:56] != PACKET_READ_BACK)
          fail($sformatf("unknown packet type in 0x%016h", port.data));
      end
      if (port.keep == 8'h00) begin
        current.padded = 1'b1;
        if (port.data != '0)
          fail($sformatf("padding beat carries data 0x%016h", port.data));
      end else begin
        if (current.padded)
          fail("data beat after a padding beat");
        current.data_beats++;
      end
      current.beats.push_back(port.data);
      length = packet_length(current.beats[0]);
      if (!port.last && current.beats.size() < length)
        return;
      if (!port.last)
        fail($sformatf("beat %0d of a %0d-beat packet has no tlast", current.beats.size() - 1, length));
      else if (current.beats.size() != length)
        fail($sformatf("tlast on beat %0d of a %0d-beat packet", current.beats.size() - 1, length));
      if (current.beats[0][63:56] == PACKET_READ_BACK) begin
        if (current.beats[0][47:32] != '0)
          fail($sformatf("read-back bits 47:32 not zero in 0x%016h", current.beats[0]));
        read_backs.push_back(current.beats[0]);
      end else begin
        reports.push_back(current);
      end
      current = null;
    endfunction

    // Called at every rising edge; ready changes only there.
    function void drive_ready();
      if (stall_at_beat >= 0 && current != null && current.beats.size() == stall_at_beat
          && current.beats[0][63:56] == PACKET_SLOT_REPORT) begin
        hold = 1'b1;
        stall_at_beat = -1;
      end
      port.ready <= !hold && (ready_percent >= 100 || random_range(seed, 0, 99) < ready_percent);
    endfunction

    // Called at every falling edge: a valid and ready seen mid-cycle are the
    // handshake of the next rising edge.
    function void sample();
      bit reset_recent;
      reset_recent = !control.fh_rst_n || reset_low_edges != 0;
      reset_low_edges = control.fh_rst_n ? 0 : reset_low_edges + 1;
      if (!control.fh_rst_n && current != null) begin
        cut_packets++;
        cut.push_back(current);
        current = null;
      end
      if (judging) begin
        if (reset_low_edges > reset_allowance && port.valid)
          fail("res_tvalid high while fh_rst_n is asserted");
        if (pending && !reset_recent) begin
          if (!port.valid)
            fail("res_tvalid dropped before the handshake");
          else if (port.data != pending_data || port.keep != pending_keep || port.last != pending_last)
            fail($sformatf("beat changed before the handshake: 0x%016h to 0x%016h", pending_data, port.data));
        end
        if (port.valid && port.ready && control.fh_rst_n)
          take_beat();
      end
      pending = port.valid && !port.ready && control.fh_rst_n;
      pending_data = port.data;
      pending_keep = port.keep;
      pending_last = port.last;
    endfunction
  endclass

endpackage
