# After the slice's global placement: scan chains, then buffers on their outputs

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_port_buffers.tcl]
