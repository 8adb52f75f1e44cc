# TWO-LEVEL CHECKS
# The derivative's checks across the top marlin_cas_e8 and the partition
# engine that it places eight times. Sign-off's parasitics of a level take
# the place of its layout's once a sign-off run of the level exists. With
# HIER_ENGINES=0 and HIER_TOP_LAYOUT naming a flat layout, the checks run on
# that layout alone.
HIER_TOP_NAME ?= marlin_cas_e8
HIER_ENGINE_NAME ?= marlin_cas_e8_engine
HIER_TOP_LAYOUT ?= $(BUILD)/$(HIER_TOP_NAME)/layout
HIER_ENGINE_LAYOUT ?= $(BUILD)/$(HIER_ENGINE_NAME)/layout
HIER_DIR ?= $(BUILD)/$(HIER_TOP_NAME)/hier
HIER_TOP_MODULE = marlin_cas
HIER_ENGINE_MODULE = engine
HIER_ENGINES ?= 8
HIER_SDC_DIR ?= constraints
HIER_CLK_PERIOD_PS = 909
HIER_THREADS = 4

HIER_TOP_NETLIST = $(HIER_TOP_LAYOUT)/final.v
HIER_ENGINE_NETLIST = $(if $(filter 0,$(HIER_ENGINES)),,$(HIER_ENGINE_LAYOUT)/final.v)
HIER_TOP_CHAINS = $(HIER_TOP_LAYOUT)/scan_chains.txt
HIER_ENGINE_CHAINS = $(HIER_ENGINE_LAYOUT)/scan_chains.txt

# $(call hier_spef,NAME,LAYOUT,CORNER): sign-off's parasitics of the corner, or the layout's
hier_spef = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(3).spef) $(2)/final.spef)

# $(call hier_env,CORNER)
hier_env = HIER_TOP=$(HIER_TOP_MODULE) HIER_ENGINE_MODULE=$(HIER_ENGINE_MODULE) HIER_ENGINES=$(HIER_ENGINES) \
  HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_ENGINE_NETLIST=$(HIER_ENGINE_NETLIST) \
  HIER_TOP_SPEF=$(call hier_spef,$(HIER_TOP_NAME),$(HIER_TOP_LAYOUT),$(call hier_upper,$(1))) \
  HIER_ENGINE_SPEF=$(call hier_spef,$(HIER_ENGINE_NAME),$(HIER_ENGINE_LAYOUT),$(call hier_upper,$(1))) \
  HIER_SDC_DIR=$(HIER_SDC_DIR) HIER_LIBERTY_DIR=$(HIER_LIBERTY_DIR) HIER_CORNER=$(1) CLK_PERIOD_PS=$(HIER_CLK_PERIOD_PS)
hier_upper = $(subst s,S,$(subst f,F,$(1)))

# The levels are read as they stand and never made from here, since their
# layouts belong to their own flows; a missing file fails the check.
HIER_NETLISTS = $(HIER_ENGINE_NETLIST) $(HIER_TOP_NETLIST)
HIER_LAYOUT_FILES = $(HIER_NETLISTS) $(HIER_TOP_LAYOUT)/final.spef \
  $(if $(HIER_ENGINE_NETLIST),$(HIER_ENGINE_LAYOUT)/final.spef)

hier-netlists hier-layouts:
	@for file in $(if $(filter hier-netlists,$@),$(HIER_NETLISTS),$(HIER_LAYOUT_FILES)); do \
	  test -f $$file || { echo "no $$file: the level is not laid out"; exit 1; }; \
	done

# CLOCK GATE VIEWS
# The kit's clock gates pass the rising clock edge only under a condition
# on their enables, so registers behind a gate held open by case analysis
# would go untimed. The copies drop that condition, as sign-off's do.
HIER_LIBERTY_DIR = $(HIER_DIR)/liberty
HIER_GATE_LIBS = $(foreach corner,SS FF,$(foreach flavour,LVT SLVT RVT,asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(HIER_LIBERTY_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$//' $< > $@.new
	@! grep -q 'when : "(ENA) + (!ENA \* SE)"' $@.new
	@mv $@.new $@

hier-liberty: $(addprefix $(HIER_LIBERTY_DIR)/,$(HIER_GATE_LIBS))

# FLAT TIMING
# Both levels flat in one session a corner, every mode, with each mode's
# constraints as sign-off reads them. Fails on negative setup or hold slack
# at SS or FF, on an unconstrained endpoint, and on an engine boundary
# without a timed path. The bad case shortens the functional clk period to
# HIER_BAD_PERIOD and must fail on setup.
HIER_CORNERS = ss ff
HIER_TIMING_DIR = $(HIER_DIR)/timing
HIER_BAD_PERIOD = 700

hier-flat-timing hier-flat-timing-bad hier-clock hier-clock-bad: PNR_THREADS = $(HIER_THREADS)
hier-flat-timing-bad: HIER_TIMING_BAD = HIER_BAD_PERIOD=$(HIER_BAD_PERIOD)

# $(call hier_timing_run,CORNER,FOLDER)
define hier_timing_run
@echo "flat timing at $(1), log $(2)/flat_timing_$(1).log"
@env $(call hier_env,$(1)) HIER_TIMING_DIR=$(2) $(HIER_TIMING_BAD) $(call run_pnr,flow/hier/flat_timing.tcl,$(2)/flat_timing_$(1).log)

endef

hier-flat-timing: hier-layouts hier-liberty
	@mkdir -p $(HIER_TIMING_DIR)
	$(foreach corner,$(HIER_CORNERS),$(call hier_timing_run,$(corner),$(HIER_TIMING_DIR)))
	@python3 flow/hier/check_timing.py --dir $(HIER_TIMING_DIR) $(addprefix --corner ,$(HIER_CORNERS)) \
	  > $(HIER_TIMING_DIR)/summary.txt; status=$$?; cat $(HIER_TIMING_DIR)/summary.txt; exit $$status

hier-flat-timing-bad: hier-layouts hier-liberty
	@mkdir -p $(HIER_TIMING_DIR)/bad
	$(call hier_timing_run,ss,$(HIER_TIMING_DIR)/bad)
	@python3 flow/hier/check_timing.py --dir $(HIER_TIMING_DIR)/bad --corner ss > $(HIER_TIMING_DIR)/bad/summary.txt; \
	  status=$$?; grep -h '^FAIL' $(HIER_TIMING_DIR)/bad/summary.txt; \
	  if [ $$status -ne 1 ]; then echo "hier-flat-timing-bad: expected exit 1, got $$status"; exit 1; fi; \
	  grep -q '^FAIL setup/func/ss' $(HIER_TIMING_DIR)/bad/summary.txt \
	    || { echo "hier-flat-timing-bad: no setup failure in func"; exit 1; }; \
	  echo "hier-flat-timing-bad: a clk period of $(HIER_BAD_PERIOD) ps failed as expected"

# CLOCK INSERTION AND SKEW
# clk from its port to every register of both levels and the macros' clock
# pins, at SS in every mode; the bad case sets a limit of 100 ps.
HIER_CLOCK_DIR = $(HIER_DIR)/clock

hier-clock: hier-layouts hier-liberty
	@mkdir -p $(HIER_CLOCK_DIR)
	@env $(call hier_env,ss) HIER_CLOCK_JSON=$(HIER_CLOCK_DIR)/clock.json \
	  $(call run_pnr,flow/hier/clock_report.tcl,$(HIER_CLOCK_DIR)/clock.log); status=$$?; \
	  grep -hE '^(func|shift|capture|bist) ' $(HIER_CLOCK_DIR)/clock.log; exit $$status

hier-clock-bad: hier-layouts hier-liberty
	@mkdir -p $(HIER_CLOCK_DIR)
	@if ( env $(call hier_env,ss) HIER_CLOCK_JSON=$(HIER_CLOCK_DIR)/clock_bad.json HIER_CLOCK_LIMIT=100 \
	    $(call run_pnr,flow/hier/clock_report.tcl,$(HIER_CLOCK_DIR)/clock_bad.log) > /dev/null ); then \
	  echo "hier-clock-bad: a limit of 100 ps passed"; exit 1; fi; \
	  grep -h "insertion delay" $(HIER_CLOCK_DIR)/clock_bad.log; \
	  grep -q '"pass": false' $(HIER_CLOCK_DIR)/clock_bad.json || { echo "hier-clock-bad: no failure recorded"; exit 1; }; \
	  echo "hier-clock-bad: failed as expected"

.PHONY: hier-netlists hier-layouts hier-liberty hier-flat-timing hier-flat-timing-bad hier-clock hier-clock-bad

# TARGETS ACROSS THE LEVELS
# SLVT share over the top's cells and eight times the engine's, utilization
# of the top's core with the engines' cells and taps in place of their
# boxes, and the length of each chain, its engine segment and the top's
# flops together. The bad case swaps every cell of copies of both DEFs to
# SLVT and must fail on it.
HIER_TOP_SETTINGS ?= $(firstword $(wildcard flow/e8/settings.tcl) flow/settings.tcl)
HIER_TARGETS_DIR = $(HIER_DIR)/targets

# $(call hier_targets_run,TOP_DEF,ENGINE_DEF)
hier_targets_run = python3 flow/hier/check_level_targets.py --settings $(HIER_TOP_SETTINGS) \
  --top-def $(1) --top-chains $(HIER_TOP_CHAINS) --engines $(HIER_ENGINES) \
  --engine-module $(HIER_ENGINE_MODULE) \
  $(if $(HIER_ENGINE_NETLIST),--engine-def $(2) --engine-chains $(HIER_ENGINE_CHAINS))

hier-targets:
	$(call hier_targets_run,$(HIER_TOP_LAYOUT)/final.def,$(HIER_ENGINE_LAYOUT)/final.def)

hier-targets-bad:
	@mkdir -p $(HIER_TARGETS_DIR)
	@sed -E 's/(_ASAP7_75t)_(L|R) /\1_SL /' $(HIER_TOP_LAYOUT)/final.def > $(HIER_TARGETS_DIR)/top_bad.def
	@$(if $(HIER_ENGINE_NETLIST),sed -E 's/(_ASAP7_75t)_(L|R) /\1_SL /' $(HIER_ENGINE_LAYOUT)/final.def > $(HIER_TARGETS_DIR)/engine_bad.def)
	@$(call hier_targets_run,$(HIER_TARGETS_DIR)/top_bad.def,$(HIER_TARGETS_DIR)/engine_bad.def) \
	  > $(HIER_TARGETS_DIR)/bad.log 2>&1; status=$$?; rm -f $(HIER_TARGETS_DIR)/*_bad.def; \
	  grep -h '^FAIL' $(HIER_TARGETS_DIR)/bad.log; \
	  if [ $$status -ne 1 ]; then echo "hier-targets-bad: expected exit 1, got $$status"; exit 1; fi; \
	  grep -q '^FAIL slvt' $(HIER_TARGETS_DIR)/bad.log || { echo "hier-targets-bad: SLVT share not reported"; exit 1; }; \
	  echo "hier-targets-bad: failed as expected"

.PHONY: hier-targets hier-targets-bad

# SCAN SHIFT THROUGH BOTH LEVELS
# The 32 chains, each through its engine segment and the top's flops, on
# the engine's and the top's routed netlists in one simulation, with the
# bench, patterns and checks of the flat block's scan shift. The chain file
# of both levels is written from the top's and the engine's. The bad case
# swaps two flops of one chain and drops one of another in that file, and
# cuts the scan input of a top flop on a third in a copy of the top's
# netlist; the check must fail on exactly these three chains.
HIER_SIM_DIR = $(HIER_DIR)/sim
HIER_SIM_CELLS = $(foreach flavour,R L SL,$(HIER_SIM_DIR)/cells/cells_$(flavour).v)
HIER_SCAN_MODELS = $(HIER_SIM_CELLS) $(SCAN_SHIFT_OWN_MODELS) $(wildcard model/macros/*.v)
HIER_SCAN_CHAINS = $(HIER_SIM_DIR)/scan_chains.txt
hier_scan_flags = --extra $(SCAN_SHIFT_EXTRA) --snapshots $(SCAN_SHIFT_SNAPSHOTS) --seed $(SCAN_SHIFT_SEED)

$(HIER_SIM_CELLS) &: flow/scan_shift.py $(SCAN_SHIFT_OWN_MODELS)
	python3 flow/scan_shift.py models --kit $(SCAN_SHIFT_KIT_MODELS) --own $(SCAN_SHIFT_OWN_MODELS) \
	  --out-dir $(HIER_SIM_DIR)/cells

# $(call hier_scan_run,TOP_NETLIST,CHAINS,RUN_DIR)
# The check runs after any simulator failure too, and fails then.
define hier_scan_run
rm -rf $(3) && mkdir -p $(3) && \
python3 flow/hier/scan_shift.py bench --chains $(2) --out-dir $(3) $(hier_scan_flags) || exit 2; \
start=$$(date +%s); \
$(call hier_sim,scan_shift_tb,$(HIER_SCAN_MODELS) $(HIER_ENGINE_NETLIST) $(1) tb/scan_shift_tb.sv,+pattern=$(3)/pattern.hex $$(cat $(3)/plusargs.txt),$(3)/sim.log,$(3)); \
status=$$?; \
echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, log $(3)/sim.log"; \
python3 flow/hier/scan_shift.py check --chains $(2) --top-netlist $(1) \
  $(if $(HIER_ENGINE_NETLIST),--engine-netlist $(HIER_ENGINE_NETLIST)) --engine-module $(HIER_ENGINE_MODULE) \
  --engines $(HIER_ENGINES) --log $(3)/sim.log $(hier_scan_flags) --simulator-status $$status > $(3)/check.log; \
result=$$?; \
cat $(3)/check.log; \
exit $$result
endef

hier-scan-chains: hier-netlists
	python3 flow/hier/scan_shift.py merge --top-chains $(HIER_TOP_CHAINS) \
	  $(if $(HIER_ENGINE_NETLIST),--engine-chains $(HIER_ENGINE_CHAINS)) --top-netlist $(HIER_TOP_NETLIST) \
	  --engine-module $(HIER_ENGINE_MODULE) --engines $(HIER_ENGINES) --out $(HIER_SCAN_CHAINS)

hier-scan-shift: hier-scan-chains $(HIER_SIM_CELLS)
	@$(call hier_scan_run,$(HIER_TOP_NETLIST),$(HIER_SCAN_CHAINS),$(HIER_SIM_DIR)/scan)

HIER_SCAN_BAD_DIR = $(HIER_SIM_DIR)/scan_bad

hier-scan-shift-bad: hier-scan-chains $(HIER_SIM_CELLS)
	rm -rf $(HIER_SCAN_BAD_DIR)
	python3 flow/hier/scan_shift.py bad --chains $(HIER_SCAN_CHAINS) --top-netlist $(HIER_TOP_NETLIST) \
	  --out-dir $(HIER_SCAN_BAD_DIR)/layout --swap 9 --drop 17 --cut 31
	@if ( $(call hier_scan_run,$(HIER_SCAN_BAD_DIR)/layout/final.v,$(HIER_SCAN_BAD_DIR)/layout/scan_chains.txt,$(HIER_SCAN_BAD_DIR)/run) ); then \
	  echo "hier-scan-shift-bad: the check passed on broken inputs"; exit 1; \
	fi
	@failed=$$(awk '$$1 == "chain" && $$NF != "pass" && / FAIL: / { printf "%s ", $$2 }' $(HIER_SCAN_BAD_DIR)/run/check.log); \
	broken=$$(cat $(HIER_SCAN_BAD_DIR)/layout/broken_chains.txt); \
	if [ "$$failed" = "$$broken " ] && tail -n 1 $(HIER_SCAN_BAD_DIR)/run/check.log | grep -qx 'SCAN FAIL'; then \
	  echo "hier-scan-shift-bad: failed as it must, on chains $$broken"; \
	else \
	  echo "hier-scan-shift-bad: failing chains '$$failed', expected '$$broken'"; exit 1; \
	fi

# BIST THROUGH BOTH LEVELS
# March C- on the 17 macros through the TAP, with the flat block's gate-level
# bench, on both routed netlists in one simulation. The bad case plants the
# flat block's stuck-at fault (lock bank 6, word 200, bit 33 at 0), which
# must fail that macro alone, at that address.
HIER_BIST_DIR = $(HIER_SIM_DIR)/bist
HIER_BIST_CELL_DIR = $(HIER_BIST_DIR)/cells
HIER_BIST_SOURCES = $(BIST_SIM_KIT_MODELS)/*_RVT_*.v $(HIER_BIST_CELL_DIR)/*.v $(BIST_SIM_MACROS) \
  $(HIER_ENGINE_NETLIST) $(HIER_TOP_NETLIST) $(BIST_SIM_BENCH)

# $(call hier_bist_run,LOG,PLUSARGS)
define hier_bist_run
@mkdir -p $(HIER_BIST_DIR)
@python3 flow/cell_flavours.py --models $(BIST_SIM_KIT_MODELS) --out $(HIER_BIST_CELL_DIR) \
	--flavour L --flavour SL > $(HIER_BIST_DIR)/cells.log || { cat $(HIER_BIST_DIR)/cells.log; echo "BIST FAIL"; exit 1; }
@start=$$(date +%s); \
$(call hier_sim,bist_gate_tb,$(HIER_BIST_SOURCES),$(2),$(1)); \
echo $$? > $(1).status; \
echo "simulator exit $$(cat $(1).status) after $$(( $$(date +%s) - start )) s"
endef

hier-bist-sim: hier-netlists
	$(call hier_bist_run,$(HIER_BIST_DIR)/bist.log,)
	@grep -E '^(fault|macro|check failed|BIST)' $(HIER_BIST_DIR)/bist.log || true
	@awk -v status=$$(cat $(HIER_BIST_DIR)/bist.log.status) ' \
		$$1 == "macro" { lines++; if ($$11 == "pass") passed++ } \
		/^check failed/ { problems++ } \
		/^BIST PASS$$/ { verdict = 1 } \
		END { exit !(status == 0 && lines == 17 && passed == 17 && !problems && verdict) }' \
		$(HIER_BIST_DIR)/bist.log || { echo "hier-bist-sim failed: $(HIER_BIST_DIR)/bist.log"; exit 1; }

hier-bist-sim-bad: hier-netlists
	$(call hier_bist_run,$(HIER_BIST_DIR)/bist_bad.log,+fault_macro=$(BIST_FAULT_MACRO) \
		+fault_address=$(BIST_FAULT_ADDRESS) +fault_bit=$(BIST_FAULT_BIT) +fault_value=$(BIST_FAULT_VALUE))
	@grep -E '^(fault|macro|check failed|BIST)' $(HIER_BIST_DIR)/bist_bad.log || true
	@awk -v status=$$(cat $(HIER_BIST_DIR)/bist_bad.log.status) -v macro=$(BIST_FAULT_MACRO) \
		-v address=$(BIST_FAULT_ADDRESS) ' \
		$$1 == "macro" { lines++; \
			if ($$2 == macro) found = $$4 == 1 && $$6 == 1 && $$8 == address && $$11 == "FAIL"; \
			else if ($$11 == "pass") passed++ } \
		/^check failed/ { problems++ } \
		/^BIST FAIL$$/ { verdict = 1 } \
		END { exit !(status == 1 && lines == 17 && found && passed == 16 && !problems && verdict) }' \
		$(HIER_BIST_DIR)/bist_bad.log || { echo "hier-bist-sim-bad failed: $(HIER_BIST_DIR)/bist_bad.log"; exit 1; }
	@echo "hier-bist-sim-bad: the fault in macro $(BIST_FAULT_MACRO) was found at address $(BIST_FAULT_ADDRESS), the other macros pass"

.PHONY: hier-scan-chains hier-scan-shift hier-scan-shift-bad hier-bist-sim hier-bist-sim-bad

# EQUIVALENCE OF EACH LEVEL
# The engine's routed netlist against module engine of the derivative's
# copy, and the top's against the copy's top with the engine as a black
# box, each with its own synthesis hints. The bad case swaps the data and
# scan inputs of one engine register in a copy of the engine's netlist and
# must fail the proof.
HIER_EQUIVALENCE_DIR = $(HIER_DIR)/equivalence
HIER_ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("e8/design_e8_engine.json"))["files"]))')
HIER_TOP_CLOCKS = clk pclk tck
HIER_TOP_HINTS ?= $(BUILD)/$(HIER_TOP_NAME)/synth/stages
HIER_ENGINE_HINTS ?= $(BUILD)/$(HIER_ENGINE_NAME)/synth/stages

hier-equivalence: hier-equivalence-engine hier-equivalence-top

hier-equivalence-engine: $(E8_APPLIED)
	@test -f $(HIER_ENGINE_NETLIST) || { echo "no $(HIER_ENGINE_NETLIST): the engine is not laid out"; exit 1; }
	$(call hier_equivalence,$(HIER_EQUIVALENCE_DIR)/engine,$(HIER_ENGINE_MODULE),$(HIER_ENGINE_RTL),$(HIER_ENGINE_NETLIST),$(HIER_ENGINE_HINTS),clk,)

hier-equivalence-top: hier-netlists $(E8_APPLIED)
	$(call hier_equivalence,$(HIER_EQUIVALENCE_DIR)/top,$(HIER_TOP_MODULE),$(E8_RTL_FILES),$(HIER_TOP_NETLIST),$(HIER_TOP_HINTS),$(HIER_TOP_CLOCKS),$(HIER_ENGINE_MODULE))

HIER_EQUIVALENCE_BAD_DIR = $(HIER_EQUIVALENCE_DIR)/engine_bad

hier-equivalence-bad: $(E8_APPLIED)
	@test -f $(HIER_ENGINE_NETLIST) || { echo "no $(HIER_ENGINE_NETLIST): the engine is not laid out"; exit 1; }
	@mkdir -p $(HIER_EQUIVALENCE_BAD_DIR)
	python3 flow/hier/netlist_fault.py --netlist $(HIER_ENGINE_NETLIST) --out $(HIER_EQUIVALENCE_BAD_DIR)/engine_bad.v \
	  > $(HIER_EQUIVALENCE_BAD_DIR)/fault.txt
	@cat $(HIER_EQUIVALENCE_BAD_DIR)/fault.txt
	@if ( $(call hier_equivalence,$(HIER_EQUIVALENCE_BAD_DIR),$(HIER_ENGINE_MODULE),$(HIER_ENGINE_RTL),$(HIER_EQUIVALENCE_BAD_DIR)/engine_bad.v,$(HIER_ENGINE_HINTS),clk,) ); then \
	  echo "hier-equivalence-bad: the faulty netlist was proved equal"; exit 1; fi
	@$(call hier_equivalence_differs,$(HIER_EQUIVALENCE_BAD_DIR)) \
	  || { echo "hier-equivalence-bad: no difference found, the proof only ended"; exit 1; }
	@echo "hier-equivalence-bad: the faulty netlist was found not equivalent, as expected"

.PHONY: hier-equivalence hier-equivalence-engine hier-equivalence-top hier-equivalence-bad

# ALL TWO-LEVEL CHECKS
# One at a time, since each timing session holds both levels flat.
HIER_CHECKS = hier-flat-timing hier-flat-timing-bad hier-clock hier-clock-bad hier-targets hier-targets-bad \
  hier-scan-shift hier-scan-shift-bad hier-bist-sim hier-bist-sim-bad hier-equivalence hier-equivalence-bad

hier-checks: $(HIER_CHECKS)

.NOTPARALLEL: hier-checks
.PHONY: hier-checks
