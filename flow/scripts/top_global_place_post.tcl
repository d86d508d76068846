# After the top's global placement: wire plan registers, scan chains, then
# buffers on their outputs

source [file join [file dirname [info script]] top_wire_plan.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]
source [file join [file dirname [info script]] scan_port_buffers.tcl]
