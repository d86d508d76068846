# Slice abstract for the top: LEF and one Liberty view per corner
#
# Run through the flow's 'run' target with the slice configuration and
# CORNERS set to one corner, so only that corner's Liberty is loaded. With
# several corners in one session every view gets the slow clock-to-output,
# which hides hold at the top. The LEF is written in the slow session.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRD_SLICE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
set views $::env(GRD_SLICE_VIEWS)
file mkdir $views

# Constraints without set_driving_cell
#
# write_timing_model folds the input driver into every arc (about 25 ps on
# ASAP7), which the top's own drivers then count a second time.
set source_file [open $::env(SDC_FILE)]
set sdc_text [read $source_file]
close $source_file
set model_sdc $views/grd_slice_model_$corner.sdc
set model_file [open $model_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $model_file $line
  }
}
close $model_file
read_sdc $model_sdc

estimate_parasitics -placement

# The model carries the slice's clock insertion only, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name grd_slice_$corner \
  $views/grd_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/grd_slice.lef
}

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "Slice abstract (%s): %.3f x %.3f um, %d pins" $corner \
  [expr {double([$die dx]) / $um}] [expr {double([$die dy]) / $um}] [llength [$block getBTerms]]]
