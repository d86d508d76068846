# Buffers on the scan ports
#
# The chains are stitched after placement, long after the flow buffered the
# ports, so the last flop of a chain drives its scan_out port directly and a
# scan_in port meets its first flop without a buffer. Hold repair buffered
# one slice scan input and not the other (slice-signoff-5). Each scan port
# gets a buffer of its own here, placed at its pin, for the detailed placer
# to legalize.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set buffered 0

proc place_at_pin {buffer bterm core} {
  set master [$buffer getMaster]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Already a buffer with the port as its only load
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set driver [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
  }

  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  place_at_pin $buffer $bterm $core
  incr buffered
}

foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }

  # Already a buffer as the port's only load
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set load [lindex $iterms 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
      continue
    }
  }

  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set chain_net [odb::dbNet_create $block "${name}_chain"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  place_at_pin $buffer $bterm $core
  incr buffered
}

global_connect
puts "Scan port buffers: $buffered"
