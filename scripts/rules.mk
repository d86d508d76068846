# Rule report per level and flat timing across the hierarchy
#
# Included by the top Makefile after flow/Makefile.include:
#   make rule-report   rule figures of both routed levels, and a bad copy of each
#   make flat-timing   grd_top with its eight slices, per corner and mode, and a bad case

GRD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(GRD_ROOT)/build/flow
RULES_OUT = $(GRD_ROOT)/build/rules

.PHONY: rule-report flat-timing flat-timing-runs

# Rule report
RULES_SLICE_ODB ?= $(FLOW_BUILD)/grd_slice/results/asap7/grd_slice/eco/6_final.odb
RULES_TOP_ODB ?= $(FLOW_BUILD)/grd_top/results/asap7/grd_top/base/6_final.odb
rule_script = openroad -no_init -threads 1 -exit $(GRD_ROOT)/scripts/rule_report.tcl

# The bad copy gets one wire on a reserved track and one padded cell moved
# against its neighbour, and must fail at least those two rules.
#
# $(1) level, $(2) database
define rule_level
rm -f $(RULES_OUT)/$(1).rules.txt $(RULES_OUT)/$(1).bad.rules.txt; \
GRD_RULES_ODB=$(2) GRD_RULES_REPORT=$(RULES_OUT)/$(1).rules.txt \
  $(rule_script) > $(RULES_OUT)/$(1).rules.log 2>&1 || failed=1; \
cat $(RULES_OUT)/$(1).rules.txt 2>/dev/null || tail -5 $(RULES_OUT)/$(1).rules.log; \
echo; \
if [ ! -f $(2) ]; then \
  echo "$(1): no database, so no bad copy either"; \
elif GRD_RULES_ODB=$(2) GRD_RULES_BAD_ODB=$(RULES_OUT)/$(1).bad.odb GRD_RULES_REPORT=$(RULES_OUT)/$(1).bad.rules.txt \
    $(rule_script) > $(RULES_OUT)/$(1).bad.rules.log 2>&1; then \
  echo "$(1): the rule report passed a wire on a reserved track and an unpadded cell"; failed=1; \
elif grep -q '^reserved_tracks .* FAIL$$' $(RULES_OUT)/$(1).bad.rules.txt && \
     grep -q '^padding .* FAIL$$' $(RULES_OUT)/$(1).bad.rules.txt; then \
  echo "$(1): the bad copy fails reserved_tracks and padding, as it must"; \
else \
  echo "$(1): the bad copy failed for another reason ($(RULES_OUT)/$(1).bad.rules.log)"; failed=1; \
fi; \
echo
endef

rule-report:
	@mkdir -p $(RULES_OUT)
	@failed=0; \
	$(call rule_level,grd_slice,$(RULES_SLICE_ODB)); \
	$(call rule_level,grd_top,$(RULES_TOP_ODB)); \
	if [ $$failed -ne 0 ]; then echo "rule report: FAIL"; exit 1; fi; \
	echo "rule report: PASS"

# Flat timing
#
# Netlists and parasitics come from the sign-off runs of both levels. For a
# run before those exist, give the flow's netlists and empty SPEF names: the
# parasitics check then fails, and the figures are estimates without wires.
FLAT_SIGNOFF ?= $(GRD_ROOT)/build/signoff
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/grd_slice/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/grd_top/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SIGNOFF)/grd_slice/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/grd_top/parasitics/CORNER.spef
FLAT_CORNERS = SS FF
FLAT_MODES = func shift
FLAT_JOBS ?= 2
FLAT_SLICES = 0 1 2 3 4 5 6 7

FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_liberty_SS = SLOW_LIB_FILES
flat_liberty_FF = FAST_LIB_FILES

# The platform's WC and BC NLDM lists for the slice's Vt flavours, with the SRAM
flat_liberty = $$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(GRD_ROOT)/flow/grd_slice/config.mk \
  KIT_DIR=$(FLOW_BUILD)/kit print-$(flat_liberty_$(1)) | sed 's/^$(flat_liberty_$(1)): //')

# $(1) corner, $(2) slice instances with a SPEF
flat_slice_spefs = $(if $(strip $(FLAT_SLICE_SPEF)),$(foreach k,$(2),gen_slice[$(k)].u_slice $(subst CORNER,$(1),$(FLAT_SLICE_SPEF))))

# $(1) corner, $(2) mode, $(3) run name, $(4) SDC, $(5) slice instances with a SPEF
define flat_session
rm -f $(RULES_OUT)/flat_$(3).txt; \
GRD_FLAT_CORNER=$(1) GRD_FLAT_MODE=$(2) GRD_FLAT_LIBERTY="$(call flat_liberty,$(1))" \
  GRD_FLAT_NETLISTS="$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)" GRD_FLAT_SDC=$(4) \
  GRD_FLAT_TOP_SPEF="$(subst CORNER,$(1),$(FLAT_TOP_SPEF))" \
  GRD_FLAT_SLICE_SPEFS="$(call flat_slice_spefs,$(1),$(5))" \
  GRD_FLAT_REPORT=$(RULES_OUT)/flat_$(3).txt \
  sta -no_splash -exit $(GRD_ROOT)/scripts/flat_timing.tcl > $(RULES_OUT)/flat_$(3).log 2>&1 || true
endef

flat-run-%:
	@echo "flat timing $*: running"
	@$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$*,$(GRD_ROOT)/constraints/grd_top.sdc,$(FLAT_SLICES))

# Bad case: the core clock at half its period, and the last slice without
# its SPEF. Both setup and parasitics must fail.
flat-bad:
	@echo "flat timing bad case: running"
	@sed 's/^set core_period 941$$/set core_period 470.5/' $(GRD_ROOT)/constraints/grd_top.sdc > $(RULES_OUT)/grd_top_half_period.sdc
	@grep -q '^set core_period 470.5$$' $(RULES_OUT)/grd_top_half_period.sdc
	@$(call flat_session,SS,func,bad,$(RULES_OUT)/grd_top_half_period.sdc,$(filter-out $(lastword $(FLAT_SLICES)),$(FLAT_SLICES)))

flat-timing-runs: $(addprefix flat-run-,$(FLAT_RUNS)) flat-bad

flat-timing:
	@mkdir -p $(RULES_OUT)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) flat-timing-runs
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  echo; \
	  cat $(RULES_OUT)/flat_$$run.txt 2>/dev/null || { echo "flat timing $$run: no report"; tail -5 $(RULES_OUT)/flat_$$run.log; }; \
	  grep -q '^flat timing: [0-9]* passed, 0 failed$$' $(RULES_OUT)/flat_$$run.txt 2>/dev/null || failed=1; \
	done; \
	echo; \
	if grep -q '^flat timing: [0-9]* passed, 0 failed$$' $(RULES_OUT)/flat_bad.txt 2>/dev/null; then \
	  echo "flat timing passed half the clock period and a slice without parasitics"; failed=1; \
	elif grep -q '^setup_wns .* FAIL$$' $(RULES_OUT)/flat_bad.txt 2>/dev/null && \
	     grep -q '^parasitics .* FAIL$$' $(RULES_OUT)/flat_bad.txt; then \
	  echo "flat timing fails setup and parasitics on the bad case, as it must"; \
	else \
	  echo "flat timing bad case failed for another reason ($(RULES_OUT)/flat_bad.log)"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
	echo "flat timing: PASS"
