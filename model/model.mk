# Murphi models of the cache protocol, run with rumur outside CI

MODEL_SRC := model/murphi
MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

# name:model:expected result:constant overrides joined by +
# A run that expects a property name must fail on exactly that property.
MODEL_RUNS := \
  messages_cache:messages:pass:CHECK_PROGRESS=false+CORE_RESET=false+APB_RESET=false+ENABLE_CHANGES=false+INVALIDATES=false+KEYS=1+LINES=3+ANY_FIRST_BLOCK=false \
  messages_control:messages:pass:CHECK_PROGRESS=false+SET0_LINES=1+LINES=2+FLASH_ERRORS=false+BEAT_PAIRS=true+ENTRIES=1+RQ_DEPTH=1+ANY_FIRST_BLOCK=false \
  messages_progress:messages:pass:SET0_LINES=1+LINES=2+BEAT_PAIRS=true+ENTRIES=1+RQ_DEPTH=2+ANY_FIRST_BLOCK=false+CORE_RESET=false+APB_RESET=false+KEYS=1 \
  messages_untimed_resets:messages:pass:CHECK_PROGRESS=false+SET0_LINES=1+LINES=2+FLASH_ERRORS=false+BEAT_PAIRS=true+ENTRIES=1+RQ_DEPTH=1+ANY_FIRST_BLOCK=false+UNTIMED_RESETS=true \
  pipeline:pipeline:pass:CHECK_PROGRESS=false \
  pipeline_progress:pipeline:pass:LINES=3

MODEL_FAULTS := \
  pipeline_overlap:pipeline:install_way_not_pinned:CHECK_PROGRESS=false+ALLOW_OVERLAP=true \
  pipeline_victim_ignores_entries:pipeline:install_way_not_held:CHECK_PROGRESS=false+VICTIM_IGNORES_ENTRIES=true \
  pipeline_victim_ignores_pins:pipeline:install_way_not_pinned:CHECK_PROGRESS=false+VICTIM_IGNORES_PINS=true \
  messages_toggles_as_written:messages:invalidate_leaves_no_old_line:CHECK_PROGRESS=false+SET0_LINES=1+LINES=2+FLASH_ERRORS=false+BEAT_PAIRS=true+ENTRIES=1+RQ_DEPTH=1+ANY_FIRST_BLOCK=false+RESETS_CLEAR_BOTH_TOGGLES=false \
  messages_two_invalidates_pending:messages:invalidate_leaves_no_old_line:CHECK_PROGRESS=false+SET0_LINES=1+LINES=2+FLASH_ERRORS=false+BEAT_PAIRS=true+ENTRIES=1+RQ_DEPTH=1+ANY_FIRST_BLOCK=false+TWO_INVALIDATES_PENDING=true \
  messages_disable_without_drain:messages:enabling_starts_idle:CHECK_PROGRESS=false+SET0_LINES=1+LINES=2+FLASH_ERRORS=false+BEAT_PAIRS=true+ENTRIES=1+RQ_DEPTH=1+ANY_FIRST_BLOCK=false+DISABLE_WITHOUT_DRAIN=true \
  messages_free_with_readers:messages:entry_kept_for_readers:CHECK_PROGRESS=false+CORE_RESET=false+APB_RESET=false+ENABLE_CHANGES=false+INVALIDATES=false+KEYS=1+LINES=3+ANY_FIRST_BLOCK=false+FREE_WITH_READERS=true \
  messages_free_on_first_error:messages:beat_for_live_entry:CHECK_PROGRESS=false+CORE_RESET=false+APB_RESET=false+ENABLE_CHANGES=false+INVALIDATES=false+KEYS=1+LINES=3+ANY_FIRST_BLOCK=false+SINGLE_BLOCK_SEGMENTS=true+FREE_ON_FIRST_ERROR=true \
  messages_victim_ignores_entries:messages:install_way_not_held:CHECK_PROGRESS=false+CORE_RESET=false+APB_RESET=false+ENABLE_CHANGES=false+INVALIDATES=false+KEYS=1+LINES=3+ANY_FIRST_BLOCK=false+VICTIM_IGNORES_ENTRIES=true \
  messages_victim_ignores_pins:messages:install_way_not_pinned:CHECK_PROGRESS=false+CORE_RESET=false+APB_RESET=false+ENABLE_CHANGES=false+INVALIDATES=false+KEYS=1+LINES=3+ANY_FIRST_BLOCK=false+VICTIM_IGNORES_PINS=true

.PHONY: model model-faults

model:
	@$(call model_run_list,$(MODEL_RUNS) $(MODEL_FAULTS))

model-faults:
	@$(call model_run_list,$(MODEL_FAULTS))

# Each run gets its own copy of the model with the constants overridden,
# so the committed sources keep the checked configuration.
define model_run_list
command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }; \
mkdir -p $(MODEL_DIR); \
failed=0; \
for run in $(1); do \
  name=$${run%%:*}; rest=$${run#*:}; \
  source=$${rest%%:*}; rest=$${rest#*:}; \
  expect=$${rest%%:*}; overrides=$${rest#*:}; \
  base=$(MODEL_DIR)/$$name; \
  cp $(MODEL_SRC)/$$source.m $$base.m || exit 1; \
  for pair in $$(echo $$overrides | tr '+' ' '); do \
    key=$${pair%%=*}; value=$${pair#*=}; \
    grep -q "^  $$key: " $$base.m || { echo "model: $$name has no constant $$key"; exit 1; }; \
    sed -i "s/^  $$key: .*;/  $$key: $$value;/" $$base.m; \
  done; \
  rumur --threads $(MODEL_THREADS) --deadlock-detection off $$base.m -o $$base.c > $$base.rumur.log 2>&1 \
    || { echo "model: $$name: rumur failed, see $$base.rumur.log"; exit 1; }; \
  cc -O2 -mcx16 -o $$base $$base.c -lpthread \
    || { echo "model: $$name: compile failed"; exit 1; }; \
  start=$$(date +%s); \
  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$base.log | tail -1); \
  if [ $$status -eq 124 ]; then \
    result="FAIL (time-out after $(MODEL_TIMEOUT) s)"; failed=1; \
  elif [ "$$expect" = pass ]; then \
    if [ $$status -eq 0 ] && grep -q 'No error found' $$base.log; then \
      result="pass"; \
    else \
      result="FAIL ($$(grep -m1 -o '"[a-z_]*" failed\|Assertion failed: .*\|[a-z].*within rule.*' $$base.log))"; failed=1; \
    fi; \
  else \
    if grep -q -e "\"$$expect\" failed" -e "^[[:space:]]*Assertion failed: .*: $$expect\$$" $$base.log; then \
      result="pass (fails $$expect as expected)"; \
    else \
      result="FAIL (expected $$expect to fail)"; failed=1; \
    fi; \
  fi; \
  printf '%-36s %-10s %8s s  %s\n' "$$name" "$${states:-?} states" "$$seconds" "$$result"; \
done; \
exit $$failed
endef
