# Findhorn-UCID build
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk
include scripts/own.mk

.PHONY: test cases check-cases model-test bench coverage mutants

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

coverage:
	$(SIGNOFF) run signoff/ucid.toml -j $(JOBS) --only coverage --out build/signoff/coverage

mutants:
	$(SIGNOFF) run signoff/ucid.toml -j $(JOBS) --only mutants --out build/signoff/mutants

# SIGN-OFF
# Every level is rebuilt to GDS and judged, the partition first, because the
# top reads its views and its run. The project's own checks follow, and the
# top's hand-off views and clock figures are written on the way. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv after a change that moves the figures.
OWN_CHECKS = own-scan own-reset own-flat own-slvt own-idle own-psf-share own-psf-exceptions own-sram

.PHONY: signoff-psf signoff-top signoff

signoff-psf:
	$(MAKE) psf-views psf-gds
	$(SIGNOFF) run signoff/ucid_psf.toml -j $(THREADS)

signoff-top:
	$(MAKE) gds
	$(SIGNOFF) run signoff/ucid.toml -j $(THREADS)

signoff:
	$(MAKE) psf-views psf-gds
	$(MAKE) gds handoff clock-figures
	status=0; \
	$(SIGNOFF) run signoff/ucid_psf.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/ucid.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# CI
test:
	scripts/run_checks.sh model-test check-cases bench coverage mutants own-reset own-psf-exceptions own-sram own-fails flow-ci
