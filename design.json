{
  "top": "kenema",
  "files": [
    "rtl/kenema_pkg.sv",
    "rtl/kenema.sv",
    "rtl/kenema_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "adc_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false},
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kenema_tb",
    "files": ["tb/kenema_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/kenema_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
