# Top: clock delays tuned again on the global route's parasitics
#
# Sourced by top_grt_repair.tcl. The clock tree stage (top_clock_tree_post.tcl)
# balances the slice clock pins and the top's registers with the placement's
# estimate; on the route the clock nets above the leaves take M6 and M7
# around the spine of column 0 where those layers are full, and in
# top-grt-11 the slice pins spread over 52.8 ps and the top's registers over
# 186 ps. Here the same measures are taken again on the route's parasitics:
#
#   - delay before each column buffer of the trunk, so that every slice clock
#     pin arrives with the latest of them;
#   - delay at each drive of the top's feeds, at each feed and before each
#     clock gate, so that the registers below arrive at the slices' pins
#     plus the slices' mean insertion, as in the clock tree stage;
#   - delay before each leaf buffer whose core_clk registers arrive early.
#
# Delay cells are added right before the pin or taken off the end of its
# chain (the clock tree stage's cells included). Feeds are not moved up the
# trunk here, since that would change routed nets. Arrivals are read
# without derates, as the slices' insertion in their Liberty views is; the
# caller reads the constraints again afterwards. New nets have no route until
# the incremental route that ends each pass, so within a pass a delay cell
# counts without its short wires. The procedures mirror those of
# top_clock_tree_post.tcl, which work on the placement's estimate.

namespace eval grd_clock {
  variable delay_cell BUFx4_ASAP7_75t_SL
  variable delay_count 0
  variable slow_target 0.0
  variable fast_target 0.0
}

proc grd_clock::slow {pin} {
  get_property $pin arrival_max_rise
}

proc grd_clock::fast {pin} {
  get_property $pin arrival_min_rise
}

proc grd_clock::mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc grd_clock::pin_xy {pin} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $um}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $um}]
}

proc grd_clock::loads {pin} {
  get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"
}

# Register and gate clock pins below a clock pin, through buffers
proc grd_clock::sinks {pin} {
  set sinks {}
  set pending [list $pin]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    foreach load [loads $driver] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] || [get_property $load is_register_clock]} {
        lappend sinks $load
      } elseif {[string match BUF* $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $sinks
}

proc grd_clock::gated_clock {gate} {
  get_pins -of_objects [get_cells -of_objects $gate] -filter "lib_pin_name == GCLK"
}

# The slices' insertion from their Liberty views (min and max clock tree path)
proc grd_clock::slice_insertion {files} {
  foreach path $files {
    if {![string match *grd_slice* [file tail $path]]} {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
      utl::error FLW 962 "No core_clk pin in $path"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set times {}
    foreach {match type value} [regexp -all -inline \
        {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text] {
      dict set times $type $value
    }
    if {[dict size $times] != 2} {
      utl::error FLW 963 "No clock tree path range for core_clk in $path"
    }
    return [list [dict get $times min] [dict get $times max]]
  }
  utl::error FLW 964 "No grd_slice Liberty view among $files"
}

proc grd_clock::slice_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == grd_slice" *] -filter "lib_pin_name == core_clk"
}

proc grd_clock::set_targets {} {
  variable slow_target
  variable fast_target
  set pins [slice_pins]
  lassign [slice_insertion $::env(SLOW_LIB_FILES)] slow_min slow_max
  lassign [slice_insertion $::env(FAST_LIB_FILES)] fast_min fast_max
  set slow_target [expr {[mean [lmap pin $pins {slow $pin}]] + 0.5 * ($slow_min + $slow_max)}]
  set fast_target [expr {[mean [lmap pin $pins {fast $pin}]] + 0.5 * ($fast_min + $fast_max)}]
  puts [format "Clock target on the route: registers at %.1f ps (slow corner), %.1f ps (fast corner)" \
    $slow_target $fast_target]
}

proc grd_clock::delay_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[string match clock_delay_* [get_full_name $cell]]} {
    return $cell
  }
  return ""
}

# The new cell and net keep the names that insert_buffer gives them (the
# name asked for with a number appended): the router's incremental pin
# access knows a cell by the name that it was made with, and stopped on a
# renamed one (DRT-0297).
proc grd_clock::add_delay {pin} {
  variable delay_cell
  variable delay_count
  set name clock_delay_r${delay_count}_
  incr delay_count
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] \
    -load_pins [list $pin] -location [pin_xy $pin] -buffer_name $name -net_name $name
}

# Delay cells added before a pin or taken off its chain while each step
# brings the pin nearer to the wanted change at both corners
proc grd_clock::tune {pin slow_change fast_change} {
  set slow_start [slow $pin]
  set fast_start [fast $pin]
  set slow_stage 20.0
  set fast_stage 12.0
  set steps 0
  while {$steps < 40} {
    incr steps
    set slow_miss [expr {[slow $pin] - $slow_start - $slow_change}]
    set fast_miss [expr {[fast $pin] - $fast_start - $fast_change}]
    set now [expr {max(abs($slow_miss), abs($fast_miss))}]
    set added [expr {max(abs($slow_miss + $slow_stage), abs($fast_miss + $fast_stage))}]
    set last [delay_driver $pin]
    set removed $now
    if {$last ne ""} {
      set input [get_pins -of_objects $last -filter "direction == input"]
      set removed [expr {max(abs($slow_miss - [slow $pin] + [slow $input]), \
        abs($fast_miss - [fast $pin] + [fast $input]))}]
    }
    if {$added < $now && $added <= $removed} {
      set slow_before [slow $pin]
      set fast_before [fast $pin]
      add_delay $pin
      set slow_stage [expr {[slow $pin] - $slow_before}]
      set fast_stage [expr {[fast $pin] - $fast_before}]
    } elseif {$removed < $now} {
      remove_buffers $last
    } else {
      return
    }
  }
}

proc grd_clock::need {pin} {
  variable slow_target
  variable fast_target
  set sinks [sinks $pin]
  list [expr {$slow_target - [mean [lmap sink $sinks {slow $sink}]]}] \
    [expr {$fast_target - [mean [lmap sink $sinks {fast $sink}]]}]
}

# Every slice clock pin to the latest of them, by delay before its column
# buffer (the pins of one column buffer take their mean)
proc grd_clock::balance_slices {} {
  set pins [slice_pins]
  set latest_slow [tcl::mathfunc::max {*}[lmap pin $pins {slow $pin}]]
  set latest_fast [tcl::mathfunc::max {*}[lmap pin $pins {fast $pin}]]
  set columns {}
  foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend columns [get_full_name [get_cells -of_objects $driver]] $pin
  }
  dict for {column column_pins} $columns {
    set slow_need [expr {$latest_slow - [mean [lmap pin $column_pins {slow $pin}]]}]
    set fast_need [expr {$latest_fast - [mean [lmap pin $column_pins {fast $pin}]]}]
    if {$slow_need > 5.0} {
      tune [get_pins $column/A] $slow_need $fast_need
    }
  }
}

# The change before a feed, for a gate feed that of its latest gate
proc grd_clock::feed_need {feed} {
  set name [get_full_name $feed]
  if {[string match core_clk_flops_* $name]} {
    return [need [get_pins $name/Y]]
  }
  lindex [lsort -real -index 0 [lmap gate [sinks [get_pins $name/Y]] {need [gated_clock $gate]}]] 0
}

# The feeds below a drive, through the delay cells before them
proc grd_clock::drive_feeds {drive} {
  set feeds {}
  foreach feed [get_cells -filter "name !~ *_drive" {core_clk_flops_* core_clk_gates_*}] {
    set pin [get_pins [get_full_name $feed]/A]
    while {[delay_driver $pin] ne ""} {
      set pin [get_pins -of_objects [delay_driver $pin] -filter "direction == input"]
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[get_full_name [get_cells -of_objects $driver]] eq [get_full_name $drive]} {
      lappend feeds $feed
    }
  }
  return $feeds
}

# The feeds below a drive share the delay that the earliest of them needs,
# which can also come off the drive's chain when all of them are late.
proc grd_clock::balance_registers {} {
  foreach drive [get_cells -quiet core_clk_drive_*] {
    set feeds [drive_feeds $drive]
    if {[llength $feeds]} {
      set needs [lsort -real -index 0 [lmap feed $feeds {feed_need $feed}]]
      tune [get_pins [get_full_name $drive]/A] {*}[lindex $needs 0]
    }
  }
  foreach feed [get_cells -filter "name !~ *_drive" core_clk_flops_*] {
    set name [get_full_name $feed]
    tune [get_pins $name/A] {*}[need [get_pins $name/Y]]
  }
  foreach feed [get_cells -filter "name !~ *_drive" core_clk_gates_*] {
    set name [get_full_name $feed]
    set gates [sinks [get_pins $name/Y]]
    tune [get_pins $name/A] {*}[feed_need $feed]
    foreach gate $gates {
      tune $gate {*}[need [gated_clock $gate]]
    }
  }
}

# Leaf buffers
#
# Feeds and gates move the mean of everything below them. On the route the
# registers below one feed still spread over up to 86 ps (the distributor's
# gated trees below core_clk_gates_1 at 635 to 671 ps, its registers on
# core_clk_flops_0 at 525 to 579 ps, top-grt-12b), since the nets from a
# tree's first buffer to its leaf buffers take detours of their own. A leaf
# buffer whose registers arrive more than 10 ps before the target at the
# slow corner gets delay before its input; a late one can only lose delay
# cells that stand before it.
proc grd_clock::leaf_buffers {} {
  set leaves {}
  foreach cell [get_cells -filter "ref_name =~ BUF*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[[sta::sta_to_db_pin $output] getNet] eq "NULL"} {
      continue
    }
    set registers {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] \
        -filter "direction == input && is_register_clock"] {
      set clocks [get_property $pin clocks]
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "grd_slice"
          && [llength $clocks] && [get_property [lindex $clocks 0] name] eq "core_clk"} {
        lappend registers $pin
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $cell $registers]
    }
  }
  return $leaves
}

proc grd_clock::balance_leaves {} {
  variable slow_target
  variable fast_target
  set tuned 0
  foreach leaf [leaf_buffers] {
    lassign $leaf cell registers
    set slow_need [expr {$slow_target - [mean [lmap pin $registers {slow $pin}]]}]
    set fast_need [expr {$fast_target - [mean [lmap pin $registers {fast $pin}]]}]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {$slow_need > 10.0 || ($slow_need < -10.0 && [delay_driver $input] ne "")} {
      tune $input $slow_need $fast_need
      incr tuned
    }
  }
  puts "Clock leaves tuned on the route: $tuned"
}

# Incremental route of the new and changed nets, then fresh parasitics
proc grd_clock::route_changes {} {
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental
  log_cmd estimate_parasitics -global_routing
}

proc report_clock_balance {label} {
  set pins [grd_clock::slice_pins]
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "grd_slice"} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_property [lindex $clocks 0] name] eq "core_clk"} {
      lappend registers $pin
    }
  }
  puts "$label (ps; min, mean, max)"
  foreach {name group} [list "slice pins" $pins "top registers" $registers] {
    set slow_times [lmap pin $group {grd_clock::slow $pin}]
    set fast_times [lmap pin $group {grd_clock::fast $pin}]
    puts [format "  %-14s %5d  slow %6.1f %6.1f %6.1f  fast %6.1f %6.1f %6.1f" $name [llength $group] \
      [tcl::mathfunc::min {*}$slow_times] [grd_clock::mean $slow_times] [tcl::mathfunc::max {*}$slow_times] \
      [tcl::mathfunc::min {*}$fast_times] [grd_clock::mean $fast_times] [tcl::mathfunc::max {*}$fast_times]]
  }
}

# Two passes: the slice pins and the registers on the route, an incremental
# route, then the registers and their leaf buffers again on the fresh
# parasitics. The constraints
# are read again at the end, with their derates.
proc grd_balance_on_route {} {
  set_propagated_clock [all_clocks]
  unset_timing_derate
  log_cmd estimate_parasitics -global_routing
  # the timing graph is built before any arrival is read
  report_worst_slack -max
  report_clock_balance "Clock arrivals on the route, before its tuning"
  grd_clock::balance_slices
  grd_clock::set_targets
  grd_clock::balance_registers
  grd_clock::route_changes
  report_clock_balance "Clock arrivals on the route, after the first pass"
  grd_clock::set_targets
  grd_clock::balance_registers
  grd_clock::balance_leaves
  grd_clock::route_changes
  report_clock_balance "Clock arrivals on the route, after the second pass"
  puts "Clock delay on the route: $grd_clock::delay_count cells added,\
    [llength [get_cells -quiet clock_delay_*]] in all"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(GRD_SDC_FILE)
  set_propagated_clock [all_clocks]
}
