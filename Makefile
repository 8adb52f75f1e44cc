BUILD = build
TOP = marlin_cas

# KIT
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR = $(KIT_DIR)/lef
MACROS = fakeram7_256x34 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# DESIGN
# design.json holds the RTL files in compile order
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# STAGES
SYNTH_DIR = $(BUILD)/$(TOP)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR = $(BUILD)/$(TOP)/layout
LAYOUT_DEF = $(LAYOUT_DIR)/final.def
LAYOUT_GDS = $(LAYOUT_DIR)/final.gds

.DEFAULT_GOAL := synth

# A stage depends on a file of checksums of its inputs, which is rewritten
# only when their content changes, so a new date alone redoes nothing.
FORCE:

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
-include flow/layout.mk
-include flow/views.mk
-include model/murphi/model.mk

# MACRO POWER VIEWS
# The requirements fix each macro's power, and sign-off adds it to each
# instance from [power.macro_mw]. The kit's views carry placeholder power
# of their own (1.3 pJ an edge on every clock pin), which would be counted
# on top, so sign-off reads copies with the same timing and no power.
MACRO_POWER_DIR = $(BUILD)/$(TOP)/macro_views
MACRO_POWER_LIBS = $(foreach macro,$(MACROS),$(MACRO_POWER_DIR)/$(macro).lib)

$(MACRO_POWER_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib flow/macro_power.py
	@mkdir -p $(dir $@)
	python3 flow/macro_power.py --lib $< --out $@

macro-views: $(MACRO_POWER_LIBS)

# SIGN-OFF
SIGNOFF_CONFIG = signoff/$(TOP).toml
EARLY_DATABASE ?= $(SYNTH_NETLIST)

SIGNOFF_THREADS = 8
# For instance SIGNOFF_FLAGS=--record, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-design: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(TOP).design

signoff-early: $(EARLY_DATABASE) macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DATABASE)

# The whole level from a clean checkout: synthesis, layout to GDS, the
# hand-off views, sign-off, the project's own checks of what sign-off does
# not measure, and the hold-buffer and worst-path reports on sign-off's own
# parasitics. Every part runs even if sign-off fails.
OWN_CHECKS = layout-check layout-check-bad layout-targets layout-targets-bad layout-clock-report-bad \
  scan-shift scan-shift-bad bist-sim bist-sim-bad xcheck xcheck-bad views-check views-check-bad \
  assert-check assert-check-bad

signoff: macro-views
	$(MAKE) synth
	$(MAKE) layout-gds layout-clock-report views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(TOP); status=$$?; \
	  $(MAKE) -k own-checks || status=1; \
	  $(MAKE) layout-hold-report layout-worst-paths WORST_PATHS_SPEF=$(BUILD)/signoff/$(TOP)/parasitics/SS.spef || status=1; \
	  exit $$status

own-checks: $(OWN_CHECKS)

.PHONY: FORCE macro-views signoff-design signoff-early signoff own-checks

# CONTINUOUS INTEGRATION
# The flow runs through detailed routing, with the floorplan and scan check
# on the placed design and early sign-off on its DEF; the routed netlist is
# then proved against the RTL, and the project's own checks run on it.
PLACED_DEF = $(LAYOUT_DIR)/marlin_cas_placed.def

ci: signoff-design
	$(MAKE) xcheck xcheck-bad assert-check assert-check-bad
	$(MAKE) synth
	$(MAKE) layout-place layout-check layout-check-bad
	$(MAKE) signoff-early EARLY_DATABASE=$(PLACED_DEF)
	$(MAKE) layout-final layout-clock-report layout-clock-report-bad
	python3 flow/route_gate.py --layout $(LAYOUT_DIR) --pending signoff/pending
	$(MAKE) layout-targets layout-targets-bad
	$(MAKE) equivalence
	$(MAKE) scan-shift scan-shift-bad bist-sim bist-sim-bad
	$(MAKE) layout-gds views views-check views-check-bad

.PHONY: ci
