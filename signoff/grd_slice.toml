include = "signoff/grd_slice.limits.toml"
design = "designs/grd_slice.json"

[files]
synth = "build/flow/grd_slice/results/asap7/grd_slice/base/1_2_yosys.v"
odb = "build/flow/grd_slice/results/asap7/grd_slice/eco/6_final.odb"
gds = "build/flow/grd_slice/results/asap7/grd_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grd_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_slice.sdc"]

[[macro]]
name = "fakeram_256x64"

# Each SRAM must count at least 3 mW in the power that the drop analysis uses.
# Its Liberty gives 1.345 pJ a clock edge, about 2.86 mW with the clock running
# every cycle at 1.0625 GHz, and a few microwatts on its other pins, so the
# difference is added to each instance (the specification's Power section).
[power]
macro_mw.fakeram_256x64 = 0.15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# Slice boundary budgets, the project's own (the specification's Timing budgets): both sides
# of the boundary are registered and each side gets about half of the period
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[coverage.exclude]]
module = "grd_kernel"
text = ["default: read_data = '0;"]
reason = "read_table comes from the slice register decode, which gives only 0 (u table), 1 (v table) or 2 (staging row)"
