ifeq ($(DERIVATIVE)$(LEVEL),e8top)

# SYNTHESIS
# The top is built around the hardened engine, which stays a black box.
SYNTH_BLACKBOX = engine
SYNTH_INPUTS += $(DESIGN_FILE)

# PARTITION
# The engine is built first; the top reads its netlist for the fit, and its
# abstract, timing views, scan segments, clock report and GDS for the layout.
E8_ENGINE_BUILD = $(BUILD)/$(BASE_NAME)_$(DERIVATIVE)_engine
E8_ENGINE_NETLIST ?= $(E8_ENGINE_BUILD)/synth/engine.v
E8_ENGINE_VIEWS ?= $(E8_ENGINE_BUILD)/views
E8_ENGINE_LEF ?= $(E8_ENGINE_VIEWS)/engine.lef
E8_ENGINE_GDS ?= $(E8_ENGINE_VIEWS)/engine.gds
E8_ENGINE_CHAINS ?= $(E8_ENGINE_VIEWS)/engine_scan_chains.txt
E8_ENGINE_CLOCK ?= $(E8_ENGINE_BUILD)/layout/engine_clock.json
E8_ENGINE_LIBERTY = $(foreach mode,func shift capture bist,$(foreach corner,ss ff,$(E8_ENGINE_VIEWS)/engine_$(mode)_$(corner).lib))
E8_PIN_PLAN ?= flow/engine/pin_plan.json
E8_PNR_SETTINGS ?= tools/e8_pnr_settings.tcl
E8_LIMITS = signoff/$(NAME).limits.toml
E8_THREADS ?= 4
export E8_ENGINE_LEF E8_ENGINE_VIEWS E8_ENGINE_CLOCK E8_PNR_SETTINGS

$(E8_PNR_SETTINGS):
	@echo "$@ is missing: the router's own settings for the top stand in tools/"; exit 1

$(E8_ENGINE_NETLIST) $(E8_ENGINE_LEF) $(E8_ENGINE_GDS) $(E8_ENGINE_CHAINS) $(E8_ENGINE_CLOCK) $(E8_ENGINE_LIBERTY):
	@echo "$@ is missing: build the engine first (make ... DERIVATIVE=$(DERIVATIVE) LEVEL=engine)"; exit 1

# FLOORPLAN FIT
# Outline, engine and macro places, channels and bus loads from both levels'
# netlists; the fit fails if the plan does not fit within the die limit.
E8_SETTINGS := flow/e8/settings.tcl $(LAYOUT_SETTINGS)
E8_FIT_INPUTS := $(LAYOUT_NETLIST) $(E8_ENGINE_NETLIST) $(E8_ENGINE_LEF) $(E8_PIN_PLAN) $(E8_LIMITS) $(E8_SETTINGS) \
  flow/engine/settings.tcl flow/e8/floorplan_fit.py flow/e8/floorplan_picture.py
E8_FIT_PICTURE ?= $(LAYOUT_DIR)/floorplan_fit.png

$(LAYOUT_HASH)/fit: $(E8_FIT_INPUTS) layout-force
	$(call input_hash,$@,$(E8_FIT_INPUTS))

$(LAYOUT_DIR)/floorplan.json $(LAYOUT_DIR)/floorplan_plan.tcl &: $(LAYOUT_HASH)/fit
	python3 flow/e8/floorplan_fit.py --netlist $(LAYOUT_NETLIST) --engine-netlist $(E8_ENGINE_NETLIST) \
	  --engine-lef $(E8_ENGINE_LEF) --pin-plan $(E8_PIN_PLAN) --limits $(E8_LIMITS) --json $(LAYOUT_DIR)/floorplan.json \
	  --tcl $(LAYOUT_DIR)/floorplan_plan.tcl > $(LAYOUT_DIR)/floorplan_fit.txt; status=$$?; \
	  cat $(LAYOUT_DIR)/floorplan_fit.txt; exit $$status
	$${PYTHON_EXE:-python3} flow/e8/floorplan_picture.py --plan $(LAYOUT_DIR)/floorplan.json \
	  --pin-plan $(E8_PIN_PLAN) --out $(E8_FIT_PICTURE)

e8-floorplan-fit: $(LAYOUT_DIR)/floorplan.json

# The bad case turns the engine square and its memory side away from the
# spine; the fit must fail on both. It sizes the engine from the plan alone,
# since the abstract's size would hide the square aspect. It then fits the
# top synthesized with release 1.3's memory port, which merges every
# engine's requests at the middle of the spine: the spine count must fail.
E8_FIT_BAD = $(LAYOUT_DIR)/fit_bad
E8_MERGED_PORT_RTL = $(patsubst $(E8_SRC)/rtl/mem_port.sv,$(E8_FIT_BAD)/rtl/mem_port.sv,$(RTL_FILES))

$(E8_FIT_BAD)/rtl/mem_port.sv: rtl/mem_port.sv
	@mkdir -p $(@D) && cp $< $@

e8-floorplan-fit-bad: $(LAYOUT_NETLIST) $(E8_ENGINE_NETLIST) $(E8_ENGINE_LEF) $(E8_FIT_BAD)/rtl/mem_port.sv
	@mkdir -p $(E8_FIT_BAD)
	@python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); plan["aspect"] = 1.0; \
	  plan["groups"].update({"memory_read": "west", "memory_write": "west"}); json.dump(plan, open(sys.argv[2], "w"))' \
	  $(E8_PIN_PLAN) $(E8_FIT_BAD)/pin_plan.json
	@python3 flow/e8/floorplan_fit.py --netlist $(LAYOUT_NETLIST) --engine-netlist $(E8_ENGINE_NETLIST) \
	  --pin-plan $(E8_FIT_BAD)/pin_plan.json --limits $(E8_LIMITS) --json $(E8_FIT_BAD)/floorplan.json \
	  --tcl $(E8_FIT_BAD)/floorplan_plan.tcl > $(E8_FIT_BAD)/fit.log 2>&1; status=$$?; \
	  grep -h '^FAIL' $(E8_FIT_BAD)/fit.log | head -5; \
	  if [ $$status -ne 1 ]; then echo "e8-floorplan-fit-bad: expected exit 1, got $$status"; exit 1; fi; \
	  grep -q '^FAIL engine rows' $(E8_FIT_BAD)/fit.log \
	    || { echo "e8-floorplan-fit-bad: square engine not refused"; exit 1; }; \
	  grep -q '^FAIL memory_read of' $(E8_FIT_BAD)/fit.log \
	    || { echo "e8-floorplan-fit-bad: memory side not refused"; exit 1; }
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(E8_FIT_BAD)/synth RTL_FILES="$(E8_MERGED_PORT_RTL)" > $(E8_FIT_BAD)/synth.log 2>&1 \
	  || { tail -20 $(E8_FIT_BAD)/synth.log; echo "e8-floorplan-fit-bad: synthesis with release 1.3's memory port failed"; exit 1; }
	@python3 flow/e8/floorplan_fit.py --netlist $(E8_FIT_BAD)/synth/$(TOP).v --engine-netlist $(E8_ENGINE_NETLIST) \
	  --engine-lef $(E8_ENGINE_LEF) --pin-plan $(E8_PIN_PLAN) --limits $(E8_LIMITS) --json $(E8_FIT_BAD)/merged.json \
	  --tcl $(E8_FIT_BAD)/merged_plan.tcl > $(E8_FIT_BAD)/merged.log 2>&1; status=$$?; \
	  grep -h '^FAIL row' $(E8_FIT_BAD)/merged.log | head -5; \
	  if [ $$status -ne 1 ]; then echo "e8-floorplan-fit-bad: merged port, expected exit 1, got $$status"; exit 1; fi; \
	  grep -q '^FAIL row [0-9]* memory spine' $(E8_FIT_BAD)/merged.log \
	    || { echo "e8-floorplan-fit-bad: release 1.3's memory port passed the spine count"; exit 1; }; \
	  echo "e8-floorplan-fit-bad: failed as expected"

.PHONY: e8-floorplan-fit e8-floorplan-fit-bad

# FLOORPLAN
E8_FLOORPLAN_INPUTS := $(LAYOUT_DIR)/floorplan.json $(LAYOUT_DIR)/floorplan_plan.tcl $(E8_ENGINE_LEF) \
  $(E8_SETTINGS) flow/pins.py flow/e8/floorplan.tcl
$(LAYOUT_HASH)/floorplan: $(E8_FLOORPLAN_INPUTS) layout-force
	$(call input_hash,$@,$(E8_FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/1_floorplan.def: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_HASH)/floorplan
	python3 flow/pins.py --netlist $(LAYOUT_NETLIST) --floorplan $(LAYOUT_DIR)/floorplan.json \
	  --tcl $(LAYOUT_DIR)/pins_plan.tcl
	$(call run_pnr,flow/e8/floorplan.tcl,$(LAYOUT_DIR)/floorplan.log)

# FLOORPLAN PICTURE
E8_FLOORPLAN_PICTURE ?= $(LAYOUT_DIR)/floorplan.png
e8-floorplan-picture: $(LAYOUT_DIR)/1_floorplan.def $(E8_ENGINE_LEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE=$(E8_FLOORPLAN_PICTURE) openroad -no_splash -exit -threads $(E8_THREADS) \
	  -log $(LAYOUT_DIR)/floorplan_picture.log flow/e8/floorplan_view.tcl > /dev/null

.PHONY: e8-floorplan-picture

# POWER GRID
E8_PDN_INPUTS := $(LAYOUT_DIR)/1_floorplan.odb $(E8_SETTINGS) flow/e8/pdn.tcl
$(LAYOUT_HASH)/pdn: $(E8_PDN_INPUTS) layout-force
	$(call input_hash,$@,$(E8_PDN_INPUTS))

$(LAYOUT_DIR)/2_pdn.odb: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_HASH)/pdn
	$(call run_pnr,flow/e8/pdn.tcl,$(LAYOUT_DIR)/pdn.log)

# SCAN SWAP
# The base's swap serves as it is: it takes the top's flops and leaves the
# engines, which are blocks.
E8_SCAN_SWAP_INPUTS := $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SETTINGS) flow/scan_swap.tcl
$(LAYOUT_HASH)/scan_swap: $(E8_SCAN_SWAP_INPUTS) layout-force
	$(call input_hash,$@,$(E8_SCAN_SWAP_INPUTS))

$(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/scan_swap.json &: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/scan_swap.json &: $(LAYOUT_HASH)/scan_swap
	$(call run_pnr,flow/scan_swap.tcl,$(LAYOUT_DIR)/scan_swap.log)

# GLOBAL PLACEMENT
E8_SDC := $(wildcard constraints/*.sdc)
E8_GLOBAL_PLACE_INPUTS := $(LAYOUT_DIR)/3_scan_swap.odb $(E8_SDC) $(E8_ENGINE_VIEWS)/engine_func_ss.lib $(E8_SETTINGS) \
  $(E8_PNR_SETTINGS) flow/e8/global_place.tcl
$(LAYOUT_HASH)/global_place: $(E8_GLOBAL_PLACE_INPUTS) layout-force
	$(call input_hash,$@,$(E8_GLOBAL_PLACE_INPUTS))

$(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/scan_places.tsv &: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/scan_places.tsv &: $(LAYOUT_HASH)/global_place
	$(call run_pnr,flow/e8/global_place.tcl,$(LAYOUT_DIR)/global_place.log)

# SPARE CELLS
# The base's rule and scripts: a cluster on every 20 um square that has room
# outside the SRAMs, the engines and the channels. The spare flops join the
# chains.
E8_SPARES_INPUTS := $(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/scan_places.tsv \
  $(LAYOUT_DIR)/floorplan.json $(LAYOUT_SETTINGS) flow/spares.py flow/spares.tcl
$(LAYOUT_HASH)/spares: $(E8_SPARES_INPUTS) layout-force
	$(call input_hash,$@,$(E8_SPARES_INPUTS))

$(LAYOUT_DIR)/4_spares.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_places_all.tsv &: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/4_spares.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_places_all.tsv &: $(LAYOUT_HASH)/spares
	$(call run_pnr,flow/spares.tcl,$(LAYOUT_DIR)/spares.log)
	cat $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/spare_flops.tsv > $(LAYOUT_DIR)/scan_cells_all.tsv
	cat $(LAYOUT_DIR)/scan_places.tsv $(LAYOUT_DIR)/spare_flop_places.tsv > $(LAYOUT_DIR)/scan_places_all.tsv

# SCAN STITCH
# Chain c starts with segment c mod 4 of engine c / 4 and goes on through the
# top's flops in placement order.
E8_STITCH_INPUTS := $(LAYOUT_DIR)/4_spares.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_places_all.tsv \
  $(LAYOUT_DIR)/floorplan.json $(E8_ENGINE_CHAINS) $(E8_SETTINGS) flow/e8/scan_chains.py flow/e8/scan_stitch.tcl
$(LAYOUT_HASH)/stitch: $(E8_STITCH_INPUTS) layout-force
	$(call input_hash,$@,$(E8_STITCH_INPUTS))

$(LAYOUT_DIR)/5_stitch.odb $(LAYOUT_DIR)/scan_chains_placed.txt &: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/5_stitch.odb $(LAYOUT_DIR)/scan_chains_placed.txt &: $(LAYOUT_HASH)/stitch
	python3 flow/e8/scan_chains.py --cells $(LAYOUT_DIR)/scan_cells_all.tsv --places $(LAYOUT_DIR)/scan_places_all.tsv \
	  --floorplan $(LAYOUT_DIR)/floorplan.json --engine-chains $(E8_ENGINE_CHAINS) \
	  --chains $(LAYOUT_DIR)/scan_chains_placed.txt
	$(call run_pnr,flow/e8/scan_stitch.tcl,$(LAYOUT_DIR)/scan_stitch.log)

# DETAILED PLACEMENT AND REPAIR
E8_PLACE_INPUTS := $(LAYOUT_DIR)/5_stitch.odb $(E8_SDC) $(E8_ENGINE_VIEWS)/engine_func_ss.lib $(E8_SETTINGS) \
  flow/e8/place.tcl
$(LAYOUT_HASH)/place: $(E8_PLACE_INPUTS) layout-force
	$(call input_hash,$@,$(E8_PLACE_INPUTS))

$(LAYOUT_DIR)/6_placed.odb $(LAYOUT_DIR)/marlin_cas_placed.def $(LAYOUT_DIR)/marlin_cas_scan.v \
  $(LAYOUT_DIR)/place.json &: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/6_placed.odb $(LAYOUT_DIR)/marlin_cas_placed.def $(LAYOUT_DIR)/marlin_cas_scan.v \
  $(LAYOUT_DIR)/place.json &: $(LAYOUT_HASH)/place
	$(call run_pnr,flow/e8/place.tcl,$(LAYOUT_DIR)/place.log)

# CLOCK TREE AND REPAIR
# The partition's routed clock report gives the latency that each engine's
# tap leads the top's registers by.
$(LAYOUT_DIR)/engine_clock.tcl: $(E8_ENGINE_CLOCK) flow/e8/engine_clock.py
	python3 flow/e8/engine_clock.py --report $(E8_ENGINE_CLOCK) --tcl $@

E8_CTS_INPUTS := $(LAYOUT_DIR)/6_placed.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_chains_placed.txt \
  $(LAYOUT_DIR)/floorplan.json $(LAYOUT_DIR)/engine_clock.tcl $(E8_ENGINE_CHAINS) $(E8_ENGINE_LIBERTY) $(E8_SDC) \
  $(E8_SETTINGS) flow/e8/cts.tcl flow/e8/clock_arrival.tcl flow/scan_order.tcl flow/e8/scan_chains.py \
  flow/e8/clock_report.tcl
$(LAYOUT_HASH)/cts: $(E8_CTS_INPUTS) layout-force
	$(call input_hash,$@,$(E8_CTS_INPUTS))

$(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/cts.json $(LAYOUT_DIR)/cts_clock.json &: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/cts.json $(LAYOUT_DIR)/cts_clock.json &: $(LAYOUT_HASH)/cts
	E8_ENGINE_CHAINS=$(E8_ENGINE_CHAINS) $(call run_pnr,flow/e8/cts.tcl,$(LAYOUT_DIR)/cts.log)
	@grep -h "^engine taps" $(LAYOUT_DIR)/cts.log | tail -1
	-CLOCK_REPORT_DB=$(LAYOUT_DIR)/7_cts.odb CLOCK_REPORT_PARASITICS=placement CLOCK_REPORT_JSON=$(LAYOUT_DIR)/cts_clock.json \
	  $(call run_pnr,flow/e8/clock_report.tcl,$(LAYOUT_DIR)/cts_clock.log)
	@grep -hE "^(func|shift|capture|bist) " $(LAYOUT_DIR)/cts_clock.log

# ROUTING
# Detailed routing starts only if global routing leaves no overflow and
# setup nearly met; the script stops between the two otherwise, unless
# E8_ROUTE_TRIAL=1 asks for a trial past the gate. It takes more threads
# than the other stages where memory allows.
E8_ROUTE_THREADS ?= 8
E8_ROUTE_TRIAL ?= 0
export E8_ROUTE_TRIAL
E8_ROUTE_INPUTS := $(LAYOUT_DIR)/7_cts.odb $(E8_ENGINE_LIBERTY) $(E8_SDC) $(E8_SETTINGS) flow/e8/route.tcl
$(LAYOUT_HASH)/route: $(E8_ROUTE_INPUTS) layout-force
	@mkdir -p $(@D) && echo "trial $(E8_ROUTE_TRIAL)" > $@.trial
	$(call input_hash,$@,$(E8_ROUTE_INPUTS) $@.trial)

$(LAYOUT_DIR)/8_grt.odb $(LAYOUT_DIR)/8_grt.def $(LAYOUT_DIR)/route.guide $(LAYOUT_DIR)/9_route.odb \
  $(LAYOUT_DIR)/grt.json $(LAYOUT_DIR)/route.json &: PNR_THREADS = $(E8_ROUTE_THREADS)
$(LAYOUT_DIR)/8_grt.odb $(LAYOUT_DIR)/8_grt.def $(LAYOUT_DIR)/route.guide $(LAYOUT_DIR)/9_route.odb \
  $(LAYOUT_DIR)/grt.json $(LAYOUT_DIR)/route.json &: $(LAYOUT_HASH)/route
	$(call run_pnr,flow/e8/route.tcl,$(LAYOUT_DIR)/route.log)

# FILL, VIEWS AND PARASITICS
E8_FINAL_INPUTS := $(LAYOUT_DIR)/9_route.odb $(E8_ENGINE_LIBERTY) $(E8_SDC) $(E8_SETTINGS) flow/e8/final.tcl
$(LAYOUT_HASH)/final: $(E8_FINAL_INPUTS) layout-force
	$(call input_hash,$@,$(E8_FINAL_INPUTS))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef \
  $(LAYOUT_DIR)/final.json &: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef \
  $(LAYOUT_DIR)/final.json &: $(LAYOUT_HASH)/final
	$(call run_pnr,flow/e8/final.tcl,$(LAYOUT_DIR)/final.log)

# GDS
# The kit's cells and the engine partition's own GDS. The layout.mk rule for
# final.gds streams the kit's cells alone, so the top's GDS has a name of its
# own.
E8_GDS = $(LAYOUT_DIR)/$(NAME).gds
E8_GDS_INPUTS := $(LAYOUT_DIR)/final.def $(E8_ENGINE_LEF) $(E8_ENGINE_GDS) $(E8_SETTINGS) flow/e8/gds.py
$(LAYOUT_HASH)/e8_gds: $(E8_GDS_INPUTS) layout-force
	$(call input_hash,$@,$(E8_GDS_INPUTS))

$(E8_GDS): $(LAYOUT_HASH)/e8_gds
	python3 flow/e8/gds.py --def $(LAYOUT_DIR)/final.def --top $(TOP) --engine-lef $(E8_ENGINE_LEF) \
	  --engine-gds $(E8_ENGINE_GDS) --out $@

e8-gds: $(E8_GDS)

# CLOCK INSERTION DELAY
# The routed tree at SS on extracted parasitics, in every mode: the top's
# sinks, each engine's lead and the insertion delay counted to the engines'
# latest registers. The bad case sets a limit of 100 ps, which must fail.
E8_CLOCK_REPORT_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/engine_clock.tcl \
  $(E8_ENGINE_LIBERTY) $(E8_SDC) $(E8_SETTINGS) flow/e8/clock_report.tcl flow/e8/clock_arrival.tcl
$(LAYOUT_HASH)/e8_clock_report: $(E8_CLOCK_REPORT_INPUTS) layout-force
	$(call input_hash,$@,$(E8_CLOCK_REPORT_INPUTS))

$(LAYOUT_DIR)/top_clock.json: PNR_THREADS = $(E8_THREADS)
$(LAYOUT_DIR)/top_clock.json: $(LAYOUT_HASH)/e8_clock_report
	CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/final.spef CLOCK_REPORT_JSON=$@ \
	  $(call run_pnr,flow/e8/clock_report.tcl,$(LAYOUT_DIR)/top_clock.log)
	@grep -hE "^(func|shift|capture|bist) " $(LAYOUT_DIR)/top_clock.log

e8-clock-report: $(LAYOUT_DIR)/top_clock.json

e8-clock-report-bad: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/engine_clock.tcl
	@CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/final.spef \
	  CLOCK_REPORT_JSON=$(LAYOUT_DIR)/top_clock_bad.json CLOCK_REPORT_LIMIT=100 \
	  $(PNR) -threads $(E8_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/top_clock_bad.log flow/e8/clock_report.tcl \
	  > /dev/null; status=$$?; grep -h "insertion delay" $(LAYOUT_DIR)/top_clock_bad.log; \
	  if [ $$status -eq 0 ]; then echo "e8-clock-report-bad: a limit of 100 ps passed"; exit 1; fi; \
	  grep -q '"pass": false' $(LAYOUT_DIR)/top_clock_bad.json || { echo "e8-clock-report-bad: no failure recorded"; exit 1; }; \
	  echo "e8-clock-report-bad: failed as expected"

# PICTURES
# The placement with the top's cells coloured by unit and the engines named,
# the routed layout without its supply wires, and the use of routing tracks
# by the final global routes (the guides' nets over the free tracks of each
# gcell, which counts more than the router's own overflow).
E8_PLACEMENT_PICTURE ?= $(LAYOUT_DIR)/placement.png
E8_LAYOUT_PICTURE ?= $(LAYOUT_DIR)/layout.png
E8_CONGESTION_PICTURE ?= $(LAYOUT_DIR)/congestion.png

$(E8_PLACEMENT_PICTURE): $(LAYOUT_DIR)/marlin_cas_placed.def $(E8_ENGINE_LEF) flow/e8/placement_picture.py
	$${PYTHON_EXE:-python3} flow/e8/placement_picture.py --def $(LAYOUT_DIR)/marlin_cas_placed.def --engine-lef $(E8_ENGINE_LEF) \
	  --title "$(NAME) top placement, $(CLK_PERIOD_PS) ps clock" --out $@

$(E8_LAYOUT_PICTURE): $(LAYOUT_DIR)/final.def $(E8_ENGINE_LEF) flow/e8/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE=$@ openroad -no_splash -exit -threads $(E8_THREADS) \
	  -log $(LAYOUT_DIR)/picture.log flow/e8/picture.tcl > /dev/null

$(E8_CONGESTION_PICTURE): $(LAYOUT_DIR)/route.guide $(LAYOUT_DIR)/8_grt.def $(E8_ENGINE_LEF) flow/e8/congestion_picture.py
	$${PYTHON_EXE:-python3} flow/e8/congestion_picture.py --guides $(LAYOUT_DIR)/route.guide --def $(LAYOUT_DIR)/8_grt.def \
	  --engine-lef $(E8_ENGINE_LEF) --title "$(NAME) global routes after repair" --out $@

e8-pictures: $(E8_PLACEMENT_PICTURE) $(E8_LAYOUT_PICTURE) $(E8_CONGESTION_PICTURE)

.PHONY: e8-gds e8-clock-report e8-clock-report-bad e8-pictures

# ROUTING IN CI
# Until the top first routes, CI runs the routing stage as far as it goes
# and judges its figures against signoff/pending (keys e8_route_*). The
# placed netlist is proved against the RTL with the engines as black boxes.
e8-route-ci: PNR_THREADS = $(E8_ROUTE_THREADS)
e8-route-ci: $(LAYOUT_DIR)/7_cts.odb $(E8_ENGINE_LIBERTY) $(E8_PNR_SETTINGS)
	E8_ROUTE_CI=1 $(call run_pnr,flow/e8/route.tcl,$(LAYOUT_DIR)/route_ci.log)
	python3 flow/route_gate.py --layout $(LAYOUT_DIR) --pending signoff/pending --unfinished --prefix e8_

LEVEL_CI_ROUTE = layout-cts e8-route-ci
LEVEL_CI_CHECKS = e8-floorplan-fit-bad hier-equivalence-top HIER_TOP_NETLIST=$(LAYOUT_DIR)/marlin_cas_scan.v

.PHONY: e8-route-ci

endif
