ifeq ($(DERIVATIVE)$(LEVEL),e8engine)

# SYNTHESIS
# The engine alone, with the base's recipe. It has the core clock only, so
# there are no crossings to leave to layout.
SYNTH_SDC = constraints/engine/func.sdc
SYNTH_FREE_CROSSINGS = 0
SYNTH_INPUTS += $(DESIGN_FILE) $(wildcard constraints/engine/*.sdc)

# LAYOUT
# The engine's stages read their own settings, which take the kit's from the
# base. The pin plan, shared with the top's floorplan, gives the box's aspect
# and the edge of each interface group.
LAYOUT_SDC = constraints/engine/func.sdc
ENGINE_SDC := $(wildcard constraints/engine/*.sdc)
ENGINE_SETTINGS := flow/engine/settings.tcl $(LAYOUT_SETTINGS)
ENGINE_PIN_PLAN ?= flow/engine/pin_plan.json
ENGINE_PLACED_DEF = $(LAYOUT_DIR)/engine_placed.def
PLACED_DEF = $(ENGINE_PLACED_DEF)

# PICTURE
# The routed engine without its supply straps
ENGINE_PICTURE ?= doc/layout_e8_engine.png
engine-picture: $(LAYOUT_DIR)/final.def flow/engine/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE=$(ENGINE_PICTURE) openroad -no_splash -exit -threads 4 \
	  -log $(LAYOUT_DIR)/picture.log flow/engine/picture.tcl > /dev/null

.PHONY: engine-picture

# SIGN-OFF OF THE LEVEL
# The engine's clock report and views are its own, and its checks across
# the levels run with the top's.
LEVEL_REPORTS = engine-clock-report engine-views
LEVEL_PATH_REPORTS =
OWN_CHECKS = engine-clock-report-bad layout-spare-check layout-spare-check-bad hier-equivalence-engine hier-equivalence-bad
LEVEL_CI_ROUTE = layout-final $(LEVEL_REPORTS) route-gate
LEVEL_CI_CHECKS = engine-clock-report-bad layout-spare-check layout-spare-check-bad layout-gds \
  hier-equivalence-engine hier-equivalence-bad

# FLOORPLAN
ENGINE_FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(ENGINE_PIN_PLAN) $(ENGINE_SETTINGS) flow/engine/floorplan.py \
  flow/engine/pins.py flow/engine/floorplan.tcl
$(LAYOUT_HASH)/floorplan: $(ENGINE_FLOORPLAN_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/floorplan.json &: $(LAYOUT_HASH)/floorplan
	python3 flow/engine/floorplan.py --netlist $(LAYOUT_NETLIST) --pin-plan $(ENGINE_PIN_PLAN) \
	  --json $(LAYOUT_DIR)/floorplan.json --tcl $(LAYOUT_DIR)/floorplan_plan.tcl
	python3 flow/engine/pins.py --netlist $(LAYOUT_NETLIST) --floorplan $(LAYOUT_DIR)/floorplan.json \
	  --tcl $(LAYOUT_DIR)/pins_plan.tcl
	$(call run_pnr,flow/engine/floorplan.tcl,$(LAYOUT_DIR)/floorplan.log)

# POWER GRID
ENGINE_PDN_INPUTS := $(LAYOUT_DIR)/1_floorplan.odb $(ENGINE_SETTINGS) flow/engine/pdn.tcl
$(LAYOUT_HASH)/pdn: $(ENGINE_PDN_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_PDN_INPUTS))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_HASH)/pdn
	$(call run_pnr,flow/engine/pdn.tcl,$(LAYOUT_DIR)/pdn.log)

# SCAN SWAP
# The base's swap serves as it is: the engine's flops are all on clk.
ENGINE_SCAN_SWAP_INPUTS := $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SETTINGS) flow/scan_swap.tcl
$(LAYOUT_HASH)/scan_swap: $(ENGINE_SCAN_SWAP_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_SCAN_SWAP_INPUTS))

$(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/scan_swap.json &: $(LAYOUT_HASH)/scan_swap
	$(call run_pnr,flow/scan_swap.tcl,$(LAYOUT_DIR)/scan_swap.log)

# GLOBAL PLACEMENT
ENGINE_GLOBAL_PLACE_INPUTS := $(LAYOUT_DIR)/3_scan_swap.odb $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/engine/global_place.tcl
$(LAYOUT_HASH)/global_place: $(ENGINE_GLOBAL_PLACE_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_GLOBAL_PLACE_INPUTS))

$(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/scan_places.tsv &: $(LAYOUT_HASH)/global_place
	$(call run_pnr,flow/engine/global_place.tcl,$(LAYOUT_DIR)/global_place.log)

# SPARE CELLS
# The spare flops join the segments, so the stitch reads the scan flops with them.
ENGINE_SPARES_INPUTS := $(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/scan_places.tsv \
  $(LAYOUT_DIR)/floorplan.json $(ENGINE_SETTINGS) flow/engine/spares.py flow/engine/spares.tcl
$(LAYOUT_HASH)/spares: $(ENGINE_SPARES_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_SPARES_INPUTS))

$(LAYOUT_DIR)/4_spares.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_places_all.tsv &: $(LAYOUT_HASH)/spares
	$(call run_pnr,flow/engine/spares.tcl,$(LAYOUT_DIR)/spares.log)
	cat $(LAYOUT_DIR)/scan_cells.tsv $(LAYOUT_DIR)/spare_flops.tsv > $(LAYOUT_DIR)/scan_cells_all.tsv
	cat $(LAYOUT_DIR)/scan_places.tsv $(LAYOUT_DIR)/spare_flop_places.tsv > $(LAYOUT_DIR)/scan_places_all.tsv

# SCAN STITCH
ENGINE_STITCH_INPUTS := $(LAYOUT_DIR)/4_spares.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_places_all.tsv \
  $(LAYOUT_DIR)/floorplan.json $(ENGINE_SETTINGS) flow/engine/scan_chains.py flow/engine/scan_stitch.tcl
$(LAYOUT_HASH)/stitch: $(ENGINE_STITCH_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_STITCH_INPUTS))

$(LAYOUT_DIR)/5_stitch.odb $(LAYOUT_DIR)/scan_chains_placed.txt &: $(LAYOUT_HASH)/stitch
	python3 flow/engine/scan_chains.py --cells $(LAYOUT_DIR)/scan_cells_all.tsv --places $(LAYOUT_DIR)/scan_places_all.tsv \
	  --floorplan $(LAYOUT_DIR)/floorplan.json --chains $(LAYOUT_DIR)/scan_chains_placed.txt
	$(call run_pnr,flow/engine/scan_stitch.tcl,$(LAYOUT_DIR)/scan_stitch.log)

# DETAILED PLACEMENT AND REPAIR
ENGINE_PLACE_INPUTS := $(LAYOUT_DIR)/5_stitch.odb $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/engine/place.tcl
$(LAYOUT_HASH)/place: $(ENGINE_PLACE_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_PLACE_INPUTS))

$(LAYOUT_DIR)/6_placed.odb $(ENGINE_PLACED_DEF) $(LAYOUT_DIR)/engine_scan.v $(LAYOUT_DIR)/place.json &: $(LAYOUT_HASH)/place
	$(call run_pnr,flow/engine/place.tcl,$(LAYOUT_DIR)/place.log)

# CLOCK TREE AND REPAIR
# The tree's latency is held to the target at SS on estimated wires here, and
# on extracted ones once routed (engine-clock-report).
ENGINE_CTS_INPUTS := $(LAYOUT_DIR)/6_placed.odb $(LAYOUT_DIR)/scan_cells_all.tsv $(LAYOUT_DIR)/scan_chains_placed.txt \
  $(LAYOUT_DIR)/floorplan.json $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/engine/cts.tcl flow/engine/scan_order.tcl \
  flow/scan_order.tcl flow/engine/scan_chains.py flow/engine/clock_report.tcl
$(LAYOUT_HASH)/cts: $(ENGINE_CTS_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_CTS_INPUTS))

$(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/cts.json $(LAYOUT_DIR)/cts_clock.json &: $(LAYOUT_HASH)/cts
	$(call run_pnr,flow/engine/cts.tcl,$(LAYOUT_DIR)/cts.log)
	CLOCK_REPORT_DB=$(LAYOUT_DIR)/7_cts.odb CLOCK_REPORT_PARASITICS=placement CLOCK_REPORT_JSON=$(LAYOUT_DIR)/cts_clock.json \
	  $(call run_pnr,flow/engine/clock_report.tcl,$(LAYOUT_DIR)/cts_clock.log)
	@grep -h "sinks .* insertion" $(LAYOUT_DIR)/cts_clock.log

# ROUTING
# Detailed routing starts only if global routing leaves no overflow and
# setup nearly met; the script stops between the two otherwise.
ENGINE_ROUTE_INPUTS := $(LAYOUT_DIR)/7_cts.odb $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/engine/route.tcl
$(LAYOUT_HASH)/route: $(ENGINE_ROUTE_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_ROUTE_INPUTS))

$(LAYOUT_DIR)/8_grt.odb $(LAYOUT_DIR)/9_route.odb $(LAYOUT_DIR)/grt.json $(LAYOUT_DIR)/route.json &: $(LAYOUT_HASH)/route
	$(call run_pnr,flow/engine/route.tcl,$(LAYOUT_DIR)/route.log)

# FILL, DATABASE AND PARASITICS
ENGINE_FINAL_INPUTS := $(LAYOUT_DIR)/9_route.odb $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/engine/final.tcl
$(LAYOUT_HASH)/final: $(ENGINE_FINAL_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_FINAL_INPUTS))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef \
  $(LAYOUT_DIR)/final.json &: $(LAYOUT_HASH)/final
	$(call run_pnr,flow/engine/final.tcl,$(LAYOUT_DIR)/final.log)

# CLOCK LATENCY
# The routed tree at SS on extracted parasitics, in every mode, held to the
# latency target that the top's taps lead by. The bad case asks for a target
# of 50 ps, which the tree must miss.
ENGINE_CLOCK_REPORT_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(ENGINE_SDC) $(ENGINE_SETTINGS) \
  flow/engine/clock_report.tcl
$(LAYOUT_HASH)/engine_clock_report: $(ENGINE_CLOCK_REPORT_INPUTS) layout-force
	$(call input_hash,$@,$(ENGINE_CLOCK_REPORT_INPUTS))

$(LAYOUT_DIR)/engine_clock.json: $(LAYOUT_HASH)/engine_clock_report
	CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/final.spef CLOCK_REPORT_JSON=$@ \
	  $(call run_pnr,flow/engine/clock_report.tcl,$(LAYOUT_DIR)/engine_clock.log)
	@grep -h "sinks .* insertion" $(LAYOUT_DIR)/engine_clock.log

engine-clock-report: $(LAYOUT_DIR)/engine_clock.json

engine-clock-report-bad: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	@CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb CLOCK_REPORT_PARASITICS=$(LAYOUT_DIR)/final.spef \
	  CLOCK_REPORT_JSON=$(LAYOUT_DIR)/engine_clock_bad.json CLOCK_REPORT_TARGET=50 \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/engine_clock_bad.log flow/engine/clock_report.tcl \
	  > /dev/null; status=$$?; grep -h "sinks .* insertion" $(LAYOUT_DIR)/engine_clock_bad.log; \
	  if [ $$status -eq 0 ]; then echo "engine-clock-report-bad: a target of 50 ps passed"; exit 1; fi; \
	  grep -q '"pass": false' $(LAYOUT_DIR)/engine_clock_bad.json || { echo "engine-clock-report-bad: no failure recorded"; exit 1; }; \
	  echo "engine-clock-report-bad: failed as expected"

# HAND-OFF VIEWS
# What the top places and times: the abstract, a Liberty view of every mode
# at each corner, the constraints of each mode, the netlist, GDS, parasitics
# and scan segments. They stand apart from the base's views folder, whose
# rules read the base's constraints.
ENGINE_VIEWS_DIR = $(GRADE_BUILD)/views
ENGINE_VIEWS_WORK = $(GRADE_BUILD)/views_work
ENGINE_VIEWS_CORNERS = ss tt ff
ENGINE_VIEWS_MODES = func shift capture bist
ENGINE_VIEWS_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(ENGINE_SETTINGS) flow/engine/views.tcl
ENGINE_VIEWS_LIBERTY := $(foreach mode,$(ENGINE_VIEWS_MODES),$(foreach corner,$(ENGINE_VIEWS_CORNERS),\
  $(ENGINE_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
ENGINE_VIEWS_ABSTRACT := $(ENGINE_VIEWS_DIR)/$(TOP).lef $(foreach mode,$(ENGINE_VIEWS_MODES),$(ENGINE_VIEWS_DIR)/$(TOP)_$(mode).sdc)
ENGINE_VIEWS_COLLECTED := $(ENGINE_VIEWS_DIR)/$(TOP).v $(ENGINE_VIEWS_DIR)/$(TOP).gds $(ENGINE_VIEWS_DIR)/$(TOP).spef \
  $(ENGINE_VIEWS_DIR)/$(TOP)_scan_chains.txt
ENGINE_VIEWS := $(ENGINE_VIEWS_ABSTRACT) $(ENGINE_VIEWS_LIBERTY) $(ENGINE_VIEWS_COLLECTED)

engine-views: $(ENGINE_VIEWS)

# Four threads a session, so that sessions can run side by side
$(ENGINE_VIEWS_DIR)/%: private PNR_THREADS = 4

# A timing model counts the clock port's driving cell into every arc, so the
# Liberty views are written from a copy of the constraints without drivers.
ENGINE_FREE_SDC = $(ENGINE_VIEWS_WORK)/sdc
$(ENGINE_FREE_SDC)/copied: $(ENGINE_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	for file in $(ENGINE_SDC); do grep -v '^[[:space:]]*set_driving_cell' $$file > $(@D)/$$(basename $$file); done
	! grep -n set_driving_cell $(@D)/*.sdc
	touch $@

# The stem is MODE_CORNER; mode and corner names hold no underscore.
$(ENGINE_VIEWS_LIBERTY): $(ENGINE_VIEWS_DIR)/$(TOP)_%.lib: $(ENGINE_VIEWS_INPUTS) $(ENGINE_FREE_SDC)/copied
	@mkdir -p $(@D) $(ENGINE_VIEWS_WORK)
	LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(@D) VIEWS_WRITE=timing VIEWS_MODES=$(firstword $(subst _, ,$*)) \
	  VIEWS_CORNER=$(lastword $(subst _, ,$*)) VIEWS_SDC_DIR=$(ENGINE_FREE_SDC) VIEWS_SPEF=$(LAYOUT_DIR)/final.spef \
	  $(call run_pnr,flow/engine/views.tcl,$(ENGINE_VIEWS_WORK)/timing_$*.log)

# The mode constraints are written with the clocks propagated, so that the
# port delays name their reference registers.
$(ENGINE_VIEWS_ABSTRACT) &: $(ENGINE_VIEWS_INPUTS) $(ENGINE_SDC)
	@mkdir -p $(ENGINE_VIEWS_DIR) $(ENGINE_VIEWS_WORK)
	LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(ENGINE_VIEWS_DIR) VIEWS_WRITE=abstract VIEWS_MODES="$(ENGINE_VIEWS_MODES)" \
	  VIEWS_CORNER=ss VIEWS_SDC_DIR=constraints/engine VIEWS_SPEF=$(LAYOUT_DIR)/final.spef \
	  $(call run_pnr,flow/engine/views.tcl,$(ENGINE_VIEWS_WORK)/abstract.log)

$(ENGINE_VIEWS_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ENGINE_VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ENGINE_VIEWS_DIR)/$(TOP).spef: $(LAYOUT_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(ENGINE_VIEWS_DIR)/$(TOP)_scan_chains.txt: $(LAYOUT_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: engine-clock-report engine-clock-report-bad engine-views

# SIGN-OFF ENTRIES
# The feed points of the supply pins and the port budgets, printed for the
# engine's sign-off configuration.
engine-sources: $(LAYOUT_DIR)/final.def
	python3 flow/engine/sources.py --def $<

engine-port-limits: constraints/engine/ports.sdc
	python3 flow/engine/port_limits.py --sdc $<

.PHONY: engine-sources engine-port-limits

endif
