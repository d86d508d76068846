# Instance boxes of a placed slice, labelled by unit, for the placement picture
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_CSV) w]
set die [$block getDieArea]
puts $out "DIE,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set bb [$inst getBBox]
  if {[$m isBlock]} {
    set unit SRAM
  } elseif {[string match TAPCELL* [$m getName]]} {
    set unit TAP
  } elseif {[regexp {^u_gridder/g_bank\[(\d)\]} $name -> k]} {
    set unit rmw$k
  } elseif {[regexp {^u_gridder/u_taps} $name]} {
    set unit taps
  } elseif {[regexp {^u_gridder/u_flush} $name]} {
    set unit flush
  } elseif {[regexp {^u_gridder} $name]} {
    set unit gridder
  } elseif {[regexp {^(u_[a-z]+)} $name -> top]} {
    set unit $top
  } else {
    set unit other
  }
  puts $out "$unit,[$bb xMin],[$bb yMin],[$bb xMax],[$bb yMax]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set bb [$pin getBBox]
    puts $out "PIN,[$bb xMin],[$bb yMin],[$bb xMax],[$bb yMax]"
  }
}
close $out
