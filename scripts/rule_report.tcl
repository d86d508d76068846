# Rule figures of one level, from its database (GRD_RULES_ODB) to a report
# (GRD_RULES_REPORT). With GRD_RULES_BAD_ODB set, a copy with one wire on a
# reserved track and one padded cell against its neighbour is written there
# and reported on instead.

set results {}
set details {}

proc result {name figure limit ok} {
  global results
  lappend results [list $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

proc detail {name text} {
  global details
  lappend details "  $name: $text"
}

proc finish {title} {
  global results details
  set failed 0
  set lines [list $title "" [format "%-16s %-58s %-30s %s" rule figure limit result]]
  foreach row $results {
    lassign $row name figure limit status
    lappend lines [format "%-16s %-58s %-30s %s" $name $figure $limit $status]
    if {$status eq "FAIL"} {
      incr failed
    }
  }
  if {[llength $details]} {
    lappend lines "" {*}$details
  }
  lappend lines "" "rules: [expr {[llength $results] - $failed}] passed, $failed failed"
  set text [join $lines "\n"]
  puts $text
  set out [open $::env(GRD_RULES_REPORT) w]
  puts $out $text
  close $out
  exit [expr {$failed > 0}]
}

proc microns {dbu} {
  global um
  format %.3f [expr {double($dbu) / $um}]
}

foreach key {GRD_RULES_ODB GRD_RULES_REPORT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "rules: $key is not set"
    exit 1
  }
}
set odb_path $::env(GRD_RULES_ODB)
if {![file exists $odb_path]} {
  result database "no database at $odb_path" "a routed database" 0
  finish "Rule report: no database"
}

read_db $odb_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [$block getDbUnitsPerMicron]
set level [$block getName]

switch $level {
  grd_slice {
    set reserved_name M6
    set trunk_names {M5 M6}
    set clock_ports {core_clk}
    set utilization_limit "reported (53% at floorplan)"
  }
  grd_top {
    set reserved_name M7
    set trunk_names {M6 M7}
    set clock_ports {core_clk reg_clk}
    set utilization_limit "reported"
  }
  default {
    result database "block $level is neither grd_slice nor grd_top" "grd_slice or grd_top" 0
    finish "Rule report: unknown level"
  }
}

# Reserved tracks
#
# A track is blocked by any shape that reaches into its own width plus the
# minimum spacing on either side, so a shape that only touches that band is
# clear. Track positions count from the die origin, as make_tracks does.
set reserved_layer [$tech findLayer $reserved_name]
set horizontal [expr {[$reserved_layer getDirection] eq "HORIZONTAL"}]
set die [$block getDieArea]
set track_origin [expr {($horizontal ? [$die yMin] : [$die xMin]) + round(0.016 * $um)}]
set track_period [expr {round(0.32 * $um)}]
set track_reach [expr {round(0.016 * $um) + [$reserved_layer getSpacing]}]

proc on_reserved_track {box_list} {
  global horizontal track_origin track_period track_reach
  lassign $box_list x_low y_low x_high y_high
  if {$horizontal} {
    set low $y_low
    set high $y_high
  } else {
    set low $x_low
    set high $x_high
  }
  set k [expr {($low - $track_reach - $track_origin) / $track_period + 1}]
  expr {$track_origin + $k * $track_period < $high + $track_reach}
}

# Rows of placed cells, left to right; fill counts as free space
proc row_cells {block} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict map {y cells} $rows {lsort -integer -index 0 $cells}
}

# Padded masters: six or more signal pins, clock pins included
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 6} {
      dict set padded_masters [$master getName] 1
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Bad input
#
# The wire goes on a net of its own, so the level's connectivity is unchanged.
# The moved cell is the first padded cell found with a neighbour on its left.
if {[info exists ::env(GRD_RULES_BAD_ODB)] && $::env(GRD_RULES_BAD_ODB) ne ""} {
  set core [$block getCoreArea]
  set x_centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set y_centre [expr {([$core yMin] + [$core yMax]) / 2}]
  set span [expr {round(10 * $um)}]
  set net [odb::dbNet_create $block bad_input_reserved_track]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $reserved_layer ROUTED
  if {$horizontal} {
    set k [expr {($y_centre - $track_origin) / $track_period}]
    set y [expr {$track_origin + $k * $track_period}]
    $encoder addPoint $x_centre $y
    $encoder addPoint [expr {$x_centre + $span}] $y
    puts "bad input: $reserved_name wire at y = [microns $y] um"
  } else {
    set k [expr {($x_centre - $track_origin) / $track_period}]
    set x [expr {$track_origin + $k * $track_period}]
    $encoder addPoint $x $y_centre
    $encoder addPoint $x [expr {$y_centre + $span}]
    puts "bad input: $reserved_name wire at x = [microns $x] um"
  }
  $encoder end

  set moved 0
  dict for {y cells} [row_cells $block] {
    set left {}
    foreach cell $cells {
      lassign $cell x_low x_high inst
      if {[llength $left] && [dict exists $padded_masters [[$inst getMaster] getName]]} {
        set shift [expr {[lindex $left 1] - $x_low}]
        lassign [$inst getLocation] x y_location
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y_location
        puts "bad input: [$inst getName] moved [microns [expr {-$shift}]] um left, against [[lindex $left 2] getName]"
        set moved 1
        break
      }
      set left $cell
    }
    if {$moved} {
      break
    }
  }
  write_db $::env(GRD_RULES_BAD_ODB)
  set odb_path $::env(GRD_RULES_BAD_ODB)
}

# Cell census
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
set padded_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[dict exists $padded_masters [$master getName]]} {
    incr padded_cells
  }
}

# Utilization
set free_area [expr {$core_area - $macro_area}]
if {$free_area > 0} {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  result utilization [format "%.1f%% (%.0f um2 of cells in %.0f um2)" $utilization \
    [expr {$cell_area / $um / $um}] [expr {$free_area / $um / $um}]] $utilization_limit 1
} else {
  result utilization "no core area outside the macros" $utilization_limit 0
}

# SLVT share
if {$cells > 0} {
  set share [expr {100.0 * $slvt_cells / $cells}]
  result slvt_share [format "%.1f%% (%d of %d cells)" $share $slvt_cells $cells] "at most 28%" \
    [expr {$share <= 28.0}]
} else {
  result slvt_share "no standard cells" "at most 28%" 0
}

# Padding
set short_cells {}
dict for {y row} [row_cells $block] {
  set left {}
  foreach cell $row {
    if {[llength $left]} {
      set gap [expr {[lindex $cell 0] - [lindex $left 1]}]
      if {$gap < $site_width} {
        foreach {near far} [list $left $cell $cell $left] {
          set inst [lindex $near 2]
          if {[dict exists $padded_masters [[$inst getMaster] getName]] && ![dict exists $short_cells $inst]} {
            dict set short_cells $inst 1
            if {[dict size $short_cells] <= 5} {
              detail padding "[$inst getName] ([[$inst getMaster] getName]) [microns $gap] um from\
                [[lindex $far 2] getName] at y = [microns $y] um"
            }
          }
        }
      }
    }
    set left $cell
  }
}
result padding "[dict size $short_cells] of $padded_cells padded cells closer than [microns $site_width] um" \
  "0" [expr {[dict size $short_cells] == 0}]

# Shapes on reserved tracks
#
# Shapes of macros (SRAMs, slices) belong to a lower level and are left out.
set hits 0
proc hit {source box_list} {
  global hits
  incr hits
  if {$hits <= 5} {
    lassign $box_list x_low y_low x_high y_high
    detail reserved_tracks "$source ([microns $x_low] [microns $y_low]) to ([microns $x_high] [microns $y_high])"
  }
}

# Boxes of a via on the reserved layer, relative to the via origin
set via_boxes {}
proc via_layer_boxes {via} {
  global via_boxes reserved_layer
  set name [$via getName]
  if {![dict exists $via_boxes $name]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $reserved_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $name $boxes
  }
  dict get $via_boxes $name
}

proc check_via {source via origin} {
  lassign $origin x y
  foreach box [via_layer_boxes $via] {
    lassign $box x_low y_low x_high y_high
    set placed [list [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
    if {[on_reserved_track $placed]} {
      hit $source $placed
    }
  }
}

set routed_nets 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          check_via "net [$net getName] via [$via getName]" $via [$shape getViaXY]
        } elseif {[$shape getTechLayer] eq $reserved_layer} {
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[on_reserved_track $box]} {
            hit "net [$net getName] wire" $box
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        check_via "net [$net getName] special via [$via getName]" $via [$sbox getViaXY]
      } elseif {[$sbox getTechLayer] eq $reserved_layer} {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[on_reserved_track $box]} {
          hit "net [$net getName] special wire" $box
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $reserved_layer} {
        set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[on_reserved_track $box_list]} {
          hit "pin [$bterm getName]" $box_list
        }
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved_layer} {
    set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[on_reserved_track $box_list]} {
      hit "obstruction" $box_list
    }
  }
}

# Standard cells reach M2 at most in ASAP7. Should a master of the level ever
# draw on the reserved layer, its whole outline is counted.
set drawing_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] eq $reserved_layer} {
        dict set drawing_masters [$master getName] 1
        break
      }
    }
  }
}
if {[dict size $drawing_masters]} {
  foreach inst [$block getInsts] {
    if {[dict exists $drawing_masters [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[on_reserved_track $box_list]} {
        hit "cell [$inst getName]" $box_list
      }
    }
  }
}

set figure "$hits shapes on $reserved_name reserved tracks"
if {$routed_nets == 0} {
  append figure " (no signal routing yet)"
}
result reserved_tracks $figure "0" [expr {$hits == 0}]

# Clock trunks
#
# The clock network is followed from the clock ports through buffers,
# inverters and the clock input of clock gates. A trunk net drives nothing
# else; a net with any register, macro or port among its loads is a leaf.
proc is_clock_cell {master_name} {
  regexp {^(BUF|INV|HB|CKINV)} $master_name
}

set trunk_nets {}
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set through [expr {[is_clock_cell $master_name]
      || ([string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK")}]
    if {!$through} {
      set trunk 0
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set trunk 0
    }
  }
  if {$trunk && $loads > 0} {
    lappend trunk_nets $net
  }
}

set trunk_limit "at least 90% on [join $trunk_names -]"
set trunk_layers [lmap name $trunk_names {$tech findLayer $name}]
if {$routed_nets == 0} {
  result trunk_layers "not measured: no routing ([llength $trunk_nets] trunk nets)" $trunk_limit 0
} elseif {![llength $trunk_nets]} {
  result trunk_layers "not measured: no clock net drives only buffers or gates" $trunk_limit 0
} else {
  set total 0
  set on_trunk 0
  set unrouted 0
  foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set length [$shape getLength]
        incr total $length
        if {[$shape getTechLayer] in $trunk_layers} {
          incr on_trunk $length
        }
      }
    }
  }
  if {$unrouted > 0 || $total == 0} {
    result trunk_layers "not measured: $unrouted of [llength $trunk_nets] trunk nets unrouted" $trunk_limit 0
  } else {
    set share [expr {100.0 * $on_trunk / $total}]
    result trunk_layers [format "%.1f%% of %.1f um on %d trunk nets" $share [expr {double($total) / $um}] \
      [llength $trunk_nets]] $trunk_limit [expr {$share >= 90.0}]
  }
}

finish "Rule report of $level on $odb_path"
