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
