# Before the top's global routing: padding, layer adjustments, and the
# capacity of M5 and M6 over the slices
#
# The top flow reads the slice LEF with M1 to M4 blocked only, since the
# global router turns any macro obstruction into a block of the macro's whole
# area, and one on M5 also empties about half the rows of M6 above it
# (probe-grt-2). M5 over each slice is cut to nothing here, except the
# 0.3 um strip at the pin edge. The reserved M6 tracks are modelled by a cut
# of 60% on top of the layer's 25% (64.3% on top of the 16% set below, the
# same 30% of the tracks): a 0.57 um routing cell holds eight or nine M6
# tracks and one or two reserved ones (1.78 on average), and the router then
# gives it one or two (1.74 on average over a whole slice). The complete
# obstruction goes back on before detailed routing.

source [file join [file dirname [info script]] global_route_pre.tcl]

# M2 and M3 at the stock cut again. The slice's deeper cuts serve its pin
# access at 60% utilization; in the top they cost the spine a third of its
# M2 tracks, and the stock cut took the overflow from 22,665 to 14,576
# (top-grt-4).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25

# M6 at a cut of 16%, as the router's own log asks (GRT-0704, once at the
# stock 25% and again at 20%). The clock nets above the leaves may use only
# M6 and M7, so in the spine, where M6 carries no pin access, their
# horizontal runs compete with the long buses for M6 alone: the layer
# assignment after the two-dimensional route left 158 of overflow on M6 at
# the stock cut (top-grt-9a), 97 at 20% (9b). The cut over the slices goes
# up to match (below).
set_global_routing_layer_adjustment M6 0.16

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set pin_strip 0.3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $um}]
  set y1 [expr {double([$box yMin]) / $um}]
  set x2 [expr {double([$box xMax]) / $um}]
  set y2 [expr {double([$box yMax]) / $um}]
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M6 -adjustment 0.643

  # pin edge at the south, or at the north for a mirrored slice
  if {[$inst getOrient] eq "MX"} {
    set m5 [list $x1 $y1 $x2 [expr {$y2 - $pin_strip}]]
  } else {
    set m5 [list $x1 [expr {$y1 + $pin_strip}] $x2 $y2]
  }
  set_global_routing_region_adjustment $m5 -layer M5 -adjustment 1.0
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

# Incremental routes with the overflow allowed
#
# The flow's incremental routes after each repair call global_route without
# its arguments, and the command clears -allow_congestion on every call, so
# they would stop on the overflow that the first route was allowed to leave
# (flow/grd_top/config.mk says why it is allowed).
#
# Repairs after the route with one rip-up pass per incremental route
#
# Each buffer that a repair puts in has its nets routed at once, and the
# router then runs its rip-up and reroute passes over the whole design as
# long as any overflow is left, up to the count of the last global_route
# call (30 after the first route, and the command's default of 50 on each
# incremental call). With the overflow that the first route leaves, each
# buffer took about 5 s and the repair of top-route-4 put in 500 buffers in
# its first 40 minutes: its stack stood in FastRouteCore::mazeRouteMSMD and
# getOverflow2Dmaze under GlobalRouter::updateDirtyRoutes, called from
# makeRepeater. Those passes cannot clear that overflow, which the first
# route's 30 passes left, so after the first route the router makes one
# pass per incremental route.
set ::grd_incremental_passes 1
if {[string match *-allow_congestion* $::env(GLOBAL_ROUTE_ARGS)] && [info commands grd_global_route] eq ""} {
  rename global_route grd_global_route
  proc global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {$incremental && "-congestion_iterations" ni $args} {
      lappend args -congestion_iterations $::grd_incremental_passes
    }
    grd_global_route {*}$args
    if {!$incremental} {
      grt::set_congestion_iterations $::grd_incremental_passes
    }
  }
}

# Legalization after the repairs
#
# The repair after the route buffers the long wires that it finds over the
# slew limit (1,558 buffers in top-grt-10k), and in the spine of column 0
# the legalization that follows found no site for 3 cells within its stock
# window (DPL-0036). The flow's legalizations in this stage search as far as
# the one after the clock tree's hold repair (top_clock_tree_post.tcl).
if {[info commands grd_detailed_placement] eq ""} {
  rename detailed_placement grd_detailed_placement
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {2000 400}
    }
    grd_detailed_placement {*}$args
  }
}
