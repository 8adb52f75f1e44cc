# MEMORY PORT OF THE EIGHT-ENGINE DERIVATIVE
# The derivative's memory port, with its request merge and tag FIFOs in row
# stages, is synthesized alone by tools/synth.tcl and proved against release
# 1.3's port (rtl/mem_port.sv) at NUM_ENGINES = 8 in strict mode, register
# for register. Strict pairing goes by name, so the flip-flops of each stage
# are first renamed to the bits of the release's registers. Row r's bit i of
# a register that is W bits wide in a row becomes bit r * W + i, where the
# release keeps engines 2r and 2r + 1. A wrong name can only fail the proof.
# Only exit 0 passes.
E8_MEM_EQUIV_DIR = $(BUILD)/e8/mem_equiv
E8_MEM_EQUIV_BUDGET_S ?= 900
E8_MEM_REFERENCE = rtl/marlin_pkg.sv rtl/mem_port.sv
E8_MEM_CANDIDATE = $(E8_SRC)/rtl/marlin_pkg.sv $(E8_SRC)/rtl/mem_row.sv $(E8_SRC)/rtl/mem_port.sv

# The bad case gives each engine of a row the other engine's grant in the
# read beat's merge.
E8_MEM_BAD_RTL = $(E8_MEM_EQUIV_DIR)/bad_rtl/mem_row.sv
E8_MEM_BAD_CANDIDATE = $(E8_SRC)/rtl/marlin_pkg.sv $(E8_MEM_BAD_RTL) $(E8_SRC)/rtl/mem_port.sv

# $(call e8_mem_equiv,FOLDER,CANDIDATE RTL): synthesis, reference, renamed
# netlist and the proof, whose exit code is left in FOLDER/status
define e8_mem_equiv
@rm -rf $(1) && mkdir -p $(1)/synth $(1)/in
@echo 'create_clock -name clk -period $$::env(CLK_PERIOD_PS) [get_ports clk]' > $(1)/synth/clock.sdc
SYNTH_OUT=$(1)/synth SYNTH_TOP=mem_port SYNTH_THREADS=$(TOOL_THREADS) \
SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_RTL="$(2)" SYNTH_SDC=$(1)/synth/clock.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FREE_CROSSINGS=0 SYNTH_FLAT_PATHS=1 \
$(SYNTH) tools/synth.tcl > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
$(SYNTH) ref --top mem_port $(addprefix --lib ,$(EQCHECK_LIBS)) -G NUM_ENGINES=8 \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(E8_MEM_REFERENCE) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/join_row_registers.py $(1)/synth/mem_port.v $(1)/in/net.v
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'mem_port'"; \
  echo "verilog_design2_top: 'mem_port'"; \
  echo "liberty_files: $(call eqcheck_list,$(EQCHECK_LIBS))"; \
  echo "registers: paired"; \
  echo "polarity: either"; \
  echo "controls: plain"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "budget_wall_s: $(E8_MEM_EQUIV_BUDGET_S)"; \
  echo "threads: $(TOOL_THREADS)"; \
  echo "report_json: report.json"; \
  echo "trace_vcd: difference.vcd"; \
} > $(1)/job.yaml
cd "$$(realpath $(1))" && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
@grep -h 'Verdict' $(1)/eqcheck.log | sed 's/^.*\] //' | cut -c1-240
endef

e8-mem-equiv: e8-sources
	$(call e8_mem_equiv,$(E8_MEM_EQUIV_DIR)/port,$(E8_MEM_CANDIDATE))
	@status=$$(cat $(E8_MEM_EQUIV_DIR)/port/status); [ "$$status" = 0 ] \
	  || { echo "e8-mem-equiv: exit $$status, not proved; log $(E8_MEM_EQUIV_DIR)/port/eqcheck.log"; exit 1; }

e8-mem-equiv-bad: e8-sources
	@rm -rf $(dir $(E8_MEM_BAD_RTL)) && mkdir -p $(dir $(E8_MEM_BAD_RTL))
	@sed 's/ar_grant\[e\] ? ar_addr/ar_grant[ROW_ENGINES - 1 - e] ? ar_addr/' $(E8_SRC)/rtl/mem_row.sv > $(E8_MEM_BAD_RTL)
	@! cmp -s $(E8_SRC)/rtl/mem_row.sv $(E8_MEM_BAD_RTL) \
	  || { echo "e8-mem-equiv-bad: no read grant to swap in the copy's mem_row.sv"; exit 1; }
	$(call e8_mem_equiv,$(E8_MEM_EQUIV_DIR)/bad,$(E8_MEM_BAD_CANDIDATE))
	@status=$$(cat $(E8_MEM_EQUIV_DIR)/bad/status); \
	if [ "$$status" = 1 ] && [ -s $(E8_MEM_EQUIV_DIR)/bad/difference.vcd ]; then \
	  echo "e8-mem-equiv-bad: the swapped grant is not equivalent, with a counterexample, as it must"; \
	else \
	  echo "e8-mem-equiv-bad: expected exit 1 and a counterexample, got exit $$status; log $(E8_MEM_EQUIV_DIR)/bad/eqcheck.log"; exit 1; \
	fi

.PHONY: e8-mem-equiv e8-mem-equiv-bad
