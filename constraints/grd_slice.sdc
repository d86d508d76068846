# grd_slice timing constraints (ps, fF)

# Mode: func or shift from sign-off, flow otherwise
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
set core_period 941
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have one typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Boundary budgets
#
# Both sides of the slice boundary are registered, so one flop-to-flop path
# spans it: 941 - 28 = 913 ps, of which about 90 ps are clock-to-output and
# setup of the scan flops at the slow corner and about 90 ps the spine wire
# and its repeaters. Each side gets about half of the rest plus its own wire:
# 430 ps are left to the top outside every pin, so the slice has about 480 ps
# from a pin to its first flop and from its last flop to a pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 430 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 430 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
