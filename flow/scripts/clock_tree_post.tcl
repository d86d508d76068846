# After the clock tree: SRAM clocks on the register tree, then timing repair

set block [ord::get_db_block]

# SRAM clock pins onto the nearest leaf net
#
# A leaf net is one driven by a clock buffer whose loads include registers.
# Each SRAM takes the leaf of the ungated register tree (core_clk_regs)
# whose driver is nearest its clock pin, so it is clocked with the flops
# around it. Leaves of the tree that feeds the clock gates arrive about
# 150 ps earlier (slice-cts-1), so they serve only if there is no other.
set leaves {}
set register_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isClocked]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0
      && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net {*}[$driver getLocation]]
    if {[string match *core_clk_regs* [$net getName]]} {
      lappend register_leaves [list $net {*}[$driver getLocation]]
    }
  }
}
set all_leaves $leaves
if {[llength $register_leaves]} {
  set leaves $register_leaves
}
if {[llength $::grd_sram_clocks] && ![llength $leaves]} {
  utl::error FLW 931 "No leaf clock net to take the SRAM clocks"
}

foreach entry $::grd_sram_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "SRAM clock %s/%s on %s, %.1f um from its driver" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Long leaves split
#
# The tree builder gave the gated schedule clock one BUFx8 leaf for 18 flops
# spread over 129 um, with 153 ps of clock slew at TT against the limit of 60
# (slice-eco-1). A leaf whose sinks spread over more than 40 um now gets one
# BUFx4 for each 40 um of its long side, each driving the sinks of its
# section from their centre.
set split_span [expr {40 * [$block getDbUnitsPerMicron]}]
set split_leaves 0
set split_buffers 0
estimate_parasitics -placement
foreach entry $all_leaves {
  set net [lindex $entry 0]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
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
  incr split_leaves
  for {set first 0} {$first < [llength $sorted]} {incr first $per_section} {
    set group [lrange $sorted $first [expr {$first + $per_section - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set um [$block getDbUnitsPerMicron]
    set centre [list [expr {double($sum_x) / [llength $group] / $um}] [expr {double($sum_y) / [llength $group] / $um}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
      -location $centre -buffer_name leaf_split_$split_buffers -net_name leaf_split_net_$split_buffers
    incr split_buffers
  }
}
puts "Clock leaves split: $split_leaves, with $split_buffers buffers"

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
