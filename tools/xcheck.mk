# CONTROL OUTPUT X CHECK
# The simulator starts every register unknown, and the bench counts every edge
# at which a control output is unknown after its reset, or not 0 in reset.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_TOP = control_x_tb
XCHECK_BENCH = tb/control_x_tb.sv
XCHECK_SEED = 1

# $(call xcheck_run,RTL_FILES,RUN_DIR)
# The summary is checked only after a clean exit, so a simulator error fails.
define xcheck_run
rm -rf $(2) && mkdir -p $(2); \
start=$$(date +%s); \
$(SIM) sim --timescale 1ns/1ps --top $(XCHECK_TOP) --seed $(XCHECK_SEED) --threads $(TOOL_THREADS) \
  --build-threads $(TOOL_THREADS) $(1) $(SIM_MODELS) $(XCHECK_BENCH) > $(2)/sim.log 2>&1; \
status=$$?; \
echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, log $(2)/sim.log"; \
grep -E '^(output|sequence|run ended|first) ' $(2)/sim.log; \
grep -xE 'CONTROL X (PASS|FAIL)' $(2)/sim.log || echo "CONTROL X FAIL (no summary)"; \
[ $$status -eq 0 ] && grep -qx 'CONTROL X PASS' $(2)/sim.log && ! grep -q 'CONTROL X FAIL' $(2)/sim.log
endef

xcheck: $(RTL_FILES) $(SIM_MODELS) $(XCHECK_BENCH)
	@$(call xcheck_run,$(RTL_FILES),$(XCHECK_DIR)/run)

# BAD CASE
# The reset of the register behind mem_arvalid is removed in a copy of the
# memory port, and the check must fail on that output.
XCHECK_BAD_DIR = $(XCHECK_DIR)/bad
XCHECK_BAD_SOURCE = rtl/mem_port.sv
XCHECK_BAD_REGISTER = mem_arvalid
XCHECK_BAD_RTL = $(XCHECK_BAD_DIR)/rtl/$(notdir $(XCHECK_BAD_SOURCE))
XCHECK_BAD_FILES = $(patsubst $(XCHECK_BAD_SOURCE),$(XCHECK_BAD_RTL),$(RTL_FILES))

xcheck-bad: $(RTL_FILES) $(SIM_MODELS) $(XCHECK_BENCH) tb/make_bad_rtl.py
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(dir $(XCHECK_BAD_RTL))
	@if [ "$(filter $(XCHECK_BAD_SOURCE),$(RTL_FILES))" != "$(XCHECK_BAD_SOURCE)" ]; then \
	  echo "xcheck-bad: $(XCHECK_BAD_SOURCE) is not in the RTL files"; exit 1; \
	fi
	python3 tb/make_bad_rtl.py --rtl $(XCHECK_BAD_SOURCE) --register $(XCHECK_BAD_REGISTER) \
	  --out $(XCHECK_BAD_RTL)
	@if ( $(call xcheck_run,$(XCHECK_BAD_FILES),$(XCHECK_BAD_DIR)/run) ); then \
	  echo "xcheck-bad: the check passed on the broken copy"; exit 1; \
	fi
	@failed=$$(awk '$$1 == "output" && $$NF == "FAIL" { printf "%s ", $$2 }' $(XCHECK_BAD_DIR)/run/sim.log); \
	if echo " $$failed" | grep -q " $(XCHECK_BAD_REGISTER) " && grep -qx 'CONTROL X FAIL' $(XCHECK_BAD_DIR)/run/sim.log; then \
	  echo "xcheck-bad: failed as it must, on $$failed"; \
	else \
	  echo "xcheck-bad: failing outputs '$$failed', expected $(XCHECK_BAD_REGISTER) among them"; exit 1; \
	fi

.PHONY: xcheck xcheck-bad
