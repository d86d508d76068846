# Output buffers on the scan outputs
#
# The chains are stitched after placement, long after the flow buffered the
# ports, so the last flop of a chain drives its scan_out port directly. Each
# scan output gets a buffer of its own here, placed at its pin, for the
# detailed placer to legalize.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set buffered 0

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

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}

global_connect
puts "Scan output buffers: $buffered"
