# Murphi models of the counted-write protocol, run outside CI

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# Each run copies a model, changes the listed constants and either passes or
# stops on the counterexample it names.
MODEL_RUNS := messages messages_after_release messages_early_record messages_early_count \
              pipeline pipeline_after_release pipeline_clear_margin pipeline_clear_late

messages_SOURCE := hiu_messages
messages_SET :=
messages_EXPECT := pass

messages_after_release_SOURCE := hiu_messages
messages_after_release_SET := EARLY_SEND=1
messages_after_release_EXPECT := pass

messages_early_record_SOURCE := hiu_messages
messages_early_record_SET := EARLY_SEND=2
messages_early_record_EXPECT := a record of this step is missing from its region

messages_early_count_SOURCE := hiu_messages
messages_early_count_SET := EARLY_SEND=3
messages_early_count_EXPECT := rel_count is not the N of this step

pipeline_SOURCE := hiu_pipeline
pipeline_SET :=
pipeline_EXPECT := pass

# Cut to N of 2 and one slot per region, since the full size runs past five minutes
pipeline_after_release_SOURCE := hiu_pipeline
pipeline_after_release_SET := EARLY_SEND=1 MAX_COUNT=2 LIMIT=1
pipeline_after_release_EXPECT := pass

pipeline_clear_margin_SOURCE := hiu_pipeline
pipeline_clear_margin_SET := CLEAR_EXTRA=9
pipeline_clear_margin_EXPECT := pass

pipeline_clear_late_SOURCE := hiu_pipeline
pipeline_clear_late_SET := CLEAR_EXTRA=10
pipeline_clear_late_EXPECT := no error bit while the input rule holds

define model_run
	@set -e; \
	out=$(MODEL_BUILD)/$(1); \
	cp $(MODEL_DIR)/$($(1)_SOURCE).m $$out.m; \
	for setting in $($(1)_SET); do \
	  name=$${setting%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $$out.m || { echo "model: $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $$out.m; \
	done; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection stuck --output $$out.c $$out.m; \
	$(MODEL_CC) -O2 -mcx16 -o $$out $$out.c -lpthread; \
	status=0; \
	timeout $(MODEL_SECONDS) $$out > $$out.log 2>&1 || status=$$?; \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$out.log | sed 's/^[[:space:]]*//' || true); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	elif [ "$($(1)_EXPECT)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$out.log; then \
	    echo "model: $(1): pass, $$explored"; \
	  else \
	    grep -E 'failed|violated|deadlock|undefined|rror' $$out.log | head -5; \
	    echo "model: $(1): FAIL, see $$out.log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF '$($(1)_EXPECT)' $$out.log; then \
	  echo "model: $(1): stops on the expected counterexample ($($(1)_EXPECT)), $$explored"; \
	else \
	  echo "model: $(1): FAIL, expected the counterexample '$($(1)_EXPECT)', see $$out.log"; exit 1; \
	fi

endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(foreach run,$(MODEL_RUNS),$(call model_run,$(run)))
