{
  "top": "grd_top",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "reg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "grd_tb",
    "files": ["tb/grd_tb_pkg.sv", "tb/grd_tb.sv"],
    "inc": [],
    "data": ["tests/cases/golden_p4.hex", "tests/cases/golden_p8.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=small_buckets", "+test=markers", "+test=overflow", "+test=hold",
                 "+test=kernel", "+test=regs", "+test=reset_core", "+test=reset_reg", "+test=reset_min", "+test=golden"]
  },
  "spec": "doc/specification.rst",
  "model": "model/grd_model.py",
  "macros": ["fakeram_256x64", "grd_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/grd_top/config.mk", "sdc": ["constraints/grd_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
