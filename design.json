{
  "top": "bwv",
  "files": [
    "rtl/bwv_pkg.sv",
    "rtl/bwv.sv",
    "rtl/bwv_accumulator.sv",
    "rtl/bwv_adder_tree.sv",
    "rtl/bwv_async_fifo.sv",
    "rtl/bwv_block_lock.sv",
    "rtl/bwv_byte_aligner.sv",
    "rtl/bwv_capture.sv",
    "rtl/bwv_clock_gate.sv",
    "rtl/bwv_clock_mux.sv",
    "rtl/bwv_comparator.sv",
    "rtl/bwv_complex_multiplier.sv",
    "rtl/bwv_config.sv",
    "rtl/bwv_config_buffer.sv",
    "rtl/bwv_descrambler.sv",
    "rtl/bwv_deskew.sv",
    "rtl/bwv_exponent_align.sv",
    "rtl/bwv_fifo_read.sv",
    "rtl/bwv_fifo_write.sv",
    "rtl/bwv_grid_layer.sv",
    "rtl/bwv_ingress.sv",
    "rtl/bwv_lane.sv",
    "rtl/bwv_report_drain.sv",
    "rtl/bwv_reset_sync.sv",
    "rtl/bwv_result.sv",
    "rtl/bwv_result_output.sv",
    "rtl/bwv_round_error.sv",
    "rtl/bwv_section_table.sv",
    "rtl/bwv_sequencer.sv",
    "rtl/bwv_squarer.sv",
    "rtl/bwv_sram_256x128.sv",
    "rtl/bwv_sram_256x64.sv",
    "rtl/bwv_sync.sv",
    "rtl/bwv_tap_align.sv",
    "rtl/bwv_tap_receiver.sv",
    "rtl/bwv_weight_store.sv",
    "rtl/bwv_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.71267,
      "target_ns": 2.71267
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.71267,
      "target_ns": 2.71267
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwv_tb",
    "files": [
      "tb/bwv_bench_pkg.sv",
      "tb/bwv_bench_reference_pkg.sv",
      "tb/bwv_bench_stimulus_pkg.sv",
      "tb/bwv_bench_tests_pkg.sv",
      "tb/bwv_bench_ports.sv",
      "tb/bwv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=lock",
      "+test=core_reset",
      "+test=fh_reset",
      "+test=lane_reset",
      "+test=errored",
      "+test=rank",
      "+test=beams",
      "+test=config",
      "+test=saturation",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bwv_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checked_res_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Real-Time Digital Multi-Beamformer of Digital Array Antenna System for MFR"
    ]
  }
}