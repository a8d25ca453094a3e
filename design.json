{
  "top": "ufr",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core_i", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "clk_ctrl_i", "period_ns": 1.418, "target_ns": 1.418},
    {"port": "lane0_clk_i", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "lane1_clk_i", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "rst_core_ni", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ctrl_ni", "active": "low", "sync": false},
    {"port": "rst_lane0_ni", "active": "low", "sync": false},
    {"port": "rst_lane1_ni", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ufr_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=sustained"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ufr_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/ufr_func.sdc"]},
  "goal": {"figure": "bench_core_load_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
