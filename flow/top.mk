# Top-level flow: slice abstract, then grd_top through global placement
#
# Included by the top Makefile after flow/Makefile.include, whose macros and
# slice results it uses. The slice flow usually runs beside the top, so the
# top takes fewer threads.

TOP_CORES ?= 4
SLICE_VIEWS_DIR = $(FLOW_BUILD)/grd_slice/views
SLICE_VIEWS = $(SLICE_VIEWS_DIR)/grd_slice.lef $(SLICE_VIEWS_DIR)/grd_slice_top_flow.lef \
  $(SLICE_VIEWS_DIR)/grd_slice_slow.lib \
  $(SLICE_VIEWS_DIR)/grd_slice_fast.lib $(SLICE_VIEWS_DIR)/grd_slice_typical.lib

# Slice abstract
#
# From the routed slice after its ECO by default. The top can start from the slice's clock
# tree (SLICE_ABSTRACT_DB=.../4_cts.odb), and CI takes the placed one
# (SLICE_ABSTRACT_DB=.../3_place.odb), since it does not route.
# One OpenROAD session per corner, so each Liberty view gets that corner's
# clock-to-output. The LEF comes from the slow session. The views are
# rebuilt when the database, the script or the SDC change in content.
SLICE_ABSTRACT_DB ?= $(SLICE_ECO_RESULTS)/6_final.odb
SLICE_ABSTRACT_STAGE = $(if $(findstring $(SLICE_ECO_VARIANT)/6_final,$(SLICE_ABSTRACT_DB)),slice-eco,$(if $(findstring 6_final,$(SLICE_ABSTRACT_DB)),slice-final,$(if $(findstring 4_cts,$(SLICE_ABSTRACT_DB)),slice-cts,slice-place)))
SLICE_ABSTRACT_INPUTS = $(SLICE_ABSTRACT_DB) $(GRD_ROOT)/flow/scripts/top_slice_abstract.tcl \
  $(GRD_ROOT)/constraints/grd_slice.sdc $(GRD_ROOT)/flow/grd_slice/config.mk

slice_abstract = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GRD_ROOT)/flow/grd_slice/config.mk \
  WORK_HOME=$(FLOW_BUILD)/grd_top/abstract \
  NUM_CORES=$(TOP_CORES) KIT_DIR=$(KIT_DIR) CORNERS=$(1) \
  GRD_SLICE_ODB=$(SLICE_ABSTRACT_DB) GRD_SLICE_VIEWS=$(SLICE_VIEWS_DIR) \
  run RUN_SCRIPT=$(GRD_ROOT)/flow/scripts/top_slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
  > $(FLOW_BUILD)/grd_top/abstract/abstract_$(1).log 2>&1 \
  || { tail -5 $(FLOW_BUILD)/grd_top/abstract/abstract_$(1).log; exit 1; }; \
  grep '^Slice abstract' $(FLOW_BUILD)/grd_top/abstract/abstract_$(1).log

.PHONY: slice-abstract
slice-abstract: $(SLICE_ABSTRACT_STAGE)
	@mkdir -p $(FLOW_BUILD)/grd_top/abstract $(SLICE_VIEWS_DIR)
	@key=$$(cat $(SLICE_ABSTRACT_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$key" = "$$(cat $(SLICE_VIEWS_DIR)/views.hash 2>/dev/null)" ] && ls $(SLICE_VIEWS) > /dev/null 2>&1; then \
	  echo "slice abstract: inputs unchanged, keeping the views"; \
	else \
	  rm -f $(SLICE_VIEWS_DIR)/views.hash; \
	  $(call slice_abstract,slow) && $(call slice_abstract,fast) && $(call slice_abstract,typical) && \
	  echo $$key > $(SLICE_VIEWS_DIR)/views.hash; \
	fi

# Top stages
#
# The top reads its own RTL and the slice views; the slice RTL is not part
# of its netlist.
TOP_SYNTH_INPUTS = $(sort $(wildcard $(GRD_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(GRD_ROOT)/rtl/top/*.sv)) \
  $(GRD_ROOT)/constraints/grd_top.sdc $(SLICE_VIEWS_DIR)/views.hash
TOP_FLOORPLAN_INPUTS = $(KIT_DIR)/rules.hash $(KIT_DIR)/make_tracks_grd_top.tcl \
  $(addprefix $(GRD_ROOT)/flow/scripts/,top_outline.tcl top_floorplan.tcl scan_swap.tcl top_pdn.tcl top_pdn_m7.tcl)
TOP_PLACE_INPUTS = $(addprefix $(GRD_ROOT)/flow/scripts/,top_global_place_pre.tcl scan_stitch.tcl scan_port_buffers.tcl top_strips.tcl top_wire_plan.tcl top_scan_stitch.tcl top_global_place_post.tcl top_resize_post.tcl top_wire_rc.tcl)

top-synth top-floorplan top-place top-report: NUM_CORES = $(TOP_CORES)
top-synth: slice-abstract

.PHONY: top-floorplan top-place top-report
top-floorplan: top-synth flow-kit
	$(call flow_stage,grd_top,floorplan,synth,Placement,$(TOP_FLOORPLAN_INPUTS),do-floorplan,$(TOP_RESULTS)/2_floorplan.odb,$(FLOW_DONT_USE))

top-place: top-floorplan
	$(call flow_stage,grd_top,place,floorplan,Clock tree,$(TOP_PLACE_INPUTS),do-place,$(TOP_RESULTS)/3_place.odb,$(FLOW_DONT_USE))

TOP_CTS_INPUTS = $(addprefix $(GRD_ROOT)/flow/scripts/,clock_tree_pre.tcl top_clock_groups.tcl top_clock_tree_pre.tcl top_clock_tree_post.tcl) \
  $(GRD_ROOT)/constraints/grd_top.sdc
TOP_GRT_INPUTS = $(KIT_DIR)/rules.hash $(addprefix $(GRD_ROOT)/flow/scripts/,global_route_pre.tcl top_global_route_pre.tcl)
TOP_ROUTE_INPUTS = $(GRD_ROOT)/flow/scripts/top_detail_route_pre.tcl $(SLICE_VIEWS_DIR)/grd_slice.lef
TOP_FINAL_INPUTS = $(GRD_ROOT)/flow/scripts/top_layer_rc.tcl $(SLICE_ECO_RESULTS)/6_final.gds

top-cts top-grt-route top-grt top-route top-final: NUM_CORES = $(TOP_CORES)

.PHONY: top-cts top-grt top-route top-final
top-cts: top-place
	$(call flow_stage,grd_top,cts,place,Routing,$(TOP_CTS_INPUTS),do-cts,$(TOP_RESULTS)/4_cts.odb,$(FLOW_DONT_USE))

# Global route in two steps
#
# The flow's stage routes, then repairs on the route's parasitics and routes
# each changed net again at once. In the top the router then reworked its
# whole grid for each net (about 3 s a buffer, 2.5 hours after a route of one
# hour in top-grt-11). The route step runs the flow's stage without its
# repairs and keeps its database with the route's guides (5_1_grt_route.odb).
# The repair step reads that database in a session of its own, where the
# router takes the route from the guides, and writes 5_1_grt.odb for detailed
# routing (flow/scripts/top_grt_repair.tcl).
TOP_GRT_REPAIR_INPUTS = $(addprefix $(GRD_ROOT)/flow/scripts/,top_grt_repair.tcl top_clock_balance.tcl)

.PHONY: top-grt-route
top-grt-route: top-cts
	$(call flow_stage,grd_top,grt_route,cts,Final,$(TOP_GRT_INPUTS),do-5_1_grt SKIP_INCREMENTAL_REPAIR=1 \
	  && cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_route.odb \
	  && cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_1_grt_route.sdc,$(TOP_RESULTS)/5_1_grt_route.odb,$(FLOW_DONT_USE))

top-grt: top-grt-route
	@key=$$( { cat $(FLOW_BUILD)/grd_top/hash/grt_route; cat $(TOP_GRT_REPAIR_INPUTS); \
	    echo '$(FLOW_DONT_USE) $(FLOW_HOME)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$key" = "$$(cat $(FLOW_BUILD)/grd_top/hash/grt 2>/dev/null)" ] && [ -f $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  echo "grd_top grt: inputs unchanged, keeping 5_1_grt.odb"; \
	else \
	  rm -f $(FLOW_BUILD)/grd_top/hash/grt; \
	  echo "grd_top grt: running the repairs on the route"; \
	  $(call flow_orfs,grd_top,$(FLOW_DONT_USE)) \
	    run RUN_SCRIPT=$(GRD_ROOT)/flow/scripts/top_grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	    > /dev/null || { tail -5 $(FLOW_BUILD)/grd_top/logs/asap7/grd_top/base/5_1_grt_repair.log; exit 1; }; \
	  echo $$key > $(FLOW_BUILD)/grd_top/hash/grt; \
	fi

top-route: top-grt
	$(call flow_stage,grd_top,route,grt,Final,$(TOP_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_RESULTS)/5_route.odb,$(FLOW_DONT_USE))

top-final: top-route $(SLICE_ABSTRACT_STAGE)
	$(call flow_stage,grd_top,final,route,End of file,$(TOP_FINAL_INPUTS),do-finish do-gds,$(TOP_RESULTS)/6_final.gds,$(FLOW_DONT_USE))

# Slack, worst paths and a picture of the placed top
top-report: top-place
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(GRD_ROOT)/flow/grd_top/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/grd_top NUM_CORES=$(NUM_CORES) KIT_DIR=$(KIT_DIR) CORNERS=slow \
	  GRD_TOP_ODB=$(TOP_RESULTS)/3_place.odb GRD_TOP_IMAGE=$(FLOW_BUILD)/grd_top/grd_top_placed.png \
	  run RUN_SCRIPT=$(GRD_ROOT)/flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=top_report
