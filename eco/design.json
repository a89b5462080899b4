{
  "top": "mle_top",
  "files": [
    "build/eco/src/rtl/common/mle_pkg.sv",
    "build/eco/src/rtl/common/mle_clock_gate.sv",
    "build/eco/src/rtl/common/mle_mbist_engine.sv",
    "build/eco/src/rtl/common/mle_sram_128x64.sv",
    "build/eco/src/rtl/common/mle_sram_256x64.sv",
    "build/eco/src/rtl/common/mle_reset_sync.sv",
    "build/eco/src/rtl/common/mle_sync.sv",
    "build/eco/src/rtl/lane/mle_accumulator.sv",
    "build/eco/src/rtl/lane/mle_bitlen.sv",
    "build/eco/src/rtl/lane/mle_booth_recoder.sv",
    "build/eco/src/rtl/lane/mle_divider.sv",
    "build/eco/src/rtl/lane/mle_lane.sv",
    "build/eco/src/rtl/lane/mle_lane_control.sv",
    "build/eco/src/rtl/lane/mle_lane_intake.sv",
    "build/eco/src/rtl/lane/mle_lane_setup.sv",
    "build/eco/src/rtl/lane/mle_multiplier.sv",
    "build/eco/src/rtl/lane/mle_newton.sv",
    "build/eco/src/rtl/lane/mle_normalizer.sv",
    "build/eco/src/rtl/lane/mle_photon_pipe.sv",
    "build/eco/src/rtl/lane/mle_reciprocal.sv",
    "build/eco/src/rtl/top/mle_bg_level.sv",
    "build/eco/src/rtl/top/mle_burst_buffer.sv",
    "build/eco/src/rtl/top/mle_coarse_hist.sv",
    "build/eco/src/rtl/top/mle_dispatcher.sv",
    "build/eco/src/rtl/top/mle_hist_finalize.sv",
    "build/eco/src/rtl/top/mle_ingest.sv",
    "build/eco/src/rtl/top/mle_pixel_queue.sv",
    "build/eco/src/rtl/top/mle_reg_core.sv",
    "build/eco/src/rtl/top/mle_reg_fabric.sv",
    "build/eco/src/rtl/top/mle_result_ring.sv",
    "build/eco/src/rtl/top/mle_spine_mbist.sv",
    "build/eco/src/rtl/top/mle_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mle_top_tb",
    "files": [
      "build/eco/src/tb/mle_ahb_checker.sv",
      "build/eco/src/tb/mle_stream_checker.sv",
      "build/eco/src/tb/mle_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=edge",
      "+test=tables",
      "+test=mbist",
      "+test=mbist_reset +sram_fault_256x64",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_random +seed=7",
      "+test=pileup",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/estimator.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "mle_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mle_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
