# After the top's clock tree: long leaves split, the top's registers
# delayed to the slices' insertion, then timing repair

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block um delay_cell delay_cells slow_target fast_target
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# Arrivals without derates
#
# Clock arrivals are compared here without derates, as the slices' insertion
# in their Liberty views is. With both corners loaded, the late arrival at a
# pin is the slow corner's and the early one the fast corner's.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

proc slow {pin} {
  get_property $pin arrival_max_rise
}

proc fast {pin} {
  get_property $pin arrival_min_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc pin_xy {pin} {
  global um
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $um}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $um}]
}

proc loads {pin} {
  get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"
}

# Register and gate clock pins below a clock pin
#
# The walk goes through buffers and passes over the tree builder's dummy
# loads, whose outputs are left open.
proc clock_sinks {pin} {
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

# New buffers get a number appended to their name, so each is renamed to
# the plain name and its output net to the name with _net, as in the pre
# script.
proc add_buffer {name cell loads xy} {
  global block
  set inst [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] \
    -load_pins $loads -location $xy -buffer_name $name -net_name ${name}_net]
  set db_inst [sta::sta_to_db_inst $inst]
  $db_inst rename $name
  [[$db_inst findITerm Y] getNet] rename ${name}_net
  return $name
}

# Gated trees in one level
#
# The tree builder gives each net below a clock gate or a feed an H-tree: a
# buffer at the net's driver, one or two levels of branch buffers, then the
# leaf buffers at the register groups. Each of the distributor's 16 entries
# spreads its 85 registers over the whole spine of column 0 (x = 0 to
# 131 um), so each entry's branch nets ran along the spine on M6, the global
# router's clock layers, and the vertical legs of all 16 trees met at the
# same few x on M7. In top-grt-8d's route guides, the clock nets above the
# leaves held 39% of the M6 guides in the 907 routing cells with nine or
# more M6 guides, and 80% of the M7 guides in the 25 cells with eight or
# more M7 guides, most of them in and beside the spine of column 0.
# The branch buffers are taken out here, so the first buffer drives the
# leaf buffers itself over one net, which crosses a cut of the spine about
# once. A tree whose first buffer would then drive more than 16 leaf
# buffers keeps its levels. The leaves, and the delay added below, are
# unchanged.
proc clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc output_net {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    return NULL
  }
  $output getNet
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A branch buffer drives only buffers that drive something
proc branch_buffer {inst} {
  set net [output_net $inst]
  if {![clock_buffer $inst] || $net eq "NULL" || ![llength [input_loads $net]]} {
    return 0
  }
  foreach load [input_loads $net] {
    set cell [$load getInst]
    if {![clock_buffer $cell] || [output_net $cell] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# The inputs below a net's branch buffers, and those buffers
proc leaves_below {net} {
  set leaves {}
  set branches {}
  foreach load [input_loads $net] {
    set cell [$load getInst]
    if {[branch_buffer $cell]} {
      lassign [leaves_below [output_net $cell]] cell_leaves cell_branches
      set leaves [concat $leaves $cell_leaves]
      set branches [concat $branches [list $cell] $cell_branches]
    } else {
      lappend leaves $load
    }
  }
  list $leaves $branches
}

set tree_tops {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_tops [[$inst findITerm GCLK] getNet]
  } elseif {[regexp {^core_clk_(flops|gates)_} [$inst getName]]
             && ![string match *_drive [$inst getName]]} {
    lappend tree_tops [output_net $inst]
  }
}
set flat_trees 0
set flat_buffers 0
set deep_trees 0
foreach top $tree_tops {
  if {$top eq "NULL"} {
    continue
  }
  set loads [input_loads $top]
  set first_net $top
  if {[llength $loads] == 1 && [clock_buffer [[lindex $loads 0] getInst]]} {
    set first_net [output_net [[lindex $loads 0] getInst]]
  }
  if {$first_net eq "NULL"} {
    continue
  }
  lassign [leaves_below $first_net] leaves branches
  if {![llength $branches]} {
    continue
  }
  if {[llength $leaves] > 16} {
    incr deep_trees
    continue
  }
  foreach leaf $leaves {
    $leaf disconnect
    $leaf connect $first_net
  }
  foreach cell $branches {
    set net [output_net $cell]
    odb::dbInst_destroy $cell
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  incr flat_trees
  incr flat_buffers [llength $branches]
}
puts "Clock trees in one level: $flat_trees, $flat_buffers branch buffers taken out; $deep_trees trees keep their levels"
estimate_parasitics -placement

# Long leaves split
#
# The tree builder leaves some leaf nets with a driver far from its sinks or
# with sinks far apart, such as a distributor entry's clock driven from
# 30 um away (69 ps of clock slew at TT, against sign-off's 60). Slew is read
# here at the slow corner, which is never below TT. A leaf over the limit
# keeps the group of sinks nearest its driver if that group lies within
# 30 um, and every other group of at most 30 um gets a copy of the driver
# at its centre. The copy takes its input from the driver's input net,
# so its registers are not a stage later. A feed of the trunk is not
# copied, since a copy would miss the delay added before the feed later, so
# its far groups get a buffer of their own.
set slew_limit 55.0
set group_span 30.0

source [file join [file dirname [info script]] top_clock_groups.tcl]

set sink_pins [concat [get_pins -of_objects [all_registers] -filter "is_register_clock"] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]]
set leaf_nets {}
foreach pin $sink_pins {
  if {[get_property $pin slew_max] > $slew_limit} {
    set net [get_nets -of_objects $pin]
    dict set leaf_nets [get_full_name $net] $net
  }
}
set split_buffers 0
foreach net [dict values $leaf_nets] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [pin_xy $driver] driver_x driver_y
  set driver_cell [get_cells -of_objects $driver]
  set copy_cell BUFx4_ASAP7_75t_L
  set parent NULL
  if {[string match BUF* [get_property $driver_cell ref_name]]
      && ![string match core_clk_* [get_full_name $driver_cell]]} {
    set copy_cell [get_property $driver_cell ref_name]
    set parent [[sta::sta_to_db_pin [get_pins -of_objects $driver_cell -filter "direction == input"]] getNet]
  }
  set sinks [lmap pin [get_pins -of_objects $net -filter "direction == input"] {concat [pin_xy $pin] [list $pin]}]
  set groups {}
  foreach group [split_groups $sinks $group_span] {
    set x [mean [lmap sink $group {lindex $sink 0}]]
    set y [mean [lmap sink $group {lindex $sink 1}]]
    lappend groups [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [lmap sink $group {lindex $sink 2}]]
  }
  set groups [lsort -real -index 0 $groups]
  if {[lindex $groups 0 0] <= $group_span} {
    set groups [lrange $groups 1 end]
  }
  foreach group $groups {
    lassign $group distance x y pins
    set copy [add_buffer clock_leaf_$split_buffers $copy_cell $pins [list $x $y]]
    if {$parent ne "NULL"} {
      set input [[sta::sta_to_db_inst [get_cells $copy]] findITerm A]
      $input disconnect
      $input connect $parent
    }
    incr split_buffers
  }
}
puts "Clock leaves split: [dict size $leaf_nets], with $split_buffers buffers"

# The copies were joined to their input nets in the database, and the
# parasitics of those nets follow only when they are estimated again.
estimate_parasitics -placement

# Target from the slices
#
# A slice's registers see its clock pin's arrival plus its own insertion,
# which its Liberty view gives as the range of the clock tree paths from
# the pin. The middle of that range, added to the mean arrival at the eight
# slice pins, is the arrival that every register of the top must meet, at
# each corner.
proc slice_insertion {files} {
  foreach path $files {
    if {![string match *grd_slice* [file tail $path]]} {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
      utl::error FLW 955 "No core_clk pin in $path"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set times {}
    foreach {match type value} [regexp -all -inline \
        {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text] {
      dict set times $type $value
    }
    if {[dict size $times] != 2} {
      utl::error FLW 956 "No clock tree path range for core_clk in $path"
    }
    if {[dict get $times min] == 0} {
      utl::warn FLW 957 "The slice view $path has no clock tree (its shortest clock tree path is 0)"
    }
    return [list [dict get $times min] [dict get $times max]]
  }
  utl::error FLW 958 "No grd_slice Liberty view among $files"
}

set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == grd_slice" *] -filter "lib_pin_name == core_clk"]
lassign [slice_insertion $::env(SLOW_LIB_FILES)] slow_min slow_max
lassign [slice_insertion $::env(FAST_LIB_FILES)] fast_min fast_max
set slow_target [expr {[mean [lmap pin $slice_pins {slow $pin}]] + 0.5 * ($slow_min + $slow_max)}]
set fast_target [expr {[mean [lmap pin $slice_pins {fast $pin}]] + 0.5 * ($fast_min + $fast_max)}]
puts [format "Clock target: slice pins at %.1f ps, insertion %.1f to %.1f ps, registers at %.1f ps (slow corner)" \
  [mean [lmap pin $slice_pins {slow $pin}]] $slow_min $slow_max $slow_target]
puts [format "Clock target: slice pins at %.1f ps, insertion %.1f to %.1f ps, registers at %.1f ps (fast corner)" \
  [mean [lmap pin $slice_pins {fast $pin}]] $fast_min $fast_max $fast_target]

# Delay before a pin
#
# Delay cells are added right before the pin, or taken off the end of its
# chain, while each step brings the pin's arrival nearer to the wanted
# change at both corners, judged by the larger of the two misses. SLVT
# BUFx4 cells are used because their delay falls from the slow to the fast
# corner by 0.62, near the 0.61 of the slices' insertion. A chain of LVT
# BUFx2 fell by 0.52 and left the top's registers early at the fast corner.
set delay_cell BUFx4_ASAP7_75t_SL
set delay_cells 0

proc delay_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[string match clock_delay_* [get_full_name $cell]]} {
    return $cell
  }
  return ""
}

proc tune_delay {pin slow_change fast_change} {
  global delay_cell delay_cells
  set slow_start [slow $pin]
  set fast_start [fast $pin]
  set slow_stage 20.0
  set fast_stage 12.0
  set xy [pin_xy $pin]
  while {1} {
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
      add_buffer clock_delay_$delay_cells $delay_cell [list $pin] $xy
      incr delay_cells
      set slow_stage [expr {[slow $pin] - $slow_before}]
      set fast_stage [expr {[fast $pin] - $fast_before}]
    } elseif {$removed < $now} {
      remove_buffers $last
    } else {
      return
    }
  }
}

# The change that the registers below a clock pin need at each corner
proc need {pin} {
  global slow_target fast_target
  set sinks [clock_sinks $pin]
  list [expr {$slow_target - [mean [lmap sink $sinks {slow $sink}]]}] \
    [expr {$fast_target - [mean [lmap sink $sinks {fast $sink}]]}]
}

proc gated_clock {gate} {
  get_pins -of_objects [get_cells -of_objects $gate] -filter "lib_pin_name == GCLK"
}

# Drives, feeds and gates
#
# The feeds below one drive share the delay that the earliest of them needs,
# added at the drive, so paths between their registers see it on their
# common clock path. Plain registers then get the rest at their feed. The
# clock gates on one feed share the delay that the earliest of them needs,
# added at the feed, and each gate then gets the rest before its clock pin.
# A feed whose registers arrive after the target even without delay is first
# moved one stage up the trunk, from its drive's output to the drive's input.
# Drives are tuned once. After legalization every feed and gate is tuned
# once more against fresh parasitics, which can also take cells off a chain.
proc move_up {feed} {
  set tap [get_cells -quiet ${feed}_drive]
  if {![llength $tap]} {
    set tap [get_cells $feed]
  }
  set input [get_pins -of_objects $tap -filter "direction == input"]
  set column [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  set upper [[sta::sta_to_db_pin [get_pins -of_objects $column -filter "direction == input"]] getNet]
  set input [sta::sta_to_db_pin $input]
  $input disconnect
  $input connect $upper
  estimate_parasitics -placement
  puts "Clock feed $feed moved up to [$upper getName]"
}

# The change that a feed's registers need before the feed, for a gate feed
# that of its latest gate
proc feed_need {feed} {
  set name [get_full_name $feed]
  if {[string match core_clk_flops_* $name]} {
    return [need [get_pins $name/Y]]
  }
  lindex [lsort -real -index 0 [lmap gate [clock_sinks [get_pins $name/Y]] {need [gated_clock $gate]}]] 0
}

proc drive_feeds {drive} {
  set feeds {}
  foreach feed [get_cells -filter "name !~ *_drive" {core_clk_flops_* core_clk_gates_*}] {
    set pin [get_pins [get_full_name $feed]/A]
    for {set step 0} {$step < 100} {incr step} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      if {![string match clock_delay_* [get_full_name $driver]]} {
        break
      }
      set pin [get_pins -of_objects $driver -filter "direction == input"]
    }
    if {[get_full_name $driver] eq [get_full_name $drive]} {
      lappend feeds $feed
    }
  }
  return $feeds
}

proc balance {first} {
  if {$first} {
    foreach drive [get_cells core_clk_drive_*] {
      set feeds [drive_feeds $drive]
      if {[llength $feeds]} {
        set needs [lsort -real -index 0 [lmap feed $feeds {feed_need $feed}]]
        tune_delay [get_pins [get_full_name $drive]/A] {*}[lindex $needs 0]
      }
    }
  }
  foreach feed [get_cells -filter "name !~ *_drive" core_clk_flops_*] {
    set name [get_full_name $feed]
    if {$first && [lindex [need [get_pins $name/Y]] 0] < -10.0} {
      move_up $name
    }
    tune_delay [get_pins $name/A] {*}[need [get_pins $name/Y]]
  }
  foreach feed [get_cells -filter "name !~ *_drive" core_clk_gates_*] {
    set name [get_full_name $feed]
    set gates [clock_sinks [get_pins $name/Y]]
    if {$first} {
      if {[lindex [feed_need $feed] 0] < -10.0} {
        move_up $name
      }
      tune_delay [get_pins $name/A] {*}[feed_need $feed]
    }
    foreach gate $gates {
      tune_delay $gate {*}[need [gated_clock $gate]]
    }
  }
}

source $::env(KIT_DIR)/padding.tcl
foreach first {1 0} {
  balance $first
  detailed_placement
  estimate_parasitics -placement
}
set delay_count [llength [get_cells -quiet clock_delay_*]]
puts "Clock delay: $delay_count $delay_cell cells"

# Clock cells held
#
# The delay and split cells stay where they are, so the repair's
# legalization below moves the cells around them instead.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(delay|leaf)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Clock report
proc spread {label pins} {
  set slow_times [lmap pin $pins {slow $pin}]
  set fast_times [lmap pin $pins {fast $pin}]
  puts [format "  %-16s %5d  slow %6.1f %6.1f %6.1f  fast %6.1f %6.1f %6.1f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$slow_times] [mean $slow_times] [tcl::mathfunc::max {*}$slow_times] \
    [tcl::mathfunc::min {*}$fast_times] [mean $fast_times] [tcl::mathfunc::max {*}$fast_times]]
}
puts [format "Clock arrivals (ps; min, mean, max), targets %.1f (slow) and %.1f (fast)" $slow_target $fast_target]
spread "slice pins" $slice_pins
set registers {}
foreach feed [get_cells -filter "name !~ *_drive" {core_clk_flops_* core_clk_gates_*}] {
  set name [get_full_name $feed]
  set sinks [clock_sinks [get_pins $name/Y]]
  if {[string match *gates* $name]} {
    set sinks [concat {*}[lmap gate $sinks {clock_sinks [gated_clock $gate]}]]
  }
  spread [string range $name 9 end] $sinks
  set registers [concat $registers $sinks]
}
spread "top registers" $registers
set slews [lmap pin $sink_pins {get_property $pin slew_max}]
set over [llength [lmap slew $slews {if {$slew <= $slew_limit} continue; set slew}]]
puts [format "Clock slew: worst %.1f ps at the slow corner, %d clock pins over %.0f ps" \
  [tcl::mathfunc::max {*}$slews] $over $slew_limit]

# Constraints again, now with the tree, so the port budgets count from the
# registers' mean clock arrival
#
# The resizer stops at 20% of the instances by default, which the top
# reached in top-cts-1 (RSZ-0060), so the limit is raised.
set ::clock_tree_built 1
read_sdc $::env(GRD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 60

# The hold buffers crowd the west end of the spine and the west margin, where
# the stock search window of 27 um found no room for 90 of them (top-cts-5).
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
