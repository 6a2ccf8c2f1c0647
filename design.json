{
  "top": "mce_top",
  "files": ["rtl/lib/*.sv", "rtl/site/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "site_clk0", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "site_clk1", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "site_clk2", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "site_clk3", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hreset_n", "active": "low", "sync": false},
    {"port": "site_rst0_n", "active": "low", "sync": false},
    {"port": "site_rst1_n", "active": "low", "sync": false},
    {"port": "site_rst2_n", "active": "low", "sync": false},
    {"port": "site_rst3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mce_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=stalls +seed=3",
      "+test=framing",
      "+test=clean +then=reset_egress",
      "+test=ahb +then=reset_ahb_wait",
      "+test=reset_site +seed=5",
      "+test=reset_core",
      "+test=reset_mix +seed=7",
      "+test=timeout",
      "+test=late",
      "+test=timeout_read"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_model.py",
  "macros": ["mce_site", "fakeram_256x64", "fakeregfile_64x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/mce_top/config.mk", "sdc": ["constraints/mce_top.func.sdc"]},
  "goal": {"figure": "symbol_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
