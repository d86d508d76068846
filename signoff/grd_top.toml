include = ["signoff/grd_top.limits.toml", "signoff/grd_top_bumps.toml"]
design = "designs/grd_top.json"
patience = 4

[files]
synth = "build/flow/grd_top/results/asap7/grd_top/base/1_2_yosys.v"
odb = "build/flow/grd_top/results/asap7/grd_top/base/6_final.odb"
gds = "build/flow/grd_top/results/asap7/grd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "grd_slice"
lef = "build/flow/grd_slice/views/grd_slice.lef"
gds = "build/flow/grd_slice/results/asap7/grd_slice/base/6_final.gds"
lib = { slow = "build/flow/grd_slice/views/grd_slice_slow.lib", fast = "build/flow/grd_slice/views/grd_slice_fast.lib", typical = "build/flow/grd_slice/views/grd_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"
