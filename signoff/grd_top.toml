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
gds = "build/flow/grd_slice/results/asap7/grd_slice/eco/6_final.gds"
lib = { slow = "build/flow/grd_slice/views/grd_slice_slow.lib", fast = "build/flow/grd_slice/views/grd_slice_fast.lib", typical = "build/flow/grd_slice/views/grd_slice_typical.lib" }

[[allow]]
what = "unread_input"
names = ["rec_data[84]", "rec_data[85]", "rec_data[86]", "rec_data[87]", "rec_data[88]", "rec_data[89]",
         "rec_data[90]", "rec_data[91]", "rec_data[92]", "rec_data[93]", "rec_data[94]", "rec_data[95]"]
reason = "record bits 95 to 84 are reserved and ignored (GRD front end: interface, Record format)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[coverage.exclude]]
module = "grd_kernel"
text = ["default: read_data = '0;"]
reason = "read_table comes from the slice register decode, which gives only 0 (u table), 1 (v table) or 2 (staging row)"

# Port budgets that the specification leaves to the project: the scan ports
# (half of the core period outside, as at the slice boundary), and every
# port in the shift mode, which keeps the functional budgets (the SDC
# writes the same delays in both modes)
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.430]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.430]

[[timing.port]]
name = "rec_valid"
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rec_data*"
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rec_credit*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "patch_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_we"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.0, 3.2]

# Clock-domain crossings (the specification's Register block and Resets sections)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge", "u_reg_port.request"]
reason = "four-phase request and acknowledge, each a level held until the other side answers, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_we", "u_reg_port.access_wdata", "u_reg_port.access_addr"]
to = ["u_reg_core.rb_we", "u_reg_core.rb_wdata", "u_reg_core.rb_addr"]
reason = "direction, address and write data are held while the request is up and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data are held while the acknowledge is up and taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through its own two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through two-flop synchronizers on core_clk (core, west and east ports) and on reg_clk (core ready, which a second two-flop synchronizer then makes synchronous in its assertion as well)"
