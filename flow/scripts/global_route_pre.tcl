# Before global routing: padding, and less of M2 and M3 for the global router
#
# In the first detailed route of the slice (slice-route-1) 9,000 of the
# 14,570 violations after the first pass were on M2, most of them end-of-line
# keep-outs and shorts at pin access, with M2 at 38% and M3 at 56% use in
# global routing. Taking more of M2 and M3 away here leaves the detailed
# router room for pin access. The placer does not see these values, so it
# does not spread cells for them.

source $::env(KIT_DIR)/padding.tcl

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
