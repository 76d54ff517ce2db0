# Yarra-XIP block implementation

SIGNOFF_CONFIG := signoff/yarra_xip.toml
THREADS ?= 8

.PHONY: all ci test-model bench model synth place signoff signoff-function clean

all: signoff

-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk

# Checks that run on every landing
ci: test-model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_function
	$(MAKE) place
	$(MAKE) place-check
	signoff run $(SIGNOFF_CONFIG) --early build/yarra_xip/3_place.odb --out build/signoff/ci_early

test-model:
	python3 -m pytest -q model

# Whole sign-off from a clean checkout
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

clean:
	rm -rf build/yarra_xip build/signoff build/tb build/model
