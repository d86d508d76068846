# After the clock tree: long leaves split, branches balanced, timing repair

set block [ord::get_db_block]

# Clock gates free to move again
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Long leaves split
#
# The tree builder gave the gated schedule clock one BUFx8 leaf for 18 flops
# spread over 129 um, with 153 ps of clock slew at TT against the limit of 60
# (slice-eco-1). A leaf whose sinks spread over more than 40 um is cut into
# one section for each 40 um of its long side. Each section gets a copy of
# the leaf buffer at its centre, fed from the leaf buffer's own input, so
# its registers see as many stages as their neighbours.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isClocked]
              && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0
      && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves $net
  }
}

set split_span [expr {40 * [$block getDbUnitsPerMicron]}]
set split_leaves {}
foreach net $leaves {
  set sinks {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    } else {
      set driver [$iterm getInst]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height)}]
  if {$span <= $split_span} {
    continue
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sections [expr {int(ceil(double($span) / $split_span))}]
  set sorted [lsort -integer -index $axis $sinks]
  set per_section [expr {int(ceil(double([llength $sorted]) / $sections))}]
  set input_net [[$driver findITerm A] getNet]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $per_section} {
    set group [lrange $sorted $first [expr {$first + $per_section - 1}]]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $input_net
    }
    lappend groups $group
  }
  lappend split_leaves [list $driver $input_net $groups]
}

# Reconnecting by odb leaves the parasitics stale for insert_buffer
estimate_parasitics -placement
set split_buffers 0
set um [$block getDbUnitsPerMicron]
foreach leaf $split_leaves {
  lassign $leaf driver input_net groups
  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {double($sum_x) / [llength $group] / $um}] [expr {double($sum_y) / [llength $group] / $um}]]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets [$input_net getName]] -load_pins $pins \
      -location $centre -buffer_name leaf_split_$split_buffers -net_name leaf_split_net_$split_buffers
    incr split_buffers
  }
}
foreach leaf $split_leaves {
  set driver [lindex $leaf 0]
  set net [[$driver findITerm Y] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "Clock leaves split: [llength $split_leaves], with $split_buffers buffers"

# Registers moved to a nearer sibling leaf
#
# The tree builder clusters each gated clock's registers and can leave one
# register far from the rest of its cluster. In slice-route-5 one BUFx12f
# leaf under u_sorter/g_slot[9] drove six flops within 4 um and one 21 um
# away, next to a sibling leaf buffer; the router took that net over 126 um
# and the pins saw 107 ps of slew at TT. Siblings hang on the same net, so a
# register that moves between them keeps its number of stages. A register
# moves when a sibling's buffer is under half the distance of its own and
# its own is more than 10 um away, and no leaf grows past the largest of its
# siblings as the tree builder made them.
set move_distance [expr {10 * $um}]
set moved_registers 0
set parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  if {$input_net ne "NULL"} {
    dict lappend parents [$input_net getName] $driver
  }
}
proc leaf_registers {driver} {
  set count 0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      incr count
    }
  }
  return $count
}
dict for {parent siblings} $parents {
  if {[llength $siblings] < 2} {
    continue
  }
  set registers {}
  foreach driver $siblings {
    dict set registers $driver [leaf_registers $driver]
  }
  set largest [tcl::mathfunc::max {*}[dict values $registers]]
  foreach driver $siblings {
    set leaf [[$driver findITerm Y] getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    foreach iterm [$leaf getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$iterm isClocked] || [$master isBlock]
          || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set own [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$own <= $move_distance} {
        continue
      }
      set best ""
      set best_distance $own
      foreach sibling $siblings {
        if {$sibling eq $driver || [dict get $registers $sibling] >= $largest} {
          continue
        }
        lassign [[$sibling findITerm Y] getAvgXY] found sibling_x sibling_y
        set distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
        if {$distance < $best_distance} {
          set best $sibling
          set best_distance $distance
        }
      }
      if {$best ne "" && 2 * $best_distance < $own} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        dict incr registers $best
        dict incr registers $driver -1
        incr moved_registers
      }
    }
  }
}
puts "Clock registers moved to a nearer sibling leaf: $moved_registers"
estimate_parasitics -placement

# Branch balance
#
# A branch is what hangs on one load of a tap: a clock gate, the head buffer
# of a region's free registers or an SRAM's buffer. The tree builder gives a
# large gated net one or two levels more than a small one, so branches
# differ by up to 80 ps. Each branch is timed at the slow corner by the mean
# arrival at its registers. A late branch moves up the trunk onto an early
# tap, which skips one or two trunk stages, and an early branch gets pad
# buffers in front of it.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
      lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc input_arrival {iterm} {
  get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each branch keeps the inputs of the trunk buffers above it: tap, row and
# column. A move skips the tap, or the tap and the row buffer. ORFS sources
# this file inside a procedure, so what the procedures below share is
# declared global.
global branches levels early_count pad_delay tolerance best_target pad_ladder pad_count
set_propagated_clock [all_clocks]
set branches {}
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} {
    continue
  }
  set chain [list [$inst findITerm A]]
  for {set level 1} {$level < 3} {incr level} {
    lappend chain [[driver_of [[lindex $chain end] getNet]] findITerm A]
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output ""
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    set sinks [clock_sinks $output]
    if {[llength $sinks]} {
      lappend branches [list $iterm $chain $sinks]
    }
  }
}
set levels [lrepeat [llength $branches] 0]

# insert_buffer names a pad after the load's hierarchy, so the pad is found
# as the new driver of its loads.
proc pad_group {iterms cell name} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set net_option {}
  if {[llength $pins] > 1} {
    set net_option [list -net [get_nets [[[lindex $iterms 0] getNet] getName]]]
  }
  insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
    -location [list [expr {$sum_x / [llength $iterms] / $um}] [expr {$sum_y / [llength $iterms] / $um}]] \
    -buffer_name $name -net_name ${name}_net
  driver_of [[lindex $iterms 0] getNet]
}

# The target needs the fewest changes, a pad counting one and a move as
# many as the stages it skips. A move is judged by the arrival at the input
# of the buffer that its early tap would stand in for.
set pad_delay 30.0
set tolerance 10.0
proc plan_levels {} {
  global branches levels pad_delay tolerance best_target
  set means {}
  foreach branch $branches level $levels {
    lassign $branch iterm chain sinks
    set input [input_arrival $iterm]
    set mean [mean_arrival $sinks]
    set options [list [list $level $mean]]
    for {set next [expr {$level + 1}]} {$next <= 2} {incr next} {
      lappend options [list $next [expr {$mean - $input + [input_arrival [lindex $chain [expr {$next - 1}]]]}]]
    }
    lappend means $options
  }
  set lowest [tcl::mathfunc::min {*}[lmap options $means {lindex $options end 1}]]
  set highest [tcl::mathfunc::max {*}[lmap options $means {lindex $options 0 1}]]
  set best_cost ""
  for {set target [expr {int($lowest)}]} {$target <= $highest} {incr target} {
    set cost 0
    set plan {}
    foreach options $means level $levels {
      set choice ""
      foreach option $options {
        lassign $option next mean
        if {$mean <= $target + $tolerance} {
          set changes [expr {$next - $level + max(0, round(($target - $mean) / $pad_delay))}]
          if {$choice eq "" || $changes < [lindex $choice 1]} {
            set choice [list $next $changes]
          }
        }
      }
      if {$choice eq ""} {
        set cost ""
        break
      }
      lappend plan [lindex $choice 0]
      incr cost [lindex $choice 1]
    }
    if {$cost ne "" && ($best_cost eq "" || $cost < $best_cost)} {
      set best_cost $cost
      set best_target $target
      set best_plan $plan
    }
  }
  if {$best_cost eq ""} {
    utl::error FLW 932 "No common target for the clock branches"
  }
  return $best_plan
}

# Moves
#
# An early tap is a BUFx16f beside the trunk buffer it stands in for, fed
# from that buffer's input net, and takes up to eight branches. Loading the
# trunk net with the long wires to the gates would delay every tap below
# it.
proc move_branches {moves} {
  global branches levels early_count
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set groups {}
  foreach index $moves {
    lassign [lindex $branches $index] iterm chain
    set skipped [[lindex $chain [lindex $levels $index]] getInst]
    dict lappend groups [$skipped getName] $index
  }
  set early_taps {}
  set old_drivers {}
  dict for {skipped_name indices} $groups {
    set skipped [$block findInst $skipped_name]
    set feed [[$skipped findITerm A] getNet]
    set feed_name [$feed getName]
    set beside [$skipped getLocation]
    set indices [lsort -command [list apply {{a b} {
      global branches
      expr {[lindex [[lindex $branches $a 0] getAvgXY] 1] - [lindex [[lindex $branches $b 0] getAvgXY] 1]}}}] $indices]
    set count [expr {int(ceil([llength $indices] / 8.0))}]
    set size [expr {int(ceil(double([llength $indices]) / $count))}]
    for {set first 0} {$first < [llength $indices]} {incr first $size} {
      set pins {}
      foreach index [lrange $indices $first [expr {$first + $size - 1}]] {
        set iterm [lindex $branches $index 0]
        lappend old_drivers [driver_of [$iterm getNet]]
        $iterm disconnect
        $iterm connect $feed
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      lappend early_taps [list $feed_name $pins $beside]
    }
  }

  # Reconnecting by odb leaves the parasitics stale for insert_buffer
  estimate_parasitics -placement
  foreach early $early_taps {
    lassign $early feed_name pins beside
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets $feed_name] -load_pins $pins \
      -location [list [expr {double([lindex $beside 0]) / $um}] [expr {double([lindex $beside 1]) / $um}]] \
      -buffer_name clock_early_$early_count -net_name clock_early_${early_count}_net
    incr early_count
  }

  # Taps and early taps left without loads
  foreach inst [lsort -unique $old_drivers] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# The moves shift the trunk a little, so a second round plans again from
# the new timing.
set early_count 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set moves {}
  set index 0
  foreach next [plan_levels] {
    if {$next > [lindex $levels $index]} {
      lset levels $index $next
      lappend moves $index
    }
    incr index
  }
  if {![llength $moves]} {
    break
  }
  move_branches $moves
}

# Pads
#
# A branch still late after its moves raises the target. The branches of
# one tap that need as many pads share them, a pad driving up to eight
# clock gates, so its size follows its loads.
estimate_parasitics -placement
set means [lmap branch $branches {mean_arrival [lindex $branch 2]}]
set best_target [expr {max($best_target, [tcl::mathfunc::max {*}$means] - $tolerance)}]
set pad_ladder {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set keys {}
for {set index 0} {$index < [llength $branches]} {incr index} {
  set needed [expr {max(0, int(floor(($best_target - [lindex $means $index] + 5.0) / $pad_delay)))}]
  dict lappend keys [list [[driver_of [[lindex $branches $index 0] getNet]] getName] $needed] $index
}
set pad_count 0
set pad_groups {}
dict for {key indices} $keys {
  set iterms [lmap index $indices {lindex $branches $index 0}]
  set first_cell [expr {[llength $iterms] == 1 ? 1 : ([llength $iterms] < 4 ? 2 : 3)}]
  set pad_insts {}
  for {set pad 0} {$pad < [lindex $key 1]} {incr pad} {
    lappend pad_insts [pad_group $iterms [lindex $pad_ladder $first_cell] clock_pad_$pad_count]
    incr pad_count
  }
  lappend pad_groups [list $indices $first_cell $pad_insts]
}

# Pads trimmed along the ladder, a step of about 5 ps a pad and round. A
# group early by more than 10 ps gets one more pad, and a late one whose
# pads are all at the fast end loses the pad next to its branches.
# Swapping a master leaves the parasitics stale for insert_buffer, so each
# round inserts first and swaps after.
proc trim_pads {pad_groups} {
  global branches best_target pad_ladder pad_count
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set errors {}
    foreach group $pad_groups {
      set sum 0.0
      foreach index [lindex $group 0] {
        set sum [expr {$sum + [mean_arrival [lindex $branches $index 2]] - $best_target}]
      }
      lappend errors [expr {$sum / [llength [lindex $group 0]]}]
    }
    set changed 0
    for {set index 0} {$index < [llength $pad_groups]} {incr index} {
      lassign [lindex $pad_groups $index] indices first_cell pad_insts
      if {[lindex $errors $index] < -10.0} {
        set iterms [lmap branch_index $indices {lindex $branches $branch_index 0}]
        lappend pad_insts [pad_group $iterms [lindex $pad_ladder $first_cell] clock_pad_$pad_count]
        lset pad_groups $index [list $indices $first_cell $pad_insts]
        lset errors $index 0.0
        incr pad_count
        incr changed
      }
    }
    for {set index 0} {$index < [llength $pad_groups]} {incr index} {
      set error [lindex $errors $index]
      lassign [lindex $pad_groups $index] indices first_cell pad_insts
      if {abs($error) < 4.0 || ![llength $pad_insts]} {
        continue
      }
      set step [expr {$error > 0 ? 1 : -1}]
      set steps [expr {min([llength $pad_insts], max(1, int(abs($error) / 5.0)))}]
      foreach inst $pad_insts {
        if {$steps == 0} {
          break
        }
        set next [expr {[lsearch -exact $pad_ladder [[$inst getMaster] getName]] + $step}]
        if {$next < 0 || $next >= [llength $pad_ladder]} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $pad_ladder $next]]
        incr steps -1
        incr changed
      }
      if {$steps > 0 && $error > 10.0} {
        set pad [lindex $pad_insts end]
        set pad_output [[$pad findITerm Y] getNet]
        set pad_input [[$pad findITerm A] getNet]
        set iterms [lmap branch_index $indices {lindex $branches $branch_index 0}]
        foreach iterm $iterms {
          $iterm disconnect
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_output
        foreach iterm $iterms {
          $iterm connect $pad_input
        }
        lset pad_groups $index [list $indices $first_cell [lrange $pad_insts 0 end-1]]
        incr pad_count -1
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
}

# Shared pads first, then a pad of its own for each branch still early
trim_pads $pad_groups
set single_groups {}
for {set index 0} {$index < [llength $branches]} {incr index} {
  lappend single_groups [list [list $index] 1 {}]
}
trim_pads $single_groups

estimate_parasitics -placement
set errors [lmap branch $branches {expr {[mean_arrival [lindex $branch 2]] - $best_target}}]
puts [format "Clock branches: %d, target %.0f ps, %d early taps, %d pads, branch means %+.1f to %+.1f ps" \
  [llength $branches] $best_target $early_count $pad_count \
  [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]

# Constraints again, now with the tree, so the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(GRD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

source $::env(KIT_DIR)/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
