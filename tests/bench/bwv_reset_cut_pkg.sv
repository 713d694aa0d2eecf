`timescale 1ns/1ps

package bwv_reset_cut_pkg;

  import bwv_bench_pkg::*;
  import bwv_bench_stimulus_pkg::*;
  import bwv_bench_tests_pkg::*;

  class bwv_reset_cut_bench extends bwv_bench;

    function new(input virtual bwv_bench_if control_handle, input virtual bwv_stream_if ingress_port,
                 input virtual bwv_stream_if result_port, input virtual bwv_tap_if lane0_port,
                 input virtual bwv_tap_if lane1_port);
      super.new(control_handle, ingress_port, result_port, lane0_port, lane1_port);
    endfunction

    task pulse_core_reset(input int cycles);
      control.core_rst_n <= 1'b0;
      reference.core_reset();
      repeat (cycles)
        @(posedge control.core_clk);
      control.core_rst_n <= 1'b1;
    endtask

    // READS CUT BY A CORE RESET
    // The result stream is held at beat 40 of the slot n report. Two register
    // reads queue behind it: the first read-back waits for the result stream
    // and the second read waits in the writer for the first. A core reset
    // must drop both, so neither is answered after the release.
    task run_read_cut();
      int slot;
      realtime limit;
      record_t records[$];
      logic [7:0] answered[$];
      watchdog_ns = 40000.0;
      start_up();
      write_register(REG_ROUND_SHIFT, 7);

      slot = 300;
      begin_slot(slot, 4'h3, 1);
      symbol_traffic(slot, 0, 4'h3, 40);
      begin_slot(slot + 1, 4'h3, 1);
      symbol_grid(slot + 1, 0, 4'h3, 40);
      results.stall_at_beat = 40;
      tap_symbol_start(slot + 1, 0, 1'b0);
      tap_pairs(0, 200, -1);
      limit = $realtime + 5000.0;
      while (!(results.hold && results.port.valid) && $realtime < limit)
        @(negedge control.fh_clk);
      if (!results.hold)
        fatal("slot report did not reach beat 40");

      records.push_back(read_record(REG_ID));
      records.push_back(read_record(REG_LOCK_LOSSES));
      send_config(records, 1'b0, 0, answered);
      wait_ns(300.0);
      if (results.read_backs.size() != 0)
        fail("a read-back passed the held slot report");

      check_received();
      if (results.current == null || reference.expected.size() == 0) begin
        fatal("no slot report on the port at the core reset");
      end else begin
        padded_record = reference.expected.pop_front();
        padded_data_beats = results.current.beats.size() + 1;
      end
      reference.expected.delete();
      @(posedge control.core_clk);
      pulse_core_reset(60);

      repeat (40)
        @(posedge control.fh_clk);
      results.hold = 1'b0;
      limit = $realtime + 5000.0;
      while (padded_record != null && $realtime < limit)
        @(negedge control.fh_clk);
      if (padded_record != null)
        fail("the report cut by the core reset was not completed");
      wait_ns(500.0);
      if (results.read_backs.size() != 0) begin
        fail($sformatf("read-back for register 0x%02h after the core reset that cut its read",
                       results.read_backs[0][55:48]));
        results.read_backs.delete();
      end

      // Reads after the release are answered as usual.
      expect_registers('{REG_ID, REG_LOCK_LOSSES, REG_CHECKED_RES}, '{BLOCK_ID, 32'h0, 32'h0},
                       "after the core reset");
    endtask

    // CHECKING CUT BY A CORE RESET
    // The REs of a cycle are added to CHECKED_RES and STALE_RES one cycle
    // later, so a reset can meet a count in flight. Each trial cuts the
    // checking of one symbol with a core reset at one of eight successive
    // core cycles after a lane 0 edge. Symbol 0 has its grid rows, so its
    // REs count as checked, and symbol 1 has none, so its REs count as
    // stale. Both counters must read zero after every trial. Grid rows keep
    // their tags through the resets, and weights are sent again after each.
    task run_count_cut();
      int slot;
      string kind;
      watchdog_ns = 40000.0;
      start_up();
      slot = 500;
      symbol_grid(slot, 0, 4'h1, 30);
      for (int trial = 0; trial < 16; trial++) begin
        slot_weights(slot, 4'h1, 1);
        wait_ns(300.0);
        tap_symbol_start(slot, trial / 8, 1'b0);
        tap_pairs(0, 30, -1);
        wait_words(100);
        @(posedge control.lane0_clk);
        repeat (trial % 8 + 1)
          @(posedge control.core_clk);
        if (lanes[0].idle())
          fail($sformatf("taps ended before the core reset of trial %0d", trial));
        pulse_core_reset(40);
        wait_taps_sent();
        kind = trial < 8 ? "checked" : "stale";
        expect_registers('{REG_CHECKED_RES, REG_STALE_RES}, '{32'h0, 32'h0},
                         $sformatf("after the core reset of trial %0d, %s REs", trial, kind));
      end
    endtask

    // RUN SELECTION
    task run();
      logic [31:0] seed_value;
      seed_value = 32'h5EED_0001;
      void'($value$plusargs("seed=%d", seed_value));
      void'($value$plusargs("test=%s", test_name));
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
        "read_cut": run_read_cut();
        "count_cut": run_count_cut();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
