# LATENCY ASSERTIONS
# Verilator evaluates the engine's concurrent assertions with no option, as
# in the bench build of sim.mk and of sign-off. These runs add user coverage
# only to count the cover property on each assertion's condition.
ASSERT_DIR = $(BUILD)/asserts
ASSERT_RUNS = +test=locks,+seed=3 +test=workload,+seed=1 +test=random,+seed=10
ASSERT_COVERS = acquire_taken_at_once insertion_waiting

# $(call assert_build,RTL_FILES,BUILD_DIR,EXTRA_FLAGS)
define assert_build
rm -rf $(2) && mkdir -p $(2) && \
$(VERILATOR) $(VERILATOR_FLAGS) $(3) -Mdir $(2) -o bench $(1) $(SIM_MODELS) $(BENCH_FILES) > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; echo "assert: bench build failed, log $(2)/build.log"; exit 1; }
endef

# $(call assert_run,BUILD_DIR,RUN,LOG,EXTRA_PLUSARGS)
# A run passes on a clean exit whose last line is BENCH PASS, with no error.
define assert_run
$(1)/bench $$(echo $(2) | tr ',' ' ') +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
  +period_ns=$(CLK_PERIOD_NS) $(4) > $(3) 2>&1; \
status=$$?; \
[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(3) | tail -n 1)" = "BENCH PASS" ] \
  && ! grep -q 'BENCH FAIL' $(3) && ! grep -q '%Error' $(3)
endef

assert-check: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	@$(call assert_build,$(RTL_FILES),$(ASSERT_DIR)/check,--coverage-user)
	@failed=0; \
	for run in $(ASSERT_RUNS); do \
	  log=$(ASSERT_DIR)/check/$$run.log; \
	  data=$(ASSERT_DIR)/check/$$run.dat; \
	  if ( $(call assert_run,$(ASSERT_DIR)/check,$$run,$$log,+verilator+coverage+file+$$data) ); then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  counts=""; \
	  for cover in $(ASSERT_COVERS); do \
	    count=$$(grep -a "\.$$cover'" $$data 2>/dev/null | awk '{ sum += $$NF } END { print sum + 0 }'); \
	    counts="$$counts $$cover=$$count"; \
	    [ $$count -gt 0 ] || failed=1; \
	  done; \
	  printf '%-24s %s %s\n' $$run $$result "$$counts"; \
	  grep -a -m 3 -E '%Error|BENCH FAIL' $$log; \
	done; \
	[ $$failed -eq 0 ] || { echo "assert-check: a run failed or left an assertion unexercised"; exit 1; }

# BAD CASES
# Each case breaks one latency in a copy of one RTL file, and its run must
# fail first on that latency's assertion. The build takes no coverage, so
# it has the options of the sign-off bench.
ASSERT_BAD_CASES = acquire insertion
ASSERT_BAD_acquire_SOURCE = rtl/lock_bank.sv
ASSERT_BAD_acquire_ASSERTION = acquire_latency
ASSERT_BAD_acquire_RUN = +test=locks,+seed=3
ASSERT_BAD_insertion_SOURCE = rtl/engine.sv
ASSERT_BAD_insertion_ASSERTION = insertion_rate
ASSERT_BAD_insertion_RUN = +test=workload,+seed=1

assert-check-bad: $(foreach case,$(ASSERT_BAD_CASES),assert-check-bad-$(case))

assert-check-bad-%: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tb/make_assert_bad.py
	@dir=$(ASSERT_DIR)/bad/$*; \
	rm -rf $$dir && mkdir -p $$dir/rtl; \
	if [ "$(filter $(ASSERT_BAD_$*_SOURCE),$(RTL_FILES))" != "$(ASSERT_BAD_$*_SOURCE)" ]; then \
	  echo "assert-check-bad-$*: $(ASSERT_BAD_$*_SOURCE) is not in the RTL files"; exit 1; \
	fi; \
	python3 tb/make_assert_bad.py --case $* --rtl $(patsubst %/,%,$(dir $(ASSERT_BAD_$*_SOURCE))) --out $$dir/rtl || exit 1; \
	$(call assert_build,$(patsubst $(ASSERT_BAD_$*_SOURCE),$$dir/rtl/$(notdir $(ASSERT_BAD_$*_SOURCE)),$(RTL_FILES)),$$dir/build); \
	log=$$dir/$(ASSERT_BAD_$*_RUN).log; \
	if ( $(call assert_run,$$dir/build,$(ASSERT_BAD_$*_RUN),$$log) ); then \
	  echo "assert-check-bad-$*: the run passed on the broken copy"; exit 1; \
	fi; \
	first=$$(grep -a -m 1 -E '%Error|BENCH FAIL' $$log); \
	echo "assert-check-bad-$*: $$first"; \
	if echo "$$first" | grep -q "Assertion failed in .*\.$(ASSERT_BAD_$*_ASSERTION):"; then \
	  echo "assert-check-bad-$*: failed as it must, on $(ASSERT_BAD_$*_ASSERTION)"; \
	else \
	  echo "assert-check-bad-$*: expected $(ASSERT_BAD_$*_ASSERTION) to fail first, log $$log"; exit 1; \
	fi

.PHONY: assert-check assert-check-bad
