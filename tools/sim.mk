# BENCH
# The same files and runs stand in the bench entry of design.json, which sign-off reads.
BENCH_DIR = $(BUILD)/tb
BENCH_TOP = marlin_cas_bist_reset_tb
BENCH_FILES = model/ref/marlin_ref_pkg.sv tb/marlin_scoreboard_pkg.sv tb/marlin_stimulus_pkg.sv \
	tb/marlin_req_driver.sv tb/marlin_rsp_monitor.sv tb/marlin_axi_memory.sv tb/marlin_apb_master.sv \
	tb/marlin_tap_driver.sv tb/marlin_cas_tb.sv tb/marlin_cas_bist_reset_tb.sv
BENCH_RUNS = +test=workload,+seed=1 +test=throughput,+seed=2 +test=locks,+seed=3 +test=errors,+seed=4 \
	+test=capacity,+seed=5 +test=apb,+seed=6 +test=bist,+seed=7 +test=resets,+seed=8 \
	+test=crossings,+seed=9 +test=random,+seed=10 \
	+test=bist_fault,+seed=11,+stuck_instance=g_bank[4].,+stuck_macro=fakeregfile_32x46,+stuck_address=19,+stuck_bit=13,+stuck_value=1 \
	+test=bist,+seed=12,+bist_start_under_reset
SIM_MODELS = $(wildcard model/macros/*.v) $(wildcard model/cells/*.v)
CLK_PERIOD_NS = 0.909
BENCH_SEED ?= 1

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--x-assign unique --x-initial unique --top-module $(BENCH_TOP) -j $(TOOL_THREADS)

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) \
		$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)

# Each run starts from a random state and passes when its last line is BENCH PASS.
bench: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		$< $$(echo $$run | tr ',' ' ') +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
			+period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf '%-28s pass  %5.1f s\n' $$run $$seconds; \
		else \
			printf '%-28s FAIL  %5.1f s  (%s)\n' $$run $$seconds $$log; failed=1; \
		fi; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$failed

# FOUR-STATE RUN
# The simulator starts every register unknown, so the bench's checks for unknown control outputs
# after reset take effect.
BENCH_4STATE_RUN = +test=errors +seed=4

bench-4state: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/4state
	$(SIM) sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(TOOL_THREADS) \
		$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_4STATE_RUN) +period_ns=$(CLK_PERIOD_NS) \
		> $(BENCH_DIR)/4state/run.log 2>&1; \
	status=$$?; \
	tail -n 3 $(BENCH_DIR)/4state/run.log; \
	[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/4state/run.log | tail -n 1)" = "BENCH PASS" ]

.PHONY: bench bench-4state
