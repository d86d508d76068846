# Flat timing of grd_top and its slices, one corner and one mode a session
#
# The inputs come as GRD_FLAT_* variables (see scripts/rules.mk). The SPEF of
# each slice copy is given as a pair of instance and file. Each session loads
# one corner only, so no generated clock or view mixes the slow and fast
# figures. Sessions of the same corner may run side by side.

set results {}

proc result {name figure limit ok} {
  global results
  lappend results [list $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

proc finish {title} {
  global results
  set failed 0
  set lines [list $title "" [format "%-16s %-56s %-22s %s" check figure limit result]]
  foreach row $results {
    lassign $row name figure limit status
    lappend lines [format "%-16s %-56s %-22s %s" $name $figure $limit $status]
    if {$status eq "FAIL"} {
      incr failed
    }
  }
  lappend lines "" "flat timing: [expr {[llength $results] - $failed}] passed, $failed failed"
  set text [join $lines "\n"]
  puts $text
  set out [open $::env(GRD_FLAT_REPORT) w]
  puts $out $text
  close $out
  exit [expr {$failed > 0}]
}

foreach key {GRD_FLAT_CORNER GRD_FLAT_MODE GRD_FLAT_LIBERTY GRD_FLAT_NETLISTS GRD_FLAT_SDC GRD_FLAT_REPORT} {
  if {![info exists ::env($key)] || [string trim $::env($key)] eq ""} {
    puts "flat timing: $key is not set"
    exit 1
  }
}
set corner $::env(GRD_FLAT_CORNER)
set mode $::env(GRD_FLAT_MODE)
set title "Flat timing of grd_top at $corner in mode $mode"
set top_spef [expr {[info exists ::env(GRD_FLAT_TOP_SPEF)] ? [string trim $::env(GRD_FLAT_TOP_SPEF)] : ""}]
set slice_spefs [expr {[info exists ::env(GRD_FLAT_SLICE_SPEFS)] ? $::env(GRD_FLAT_SLICE_SPEFS) : ""}]

set missing {}
foreach path [concat $::env(GRD_FLAT_LIBERTY) $::env(GRD_FLAT_NETLISTS) $::env(GRD_FLAT_SDC) $top_spef] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
foreach {instance path} $slice_spefs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  result inputs "missing: [join $missing {, }]" "every file" 0
  finish $title
}

# Libraries and netlists
#
# The ICG cells' CLK to GCLK arc carries a when condition on ENA and SE, and
# OpenSTA passes no rising edge through a gate whose SE is held at 1, which
# leaves every gated register unclocked in shift mode. The Liberty files
# that hold such an arc are read from a run-time copy without the condition.
set liberty_copies [file join [file dirname $::env(GRD_FLAT_REPORT)] liberty]
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach path $::env(GRD_FLAT_LIBERTY) {
  if {[file extension $path] ne ".gz"} {
    set in [open $path]
    set text [read $in]
    close $in
    if {[string first $gate_condition $text] >= 0} {
      file mkdir $liberty_copies
      set path [file join $liberty_copies [file tail $path]]
      set out [open $path.[pid] w]
      puts -nonewline $out [string map [list $gate_condition ""] $text]
      close $out
      file rename -force $path.[pid] $path
    }
  }
  read_liberty $path
}
foreach path $::env(GRD_FLAT_NETLISTS) {
  read_verilog $path
}
link_design grd_top

# Parasitics
#
# Every slice instance of the netlist needs its own SPEF. One that is left
# out would be timed without wires and look faster, so it fails here.
set slices [lsort [lmap cell [get_cells -filter "ref_name == grd_slice" *] {get_full_name $cell}]]
set annotated {}
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach {instance path} $slice_spefs {
  read_spef -path $instance $path
  lappend annotated $instance
}
set unannotated_slices [lmap instance $slices {
  if {$instance in $annotated} continue
  set instance
}]
if {$top_spef eq "" && ![llength $annotated]} {
  result parasitics "none read (netlists timed without wires)" "every level and net" 0
} else {
  # An input port or a cell output that drives nothing (the tree builder's
  # dummy loads, for one) has no net in the SPEF; that is no fault.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare_drivers 0
  set unloaded_drivers 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]] && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
      incr unloaded_drivers
      continue
    }
    incr bare_drivers
    if {$bare_drivers <= 10} {
      puts "flat timing: no parasitics on the net of $name"
    }
  }
  foreach instance $unannotated_slices {
    puts "flat timing: no SPEF for $instance"
  }
  set figure "top [expr {$top_spef ne "" ? "read" : "missing"}], [llength $annotated] of [llength $slices] slices,"
  append figure " $bare_drivers drivers unannotated ($unloaded_drivers without loads not counted)"
  result parasitics $figure "every level and net" \
    [expr {$top_spef ne "" && ![llength $unannotated_slices] && $bare_drivers == 0}]
}

# Constraints
#
# The SDC measures the port budgets from the mean clock arrival once the tree
# is built, over every register of the flat design.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(GRD_FLAT_SDC)
set_propagated_clock [all_clocks]

# Setup and hold
foreach {check side} {setup -max hold -min} {
  set worst [worst_slack $side]
  set total [total_negative_slack $side]
  result ${check}_wns [format "%.1f ps" $worst] ">= 0" [expr {$worst >= 0}]
  result ${check}_tns [format "%.1f ps" $total] "0" [expr {$total >= 0}]
  report_checks -path_delay [string range $side 1 end] -group_path_count 3 -format end
  report_checks -path_delay [string range $side 1 end] -fields {slew cap fanout} -digits 1
}

# Clock skew across the hierarchy
#
# Each register's latency is taken midway between its early and late arrival,
# as the SDC's mean arrival is, so derates do not widen the spread. SRAM clock
# pins are left out: they are macros, not registers.
set latencies [::clock_arrival::latencies {fakeram_256x64}]
foreach clock {core_clk reg_clk} {
  if {![dict exists $latencies $clock]} {
    result skew_$clock "no register arrival found" "<= 100 ps" 0
    continue
  }
  set earliest {}
  set latest {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {name seconds} $corners {
      set time [sta::time_sta_ui $seconds]
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
      }
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
      }
    }
  }
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set registers [dict size [dict get $latencies $clock]]
  result skew_$clock [format "%.1f ps over %d registers (%.1f to %.1f ps)" $spread $registers \
    [lindex $earliest 0] [lindex $latest 0]] "<= 100 ps" [expr {$spread <= 100.0}]
  puts "flat timing: $clock earliest [lindex $earliest 1], latest [lindex $latest 1]"
}

finish $title
