BUILD = build
TOP = marlin_cas

# SPEED GRADE
# GRADE selects the grade of every target: empty (the default) for 1.1 GHz,
# 1g2 for 1.2 GHz. Each grade has its own design file, sign-off
# configuration and build folder; the RTL, pins, outline, grid and test
# access are the same. CLK_PERIOD_PS reaches the constraints through the
# environment.
GRADE ?=
ifeq ($(GRADE),)
NAME = $(TOP)
CLK_PERIOD_PS = 909
else ifeq ($(GRADE),1g2)
NAME = $(TOP)_1g2
CLK_PERIOD_PS = 833
else
$(error GRADE is '$(GRADE)': the grades are '' (1.1 GHz) and 1g2 (1.2 GHz))
endif
export CLK_PERIOD_PS

# METAL REVISION
# REVISION selects a metal-only revision of the grade: the RTL and bench of
# the patched copy (eco/), and a layout changed from the grade's routed base
# on metal alone. Empty (the default) is the base.
REVISIONS = eco1
REVISION ?=
BASE_NAME := $(NAME)
ifneq ($(REVISION),)
NAME := $(NAME)_$(REVISION)
DESIGN_FILE = eco/design$(if $(GRADE),_$(GRADE))_$(REVISION).json
else
DESIGN_FILE = design.json
endif

# DERIVATIVE
# DERIVATIVE=e8 selects the eight-engine derivative (e8/), built in two
# levels: LEVEL=engine for the hardened engine, LEVEL=top (the default) for
# the top that places it eight times. It has the 1.1 GHz grade only.
DERIVATIVES = e8
DERIVATIVE ?=
LEVEL ?= top
ifneq ($(DERIVATIVE),)
ifneq ($(GRADE)$(REVISION),)
$(error DERIVATIVE=$(DERIVATIVE) has no grade or revision)
endif
ifeq ($(LEVEL),engine)
TOP = engine
NAME := $(BASE_NAME)_$(DERIVATIVE)_engine
DESIGN_FILE = $(DERIVATIVE)/design_$(DERIVATIVE)_engine.json
else ifeq ($(LEVEL),top)
NAME := $(BASE_NAME)_$(DERIVATIVE)
DESIGN_FILE = $(DERIVATIVE)/design_$(DERIVATIVE).json
else
$(error LEVEL is '$(LEVEL)': the levels are top and engine)
endif
endif
GRADE_BUILD = $(BUILD)/$(NAME)

# KIT
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR = $(KIT_DIR)/lef
MACROS = fakeram7_256x34 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# DESIGN
# design.json holds the RTL files in compile order
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# STAGES
SYNTH_DIR = $(GRADE_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR = $(GRADE_BUILD)/layout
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
-include flow/eco.mk
-include eco/eco.mk
-include e8/e8.mk
-include flow/engine.mk
-include flow/e8.mk
-include flow/hier.mk

# A revision's synthesis reads the patched copy
ifneq ($(REVISION),)
$(SYNTH_DIR)/inputs.sha256: $(REVISION)-sources
endif
-include model/murphi/model.mk

# MACRO POWER VIEWS
# The requirements fix each macro's power, and sign-off adds it to each
# instance from [power.macro_mw]. The kit's views carry placeholder power
# of their own (1.3 pJ an edge on every clock pin), which would be counted
# on top, so sign-off reads copies with the same timing and no power.
MACRO_POWER_DIR = $(GRADE_BUILD)/macro_views
MACRO_POWER_LIBS = $(foreach macro,$(MACROS),$(MACRO_POWER_DIR)/$(macro).lib)

$(MACRO_POWER_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib flow/macro_power.py
	@mkdir -p $(dir $@)
	python3 flow/macro_power.py --lib $< --out $@

macro-views: $(MACRO_POWER_LIBS)

# SIGN-OFF
SIGNOFF_CONFIG = signoff/$(NAME).toml
EARLY_DATABASE ?= $(SYNTH_NETLIST)

SIGNOFF_THREADS = 8
# For instance SIGNOFF_FLAGS=--record, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-design: macro-views $(if $(REVISION),$(REVISION)-sources)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(NAME).design

signoff-early: $(EARLY_DATABASE) macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DATABASE) --out $(BUILD)/signoff/$(NAME).early

# The whole level from a clean checkout: synthesis, layout to GDS, the
# hand-off views, sign-off, the project's own checks of what sign-off does
# not measure, and the hold-buffer and worst-path reports on sign-off's own
# parasitics. Every part runs even if sign-off fails.
ifneq ($(DERIVATIVE),)
# Each level of a derivative names its own checks and reports in its make
# file (flow/engine.mk, flow/e8.mk).
else ifeq ($(REVISION),)
OWN_CHECKS = layout-check layout-check-bad layout-targets layout-targets-bad layout-clock-report-bad \
  layout-spare-check layout-spare-check-bad scan-shift scan-shift-bad bist-sim bist-sim-bad xcheck xcheck-bad views-check views-check-bad \
  assert-check assert-check-bad bist-crossing-check bist-crossing-check-bad bist-crossing-mutant
else
# A revision keeps its base's floorplan, cells and chains, which the frozen
# check holds it to; its own tests of the change stand in the patch's folder.
# The 1.2 GHz grade's patch connects a base cell's pin, and the map's check
# of that pin has its bad case.
OWN_CHECKS = layout-targets layout-targets-bad layout-spare-check scan-shift scan-shift-bad bist-sim bist-sim-bad \
  views-check views-check-bad xcheck assert-check equivalence-synth bist-crossing-check $(REVISION)-checks \
  $(if $(GRADE),eco-map-bad)
endif

# make signoff signs off the base and then every revision of the grade; with
# REVISION given, only that revision. With DERIVATIVE given, it signs off
# the derivative's engine and then its top, whose levels check reads the
# engine's run.
ifneq ($(DERIVATIVE),)
signoff:
	$(MAKE) signoff-level LEVEL=engine; status=$$?; \
	$(MAKE) signoff-level LEVEL=top || status=1; \
	exit $$status
else ifeq ($(REVISION),)
signoff:
	$(MAKE) signoff-level; status=$$?; \
	for revision in $(REVISIONS); do $(MAKE) signoff-level REVISION=$$revision || status=1; done; \
	exit $$status
else
signoff: signoff-level
endif

LEVEL_REPORTS ?= layout-clock-report views
LEVEL_PATH_REPORTS ?= layout-hold-report layout-worst-paths

signoff-level: macro-views
	$(MAKE) synth
	$(MAKE) layout-gds $(LEVEL_REPORTS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(NAME); status=$$?; \
	  $(MAKE) -k own-checks || status=1; \
	  $(if $(LEVEL_PATH_REPORTS),$(MAKE) $(LEVEL_PATH_REPORTS) WORST_PATHS_SPEF=$(BUILD)/signoff/$(NAME)/parasitics/SS.spef || status=1;) \
	  exit $$status

own-checks: $(OWN_CHECKS)

.PHONY: FORCE macro-views signoff-design signoff-early signoff signoff-level own-checks

# GRADES SIDE BY SIDE
# Each grade's sign-off run and routed layout as they stand in build/; the
# run names label the columns.
GRADE_TABLE_RUN_1G1 ?= s7
GRADE_TABLE_RUN_1G2 ?= s9
grade-table:
	python3 flow/grade_table.py \
	  --grade "1.1 GHz=$(GRADE_TABLE_RUN_1G1):$(BUILD)/signoff/$(TOP):$(BUILD)/$(TOP)/layout" \
	  --grade "1.2 GHz=$(GRADE_TABLE_RUN_1G2):$(BUILD)/signoff/$(TOP)_1g2:$(BUILD)/$(TOP)_1g2/layout"

.PHONY: grade-table

# CONTINUOUS INTEGRATION
# The design checks of sign-off run for each grade's configuration and for
# each revision's. The flow of both grades then runs side by side through
# detailed routing, with the floorplan and scan check on the placed design
# and early sign-off on its DEF; each routed netlist is proved against the
# RTL, and the project's own checks run on it. Each revision is then made on
# its grade's routed base, proved against the patched RTL and checked the
# same way, one after the other, since both read the one patched copy. The
# 1.2 GHz grade's views check compares its LEF with the 1.1 GHz grade's, so
# it runs once both are written.
PLACED_DEF ?= $(LAYOUT_DIR)/marlin_cas_placed.def

ci:
	$(MAKE) signoff-design GRADE=
	$(MAKE) signoff-design GRADE=1g2
	for revision in $(REVISIONS); do \
	  $(MAKE) signoff-design GRADE= REVISION=$$revision && $(MAKE) signoff-design GRADE=1g2 REVISION=$$revision || exit 1; \
	done
	$(MAKE) xcheck xcheck-bad assert-check assert-check-bad bist-crossing-check bist-crossing-check-bad bist-crossing-mutant
	for revision in $(REVISIONS); do $(MAKE) $$revision-checks || exit 1; done
	$(MAKE) -j2 ci-flow-1g1 ci-flow-1g2
	$(MAKE) views-check views-check-bad GRADE=1g2
	for revision in $(REVISIONS); do \
	  $(MAKE) ci-revision GRADE= REVISION=$$revision && $(MAKE) ci-revision GRADE=1g2 REVISION=$$revision || exit 1; \
	done
	for derivative in $(DERIVATIVES); do $(MAKE) ci-derivative DERIVATIVE=$$derivative || exit 1; done

ci-flow-1g1:
	$(MAKE) ci-flow GRADE=

ci-flow-1g2:
	$(MAKE) ci-flow GRADE=1g2

ci-flow:
	$(MAKE) synth
	$(MAKE) layout-place layout-check layout-check-bad
	$(MAKE) signoff-early EARLY_DATABASE=$(PLACED_DEF)
	$(MAKE) layout-final layout-clock-report layout-clock-report-bad
	python3 flow/route_gate.py --layout $(LAYOUT_DIR) --pending signoff/pending
	$(MAKE) layout-targets layout-targets-bad layout-spare-check layout-spare-check-bad
	$(MAKE) equivalence
	$(MAKE) scan-shift scan-shift-bad bist-sim bist-sim-bad
	$(MAKE) layout-gds views
	$(if $(GRADE),,$(MAKE) views-check views-check-bad)

ci-revision:
	$(MAKE) synth
	$(MAKE) layout-final layout-clock-report
	python3 flow/route_gate.py --layout $(LAYOUT_DIR) --pending signoff/pending --prefix $(REVISION)_$(if $(GRADE),$(GRADE)_)
	$(MAKE) layout-targets layout-spare-check
	$(if $(GRADE),$(MAKE) eco-map-bad)
	$(MAKE) equivalence-revision
	$(MAKE) scan-shift bist-sim
	$(MAKE) layout-gds views views-check

# A revision's layout netlist is its base's with the patch on spare cells,
# and the checker finds no pairing of it with the patched RTL. It is proved
# in two steps: the revision's synthesis against the patched RTL, and the
# layout netlist against that synthesis by sign-off's own equivalence check.
equivalence-revision: macro-views
	$(MAKE) equivalence-synth
	signoff run $(SIGNOFF_CONFIG) --only equiv -j 4 --out $(BUILD)/signoff/$(NAME).equiv

# A derivative's function checks at both levels, then each level's flow
# through detailed routing, engine first, since the top reads its views.
ci-derivative:
	$(MAKE) signoff-design LEVEL=top
	$(MAKE) signoff-design LEVEL=engine
	$(MAKE) $(DERIVATIVE)-checks xcheck xcheck-bad assert-check assert-check-bad LEVEL=top
	$(MAKE) ci-derivative-level LEVEL=engine
	$(MAKE) ci-derivative-level LEVEL=top

ci-derivative-level:
	$(MAKE) synth
	$(MAKE) layout-place
	$(MAKE) signoff-early EARLY_DATABASE=$(PLACED_DEF)
	$(MAKE) $(LEVEL_CI_ROUTE)
	$(MAKE) $(LEVEL_CI_CHECKS)

route-gate:
	python3 flow/route_gate.py --layout $(LAYOUT_DIR) --pending signoff/pending

.PHONY: ci ci-flow ci-flow-1g1 ci-flow-1g2 ci-revision equivalence-revision ci-derivative ci-derivative-level route-gate
