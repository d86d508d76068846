# Hand-off views of one level, one step a session
#
# Run through the flow's 'run' target. A corner step loads that corner
# alone (CORNERS), so the top's Liberty gets its own clock-to-output; a
# mode step loads all three.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRD_VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set level $::env(DESIGN_NAME)
set step $::env(GRD_VIEWS_STEP)
set views $::env(GRD_VIEWS_OUT)
set work $::env(GRD_VIEWS_WORK)
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
file mkdir $views $work

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
puts "Views $level $step: routed $routed, clock tree $tree_built"

# Netlists
#
# The plain netlist takes the flow's own options for 6_final.v.
if {$step eq "slow"} {
  write_verilog -remove_cells [find_physical_only_masters] $views/$level.v
  write_verilog -include_pwr_gnd $views/${level}_power.v
}

# Block abstract of the top
#
# The stock abstract gives the signal pins and the block's own shapes from
# V6 to V8. M1 to M6 are blocked whole, but for a 0.3 um strip along each
# edge that has pins on the layer, as in the slice abstract. On M7 each of
# the block's own tracks (0.016 + 0.064 k um from the west edge, but not
# 0.016 + 0.32 k) gets a minimum-width rectangle, so the reserved tracks
# stay open to the chip. The supply pins are the M8 and M9 straps, which
# carry nothing else, so the chip's grid may land on either.
if {$step eq "slow" && $level eq "grd_top"} {
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $um}]
  set height [expr {double([$die dy]) / $um}]
  set strip 0.3

  set pin_edges [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= [$die xMin]} {
          dict lappend pin_edges $layer west
        }
        if {[$box xMax] >= [$die xMax]} {
          dict lappend pin_edges $layer east
        }
        if {[$box yMin] <= [$die yMin]} {
          dict lappend pin_edges $layer south
        }
        if {[$box yMax] >= [$die yMax]} {
          dict lappend pin_edges $layer north
        }
      }
    }
  }

  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set edges {}
    if {[dict exists $pin_edges $layer]} {
      set edges [dict get $pin_edges $layer]
    }
    append obstruction [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;\n" $layer \
      [expr {"west" in $edges ? $strip : 0}] [expr {"south" in $edges ? $strip : 0}] \
      [expr {$width - ("east" in $edges ? $strip : 0)}] [expr {$height - ("north" in $edges ? $strip : 0)}]]
  }
  append obstruction "    LAYER M7 ;\n"
  for {set track 0} {0.016 + 0.064 * $track + 0.016 <= $width} {incr track} {
    if {$track % 5 == 0} {
      continue
    }
    set centre [expr {0.016 + 0.064 * $track}]
    append obstruction [format "      RECT %.3f 0 %.3f %.3f ;\n" [expr {$centre - 0.016}] [expr {$centre + 0.016}] $height]
  }

  # Supply pins on the M8 and M9 straps
  set supply_pins [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set pin "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
          continue
        }
        append pin [format "    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n" \
          [[$box getTechLayer] getName] \
          [expr {double([$box xMin] - [$die xMin]) / $um}] [expr {double([$box yMin] - [$die yMin]) / $um}] \
          [expr {double([$box xMax] - [$die xMin]) / $um}] [expr {double([$box yMax] - [$die yMin]) / $um}]]
      }
    }
    dict set supply_pins $net_name "$pin  END $net_name\n"
  }

  # Stock abstract with our supply pins and obstructions
  write_abstract_lef $work/grd_top_stock.lef
  set stock_file [open $work/grd_top_stock.lef]
  set lef ""
  set section ""
  set keep 0
  while {[gets $stock_file line] >= 0} {
    if {$section eq "" && [regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
      set section $net_name
      continue
    }
    if {$section eq "" && $line eq "  OBS"} {
      set section OBS
      continue
    }
    if {$section eq "" && $line eq "END grd_top"} {
      dict for {net_name pin} $supply_pins {
        append lef $pin
      }
      append lef "$obstruction  END\n"
    }
    if {$section eq ""} {
      append lef "$line\n"
    } elseif {$section eq "OBS" && $line eq "  END"} {
      set section ""
    } elseif {$section eq "OBS"} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in {V6 M7 V7 V8}}]
      }
      if {$keep} {
        append obstruction "$line\n"
      }
    } elseif {$line eq "  END $section"} {
      set section ""
    }
  }
  close $stock_file
  set lef_file [open $views/grd_top.lef w]
  puts -nonewline $lef_file $lef
  close $lef_file
  puts [format "Views grd_top: block abstract %.3f x %.3f um" $width $height]
}

# Parasitics
#
# ASAP7 has one set of extraction rules, so the slow step extracts once.
# Extraction alone leaves the timer without parasitics: every step reads
# the SPEF, once for each corner loaded. Write nothing to the database
# after this, since extraction drops the router's patches.
set spef $work/$level.spef
if {!$routed} {
  estimate_parasitics -placement
} else {
  if {$step eq "slow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Liberty of the top, one corner a session
#
# As for the slice abstract: constraints without set_driving_cell, clocks
# propagated once the tree is built, and no source latency.
if {$level eq "grd_top" && $step in {slow fast typical}} {
  set source_file [open $::env(SDC_FILE)]
  set sdc_text [read $source_file]
  close $source_file
  set model_sdc $work/${level}_model_$step.sdc
  set model_file [open $model_sdc w]
  foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
      puts $model_file $line
    }
  }
  close $model_file
  read_sdc $model_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $step -library_name ${level}_$step $views/${level}_$step.lib
}

# Constraints of one mode, as sign-off reads them
#
# With all three corners loaded, the port budgets count from the register
# nearest the mean clock arrival at every corner.
if {$step in {func shift}} {
  set ::env(SIGNOFF_MODE) $step
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  write_sdc -no_timestamp -digits 3 $views/${level}_$step.sdc
}

puts "Views $level $step: done"
