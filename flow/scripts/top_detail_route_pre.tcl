# Before the top's detailed routing: the slices' M5 and M6 obstruction
#
# The top flow reads the slice LEF without it (see top_global_route_pre.tcl).
# The rectangles of the complete slice LEF are added to the slice master
# here, so the detailed router keeps to the pin strip on M5 and to the
# reserved tracks on M6 over the slices.

set master [[ord::get_db] findMaster grd_slice]
set tech [[ord::get_db] getTech]
set um [[ord::get_db_block] getDbUnitsPerMicron]

set lef_file [open $::env(GRD_SLICE_LEF)]
set lef [read $lef_file]
close $lef_file
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstruction]} {
  utl::error FLW 930 "No OBS section in $::env(GRD_SLICE_LEF)"
}

set layer ""
set added {M5 0 M6 0}
foreach line [split $obstruction "\n"] {
  if {[regexp {LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {$layer in {M5 M6} && [regexp {RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;} $line -> x1 y1 x2 y2]} {
    odb::dbBox_create $master [$tech findLayer $layer] [expr {round($x1 * $um)}] [expr {round($y1 * $um)}] \
      [expr {round($x2 * $um)}] [expr {round($y2 * $um)}]
    dict incr added $layer
  }
}
dict for {layer count} $added {
  if {$count == 0} {
    utl::error FLW 931 "No $layer obstruction in $::env(GRD_SLICE_LEF)"
  }
}
puts "Slice obstruction added: [dict get $added M5] rectangles on M5, [dict get $added M6] on M6"
