# Quesnel-ACC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/acc.toml

.PHONY: all cases check-cases model-check bench mutants coverage ci signoff unit-size unit-size-bad formal formal-bad

all: place

# Reference model and generated cases
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	scripts/check_cases.sh

model-check:
	$(PYTHON) model/check_small_step.py
	$(PYTHON) model/check_detector.py

# Testbench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

include flow/flow.mk

# Logic cells of each unit, from a synthesis that keeps the units apart
UNIT_WORK := build/unit_size
UNIT_STAT := $(UNIT_WORK)/reports/ihp-sg13g2/acc/base/synth_stat.txt

unit-size: flow-inputs
	$(FLOW_MAKE) WORK_HOME=$(UNIT_WORK) SYNTH_SCRIPT=scripts/synth_units.tcl synth
	tclsh scripts/unit_size.tcl $(UNIT_STAT)

# The flat netlist has no units, which must fail
unit-size-bad: synth
	tclsh scripts/unit_size.tcl $(FLOW_WORK)/reports/ihp-sg13g2/acc/base/synth_stat.txt

# Equivalence proofs of the surviving mutants, outside CI
formal:
	$(MAKE) -C formal all

formal-bad:
	$(MAKE) -k -C formal bad

include flow/clock_report.mk
include scripts/gatesim.mk
include scripts/own_checks.mk
include scripts/handoff.mk

# Everything CI runs
ci:
	scripts/ci.sh

# Full sign-off from a clean checkout
# The hand-off views come first, because sign-off compares the committed ones with them.
signoff: handoff
	scripts/signoff.sh
