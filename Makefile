PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: ci test model-test vectors bench-signoff signoff clean

# what CI runs on every landing
ci: model-test bench-signoff ci-flow

test: ci

model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_vectors.py
	$(PYTHON) tests/cases/make_lowbins.py

bench-signoff:
	$(SIGNOFF) run signoff/spc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# make targets of the project's own checks, run after the sign-off command
OWN_CHECKS ?=

# full rebuild of the block to GDS and views, then the sign-off command, the project's own checks and the ECO's drift report
signoff:
	rm -rf build/spc build/kit
	$(MAKE) views BLOCK_DIR=build/spc
	status=0; \
	$(SIGNOFF) run signoff/spc.toml || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) eco-drift || status=1; \
	$(MAKE) reset-timing || status=1; \
	exit $$status

clean:
	rm -rf build/spc build/signoff

-include flow/flow.mk
-include scripts/checks.mk
