# Top slices and pins, after the outline and tracks are made

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $um}]
set height [expr {double([$die yMax]) / $um}]

# Slices
#
# Slice k stands in column k % 4 (west = 0) and row k / 4. The north row is
# R0 and the south row MX, so both pin edges face the spine.
set columns $::env(GRD_SLICE_COLUMNS)
set rows $::env(GRD_SLICE_ROWS)
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_slice"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {gen_slice\[(\d)\][/.]u_slice$} $name -> index]} {
    utl::error FLW 922 "Slice $name has no place in the top floorplan"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  utl::error FLW 923 "Expected 8 slices in the top, found [dict size $slices]"
}

dict for {index inst} $slices {
  set x [lindex $columns [expr {$index % 4}]]
  set y [lindex $rows [expr {$index / 4}]]
  set orientation [expr {$index < 4 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Slice %d at (%.3f, %.3f) %s" $index \
    [expr {double([$box xMin]) / $um}] [expr {double([$box yMin]) / $um}] $orientation]
}

set slice_height [expr {double([[[dict get $slices 0] getMaster] getHeight]) / $um}]
set south_top [expr {[lindex $rows 1] + $slice_height}]
set spine_middle [expr {($south_top + [lindex $rows 0]) / 2}]
set slice_width [expr {double([[[dict get $slices 0] getMaster] getWidth]) / $um}]
set middle_channel [expr {([lindex $columns 1] + $slice_width + [lindex $columns 2]) / 2}]

# Pins
#
# Records and credits on the west edge and patches on the east edge, both
# centred on the spine, where their registers and the spine buses are. The
# register port, clocks, resets and scan come in on the north edge over the
# middle channel, clocks in the middle, so they run down the channel to the
# register block and the spine.
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc place_edge_pins {pins edge centre pitch width height} {
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set track_offset 0.012
  set track_pitch 0.048
  set size [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
  set position [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  foreach pin $pins {
    set track [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
    switch $edge {
      west {set location [list 0 $track]}
      east {set location [list $width $track]}
      north {set location [list $track $height]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set west_pins [concat rec_valid [bus rec_data 96] rec_credit]
place_edge_pins $west_pins west $spine_middle 0.384 $width $height

set east_pins [concat patch_valid patch_last patch_epoch_end [bus patch_tile 14] [bus patch_data 256]]
place_edge_pins $east_pins east $spine_middle 0.384 $width $height

set register_pins [concat reg_req reg_we [bus reg_addr 12] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set clock_pins {reg_clk reg_rst_n core_clk core_rst_n}
set test_pins [concat scan_en test_mode [bus scan_in 20] [bus scan_out 20]]
place_edge_pins [concat $register_pins $clock_pins $test_pins] north $middle_channel 0.144 \
  $width $height

set unplaced {}
foreach bterm [$block getBTerms] {
  set shapes [$bterm getBPins]
  if {![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 924 "Top pins without a place: $unplaced"
}
puts [format "Top pins placed: %d west, %d east, %d north" \
  [llength $west_pins] [llength $east_pins] \
  [expr {[llength $register_pins] + [llength $clock_pins] + [llength $test_pins]}]]
