VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEWS_BUILD ?= $(GRADE_BUILD)/views_work
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CORNERS ?= ss ff tt
VIEWS_MODES ?= func shift capture bist
VIEWS_SDC_CORNERS ?= ss ff

# Every other grade keeps the pins and outline of the 1.1 GHz grade, so its
# LEF is checked against that grade's LEF; a revision's LEF is checked
# against its base's.
ifneq ($(REVISION),)
VIEWS_REFERENCE_LEF ?= $(BUILD)/$(BASE_NAME)/layout/views/$(TOP).lef
VIEWS_REFERENCE_MAKE = GRADE=$(GRADE) REVISION=
else ifneq ($(GRADE),)
VIEWS_REFERENCE_LEF ?= $(BUILD)/$(TOP)/layout/views/$(TOP).lef
VIEWS_REFERENCE_MAKE = GRADE=
endif

ifndef run_pnr
include tools/pnr.mk
endif

VIEWS_PARASITICS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEWS_ABSTRACT := $(VIEWS_DIR)/$(TOP).lef $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_COLLECTED := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEWS := $(VIEWS_ABSTRACT) $(VIEWS_PARASITICS) $(VIEWS_LIBERTY) $(VIEWS_COLLECTED)
VIEWS_INPUTS := $(LAYOUT_DIR)/final.odb flow/settings.tcl flow/views.tcl
VIEWS_SDC := $(wildcard $(VIEWS_CONSTRAINTS)/*.sdc)
VIEWS_CHECK = python3 flow/check_views.py --top $(TOP) --def $(LAYOUT_DIR)/final.def \
  --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)"

.PHONY: views views-check views-check-bad

views: $(VIEWS)

# Four threads a session, so that four sessions can run side by side
$(VIEWS_DIR)/%: private PNR_THREADS = 4

# TIMING VIEW CONSTRAINTS
# A timing model counts the clock port's driving cell into every arc, so the
# Liberty views are written from a copy of the constraints without drivers.
VIEWS_FREE_SDC := $(VIEWS_BUILD)/sdc
VIEWS_FREE_MODES := $(foreach mode,$(VIEWS_MODES),$(VIEWS_FREE_SDC)/$(mode).sdc)

$(VIEWS_FREE_SDC)/$(TOP).sdc: $(VIEWS_CONSTRAINTS)/$(TOP).sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n set_driving_cell $@

$(VIEWS_FREE_MODES): $(VIEWS_FREE_SDC)/%.sdc: $(VIEWS_CONSTRAINTS)/%.sdc $(VIEWS_FREE_SDC)/$(TOP).sdc
	cp $< $@

# PARASITICS
# One session for each corner
$(VIEWS_PARASITICS): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_BUILD)
	LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WRITE=parasitics VIEWS_CORNERS=$* VIEWS_MODES= \
	  VIEWS_SPEF=$@ $(call run_pnr,flow/views.tcl,$(VIEWS_BUILD)/parasitics_$*.log)

# TIMING VIEWS
# One session for each mode at each corner. The stem is MODE_CORNER, and the
# mode and corner names hold no underscore.
views_mode = $(firstword $(subst _, ,$*))
views_corner = $(lastword $(subst _, ,$*))

$(VIEWS_LIBERTY): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_INPUTS) $(VIEWS_PARASITICS) $(VIEWS_FREE_MODES)
	LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WRITE=timing VIEWS_CORNERS=$(views_corner) \
	  VIEWS_MODES=$(views_mode) VIEWS_SDC_DIR=$(VIEWS_FREE_SDC) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(views_corner).spef \
	  $(call run_pnr,flow/views.tcl,$(VIEWS_BUILD)/timing_$*.log)

# ABSTRACT AND MODE CONSTRAINTS
# Each mode's constraints are written out with the clocks propagated, so that
# the port delays name their reference registers and need no helper script.
$(VIEWS_ABSTRACT) &: $(VIEWS_INPUTS) $(VIEWS_SDC)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_BUILD)
	LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WRITE=abstract VIEWS_CORNERS="$(VIEWS_SDC_CORNERS)" \
	  VIEWS_MODES="$(VIEWS_MODES)" VIEWS_SDC_DIR=$(VIEWS_CONSTRAINTS) VIEWS_SPEF=$(VIEWS_BUILD)/abstract.spef \
	  $(call run_pnr,flow/views.tcl,$(VIEWS_BUILD)/abstract.log)
	rm -f $(VIEWS_BUILD)/abstract.spef

# NETLIST, GDS AND SCAN CHAINS
$(VIEWS_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_scan_chains.txt: $(LAYOUT_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# REFERENCE LEF
# Written by the 1.1 GHz grade's own flow where it is not yet built
ifneq ($(VIEWS_REFERENCE_LEF),)
$(VIEWS_REFERENCE_LEF):
	env -u LAYOUT_DIR -u LAYOUT_NETLIST -u LAYOUT_SDC -u VIEWS_DIR $(MAKE) $(VIEWS_REFERENCE_MAKE) $@
endif

# CHECKS
views-check: $(VIEWS) $(VIEWS_REFERENCE_LEF)
	$(VIEWS_CHECK) --views $(VIEWS_DIR) $(if $(VIEWS_REFERENCE_LEF),--reference-lef $(VIEWS_REFERENCE_LEF))

# The bad case takes the views with five faults planted: a LEF without one
# pin, the slow functional view standing in for the fast one, one timing
# view missing and one cut short. Its reference LEF is the good LEF with one
# pin of the east edge moved 0.864 um south.
VIEWS_BAD := $(VIEWS_BUILD)/bad
VIEWS_BAD_PIN := req_tvalid
VIEWS_BAD_MOVED_PIN := mem_arvalid
VIEWS_BAD_MISSING := $(TOP)_capture_tt.lib
VIEWS_BAD_SHORT := $(TOP)_bist_ss.lib
VIEWS_BAD_ITEMS := files lef_pins lef_reference_pins liberty/capture_tt liberty/bist_ss clock_to_output/func

views-check-bad: $(VIEWS)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	@for view in $(abspath $(filter-out %.lef %_func_ff.lib %/$(VIEWS_BAD_MISSING) %/$(VIEWS_BAD_SHORT),$(VIEWS))); do \
	  ln -s $$view $(VIEWS_BAD)/; done
	@sed '/^  PIN $(VIEWS_BAD_PIN)$$/,/^  END $(VIEWS_BAD_PIN)$$/d' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD)/$(TOP).lef
	@sed 's/$(TOP)_func_ss/$(TOP)_func_ff/' $(VIEWS_DIR)/$(TOP)_func_ss.lib > $(VIEWS_BAD)/$(TOP)_func_ff.lib
	@head -c 1000000 $(VIEWS_DIR)/$(VIEWS_BAD_SHORT) > $(VIEWS_BAD)/$(VIEWS_BAD_SHORT)
	@awk '/^  PIN $(VIEWS_BAD_MOVED_PIN)$$/ { inside = 1 } \
	  inside && $$1 == "RECT" { sub(/RECT .*/, sprintf("RECT %.3f %.3f %.3f %.3f ;", $$2, $$3 - 0.864, $$4, $$5 - 0.864)) } \
	  /^  END $(VIEWS_BAD_MOVED_PIN)$$/ { inside = 0 } { print }' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BUILD)/reference_moved.lef
	@$(VIEWS_CHECK) --views $(VIEWS_BAD) --reference-lef $(VIEWS_BUILD)/reference_moved.lef > $(VIEWS_BUILD)/check_bad.log 2>&1; \
	  status=$$?; cat $(VIEWS_BUILD)/check_bad.log; \
	  if [ $$status -ne 1 ]; then echo "views-check-bad: expected exit 1, got $$status"; exit 1; fi; \
	  for item in $(VIEWS_BAD_ITEMS); do \
	    grep -q "^FAIL $$item:" $(VIEWS_BUILD)/check_bad.log || { echo "views-check-bad: $$item not reported"; exit 1; }; \
	  done; \
	  grep -q "^FAIL lef_pins:.*$(VIEWS_BAD_PIN)" $(VIEWS_BUILD)/check_bad.log || \
	    { echo "views-check-bad: $(VIEWS_BAD_PIN) not named"; exit 1; }; \
	  grep -q "^FAIL lef_reference_pins:.*$(VIEWS_BAD_MOVED_PIN)" $(VIEWS_BUILD)/check_bad.log || \
	    { echo "views-check-bad: $(VIEWS_BAD_MOVED_PIN) not named"; exit 1; }; \
	  echo "views-check-bad: failed as expected"

# INTEGRATION TABLES
# The tables of the integration notes come from what is already built: the
# routed design, the hand-off constraints, the scan chains and the sign-off
# run named here. Nothing is rebuilt, since a sign-off run takes most of an hour.
.PHONY: integration-tables

INTEGRATION_SIGNOFF_DIR ?= $(BUILD)/signoff/$(NAME)
INTEGRATION_SIGNOFF_RUN ?= s7

integration-tables:
	python3 flow/integration_tables.py --top $(TOP) --def $(LAYOUT_DIR)/final.def --sdc-dir $(VIEWS_DIR) \
	  --modes "$(VIEWS_MODES)" --chains $(LAYOUT_DIR)/scan_chains.txt --signoff $(INTEGRATION_SIGNOFF_DIR) \
	  --signoff-config signoff/$(TOP).toml --signoff-run $(INTEGRATION_SIGNOFF_RUN) --out doc/integration_tables.rst
