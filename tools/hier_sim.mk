# TWO-LEVEL NETLIST SIMULATION
# The scan shift and BIST benches on the routed netlists of a top and its
# hardened partition together, run as scan_shift.mk and bist_sim.mk run
# them: four states from an unknown start, without timing. The partition's
# netlist goes first among the sources, so the top's instances of it find
# its module.
HIER_SIM_SEED ?= 1
HIER_SIM_WALL_S = 900

# $(call hier_sim,BENCH_TOP,SOURCES,PLUSARGS,LOG,INCLUDE_DIR)
hier_sim = timeout $(HIER_SIM_WALL_S) $(SIM) sim -nospecify --timescale 1ns/1ps --top $(1) --seed $(HIER_SIM_SEED) \
  --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) $(if $(5),+incdir+$(5)) $(2) $(3) > $(4) 2>&1

# TWO-LEVEL EQUIVALENCE
# Each level's netlist against its RTL, as eqcheck.mk proves the flat block,
# with scan held off and scan_out taken off both sides. The modules named as
# black boxes stay instances in the reference, and the netlist's instances
# of them are compared at their pins.
# $(call hier_equivalence,DIR,TOP,RTL_FILES,NETLIST,HINTS,CLOCKS,BLACKBOXES)
# One shell command, which ends with the checker's own exit status.
define hier_equivalence
rm -rf $(1)/in $(1)/job.yaml $(1)/report.json $(1)/eqcheck.log && mkdir -p $(1)/in && \
$(SYNTH) ref --top $(2) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --blackbox ,$(7)) --remove-port scan_out \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 2; }; \
python3 tools/remove_port.py scan_out $(4) $(1)/in/net.v && cp -r $(5) $(1)/in/stages || exit 2; \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: $(call eqcheck_list,$(EQCHECK_LIBS))"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call eqcheck_list,$(6))"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
  echo "threads: $(TOOL_THREADS)"; \
  echo "report_json: report.json"; \
} > $(1)/job.yaml; \
cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# $(call hier_equivalence_differs,DIR): true when the job in DIR found a difference
hier_equivalence_differs = grep -Eq '"verdict": ?"NOT-EQUIVALENT"' $(1)/report.json
