# BIST CROSSING BENCHES
# bist_reset_tb runs the whole block and pulses rst_n, or trst_n, against a
# BIST start made through the TAP. tap_status_tb runs the TAP alone and reads the
# status word while the result of a run crosses from the core. The
# simulator runs both in four states from an unknown start, with the
# picosecond delays of the benches, and needs no build step.
BIST_CROSSING_DIR = $(BUILD)/bist_crossing
BIST_CROSSING_PATCH = tests/cases/bist_crossing_unmended.patch
BIST_CROSSING_MODELS = $(wildcard model/macros/*.v) $(wildcard model/cells/*.v)
BIST_RESET_BENCH = tb/bist_reset_tb.sv
TAP_STATUS_BENCH = tb/tap_status_tb.sv
TAP_STATUS_RTL = marlin_pkg.sv sync_bit.sv reset_flag_sync.sv tap.sv
BIST_CROSSING_SEED = 1
BIST_CROSSING_WALL_S = 300

# $(call bist_crossing_sim,TOP,FILES,RUN_DIR)
# Prints the exit status and the wall time, and leaves run.log and status.
define bist_crossing_sim
rm -rf $(3) && mkdir -p $(3); \
start=$$(date +%s.%N); \
timeout $(BIST_CROSSING_WALL_S) $(SIM) sim --timescale 1ns/1ps --top $(1) --seed $(BIST_CROSSING_SEED) \
  --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) $(2) > $(3)/run.log 2>&1; \
echo $$? > $(3)/status; \
printf '%-14s exit %s after %.1f s, log %s\n' $(1) $$(cat $(3)/status) \
  $$(echo "$$(date +%s.%N) - $$start" | bc) $(3)/run.log; \
grep -E '^(incoherent poll|stale poll)|  FAIL' $(3)/run.log | head -n 8; \
grep -E '^(check failed|[a-z]+ sweep|[0-9]+ (trials|polls)|BENCH)' $(3)/run.log
endef

# A bench passes on exit 0 with BENCH PASS as its last line.
define bist_crossing_passed
[ "$$(cat $(1)/status)" = 0 ] && [ "$$(tail -n 1 $(1)/run.log)" = "BENCH PASS" ] \
  && ! grep -q 'BENCH FAIL' $(1)/run.log
endef

bist-crossing-check: $(RTL_FILES) $(BIST_CROSSING_MODELS) $(BIST_RESET_BENCH) $(TAP_STATUS_BENCH)
	@$(call bist_crossing_sim,bist_reset_tb,$(RTL_FILES) $(BIST_CROSSING_MODELS) $(BIST_RESET_BENCH),$(BIST_CROSSING_DIR)/check/bist_reset)
	@$(call bist_crossing_sim,tap_status_tb,$(addprefix rtl/,$(TAP_STATUS_RTL)) $(wildcard model/cells/*.v) $(TAP_STATUS_BENCH),$(BIST_CROSSING_DIR)/check/tap_status)
	@failed=0; \
	for bench in bist_reset tap_status; do \
	  if ( $(call bist_crossing_passed,$(BIST_CROSSING_DIR)/check/$$bench) ); then \
	    echo "bist-crossing-check: $${bench}_tb passed"; \
	  else \
	    echo "bist-crossing-check: $${bench}_tb failed, log $(BIST_CROSSING_DIR)/check/$$bench/run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# BAD CASE
# The benches run on a copy of the RTL with the crossings unmended, and each
# must fail for its own reason. bist_reset_tb must see BIST run after an
# abandoned start, with no other kind of failure, and its starts made after
# req_tready has risen must still pass. tap_status_tb must find at least
# one incoherent poll and no other fault. The unmended TAP has no rst_n
# port, which the bench leaves open under TAP_WITHOUT_RST_N.
BIST_CROSSING_BAD_DIR = $(BIST_CROSSING_DIR)/unmended
BIST_CROSSING_BAD_RTL_FILES = $(patsubst rtl/%,$(BIST_CROSSING_BAD_DIR)/rtl/%,$(RTL_FILES))

bist-crossing-check-bad: $(RTL_FILES) $(BIST_CROSSING_MODELS) $(BIST_RESET_BENCH) $(TAP_STATUS_BENCH) $(BIST_CROSSING_PATCH)
	@rm -rf $(BIST_CROSSING_BAD_DIR) && mkdir -p $(BIST_CROSSING_BAD_DIR)
	@cp -R rtl $(BIST_CROSSING_BAD_DIR)/
	@patch -d $(BIST_CROSSING_BAD_DIR) -p1 -F 0 -N -s --no-backup-if-mismatch -i $(CURDIR)/$(BIST_CROSSING_PATCH) \
	  || { echo "bist-crossing-check-bad: $(BIST_CROSSING_PATCH) does not apply to rtl/"; exit 1; }
	@$(call bist_crossing_sim,bist_reset_tb,$(BIST_CROSSING_BAD_RTL_FILES) $(BIST_CROSSING_MODELS) $(BIST_RESET_BENCH),$(BIST_CROSSING_BAD_DIR)/bist_reset)
	@$(call bist_crossing_sim,tap_status_tb,+define+TAP_WITHOUT_RST_N $(addprefix $(BIST_CROSSING_BAD_DIR)/rtl/,$(TAP_STATUS_RTL)) $(TAP_STATUS_BENCH),$(BIST_CROSSING_BAD_DIR)/tap_status)
	@failed=0; \
	run=$(BIST_CROSSING_BAD_DIR)/bist_reset; \
	if ( $(call bist_crossing_passed,$$run) ); then \
	  echo "bist-crossing-check-bad: bist_reset_tb passed on the unmended RTL"; failed=1; \
	elif ! grep -qx 'BENCH FAIL' $$run/run.log; then \
	  echo "bist-crossing-check-bad: bist_reset_tb did not finish, log $$run/run.log"; failed=1; \
	elif awk ' \
	    /^[0-9]+ trials, / { trials = $$1; failures = $$3; runs = $$5 } \
	    /^d / { starts++; if ($$NF != "pass") late++ } \
	    /^check failed/ { problems++ } \
	    END { exit !(trials > 0 && runs > 0 && failures == runs && starts > 0 && !late && !problems) }' $$run/run.log; then \
	  echo "bist-crossing-check-bad: bist_reset_tb failed as it must, BIST ran after $$(awk '/^[0-9]+ trials, / { print $$5 }' $$run/run.log) abandoned starts"; \
	else \
	  echo "bist-crossing-check-bad: bist_reset_tb failed for another reason, log $$run/run.log"; failed=1; \
	fi; \
	run=$(BIST_CROSSING_BAD_DIR)/tap_status; \
	if ( $(call bist_crossing_passed,$$run) ); then \
	  echo "bist-crossing-check-bad: tap_status_tb passed on the unmended RTL"; failed=1; \
	elif ! grep -qx 'BENCH FAIL' $$run/run.log; then \
	  echo "bist-crossing-check-bad: tap_status_tb did not finish, log $$run/run.log"; failed=1; \
	elif awk ' \
	    /^[0-9]+ polls, / { polls = $$1; incoherent = $$6; stale = $$8 } \
	    /^check failed/ { problems++ } \
	    END { exit !(polls > 0 && incoherent > 0 && stale == 0 && !problems) }' $$run/run.log; then \
	  echo "bist-crossing-check-bad: tap_status_tb failed as it must, $$(awk '/^[0-9]+ polls, / { print $$6 }' $$run/run.log) incoherent polls"; \
	else \
	  echo "bist-crossing-check-bad: tap_status_tb failed for another reason, log $$run/run.log"; failed=1; \
	fi; \
	exit $$failed

# MUTANT OF THE START HANDSHAKE
# Sign-off's mutant draw holds one change that its locked bench cannot see:
# run_pending_q without its trst_n reset. bist_reset_tb must catch it in
# case e, where a start held with tck stopped must not survive trst_n.
BIST_CROSSING_MUTANT_DIR = $(BIST_CROSSING_DIR)/pending_without_trst
BIST_CROSSING_MUTANT_PATCH = tests/cases/tap_pending_without_trst.patch
BIST_CROSSING_MUTANT_RTL_FILES = $(patsubst rtl/%,$(BIST_CROSSING_MUTANT_DIR)/rtl/%,$(RTL_FILES))

bist-crossing-mutant: $(RTL_FILES) $(BIST_CROSSING_MODELS) $(BIST_RESET_BENCH) $(BIST_CROSSING_MUTANT_PATCH)
	@rm -rf $(BIST_CROSSING_MUTANT_DIR) && mkdir -p $(BIST_CROSSING_MUTANT_DIR)
	@cp -R rtl $(BIST_CROSSING_MUTANT_DIR)/
	@patch -d $(BIST_CROSSING_MUTANT_DIR) -p1 -F 0 -N -s --no-backup-if-mismatch -i $(CURDIR)/$(BIST_CROSSING_MUTANT_PATCH) \
	  || { echo "bist-crossing-mutant: $(BIST_CROSSING_MUTANT_PATCH) does not apply to rtl/"; exit 1; }
	@$(call bist_crossing_sim,bist_reset_tb,$(BIST_CROSSING_MUTANT_RTL_FILES) $(BIST_CROSSING_MODELS) $(BIST_RESET_BENCH),$(BIST_CROSSING_MUTANT_DIR)/bist_reset)
	@run=$(BIST_CROSSING_MUTANT_DIR)/bist_reset; \
	if ( $(call bist_crossing_passed,$$run) ); then \
	  echo "bist-crossing-mutant: bist_reset_tb passed on the mutant"; exit 1; \
	elif grep -q '^e .*FAIL (BIST ran after trst_n)' $$run/run.log && ! grep -q '^check failed' $$run/run.log; then \
	  echo "bist-crossing-mutant: bist_reset_tb caught the mutant in case e, $$(grep -c '^e .*FAIL' $$run/run.log) trials"; \
	else \
	  echo "bist-crossing-mutant: bist_reset_tb failed for another reason, log $$run/run.log"; exit 1; \
	fi

.PHONY: bist-crossing-check bist-crossing-check-bad bist-crossing-mutant
