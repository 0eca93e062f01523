# Quesnel-ACC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/acc.toml

.PHONY: all cases check-cases model-check bench mutants coverage ci signoff

all: place

# Reference model and generated cases
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	scripts/check_cases.sh

model-check:
	$(PYTHON) model/check_small_step.py

# Testbench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

include flow/flow.mk
include flow/clock_report.mk
include scripts/gatesim.mk
include scripts/own_checks.mk
include scripts/handoff.mk

# Everything CI runs
ci:
	scripts/ci.sh

# Full sign-off from a clean checkout
signoff: final
	scripts/signoff.sh
