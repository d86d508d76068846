# Before the top's clock tree: core_clk trunk to the slices, feeds for the
# top's own registers, and the nets left to the tree builder

# Padding and the clock wire estimate as in the slices, whose insertion the
# top's registers are matched to
source [file join [file dirname [info script]] clock_tree_pre.tcl]

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block um column_xs strips spine_bottom spine_top group_span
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

# The name of the new buffer gets a number appended, so the buffer is
# renamed to the plain name and its output net to the name with _net. A net
# must not share an instance's name: the netlist is then not legal Verilog,
# and sign-off's Yosys and extraction stopped on it (top-route-9).
proc add_buffer {name cell net loads x y} {
  global block
  set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set db_inst [sta::sta_to_db_inst $inst]
  $db_inst rename $name
  [[$db_inst findITerm Y] getNet] rename ${name}_net
  lappend ::top_trunk_cells $name
  return $name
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

# Places
#
# The top's cells stand in the spine between the slice rows, and in the
# channels and margins between the slice columns. A clock pin in the spine
# belongs to the nearest column. Any other lies in a strip, a channel or a
# margin north or south of the spine, and the strip's sinks are cut into
# groups of at most 80 um.
set spine_bottom 0.0
set spine_top [expr {double([[$block getDieArea] yMax]) / $um}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $um)}]
  } else {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $um)}]
  }
}
set die_width [expr {double([[$block getDieArea] xMax]) / $um}]
set strips [list 0.0]
for {set index 1} {$index < [llength $column_xs]} {incr index} {
  lappend strips [expr {0.5 * ([lindex $column_xs [expr {$index - 1}]] + [lindex $column_xs $index])}]
}
lappend strips $die_width
set group_span 80.0

proc nearest {values x} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs($x - [lindex $values $index]) < abs($x - [lindex $values $best])} {
      set best $index
    }
  }
  return $best
}

proc place_of {x y} {
  global spine_bottom spine_top column_xs strips
  if {$y >= $spine_bottom && $y <= $spine_top} {
    return [nearest $column_xs $x]
  }
  return [expr {$y > $spine_top ? "north" : "south"}]_[nearest $strips $x]
}

source [file join [file dirname [info script]] top_clock_groups.tcl]

# Groups of clock pins as {place {{x y pin} ...}}, one group for each
# column of the spine
proc place_groups {pins} {
  global group_span
  set places {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    dict lappend places [place_of $x $y] [list $x $y $pin]
  }
  set groups {}
  foreach place [lsort [dict keys $places]] {
    set sinks [dict get $places $place]
    if {[string is integer $place]} {
      lappend groups [list $place $sinks]
    } else {
      foreach group [split_groups $sinks $group_span] {
        lappend groups [list $place $group]
      }
    }
  }
  return $groups
}

proc centre {sinks} {
  set count [llength $sinks]
  list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
}

# Clock gates split by place
#
# The tree builder moves a clock gate to the centre of its registers. Each of
# the distributor's 16 entries has registers in the spine of column 0, in
# the west margin and in the channel east of the column, so its gate stood
# in the spine and its one gated net reached the leaves in the channel about
# 140 ps after those beside it (top-grt-13f, clock tree stage's estimate).
# Every gate is copied here for each further place or group of its
# registers, so that a gate clocks only registers of one group and stands at
# their centre. The copies share the original's enable and test enable. The
# gates are then held FIRM, so the tree builder leaves them there.
set gate_copies 0
set ::top_gate_cells {}
set gates {}
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
  if {[string match ICG* [ref_name $pin]] && [get_property $pin lib_pin_name] eq "CLK"} {
    lappend gates [get_cells -of_objects $pin]
  }
}
foreach cell $gates {
  set inst [sta::sta_to_db_inst $cell]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]] \
    -filter "direction == input"]
  if {![llength $pins]} {
    continue
  }
  set groups [lmap group [place_groups $pins] {list [llength [lindex $group 1]] {*}$group}]
  set number 0
  foreach group [lsort -integer -decreasing -index 0 $groups] {
    lassign $group size place sinks
    set gate $inst
    if {$number} {
      set suffix [expr {[string is integer $place] ? "column_$place" : "${place}_$number"}]
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
      foreach terminal {CLK ENA SE} {
        set net [[$inst findITerm $terminal] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $terminal] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_$suffix"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $sinks {
        set iterm [sta::sta_to_db_pin [lindex $sink 2]]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    lassign [centre $sinks] x y
    set master [$gate getMaster]
    $gate setOrigin [expr {round($x * $um - [$master getWidth] / 2)}] [expr {round($y * $um - [$master getHeight] / 2)}]
    $gate setPlacementStatus PLACED
    lappend ::top_gate_cells $gate
    incr number
  }
}
global_connect
puts "Clock gates: $gate_copies copies for their further places"

# Top sinks by place and group
set clock_pins [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set flop_pins {}
set gate_pins {}
foreach pin $clock_pins {
  set master [ref_name $pin]
  if {$master eq "grd_slice"} {
    continue
  }
  if {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
    lappend gate_pins $pin
  } elseif {[get_property $pin is_register_clock]} {
    lappend flop_pins $pin
  } else {
    utl::error FLW 951 "core_clk reaches [get_full_name $pin], neither a register nor a gate"
  }
}

# Trunk points
#
# The column taps, then the spine splits level by level, each midway
# between the two buffers below it, in the order in which they are built.
set trunk_xs $column_xs
set level_xs $column_xs
while {[llength $level_xs] > 1} {
  set joined {}
  foreach {west east} $level_xs {
    lappend joined [expr {0.5 * ($west + $east)}]
  }
  set trunk_xs [concat $trunk_xs $joined]
  set level_xs $joined
}

# Feeds
#
# One feed for plain registers and one for clock gates in each column of the
# spine, at the column's tap. In a strip each group has its feeds at its
# centre. The feeds of a spine column or of a strip hang on one drive at the
# trunk point nearest them. For a channel that is the spine split at its
# foot, a stage above the column taps, and the drive keeps the channel's
# wire off the split's output. top_clock_tree_post.tcl adds the delay that
# brings the top's registers to the slices' insertion before the drives,
# where their feeds share it, and the rest before the feeds and gates.
set drive_cell BUFx16f_ASAP7_75t_L
set feed_nets {}
set feeds {}
foreach {kind pins} [list flops $flop_pins gates $gate_pins] {
  set numbers {}
  foreach group [place_groups $pins] {
    lassign $group place sinks
    set loads [lmap sink $sinks {lindex $sink 2}]
    if {[string is integer $place]} {
      set feed [add_buffer core_clk_${kind}_$place $feed_cell core_clk $loads [lindex $column_xs $place] $spine_y]
    } else {
      dict incr numbers $place
      set feed [add_buffer core_clk_${kind}_${place}_[expr {[dict get $numbers $place] - 1}] $feed_cell core_clk \
        $loads {*}[centre $sinks]]
    }
    dict lappend feeds $place [get_pins $feed/A]
    lappend feed_nets ${feed}_net
  }
}
set trunk_loads {}
foreach place [lsort [dict keys $feeds]] {
  if {[string is integer $place]} {
    set point $place
  } else {
    set point [nearest $trunk_xs [lindex $strips [lindex [split $place _] 1]]]
  }
  set drive [add_buffer core_clk_drive_$place $drive_cell core_clk [dict get $feeds $place] \
    [lindex $trunk_xs $point] $spine_y]
  dict lappend trunk_loads $point [get_pins $drive/A]
}

# Column taps
#
# The column buffer drives both slice pins and the drives of its spine
# column and of the margins beside it, so every column buffer sees only
# local loads and the eight slice pins stay matched.
set taps {}
for {set index 0} {$index < [llength $column_xs]} {incr index} {
  set x [lindex $column_xs $index]
  set loads [dict get $columns $x]
  if {[dict exists $trunk_loads $index]} {
    set loads [concat $loads [dict get $trunk_loads $index]]
  }
  lappend taps [add_buffer core_clk_column_$index $trunk_cell core_clk $loads $x $spine_y]
}

# Spine splits
#
# Neighbouring taps are joined pairwise, each split midway between the two
# buffers it drives, so every slice pin is the same distance from the root.
# A split also drives the channel drives at its foot.
set level 0
set point [llength $column_xs]
while {[llength $taps] > 1} {
  set joined {}
  foreach {west east} $taps {
    set loads [get_pins [list $west/A $east/A]]
    if {[dict exists $trunk_loads $point]} {
      set loads [concat $loads [dict get $trunk_loads $point]]
    }
    lappend joined [add_buffer core_clk_spine_${level}_[llength $joined] $trunk_cell core_clk \
      $loads [lindex $trunk_xs $point] $spine_y]
    incr point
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

# Trunk cells and clock gates legalized, then held
#
# They are placed where the trunk needs them, so the later legalizations
# move the cells around them instead.
detailed_placement
foreach name $::top_trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach gate $::top_gate_cells {
  $gate setPlacementStatus FIRM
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
