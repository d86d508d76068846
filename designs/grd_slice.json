{
  "top": "grd_slice",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "grd_tb",
    "files": ["rtl/top/*.sv", "tb/grd_tb_pkg.sv", "tb/grd_tb.sv"],
    "instance": "dut.gen_slice[0].u_slice",
    "inc": [],
    "data": ["tests/cases/golden_p4.hex", "tests/cases/golden_p8.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=small_buckets", "+test=markers", "+test=overflow", "+test=hold",
                 "+test=kernel", "+test=regs", "+test=reset_core", "+test=reset_reg", "+test=reset_min", "+test=golden"]
  },
  "spec": "doc/specification.rst",
  "model": "model/grd_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/grd_slice/config.mk", "sdc": ["constraints/grd_slice.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
