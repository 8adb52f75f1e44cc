# EQUIVALENCE CHECK
# The checker refuses paths through a link and inputs in its own folder, so
# each job runs in the real folder behind $(BUILD), with its inputs in in/.
EQCHECK_DIR = $(GRADE_BUILD)/eqcheck
EQCHECK_BUDGET_S ?= 3600
EQCHECK_LIBS = $(filter-out %_FAKE.lib,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*)) $(MACRO_LIBS)
EQCHECK_CLOCKS = clk pclk tck

# The netlist that `make eqcheck` proves, with scan: the layout's last one
EQCHECK_NETLIST ?= $(LAYOUT_DIR)/final.v

# Synthesis hints that pair the RTL with the netlist. A metal revision's
# layout netlist is its base's with the patch on spare cells, so it takes
# the base's hints: the revision's own synthesis built other logic.
ifneq ($(REVISION),)
EQCHECK_HINTS ?= $(BUILD)/$(BASE_NAME)/synth/stages
else
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
endif

comma = ,
eqcheck_list = [$(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))]

# eqcheck_rules: name, netlist, scan (yes or no), hints
define eqcheck_rules
eqcheck-$(1): $(EQCHECK_DIR)/$(1)/pass

$(EQCHECK_DIR)/$(1)/inputs.sha256: FORCE $(2) $(SYNTH_NETLIST)
	@mkdir -p $$(@D)
	@{ $(EQCHECK) --version; $(SYNTH) --version; echo $(3) $(EQCHECK_BUDGET_S); sha256sum $(2) $(RTL_FILES) tools/eqcheck.mk tools/remove_port.py $(4)/ladder.txt; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(EQCHECK_DIR)/$(1)/pass: $(EQCHECK_DIR)/$(1)/inputs.sha256
	rm -rf $$(@D)/in $$(@D)/job.yaml $$(@D)/report.json $$(@D)/eqcheck.log $$@
	mkdir -p $$(@D)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(if $(filter yes,$(3)),--remove-port scan_out) \
	  --findings $$(@D)/in/ref.findings -o $$(@D)/in/ref.v $(RTL_FILES) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }
	$(if $(filter yes,$(3)),python3 tools/remove_port.py scan_out $(2) $$(@D)/in/net.v,cp $(2) $$(@D)/in/net.v)
	cp -r $(4) $$(@D)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: $(call eqcheck_list,$(EQCHECK_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call eqcheck_list,$(EQCHECK_CLOCKS))"; \
	  echo "control_rule: off"; \
	  $(if $(filter yes,$(3)),echo "constants: {scan_en: 0}";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "report_json: report.json"; \
	} > $$(@D)/job.yaml
	cd "$$$$(realpath $$(@D))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $$(@D)/eqcheck.log
	touch $$@

.PHONY: eqcheck-$(1)
endef

$(eval $(call eqcheck_rules,synth,$(SYNTH_NETLIST),no,$(SYNTH_DIR)/stages))
$(eval $(call eqcheck_rules,netlist,$(EQCHECK_NETLIST),yes,$(EQCHECK_HINTS)))

eqcheck: eqcheck-netlist

.PHONY: eqcheck

# Names that the rest of the project uses
equivalence: eqcheck
equivalence-synth: eqcheck-synth

.PHONY: equivalence equivalence-synth
