# Spine bus registers at the heights of their tracks
#
# Every bit of the patch chain and of the record bus gets its register in a
# column channel (or the west margin) at a height of its own over the slice
# rows. The wire from one column's register to the next then runs straight
# over the slices on a reserved M6 track, and the spine keeps its tracks for
# the local wiring. Left to the placer, these registers sit in the spine,
# and the global router kept about 600 bus wires there (top-route-2).
# The registers are placed FIRM after global placement, before the scan
# chains are stitched; detailed placement moves the other cells aside.

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# Slice columns and rows
set column_edges {}
set north_bottom {}
set south_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_slice"} {
    continue
  }
  set box [$inst getBBox]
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

# Strip 0 is the west margin, strip c + 1 the channel east of column c
set core [$block getCoreArea]
set strips [list [list [$core xMin] [lindex $column_edges 0 0]]]
for {set c 0} {$c < [llength $column_edges] - 1} {incr c} {
  lappend strips [list [lindex $column_edges $c 1] [lindex $column_edges [expr {$c + 1}] 0]]
}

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
# first free site from the row's west end
proc place_bus_register {inst strip_rows s y} {
  set width [[$inst getMaster] getWidth]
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
  if {$best eq {}} {
    utl::error FLW 901 "no room in strip $s for [$inst getName]"
  }
  lassign $best row x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::bus_blocked $row [list $x [expr {$x + $width}]]
  incr ::bus_placed
}

# Registers by name
set node_bits {}
set record_bits {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^gen_node\\\[([0-9])\\\]\.u_node/node_data\\\[([0-9]+)\\\]} $name -> column bit]} {
    dict lappend node_bits $column [list $bit $inst]
  } elseif {[regexp {^gen_record_column\\\[([0-9])\\\]\.u_record_column/data_out\\\[([0-9]+)\\\]} $name -> column bit]} {
    dict lappend record_bits [expr {$column}] [list $bit $inst]
  } elseif {[regexp {^u_record_west/data_out\\\[([0-9]+)\\\]} $name -> bit]} {
    dict lappend record_bits west [list $bit $inst]
  } elseif {[regexp {^u_record_middle/data_out\\\[([0-9]+)\\\]} $name -> bit]} {
    dict lappend record_bits middle [list $bit $inst]
  }
}

# Patch chain: node c in the channel east of column c, the low half of the
# bits over the north row and the high half over the south row, one bit
# every four rows. The last node stays with the east port.
set site [[lindex $strip_rows 1 0 3] getSite]
set pitch [expr {4 * [$site getHeight]}]
set start [expr {int(0.6 * $um)}]
foreach column {0 1 2} {
  foreach entry [dict get $node_bits $column] {
    lassign $entry bit inst
    set half [expr {$bit / 128}]
    set index [expr {$bit % 128}]
    if {$half == 0} {
      set y [expr {$spine_top + $start + $index * $pitch}]
    } else {
      set y [expr {$spine_bottom - $start - $index * $pitch}]
    }
    place_bus_register $inst $strip_rows [expr {$column + 1}] $y
  }
}

# Record bus: every stage of a bit at one height over the north row, between
# the chain's bits. The west stage and column 0 sit in the west margin, the
# middle stage with column 2 in the channel west of it.
set record_strip [dict create west 0 middle 2 0 0 1 1 2 2 3 3]
dict for {stage entries} $record_bits {
  foreach entry $entries {
    lassign $entry bit inst
    set y [expr {$spine_top + $start + $pitch / 2 + $bit * $pitch}]
    place_bus_register $inst $strip_rows [dict get $record_strip $stage] $y
  }
}

puts "Spine bus registers placed: $::bus_placed"
