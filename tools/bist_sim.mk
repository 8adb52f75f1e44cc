# GATE-LEVEL BIST
# March C- on each of the 17 macros of the routed netlist, launched and read
# through the TAP. The simulator runs the netlist in four states from an
# unknown start, without timing, and finishes in seconds.
BIST_SIM_DIR = $(GRADE_BUILD)/bistsim
BIST_SIM_NETLIST = $(LAYOUT_DIR)/final.v
BIST_SIM_CELL_DIR = $(BIST_SIM_DIR)/cells
BIST_SIM_KIT_MODELS = $(KIT_DIR)/verilog/stdcell
BIST_SIM_BENCH = tb/bist_gate_tb.sv
BIST_SIM_MACROS = $(wildcard model/macros/*.v)
BIST_SIM_SEED ?= 1
BIST_SIM_WALL_S = 600

# Stuck-at fault of the bad case: lock bank 6, word 200, bit 33 stuck at 0
BIST_FAULT_MACRO = 6
BIST_FAULT_ADDRESS = 200
BIST_FAULT_BIT = 33
BIST_FAULT_VALUE = 0

# $(call run_bist_sim,LOG,PLUSARGS)
define run_bist_sim
@mkdir -p $(BIST_SIM_DIR)
@test -f $(BIST_SIM_NETLIST) || { echo "BIST FAIL: no netlist $(BIST_SIM_NETLIST)"; exit 1; }
@python3 flow/cell_flavours.py --models $(BIST_SIM_KIT_MODELS) --out $(BIST_SIM_CELL_DIR) \
	--flavour L --flavour SL > $(BIST_SIM_DIR)/cells.log || { cat $(BIST_SIM_DIR)/cells.log; echo "BIST FAIL"; exit 1; }
@start=$$(date +%s.%N); \
timeout $(BIST_SIM_WALL_S) $(SIM) sim -nospecify --timescale 1ns/1ps --top bist_gate_tb \
	--seed $(BIST_SIM_SEED) --threads $(TOOL_THREADS) \
	$(BIST_SIM_KIT_MODELS)/*_RVT_*.v $(BIST_SIM_CELL_DIR)/*.v $(BIST_SIM_MACROS) \
	$(BIST_SIM_NETLIST) $(BIST_SIM_BENCH) $(2) > $(1) 2>&1; \
echo $$? > $(1).status; \
printf 'simulator exit %s after %.1f s\n' $$(cat $(1).status) $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

# Passes on exit 0 with BIST PASS and 17 passing macros.
bist-sim:
	$(call run_bist_sim,$(BIST_SIM_DIR)/bist.log,)
	@grep -E '^(fault|macro|check failed|BIST)' $(BIST_SIM_DIR)/bist.log || true
	@awk -v status=$$(cat $(BIST_SIM_DIR)/bist.log.status) ' \
		$$1 == "macro" { lines++; if ($$11 == "pass") passed++ } \
		/^check failed/ { problems++ } \
		/^BIST PASS$$/ { verdict = 1 } \
		END { exit !(status == 0 && lines == 17 && passed == 17 && !problems && verdict) }' \
		$(BIST_SIM_DIR)/bist.log || { echo "bist-sim failed: $(BIST_SIM_DIR)/bist.log"; exit 1; }

# Passes only when the planted fault makes the run fail, on exactly that
# macro and at that address, with the other 16 macros passing.
bist-sim-bad:
	$(call run_bist_sim,$(BIST_SIM_DIR)/bist_bad.log,+fault_macro=$(BIST_FAULT_MACRO) \
		+fault_address=$(BIST_FAULT_ADDRESS) +fault_bit=$(BIST_FAULT_BIT) +fault_value=$(BIST_FAULT_VALUE))
	@grep -E '^(fault|macro|check failed|BIST)' $(BIST_SIM_DIR)/bist_bad.log || true
	@awk -v status=$$(cat $(BIST_SIM_DIR)/bist_bad.log.status) -v macro=$(BIST_FAULT_MACRO) \
		-v address=$(BIST_FAULT_ADDRESS) ' \
		$$1 == "macro" { lines++; \
			if ($$2 == macro) found = $$4 == 1 && $$6 == 1 && $$8 == address && $$11 == "FAIL"; \
			else if ($$11 == "pass") passed++ } \
		/^check failed/ { problems++ } \
		/^BIST FAIL$$/ { verdict = 1 } \
		END { exit !(status == 1 && lines == 17 && found && passed == 16 && !problems && verdict) }' \
		$(BIST_SIM_DIR)/bist_bad.log || { echo "bist-sim-bad failed: $(BIST_SIM_DIR)/bist_bad.log"; exit 1; }
	@echo "bist-sim-bad: the fault in macro $(BIST_FAULT_MACRO) was found at address $(BIST_FAULT_ADDRESS), the other macros pass"

.PHONY: bist-sim bist-sim-bad
