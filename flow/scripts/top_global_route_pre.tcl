# Before the top's global routing: padding, layer adjustments, and the
# capacity of M6 over the slices
#
# The global router blocks a macro's whole area on every layer on which the
# macro has an obstruction, and then most of the layer above as well (M6
# and M7 over every slice in top-route-1). So the top flow reads the slice
# LEF without its M6 obstruction, and the reserved tracks are modelled here
# by a capacity cut on M6 over each slice. A 0.57 um routing cell holds one
# or two reserved tracks (1.8 on average). After the slice's M6 supply pins
# the router counts whole tracks: a cut of 30% left two a cell, and cuts of
# 45 to 70% left one (probe-grt). The M6 obstruction goes back on before
# detailed routing.

source [file join [file dirname [info script]] global_route_pre.tcl]

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_slice"} {
    continue
  }
  set box [$inst getBBox]
  set area [list [expr {double([$box xMin]) / $um}] [expr {double([$box yMin]) / $um}] \
    [expr {double([$box xMax]) / $um}] [expr {double([$box yMax]) / $um}]]
  set_global_routing_region_adjustment $area -layer M6 -adjustment 0.3
}

# Clock nets without their non-default rule
#
# With the spine overflowing, the router drops the rule of a few clock nets
# at a time and starts its iterations again each time (eight restarts and 35
# nets after 70 minutes in top-route-3), so the rules come off here at once.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Global route: non-default rule taken off $ndr_nets clock nets"

# Incremental passes with overflow allowed
#
# The flow's incremental pass after power recovery stops on the overflow that
# the first pass was allowed to leave, so while the top is routed as a first
# pass, every pass that ends an incremental route allows it too.
if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) && [info commands ::grd_global_route] eq ""} {
  rename ::global_route ::grd_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::grd_global_route {*}$args
  }
}
