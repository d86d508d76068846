# After the top's clock tree: constraints again, then timing repair
#
# The top's scan chains link flops on the gated and the free branches of a
# tree that is delayed by about 450 ps to meet the slices' own insertion, so
# many shift paths need hold buffers. The resizer stops at 20% of the
# instances by default, which the top reached in top-cts-1 (RSZ-0060), so
# the limit is raised.
set ::clock_tree_built 1
read_sdc $::env(GRD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 60

# The hold buffers crowd the west end of the spine and the west margin, where
# the stock search window of 27 um found no room for 90 of them (top-cts-5).
source $::env(KIT_DIR)/padding.tcl
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
