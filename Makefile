# Findhorn-UCID build
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk

.PHONY: test cases check-cases model-test bench mutants signoff-psf signoff-top signoff

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q tests/model

# BENCH
bench:
	$(SIGNOFF) run signoff/ucid.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/ucid.toml -j $(JOBS) --only mutants --out build/signoff/mutants

# CI
test:
	scripts/run_checks.sh model-test check-cases bench mutants flow-ci
