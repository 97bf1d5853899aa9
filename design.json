{
  "top": "dmvr",
  "files": [
    "rtl/dmvr_pkg.sv",
    "rtl/dmvr_clock_gate.sv",
    "rtl/dmvr_window_ram.sv",
    "rtl/dmvr_template_ram.sv",
    "rtl/dmvr_command.sv",
    "rtl/dmvr_loader.sv",
    "rtl/dmvr_window.sv",
    "rtl/dmvr_cost.sv",
    "rtl/dmvr_error_surface.sv",
    "rtl/dmvr_search.sv",
    "rtl/dmvr_template.sv",
    "rtl/dmvr_vector_out.sv",
    "rtl/dmvr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dmvr_tb",
    "files": ["tb/dmvr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=shapes +case=shapes",
      "+test=config +case=config",
      "+test=clip +case=clip",
      "+test=review +case=review",
      "+test=avail +case=avail",
      "+test=malformed +case=malformed",
      "+test=random +case=random",
      "+test=stalls +case=random +seed=3",
      "+test=reset",
      "+test=late_neighbors +case=workload",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmvr_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dmvr.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
