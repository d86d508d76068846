# After the placement stage's repairs: repeaters over the slices go beside
# their drivers
#
# The repair puts a long wire's repeaters on the straight line between its
# pins, so most of them fall over a slice (3,883 of 4,375 in top-grt-7).
# Detailed placement then moved each to the nearest free site, which for the
# rows near the spine is in the spine, and the wire between the repeaters ran
# along it: nets through such repeaters carried 74% of top-grt-7's overflow.
# Moved along their rows to the nearest channel instead, they opened
# horizontal wires on rows that belong to other buses' bits (top-grt-8a). The
# wire plan gives every long wire over a slice the row of its driver, so
# each cell more than 1 um inside a slice goes beside its driver: on the
# driver's row in the driver's strip, or next to a driver in the spine, where
# detailed placement legalizes it. Repeaters driven by repeaters follow in
# order, so a chain of them stays at its source and drives the whole wire.
# Where the strip has no room within eight cell rows, the cell is left to
# detailed placement. Only cells with one signal input (the repair's
# buffers and inverters) move so. Other cells that global placement left
# over a slice (581 in top-grt-9a, 137 of them the distributor's) go to
# detailed placement, which finds each a site within 27 um: moved beside the
# driver of their first input, registers went beside their scan
# predecessors (the distributor's gen_entry[11].stored[70] from over slice 0
# at x = 13 um to the channel at 127 um), and their scan and data wires
# crossed the whole spine of column 0.

set block [ord::get_db_block]
source [file join [file dirname [info script]] top_strips.tcl]

set inside [expr {round(1.0 * $um)}]

proc deep_inside {inst slice_boxes inside} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  foreach slice $slice_boxes {
    lassign $slice x1 y1 x2 y2
    if {$x > $x1 + $inside && $x < $x2 - $inside && $y > $y1 + $inside && $y < $y2 - $inside} {
      return 1
    }
  }
  return 0
}

# The driver of a cell's first signal input: {instance x y}, the instance
# empty for a port; x and y of a slice's pin or a port are its pin's
proc input_driver {inst} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set net [$input getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock]} {
          set box [$iterm getBBox]
          return [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set box [$driver getBBox]
        return [list $driver [$box xMax] [$box yMin]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      return [list "" [$box xMin] [$box yMin]]
    }
  }
  return {}
}

proc signal_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set waiting {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
      && ![[$inst getMaster] isSequential] && [signal_inputs $inst] == 1
      && [deep_inside $inst $slice_boxes $inside]} {
    lappend waiting $inst
  }
}
set over_slices [llength $waiting]

# Port buffers beside their ports
#
# A buffer that drives an output port went beside its driver with the rest,
# which for a slice's scan output is the slice's pin: in top-grt-12 the port
# buffer of scan_out[6] stood at the east end of the spine, 430 um from its
# port on the north edge, and drove that wire alone (345 ps of wire delay,
# 1,038 ps of slew at the port, which no repair sees, since a port has no
# slew limit). Each cell with one signal input that drives an output port
# goes to its port instead, wherever it stands, and the repairs then buffer
# the wire from its driver to it.
proc output_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        return $bterm
      }
    }
  }
  return ""
}

set at_ports 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]
      || [[$inst getMaster] isSequential] || [signal_inputs $inst] != 1} {
    continue
  }
  set bterm [output_port $inst]
  if {$bterm eq ""} {
    continue
  }
  set master [$inst getMaster]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $inst setLocation $x $y
  incr at_ports
  set i [lsearch -exact $waiting $inst]
  if {$i >= 0} {
    set waiting [lreplace $waiting $i $i]
  }
}
set in_strips 0
set in_spine 0
set left 0
while {[llength $waiting]} {
  set deferred {}
  foreach inst $waiting {
    set source [input_driver $inst]
    if {![llength $source]} {
      incr left
      continue
    }
    lassign $source driver x y
    if {$driver ne "" && $driver ne $inst && ![[$driver getMaster] isBlock]
        && [deep_inside $driver $slice_boxes $inside]} {
      lappend deferred $inst
      continue
    }
    set s [strip_of $strips $x]
    if {$s >= 0 && [place_bus_register $inst $strip_rows $s $y 8 1 PLACED]} {
      incr in_strips
    } elseif {$s < 0} {
      $inst setLocation $x [expr {$y - $y % [[[lindex $strip_rows 1 0 3] getSite] getHeight]}]
      incr in_spine
    } else {
      incr left
    }
  }
  if {[llength $deferred] == [llength $waiting]} {
    set left [expr {$left + [llength $deferred]}]
    break
  }
  set waiting $deferred
}
puts "Repeaters over the slices: $over_slices, beside their ports $at_ports, beside drivers in the channels and margins $in_strips, in the spine $in_spine, left to detailed placement $left"
