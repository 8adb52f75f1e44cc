# EIGHT-ENGINE DERIVATIVE
# The derivative's RTL and bench are a copy of rtl/ and tb/ with metal
# revision 1's patches and then e8/rtl.patch applied, so the released
# configurations still build from their own files. The copy is made afresh
# whenever a patch or a base file changes its content.
E8_DIR = $(BUILD)/e8
E8_SRC = $(E8_DIR)/src
E8_PATCHES = eco/rtl.patch eco/tb.patch e8/rtl.patch
E8_APPLIED = $(E8_SRC)/applied.sha256
E8_DESIGN = e8/design_e8.json

E8_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E8_DESIGN)"))["files"]))')
E8_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E8_DESIGN)"))["bench"]["files"]))')
E8_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(E8_DESIGN)"))["bench"]["plusargs"]))')

$(E8_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(E8_PATCHES) $$(find rtl tb -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E8_APPLIED): $(E8_DIR)/inputs.sha256
	rm -rf $(E8_SRC)
	mkdir -p $(E8_SRC)
	cp -R rtl tb $(E8_SRC)/
	for file in $(E8_PATCHES); do \
	  patch -d $(E8_SRC) -p1 -F 0 -N -s --no-backup-if-mismatch -i $(CURDIR)/$$file || exit 1; \
	done
	cp $< $@

e8-sources: $(E8_APPLIED)

# Files of the copy are made by making the copy, so that a target that names
# them works from a clean checkout.
$(filter $(E8_SRC)/%,$(E8_RTL_FILES) $(E8_BENCH_FILES)) $(E8_SRC)/tb/control_x_tb.sv: $(E8_APPLIED) ;

# Synthesis and the design checks of either level read the copy
ifeq ($(DERIVATIVE),e8)
$(SYNTH_DIR)/inputs.sha256: e8-sources
signoff-design signoff-early: e8-sources
endif

# The memory port's row stages stay whole through the top's synthesis, and
# the netlist is written flat with each stage's path in front of its cells'
# names (u_mem_port.g_row[r].u_row.), so that the layout can place every
# stage at its row.
ifeq ($(DERIVATIVE)-$(LEVEL),e8-top)
$(SYNTH_NETLIST): export SYNTH_FLAT_PATHS = 1
endif

# BENCH ON THE DERIVATIVE
# The bench is unchanged. Each run prints its figures, and the throughput
# run's interval times the engine count must stay within the goal.
E8_BENCH_DIR = $(E8_DIR)/bench
E8_ENGINES = 8
E8_ENGINE_CYCLES_MAX = 104

# The derivative's bench top holds the released bench and the port timing
# checks beside it.
E8_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(E8_DESIGN)"))["bench"]["top"])')
$(E8_BENCH_DIR)/$(E8_BENCH_TOP): BENCH_TOP = $(E8_BENCH_TOP)
$(E8_BENCH_DIR)/$(E8_BENCH_TOP): $(E8_APPLIED) $(SIM_MODELS) model/ref/marlin_ref_pkg.sv $(filter e8/%,$(E8_BENCH_FILES))
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) -o $(BENCH_TOP) $(E8_RTL_FILES) $(SIM_MODELS) $(E8_BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; echo "bench build failed, log $(@D)/build.log"; exit 1; }

e8-bench: $(E8_BENCH_DIR)/$(E8_BENCH_TOP)
	@failed=0; \
	for run in $(E8_BENCH_RUNS); do \
	  log=$(E8_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< $$(echo $$run | tr ',' ' ') +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
	    +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && ! grep -q '%Error' $$log; then \
	    printf '%-28s pass  %5.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-28s FAIL  %5.1f s  (%s)\n' $$run $$seconds $$log; failed=1; \
	  fi; \
	  grep -E '^(FIGURE|NOTE engine cycles)' $$log | sed 's/^/    /'; \
	done; \
	interval=$$(awk '$$1 == "FIGURE" && $$2 == "txn_interval_cycles" { print $$3 }' $(E8_BENCH_DIR)/+test=throughput,*.log); \
	engines=$$(awk '$$1 == "FIGURE" && $$2 == "engines" { print $$3 }' $(E8_BENCH_DIR)/+test=throughput,*.log); \
	if [ -z "$$interval" ] || [ "$$engines" != $(E8_ENGINES) ] \
	    || [ "$$(echo "$$interval * $$engines <= $(E8_ENGINE_CYCLES_MAX)" | bc)" != 1 ]; then \
	  echo "e8-bench: throughput '$$interval' cycles at '$$engines' engines, expected $(E8_ENGINES) engines and at most $(E8_ENGINE_CYCLES_MAX) engine cycles"; \
	  failed=1; \
	fi; \
	exit $$failed

# COUNTER PROOF AT EIGHT ENGINES
# The revision's unit proof of the saturating retry counter, with eight
# retries a cycle. The bad case gives the copy's per-cycle retry count one
# bit too few, the width that four engines need, so eight retries in one
# cycle count as none. It must end in a failed assertion of the increment;
# a pass, an error or an undecided proof fails the target.
E8_FORMAL_DIR = $(E8_DIR)/formal
E8_FORMAL_FILES = e8/retry_counter.sby e8/retry_counter_check.sv
E8_NARROW_RTL = $(E8_FORMAL_DIR)/narrow/apb_regs.sv

# $(call e8_sby,TASK): runs the task and prints its summary
define e8_sby
rm -rf $(E8_FORMAL_DIR)/$(1) && mkdir -p $(E8_FORMAL_DIR) && \
( cd e8 && timeout 600 sby -f -d $(CURDIR)/$(E8_FORMAL_DIR)/$(1) retry_counter.sby $(1) ) > $(E8_FORMAL_DIR)/$(1).log 2>&1; \
grep -E 'summary: (engine|successful|  failed)|Reached cover|DONE' $(E8_FORMAL_DIR)/$(1).log \
  | sed -e 's/^SBY *[0-9:]* \[[^]]*\] //' -e 's/^engine_0: ##  *[0-9:]*  //'
endef

e8-proof: $(E8_APPLIED) $(E8_FORMAL_FILES)
	@$(call e8_sby,prove_patched)
	@$(call e8_sby,cover_patched)
	@status=0; \
	grep -q 'DONE (PASS, rc=0)' $(E8_FORMAL_DIR)/prove_patched.log \
	  && grep -q 'successful proof by k-induction' $(E8_FORMAL_DIR)/prove_patched.log || status=1; \
	grep -q 'DONE (PASS, rc=0)' $(E8_FORMAL_DIR)/cover_patched.log || status=1; \
	for cover in 'g_crossing\[1\]' 'g_crossing\[2\]' 'g_crossing\[3\]' 'g_crossing\[4\]' 'g_crossing\[5\]' \
	    'g_crossing\[6\]' 'g_crossing\[7\]' 'g_crossing\[8\]' held_then_cleared; do \
	  grep -q "Reached cover statement in step [0-9]* at retry_counter_check: $$cover" $(E8_FORMAL_DIR)/cover_patched.log || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "e8-proof: proof or covers not complete, logs in $(E8_FORMAL_DIR)"; exit 1; }

e8-proof-bad: $(E8_APPLIED) $(E8_FORMAL_FILES)
	@mkdir -p $(dir $(E8_NARROW_RTL))
	@sed 's/RETRY_W = \$$clog2(NUM_ENGINES + 1);/RETRY_W = \$$clog2(NUM_ENGINES);/' $(E8_SRC)/rtl/apb_regs.sv > $(E8_NARROW_RTL)
	@! cmp -s $(E8_SRC)/rtl/apb_regs.sv $(E8_NARROW_RTL) \
	  || { echo "e8-proof-bad: no retry count width to narrow in the copy's apb_regs.sv"; exit 1; }
	@$(call e8_sby,prove_narrow)
	@grep -q 'DONE (FAIL, rc=2)' $(E8_FORMAL_DIR)/prove_narrow.log \
	  && grep -q 'basecase: .*Assert failed in retry_counter_check: increment_counted$$' $(E8_FORMAL_DIR)/prove_narrow.log \
	  || { echo "e8-proof-bad: the narrow retry count did not fail the increment assertion, log $(E8_FORMAL_DIR)/prove_narrow.log"; exit 1; }
	@echo "e8-proof-bad: the narrow retry count fails the proof, as eight retries wrap to zero"

# MEMORY PORT EQUIVALENCE
# e8-mem-equiv proves the copy's memory port, merged by engine row, equal to
# release 1.3's port at eight engines, register for register, and
# e8-mem-equiv-bad must fail the same proof with a counterexample on a copy
# whose row stages swap their engines' read grants (tools/e8_mem_equiv.mk).

# Checks of the top level before layout, on the copy
e8-checks: e8-bench e8-proof e8-proof-bad e8-mem-equiv e8-mem-equiv-bad
	$(MAKE) xcheck xcheck-bad assert-check DERIVATIVE=e8 LEVEL=top

.PHONY: e8-sources e8-bench e8-proof e8-proof-bad e8-checks

# The derivative's own RTL checks take the copy's benches. The bad copy of
# the control output check breaks the copy's memory port.
ifeq ($(DERIVATIVE)-$(LEVEL),e8-top)
XCHECK_BENCH = $(E8_SRC)/tb/control_x_tb.sv
XCHECK_DIR = $(E8_DIR)/xcheck
XCHECK_BAD_SOURCE = $(E8_SRC)/rtl/mem_port.sv
BENCH_FILES = $(E8_BENCH_FILES)
BENCH_TOP = marlin_cas_tb
ASSERT_DIR = $(E8_DIR)/asserts
ASSERT_BAD_acquire_SOURCE = $(E8_SRC)/rtl/lock_bank.sv
ASSERT_BAD_insertion_SOURCE = $(E8_SRC)/rtl/engine.sv
xcheck xcheck-bad assert-check assert-check-bad: $(E8_APPLIED)
endif
