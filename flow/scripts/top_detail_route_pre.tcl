# Before the top's detailed routing: the slices' M6 obstruction
#
# The top flow reads the slice LEF without it (see top_global_route_pre.tcl).
# The rectangles of the complete slice LEF are added to the slice master
# here, so the detailed router keeps to the reserved tracks over the slices.

set master [[ord::get_db] findMaster grd_slice]
set m6 [[[ord::get_db] getTech] findLayer M6]
set um [[ord::get_db_block] getDbUnitsPerMicron]

set lef_file [open $::env(GRD_SLICE_LEF)]
set lef [read $lef_file]
close $lef_file
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstruction]} {
  utl::error FLW 930 "No OBS section in $::env(GRD_SLICE_LEF)"
}

set layer ""
set added 0
foreach line [split $obstruction "\n"] {
  if {[regexp {LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {$layer eq "M6" && [regexp {RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;} $line -> x1 y1 x2 y2]} {
    odb::dbBox_create $master $m6 [expr {round($x1 * $um)}] [expr {round($y1 * $um)}] \
      [expr {round($x2 * $um)}] [expr {round($y2 * $um)}]
    incr added
  }
}
if {$added == 0} {
  utl::error FLW 931 "No M6 obstruction in $::env(GRD_SLICE_LEF)"
}
puts "Slice M6 obstruction: $added rectangles"
