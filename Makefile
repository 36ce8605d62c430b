# Findhorn-UCID build
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk
include flow/views.mk
include scripts/own.mk

.PHONY: test cases check-cases model-test bench coverage mutants

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --list-size 8

check-cases:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_cases.py --list-size 8 --check

model-test:
	$(PYTHON) -m pytest -q tests/model

# BENCH
# Release 1.0's folders keep their names, and the derivative's get its own.
CHECK_OUT = build/signoff/$(if $(filter ucid,$(VARIANT)),,$(TOP_LEVEL)_)

bench:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(JOBS) --only lock,design,bench --out $(CHECK_OUT)bench

coverage:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(JOBS) --only coverage --out $(CHECK_OUT)coverage

mutants:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(JOBS) --only mutants --out $(CHECK_OUT)mutants

# SIGN-OFF
# Every level is rebuilt to GDS and judged, the partition first, because the
# top reads its views and its run. The project's own checks follow, and the
# top's hand-off views and clock figures are written on the way. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv after a change that moves the figures.
OWN_CHECKS = own-scan own-reset own-flat own-slvt own-idle own-psf-share own-psf-exceptions own-sram

.PHONY: signoff-psf signoff-top signoff

signoff-psf:
	$(MAKE) psf-views psf-gds
	$(SIGNOFF) run signoff/$(PSF_LEVEL).toml -j $(THREADS)

signoff-top:
	$(MAKE) gds
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(THREADS)

ifeq ($(VARIANT),ucid8b)
# Revision B is signed off on release 1.1's partition, which is rebuilt to
# GDS and signed off first, since the top's sign-off takes the partition's
# run on the same GDS. Its own checks add the final layout's floorplan and pin plan,
# the SRAM clock advance, the added cells against release 1.3's targets,
# the port registers' clock arrival and the hand-off views against release
# 1.2's. The abstract, timing views, constraints and the Liberty
# comparison are then copied into views/ucid8b (flow/views.mk), where a
# change shows in git.
REVISION_B_CHECKS = own-floorplan own-sram-clock own-added-cells own-port-arrival handoff-compare
signoff:
	$(MAKE) psf-views psf-gds
	$(MAKE) gds handoff clock-figures
	status=0; \
	$(SIGNOFF) run signoff/$(PSF_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS) $(REVISION_B_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) views || status=1; \
	exit $$status
else ifndef ECO_NAME
signoff:
	$(MAKE) psf-views psf-gds
	$(MAKE) gds handoff clock-figures
	status=0; \
	$(SIGNOFF) run signoff/$(PSF_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(if $(filter ucid8,$(VARIANT)),$(MAKE) VARIANT=ucid8_dtx_off signoff || status=1;) \
	exit $$status
else
# A functional ECO's level is signed off on its base's partition, which
# the base's own sign-off has judged in the same run.
signoff:
	$(MAKE) gds handoff handoff-compare clock-figures
	status=0; \
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS) $(ECO_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status
endif

# THE DERIVATIVE
# Any target with -ucid8 appended runs for the eight-path derivative, as
# signoff-ucid8 does from a clean checkout to GDS, sign-off and own checks.
%-ucid8:
	$(MAKE) VARIANT=ucid8 $*

# RELEASE 1.2
# The functional ECO dtx_off on release 1.1's top, which signoff-ucid8
# applies and signs off after release 1.1 itself.
%-ucid8_dtx_off:
	$(MAKE) VARIANT=ucid8_dtx_off $*

# RELEASE 1.3
# Revision B of release 1.2's top, laid out again from synthesis.
%-ucid8b:
	$(MAKE) VARIANT=ucid8b $*

# CI
# Release 1.0's checks, the derivative's and release 1.2's run side by
# side, release 1.2's with the ECO's patched bench and synthesis. Revision
# B's placement follows the derivative's in its lane, since both place the
# same partition.
test:
	scripts/run_checks.sh model-test check-cases bench coverage mutants own-reset own-psf-exceptions own-sram \
	  own-fails flow-ci -- bench-ucid8 own-reset-ucid8 own-psf-exceptions-ucid8 own-sram-ucid8 flow-ci-ucid8 \
	  flow-ci-ucid8b -- bench-ucid8_dtx_off synth-equivalence-ucid8_dtx_off
