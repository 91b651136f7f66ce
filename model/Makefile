BUILD := ../build/model
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection off
CFLAGS := -O2 -mcx16

MODELS := exchange pipeline

# each fault run changes constants of one model and must end in an error,
# a failed assertion or a cover that is never hit
FAULTS := \
  exchange-stale-more:exchange:LIVE_MORE=0 \
  exchange-no-wait:exchange:ARB_WAIT=0 \
  exchange-no-partial:exchange:WAIT_PARTIAL=0 \
  exchange-one-slot:exchange:TOP_SLOTS=1 \
  exchange-short-reply:exchange:GAP=1 \
  pipeline-no-history:pipeline:HISTORY=0,SWEEP_EN=0 \
  pipeline-whole-bypass:pipeline:FIELD_BYPASS=0 \
  pipeline-stall-at-d:pipeline:STALL_AT_D=1 \
  pipeline-read-entry-second:pipeline:READ_ENTRY_FIRST=0 \
  pipeline-no-arbiter-wait:pipeline:ARBITER_WAITS=0 \
  pipeline-sweep-in-walk:pipeline:SWEEP_WAITS=0 \
  pipeline-sweep-no-restart:pipeline:SWEEP_RESTART=0 \
  pipeline-keyless-link:pipeline:UNLINK_AT_END=0 \
  pipeline-head-predecessor:pipeline:SELF_HEAD_PREDECESSOR=0 \
  pipeline-no-head-write:pipeline:HEAD_TO_HOME=0 \
  pipeline-push-without-link:pipeline:PUSH_LINK=0 \
  pipeline-self-at-tail:pipeline:SELF_AT_HEAD=0 \
  pipeline-no-borrow:pipeline:BORROW_HOMES=0

.PHONY: model faults clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.verifier)
	@for m in $(MODELS); do \
	  echo "== $$m"; \
	  $(BUILD)/$$m.verifier > $(BUILD)/$$m.log 2>&1; \
	  grep -E "not hit|failed|states, " $(BUILD)/$$m.log; \
	  grep -q "No error found" $(BUILD)/$$m.log || { echo "$$m: FAIL, see $(BUILD)/$$m.log"; exit 1; }; \
	  echo "$$m: PASS"; \
	done

faults: $(MODELS:%=$(BUILD)/%.m)
	@for f in $(FAULTS); do \
	  name=$${f%%:*}; rest=$${f#*:}; m=$${rest%%:*}; settings=$${rest#*:}; \
	  cp $(BUILD)/$$m.m $(BUILD)/$$name.m; \
	  for s in $$(echo $$settings | tr , ' '); do \
	    sed -i "s/^  $${s%%=*}: [0-9]*;/  $${s%%=*}: $${s#*=};/" $(BUILD)/$$name.m; \
	  done; \
	  rumur $(RUMUR_FLAGS) $(BUILD)/$$name.m --output $(BUILD)/$$name.c > /dev/null || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name.verifier $(BUILD)/$$name.c -lpthread || exit 1; \
	  $(BUILD)/$$name.verifier > $(BUILD)/$$name.log 2>&1; \
	  echo "== $$name ($$settings)"; \
	  if grep -q "No error found" $(BUILD)/$$name.log; then echo "$$name: no counterexample"; exit 1; fi; \
	  if grep -q "error trace for" $(BUILD)/$$name.log; then \
	    grep -A2 "error trace for" $(BUILD)/$$name.log | tail -1; \
	  else \
	    grep "not hit" $(BUILD)/$$name.log; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing (apt-get install -y rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) $< --output $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
