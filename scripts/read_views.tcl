# Read-back of one level's hand-off views
#
# GRD_READ=abstract runs in openroad (power netlist, block LEF, Liberty of
# each corner), GRD_READ=timing in sta (one corner and one mode).

set level $::env(GRD_READ_LEVEL)
set report [open $::env(GRD_READ_REPORT) w]
set passed 0
set failed 0

proc item {name ok detail} {
  global report passed failed
  set line [format "%-22s %-60s %s" $name $detail [expr {$ok ? "PASS" : "FAIL"}]]
  puts $report $line
  puts $line
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc finish {} {
  global report passed failed
  set line "views read: $passed passed, $failed failed"
  puts $report $line
  puts $line
  close $report
  exit [expr {$failed > 0}]
}

# First line of an error, for the report
proc reason {message} {
  return [string range [lindex [split $message "\n"] 0] 0 59]
}

# Runs a command with its printed output kept: {code output message}
proc quietly {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  return [list $code $output $message]
}

if {$::env(GRD_READ) eq "abstract"} {
  set db [ord::get_db]

  # Power netlist on the cell LEFs
  read_lef $::env(GRD_READ_TECH_LEF)
  foreach lef $::env(GRD_READ_CELL_LEFS) {
    read_lef -library $lef
  }
  if {[catch {
    read_verilog $::env(GRD_READ_POWER_NETLIST)
    link_design $level
  } message]} {
    item power_netlist 0 [reason $message]
  } else {
    set unconnected 0
    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
      incr instances
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          incr unconnected
        }
      }
    }
    item power_netlist [expr {$instances > 0}] "$instances instances linked"
    item supply_pins [expr {$unconnected == 0}] "$unconnected supply pins of instances on no net"
  }

  # Block LEF
  set um [[$db getTech] getDbUnitsPerMicron]
  if {[catch {read_lef -library $::env(GRD_READ_LEF)} message]} {
    item lef 0 [reason $message]
    finish
  }
  set master [$db findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    item lef 0 "no block named $level in the LEF"
    finish
  }
  set width [$master getWidth]
  set height [$master getHeight]
  item lef 1 [format "%s, %.3f x %.3f um" $level [expr {double($width) / $um}] [expr {double($height) / $um}]]

  # Shapes by layer: {layer {kind x_low y_low x_high y_high} ...}
  set shapes [dict create]
  set signal_pins {}
  set supply_pins {}
  set supply_layers [dict create VDD {} VSS {}]
  set supply_use ok
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$name eq "VDD" && $type ne "POWER" || $name eq "VSS" && $type ne "GROUND"} {
      set supply_use "$name is $type"
    }
    if {$type in {POWER GROUND}} {
      lappend supply_pins $name
    } else {
      lappend signal_pins $name
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        dict lappend shapes $layer [list [expr {$type in {POWER GROUND} ? "supply" : "pin"}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$name in {VDD VSS} && $layer ni [dict get $supply_layers $name]} {
          dict lappend supply_layers $name $layer
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    dict lappend shapes [[$box getTechLayer] getName] [list obs [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  item signal_pins [expr {[llength $signal_pins] > 0}] "[llength $signal_pins] signal pins"
  set missing {}
  foreach name {VDD VSS} {
    foreach layer $::env(GRD_READ_SUPPLY_LAYERS) {
      if {$layer ni [dict get $supply_layers $name]} {
        lappend missing $name/$layer
      }
    }
  }
  item supply_pins_lef [expr {$supply_use eq "ok" && ![llength $missing]}] \
    "VDD and VSS on $::env(GRD_READ_SUPPLY_LAYERS), $supply_use[expr {[llength $missing] ? ", missing $missing" : ""}]"

  # Every routing layer below the reserved one is blocked but for the pin strips
  lassign $::env(GRD_READ_TRACKS) track_layer track_offset track_pitch track_every
  set blocked_layers {}
  set open_layers {}
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $track_layer} {
      break
    }
    set largest 0
    if {[dict exists $shapes [$layer getName]]} {
      foreach shape [dict get $shapes [$layer getName]] {
        lassign $shape kind x_low y_low x_high y_high
        if {$kind eq "obs"} {
          set largest [expr {max($largest, double($x_high - $x_low) * ($y_high - $y_low))}]
        }
      }
    }
    if {$largest >= 0.99 * $width * $height} {
      lappend blocked_layers [$layer getName]
    } else {
      lappend open_layers [$layer getName]
    }
  }
  item lower_layers [expr {![llength $open_layers] && [llength $blocked_layers]}] \
    "blocked: $blocked_layers[expr {[llength $open_layers] ? ", open: $open_layers" : ""}]"

  # Pins reachable: no obstruction over a signal pin on its layer
  set covered_pins 0
  dict for {layer list} $shapes {
    set obstructions [lsearch -all -inline -index 0 $list obs]
    foreach pin [lsearch -all -inline -index 0 $list pin] {
      lassign $pin kind x_low y_low x_high y_high
      foreach obstruction $obstructions {
        lassign $obstruction kind o_x_low o_y_low o_x_high o_y_high
        if {$o_x_low < $x_high && $o_x_high > $x_low && $o_y_low < $y_high && $o_y_high > $y_low} {
          incr covered_pins
          break
        }
      }
    }
  }
  item pin_access [expr {$covered_pins == 0}] "$covered_pins signal pin shapes under an obstruction"

  # Reserved tracks open, the block's own tracks blocked
  #
  # A minimum-width wire on a reserved track must keep the layer's spacing
  # from every shape of the block on that layer.
  set tech_layer [[$db getTech] findLayer $track_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set wire_half [expr {[$tech_layer getWidth] / 2}]
  set spacing [$tech_layer getSpacing]
  set offset [expr {round($track_offset * $um)}]
  set pitch [expr {round($track_pitch * $um)}]
  set across [expr {$horizontal ? $height : $width}]
  set along [expr {$horizontal ? $width : $height}]
  set tracks [expr {($across - $offset - $wire_half) / $pitch + 1}]
  set reserved [expr {($tracks + $track_every - 1) / $track_every}]
  set intruders 0
  set own_blocked [dict create]
  if {[dict exists $shapes $track_layer]} {
    foreach shape [dict get $shapes $track_layer] {
      lassign $shape kind x_low y_low x_high y_high
      if {$horizontal} {
        set low $y_low
        set high $y_high
        set full [expr {$x_low <= 0 && $x_high >= $width}]
      } else {
        set low $x_low
        set high $x_high
        set full [expr {$y_low <= 0 && $y_high >= $height}]
      }
      set first [expr {int(ceil(double($low - $wire_half - $spacing - $offset) / $pitch))}]
      set last [expr {int(floor(double($high + $wire_half + $spacing - $offset) / $pitch))}]
      for {set track [expr {max($first, 0)}]} {$track <= $last} {incr track} {
        set centre [expr {$offset + $track * $pitch}]
        if {$track % $track_every == 0} {
          if {$centre - $wire_half - $spacing < $high && $centre + $wire_half + $spacing > $low} {
            incr intruders
          }
        } elseif {$full && $low <= $centre - $wire_half && $high >= $centre + $wire_half} {
          dict set own_blocked $track 1
        }
      }
    }
  }
  item reserved_tracks [expr {$intruders == 0 && $reserved > 0}] \
    "$reserved reserved $track_layer tracks, $intruders shapes too close"
  set own [expr {$tracks - $reserved}]
  item own_tracks [expr {[dict size $own_blocked] == $own}] \
    "[dict size $own_blocked] of $own own $track_layer tracks blocked"

  # Liberty of each corner, its pins as the LEF's
  foreach corner {slow fast typical} lib $::env(GRD_READ_LIBERTY) {
    if {[catch {read_liberty $lib} message]} {
      item liberty_$corner 0 [reason $message]
      continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
      if {![$pin is_bus] && [get_name $pin] ni $supply_pins} {
        lappend lib_pins [get_name $pin]
      }
    }
    set only_lef 0
    foreach name $signal_pins {
      if {$name ni $lib_pins} {
        incr only_lef
      }
    }
    set only_lib 0
    foreach name $lib_pins {
      if {$name ni $signal_pins} {
        incr only_lib
      }
    }
    item liberty_$corner [expr {[llength $lib_pins] > 0 && !$only_lef && !$only_lib}] \
      "[llength $lib_pins] pins, $only_lef only in the LEF, $only_lib only in the Liberty"
  }
  finish
}

# Timing read in sta: one corner, one mode
foreach lib $::env(GRD_READ_LIBERTY) {
  if {[catch {read_liberty $lib} message]} {
    item liberty 0 "[file tail $lib]: [reason $message]"
    finish
  }
}
item liberty 1 "[llength $::env(GRD_READ_LIBERTY)] files of corner $::env(GRD_READ_CORNER)"

# A cell that no library holds only warns, and becomes a black box
lassign [quietly {
  read_verilog $::env(GRD_READ_NETLIST)
  link_design $level
}] code text message
puts -nonewline $text
if {$code} {
  item netlist 0 [reason $message]
  finish
}
set warnings [regexp -all -line {^(Warning|\[WARNING)} $text]
item netlist [expr {$warnings == 0}] "[llength [get_cells *]] cells linked, $warnings warnings"

set limit $::env(GRD_READ_UNANNOTATED_MAX)
if {[catch {read_spef $::env(GRD_READ_SPEF)} message]} {
  item spef 0 [reason $message]
} else {
  # A driver whose output is on no net (the clock tree's dummy loads) has
  # nothing to annotate
  lassign [quietly {report_parasitic_annotation -report_unannotated}] code text
  if {!$code && [regexp {Found (\d+) unannotated drivers} $text -> unannotated] &&
      [regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    set unloaded 0
    foreach line [split $text "\n"] {
      if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
          incr unloaded
        }
      }
    }
    set missing [expr {$unannotated - $unloaded + $partial}]
    item spef [expr {$missing <= $limit}] \
      "$missing drivers not or partly annotated (at most $limit), $unloaded on no net"
  } else {
    item spef 0 "no annotation report"
  }
}

# Any warning while the SDC is read fails it, a name that matches nothing too
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
lassign [quietly {read_sdc $::env(GRD_READ_SDC)}] code text message
set warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $text]
if {$code} {
  item sdc 0 [reason $message]
} else {
  item sdc [expr {$warnings == 0}] "[file tail $::env(GRD_READ_SDC)], $warnings warnings"
}
puts -nonewline $text

# Clock-to-output at every output, for comparison with the Liberty model,
# under the constraints that the model was written with. The model leaves
# the derates out (its arcs are 5% under a derated path), so they go here
# too.
if {[info exists ::env(GRD_READ_ARRIVALS)]} {
  if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
  unset_timing_derate
  set arrivals [open $::env(GRD_READ_ARRIVALS) w]
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay max]
    if {[llength $ends]} {
      set point [lindex [get_property [lindex $ends 0] points] end]
      puts $arrivals "[get_full_name $port] [get_property $point arrival]"
    }
  }
  close $arrivals
}

lassign [quietly {
  report_checks -path_delay max -format end
  report_checks -path_delay min -format end
}] code text message
puts -nonewline $text
if {$code} {
  item report_checks 0 [reason $message]
} else {
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  item report_checks [regexp -nocase {slack} $text] [format "worst setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
}
finish
