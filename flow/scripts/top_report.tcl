# Placed top: slow-corner slack, worst paths by kind, and a picture
#
# Run through the flow's 'run' target with CORNERS=slow, so only the slow
# Liberty is loaded.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRD_TOP_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack at the slow corner
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

# Worst setup paths by start and end kind
#
# A path starts at a port, a slice output or a top flop, and ends at a port,
# a slice input or a top flop. The top's slack leaves out the part of each
# slice path that lies inside the slice (the abstract's arcs stand for it).
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "grd_slice"} {
    return slice
  }
  return flop
}

proc unit_name {pin} {
  if {[get_property $pin is_port]} {
    return [regsub {\[\d+\]$} [get_full_name $pin] {[*]}]
  }
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^(gen_[a-z_]+)\[\d+\]\.(u_[a-z_]+)} $name -> group unit]} {
    return "$group.$unit"
  }
  regexp {^([^/.]+)} $name -> first
  return $first
}

set groups {}
set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set key "[pin_kind $start] -> [pin_kind $end] ([unit_name $start] -> [unit_name $end])"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts "Worst 400 setup endpoints of each path group, by kind (worst slack, count):"
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
  lassign $value count worst
  puts [format "  %8.1f ps  %4d  %s" $worst $count $key]
}

# Slice boundary
set slices [get_cells -hierarchical -filter "ref_name == grd_slice"]
set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
foreach {label option pins} [list "into the slices" -to $slice_inputs "out of the slices" -from $slice_outputs] {
  set path [find_timing_paths -path_delay max $option $pins -group_path_count 1]
  if {[llength $path]} {
    puts [format "Worst setup slack %s: %.1f ps (%s -> %s)" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Picture of the placed top
#
# Standard cells are drawn only in the detailed view, which needs about
# 0.15 um a pixel here. save_image works only inside gui::show.
if {[info exists ::env(GRD_TOP_IMAGE)]} {
  set picture [string map [list IMAGE $::env(GRD_TOP_IMAGE)] {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution 0.15 IMAGE
  }]
  gui::show $picture false
  puts "Picture written to $::env(GRD_TOP_IMAGE)"
}
