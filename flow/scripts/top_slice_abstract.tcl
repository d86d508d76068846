# Slice abstract for the top: LEF and one Liberty view per corner
#
# Run through the flow's 'run' target with the slice configuration and
# CORNERS set to one corner, so only that corner's Liberty is loaded. With
# several corners in one session every view gets the slow clock-to-output,
# which hides hold at the top. The LEF is written in the slow session.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRD_SLICE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
set views $::env(GRD_SLICE_VIEWS)
file mkdir $views

# Constraints without set_driving_cell
#
# write_timing_model folds the input driver into every arc (about 25 ps on
# ASAP7), which the top's own drivers then count a second time.
set source_file [open $::env(SDC_FILE)]
set sdc_text [read $source_file]
close $source_file
set model_sdc $views/grd_slice_model_$corner.sdc
set model_file [open $model_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $model_file $line
  }
}
close $model_file
# With the clock tree built, clocks are propagated, so every arc of the
# model counts from the slice's clock pin through its own tree. Left ideal,
# the output arcs miss the insertion delay (about 260 ps at the slow
# corner), while the top's tree is still balanced to it: the top then saw
# hold misses of 200 ps on the slices' outputs that were not there.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
read_sdc $model_sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics: extracted once the slice is routed, estimated before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The extraction reaches the timer only through a SPEF: without the
  # write and read, the slow view's clock-to-output lacked its wires (median
  # 288 ps where the netlist with its SPEF gives 382 ps)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/grd_slice_$corner.spef
  read_spef $views/grd_slice_$corner.spef
} else {
  # Clock wires on M5, as in the slice's clock tree stage. With the
  # platform's default (about 51 ohm/um) the insertion in the views came out
  # 35 ps longer at the slow corner, and fell to the fast corner by a factor
  # of 0.65 instead of 0.61, which the top's own clock cells cannot follow.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model carries the slice's clock insertion only, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name grd_slice_$corner \
  $views/grd_slice_$corner.lib

# LEF with our own obstructions
#
# M1 to M4 are blocked whole, and M5 too except a 0.3 um strip along the
# south edge, where the signal pins stand. On M6 each of the slice's own
# tracks (four in five, 0.016 + 0.064 k um, but not 0.016 + 0.32 k) is
# blocked by a minimum-width rectangle, so the reserved tracks stay open to
# the top. One wide band between two reserved tracks would be read by the
# detailed router as wide metal, which needs more than the 0.032 um spacing
# that a wire on the reserved track keeps (probe-grt in the run records).
#
# The global router blocks a macro's whole area on any layer on which the
# macro has an obstruction, however small, and an obstruction on M5 also
# takes about half of M6 above it, in whole rows of routing cells
# (probe-grt-2 in the run records). So the top flow reads a second LEF with
# M1 to M4 only, models M5 and the reserved M6 tracks by capacity
# adjustments, and adds both layers' rectangles back before detailed
# routing.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set width [expr {double([[$block getDieArea] dx]) / $um}]
  set height [expr {double([[$block getDieArea] dy]) / $um}]
  set lower "  OBS\n"
  foreach layer {M1 M2 M3 M4} {
    append lower [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
  }
  set m5 [format "    LAYER M5 ;\n      RECT 0 0.300 %.3f %.3f ;\n" $width $height]
  set m6 "    LAYER M6 ;\n"
  for {set track 0} {0.016 + 0.064 * $track + 0.016 <= $height} {incr track} {
    if {$track % 5 == 0} {
      continue
    }
    set centre [expr {0.016 + 0.064 * $track}]
    append m6 [format "      RECT 0 %.3f %.3f %.3f ;\n" [expr {$centre - 0.016}] $width [expr {$centre + 0.016}]]
  }

  write_abstract_lef $views/grd_slice_stock.lef
  set stock_file [open $views/grd_slice_stock.lef]
  set stock [read $stock_file]
  close $stock_file
  foreach {name obstruction} [list grd_slice.lef "$lower$m5$m6  END\n" grd_slice_top_flow.lef "$lower  END\n"] {
    set lef $stock
    if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef]} {
      regsub {\nEND grd_slice} $lef "\n${obstruction}END grd_slice" lef
    }
    set lef_file [open $views/$name w]
    puts -nonewline $lef_file $lef
    close $lef_file
  }
}

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "Slice abstract (%s): %.3f x %.3f um, %d pins" $corner \
  [expr {double([$die dx]) / $um}] [expr {double([$die dy]) / $um}] [llength [$block getBTerms]]]
