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
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# The model carries the slice's clock insertion only, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name grd_slice_$corner \
  $views/grd_slice_$corner.lib

# LEF with our own obstructions
#
# M1 to M5 are blocked whole, except a 0.3 um strip along the south edge
# where the signal pins stand on M5. On M6 only the bands between the
# reserved tracks are blocked, 0.032 um clear of each reserved wire, so the
# top can route over the slice on the reserved tracks (0.016 + 0.32 k um).
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set width [expr {double([[$block getDieArea] dx]) / $um}]
  set height [expr {double([[$block getDieArea] dy]) / $um}]
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4} {
    append obstruction [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
  }
  append obstruction [format "    LAYER M5 ;\n      RECT 0 0.300 %.3f %.3f ;\n" $width $height]
  append obstruction "    LAYER M6 ;\n"
  for {set base 0.0} {$base + 0.064 < $height} {set base [expr {$base + 0.32}]} {
    set low [expr {$base + 0.064}]
    set high [expr {min($base + 0.288, $height)}]
    if {$high > $low} {
      append obstruction [format "      RECT 0 %.3f %.3f %.3f ;\n" $low $width $high]
    }
  }
  append obstruction "  END\n"

  write_abstract_lef $views/grd_slice_stock.lef
  set stock_file [open $views/grd_slice_stock.lef]
  set lef [read $stock_file]
  close $stock_file
  if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef]} {
    regsub {\nEND grd_slice} $lef "\n${obstruction}END grd_slice" lef
  }
  set lef_file [open $views/grd_slice.lef w]
  puts -nonewline $lef_file $lef
  close $lef_file
}

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "Slice abstract (%s): %.3f x %.3f um, %d pins" $corner \
  [expr {double([$die dx]) / $um}] [expr {double([$die dy]) / $um}] [llength [$block getBTerms]]]
