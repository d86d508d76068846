# Slice clock trunk before the tree builder, which then builds only the leaves

source [file join [file dirname [info script]] clock_tree_pre.tcl]

# ORFS sources this file inside a procedure, so what region_of reads is
# declared global
global core_y0 row_height rows centre_x

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $um}]
set core_y0 [expr {double([$core yMin]) / $um}]
set core_width [expr {double([$core dx]) / $um}]
set core_height [expr {double([$core dy]) / $um}]

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrigin [expr {round($x * $um)}] [expr {round($y * $um)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

# Trunk columns
#
# The trunk runs up the two pin channels between the SRAM pairs, which hold
# logic over the whole height. Each column takes the SRAM gap nearest to a
# quarter of the width, or the quarter itself where there is no gap.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [expr {double([$box xMin]) / $um}] [expr {double([$box xMax]) / $um}]]
  }
}
set edges [lsort -real -index 0 -unique $edges]
set columns {}
foreach quarter {0.25 0.75} {
  set target [expr {$core_x0 + $quarter * $core_width}]
  set best ""
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set left [lindex $edges [expr {$i - 1}] 1]
    set right [lindex $edges $i 0]
    if {$right - $left < 4.0} {
      continue
    }
    set middle [expr {($left + $right) / 2.0}]
    if {$best eq "" || abs($middle - $target) < abs($best - $target)} {
      set best $middle
    }
  }
  if {$best eq ""} {
    set best $target
  }
  lappend columns $best
}

# Clock gates beside their registers
#
# Each clock gate moves towards the centre of the registers it clocks, so
# that its tap is chosen by where its branch lies, but by 30 um at most.
# The tree builder would move it all the way, 70 um for the sorter's closed
# gates, whose enables then missed setup by 14 ps at global route (the
# gate's own setup is 78 ps at SS). The gates are legalized and held FIRM,
# so the tree builder leaves them where they are.
set gate_move_limit [expr {30.0 * $um}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set dx [expr {$sum_x / $count - [$master getWidth] / 2 - $x}]
    set dy [expr {$sum_y / $count - [$master getHeight] / 2 - $y}]
    set share [expr {min(1.0, $gate_move_limit / max(1.0, abs($dx) + abs($dy)))}]
    $inst setOrigin [expr {round($x + $share * $dx)}] [expr {round($y + $share * $dy)}]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Sinks by region
#
# The core is cut into two columns and eight rows of regions. Every clock
# pin leaves the port's net here.
set clock_net [[$block findBTerm core_clk] getNet]
set rows 8
set row_height [expr {$core_height / $rows}]
set centre_x [expr {$core_x0 + $core_width / 2.0}]
set centre_y [expr {$core_y0 + $core_height / 2.0}]

proc region_of {iterm} {
  global core_y0 row_height rows centre_x
  lassign [$iterm getAvgXY] found x y
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set row [expr {int(floor((double($y) / $um - $core_y0) / $row_height))}]
  list [expr {$x < $centre_x * $um ? 0 : 1}] [expr {min(max($row, 0), $rows - 1)}]
}

set gates {}
set registers {}
set srams {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set region [region_of $iterm]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend gates $region $iterm
  } else {
    dict lappend registers $region $iterm
  }
  $iterm disconnect
}
foreach entry $::grd_sram_clocks {
  set iterm [lindex $entry 0]
  dict lappend srams [region_of $iterm] $iterm
}
set ::grd_sram_clocks {}

# Root, centre, column and row buffers
#
# The root sits at the clock pin. The centre drives an H whose four arms end
# at a quarter and three quarters of the height in each column, so every
# column buffer is the same wire length from the pin. Each column buffer
# drives the four row buffers of its half along the column.
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $um}]

set root [clock_buffer clock_root BUFx16f_ASAP7_75t_L $pin_x $core_y0]
[$root findITerm A] connect $clock_net
set centre [clock_buffer clock_centre BUFx16f_ASAP7_75t_L $centre_x $centre_y]
[$centre findITerm A] connect [[$root findITerm Y] getNet]
set row_nets {}
foreach column {0 1} {
  foreach half {0 1} {
    set inst [clock_buffer clock_column_${column}_$half BUFx16f_ASAP7_75t_L \
      [lindex $columns $column] [expr {$core_y0 + (2 * $half + 1) * $core_height / 4.0}]]
    [$inst findITerm A] connect [[$centre findITerm Y] getNet]
    for {set row [expr {$half * $rows / 2}]} {$row < ($half + 1) * $rows / 2} {incr row} {
      set row_buffer [clock_buffer clock_row_${column}_$row BUFx16f_ASAP7_75t_L \
        [lindex $columns $column] [expr {$core_y0 + ($row + 0.5) * $row_height}]]
      [$row_buffer findITerm A] connect [[$inst findITerm Y] getNet]
      dict set row_nets $column $row [[$row_buffer findITerm Y] getNet]
    }
  }
}

# Taps
#
# A tap drives clock gates directly, so a gated branch starts no later than
# a free one. The free registers of a region hang on one buffer that stands
# in for a clock gate's delay, and each SRAM on a buffer of its own beside
# its pin, since its clock pin loads 25 fF, as much as fifty flops. A tap
# takes at most eight of these loads, the nearest together, sits at their
# centre and hangs on its region's row buffer. Branches that the tree
# builder makes deep move up the trunk later (clock_tree_post.tcl).
set leaf_nets {}
set tap_count 0
set sram_count 0
set um_inverse [expr {1.0 / $um}]
for {set column 0} {$column < 2} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set region [list $column $row]
    set loads {}
    if {[dict exists $gates $region]} {
      foreach iterm [dict get $gates $region] {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {$x * $um_inverse}] [expr {$y * $um_inverse}]]
      }
    }
    if {[dict exists $registers $region]} {
      set iterms [dict get $registers $region]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x * $um_inverse}]
        set sum_y [expr {$sum_y + $y * $um_inverse}]
      }
      set x [expr {$sum_x / [llength $iterms]}]
      set y [expr {$sum_y / [llength $iterms]}]
      set free [clock_buffer clock_free_${column}_$row BUFx4_ASAP7_75t_L $x $y]
      set free_net [[$free findITerm Y] getNet]
      foreach iterm $iterms {
        $iterm connect $free_net
      }
      lappend leaf_nets [$free_net getName]
      lappend loads [list [$free findITerm A] $x $y]
    }
    if {[dict exists $srams $region]} {
      foreach iterm [dict get $srams $region] {
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x * $um_inverse}]
        set y [expr {$y * $um_inverse}]
        set sram [clock_buffer clock_sram_$sram_count BUFx12f_ASAP7_75t_L $x $y]
        incr sram_count
        $iterm connect [[$sram findITerm Y] getNet]
        lappend loads [list [$sram findITerm A] $x $y]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set loads [lsort -real -index 1 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr "([join [lmap load $group {lindex $load 1}] +]) / [llength $group]"]
      set y [expr "([join [lmap load $group {lindex $load 2}] +]) / [llength $group]"]
      set tap [clock_buffer clock_tap_$tap_count BUFx16f_ASAP7_75t_L $x $y]
      [$tap findITerm A] connect [dict get $row_nets $column $row]
      foreach load $group {
        [lindex $load 0] connect [[$tap findITerm Y] getNet]
      }
      incr tap_count
    }
  }
}

# Leaves by the tree builder
#
# Only the free nets and the gated nets are listed, so the trunk above them
# stays as built here.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend leaf_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $leaf_nets " "]]
puts "Clock trunk: $tap_count taps, [llength $leaf_nets] leaf nets for the tree builder"
