# grd_top: eight grd_slice partitions and the spine logic

GRD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT_DIR ?= $(GRD_ROOT)/build/flow/kit
GRD_SCRIPTS = $(GRD_ROOT)/flow/scripts
SLICE_VIEWS ?= $(GRD_ROOT)/build/flow/grd_slice/views

# Design
#
# Only the top's own RTL is read. grd_slice comes in as its abstract (LEF and
# one Liberty view per corner), and the flow takes the Liberty cell as a black
# box. The flow reads the slice LEF without its M6 obstruction until detailed
# routing (top_global_route_pre.tcl says why).
export DESIGN_NAME = grd_top
export DESIGN_NICKNAME = grd_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(GRD_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(GRD_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(GRD_ROOT)/constraints/grd_top.sdc
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/grd_slice_top_flow.lef
export GRD_SLICE_LEF = $(SLICE_VIEWS)/grd_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/grd_slice_slow.lib

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/grd_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/grd_slice_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
#
# The outline follows from the slice LEF: two rows of four slices with 12 um
# between them and 4 um margins. Slices and pins are placed by query in the
# footprint script, so the macro placer finds nothing left to place.
export PRE_FLOORPLAN_TCL = $(GRD_SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL = $(GRD_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(GRD_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(GRD_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(GRD_SCRIPTS)/top_pdn_m7.tcl
# Routing tracks: make_tracks_grd_top.tcl of the rule script, passed on the
# command line by flow/Makefile.include, since the platform overwrites
# MAKE_TRACKS
export FASTROUTE_TCL = $(KIT_DIR)/fastroute_grd_top.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Placement
#
# The top's cells sit in the spine, channels and margins only. At a target
# density of 60% the distributor's FIFO and read multiplexers, the patch
# node of column 0 and the later buffers filled the west end of the spine
# to 92%, and the detailed router stalled there on the distributor's own
# nets (top-route-5). At 30% the placer spreads the distributor along the
# spine, into the west margin and the channel east of column 0 (top-grt-13).
export PLACE_DENSITY = 0.30
export LAYER_PARASITICS_FILE = $(GRD_SCRIPTS)/top_wire_rc.tcl
export PRE_GLOBAL_PLACE_TCL = $(GRD_SCRIPTS)/top_global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(GRD_SCRIPTS)/top_global_place_post.tcl
export SCAN_CHAINS = core_clk 16 core_clk 17 core_clk 18 reg_clk 19
export PRE_DETAIL_PLACE_TCL = $(KIT_DIR)/padding.tcl
# Timing-driven global placement kept the buffers of its trial repairs, 1,163
# of them in top-grt-7, where the wire plan then moved their drivers and
# loads away; the node registers behind them stayed a column east of their
# gates. The repairs of the placement stage buffer the planned positions.
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL = $(GRD_SCRIPTS)/top_resize_post.tcl
export HOLD_SLACK_MARGIN = 8

# Clock tree
#
# core_clk has a trunk of our own from its pin to the eight slice clock
# pins, with feeds for the top's registers at each column
# (top_clock_tree_pre.tcl). The tree builder makes only the trees below the
# feeds, below each clock gate and for reg_clk; it takes its arguments from
# the pre script, which sets CTS_ARGS. After it, the feeds and gates are
# delayed until the top's registers arrive with the slices' own registers,
# whose insertion comes from the slice Liberty view (min and max clock tree
# path). Trunks use M6 and M7 (the -clock layers of the global router); leaf
# nets stay on the signal layers. Timing repair after the tree is our own,
# with the SDC read again.
export GRD_SDC_FILE = $(GRD_ROOT)/constraints/grd_top.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(GRD_SCRIPTS)/top_clock_tree_pre.tcl
export POST_CTS_TCL = $(GRD_SCRIPTS)/top_clock_tree_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(GRD_SCRIPTS)/top_global_route_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(GRD_SCRIPTS)/top_detail_route_pre.tcl
# The router's model of the slices is set in the pre script (probe-grt-2).
# Global routing ends without overflow on the fresh builds since the port
# buffers stand at their ports (top-grt-12c, 13c, 13d). The incremental
# route after the route step's hold repair still ends with some congestion,
# so the overflow stays allowed, and the pre script carries the allowance
# into the incremental routes; detailed routing must end without
# violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_REPORT_METRICS = 1
# The global route stage's antenna repair is left out: the kit has no antenna
# diode cell, so it can only report (it found no violation in top-grt-12a),
# and after it the stage had no route left for its last parasitics estimate
# (EST-0005), which stopped the stage after its 48-minute route. Detailed
# routing checks antennas again, and sign-off checks them in the layout.
export SKIP_ANTENNA_REPAIR = 1

# Final
#
# The slices' GDS, after their ECO, is merged in; the SRAM cells inside it stay empty, since
# the kit's fakeram has no GDS. The platform gives M8 and M9 no
# resistance, which stops the final report's drop analysis.
export ADDITIONAL_GDS = $(GRD_ROOT)/build/flow/grd_slice/results/asap7/grd_slice/eco/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(GRD_SCRIPTS)/top_layer_rc.tcl
# The flow's own drop analysis stops on two M7 edge straps of VDD that
# nothing connects (PSM-0069, top-route-3), so it is left to sign-off's ir and
# grid checks, which read the bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
