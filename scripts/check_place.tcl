# Placed database against its constraints: unconstrained endpoints, SDC
# names that match nothing, macro legality and supply connections.
# Run through the flow's 'run' target, so the kit's Liberty is loaded as in
# the flow. Warnings from read_sdc are judged from the log by the Makefile.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRD_CHECK_ODB)

puts "CHECK read_sdc $::env(GRD_CHECK_SDC)"
read_sdc $::env(GRD_CHECK_SDC)
puts "CHECK read_sdc done"

set failures 0

# Unconstrained endpoints and missing clocks
puts "CHECK check_setup"
set setup_report [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
puts "CHECK check_setup done"

# Macros: placed, fixed, inside the core, on the manufacturing grid, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set problem ""
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    set problem "not fixed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set problem "outside the core"
  } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    set problem "off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
      set problem "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {$problem ne ""} {
    puts "FAIL macro [$inst getName]: $problem"
    incr failures
  }
}
puts "CHECK [llength $macros] macros judged"

# Supplies: every power and ground pin of every instance on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open
        if {$open <= 5} {
          puts "FAIL supply [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
if {$open > 0} {
  puts "FAIL supply: $open supply pins unconnected"
  incr failures
}

if {$failures > 0} {
  puts "CHECK FAILED"
  exit 1
}
puts "CHECK DONE"
