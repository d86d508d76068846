# GRD front end

SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 8

include flow/Makefile.include
include flow/top.mk
include scripts/checks.mk
include scripts/rules.mk
include scripts/views.mk

SIGNOFF_OUT := build/signoff

.PHONY: help model bench accounting picture signoff ci ci-function ci-flow ci-early ci-floorplan ci-layout

help:
	@echo "make ci         the test command: sign-off front checks, slice placement, early sign-off, floorplan check"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make bench      the testbench through signoff at the top level"
	@echo "make views      hand-off views of both levels into build/views"
	@echo "make accounting cycle accounting of the bench's workload run (outside sign-off)"
	@echo "make slice-place, top-synth, ...   flow stages"

# Protocol models
model:
	$(MAKE) -C model all faults

# Cycle accounting of the workload run, with read-only probes into the design
accounting:
	scripts/accounting.sh $(SIMS_OUT)/accounting

# Bench and function checks
bench:
	signoff run signoff/grd_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/grd_top.bench

CI_CHECKS := lock,design,bench,mutants,coverage

ci-function:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/grd_top.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/grd_top.ci > $(SIGNOFF_OUT)/grd_top.ci.log 2>&1; \
	  status=$$?; tail -20 $(SIGNOFF_OUT)/grd_top.ci.log; exit $$status
	signoff run signoff/grd_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/grd_slice.ci > $(SIGNOFF_OUT)/grd_slice.ci.log 2>&1; \
	  status=$$?; tail -20 $(SIGNOFF_OUT)/grd_slice.ci.log; exit $$status
	$(MAKE) --no-print-directory reset-sim
	$(MAKE) --no-print-directory reg-port-sim
	$(MAKE) --no-print-directory phases-sim

# Flow through global placement of the slice.
# The placed slice is then read with the committed SDC: any unconstrained
# endpoint, SDC name that matches nothing, illegal macro or unconnected supply fails.
check_place = GRD_CHECK_ODB=$(abspath $(1)) GRD_CHECK_SDC=$(abspath $(2)) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(GRD_ROOT)/flow/grd_slice/config.mk \
  WORK_HOME=$(FLOW_BUILD)/check KIT_DIR=$(KIT_DIR) TECH_LEF=$(KIT_DIR)/asap7_tech_1x_201209.lef \
  run RUN_SCRIPT=$(GRD_ROOT)/scripts/check_place.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(CHECK|FAIL)|STA-05|not found|unconstrained|[Uu]nclocked|no clock' $(3) | grep -v 'STA-1111'; \
  if [ $$status -ne 0 ] || ! grep -q '^CHECK DONE' $(3) || \
     sed -n '/^CHECK read_sdc /,/^CHECK check_setup done/p' $(3) | grep -q -E 'WARNING|Warning|ERROR|Error'; then \
    echo "placement check: FAIL ($(3))"; exit 1; fi; echo "placement check: PASS"

ci-flow: slice-place
	@mkdir -p $(FLOW_BUILD)/check
	@$(call check_place,$(SLICE_RESULTS)/3_place.odb,constraints/grd_slice.sdc,$(FLOW_BUILD)/check/slice_place.log)
	@sed 's/^create_clock -name core_clk/set_input_delay 0 [get_ports no_such_port]\n&/' constraints/grd_slice.sdc > $(FLOW_BUILD)/check/bad.sdc
	@if ( $(call check_place,$(SLICE_RESULTS)/3_place.odb,$(FLOW_BUILD)/check/bad.sdc,$(FLOW_BUILD)/check/bad_sdc.log) ) > /dev/null; then \
	  echo "placement check passed an SDC name that matches nothing"; exit 1; \
	else echo "placement check fails on an SDC name that matches nothing, as it must"; fi

# Early sign-off of the placed slice, and of the synthesized top on the
# placed slice's views
ci-early: ci-flow
	signoff run signoff/grd_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/grd_slice.early
	$(MAKE) --no-print-directory top-synth SLICE_ABSTRACT_DB=$(SLICE_RESULTS)/3_place.odb
	signoff run signoff/grd_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/grd_top.early

# Floorplan and scan targets on the placed slice and the flow settings
# It must also fail on a placed slice with one SRAM turned away from its pair.
ci-floorplan: ci-flow
	GRD_FLOORPLAN_ODB=$(SLICE_RESULTS)/2_floorplan.odb GRD_PLACE_ODB=$(SLICE_RESULTS)/3_place.odb \
	  GRD_CONFIG=flow/grd_slice/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
	GRD_PLACE_ODB=$(SLICE_RESULTS)/3_place.odb GRD_BAD_ODB=$(FLOW_BUILD)/check/turned_sram.odb \
	  openroad -no_init -exit scripts/damage_floorplan.tcl > $(FLOW_BUILD)/check/damage.log 2>&1
	@if GRD_FLOORPLAN_ODB=$(SLICE_RESULTS)/2_floorplan.odb GRD_PLACE_ODB=$(FLOW_BUILD)/check/turned_sram.odb \
	    GRD_CONFIG=flow/grd_slice/config.mk openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/check/turned_sram.log 2>&1; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; \
	elif grep -q '^FAIL macro_orientation' $(FLOW_BUILD)/check/turned_sram.log; then \
	  echo "floorplan check fails on a turned SRAM, as it must"; \
	else echo "floorplan check failed on a turned SRAM for another reason"; exit 1; fi

ci-layout: ci-early ci-floorplan

# Function checks and the flow run side by side
ci:
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory ci-function > $(SIGNOFF_OUT)/ci-function.log 2>&1 & function=$$!; \
	  $(MAKE) --no-print-directory ci-layout; layout=$$?; \
	  wait $$function; checks=$$?; \
	  echo "== function checks"; cat $(SIGNOFF_OUT)/ci-function.log; \
	  if [ $$layout -ne 0 ] || [ $$checks -ne 0 ]; then echo "CI: failed (layout $$layout, function $$checks)"; exit 1; fi
	@echo "CI: all steps passed"

# Full build and sign-off
#
# Both levels to GDS (the slice with its hold ECO), the slice's views from
# its routed database, then the sign-off command at each level (slice
# first) and the project's own checks on the final netlists and databases.
# It takes hours and runs outside CI.
signoff:
	$(MAKE) --no-print-directory slice-eco
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory slice-abstract
	signoff run signoff/grd_slice.toml --out $(SIGNOFF_OUT)/grd_slice; \
	  slice=$$?; \
	  signoff run signoff/grd_top.toml --out $(SIGNOFF_OUT)/grd_top; \
	  top=$$?; \
	  $(MAKE) --no-print-directory scan-sim SCAN_STAGE=final; scan=$$?; \
	  $(MAKE) --no-print-directory reset-sim; reset=$$?; \
	  $(MAKE) --no-print-directory rule-report; rules=$$?; \
	  $(MAKE) --no-print-directory flat-timing; flat=$$?; \
	  $(MAKE) --no-print-directory views; views=$$?; \
	  echo "sign-off: slice $$slice, top $$top, scan $$scan, reset $$reset, rules $$rules, flat timing $$flat, views $$views"; \
	  [ $$slice -eq 0 ] && [ $$top -eq 0 ] && [ $$scan -eq 0 ] && [ $$reset -eq 0 ] && [ $$rules -eq 0 ] && [ $$flat -eq 0 ] && [ $$views -eq 0 ]

# Pictures of the placed and the routed slice and of the routed top for the README (generated by
# scripts/placement_picture.py and scripts/layout_picture.py)
picture:
	python3 scripts/placement_picture.py $(SLICE_RESULTS)/3_place.odb doc/images/grd_slice_placed.png "grd_slice at global placement"
	python3 scripts/placement_picture.py $(SLICE_RESULTS)/5_route.odb doc/images/grd_slice_routed.png "grd_slice after detailed routing"
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_RESULTS)/6_final.gds doc/images/grd_top_routed.png 520 6
