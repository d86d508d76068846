# Scan shift and reset simulations
#
# Included by the top Makefile after the flow fragments, whose slice-place,
# top-place and flow_results it uses.

SIMS_OUT := build/sims
SCAN_OUT := $(SIMS_OUT)/scan
RESET_OUT := $(SIMS_OUT)/reset
REG_PORT_OUT := $(SIMS_OUT)/reg_port
PHASES_OUT := $(SIMS_OUT)/phases
SIM_THREADS ?= 4

# Placed netlists by default. SCAN_STAGE=final takes the flow's 6_final.v,
# which the final stage must have written (for the slice, its ECO variant's).
SCAN_STAGE ?= place
final_results = $(if $(filter grd_slice,$(1)),$(SLICE_ECO_RESULTS),$(call flow_results,$(1)))
scan_netlist = $(if $(filter final,$(SCAN_STAGE)),$(call final_results,$(1))/6_final.v,$(call flow_results,$(1))/3_place.odb)
scan_stitch_report = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.txt
scan_shift = python3 scripts/scan_shift.py --threads $(SIM_THREADS)

.PHONY: scan-sim scan-sim-slice scan-sim-top reset-sim reg-port-sim phases-sim

# Both levels run one after the other, so no more than SIM_THREADS are busy
scan-sim:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim-slice; slice=$$?; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim-top; top=$$?; \
	  if [ $$slice -ne 0 ] || [ $$top -ne 0 ]; then echo "scan sim: failed (slice $$slice, top $$top)"; exit 1; fi
	@echo "scan sim: every chain of both levels shifts"

# Slice, then a copy of its netlist with one chain link cut, which must fail
scan-sim-slice: slice-place
	@mkdir -p $(SCAN_OUT)
	$(scan_shift) --top grd_slice --netlist $(call scan_netlist,grd_slice) \
	  --stitch-report $(call scan_stitch_report,grd_slice) --out $(SCAN_OUT)/grd_slice
	@if $(scan_shift) --top grd_slice --netlist $(call scan_netlist,grd_slice) --damage cut \
	    --stitch-report $(call scan_stitch_report,grd_slice) --out $(SCAN_OUT)/grd_slice_cut \
	    > $(SCAN_OUT)/grd_slice_cut.log 2>&1; then \
	  echo "scan sim passed a slice netlist with a cut chain"; exit 1; \
	elif grep -q -E '^0 +scan_in\[0\] .* FAIL +FAIL ' $(SCAN_OUT)/grd_slice_cut/report.txt; then \
	  grep -E '^DAMAGE' $(SCAN_OUT)/grd_slice_cut/report.txt; \
	  echo "scan sim fails on a slice netlist with a cut chain, as it must"; \
	else echo "scan sim failed on the cut chain for another reason ($(SCAN_OUT)/grd_slice_cut.log)"; exit 1; fi

# Top, with each slice as the slice's own netlist
scan-sim-top: top-place
	@mkdir -p $(SCAN_OUT)
	$(scan_shift) --top grd_top --netlist $(call scan_netlist,grd_top) --netlist $(call scan_netlist,grd_slice) \
	  --stitch-report $(call scan_stitch_report,grd_top) --out $(SCAN_OUT)/grd_top

# Reset from an all-unknown start, then the RTL with the reset of reg_ack
# removed, which must fail
reset-sim:
	@mkdir -p $(RESET_OUT)
	scripts/reset_sim.sh $(RESET_OUT)/rtl
	@if scripts/reset_sim.sh $(RESET_OUT)/no_reset --remove-reset > $(RESET_OUT)/no_reset.log 2>&1; then \
	  echo "reset sim passed RTL without the reset of reg_ack"; exit 1; \
	elif grep -q '^FAIL reg_ack' $(RESET_OUT)/no_reset/run.log; then \
	  grep -E '^(DAMAGE|FAIL)' $(RESET_OUT)/no_reset.log; \
	  echo "reset sim fails on RTL without the reset of reg_ack, as it must"; \
	else echo "reset sim failed on the damaged RTL for another reason ($(RESET_OUT)/no_reset.log)"; exit 1; fi

# Register port under a core reset at each reg_clk edge of a transfer, then
# the same bench with u_core_ready_sync bypassed, which must hang ports
reg-port-sim:
	@mkdir -p $(REG_PORT_OUT)
	scripts/reg_port_sim.sh $(REG_PORT_OUT)/rtl
	@if scripts/reg_port_sim.sh $(REG_PORT_OUT)/bypass --bypass-ready-sync > $(REG_PORT_OUT)/bypass.log 2>&1; then \
	  echo "reg port sim passed with u_core_ready_sync bypassed"; exit 1; \
	elif grep -q -E '^REG PORT SIM: FAIL, [0-9]+ of [0-9]+ combinations fail, [1-9][0-9]* of them hung' $(REG_PORT_OUT)/bypass.log; then \
	  grep -E '^(DAMAGE|TOTAL|REG PORT SIM)' $(REG_PORT_OUT)/bypass.log; \
	  echo "reg port sim fails with u_core_ready_sync bypassed, as it must"; \
	else echo "reg port sim failed with u_core_ready_sync bypassed for another reason ($(REG_PORT_OUT)/bypass.log)"; exit 1; fi

# Kernel table runs of the bench at 16 kernel phases
phases-sim:
	scripts/phases_sim.sh $(PHASES_OUT)
