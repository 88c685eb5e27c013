{
  "top": "terrapin_lar",
  "files": ["rtl/terrapin_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "rxa_clk", "period_ns": 1.0664, "target_ns": 1.0664},
    {"port": "rxb_clk", "period_ns": 1.0664, "target_ns": 1.0664},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rxa_rst_n", "active": "low", "sync": false},
    {"port": "rxb_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/terrapin_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
