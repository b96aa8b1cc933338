# Codroipo-DSC: cases, function checks, layout stages, project checks and sign-off.
# Tool commands and their options live in tools/ (see tools/README.rst).

include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
include scripts/checks.mk
include tools/sim.mk

SIGNOFF_JOBS ?= 12
PYTHON ?= python3

.PHONY: cases cases-check model-check function ci signoff docs

# model and cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > build/cases/generate.log
	diff -r tests/cases build/cases/ --exclude=generate.log

model-check:
	$(PYTHON) model/dsc_model.py --selftest

# testbench, coverage and mutants at the top (the tile is tested where it stands)
function:
	signoff run signoff/dsc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# constraints against the limits on the placed tile and the placed top
early: early-tile early-top

# the landing checks; each step is run and counted, and any failure fails the whole
ci:
	@bash scripts/ci_steps.sh

# every level to GDS, the sign-off of each level and the project's own checks
signoff:
	@bash scripts/signoff_steps.sh

docs:
	mkdir -p build/docs
	for doc in doc/*.rst; do $(PYTHON) -m docutils --halt=2 $$doc build/docs/$$(basename $$doc .rst).html || exit 1; done
