{
  "top": "smr",
  "files": [
    "rtl/smr_tables_pkg.sv",
    "rtl/smr_clock_gate.sv",
    "rtl/smr_sync.sv",
    "rtl/smr_reset_sync.sv",
    "rtl/smr_sram.sv",
    "rtl/smr_capture.sv",
    "rtl/smr_search.sv",
    "rtl/smr_reverse_reader.sv",
    "rtl/smr_interpolator.sv",
    "rtl/smr_gain.sv",
    "rtl/smr_equalizer.sv",
    "rtl/smr_timing_loop.sv",
    "rtl/smr_branch_metric.sv",
    "rtl/smr_viterbi.sv",
    "rtl/smr_writeback.sv",
    "rtl/smr_link.sv",
    "rtl/smr_control.sv",
    "rtl/smr_regs.sv",
    "rtl/smr_apb_bridge.sv",
    "rtl/smr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "smr_tb",
    "files": ["tb/smr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=edges",
      "+test=satbm",
      "+test=reset_core",
      "+test=reset_pulses",
      "+test=backpressure +seed=7",
      "+test=interrupt",
      "+test=nomark",
      "+test=refused",
      "+test=registers",
      "+test=hint"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smr_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/smr.sdc"]},
  "goal": {"figure": "bench_fragment_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
