# After the top's global placement: the placement blockages off, wire plan
# registers, scan chains, then buffers on their outputs

foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source [file join [file dirname [info script]] top_wire_plan.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]
source [file join [file dirname [info script]] scan_port_buffers.tcl]
