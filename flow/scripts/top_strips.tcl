# Top strips: the margins and channels between the slice columns, their row
# segments, and a placement of one cell at a time on a given row
#
# Sourced by the wire plan after global placement and by the repeater
# placement after the repairs of the placement stage.

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# Slice columns and rows
set column_edges {}
set slice_boxes {}
set north_bottom {}
set south_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_slice"} {
    continue
  }
  set box [$inst getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend column_edges [list [$box xMin] [$box xMax]]
  if {[$inst getOrient] eq "R0"} {
    lappend north_bottom [$box yMin]
  } else {
    lappend south_top [$box yMax]
  }
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
set spine_top [tcl::mathfunc::min {*}$north_bottom]
set spine_bottom [tcl::mathfunc::max {*}$south_top]

# Strip 0 is the west margin, strip c + 1 the channel or margin east of
# column c
set core [$block getCoreArea]
set strips [list [list [$core xMin] [lindex $column_edges 0 0]]]
for {set c 0} {$c < [llength $column_edges] - 1} {incr c} {
  lappend strips [list [lindex $column_edges $c 1] [lindex $column_edges [expr {$c + 1}] 0]]
}
lappend strips [list [lindex $column_edges end 1] [$core xMax]]

# Row segments inside each strip, by height
set strip_rows [lrepeat [llength $strips] {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set s 0} {$s < [llength $strips]} {incr s} {
    lassign [lindex $strips $s] left right
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      lset strip_rows $s [concat [lindex $strip_rows $s] [list [list [$box yMin] [$box xMin] [$box xMax] $row]]]
    }
  }
}

# Fixed cells in those rows (taps), as blocked spans of each row. The
# placer's cells there are left to detailed placement.
set ::bus_blocked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set s 0} {$s < [llength $strips]} {incr s} {
    foreach entry [lindex $strip_rows $s] {
      lassign $entry row_y row_left row_right row
      if {$row_y >= [$box yMin] && $row_y < [$box yMax] && [$box xMax] > $row_left && [$box xMin] < $row_right} {
        dict lappend ::bus_blocked $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set ::bus_placed 0

# Put one register into strip s on the row nearest to height y (dbu), at the
# first free site from the row's west end, with a free site on each side for
# the padding rule. It stops the flow when no row within max_rows cell rows
# has room; with soft set it leaves the cell where it is and returns 0. A
# cell that a later repair may resize is left PLACED, so that detailed
# placement can move it aside.
proc place_bus_register {inst strip_rows s y {max_rows 2} {soft 0} {status FIRM}} {
  set site_width [[[lindex $strip_rows $s 0 3] getSite] getWidth]
  set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  set best {}
  set best_distance {}
  foreach entry [lindex $strip_rows $s] {
    lassign $entry row_y row_left row_right row
    set site_width [[$row getSite] getWidth]
    set spans [expr {[dict exists $::bus_blocked $row] ? [dict get $::bus_blocked $row] : {}}]
    set x $row_left
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $spans {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
          set x [expr {$row_left + int(ceil(double($right - $row_left) / $site_width)) * $site_width}]
          set moved 1
        }
      }
    }
    if {$x + $width > $row_right} {
      continue
    }
    set distance [expr {abs($row_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $row $x $row_y]
      set best_distance $distance
    }
  }
  if {$best eq {} && $soft} {
    return 0
  }
  if {$best eq {}} {
    utl::error FLW 901 "no room in strip $s for [$inst getName]"
  }
  lassign $best row x row_y
  if {$best_distance > $max_rows * [[$row getSite] getHeight]} {
    if {$soft} {
      return 0
    }
    utl::error FLW 906 "Wire plan: [$inst getName] would land [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}] um from its row in strip $s"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + $site_width}] $row_y
  $inst setPlacementStatus $status
  dict lappend ::bus_blocked $row [list $x [expr {$x + $width}]]
  incr ::bus_placed
  return 1
}

# The strip that holds x (dbu), or -1 over a slice
proc strip_of {strips x} {
  for {set s 0} {$s < [llength $strips]} {incr s} {
    lassign [lindex $strips $s] left right
    if {$x >= $left && $x < $right} {
      return $s
    }
  }
  return -1
}
