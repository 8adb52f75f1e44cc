MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16

# fault number and the message that its run must end with
MESSAGE_FAULTS := \
  1:own.lock \
  2:lock.message.in.flight \
  3:release.did.not.match \
  4:owns.an.entry \
  5:serial.order \
  6:every.transaction.completes
PIPELINE_FAULTS := \
  1:read.and.write.in.one.cycle \
  2:accepted.before.the.clear \
  3:no.request.lost \
  4:not.round-robin \
  5:equals.the.reference \
  6:no.request.lost

.PHONY: model model-messages model-pipeline model-faults
.PRECIOUS: $(MODEL_BUILD)/lock_%.c $(MODEL_BUILD)/fault_%.c \
  $(MODEL_BUILD)/fault_messages_%.m $(MODEL_BUILD)/fault_pipeline_%.m

model: model-messages model-pipeline model-faults

$(MODEL_BUILD):
	mkdir -p $@

# MODELS

$(MODEL_BUILD)/lock_%.c: $(MODEL_SOURCE)/lock_%.m | $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

model-messages model-pipeline: model-%: $(MODEL_BUILD)/lock_%
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1 || (tail -60 $<.log; exit 1)
	grep -q "No error found" $<.log
	grep "cover\|states, " $<.log

# FAULT VARIANTS

# Each variant sets FAULT and drops the cover properties, so that it fails on the
# property that the fault breaks and not on a cover that it no longer reaches.
define MODEL_FAULT_SOURCE
sed -e 's/^  FAULT : 0;/  FAULT : $*;/' -e '/^cover /,$$d' $< > $@
grep -q "^  FAULT : [1-9];" $@
endef

$(MODEL_BUILD)/fault_messages_%.m: $(MODEL_SOURCE)/lock_messages.m | $(MODEL_BUILD)
	$(MODEL_FAULT_SOURCE)

$(MODEL_BUILD)/fault_pipeline_%.m: $(MODEL_SOURCE)/lock_pipeline.m | $(MODEL_BUILD)
	$(MODEL_FAULT_SOURCE)

$(MODEL_BUILD)/fault_%.c: $(MODEL_BUILD)/fault_%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/lock_%: $(MODEL_BUILD)/lock_%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_BUILD)/fault_%: $(MODEL_BUILD)/fault_%.c
	$(MODEL_CC) -o $@ $< -lpthread

MODEL_FAULT_RUNS := \
  $(foreach f,$(MESSAGE_FAULTS),messages_$(f)) \
  $(foreach f,$(PIPELINE_FAULTS),pipeline_$(f))

model-faults: $(foreach r,$(MODEL_FAULT_RUNS),$(MODEL_BUILD)/fault_$(firstword $(subst :, ,$(r))))
	@for run in $(MODEL_FAULT_RUNS); do \
	  name=$${run%%:*}; \
	  message=$${run#*:}; \
	  log=$(MODEL_BUILD)/fault_$$name.log; \
	  if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/fault_$$name > $$log 2>&1; then \
	    echo "fault $$name: no error found"; exit 1; \
	  fi; \
	  if ! grep -q "$$message" $$log; then \
	    echo "fault $$name: failed without '$$message'"; tail -20 $$log; exit 1; \
	  fi; \
	  echo "fault $$name: found ($$message)"; \
	done
