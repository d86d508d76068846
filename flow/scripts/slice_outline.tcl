# Slice outline, before initialize_floorplan

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# Standard-cell area as it will be after the scan swap
#
# Flops that scan_swap.tcl will replace are counted at their SDFH/SDFL
# size. The synchronizer flops (u_stage1 and u_stage2 of grd_sync and
# grd_reset_sync) keep theirs.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($um * $um)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QN(x[1-3])_(.*)$} $name -> edge drive flavor]
      && ![regexp {[/.]u_stage[12]$} [$inst getName]]} {
    set twin [[ord::get_db] findMaster SDF${edge}${drive}_$flavor]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($um * $um)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Width and height
#
# The outline was sized at the first synthesis and is frozen with the RTL:
# 117.936 x 183.072 um. The block is two rows of four slices with 12 um
# channels, a 12 um spine and 4 um margins, so it is 4w + 44 by 2h + 20 um,
# and 4:3 needs h = 1.5 w + 6.5. With w (h - bottom) equal to the core area at
# 53% utilization that gave the width, rounded to 0.432 um (a whole number
# of sites and of M5 pitches, so the rows reach the east edge and the pins
# sit on track), and the height, rounded up to 0.32 k + 0.032 um, so the M6
# tracks at 0.016 + 0.32 k (reserved for the top) map onto themselves when
# the slice is mirrored about its horizontal axis (MX copies in the south
# row). Later netlists are checked against it here: the utilization they
# give is reported, and the outline stays.
#
# The rows start two rows (0.54 um) above the south edge. pdngen stops the M5
# straps at 0.3 um, short of the pins, so a rail below that gets no via: with
# one row the VSS rail at 0.27 um was fed from its west end only and dropped
# 5.19% (slice-signoff-4). At 0.54 um every strap crosses the lowest rail.
# The rows end 0.282 um below the north edge, so that the top rail's vias
# and the straps' ends stay inside the outline (they reached 183.083 um with
# a row up to 183.06 um).
set width 117.936
set height 183.072
set bottom 0.54
set top 182.79

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $bottom $width $top]

puts [format "Slice outline: %.2f x %.2f um, cells %.1f um2 after scan, %d SRAMs %.1f um2, %.1f%% of the free area" \
  $width $height $cell_area $macro_count $macro_area \
  [expr {100.0 * $cell_area / ($width * ($top - $bottom) - $macro_area)}]]
