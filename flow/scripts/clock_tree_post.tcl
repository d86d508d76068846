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
