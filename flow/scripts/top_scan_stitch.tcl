# Scan chains of the top, stitched by location after the wire plan
#
# As the slice's stitching (scan_stitch.tcl): SCAN_CHAINS pairs a clock port
# with a chain number, the scan flops of each clock are split by x into its
# chains, and the flops of one clock branch stay together. Inside a branch
# the order differs. The slice's horizontal stripes, 5.4 um high across a
# third of the block, linked the band registers in one channel to those at
# the same height in the next channel, 130 um over the slice between them on
# the reserved M6 tracks that the band's own bits use; nets into a scan input
# carried a fifth of top-grt-7's overflow. Here a branch is cut into regions:
# each margin and channel, and the spine and rows over each slice column.
# The chain walks the regions by their distance from its pins, up one
# channel and down the next, and along each column's spine in x, so a hop
# leaves its region only once per region.

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

source [file join [file dirname [info script]] top_strips.tcl]

# Flops of one branch in region order: regions by the distance of their
# mean x from the pins, a channel or margin walked in y (alternately up and
# down), a slice column's spine walked in x (alternately east and west)
proc region_order {flops pin_x strips column_edges um} {
  set regions {}
  foreach flop $flops {
    set x [expr {round([lindex $flop 0] * $um)}]
    set s [strip_of $strips $x]
    if {$s >= 0} {
      dict lappend regions "strip $s" $flop
    } else {
      set column 0
      for {set c 0} {$c < [llength $column_edges]} {incr c} {
        if {$x >= [lindex $column_edges $c 0]} {
          set column $c
        }
      }
      dict lappend regions "column $column" $flop
    }
  }
  set keyed {}
  dict for {region region_flops} $regions {
    set sum 0.0
    foreach flop $region_flops {
      set sum [expr {$sum + [lindex $flop 0]}]
    }
    lappend keyed [list [expr {abs($sum / [llength $region_flops] - $pin_x)}] $region $region_flops]
  }
  set order {}
  set forward 1
  foreach entry [lsort -real -index 0 $keyed] {
    lassign $entry distance region region_flops
    set index [expr {[lindex $region 0] eq "strip" ? 1 : 0}]
    set sorted [lsort -real -index $index $region_flops]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

# Scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {$clock eq ""} {
    utl::error FLW 921 "Scan flop [$inst getName] has no clock from a port"
  }
  set box [$inst getBBox]
  dict lappend by_clock $clock [list [expr {double([$box xMin]) / $um}] [expr {double([$box yMin]) / $um}] $inst \
    [$clock_net getName]]
}

set chains {}
foreach {clock chain} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $chain
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains $clock]} {
    utl::error FLW 922 "Scan flops on $clock, which has no chain"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"

dict for {clock numbers} $chains {
  set flops [lsort -real -index 0 [dict get $by_clock $clock]]
  set count [llength $numbers]
  set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]

  foreach number $numbers {
    set members [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]

    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set pin_x [expr {double([[[lindex [$scan_in getBPins] 0] getBBox] xMin]) / $um}]

    # Flops of one clock branch (one clock net before the tree) stay
    # together. A link between two branches needs hold buffers for their
    # skew, and in location order alone such links made most of the top's
    # 12,000 hold buffers (top-cts-5). Branches go in order of their mean
    # distance from the pins, each in stripes.
    set branches {}
    foreach flop $members {
      dict lappend branches [lindex $flop 3] $flop
    }
    set keyed {}
    dict for {branch branch_flops} $branches {
      set sum 0.0
      foreach flop $branch_flops {
        set sum [expr {$sum + [lindex $flop 0]}]
      }
      lappend keyed [list [expr {abs($sum / [llength $branch_flops] - $pin_x)}] $branch_flops]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
      lappend order {*}[region_order [lindex $entry 1] $pin_x $strips $column_edges $um]
    }

    # scan_in to the first SI, each QN to the next SI
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$number"]
      $scan_in connect $previous
    }
    set index 0
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${number}_$index"]
        $output connect $previous
      }
      incr index
    }

    # Last QN to scan_out, in place of the RTL's tie
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
      set iterms [$tied getITerms]
      if {[llength $iterms] == 1
          && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous

    set first [[lindex $order 0 2] getName]
    set last [[lindex $order end 2] getName]
    puts $report "$number $clock [llength $order] $first $last"
    foreach flop $order {
      puts $report [format "  %s %.2f %.2f" [[lindex $flop 2] getName] [lindex $flop 0] [lindex $flop 1]]
    }
    puts "Scan chain $number on $clock: [llength $order] flops"
  }
}
close $report
