# Set here and not taken from the environment: a make started by another
# with other selectors (CI's grades and levels) inherits its exports.
LAYOUT_NETLIST = $(SYNTH_NETLIST)
LAYOUT_SDC = constraints/func.sdc
LAYOUT_DIR ?= $(GRADE_BUILD)/layout
LAYOUT_PICTURE ?= doc/layout.png
export LAYOUT_NETLIST LAYOUT_SDC LAYOUT_DIR

# The top Makefile may have read it already with the other tool files
ifndef run_pnr
include tools/pnr.mk
endif

LAYOUT_SETTINGS := flow/settings.tcl flow/layout_data.py flow/spare_count.tcl
LAYOUT_HASH := $(LAYOUT_DIR)/hash
FLOORPLAN_CHECK = python3 flow/check_floorplan.py

# CONTENT HASHES
# A stage depends on the hash of its inputs, which is rewritten only when
# their contents change, so a new date alone redoes nothing.
# $(call input_hash,HASH_FILE,INPUTS)
define input_hash
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: layout layout-floorplan layout-pdn layout-scan-swap layout-global-place layout-spares layout-stitch layout-place \
  layout-picture layout-check layout-check-bad layout-bumps layout-force \
  layout-cts layout-global-route layout-route layout-final layout-gds layout-clock-report layout-clock-report-bad \
  layout-targets layout-targets-bad

layout: layout-place
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pdn: $(LAYOUT_DIR)/2_pdn.odb
layout-scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
layout-global-place: $(LAYOUT_DIR)/4_global_place.odb
layout-spares: $(LAYOUT_DIR)/4_spares.odb
layout-stitch: $(LAYOUT_DIR)/5_stitch.odb
layout-place: $(LAYOUT_DIR)/6_placed.odb
layout-cts: $(LAYOUT_DIR)/7_cts.odb
layout-global-route: $(LAYOUT_DIR)/8_grt.odb
layout-route: $(LAYOUT_DIR)/9_route.odb
layout-final: $(LAYOUT_DIR)/final.odb
layout-gds: $(LAYOUT_DIR)/final.gds
layout-clock-report: $(LAYOUT_DIR)/clock.json

# STAGES OF THE BASE
# A metal revision makes its layout from its base instead (flow/eco.mk), and
# each level of a derivative has stages of its own (flow/engine.mk, flow/e8.mk).
ifeq ($(REVISION)$(DERIVATIVE),)

# FLOORPLAN
FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SETTINGS) flow/floorplan.py flow/pins.py flow/floorplan.tcl
$(LAYOUT_HASH)/floorplan: $(FLOORPLAN_INPUTS) layout-force
	$(call input_hash,$@,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/floorplan.json &: $(LAYOUT_HASH)/floorplan
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) --json $(LAYOUT_DIR)/floorplan.json \
	  --tcl $(LAYOUT_DIR)/floorplan_plan.tcl
	python3 flow/pins.py --netlist $(LAYOUT_NETLIST) --floorplan $(LAYOUT_DIR)/floorplan.json \
	  --tcl $(LAYOUT_DIR)/pins_plan.tcl
	$(call run_pnr,flow/floorplan.tcl,$(LAYOUT_DIR)/floorplan.log)

# POWER GRID
PDN_INPUTS := $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SETTINGS) flow/pdn.tcl
$(LAYOUT_HASH)/pdn: $(PDN_INPUTS) layout-force
	$(call input_hash,$@,$(PDN_INPUTS))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_HASH)/pdn
	$(call run_pnr,flow/pdn.tcl,$(LAYOUT_DIR)/pdn.log)

# SCAN SWAP
SCAN_SWAP_INPUTS := $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SETTINGS) flow/scan_swap.tcl
$(LAYOUT_HASH)/scan_swap: $(SCAN_SWAP_INPUTS) layout-force
	$(call input_hash,$@,$(SCAN_SWAP_INPUTS))

$(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/scan_swap.json &: $(LAYOUT_HASH)/scan_swap
	$(call run_pnr,flow/scan_swap.tcl,$(LAYOUT_DIR)/scan_swap.log)

# GLOBAL PLACEMENT
GLOBAL_PLACE_INPUTS := $(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/global_place.tcl
$(LAYOUT_HASH)/global_place: $(GLOBAL_PLACE_INPUTS) layout-force
	$(call input_hash,$@,$(GLOBAL_PLACE_INPUTS) $(wildcard constraints/*.sdc))

$(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/scan_places.tsv &: $(LAYOUT_HASH)/global_place
	$(call run_pnr,flow/global_place.tcl,$(LAYOUT_DIR)/global_place.log)

# SPARE CELLS
# The spare flops join the chains, so the stitch reads the scan flops with them.
SPARES_INPUTS := $(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/scan_places.tsv \
  $(LAYOUT_DIR)/floorplan.json $(LAYOUT_SETTINGS) flow/spares.py flow/spares.tcl flow/spare_count.tcl
$(LAYOUT_HASH)/spares: $(SPARES_INPUTS) layout-force
	$(call input_hash,$@,$(SPARES_INPUTS))

$(LAYOUT_DIR)/4_spares.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_places_all.tsv &: $(LAYOUT_HASH)/spares
	$(call run_pnr,flow/spares.tcl,$(LAYOUT_DIR)/spares.log)
	cat $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/spare_flops.tsv > $(LAYOUT_DIR)/scan_cells_all.tsv
	cat $(LAYOUT_DIR)/scan_places.tsv $(LAYOUT_DIR)/spare_flop_places.tsv > $(LAYOUT_DIR)/scan_places_all.tsv

# SCAN STITCH
STITCH_INPUTS := $(LAYOUT_DIR)/4_spares.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_places_all.tsv \
  $(LAYOUT_DIR)/floorplan.json $(LAYOUT_SETTINGS) flow/scan_chains.py flow/scan_stitch.tcl
$(LAYOUT_HASH)/stitch: $(STITCH_INPUTS) layout-force
	$(call input_hash,$@,$(STITCH_INPUTS))

$(LAYOUT_DIR)/5_stitch.odb $(LAYOUT_DIR)/scan_chains_placed.txt &: $(LAYOUT_HASH)/stitch
	python3 flow/scan_chains.py --cells $(LAYOUT_DIR)/scan_cells_all.tsv --places $(LAYOUT_DIR)/scan_places_all.tsv \
	  --floorplan $(LAYOUT_DIR)/floorplan.json --chains $(LAYOUT_DIR)/scan_chains_placed.txt
	$(call run_pnr,flow/scan_stitch.tcl,$(LAYOUT_DIR)/scan_stitch.log)

# DETAILED PLACEMENT AND REPAIR
PLACE_INPUTS := $(LAYOUT_DIR)/5_stitch.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/place.tcl
$(LAYOUT_HASH)/place: $(PLACE_INPUTS) layout-force
	$(call input_hash,$@,$(PLACE_INPUTS) $(wildcard constraints/*.sdc))

$(LAYOUT_DIR)/6_placed.odb $(LAYOUT_DIR)/marlin_cas_placed.def $(LAYOUT_DIR)/marlin_cas_scan.v \
  $(LAYOUT_DIR)/place.json &: $(LAYOUT_HASH)/place
	$(call run_pnr,flow/place.tcl,$(LAYOUT_DIR)/place.log)

# CLOCK TREE AND REPAIR
CTS_INPUTS := $(LAYOUT_DIR)/6_placed.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_chains_placed.txt \
  $(LAYOUT_DIR)/floorplan.json $(LAYOUT_SETTINGS) flow/cts.tcl flow/scan_order.tcl flow/scan_chains.py flow/clock_report.tcl
$(LAYOUT_HASH)/cts: $(CTS_INPUTS) layout-force
	$(call input_hash,$@,$(CTS_INPUTS) $(wildcard constraints/*.sdc))

$(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/cts.json $(LAYOUT_DIR)/cts_clock.json &: $(LAYOUT_HASH)/cts
	$(call run_pnr,flow/cts.tcl,$(LAYOUT_DIR)/cts.log)
	CLOCK_REPORT_DB=$(LAYOUT_DIR)/7_cts.odb CLOCK_REPORT_PARASITICS=placement CLOCK_REPORT_JSON=$(LAYOUT_DIR)/cts_clock.json \
	  $(call run_pnr,flow/clock_report.tcl,$(LAYOUT_DIR)/cts_clock.log)

# ROUTING
# Detailed routing starts only if global routing leaves no overflow and
# setup nearly met; the script stops between the two otherwise.
ROUTE_INPUTS := $(LAYOUT_DIR)/7_cts.odb $(LAYOUT_SETTINGS) flow/route.tcl
$(LAYOUT_HASH)/route: $(ROUTE_INPUTS) layout-force
	$(call input_hash,$@,$(ROUTE_INPUTS) $(wildcard constraints/*.sdc))

$(LAYOUT_DIR)/8_grt.odb $(LAYOUT_DIR)/9_route.odb $(LAYOUT_DIR)/grt.json $(LAYOUT_DIR)/route.json &: $(LAYOUT_HASH)/route
	$(call run_pnr,flow/route.tcl,$(LAYOUT_DIR)/route.log)

# FILL, VIEWS AND PARASITICS
FINAL_INPUTS := $(LAYOUT_DIR)/9_route.odb $(LAYOUT_SETTINGS) flow/final.tcl
$(LAYOUT_HASH)/final: $(FINAL_INPUTS) layout-force
	$(call input_hash,$@,$(FINAL_INPUTS) $(wildcard constraints/*.sdc))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef \
  $(LAYOUT_DIR)/final.json &: $(LAYOUT_HASH)/final
	$(call run_pnr,flow/final.tcl,$(LAYOUT_DIR)/final.log)
endif

# GDS
GDS_INPUTS := $(LAYOUT_DIR)/final.def $(LAYOUT_SETTINGS) flow/gds.py
$(LAYOUT_HASH)/gds: $(GDS_INPUTS) layout-force
	$(call input_hash,$@,$(GDS_INPUTS))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_HASH)/gds
	python3 flow/gds.py --def $(LAYOUT_DIR)/final.def --top $(TOP) --out $@

# CLOCK INSERTION DELAY
# The routed clk tree at SS on extracted parasitics, in every mode; the bad
# case sets a limit of 100 ps, which the tree must fail.
CLOCK_REPORT_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_SETTINGS) flow/clock_report.tcl
$(LAYOUT_HASH)/clock_report: $(CLOCK_REPORT_INPUTS) layout-force
	$(call input_hash,$@,$(CLOCK_REPORT_INPUTS) $(wildcard constraints/*.sdc))

$(LAYOUT_DIR)/clock.json: $(LAYOUT_HASH)/clock_report
	CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/final.spef CLOCK_REPORT_JSON=$@ \
	  $(call run_pnr,flow/clock_report.tcl,$(LAYOUT_DIR)/clock_report.log)

layout-clock-report-bad: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	@CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/final.spef \
	  CLOCK_REPORT_JSON=$(LAYOUT_DIR)/clock_bad.json CLOCK_REPORT_LIMIT=100 \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/clock_report_bad.log flow/clock_report.tcl \
	  > /dev/null; status=$$?; grep -h "insertion delay" $(LAYOUT_DIR)/clock_report_bad.log; \
	  if [ $$status -eq 0 ]; then echo "layout-clock-report-bad: a limit of 100 ps passed"; exit 1; fi; \
	  grep -q '"pass": false' $(LAYOUT_DIR)/clock_bad.json || { echo "layout-clock-report-bad: no failure recorded"; exit 1; }; \
	  echo "layout-clock-report-bad: failed as expected"

# ROUTED TARGETS
# SLVT share, utilization and clk insertion delay and skew in every mode. The
# bad case swaps every cell of a copy of the DEF to SLVT and must fail on it.
layout-targets: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/clock.json
	python3 flow/check_targets.py --def $(LAYOUT_DIR)/final.def --clock $(LAYOUT_DIR)/clock.json

layout-targets-bad: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/clock.json
	@sed -E 's/(_ASAP7_75t)_(L|R) /\1_SL /' $(LAYOUT_DIR)/final.def > $(LAYOUT_DIR)/targets_bad.def
	@python3 flow/check_targets.py --def $(LAYOUT_DIR)/targets_bad.def --clock $(LAYOUT_DIR)/clock.json \
	  > $(LAYOUT_DIR)/targets_bad.log 2>&1; status=$$?; rm -f $(LAYOUT_DIR)/targets_bad.def; \
	  grep -h '^FAIL' $(LAYOUT_DIR)/targets_bad.log; \
	  if [ $$status -ne 1 ]; then echo "layout-targets-bad: expected exit 1, got $$status"; exit 1; fi; \
	  grep -q '^FAIL slvt' $(LAYOUT_DIR)/targets_bad.log || { echo "layout-targets-bad: SLVT share not reported"; exit 1; }; \
	  echo "layout-targets-bad: failed as expected"

# SPARE CELLS AFTER EVERY STAGE
# The bad case unties one gate in the copy of one stage's count.
layout-spare-check:
	python3 flow/check_spares.py --layout $(LAYOUT_DIR) $(if $(REVISION),--base $(ECO_BASE_DIR))

layout-spare-check-bad:
	@rm -rf $(LAYOUT_DIR)/spares_bad && mkdir -p $(LAYOUT_DIR)/spares_bad
	@cp $(LAYOUT_DIR)/spare_plan.json $(LAYOUT_DIR)/spares_*.json $(LAYOUT_DIR)/spares_bad/
	@python3 -c 'import json, sys; path = sys.argv[1]; figures = json.load(open(path)); figures["gates_tied"] -= 1; json.dump(figures, open(path, "w"))' \
	  $(LAYOUT_DIR)/spares_bad/spares_route.json
	@python3 flow/check_spares.py --layout $(LAYOUT_DIR)/spares_bad > $(LAYOUT_DIR)/spares_bad.log 2>&1; status=$$?; \
	  grep -h '^FAIL' $(LAYOUT_DIR)/spares_bad.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL route' $(LAYOUT_DIR)/spares_bad.log; then \
	    echo "layout-spare-check-bad: the untied gate was not found"; exit 1; fi; \
	  echo "layout-spare-check-bad: failed as expected"

.PHONY: layout-spare-check layout-spare-check-bad

# PICTURE
PICTURE_INPUTS := $(LAYOUT_DIR)/final.def $(LAYOUT_SETTINGS) flow/picture.tcl
$(LAYOUT_HASH)/picture: $(PICTURE_INPUTS) layout-force
	$(call input_hash,$@,$(PICTURE_INPUTS))

layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(LAYOUT_HASH)/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE=$@ openroad -no_splash -exit -threads $(PNR_THREADS) \
	  -log $(LAYOUT_DIR)/picture.log flow/picture.tcl > /dev/null

# PLACEMENT PICTURE
# The standard cells coloured by unit, with the macros and port groups named
PLACEMENT_PICTURE ?= doc/placement$(if $(GRADE),_$(GRADE)).png
PLACEMENT_PICTURE_INPUTS := $(LAYOUT_DIR)/final.def $(LAYOUT_SETTINGS) flow/placement_picture.py
$(LAYOUT_HASH)/placement_picture: $(PLACEMENT_PICTURE_INPUTS) layout-force
	$(call input_hash,$@,$(PLACEMENT_PICTURE_INPUTS))

layout-placement-picture: $(PLACEMENT_PICTURE)
$(PLACEMENT_PICTURE): $(LAYOUT_HASH)/placement_picture
	$${PYTHON_EXE:-python3} flow/placement_picture.py --def $(LAYOUT_DIR)/final.def \
	  --title "$(NAME) placement, $(CLK_PERIOD_PS) ps clock" --out $@

.PHONY: layout-placement-picture

# BUMP FEED POINTS
layout-bumps: $(LAYOUT_DIR)/marlin_cas_placed.def
	python3 flow/bumps.py --def $<

# FLOORPLAN AND SCAN CHECK
layout-check: $(LAYOUT_DIR)/marlin_cas_placed.def $(LAYOUT_DIR)/scan_chains_placed.txt $(LAYOUT_DIR)/scan_swap.json
	$(FLOORPLAN_CHECK) --def $(LAYOUT_DIR)/marlin_cas_placed.def --chains $(LAYOUT_DIR)/scan_chains_placed.txt \
	  --swap $(LAYOUT_DIR)/scan_swap.json

# The bad case must fail, on each of the faults planted in it.
BAD_CASE := tests/cases/floorplan_bad
layout-check-bad:
	@mkdir -p $(LAYOUT_DIR)
	@$(FLOORPLAN_CHECK) --def $(BAD_CASE)/layout.def --chains $(BAD_CASE)/scan_chains.txt \
	  --swap $(BAD_CASE)/scan_swap.json > $(LAYOUT_DIR)/check_bad.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/check_bad.log; \
	  if [ $$status -ne 1 ]; then echo "layout-check-bad: expected exit 1, got $$status"; exit 1; fi; \
	  for item in $$(cat $(BAD_CASE)/expected_failures); do \
	    grep -q "^FAIL $$item" $(LAYOUT_DIR)/check_bad.log || { echo "layout-check-bad: $$item not reported"; exit 1; }; \
	  done; echo "layout-check-bad: failed as expected"

layout-force:

# ROUTED DATABASE
# The routed, filled database and its DEF, for an integrator's own tools
routed-db: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def

# HOLD BUFFERS BY CAUSE
# The routed database's hold buffers counted by what their paths end on
layout-hold-report: $(LAYOUT_DIR)/final.odb
	HOLD_TABLE=$(LAYOUT_DIR)/hold_buffers.tsv $(call run_pnr,flow/hold_buffers.tcl,$(LAYOUT_DIR)/hold_buffers.log)
	python3 flow/hold_classes.py --table $(LAYOUT_DIR)/hold_buffers.tsv \
	  --cells $$(python3 -c 'import json; print(json.load(open("$(LAYOUT_DIR)/final.json"))["cells"])') \
	  | tee $(LAYOUT_DIR)/hold_buffers.txt

.PHONY: routed-db layout-hold-report

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF of each mode; sign-off's
# own parasitics when WORST_PATHS_SPEF names them
WORST_PATHS_SPEF ?= $(LAYOUT_DIR)/final.spef
WORST_PATHS_DIR ?= $(LAYOUT_DIR)/worst_paths
layout-worst-paths: $(LAYOUT_DIR)/final.odb
	WORST_PATHS_SPEF=$(WORST_PATHS_SPEF) WORST_PATHS_DIR=$(WORST_PATHS_DIR) \
	  $(call run_pnr,flow/worst_paths.tcl,$(LAYOUT_DIR)/worst_paths.log)
	python3 flow/worst_paths.py --dir $(WORST_PATHS_DIR) | tee $(WORST_PATHS_DIR)/summary.txt

.PHONY: layout-worst-paths

# DRC WINDOWS
# The windows that sign-off's DRC runs read and what they found, run by run:
# DRC_RUNS lists NAME=FOLDER of each run's sign-off folder
DRC_RUNS ?= default=$(BUILD)/signoff/$(NAME)
drc-windows:
	$${PYTHON_EXE:-python3} flow/drc_windows.py $(foreach run,$(DRC_RUNS),--run $(run)) $(if $(DRC_NEED),--need $(DRC_NEED))

.PHONY: drc-windows
