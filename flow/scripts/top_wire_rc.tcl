# Top parasitics: the platform's layer values, with signal wires estimated on M6
#
# The top's long wires run on M6 and M7 over the slices and on M4 and M6 along
# the spine. With the platform's signal estimate (32 ohm/um, the average of
# blocks routed mostly on M2 and M3) repair at placement found 622 slew
# violations on long nets and put 1,624 buffers on them, most into the spine,
# where the global router then lacked the tracks (top-grt-4). On M6 a wire
# buffer is needed only beyond 292 um instead of 173 um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layer M6
