{
  "top": "nlc",
  "files": [
    "rtl/nlc_pkg.sv",
    "rtl/nlc_clock_gate.sv",
    "rtl/nlc_sync.sv",
    "rtl/nlc_reset_sync.sv",
    "rtl/nlc_sram.sv",
    "rtl/nlc_input.sv",
    "rtl/nlc_basis.sv",
    "rtl/nlc_history.sv",
    "rtl/nlc_product.sv",
    "rtl/nlc_lane_sum.sv",
    "rtl/nlc_coeff_bank.sv",
    "rtl/nlc_capture.sv",
    "rtl/nlc_mac.sv",
    "rtl/nlc_reciprocal.sv",
    "rtl/nlc_estimator.sv",
    "rtl/nlc_stream_fifo.sv",
    "rtl/nlc_fabric_port.sv",
    "rtl/nlc_reset_control.sv",
    "rtl/nlc_config.sv",
    "rtl/nlc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "fabric_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nlc_tb",
    "files": ["tb/nlc_ref.sv", "tb/nlc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=3",
      "+test=config",
      "+test=windows",
      "+test=extremes",
      "+test=estimator",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nlc_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/nlc/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
