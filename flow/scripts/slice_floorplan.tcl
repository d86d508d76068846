# Slice SRAMs and pins, after the outline and tracks are made

set block [ord::get_db_block]
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $um}]
set height [expr {double([$die yMax]) / $um}]

# SRAM roles from the hierarchical names
#
# Patch bank k of buffer A and B: u_gridder/g_bank[k].u_rmw/u_sram_a, _b
# Bucket bank k: u_sorter/g_bank[k].u_bank
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_gridder[/.]g_bank\[(\d)\][/.]u_rmw[/.]u_sram_([ab])[/.]} $name -> bank buffer]} {
    dict set srams patch_$buffer$bank $inst
  } elseif {[regexp {u_sorter[/.]g_bank\[(\d)\][/.]u_bank[/.]} $name -> bank]} {
    dict set srams bucket$bank $inst
  } else {
    utl::error FLW 901 "SRAM $name has no place in the slice floorplan"
  }
}
if {[dict size $srams] != 12} {
  utl::error FLW 902 "Expected 12 SRAMs in the slice, found [dict size $srams]"
}

# SRAM grid
#
# Columns, west to east: SRAM (MY, pins east), 10 um channel, SRAM (R0, pins
# west), 12 um strip, and the same again, so each pair faces across its
# channel. Rows are stacked from the north edge down and leave the logic band
# along the south (pin) edge. Row origins are on a 0.96 um grid, a multiple of
# both the M4 pitch (pins on track) and the 0.32 um reserved-track period.
set sram_width 16.72
set sram_height 42.0
set channel 10.0
set strip 12.0
set row_pitch 42.24

# The grid is centred across the slice on the 0.432 um grid. The slice is
# wider than the SRAM row (for the 4:3 block), and the rest is logic along
# both sides, which the band and the strip join.
set sram_row [expr {4 * $sram_width + 2 * $channel + $strip}]
set x0 [expr {0.432 * floor(($width - $sram_row) / 2 / 0.432 + 1e-6)}]
set columns [list \
  [list $x0 MY] \
  [list [expr {$x0 + $sram_width + $channel}] R0] \
  [list [expr {$x0 + 2 * $sram_width + $channel + $strip}] MY] \
  [list [expr {$x0 + 3 * $sram_width + 2 * $channel + $strip}] R0]]
set outer_row [expr {0.96 * floor(($height - $sram_height) / 0.96)}]

# Row 0 (next to the band): patch banks 0 and 1; row 1: banks 2 and 3;
# row 2: the bucket banks
set layout {
  {patch_a0 patch_b0 patch_a1 patch_b1}
  {patch_a2 patch_b2 patch_a3 patch_b3}
  {bucket0 bucket1 bucket2 bucket3}
}
for {set row 0} {$row < 3} {incr row} {
  set y [expr {$outer_row - (2 - $row) * $row_pitch}]
  foreach role [lindex $layout $row] column $columns {
    lassign $column x orientation
    set inst [dict get $srams $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}
set band [expr {$outer_row - 2 * $row_pitch}]
puts [format "Slice SRAMs placed, logic band %.2f um" $band]

# Pins, all on the south edge on M5, west to east
#
# Records and their credits sit at the west end, where the record bus drops
# in from the channel west of the slice. The 256 patch bits spread over the
# middle of the edge, the west pair's 128 on the west half and the east
# pair's on the east half, so that the top's merger node for each bit sits
# right below its pin and the chain runs along the spine without piling up
# at two pin groups (wire plan). The clock comes in at the middle. Register
# bus, reset and scan pins follow, and status and grants sit at the east
# end, next to the channel that leads to the merger control.
proc bus {name width {low 0}} {
  set names {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc place_pin_group {pins x_start x_end} {
  set pitch 0.048
  set offset 0.012
  set step [expr {($x_end - $x_start) / [llength $pins]}]
  set x [expr {$x_start + $step / 2}]
  foreach pin $pins {
    set track [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
    place_pin -pin_name $pin -layer M5 -location [list $track 0.096] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set records [concat in_valid [bus in_kind 2] [bus in_epoch 3] [bus in_u 24] [bus in_v 24] \
  [bus in_sample 32] slot_return retire overflow_valid [bus overflow_epoch 3]]
set west_patch [concat [bus patch_out 64 0] [bus patch_out 64 128]]
set east_patch [concat [bus patch_out 64 64] [bus patch_out 64 192]]
set register [concat rb_valid rb_we [bus rb_addr 12] [bus rb_wdata 32] rst_n [bus slice_index 3] \
  rb_ack [bus rb_rdata 32] test_mode scan_en [bus scan_in 2] [bus scan_out 2]]
set status [concat grant epoch_done st_closed st_pending st_ready st_last [bus st_tile 14]]

set middle [expr {$width / 2}]
set patch_start 16.0
set register_start [expr {$width - 15.4}]
set status_start [expr {$width - 5.7}]
place_pin_group $records 0.5 [expr {$patch_start - 0.5}]
place_pin_group $west_patch $patch_start [expr {$middle - 0.3}]
place_pin_group core_clk [expr {$middle - 0.1}] [expr {$middle + 0.1}]
place_pin_group $east_patch [expr {$middle + 0.3}] [expr {$register_start - 0.5}]
place_pin_group $register $register_start [expr {$status_start - 0.2}]
place_pin_group $status $status_start [expr {$width - 0.5}]

set unplaced {}
foreach bterm [$block getBTerms] {
  set shapes [$bterm getBPins]
  if {![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 903 "Slice pins without a place: $unplaced"
}
