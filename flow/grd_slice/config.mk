# grd_slice: hardened slice partition, placed eight times in grd_top

GRD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT_DIR ?= $(GRD_ROOT)/build/flow/kit
GRD_SCRIPTS = $(GRD_ROOT)/flow/scripts

# Design
export DESIGN_NAME = grd_slice
export DESIGN_NICKNAME = grd_slice
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(GRD_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(GRD_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(GRD_ROOT)/constraints/grd_slice.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
#
# LVT first, so flops and clock buffers are LVT; SLVT is left to repair.
# The SRAM has one view, used at both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
#
# Every module is kept, so instance names follow the RTL and the multipliers
# are mapped within their own module. The stock adder map (FAx1, HAxp5) is
# too slow for 941 ps at the slow corner.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
export PRE_FLOORPLAN_TCL = $(GRD_SCRIPTS)/slice_outline.tcl
export FOOTPRINT_TCL = $(GRD_SCRIPTS)/slice_floorplan.tcl
export POST_FLOORPLAN_TCL = $(GRD_SCRIPTS)/scan_swap.tcl
# Routing tracks: make_tracks_grd_slice.tcl of the rule script, passed on the
# command line by flow/Makefile.include, since the platform overwrites
# MAKE_TRACKS
export FASTROUTE_TCL = $(KIT_DIR)/fastroute_grd_slice.tcl
export SLICE_UTILIZATION = 53
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(GRD_SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL = $(GRD_SCRIPTS)/slice_pdn_m6.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(KIT_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(GRD_SCRIPTS)/slice_global_place_post.tcl
export SCAN_CHAINS = core_clk 0 core_clk 1
export PRE_DETAIL_PLACE_TCL = $(KIT_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(GRD_SCRIPTS)/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 8
# Repair keeps slew a tenth under the limit. Extracted, a 119 um scan hop
# of the routed slice came out 1.4% over it (slice-signoff-6), where the
# estimate at global route had it under.
export SLEW_MARGIN = 10

# Clock tree
#
# Timing repair after the tree is our own (clock_tree_post.tcl): it reads
# the SDC again with the tree built, so the port budgets count from the
# registers' mean clock arrival. ORFS unsets SDC_FILE by then.
export GRD_SDC_FILE = $(GRD_ROOT)/constraints/grd_slice.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(GRD_SCRIPTS)/slice_clock_trunk.tcl
export POST_CTS_TCL = $(GRD_SCRIPTS)/clock_tree_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(GRD_SCRIPTS)/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_REPORT_METRICS = 1

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Final
#
# The kit's fakeram has a LEF and Liberty but no GDS, so the merge leaves
# its cells empty.
export GDS_ALLOW_EMPTY = fakeram.*
