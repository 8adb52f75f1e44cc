# METAL REVISION 1
# The revision's RTL and bench are a copy of rtl/ and tb/ with the patches of
# eco/ applied, so the frozen design still builds from its own files. The
# copy is made afresh whenever a patch or a base file changes its content.
ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_APPLIED = $(ECO1_SRC)/applied.sha256
ECO1_DESIGN = eco/design_eco1.json

ECO1_BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["bench"]["files"]))')
ECO1_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(ECO1_DESIGN)"))["bench"]["plusargs"]))')

$(ECO1_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) $$(find rtl tb -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_APPLIED): $(ECO1_DIR)/inputs.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -R rtl tb $(ECO1_SRC)/
	for file in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 -F 0 -N -s --no-backup-if-mismatch -i $(CURDIR)/$$file || exit 1; \
	done
	cp $< $@

eco1-sources: $(ECO1_APPLIED)

# BENCH ON THE REVISION
# $(call eco1_bench_build,RTL_FILES,BUILD_DIR)
define eco1_bench_build
rm -rf $(2) && mkdir -p $(2) && \
$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(2) -o $(BENCH_TOP) $(1) $(SIM_MODELS) $(ECO1_BENCH_FILES) > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; echo "bench build failed, log $(2)/build.log"; exit 1; }
endef

# $(call eco1_bench_runs,BINARY,LOG_DIR): one line for each run, and the exit
# status of the last run that failed
define eco1_bench_runs
failed=0; \
for run in $(ECO1_BENCH_RUNS); do \
  log=$(2)/$$run.log; \
  start=$$(date +%s.%N); \
  $(1) $$(echo $$run | tr ',' ' ') +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
    +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && ! grep -q '%Error' $$log; then \
    printf '%-28s pass  %5.1f s\n' $$run $$seconds; echo pass > $$log.verdict; \
  else \
    printf '%-28s FAIL  %5.1f s  (%s)\n' $$run $$seconds $$log; echo FAIL > $$log.verdict; failed=1; \
  fi; \
done
endef

ECO1_BENCH_DIR = $(ECO1_DIR)/bench
ECO1_BENCH_BASE_DIR = $(ECO1_DIR)/bench_base

$(ECO1_BENCH_DIR)/$(BENCH_TOP): $(ECO1_APPLIED) $(SIM_MODELS) model/ref/marlin_ref_pkg.sv
	@$(call eco1_bench_build,$(ECO1_RTL_FILES),$(ECO1_BENCH_DIR))

$(ECO1_BENCH_BASE_DIR)/$(BENCH_TOP): $(ECO1_APPLIED) $(ECO1_BASE_RTL_FILES) $(SIM_MODELS) model/ref/marlin_ref_pkg.sv
	@$(call eco1_bench_build,$(ECO1_BASE_RTL_FILES),$(ECO1_BENCH_BASE_DIR))

eco1-bench: $(ECO1_BENCH_DIR)/$(BENCH_TOP)
	@$(call eco1_bench_runs,$<,$(ECO1_BENCH_DIR)); \
	exit $$failed

# The revised bench on the frozen RTL. Every run checks VERSION after the
# first reset, the apb run checks the reset value of LOCK_TIMEOUT, and the
# resets run checks it in the register and in the core. Each run must fail, and with
# exactly the errors that these checks print.
ECO1_BASE_ERRORS = VERSION: register 000 reads 43410100, expected 43410101
ECO1_BASE_ERRORS_apb = reset: register 000 reads 43410100, expected 43410101|reset: register 008 reads 00000400, expected 00001000|byte address bits 1:0 ignored: register 00b reads 00000400, expected 00001000|after refused write: register 000 reads 43410100, expected 43410101
ECO1_BASE_ERRORS_resets = core LOCK_TIMEOUT after the full reset, holder delayed 3696: waiter ended REF_LOCK_TIMEOUT|APB reset value kept through rst_n: register 008 reads 00000400, expected 00001000|core LOCK_TIMEOUT after rst_n alone, holder delayed 3696: waiter ended REF_LOCK_TIMEOUT|first access after presetn: register 008 reads 00000400, expected 00001000|first access after presetn: register 008 reads 00000400, expected 00001000|after all resets: register 008 reads 00000400, expected 00001000|core LOCK_TIMEOUT after all resets, holder delayed 3696: waiter ended REF_LOCK_TIMEOUT

eco1-bench-base: $(ECO1_BENCH_BASE_DIR)/$(BENCH_TOP)
	@$(call eco1_bench_runs,$<,$(ECO1_BENCH_BASE_DIR)); \
	wrong=0; \
	for run in $(ECO1_BENCH_RUNS); do \
	  log=$(ECO1_BENCH_BASE_DIR)/$$run.log; \
	  name=$$(echo $$run | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  [ "$$(cat $$log.verdict)" = FAIL ] || { echo "$$run passes on the frozen RTL"; wrong=1; }; \
	  case $$name in \
	    apb) expected="$(ECO1_BASE_ERRORS)|$(ECO1_BASE_ERRORS_apb)" ;; \
	    resets) expected="$(ECO1_BASE_ERRORS)|$(ECO1_BASE_ERRORS_resets)" ;; \
	    *) expected="$(ECO1_BASE_ERRORS)" ;; \
	  esac; \
	  echo "$$expected" | tr '|' '\n' > $(ECO1_BENCH_BASE_DIR)/$$name.expected; \
	  grep '^ERROR' $$log | sed 's/^ERROR [0-9.]* ns: //' > $(ECO1_BENCH_BASE_DIR)/$$name.errors; \
	  if ! cmp -s $(ECO1_BENCH_BASE_DIR)/$$name.expected $(ECO1_BENCH_BASE_DIR)/$$name.errors; then \
	    echo "$$run: errors differ from the changed checks"; \
	    diff $(ECO1_BENCH_BASE_DIR)/$$name.expected $(ECO1_BENCH_BASE_DIR)/$$name.errors; wrong=1; \
	  fi; \
	done; \
	[ $$wrong -eq 0 ] && echo "eco1-bench-base: every run fails on the frozen RTL, on the changed checks alone"

# COUNTER PROOF
# The unit proof of the retry counter passes on the revision. On the frozen
# RTL it must end in a failed assertion of the saturation; a pass, an error
# or an undecided proof fails the target.
ECO1_FORMAL_DIR = $(ECO1_DIR)/formal
ECO1_FORMAL_FILES = eco/retry_counter.sby eco/retry_counter_check.sv

# $(call eco1_sby,TASK): the status line of the task, PASS, FAIL or other
define eco1_sby
rm -rf $(ECO1_FORMAL_DIR)/$(1) && mkdir -p $(ECO1_FORMAL_DIR) && \
( cd eco && timeout 600 sby -f -d $(CURDIR)/$(ECO1_FORMAL_DIR)/$(1) retry_counter.sby $(1) ) > $(ECO1_FORMAL_DIR)/$(1).log 2>&1; \
grep -E 'summary: (engine|successful|  failed|  reached|  unreached)|DONE' $(ECO1_FORMAL_DIR)/$(1).log | sed 's/^SBY [0-9:]* \[[^]]*\] //'
endef

eco1-counter-proof: $(ECO1_APPLIED) $(ECO1_FORMAL_FILES)
	@$(call eco1_sby,prove_patched)
	@$(call eco1_sby,cover_patched)
	@status=0; \
	grep -q 'DONE (PASS, rc=0)' $(ECO1_FORMAL_DIR)/prove_patched.log \
	  && grep -q 'successful proof by k-induction' $(ECO1_FORMAL_DIR)/prove_patched.log || status=1; \
	grep -q 'DONE (PASS, rc=0)' $(ECO1_FORMAL_DIR)/cover_patched.log || status=1; \
	for cover in 'g_crossing\[1\].crossing' 'g_crossing\[2\].crossing' 'g_crossing\[3\].crossing' \
	    'g_crossing\[4\].crossing' 'held_then_cleared'; do \
	  grep -q "reached cover statement retry_counter_check.\\\\\?$$cover " $(ECO1_FORMAL_DIR)/cover_patched.log || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "eco1-counter-proof: proof or covers not complete, logs in $(ECO1_FORMAL_DIR)"; exit 1; }

eco1-counter-proof-base: $(ECO1_FORMAL_FILES) rtl/apb_regs.sv rtl/marlin_pkg.sv rtl/sync_bit.sv
	@$(call eco1_sby,prove_base)
	@grep -q 'DONE (FAIL, rc=2)' $(ECO1_FORMAL_DIR)/prove_base.log \
	  && grep -q 'basecase: .*Assert failed in retry_counter_check: saturated$$' $(ECO1_FORMAL_DIR)/prove_base.log \
	  || { echo "eco1-counter-proof-base: the frozen RTL did not fail the saturation assertion, log $(ECO1_FORMAL_DIR)/prove_base.log"; exit 1; }
	@echo "eco1-counter-proof-base: the frozen RTL fails the proof, as it wraps"

eco1-checks: eco1-counter-proof eco1-counter-proof-base eco1-bench eco1-bench-base

.PHONY: eco1-sources eco1-bench eco1-bench-base eco1-counter-proof eco1-counter-proof-base eco1-checks

# The revision's own RTL checks take the patched copy's benches
ifeq ($(REVISION),eco1)
XCHECK_BENCH = $(ECO1_SRC)/tb/control_x_tb.sv
XCHECK_DIR = $(ECO1_DIR)/xcheck
BENCH_FILES = $(ECO1_BENCH_FILES)
ASSERT_DIR = $(ECO1_DIR)/asserts
xcheck assert-check: $(ECO1_APPLIED)
endif
