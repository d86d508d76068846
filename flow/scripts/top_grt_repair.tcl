# Top: repairs on the global route, in a session of its own
#
# Run by the top-grt target of flow/top.mk after the flow's global route stage
# has routed without its repairs (SKIP_INCREMENTAL_REPAIR = 1) and left its
# database with the route's guides in 5_1_grt_route.odb. The steps are the
# flow stage's own after its route (global_route.tcl of the flow scripts),
# with the clock balanced again on the route first:
#
#   1. the route read back from the guides in the database;
#   2. the top's clock delays tuned on the route's parasitics (below);
#   3. repair_design, legalization and an incremental route;
#   4. repair_timing for setup and hold, legalization and an incremental route;
#   5. a check that every net with a driver and a load has a route;
#   6. 5_1_grt.odb, 5_1_grt.sdc and route.guide for detailed routing.
#
# Why a session of its own: in the flow's stage each net that a repair
# changes is routed again at once, and the router then reworked its whole
# grid each time, about 3 s a buffer in the top (top-grt-11b, 2.5 hours for
# the 3,200 buffers of the two repairs). Started from the guides, the same
# repairs took 20 minutes (top-grt-12b). How far the router, started so,
# weighs the changed nets against the usage of the others was not examined;
# detailed routing shows what it left.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_route.odb 5_1_grt_route.sdc

# The pre script sets the layer and region adjustments, which the
# incremental routes need, and the wrappers of global_route and
# detailed_placement.
source_step_tcl PRE GLOBAL_ROUTE

set pin_args ""
append_env_var pin_args dbProcessNode -db_process_node 1
append_env_var pin_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$pin_args

if {![grt::have_routes]} {
  utl::error FLW 960 "5_1_grt_route.odb holds no global route"
}
# The route step's settings after its first route (top_global_route_pre.tcl)
grt::set_congestion_iterations $::grd_incremental_passes
grt::set_allow_congestion 1

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The legalizer is set up by its first run, which insert_buffer needs. The
# placement is legal after the clock tree stage, so nothing moves.
log_cmd detailed_placement

# 2. Clock delays on the route
source [file join [file dirname [info script]] top_clock_balance.tcl]
grd_balance_on_route

# 3. and 4. The flow stage's repairs
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

puts "Repair setup and hold violations..."
log_cmd estimate_parasitics -global_routing
repair_timing_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# 5. Every net that has a driver and a load has route guides, so detailed
# routing gets a guide for each.
set block [ord::get_db_block]
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
puts "Route guides: $routed nets with guides, [llength $unrouted] without"
if {[llength $unrouted]} {
  utl::error FLW 961 "[llength $unrouted] nets without route guides: [lrange $unrouted 0 9]"
}

puts "Estimate parasitics..."
log_cmd estimate_parasitics -global_routing
report_clock_balance "Clock arrivals after the repairs (global route parasitics)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_metrics 5 "global route"

# 6. Results under the flow's names
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
