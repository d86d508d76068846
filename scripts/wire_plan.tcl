# Top nets across vertical cuts, by function, on a placed top
#
#   GRD_WIRE_ODB=.../3_place.odb GRD_WIRE_REPORT=out.txt openroad -no_init -exit scripts/wire_plan.tcl
#
# A net crosses a cut when its pins lie on both sides of it. Each net is given
# the function of the first pattern below that matches its name, its driver's
# name or a load's name. A net that matches none is counted as "other" and
# listed, so that a renamed bus shows up instead of vanishing.

read_db $::env(GRD_WIRE_ODB)
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set report [open $::env(GRD_WIRE_REPORT) w]

# Functions, in order of precedence
set functions {
  clock     {}
  scan      {scan_in scan_out scan_en test_mode chain}
  reset     {reset_ rst_n rst_sync core_ready}
  patch     {gen_node u_node patch_out node_data node_valid node_first node_last merge_ u_east_port patch_}
  answers   {u_answer rb_ack rb_rdata half_ack half_rdata}
  requests  {u_bus_column column_rb rb_valid rb_we rb_addr rb_wdata u_reg_core}
  status    {u_status st_closed st_pending st_ready st_last st_tile column_candidate column_tile column_index
             column_ready column_last column_closed column_count half_ finalist}
  grants    {u_grant grant epoch_done u_finished epoch_finished}
  returns   {u_return slot_return retire overflow column_slot column_overflow middle_return}
  records   {u_record u_west_port u_distributor beat in_valid in_kind in_epoch in_u in_v in_sample
             column_valid column_input column_beat spine_valid spine_beat middle_valid middle_beat rec_}
}

proc net_function {net} {
  global functions
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set names [list [$net getName]]
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  foreach {function patterns} $functions {
    foreach pattern $patterns {
      foreach name $names {
        if {[string first $pattern $name] >= 0} {
          return $function
        }
      }
    }
  }
  return other
}

# Pin extent of every signal net
set extents {}
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  if {$high - $low < 10 * $um} {
    continue
  }
  set function [net_function $net]
  lappend extents [list $function $low $high]
  if {$function eq "other"} {
    lappend others [$net getName]
  }
}

# Cuts: the middle of each slice column and of each channel
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grd_slice" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
set cuts {}
for {set c 0} {$c < [llength $columns]} {incr c} {
  lassign [lindex $columns $c] left right
  lappend cuts [expr {($left + $right) / 2}]
  if {$c + 1 < [llength $columns]} {
    lappend cuts [expr {($right + [lindex $columns [expr {$c + 1}] 0]) / 2}]
  }
}

set names {}
foreach {function patterns} $functions {
  lappend names $function
}
lappend names other

puts $report [format "%-10s %s" "cut x (um)" [join [lmap cut $cuts {format %7.1f [expr {double($cut) / $um}]}] ""]]
foreach function $names {
  set counts {}
  foreach cut $cuts {
    set count 0
    foreach extent $extents {
      lassign $extent name low high
      if {$name eq $function && $low < $cut && $high > $cut} {
        incr count
      }
    }
    lappend counts $count
  }
  puts $report [format "%-10s %s" $function [join [lmap count $counts {format %7d $count}] ""]]
}
set totals {}
foreach cut $cuts {
  set count 0
  foreach extent $extents {
    lassign $extent name low high
    if {$low < $cut && $high > $cut} {
      incr count
    }
  }
  lappend totals $count
}
puts $report [format "%-10s %s" total [join [lmap count $totals {format %7d $count}] ""]]
puts $report "nets longer than 10 um without a function: [llength $others]"
foreach name [lrange [lsort $others] 0 39] {
  puts $report "  $name"
}
close $report
