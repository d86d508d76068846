# Top-level flow: slice abstract, then grd_top through global placement
#
# Included by the top Makefile after flow/Makefile.include, whose macros and
# slice results it uses. The slice flow usually runs beside the top, so the
# top takes fewer threads.

TOP_CORES ?= 4
SLICE_VIEWS_DIR = $(FLOW_BUILD)/grd_slice/views
SLICE_VIEWS = $(SLICE_VIEWS_DIR)/grd_slice.lef $(SLICE_VIEWS_DIR)/grd_slice_slow.lib \
  $(SLICE_VIEWS_DIR)/grd_slice_fast.lib

# Slice abstract
#
# One OpenROAD session per corner, so each Liberty view gets that corner's
# clock-to-output. The LEF comes from the slow session.
slice_abstract = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GRD_ROOT)/flow/grd_slice/config.mk \
  WORK_HOME=$(FLOW_BUILD)/grd_top/abstract \
  NUM_CORES=$(TOP_CORES) KIT_DIR=$(KIT_DIR) CORNERS=$(1) \
  GRD_SLICE_ODB=$(SLICE_RESULTS)/3_place.odb GRD_SLICE_VIEWS=$(SLICE_VIEWS_DIR) \
  run RUN_SCRIPT=$(GRD_ROOT)/flow/scripts/top_slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
  > $(FLOW_BUILD)/grd_top/abstract/abstract_$(1).log 2>&1 \
  || { tail -5 $(FLOW_BUILD)/grd_top/abstract/abstract_$(1).log; exit 1; }

SLICE_ABSTRACT_INPUTS = $(SLICE_RESULTS)/3_place.odb $(GRD_ROOT)/flow/scripts/top_slice_abstract.tcl \
  $(GRD_ROOT)/constraints/grd_slice.sdc

$(SLICE_VIEWS_DIR)/grd_slice_slow.lib: $(SLICE_ABSTRACT_INPUTS)
	@mkdir -p $(FLOW_BUILD)/grd_top/abstract $(SLICE_VIEWS_DIR)
	@$(call slice_abstract,slow)
	@grep '^Slice abstract' $(FLOW_BUILD)/grd_top/abstract/abstract_slow.log

$(SLICE_VIEWS_DIR)/grd_slice_fast.lib: $(SLICE_ABSTRACT_INPUTS)
	@mkdir -p $(FLOW_BUILD)/grd_top/abstract $(SLICE_VIEWS_DIR)
	@$(call slice_abstract,fast)
	@grep '^Slice abstract' $(FLOW_BUILD)/grd_top/abstract/abstract_fast.log

$(SLICE_VIEWS_DIR)/grd_slice.lef: $(SLICE_VIEWS_DIR)/grd_slice_slow.lib

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)

# Top stages
#
# The top reads its own RTL and the slice views; the slice RTL is not part
# of its netlist.
TOP_SYNTH_INPUTS = $(sort $(wildcard $(GRD_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(GRD_ROOT)/rtl/top/*.sv)) \
  $(GRD_ROOT)/constraints/grd_top.sdc $(SLICE_VIEWS)
TOP_FLOORPLAN_INPUTS = $(KIT_DIR)/rules.hash \
  $(addprefix $(GRD_ROOT)/flow/scripts/,top_outline.tcl top_floorplan.tcl scan_swap.tcl top_pdn.tcl top_pdn_m7.tcl)
TOP_PLACE_INPUTS = $(GRD_ROOT)/flow/scripts/scan_stitch.tcl

top-synth top-floorplan top-place top-report: NUM_CORES = $(TOP_CORES)
top-synth: slice-abstract

.PHONY: top-floorplan top-place top-report
top-floorplan: top-synth flow-kit
	$(call flow_stage,grd_top,floorplan,synth,Placement,$(TOP_FLOORPLAN_INPUTS),do-floorplan,$(TOP_RESULTS)/2_floorplan.odb,$(FLOW_DONT_USE))

top-place: top-floorplan
	$(call flow_stage,grd_top,place,floorplan,Clock tree,$(TOP_PLACE_INPUTS),do-place,$(TOP_RESULTS)/3_place.odb,$(FLOW_DONT_USE))

# Slack, worst paths and a picture of the placed top
top-report: top-place
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(GRD_ROOT)/flow/grd_top/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/grd_top NUM_CORES=$(NUM_CORES) KIT_DIR=$(KIT_DIR) CORNERS=slow \
	  GRD_TOP_ODB=$(TOP_RESULTS)/3_place.odb GRD_TOP_IMAGE=$(FLOW_BUILD)/grd_top/grd_top_placed.png \
	  run RUN_SCRIPT=$(GRD_ROOT)/flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=top_report
