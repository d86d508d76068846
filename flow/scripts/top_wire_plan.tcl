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

source [file join [file dirname [info script]] top_strips.tcl]


# Bands, from the spine outwards: row (north or south), first height above
# or below the spine in um, and the register groups in the band. A group is
# an instance name prefix, the strip it goes to, and its rows, counted from
# the band's first height in steps of two cell rows (0.54 um):
#   {R}     its flops in order of their output bits from row R, data bits first
#   {R C}   data bit i on row R + i, control bit j on row C + j
#   follow  each flop on the row of the band flop that drives it
# Strip 0 is the west margin and strip c + 1 the channel east of column c.
# Column 3's stages sit in the channel west of it, since the east margin
# holds the east port registers beside their pins.
#
# Band 1, records: the west stage and column 0 stay with the distributor at
# the west end; the beat climbs over slice 0 and runs east.
# Band 2, register requests: from the register block in the middle channel
# to each column's stage, one track per bit shared by all four.
# Band 3, answers: column 0 over column 1 to the middle, columns 2 and 3 over
# column 2, so column 3 has rows of its own.
# Band 4, returns: each column's 12 bits on rows of their own, followed by
# the middle and west stages.
# Band 5, status and grants: column 0's status over column 1, the two half
# stages' candidates over columns 2 and 3 to the merger control, and the
# grants from there to each column, each on rows of their own.
set bands {
  north 1.0 {
    {gen_record_near[1].u_record_near/ 1 {0 85}}
    {u_record_middle/ 2 {0 87}}
    {gen_record_column[1].u_record_column/ 1 follow}
    {gen_record_column[2].u_record_column/ 2 follow}
    {gen_record_column[3].u_record_column/ 3 follow}
  }
  north 52.0 {
    {gen_bus_column[0].u_bus_column/ 1 {0}}
    {gen_bus_column[1].u_bus_column/ 2 {0}}
    {gen_bus_column[2].u_bus_column/ 3 {0}}
    {gen_bus_column[3].u_bus_column/ 3 {0}}
  }
  south 1.0 {
    {gen_answer_column[0].u_answer_column/ 1 {0}}
    {gen_answer_column[1].u_answer_column/ 2 {0}}
    {gen_answer_column[2].u_answer_column/ 3 {0}}
    {gen_answer_column[3].u_answer_column/ 3 {33}}
  }
  south 40.0 {
    {gen_return_column[0].u_return_column/ 0 {0}}
    {gen_return_column[1].u_return_column/ 1 {12}}
    {gen_return_column[2].u_return_column/ 2 {24}}
    {gen_return_column[3].u_return_column/ 3 {36}}
    {u_return_middle/ 2 follow}
    {u_return_west/ 0 follow}
  }
  south 69.0 {
    {gen_status_column[0].u_status_column/ 1 {0}}
    {gen_status_column[1].u_status_column/ 2 {0}}
    {gen_status_column[2].u_status_column/ 3 {0}}
    {gen_status_column[3].u_status_column/ 3 {0}}
    {gen_status_half[0].u_status_half/ 2 {24}}
    {gen_status_half[1].u_status_half/ 3 {48}}
    {gen_grant_column[0].u_grant_column/ 1 {72}}
    {gen_grant_column[1].u_grant_column/ 2 {75}}
    {gen_grant_column[2].u_grant_column/ 3 {78}}
    {gen_grant_column[3].u_grant_column/ 3 {81}}
  }
}

# Flops of each group with the sort key of their bit; clock gates are left
# to the placer. A D pin alone does not make a flop (OR5x2 has one).
proc group_flops {block prefix} {
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] != 0 || [$inst findITerm D] eq "NULL" || ![[$inst getMaster] isSequential]} {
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

# The band flop that drives a flop's data input, through at most three
# levels of logic (buffers, inverters, the gates of a synchronous reset), or
# "" if there is none
proc band_driver {inst} {
  set frontier [list [$inst findITerm D]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach input $frontier {
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $::band_rows [$driver getName]]} {
          return $driver
        }
        if {[[$driver getMaster] isSequential]} {
          continue
        }
        foreach driver_input [$driver getITerms] {
          if {[$driver_input isInputSignal]} {
            lappend next $driver_input
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Place every group, two cell rows a step
set site [[lindex $strip_rows 1 0 3] getSite]
set pitch [expr {2 * [$site getHeight]}]
set ::band_rows [dict create]
foreach {row offset groups} $bands {
  foreach group $groups {
    lassign $group prefix strip rows
    set flops [group_flops $block $prefix]
    if {![llength $flops]} {
      utl::error FLW 904 "Wire plan: no register matches $prefix"
    }
    set data_row [lindex $rows 0]
    set control_row [expr {[llength $rows] > 1 ? [lindex $rows 1] : ""}]
    set next_row $data_row
    set unplaced {}
    foreach entry $flops {
      lassign $entry key port bit inst
      if {$rows eq "follow"} {
        set driver [band_driver $inst]
        if {$driver eq ""} {
          lappend unplaced [$inst getName]
          continue
        }
        set band_row [dict get $::band_rows [$driver getName]]
      } elseif {$port eq "data_out"} {
        set band_row [expr {$data_row + $bit}]
        set next_row [expr {max($next_row, $band_row + 1)}]
      } elseif {$port eq "control_out" && $control_row ne ""} {
        set band_row [expr {$control_row + $bit}]
      } else {
        set band_row $next_row
        incr next_row
      }
      dict set ::band_rows [$inst getName] $band_row
      set distance [expr {round($offset * $um) + $band_row * $pitch}]
      if {$row eq "north"} {
        set y [expr {$spine_top + $distance}]
      } else {
        set y [expr {$spine_bottom - $distance - [$site getHeight]}]
      }
      place_bus_register $inst $strip_rows $strip $y
    }
    if {[llength $unplaced]} {
      utl::error FLW 905 "Wire plan: no band flop drives [lindex $unplaced 0] ([llength $unplaced] flops of $prefix)"
    }
    puts "Wire plan: [llength $flops] registers of $prefix in strip $strip, $row row from $offset um"
  }
}

puts "Wire plan registers placed: $::bus_placed"

# Patch chain: each bit's node cells under its slices' patch pins
#
# Bit i of a column's node ORs the north and the south slice's patch_out[i],
# whose pins stand at the same x on the two pin edges across the spine, with
# the chain bit from the node to the west. Left to the placer, the node
# cells gathered at a column's west end, and the 512 wires from the pins ran
# along the spine to them (top-grt-4). The OR gate and the register of each
# bit are put under the pins, a few rows apart so the registers do not all
# fall on one row, and detailed placement legalizes them there.
set node_rows 6
set spine_middle [expr {($spine_top + $spine_bottom) / 2}]
set row_height [$site getHeight]
set node_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_slice" || [$inst getOrient] ne "R0"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^patch_out\[([0-9]+)\]$} $name -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set level [expr {$bit % $node_rows - $node_rows / 2}]
    set y [expr {$spine_middle + $level * $row_height - $row_height / 2}]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set gate [$load getInst]
      if {[[$gate getMaster] isBlock] || [$gate getPlacementStatus] ne "PLACED"} {
        continue
      }
      $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $y
      incr node_placed
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$output getNet] getITerms] {
          set register [$sink getInst]
          if {[$sink isInputSignal] && [[$register getMaster] isSequential] && [$register getPlacementStatus] eq "PLACED"} {
            $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] [expr {$y + $row_height}]
            incr node_placed
          }
        }
      }
    }
  }
}
if {$node_placed == 0} {
  utl::error FLW 907 "Wire plan: no node cell found on the slices' patch pins"
}
puts "Wire plan: $node_placed node cells under the patch pins"

# Patch chain over the slice rows
#
# Between two nodes each chain bit passes one inverter (the scan flops have
# only QN). Left in the spine, the 256 chain wires of a column took most of
# its horizontal tracks, and the rest of the top's buses overflowed along
# the spine and within 10 um of it (top-grt-5). Each chain inverter goes into
# the channel between the two nodes instead, on a row of its own beyond the
# outermost band, so that the wire climbs over the slice on M7, crosses the
# column on a reserved M6 track and comes down again at the next node. The
# first 150 bits go over the north row, the rest over the south row. At the
# flow's 30 iterations this took the global route's overflow from 1,921 to
# 740 (top-grt-6c and 6e).
set chain_bands {north 84.0 150 south 122.0 106}
set chain_placed 0
foreach net [$block getNets] {
  if {![regexp {^gen_node\[([0-9])\]\.chain_data\[([0-9]+)\]$} [string map {\\ {}} [$net getName]] -> node bit]
      || $node == 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [$driver getPlacementStatus] ne "PLACED"} {
    continue
  }
  set index $bit
  foreach {row offset count} $chain_bands {
    if {$index < $count} {
      break
    }
    set index [expr {$index - $count}]
  }
  set distance [expr {round($offset * $um) + $index * $pitch}]
  if {$row eq "north"} {
    set y [expr {$spine_top + $distance}]
  } else {
    set y [expr {$spine_bottom - $distance - [$site getHeight]}]
  }
  place_bus_register $driver $strip_rows $node $y
  incr chain_placed
}
if {$chain_placed == 0} {
  utl::error FLW 908 "Wire plan: no patch chain inverter found"
}
puts "Wire plan: $chain_placed patch chain cells in the channels"

# Gates and inverters of the band stages beside their registers
#
# Global placement put each stage's gates where the stage's registers stood
# before the plan moved them, so the inverter on a band register's output
# and the gates before its data input were left in the spine, up to 100 um
# from the register (top-grt-7: u_record_middle's output inverters at x = 157
# to 175 um, their registers in the middle channel at 253 um). The wire from
# such a cell to its register then ran along the spine instead of the band.
# Each goes to its register's row in the same strip: first the
# single-input cells on a band register's output, then the gates of its data
# input cone within its own stage, up to three levels. A cell with no room
# within three cell rows of that row stays where it is.
proc follower_cell {cell} {
  set master [$cell getMaster]
  return [expr {[$cell getPlacementStatus] eq "PLACED" && ![$master isSequential] && ![$master isBlock]}]
}

proc signal_input_count {cell} {
  set count 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set follow_placed 0
set follow_left 0
set band_registers {}
dict for {name band_row} $::band_rows {
  set register [$block findInst $name]
  set box [$register getBBox]
  lappend band_registers [list $register [strip_of $strips [$box xMin]] [$box yMin] $name]
}
foreach entry $band_registers {
  lassign $entry register s y name
  foreach output [$register getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || ![follower_cell $cell] || [signal_input_count $cell] != 1} {
        continue
      }
      if {[place_bus_register $cell $strip_rows $s $y 3 1 PLACED]} {
        incr follow_placed
      } else {
        incr follow_left
      }
    }
  }
}
foreach entry $band_registers {
  lassign $entry register s y name
  set stage [string range $name 0 [string last / $name]]
  set frontier [list [$register findITerm D]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach input $frontier {
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isOutputSignal] || ![follower_cell $cell]
            || [string first $stage [$cell getName]] != 0} {
          continue
        }
        if {[place_bus_register $cell $strip_rows $s $y 3 1 PLACED]} {
          incr follow_placed
        } else {
          incr follow_left
        }
        foreach cell_input [$cell getITerms] {
          if {[$cell_input isInputSignal]} {
            lappend next $cell_input
          }
        }
      }
    }
    set frontier $next
  }
}
puts "Wire plan: $follow_placed stage cells beside their band registers, $follow_left left to the placer"
