# Before the top's clock tree: core_clk trunk to the slices, feeds for the
# top's own registers, and the nets left to the tree builder

# Padding and the clock wire estimate as in the slices, whose insertion the
# top's registers are matched to
source [file join [file dirname [info script]] clock_tree_pre.tcl]

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block um
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set ::top_trunk_cells {}
set trunk_cell BUFx12f_ASAP7_75t_L

# The tree builder skips a net whose driver is one of its own buffers
# (CTS-0105), so the feeds use a cell outside CTS_BUF_LIST.
set feed_cell BUFx4f_ASAP7_75t_L

proc pin_xy {pin} {
  global um
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $um}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $um}]
}

proc ref_name {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# The name of the new buffer gets a number appended, so the buffer and its
# output net are renamed to the plain name.
proc add_buffer {name cell net loads x y} {
  global block
  set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set db_inst [sta::sta_to_db_inst $inst]
  $db_inst rename $name
  [[$db_inst findITerm Y] getNet] rename $name
  lappend ::top_trunk_cells $name
  return $name
}

proc buffer_x {name} {
  global block um
  expr {double([lindex [[$block findInst $name] getLocation] 0]) / $um}
}

set clock_pins [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]

# Slice clock pins by column
#
# Each column has a north and a south slice whose pins face each other
# across the spine, so the column's tap sits in the spine between them.
set columns {}
set spine_y {}
foreach pin $clock_pins {
  if {[ref_name $pin] eq "grd_slice"} {
    lassign [pin_xy $pin] x y
    dict lappend columns [format %.3f $x] $pin
    lappend spine_y $y
  }
}
set column_xs [lsort -real [dict keys $columns]]
set spine_y [expr {[tcl::mathop::+ {*}$spine_y] / [llength $spine_y]}]
foreach x $column_xs {
  if {[llength [dict get $columns $x]] != 2} {
    utl::error FLW 950 "Slice column at x = $x um has [llength [dict get $columns $x]] clock pins, not 2"
  }
}

# Top sinks by place
#
# Each clock pin of the top within 50 um of the spine centre goes to the
# nearest column. One further out lies in a channel or a margin, and goes
# with the others of that channel, north or south of the spine, to the
# nearest column at the channel's west side. The register block in the
# middle channel, for one, sits up to 140 um north of the spine, and the
# tree builder reached it from the spine with one unbuffered wire.
set band 50.0
set die_width [expr {double([[$block getDieArea] xMax]) / $um}]
set strips [list 0.0]
for {set index 1} {$index < [llength $column_xs]} {incr index} {
  lappend strips [expr {0.5 * ([lindex $column_xs [expr {$index - 1}]] + [lindex $column_xs $index])}]
}
lappend strips $die_width

proc nearest {values x} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs($x - [lindex $values $index]) < abs($x - [lindex $values $best])} {
      set best $index
    }
  }
  return $best
}

set flops {}
set gates {}
foreach pin $clock_pins {
  set master [ref_name $pin]
  if {$master eq "grd_slice"} {
    continue
  }
  lassign [pin_xy $pin] x y
  if {abs($y - $spine_y) <= $band} {
    set place [nearest $column_xs $x]
  } else {
    set strip [nearest $strips $x]
    set place [expr {max($strip - 1, 0)}]_[expr {$y > $spine_y ? "north" : "south"}]_$strip
  }
  if {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
    dict lappend gates $place $pin
  } elseif {[get_property $pin is_register_clock]} {
    dict lappend flops $place $pin
  } else {
    utl::error FLW 951 "core_clk reaches [get_full_name $pin], neither a register nor a gate"
  }
}

# Column taps
#
# The column buffer drives both slice pins and the feeds of the column's
# top registers: one for plain registers and one for clock gates, in the
# spine and in each channel that has any. A spine feed stands at the tap,
# a channel feed at the centre of its sinks, driven over the channel by a
# buffer at the tap, so that every column buffer sees only local loads and
# the eight slice pins stay matched. The feeds are where
# top_clock_tree_post.tcl adds the delay that brings the top's registers
# to the slices' insertion.
set feed_nets {}
set taps {}
for {set index 0} {$index < [llength $column_xs]} {incr index} {
  set x [lindex $column_xs $index]
  set loads [dict get $columns $x]
  foreach {kind sinks} [list flops $flops gates $gates] {
    foreach place [lsort [dict keys $sinks]] {
      if {[lindex [split $place _] 0] != $index} {
        continue
      }
      set pins [dict get $sinks $place]
      set feed_x $x
      set feed_y $spine_y
      if {$place ne $index} {
        set feed_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_xy $pin] 0}]] / [llength $pins]}]
        set feed_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_xy $pin] 1}]] / [llength $pins]}]
      }
      set feed [add_buffer core_clk_${kind}_$place $feed_cell core_clk $pins $feed_x $feed_y]
      lappend feed_nets $feed
      if {$place ne $index} {
        set feed [add_buffer ${feed}_drive $feed_cell core_clk [get_pins $feed/A] $x $spine_y]
      }
      lappend loads [get_pins $feed/A]
    }
  }
  lappend taps [add_buffer core_clk_column_$index $trunk_cell core_clk $loads $x $spine_y]
}

# Spine splits
#
# Neighbouring taps are joined pairwise, each split midway between the two
# buffers it drives, so every slice pin is the same distance from the root.
set level 0
while {[llength $taps] > 1} {
  set joined {}
  foreach {west east} $taps {
    set x [expr {0.5 * ([buffer_x $west] + [buffer_x $east])}]
    lappend joined [add_buffer core_clk_spine_${level}_[llength $joined] $trunk_cell core_clk \
      [get_pins [list $west/A $east/A]] $x $spine_y]
  }
  set taps $joined
  incr level
}

# Root at the pin, dropping down the middle channel to the spine
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {0.5 * ([$pin_box xMin] + [$pin_box xMax]) / $um}]
set root_y [expr {[$pin_box yMin] / double($um) - 2.0}]
add_buffer core_clk_root $trunk_cell core_clk [get_pins [lindex $taps 0]/A] $root_x $root_y

set stray [expr {[llength [get_pins -of_objects [get_nets core_clk]]] - 1}]
if {$stray} {
  utl::error FLW 952 "core_clk still has $stray loads besides the root buffer"
}

# Trunk cells legalized, then held
#
# They are placed where the trunk needs them, so the later legalizations
# move the cells around them instead.
detailed_placement
foreach name $::top_trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "Clock trunk: %d cells, root at (%.1f, %.1f), spine at y = %.1f, columns at x = %s" \
  [llength $::top_trunk_cells] $root_x $root_y $spine_y [join $column_xs {, }]]

# Nets for the tree builder
#
# With -clk_nets the builder makes trees only below the nets listed and
# leaves the trunk above them alone. A gated net gets a tree only if it is
# listed, so every clock gate's output is, and so is reg_clk, whose stock
# tree is kept.
set tree_nets [concat $feed_nets reg_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "Clock tree: [llength $tree_nets] nets left to the tree builder"
