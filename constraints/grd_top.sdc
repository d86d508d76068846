# grd_top timing constraints (ps, fF)

# Mode: func or shift from sign-off, flow otherwise
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set core_period 941
set reg_period 8000
if {$mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# Scan and test mode
if {$mode eq "shift"} {
  # Shift mode: chains shift, clock gates held open
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Functional mode: scan muxes on the data input, clock gates under their enables
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Flow: scan_en and test_mode stay free, so the shift paths get hold repair.
  # Both change only between shift and capture, with shift at 10 ns, so their
  # paths get ten core_clk cycles here instead of one. Sign-off holds them
  # constant in each mode.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have one typical view
# (they are inside the slices, so only flat timing sees them)
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# West record port and credits
set west_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_outside -max 420 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 380 [get_ports rec_credit]
set_output_delay {*}$core_outside -min 0 [get_ports rec_credit]

# East patch port
set east_outputs [get_ports {patch_valid patch_data[*] patch_tile[*] patch_last patch_epoch_end}]
set_output_delay {*}$core_outside -max 470 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North register port on reg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 3200 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 3200 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan and test ports
#
# Half of the core period is left outside, as at the slice boundary. Chain 19
# shifts on reg_clk, the others on core_clk.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 430 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 430 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 430 [get_ports {scan_in[19]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max 430 [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[19]}]

# Functional mode: scan ports
#
# With scan_en held at 0 every scan flop takes its D input. A scan input
# reaches only the scan input of the first flop of its chain, directly or
# through a slice's scan_in, so it changes no register, and a scan output is
# read only while shifting. Their paths get ten periods of their clock, at
# least one shift cycle, with the hold check kept on the launch edge. The bench drives
# scan_in with random values in every run, and its checks show that no
# register takes them.
if {$mode eq "func"} {
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
}

# Asynchronous resets
#
# Each reset pin reaches only the asynchronous clear and set of its own
# two-flop synchronizer, so it has no clock at the pin. The route is bounded
# to one period of the synchronizer's clock, and hold is not checked because
# assertion is asynchronous by design.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period
set_false_path -hold -from [get_ports reg_rst_n]

# Register crossing between reg_clk and core_clk
#
# The request and acknowledge cross through two-flop synchronizers, and the
# address, data and direction are held stable while the request is up, so
# they are sampled only after the synchronized request arrives. Every path
# between the clocks is bounded to one core_clk period, well inside the two
# synchronizer cycles, and has no hold check because the clocks have no
# phase relation.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 941
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 941
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Flow only: scan_en and test_mode also reach the reg_clk flops. Their
# input delay is on core_clk, so the bound above would give that fan-out
# 941 ps less the input delay. They get the same ten core_clk periods as
# their paths inside core_clk. Sign-off holds both constant.
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk] [expr {10 * $core_period}]
}
