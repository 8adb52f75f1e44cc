ifeq ($(DERIVATIVE)$(LEVEL),e8top)

# SYNTHESIS
# The top is built around the hardened engine, which stays a black box.
SYNTH_BLACKBOX = engine
SYNTH_INPUTS += $(DESIGN_FILE)

# PARTITION
# The engine is built first; the top reads its netlist for the fit and its
# abstract for the layout.
E8_ENGINE_BUILD = $(BUILD)/$(BASE_NAME)_$(DERIVATIVE)_engine
E8_ENGINE_NETLIST ?= $(E8_ENGINE_BUILD)/synth/engine.v
E8_ENGINE_LEF ?= $(E8_ENGINE_BUILD)/views/engine.lef
E8_PIN_PLAN ?= flow/engine/pin_plan.json
E8_LIMITS = signoff/$(NAME).limits.toml
E8_THREADS ?= 4
export E8_ENGINE_LEF

$(E8_ENGINE_NETLIST) $(E8_ENGINE_LEF):
	@echo "$@ is missing: build the engine first (make ... DERIVATIVE=$(DERIVATIVE) LEVEL=engine)"; exit 1

# FLOORPLAN FIT
# Outline, engine and macro places, channels and bus loads from both levels'
# netlists; the fit fails if the plan does not fit within the die limit.
E8_SETTINGS := flow/e8/settings.tcl $(LAYOUT_SETTINGS)
E8_FIT_INPUTS := $(LAYOUT_NETLIST) $(E8_ENGINE_NETLIST) $(E8_PIN_PLAN) $(E8_LIMITS) $(E8_SETTINGS) \
  flow/engine/settings.tcl flow/e8/floorplan_fit.py flow/e8/floorplan_picture.py
E8_FIT_PICTURE ?= $(LAYOUT_DIR)/floorplan_fit.png

$(LAYOUT_HASH)/fit: $(E8_FIT_INPUTS) layout-force
	$(call input_hash,$@,$(E8_FIT_INPUTS))

$(LAYOUT_DIR)/floorplan.json $(LAYOUT_DIR)/floorplan_plan.tcl &: $(LAYOUT_HASH)/fit
	python3 flow/e8/floorplan_fit.py --netlist $(LAYOUT_NETLIST) --engine-netlist $(E8_ENGINE_NETLIST) \
	  --pin-plan $(E8_PIN_PLAN) --limits $(E8_LIMITS) --json $(LAYOUT_DIR)/floorplan.json \
	  --tcl $(LAYOUT_DIR)/floorplan_plan.tcl > $(LAYOUT_DIR)/floorplan_fit.txt; status=$$?; \
	  cat $(LAYOUT_DIR)/floorplan_fit.txt; exit $$status
	$${PYTHON_EXE:-python3} flow/e8/floorplan_picture.py --plan $(LAYOUT_DIR)/floorplan.json \
	  --pin-plan $(E8_PIN_PLAN) --out $(E8_FIT_PICTURE)

e8-floorplan-fit: $(LAYOUT_DIR)/floorplan.json

# The bad case turns the engine square and its memory side away from the
# spine; the fit must fail on both.
e8-floorplan-fit-bad: $(LAYOUT_NETLIST) $(E8_ENGINE_NETLIST)
	@mkdir -p $(LAYOUT_DIR)/fit_bad
	@python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); plan["aspect"] = 1.0; \
	  plan["groups"].update({"memory_read": "west", "memory_write": "west"}); json.dump(plan, open(sys.argv[2], "w"))' \
	  $(E8_PIN_PLAN) $(LAYOUT_DIR)/fit_bad/pin_plan.json
	@python3 flow/e8/floorplan_fit.py --netlist $(LAYOUT_NETLIST) --engine-netlist $(E8_ENGINE_NETLIST) \
	  --pin-plan $(LAYOUT_DIR)/fit_bad/pin_plan.json --limits $(E8_LIMITS) --json $(LAYOUT_DIR)/fit_bad/floorplan.json \
	  --tcl $(LAYOUT_DIR)/fit_bad/floorplan_plan.tcl > $(LAYOUT_DIR)/fit_bad/fit.log 2>&1; status=$$?; \
	  grep -h '^FAIL' $(LAYOUT_DIR)/fit_bad/fit.log | head -5; \
	  if [ $$status -ne 1 ]; then echo "e8-floorplan-fit-bad: expected exit 1, got $$status"; exit 1; fi; \
	  grep -q '^FAIL engine rows' $(LAYOUT_DIR)/fit_bad/fit.log \
	    || { echo "e8-floorplan-fit-bad: square engine not refused"; exit 1; }; \
	  grep -q '^FAIL memory_read of' $(LAYOUT_DIR)/fit_bad/fit.log \
	    || { echo "e8-floorplan-fit-bad: memory side not refused"; exit 1; }; \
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

endif
