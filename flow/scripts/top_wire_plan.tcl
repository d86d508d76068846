# Top wire plan: long-haul bus registers at the heights of their tracks
#
# The patch chain keeps the spine. Every other bus that crosses a whole slice
# column gets its registers in the column channels at a height of its own
# over one slice row, one bit per band row, so that the wire from one
# register to the next runs over the slices on a reserved M6 track and its
# drops to the slice pins come down on M7. The bands and the registers in
# them are listed below. The registers are placed FIRM after global
# placement, before the scan chains are stitched, and detailed placement
# moves the other cells aside.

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

# Bands, from the spine outwards: row (north or south), first height above
# or below the spine in um, and the register groups that share it. A group
# is an instance name prefix and the strip it goes to; its flops are put in
# the order of their output bits, data bits first. Strip 0 is the west
# margin and strip c + 1 the channel east of column c.
set bands {
  north 1.0 {
    {gen_record_near[1].u_record_near/ 1}
    {u_record_middle/ 2}
    {gen_record_column[3].u_record_column/ 3}
  }
  north 52.0 {
    {gen_bus_column[0].u_bus_column/ 1}
    {gen_bus_column[3].u_bus_column/ 3}
  }
  south 1.0 {
    {gen_answer_half[0].u_answer_half/ 1}
    {gen_answer_half[1].u_answer_half/ 3}
  }
  south 22.0 {
    {gen_return_column[0].u_return_column/ 1}
    {u_return_middle/ 2}
    {gen_return_column[3].u_return_column/ 3}
  }
  south 52.0 {
    {gen_status_half[0].u_status_half/ 2}
  }
}

# Flops of each group with the sort key of their bit
proc group_flops {block prefix} {
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] != 0 || ![[$inst getMaster] isSequential]} {
      continue
    }
    set rest [string range $name [string length $prefix] end]
    if {![regexp {^([a-z_]+)(?:\[([0-9]+)\])?} $rest -> port bit]} {
      continue
    }
    if {$bit eq ""} {
      set bit 0
    }
    set key [expr {$port eq "data_out" ? $bit : ($port eq "control_out" ? 1000 + $bit : 2000)}]
    lappend flops [list $key $port $bit $inst]
  }
  return [lsort -index 0 -integer $flops]
}

# One bit every two rows
set site [[lindex $strip_rows 1 0 3] getSite]
set pitch [expr {2 * [$site getHeight]}]
foreach {row offset groups} $bands {
  foreach group $groups {
    lassign $group prefix strip
    set flops [group_flops $block $prefix]
    if {![llength $flops]} {
      utl::error FLW 904 "Wire plan: no register matches $prefix"
    }
    set index 0
    foreach entry $flops {
      set inst [lindex $entry 3]
      set distance [expr {round($offset * $um) + $index * $pitch}]
      if {$row eq "north"} {
        set y [expr {$spine_top + $distance}]
      } else {
        set y [expr {$spine_bottom - $distance - [$site getHeight]}]
      }
      place_bus_register $inst $strip_rows $strip $y
      incr index
    }
    puts "Wire plan: $index registers of $prefix in strip $strip, $row row from $offset um"
  }
}

puts "Wire plan registers placed: $::bus_placed"
