# Hand-off views of both levels
#
# Included by the top Makefile after the flow fragments, whose results and
# slice abstract it reads:
#   make views         both levels, slice first
#   make views-slice   build/views/grd_slice/
#   make views-top     build/views/grd_top/
#
# Nothing here runs the flow. The views come from the databases that
# sign-off reads, and each view is read back once by the tool that consumes
# it. Each read-back must then fail on a damaged copy of its view.

VIEWS_OUT ?= $(GRD_ROOT)/build/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS = slow fast typical
VIEWS_MODES = func shift
VIEWS_SLICE_DB ?= $(SLICE_ECO_RESULTS)/6_final.odb
VIEWS_SLICE_GDS ?= $(SLICE_ECO_RESULTS)/6_final.gds
VIEWS_SLICE_ABSTRACT ?= $(SLICE_VIEWS_DIR)
VIEWS_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
VIEWS_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds

# Drivers without parasitics that the timing read-back lets pass. Every
# loaded driver of a routed level has them; those on no net (the clock
# tree's dummy loads) are not counted.
VIEWS_UNANNOTATED_MAX ?= 0

views_db_grd_slice = $(VIEWS_SLICE_DB)
views_db_grd_top = $(VIEWS_TOP_DB)
views_gds_grd_slice = $(VIEWS_SLICE_GDS)
views_gds_grd_top = $(VIEWS_TOP_GDS)
views_steps_grd_slice = slow $(VIEWS_MODES)
views_steps_grd_top = $(VIEWS_CORNERS) $(VIEWS_MODES)

# Reserved tracks (layer, offset and pitch in um, one in every so many),
# supply pin layers, and the hardened block that the GDS must hold
views_tracks_grd_slice = M6 0.016 0.064 5
views_tracks_grd_top = M7 0.016 0.064 5
views_supply_grd_slice = M6
views_supply_grd_top = M8 M9
views_block_grd_top = --block grd_slice --copies 8 --block-gds $(VIEWS_SLICE_GDS)

views_work = $(VIEWS_OUT)/work/$(1)

# The flow's variables of a level. The top's configuration has no typical
# corner of its own, so it gets the kit's TT libraries and the slice's view.
views_typical_grd_top = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(VIEWS_SLICE_ABSTRACT)/grd_slice_typical.lib'
views_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(GRD_ROOT)/flow/$(1)/config.mk \
  KIT_DIR=$(KIT_DIR) SLICE_VIEWS=$(VIEWS_SLICE_ABSTRACT) $(views_typical_$(1))
views_print = $$($(call views_orfs,$(1)) -s print-$(2) | sed 's/^$(2): //')
views_liberty_slow = SLOW_LIB_FILES
views_liberty_fast = FAST_LIB_FILES
views_liberty_typical = TYPICAL_LIB_FILES

# One writing session: $(1) level, $(2) step
define views_session
echo "views $(1): writing $(2)"; \
$(call views_orfs,$(1)) WORK_HOME=$(call views_work,$(1)) NUM_CORES=$(VIEWS_THREADS) \
  CORNERS="$(if $(filter $(VIEWS_MODES),$(2)),$(VIEWS_CORNERS),$(2))" \
  GRD_VIEWS_DB=$(views_db_$(1)) GRD_VIEWS_STEP=$(2) GRD_VIEWS_OUT=$(VIEWS_OUT)/$(1) \
  GRD_VIEWS_WORK=$(call views_work,$(1)) \
  run RUN_SCRIPT=$(GRD_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(2) \
  > $(call views_work,$(1))/write_$(2).log 2>&1 \
  || { tail -5 $(call views_work,$(1))/write_$(2).log; exit 1; }
endef

# Sources, sessions and copies of one level: $(1) level
define views_write
rm -rf $(VIEWS_OUT)/$(1) $(call views_work,$(1)); \
mkdir -p $(VIEWS_OUT)/$(1) $(call views_work,$(1)); \
for source in $(views_db_$(1)) $(views_gds_$(1)); do \
  [ -f $$source ] || { echo "views $(1): no $$source"; exit 1; }; \
done; \
$(foreach step,$(views_steps_$(1)),$(call views_session,$(1),$(step));) \
if [ -f $(call views_work,$(1))/$(1).spef ]; then \
  for corner in $(VIEWS_CORNERS); do cp $(call views_work,$(1))/$(1).spef $(VIEWS_OUT)/$(1)/$(1)_$$corner.spef; done; \
else \
  echo "views $(1): no SPEF, since the database is not routed"; \
fi; \
cp $(views_gds_$(1)) $(VIEWS_OUT)/$(1)/$(1).gds
endef

# Slice: LEF and Liberty are the abstract that the top was built with, once
# its key shows that it was made from this database
views-slice: SLICE_ABSTRACT_DB = $(VIEWS_SLICE_DB)
views-slice:
	@mkdir -p $(VIEWS_OUT)
	@key=$$(cat $(SLICE_ABSTRACT_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$key" != "$$(cat $(VIEWS_SLICE_ABSTRACT)/views.hash 2>/dev/null)" ]; then \
	  echo "views grd_slice: the abstract in $(VIEWS_SLICE_ABSTRACT) was not made from $(VIEWS_SLICE_DB)"; exit 1; \
	fi; \
	$(call views_write,grd_slice); \
	cp $(VIEWS_SLICE_ABSTRACT)/grd_slice.lef $(VIEWS_OUT)/grd_slice/; \
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SLICE_ABSTRACT)/grd_slice_$$corner.lib $(VIEWS_OUT)/grd_slice/; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(VIEWS_THREADS) $(call views_read_all,grd_slice)
	@$(call views_verdict,grd_slice)

views-top:
	@mkdir -p $(VIEWS_OUT)
	@$(call views_write,grd_top)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(VIEWS_THREADS) $(call views_read_all,grd_top)
	@$(call views_verdict,grd_top)

views:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-slice; slice=$$?; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-top; top=$$?; \
	  if [ $$slice -ne 0 ] || [ $$top -ne 0 ]; then echo "views: failed (slice $$slice, top $$top)"; exit 1; fi
	@echo "views: both levels written and read back"

.PHONY: views views-slice views-top

# Read-backs
#
# Each writes read_NAME.txt in the level's work folder, whose last line
# counts the items. Names that start with bad_ read a damaged copy.
views_reads = abstract liberty model gds $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),timing_$(corner)_$(mode)))
views_bad_reads = bad_lef bad_tracks bad_liberty bad_gds bad_netlist bad_parasitics
views_read_all = $(foreach read,$(views_reads) $(views_bad_reads),views-read.$(1).$(read))

# $(1) level, $(2) read name, $(3) LEF, $(4) Liberty of the three corners
define views_read_abstract
rm -f $(call views_work,$(1))/read_$(2).txt; \
GRD_READ=abstract GRD_READ_LEVEL=$(1) GRD_READ_REPORT=$(call views_work,$(1))/read_$(2).txt \
  GRD_READ_TECH_LEF=$(call views_print,$(1),TECH_LEF) \
  GRD_READ_CELL_LEFS="$(call views_print,$(1),SC_LEF) $(call views_print,$(1),ADDITIONAL_LEFS)" \
  GRD_READ_POWER_NETLIST=$(VIEWS_OUT)/$(1)/$(1)_power.v GRD_READ_LEF=$(3) GRD_READ_LIBERTY="$(4)" \
  GRD_READ_SUPPLY_LAYERS="$(views_supply_$(1))" GRD_READ_TRACKS="$(views_tracks_$(1))" \
  openroad -no_init -threads 1 -exit $(GRD_ROOT)/scripts/read_views.tcl > $(call views_work,$(1))/read_$(2).log 2>&1 || true
endef

# $(1) level, $(2) read name, $(3) corner, $(4) netlist, $(5) SPEF, $(6) SDC,
# $(7) further settings
define views_read_timing
rm -f $(call views_work,$(1))/read_$(2).txt; \
$(7) GRD_READ=timing GRD_READ_LEVEL=$(1) GRD_READ_REPORT=$(call views_work,$(1))/read_$(2).txt \
  GRD_READ_CORNER=$(3) GRD_READ_LIBERTY="$(call views_print,$(1),$(views_liberty_$(3)))" \
  GRD_READ_NETLIST=$(4) GRD_READ_SPEF=$(5) GRD_READ_SDC=$(6) GRD_READ_UNANNOTATED_MAX=$(VIEWS_UNANNOTATED_MAX) \
  sta -no_splash -exit $(GRD_ROOT)/scripts/read_views.tcl > $(call views_work,$(1))/read_$(2).log 2>&1 || true
endef

views_libs = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib)
views_python = $(PYTHON_EXE) $(GRD_ROOT)/scripts/read_views.py

views-read.%:
	@echo "views $(word 1,$(subst ., ,$*)): reading $(word 2,$(subst ., ,$*))"
	@$(call views_run_$(firstword $(subst _, ,$(word 2,$(subst ., ,$*)))),$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)))

views_run_abstract = $(call views_read_abstract,$(1),$(2),$(VIEWS_OUT)/$(1)/$(1).lef,$(views_libs))

views_run_liberty = $(views_python) liberty $(foreach corner,$(VIEWS_CORNERS),--lib $(corner) $(VIEWS_OUT)/$(1)/$(1)_$(corner).lib) \
  --report $(call views_work,$(1))/read_$(2).txt > $(call views_work,$(1))/read_$(2).log 2>&1 || true

views_run_gds = $(views_python) gds --level $(1) --gds $(VIEWS_OUT)/$(1)/$(1).gds --lef $(VIEWS_OUT)/$(1)/$(1).lef \
  --netlist $(VIEWS_OUT)/$(1)/$(1)_power.v $(views_block_$(1)) \
  --report $(call views_work,$(1))/read_$(2).txt > $(call views_work,$(1))/read_$(2).log 2>&1 || true

views_corner = $(word 2,$(subst _, ,$(2)))
views_mode = $(word 3,$(subst _, ,$(2)))
views_run_timing = $(call views_read_timing,$(1),$(2),$(views_corner),$(VIEWS_OUT)/$(1)/$(1).v,$(VIEWS_OUT)/$(1)/$(1)_$(views_corner).spef,$(VIEWS_OUT)/$(1)/$(1)_$(views_mode).sdc)

# The Liberty model against the netlist with its SPEF: clock-to-output at
# every output, under the constraints that the model was written with
views_model_sdc_grd_slice = $(VIEWS_SLICE_ABSTRACT)/grd_slice_model_slow.sdc
views_model_sdc_grd_top = $(VIEWS_OUT)/work/grd_top/grd_top_model_slow.sdc

views_arrivals = GRD_READ_ARRIVALS=$(call views_work,$(1))/arrivals.txt
views_run_model = $(call views_read_timing,$(1),$(2)_netlist,slow,$(VIEWS_OUT)/$(1)/$(1).v,$(VIEWS_OUT)/$(1)/$(1)_slow.spef,$(views_model_sdc_$(1)),$(views_arrivals)); \
  $(views_python) model --lib $(VIEWS_OUT)/$(1)/$(1)_slow.lib --arrivals $(call views_work,$(1))/arrivals.txt \
  --timing-report $(call views_work,$(1))/read_$(2)_netlist.txt --sdc $(views_model_sdc_$(1)) \
  --report $(call views_work,$(1))/read_$(2).txt > $(call views_work,$(1))/read_$(2).log 2>&1 || true; \
  $(views_python) model --lib $(VIEWS_OUT)/$(1)/$(1)_fast.lib --arrivals $(call views_work,$(1))/arrivals.txt \
  --timing-report $(call views_work,$(1))/read_$(2)_netlist.txt --sdc $(views_model_sdc_$(1)) \
  --report $(call views_work,$(1))/read_bad_model.txt > $(call views_work,$(1))/read_bad_model.log 2>&1 || true

# Damaged copies: the LEF cut in half, an obstruction on the first reserved
# track, the slow Liberty in place of the fast one, the GDS cut in half, one
# cell of the netlist renamed to a cell that no library holds, and the SPEF
# without every tenth net with an SDC name that matches nothing. The model
# read also compares the fast Liberty with the netlist at the slow corner.
views_bad = $(call views_work,$(1))/bad
views_intruder_grd_slice = LAYER M6 ; RECT 0 0 10 0.032 ;
views_intruder_grd_top = LAYER M7 ; RECT 0 0 0.032 10 ;

views_run_bad = mkdir -p $(views_bad); $(views_bad_$(2))

views_bad_bad_lef = head -c $$(( $$(stat -c %s $(VIEWS_OUT)/$(1)/$(1).lef) / 2 )) $(VIEWS_OUT)/$(1)/$(1).lef > $(views_bad)/$(1).lef; \
  $(call views_read_abstract,$(1),$(2),$(views_bad)/$(1).lef,$(views_libs))

views_bad_bad_tracks = awk '{print} /^  OBS$$/ {print "    $(views_intruder_$(1))"}' $(VIEWS_OUT)/$(1)/$(1).lef > $(views_bad)/$(1)_tracks.lef; \
  $(call views_read_abstract,$(1),$(2),$(views_bad)/$(1)_tracks.lef,$(views_libs))

views_bad_bad_liberty = $(views_python) liberty --lib slow $(VIEWS_OUT)/$(1)/$(1)_slow.lib --lib fast $(VIEWS_OUT)/$(1)/$(1)_slow.lib \
  --lib typical $(VIEWS_OUT)/$(1)/$(1)_typical.lib --report $(call views_work,$(1))/read_$(2).txt > $(call views_work,$(1))/read_$(2).log 2>&1 || true

views_bad_bad_gds = head -c $$(( $$(stat -c %s $(VIEWS_OUT)/$(1)/$(1).gds) / 2 )) $(VIEWS_OUT)/$(1)/$(1).gds > $(views_bad)/$(1).gds; \
  $(views_python) gds --level $(1) --gds $(views_bad)/$(1).gds --lef $(VIEWS_OUT)/$(1)/$(1).lef \
  --netlist $(VIEWS_OUT)/$(1)/$(1)_power.v $(views_block_$(1)) \
  --report $(call views_work,$(1))/read_$(2).txt > $(call views_work,$(1))/read_$(2).log 2>&1 || true

views_bad_bad_netlist = awk '!done && /^ [A-Za-z][A-Za-z0-9_]* .*\(\./ {sub(/^ [A-Za-z][A-Za-z0-9_]*/, "&_missing"); done = 1} {print}' \
  $(VIEWS_OUT)/$(1)/$(1).v > $(views_bad)/$(1).v; \
  $(call views_read_timing,$(1),$(2),slow,$(views_bad)/$(1).v,$(VIEWS_OUT)/$(1)/$(1)_slow.spef,$(VIEWS_OUT)/$(1)/$(1)_func.sdc)

views_bad_bad_parasitics = awk '/^\*D_NET/ {net++} net % 10 == 0 && /^\*D_NET/ {skip = 1} !skip {print} /^\*END/ {skip = 0}' \
  $(VIEWS_OUT)/$(1)/$(1)_slow.spef > $(views_bad)/$(1).spef; \
  { cat $(VIEWS_OUT)/$(1)/$(1)_func.sdc; echo 'set_load 1 [get_ports no_such_port]'; } > $(views_bad)/$(1).sdc; \
  $(call views_read_timing,$(1),$(2),slow,$(VIEWS_OUT)/$(1)/$(1).v,$(views_bad)/$(1).spef,$(views_bad)/$(1).sdc)

# Verdict of one level: every read passes, and every damaged copy fails on
# the item that it damaged
define views_verdict
failed=0; \
for read in $(views_reads); do \
  echo "== $(1) $$read"; \
  cat $(call views_work,$(1))/read_$$read.txt 2>/dev/null || tail -5 $(call views_work,$(1))/read_$$read.log; \
  grep -q '^views read: [0-9]* passed, 0 failed$$' $(call views_work,$(1))/read_$$read.txt 2>/dev/null || failed=1; \
done; \
echo; \
for expect in 'bad_lef lef' 'bad_tracks reserved_tracks' 'bad_liberty corner_order' 'bad_model model_arcs' 'bad_gds gds' 'bad_netlist netlist' 'bad_parasitics spef' 'bad_parasitics sdc'; do \
  set -- $$expect; \
  if grep -q '^views read: [0-9]* passed, 0 failed$$' $(call views_work,$(1))/read_$$1.txt 2>/dev/null; then \
    echo "views $(1): $$1 passed a damaged copy"; failed=1; \
  elif grep -q "^$$2 .* FAIL$$" $(call views_work,$(1))/read_$$1.txt 2>/dev/null; then \
    grep "^$$2 .* FAIL$$" $(call views_work,$(1))/read_$$1.txt; \
    echo "views $(1): $$1 fails $$2, as it must"; \
  else \
    echo "views $(1): $$1 failed for another reason ($(call views_work,$(1))/read_$$1.log)"; failed=1; \
  fi; \
done; \
if [ $$failed -ne 0 ]; then echo "views $(1): FAIL"; exit 1; fi; \
echo "views $(1): PASS ($(VIEWS_OUT)/$(1))"
endef
