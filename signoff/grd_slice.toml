include = "signoff/grd_slice.limits.toml"
design = "designs/grd_slice.json"

[files]
synth = "build/flow/grd_slice/results/asap7/grd_slice/base/1_2_yosys.v"
odb = "build/flow/grd_slice/results/asap7/grd_slice/base/6_final.odb"
gds = "build/flow/grd_slice/results/asap7/grd_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grd_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_slice.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"
