# Floorplan and scan targets of the placed slice and the flow settings
#
# Reads GRD_FLOORPLAN_ODB (after the scan swap), GRD_PLACE_ODB (after
# global placement and stitching) and GRD_CONFIG (the slice's config.mk).
# Prints one line per target and exits 1 if any fails.

set failures 0

# Known misses: rows "floorplan.NAME reason" in signoff/pending
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp {^floorplan\.(\w+)\s+(.*)$} $line -> name reason]} {
      dict set pending $name $reason
    }
  }
}

proc result {name ok text} {
  global failures pending
  if {$ok} {
    puts "PASS $name: $text"
    if {[dict exists $pending $name]} {
      puts "FAIL $name: listed in signoff/pending but met; remove the row"
      incr failures
    }
  } elseif {[dict exists $pending $name]} {
    puts "OPEN $name: $text (pending: [dict get $pending $name])"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc config_value {text key} {
  if {[regexp -line "^export $key\\s*:?=\\s*(.*)$" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

foreach key {GRD_FLOORPLAN_ODB GRD_PLACE_ODB GRD_CONFIG} {
  if {![info exists ::env($key)] || ![file exists $::env($key)]} {
    puts "FAIL input: $key is not set or names no file"
    exit 1
  }
}
set config [read [open $::env(GRD_CONFIG)]]

# Flow settings
set top_layer [config_value $config MAX_ROUTING_LAYER]
result routing_layers [expr {$top_layer eq "M6"}] "slice signal routing ends at $top_layer (M6 wanted)"
set clock_layer [config_value $config MIN_CLK_ROUTING_LAYER]
result clock_layers [expr {$clock_layer eq "M5"}] "clock trunks from $clock_layer (M5 wanted)"
set target [config_value $config SLICE_UTILIZATION]
result utilization_setting [expr {$target eq "53"}] "floorplan utilization setting $target% (53% wanted)"

# Utilization after the scan swap
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(GRD_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / ($um * $um)}]
set macro_area 0.0
set cell_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($um * $um)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFF[HL]QN} [$master getName]] && ![regexp {u_stage[12]$} [$inst getName]]} {
    incr plain_flops
  }
}
# Reserved M6 tracks: the floorplan must have no M6 routing track at
# 0.016 + 0.32 k um, and must have the four free ones in between
set m6 [[$floorplan_db getTech] findLayer M6]
set grid [$block findTrackGrid $m6]
set on_reserved 0
set free_tracks 0
if {$grid ne "NULL"} {
  foreach y [$grid getGridY] {
    set phase [expr {fmod(double($y) / $um - 0.016 + 1e-4, 0.32)}]
    if {$phase < 2e-4} {
      incr on_reserved
    } else {
      incr free_tracks
    }
  }
}
result reserved_tracks [expr {$grid ne "NULL" && $on_reserved == 0 && $free_tracks > 0}] \
  "$on_reserved M6 tracks on reserved positions, $free_tracks free"

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
result utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.1f%% of the area outside the SRAMs (53 +- 1)" $utilization]
result scan_swap [expr {$plain_flops == 0}] "$plain_flops plain flops left outside the synchronizers"

# Block shape from the slice outline
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / $um}]
set height [expr {([$die yMax] - [$die yMin]) / $um}]
set block_width [expr {4 * $width + 3 * 12.0 + 8.0}]
set block_height [expr {2 * $height + 12.0 + 8.0}]
set ratio [expr {$block_width / $block_height}]
result block_ratio [expr {abs($ratio - 4.0 / 3.0) <= 0.03}] \
  [format "slice %.2f x %.2f um gives a block of %.1f x %.1f um, ratio %.3f (4:3 wanted)" $width $height $block_width $block_height $ratio]

# Placed slice
read_db $::env(GRD_PLACE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Pins on the south edge
set off_edge {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMin] > [$die yMin]} {
      lappend off_edge [$bterm getName]
    }
  }
}
result pin_side [expr {[llength $off_edge] == 0}] \
  "[expr {$signal_pins - [llength $off_edge]}] of $signal_pins signal pins on the south edge [lrange $off_edge 0 4]"

# SRAMs: pairs face each other, channels and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# Pins are on the master's west edge, so R0 puts them west and MY east. The
# pin edge must face the pin edge of another SRAM across a channel.
set bad_orient {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set faced 0
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || abs([$obox yMin] - [$box yMin]) > 100} {
      continue
    }
    if {$orient eq "R0" && [$other getOrient] eq "MY" && [$obox xMax] <= [$box xMin]
        && [$box xMin] - [$obox xMax] <= 12.0 * $um} {
      set faced 1
    }
    if {$orient eq "MY" && [$other getOrient] eq "R0" && [$obox xMin] >= [$box xMax]
        && [$obox xMin] - [$box xMax] <= 12.0 * $um} {
      set faced 1
    }
  }
  if {!$faced || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad_orient "[$inst getName] $orient [$inst getPlacementStatus]"
  }
}
result macro_orientation [expr {[llength $macros] == 12 && [llength $bad_orient] == 0}] \
  "[llength $macros] SRAMs, facing pairs fixed in place [lrange $bad_orient 0 2]"

set wide_gaps {}
foreach inst $macros {
  set box [$inst getBBox]
  set nearest {}
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && abs([$obox yMin] - [$box yMin]) < 100 && [$obox xMin] >= [$box xMax]} {
      lappend nearest [expr {([$obox xMin] - [$box xMax]) / $um}]
    }
  }
  if {[llength $nearest] > 0 && [lindex [lsort -real $nearest] 0] > 12.0} {
    lappend wide_gaps "[$inst getName] [lindex [lsort -real $nearest] 0]"
  }
}
result channel_width [expr {[llength $wide_gaps] == 0}] "every gap between SRAMs in a row is at most 12 um [lrange $wide_gaps 0 2]"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] && [$box xMin] < [$mbox xMax] && [$box yMax] > [$mbox yMin] && [$box yMin] < [$mbox yMax]} {
      incr intruders
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells overlap an SRAM"

# Scan chains: walk each from its scan_in port to its scan_out port
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Repair may put buffers on a chain (up to six repeaters and the port
# buffer on the end of a chain that closes far from its pin), so the walk
# goes through them
proc chain_step {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set further {}
    foreach n $frontier {
      foreach bterm [$n getBTerms] {
        if {[regexp {^scan_out} [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend further [$out getNet]
            }
          }
        }
      }
    }
    set frontier $further
  }
  return [list none ""]
}

set walked 0
set chain_text {}
for {set chain 0} {$chain < 2} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end "nothing"
  while {$length <= $scan_flops} {
    lassign [chain_step $net] kind target
    if {$kind ne "flop"} {
      set end $target
      break
    }
    incr length
    set net "NULL"
    foreach out [$target getITerms] {
      if {[[$out getMTerm] getName] eq "QN"} {
        set net [$out getNet]
      }
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set closed [expr {$end eq "scan_out\[$chain\]"}]
  lappend chain_text "chain $chain: $length flops, ends at $end"
  if {$closed} {
    incr walked $length
  }
}
result scan_chains [expr {$walked == $scan_flops && $scan_flops > 0}] "[join $chain_text {; }]; $walked of $scan_flops scan flops on a chain"

if {$failures > 0} {
  puts "Floorplan check: $failures targets missed"
  exit 1
}
puts "Floorplan check: every target met"
