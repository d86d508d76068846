# Clock sinks {x y pin ...} halved along their longer side until each group
# spans at most span um
proc split_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_groups [lrange $sorted $half end] $span]
}
