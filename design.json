{
  "top": "motion_estimator",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_clock_gate.sv",
    "rtl/pass_through.sv",
    "rtl/window_bank.sv",
    "rtl/vector_memory.sv",
    "rtl/cadence_history.sv",
    "rtl/control_registers.sv",
    "rtl/vector_output.sv",
    "rtl/sad_lane.sv",
    "rtl/cadence_detector.sv",
    "rtl/fetch_unpack.sv",
    "rtl/stall_control.sv",
    "rtl/mode_decision.sv",
    "rtl/window_write.sv",
    "rtl/window_read.sv",
    "rtl/span_align.sv",
    "rtl/sad_array.sv",
    "rtl/selector.sv",
    "rtl/candidate_generator.sv",
    "rtl/block_sequencer.sv",
    "rtl/motion_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "motion_estimator_tb",
    "files": [
      "tb/motion_estimator_port_checks.sv",
      "tb/motion_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=core_reset,stall_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=film32,film_weave",
      "+test=film22",
      "+test=streams",
      "+test=range",
      "+test=region_sums",
      "+test=vertical_range",
      "+test=reset_queue,stray_header"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/core.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
