# Slew and hold ECO on the routed slice by threshold-voltage swaps
#
# Once extracted, the routed slice misses hold at the fast corner by a few
# picoseconds on three endpoints (first sign-off timing run on slice-route-2),
# and a pin or two end a little over the slew limit at the slow corner
# (slice-signoff-3). The driver of a pin over its slew limit is swapped for
# its faster twin (RVT for LVT, LVT for SLVT), where hold through it has
# room. Then each cell on a failing hold path, the launching flop included,
# is swapped for its slower twin (LVT for SLVT, RVT for LVT). The twins
# share footprint and pins, so the routing stays exactly as it is and only
# the final report and the GDS are made again. A cell is swapped for hold
# only where setup through it has room to spare at the slow corner. Added
# buffers would need a new detailed route, which the router does from
# scratch on this block (two hours, run slice-eco-1).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRD_ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(GRD_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics of the routed slice at both corners
#
# The final report's SPEF is read, not extracted here: extraction puts each
# net's wire in order and drops the router's patches (small M2 and M3
# rectangles at pins), and the database is written again below. ASAP7 has
# one set of extraction rules, so one SPEF serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(GRD_ECO_SPEF)
}

proc timing_summary {label} {
  puts [format "%s: hold fast %.1f ps, setup slow %.1f ps, hold TNS %.1f ps" $label \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -min]]
}
timing_summary "Before ECO"

# Faster twin of a cell, or nothing
proc faster_twin {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match "*$from" $master_name]} {
      set twin [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  return ""
}

# Pins over their slew limit, from the checks' own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

set hold_margin $::env(GRD_ECO_HOLD_MARGIN)
set setup_margin $::env(GRD_ECO_SETUP_MARGIN)
set swap_allowance 20

# Slew repair
#
# The driver of each pin over the limit goes one Vt faster, where hold
# through its output has the margin and the swap's few picoseconds to spare.
set slew_swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  puts "Slew round $round: [llength $pins] pins over the limit"
  if {[llength $pins] == 0} {
    break
  }
  set swaps {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 941 "Slew violator $name is not a pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set twin [faster_twin [[$inst getMaster] getName]]
      if {$twin eq "" || [dict exists $swaps $inst]} {
        continue
      }
      if {[get_property $driver slack_min] < $hold_margin + $swap_allowance} {
        puts "  [$inst getName]: no hold room for a faster twin"
        continue
      }
      dict set swaps $inst $twin
    }
  }
  if {[dict size $swaps] == 0} {
    break
  }
  dict for {inst twin} $swaps {
    puts "  [$inst getName]: [[$inst getMaster] getName] to [$twin getName]"
    $inst swapMaster $twin
    incr slew_swapped
  }
}
puts "Slew swaps: $slew_swapped made, [llength [slew_violators]] pins left over the limit"
timing_summary "After slew repair"

# Slower twin of a cell, or nothing
proc slower_twin {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match "*$from" $master_name]} {
      set twin [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  return ""
}

# Data-path cells of a hold path, from the endpoint back to the launching
# flop, each with its output pin on the path (the first of its pins met)
proc path_cells {path_end} {
  set cells {}
  set seen {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
      break
    }
    if {[lsearch -exact $seen $inst] < 0} {
      lappend seen $inst
      lappend cells [list $inst $pin]
    }
    if {[[$inst getMaster] isSequential]} {
      break
    }
  }
  return $cells
}

# Setup repair
#
# The routed slice can end a little under the setup margin at the slow
# corner (slice-route-5: -0.1 ps before the ECO). Each cell on a failing
# setup path, the capturing flop excepted, is swapped for its faster twin
# where hold through it has room, and each swap is timed once made and
# undone if it lowers the worst setup slack, or takes the worst hold slack
# lower than it was and below its margin.
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set end_count [llength $ends]
  set cells {}
  foreach end $ends {
    lappend cells {*}[path_cells $end]
  }
  set made 0
  set tried {}
  foreach cell $cells {
    lassign $cell inst pin
    if {[dict exists $tried $inst]} {
      continue
    }
    dict set tried $inst 1
    set master [$inst getMaster]
    set twin [faster_twin [$master getName]]
    if {$twin eq "" || [get_property $pin slack_min] < $hold_margin + $swap_allowance} {
      continue
    }
    set before [sta::worst_slack -max -corner slow]
    set hold_before [sta::worst_slack -min -corner fast]
    $inst swapMaster $twin
    if {[sta::worst_slack -min -corner fast] < min($hold_before, $hold_margin)
        || [sta::worst_slack -max -corner slow] < $before} {
      $inst swapMaster $master
      continue
    }
    puts "  [$inst getName]: [$master getName] to [$twin getName]"
    incr made
    incr setup_swaps
  }
  puts "Setup round $round: $end_count endpoints under the setup margin, $made swaps"
  timing_summary "After setup round $round"
  if {$made == 0} {
    break
  }
}
puts "Setup swaps: $setup_swaps made"

# Hold repair
#
# A swap slows a cell by some picoseconds, so a cell is taken only where
# setup through it has that much more than the margin. Slacks are read
# before the swaps of a round. A slower flop also needs more setup time at
# its own D pin, and several swaps can share one path, so each swap is
# timed once made and undone if setup falls below the margin (slice-eco-3).
set swapped 0
set refused 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  set end_count [llength $ends]

  # The path ends are gone once slacks are read, so their cells come first
  set cells {}
  foreach end $ends {
    lappend cells {*}[path_cells $end]
  }
  set swaps {}
  foreach cell $cells {
    lassign $cell inst pin
    set twin [slower_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [dict exists $swaps $inst]} {
      continue
    }
    if {[get_property $pin slack_max] < $setup_margin + $swap_allowance} {
      incr refused
      continue
    }
    dict set swaps $inst $twin
  }
  puts "ECO round $round: $end_count endpoints under the hold margin, [dict size $swaps] candidates"
  set made 0
  dict for {inst twin} $swaps {
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[sta::worst_slack -max -corner slow] < $setup_margin} {
      $inst swapMaster $master
      incr refused
      continue
    }
    puts "  [$inst getName]: [$master getName] to [$twin getName]"
    incr swapped
    incr made
  }
  timing_summary "After round $round"
  if {$made == 0} {
    break
  }
}
puts "Hold swaps: $swapped made, $refused cells left for setup"
timing_summary "After ECO"
if {[sta::worst_slack -max -corner slow] < $setup_margin} {
  utl::error FLW 940 "The ECO took setup below its margin"
}
report_checks -path_delay min -corner fast -group_path_count 3 -format end

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
