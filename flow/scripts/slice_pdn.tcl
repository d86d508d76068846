# Slice power grid: M1/M2 rails and M5 straps over cells and SRAMs
#
# The M6 straps are added after pdngen by slice_pdn_m6.tcl: they must be
# minimum-width wires on free tracks, and pdngen builds no V5 via under a
# 0.032 um wire (it wants the M5 overhang inside the crossing).

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid; the supply pins are the M6 wires
define_pdn_grid -name slice -voltage_domains CORE

add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 strap pairs by column
#
# Beside the SRAMs the rails are cut at the halos into pieces 8 to 10 um long,
# fed only by the straps that land on them, and the clock leaf buffers sit at
# their ends. A uniform pitch left some ends 4 to 5 um of 18 nm rail from the
# nearest via stack. So every logic column gets pairs of its own, one just
# inside each end and the rest at most 2.7 um apart. Each SRAM column, halo
# included, gets five pairs, the middle one over the SRAM's centre; they also
# feed the band below.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $um}]
set core_right [expr {double([$core xMax]) / $um}]
set halo 1.0
set inset 0.2
set logic_pitch 2.7
set sram_pairs 5
set pair_width 0.312

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [expr {double([$box xMin]) / $um - $halo}] [expr {double([$box xMax]) / $um + $halo}]]
  }
}
set srams [lsort -unique -real -index 0 $srams]

set columns {}
set x $core_left
foreach sram $srams {
  lassign $sram left right
  lappend columns [list logic $x $left] [list sram $left $right]
  set x $right
}
lappend columns [list logic $x $core_right]

set centres {}
foreach column $columns {
  lassign $column kind left right
  if {$kind eq "sram"} {
    set step [expr {($right - $left) / $sram_pairs}]
    for {set i 0} {$i < $sram_pairs} {incr i} {
      lappend centres [expr {$left + ($i + 0.5) * $step}]
    }
  } else {
    set first [expr {$left + $inset + $pair_width / 2}]
    set last [expr {$right - $inset - $pair_width / 2}]
    set count [expr {int(ceil(($last - $first) / $logic_pitch)) + 1}]
    for {set i 0} {$i < $count} {incr i} {
      lappend centres [expr {$first + $i * ($last - $first) / ($count - 1)}]
    }
  }
}

# VSS strap of each pair on the nearest M5 track, VDD four tracks east
foreach centre $centres {
  set offset [expr {0.012 + 0.048 * round(($centre - 0.096 - 0.012) / 0.048)}]
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $logic_pitch \
    -offset [expr {$offset - $core_left}] -number_of_straps 1 -starts_with GROUND
}

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# SRAMs: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
