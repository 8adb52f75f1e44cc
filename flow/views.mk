VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEWS_BUILD ?= build/views
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CORNERS ?= ss ff tt
VIEWS_MODES ?= func shift capture bist
VIEWS_LIBERTY_MODE ?= func
VIEWS_SDC_CORNERS ?= ss ff

ifndef run_pnr
include tools/pnr.mk
endif

VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_ABSTRACT := $(VIEWS_DIR)/$(TOP).lef $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_COLLECTED := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEWS := $(VIEWS_TIMING) $(VIEWS_ABSTRACT) $(VIEWS_COLLECTED)
VIEWS_INPUTS := $(LAYOUT_DIR)/final.odb flow/settings.tcl flow/views.tcl
VIEWS_SDC := $(wildcard $(VIEWS_CONSTRAINTS)/*.sdc)
VIEWS_CHECK = python3 flow/check_views.py --top $(TOP) --def $(LAYOUT_DIR)/final.def \
  --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)"

.PHONY: views views-check views-check-bad

views: $(VIEWS)

# Four threads a session, so that the corners can run side by side
$(VIEWS_DIR)/%: private PNR_THREADS = 4

# TIMING VIEW CONSTRAINTS
# A timing model counts the clock port's driving cell into every arc, so the
# Liberty views are written from a copy of the constraints without drivers.
VIEWS_FREE_SDC := $(VIEWS_BUILD)/sdc

$(VIEWS_FREE_SDC)/$(VIEWS_LIBERTY_MODE).sdc: $(VIEWS_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(VIEWS_CONSTRAINTS)/$(TOP).sdc > $(@D)/$(TOP).sdc
	! grep -n set_driving_cell $(@D)/$(TOP).sdc
	cp $(VIEWS_CONSTRAINTS)/$(VIEWS_LIBERTY_MODE).sdc $@

# TIMING VIEWS AND PARASITICS
# One session for each corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_INPUTS) $(VIEWS_FREE_SDC)/$(VIEWS_LIBERTY_MODE).sdc
	@mkdir -p $(VIEWS_DIR) $(VIEWS_BUILD)
	LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WRITE=timing VIEWS_CORNERS=$* \
	  VIEWS_MODES=$(VIEWS_LIBERTY_MODE) VIEWS_SDC_DIR=$(VIEWS_FREE_SDC) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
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

# CHECKS
views-check: $(VIEWS)
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

# The bad case takes the views with two faults planted: a LEF without one
# pin, and the slow timing view standing in for the fast one.
VIEWS_BAD := $(VIEWS_BUILD)/bad
VIEWS_BAD_PIN := req_tvalid

views-check-bad: $(VIEWS)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	@for view in $(abspath $(filter-out %.lef %_ff.lib,$(VIEWS))); do ln -s $$view $(VIEWS_BAD)/; done
	@sed '/^  PIN $(VIEWS_BAD_PIN)$$/,/^  END $(VIEWS_BAD_PIN)$$/d' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD)/$(TOP).lef
	@sed 's/$(TOP)_ss/$(TOP)_ff/' $(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_BAD)/$(TOP)_ff.lib
	@$(VIEWS_CHECK) --views $(VIEWS_BAD) > $(VIEWS_BUILD)/check_bad.log 2>&1; \
	  status=$$?; cat $(VIEWS_BUILD)/check_bad.log; \
	  if [ $$status -ne 1 ]; then echo "views-check-bad: expected exit 1, got $$status"; exit 1; fi; \
	  for item in lef_pins clock_to_output; do \
	    grep -q "^FAIL $$item" $(VIEWS_BUILD)/check_bad.log || { echo "views-check-bad: $$item not reported"; exit 1; }; \
	  done; \
	  grep -q "$(VIEWS_BAD_PIN)" $(VIEWS_BUILD)/check_bad.log || { echo "views-check-bad: $(VIEWS_BAD_PIN) not named"; exit 1; }; \
	  echo "views-check-bad: failed as expected"

# INTEGRATION TABLES
# The tables of the integration notes come from what is already built: the
# routed design, the hand-off constraints, the scan chains and the sign-off
# run named here. Nothing is rebuilt, since a sign-off run takes most of an hour.
.PHONY: integration-tables

INTEGRATION_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
INTEGRATION_SIGNOFF_RUN ?= s7

integration-tables:
	python3 flow/integration_tables.py --top $(TOP) --def $(LAYOUT_DIR)/final.def --sdc-dir $(VIEWS_DIR) \
	  --modes "$(VIEWS_MODES)" --chains $(LAYOUT_DIR)/scan_chains.txt --signoff $(INTEGRATION_SIGNOFF_DIR) \
	  --signoff-config signoff/$(TOP).toml --signoff-run $(INTEGRATION_SIGNOFF_RUN) --out doc/integration_tables.rst
