{
  "top": "mle_lane",
  "files": [
    "rtl/common/mle_pkg.sv",
    "rtl/common/mle_clock_gate.sv",
    "rtl/common/mle_mbist_engine.sv",
    "rtl/common/mle_sram_128x64.sv",
    "rtl/common/mle_sram_256x64.sv",
    "rtl/lane/mle_accumulator.sv",
    "rtl/lane/mle_bitlen.sv",
    "rtl/lane/mle_booth_recoder.sv",
    "rtl/lane/mle_divider.sv",
    "rtl/lane/mle_lane.sv",
    "rtl/lane/mle_lane_control.sv",
    "rtl/lane/mle_lane_intake.sv",
    "rtl/lane/mle_lane_setup.sv",
    "rtl/lane/mle_multiplier.sv",
    "rtl/lane/mle_newton.sv",
    "rtl/lane/mle_normalizer.sv",
    "rtl/lane/mle_photon_pipe.sv",
    "rtl/lane/mle_reciprocal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mle_top_tb",
    "files": [
      "rtl/common/mle_reset_sync.sv",
      "rtl/common/mle_sync.sv",
      "rtl/top/mle_bg_level.sv",
      "rtl/top/mle_burst_buffer.sv",
      "rtl/top/mle_coarse_hist.sv",
      "rtl/top/mle_dispatcher.sv",
      "rtl/top/mle_hist_finalize.sv",
      "rtl/top/mle_ingest.sv",
      "rtl/top/mle_pixel_queue.sv",
      "rtl/top/mle_reg_core.sv",
      "rtl/top/mle_reg_fabric.sv",
      "rtl/top/mle_result_ring.sv",
      "rtl/top/mle_spine_mbist.sv",
      "rtl/top/mle_top.sv",
      "tb/mle_ahb_checker.sv",
      "tb/mle_stream_checker.sv",
      "tb/mle_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/estimator.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mle_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
