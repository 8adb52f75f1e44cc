# SYNTHESIS
# Slow-corner libraries: flops and clock gates in LVT, logic in LVT and SLVT,
# and the tie cells, which only the RVT library has.
SYNTH_LOGIC_VT ?= LVT SLVT
SYNTH_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,$(SYNTH_LOGIC_VT),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
             $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz)
SYNTH_DONT_USE ?=
# One recipe for both grades, which differ only in the period. The crossing
# bounds are left to layout and sign-off (tools/synth.tcl says why), and high
# effort gives the insertion compare of the sorted array a wide carry network
# (12 levels in place of 27).
SYNTH_EFFORT ?= high
SYNTH_FREE_CROSSINGS ?= 1
SYNTH_SDC = constraints/func.sdc
# Modules kept as black boxes, such as a hardened partition at the level above it
SYNTH_BLACKBOX ?=
SYNTH_INPUTS = $(RTL_FILES) design.json $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk tools/tools.mk

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; echo $(SYNTH_LOGIC_VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_FREE_CROSSINGS) $(CLK_PERIOD_PS) $(SYNTH_BLACKBOX); sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FREE_CROSSINGS=$(SYNTH_FREE_CROSSINGS) \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)" \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
