# Before the top's global placement: padding, and the foot of the middle
# channel kept clear
#
# The north pins' nets come down the middle channel to the spine, and the
# register bus leaves it there for the bands. Placed by the placer, the
# register block stood in that foot among them, and more than half of the
# detailed router's violations after six passes were there (top-route-6).
# A placement blockage over the channel from 30 um south to 60 um north of
# the spine sends the placer's cells into the spine beside it. It is taken
# off after global placement (top_global_place_post.tcl), so the wire plan,
# the repairs and the clock tree may still place cells there.

source $::env(KIT_DIR)/padding.tcl

source [file join [file dirname [info script]] top_strips.tcl]

if {[llength $column_edges] != 4} {
  utl::error FLW 970 "Expected four slice columns, found [llength $column_edges]"
}
set channel_west [lindex $column_edges 1 1]
set channel_east [lindex $column_edges 2 0]

foreach {low high} [list [expr {$spine_bottom - 30 * $um}] $spine_bottom $spine_top [expr {$spine_top + 60 * $um}]] {
  create_blockage -region [list [expr {double($channel_west) / $um}] [expr {double($low) / $um}] \
    [expr {double($channel_east) / $um}] [expr {double($high) / $um}]] -max_density 10
}
puts "Middle channel foot: [llength [$block getBlockages]] placement blockages from x = [expr {double($channel_west) / $um}] to [expr {double($channel_east) / $um}] um"
