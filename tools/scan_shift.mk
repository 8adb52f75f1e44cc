# SCAN SHIFT
# The routed netlist runs from X with the kit's cell models, renamed for each
# threshold flavour, and without specify blocks.
SCAN_SHIFT_DIR = $(GRADE_BUILD)/scanshift
SCAN_SHIFT_NETLIST = $(LAYOUT_DIR)/final.v
SCAN_SHIFT_CHAINS = $(LAYOUT_DIR)/scan_chains.txt
SCAN_SHIFT_EXTRA = 128
SCAN_SHIFT_SNAPSHOTS = 32
SCAN_SHIFT_SEED = 1

SCAN_SHIFT_KIT_MODELS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT_DIR)/verilog/stdcell/empty.v
SCAN_SHIFT_OWN_MODELS = $(wildcard model/cells/*.v)
SCAN_SHIFT_CELLS = $(foreach flavour,R L SL,$(SCAN_SHIFT_DIR)/cells/cells_$(flavour).v)
SCAN_SHIFT_MODELS = $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_OWN_MODELS) $(wildcard model/macros/*.v)

$(SCAN_SHIFT_CELLS) &: flow/scan_shift.py $(SCAN_SHIFT_OWN_MODELS)
	python3 flow/scan_shift.py models --kit $(SCAN_SHIFT_KIT_MODELS) --own $(SCAN_SHIFT_OWN_MODELS) \
	  --out-dir $(SCAN_SHIFT_DIR)/cells

# $(call scan_shift_run,NETLIST,CHAINS,RUN_DIR)
# The check runs after any simulator failure too, and fails then.
define scan_shift_run
rm -rf $(3) && \
python3 flow/scan_shift.py bench --chains $(2) --out-dir $(3) --extra $(SCAN_SHIFT_EXTRA) \
  --snapshots $(SCAN_SHIFT_SNAPSHOTS) --seed $(SCAN_SHIFT_SEED) || exit 2; \
start=$$(date +%s); \
$(SIM) sim -nospecify --timescale 1ns/1ps --top scan_shift_tb --threads $(TOOL_THREADS) \
  --build-threads $(TOOL_THREADS) +incdir+$(3) $(SCAN_SHIFT_MODELS) $(1) tb/scan_shift_tb.sv \
  +pattern=$(3)/pattern.hex $$(cat $(3)/plusargs.txt) > $(3)/sim.log 2>&1; \
status=$$?; \
echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, log $(3)/sim.log"; \
python3 flow/scan_shift.py check --chains $(2) --netlist $(1) --log $(3)/sim.log --extra $(SCAN_SHIFT_EXTRA) \
  --snapshots $(SCAN_SHIFT_SNAPSHOTS) --seed $(SCAN_SHIFT_SEED) --simulator-status $$status > $(3)/check.log; \
result=$$?; \
cat $(3)/check.log; \
exit $$result
endef

scan-shift: $(SCAN_SHIFT_CELLS)
	@$(call scan_shift_run,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_CHAINS),$(SCAN_SHIFT_DIR)/run)

# BAD CASE
# One chain with two flops swapped and one with a flop dropped in the chain
# file, and one scan input cut in the netlist. The check must fail on exactly
# these three chains.
SCAN_SHIFT_BAD_DIR = $(SCAN_SHIFT_DIR)/bad

scan-shift-bad: $(SCAN_SHIFT_CELLS)
	rm -rf $(SCAN_SHIFT_BAD_DIR)
	python3 flow/scan_shift.py bad --chains $(SCAN_SHIFT_CHAINS) --netlist $(SCAN_SHIFT_NETLIST) \
	  --out-dir $(SCAN_SHIFT_BAD_DIR)/layout --swap 9 --drop 17 --cut 31
	@if ( $(call scan_shift_run,$(SCAN_SHIFT_BAD_DIR)/layout/final.v,$(SCAN_SHIFT_BAD_DIR)/layout/scan_chains.txt,$(SCAN_SHIFT_BAD_DIR)/run) ); then \
	  echo "scan-shift-bad: the check passed on broken inputs"; exit 1; \
	fi
	@failed=$$(awk '$$1 == "chain" && $$NF != "pass" && / FAIL: / { printf "%s ", $$2 }' $(SCAN_SHIFT_BAD_DIR)/run/check.log); \
	broken=$$(cat $(SCAN_SHIFT_BAD_DIR)/layout/broken_chains.txt); \
	if [ "$$failed" = "$$broken " ] && tail -n 1 $(SCAN_SHIFT_BAD_DIR)/run/check.log | grep -qx 'SCAN FAIL'; then \
	  echo "scan-shift-bad: failed as it must, on chains $$broken"; \
	else \
	  echo "scan-shift-bad: failing chains '$$failed', expected '$$broken'"; exit 1; \
	fi

.PHONY: scan-shift scan-shift-bad
