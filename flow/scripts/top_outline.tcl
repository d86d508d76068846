# Top outline from the slice abstract, before initialize_floorplan

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

set slice_master [[ord::get_db] findMaster grd_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 921 "No grd_slice master: the slice LEF is not loaded"
}
set slice_width [expr {double([$slice_master getWidth]) / $um}]
set slice_height [expr {double([$slice_master getHeight]) / $um}]

# Slice grid
#
# Columns are on a 0.048 um grid, so the slice pins stay on the top's M5
# tracks. Rows are on the 0.32 um period of the reserved M6 tracks; the slice
# height is 0.032 um above a multiple of it, so the MX copies keep the same
# tracks reserved. The spine is rounded down, so it stays within 12 um.
set column_grid 0.048
set row_grid 0.32
set margin 4.0
set channel 12.0
set spine 12.0

set west [expr {$column_grid * ceil($margin / $column_grid - 1e-6)}]
set south [expr {$row_grid * ceil($margin / $row_grid - 1e-6)}]
set column_pitch [expr {$column_grid * round(($slice_width + $channel) / $column_grid)}]
set north_row [expr {$row_grid * floor(($south + $slice_height + $spine) / $row_grid + 1e-6)}]

set width [expr {$west + 3 * $column_pitch + $slice_width + $west}]
set height [expr {$north_row + $slice_height + $south}]

set ::env(GRD_SLICE_COLUMNS) [list $west [expr {$west + $column_pitch}] \
  [expr {$west + 2 * $column_pitch}] [expr {$west + 3 * $column_pitch}]]
set ::env(GRD_SLICE_ROWS) [list $north_row $south]
# The core stays two rows and eight sites inside the die, so the rails and
# the straps that end on them stay inside it too.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "0.432 0.540 %.3f %.3f" [expr {$width - 0.432}] [expr {$height - 0.540}]]

puts [format "Top outline: %.3f x %.3f um (ratio %.3f), slice %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  $width $height [expr {$width / $height}] $slice_width $slice_height \
  [expr {$north_row - $south - $slice_height}] [expr {$column_pitch - $slice_width}]]
