{
  "top": "figbird_wde",
  "files": [
    "rtl/wde_pkg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "fab_clk", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "link_clk", "period_ns": 3.333, "target_ns": 3.333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true},
    {"port": "link_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/wde_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
