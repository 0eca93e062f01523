# Quesnel-ACC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/acc.toml

.PHONY: all cases check-cases model-check bench mutants coverage ci signoff unit-size unit-size-bad formal formal-bad \
    grade-bad-setup grade-bad-hold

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

# Ask for ageing below the setup floor but above the hold floor for clock cells, which must fail
grade-bad-setup:
	mkdir -p $(FLOW_WORK)
	tclsh scripts/grade_setup.tcl -output $(FLOW_WORK)/grade_bad_setup.tcl -ageing 0.05

# Ask for no ageing, below the hold floor for clock cells, which must fail
grade-bad-hold:
	mkdir -p $(FLOW_WORK)
	tclsh scripts/grade_setup.tcl -output $(FLOW_WORK)/grade_bad_hold.tcl -ageing 0

# Trunk spacing stage on the routed database, between the route and the fill
# It measures every trunk shape on Metal4 and Metal5 against the other nets' shapes and routes the
# nets that come closer than the trunk rule's spacing again (scripts/trunk_space.tcl), for up to
# TRUNK_SPACE_ROUNDS rounds, with obstructions over the trunk shapes within TRUNK_SPACE_REACH um of
# each miss. It runs again when the routed database is newer than its stamp, or when its scripts change.
TRUNK_SPACE_STAMP := $(FLOW_RESULTS)/5_2_route_space.sha1
TRUNK_SPACE_ROUNDS ?= 3
TRUNK_SPACE_REACH ?= 3
TRUNK_SPACE_RUN = $(FLOW_MAKE) run RUN_SCRIPT=scripts/trunk_space.tcl TRUNK_SPACE_ROUNDS=$(TRUNK_SPACE_ROUNDS) \
    TRUNK_SPACE_REACH=$(TRUNK_SPACE_REACH)
.PHONY: trunk-space trunk-space-bad
trunk-space: route
	@sum=$$(cat scripts/trunk_space.tcl flow/trunk_util.tcl flow/util.tcl | sha1sum | cut -d' ' -f1); \
	if [ ! -f $(TRUNK_SPACE_STAMP) ] || [ $(FLOW_RESULTS)/5_2_route.odb -nt $(TRUNK_SPACE_STAMP) ] || \
	        [ "$$(cat $(TRUNK_SPACE_STAMP))" != "$$sum" ]; then \
	    $(TRUNK_SPACE_RUN) RUN_LOG_NAME_STEM=5_2_route_space && echo $$sum >$(TRUNK_SPACE_STAMP); \
	else \
	    echo "trunk-space: routed database unchanged since the stage ran"; \
	fi
final: trunk-space

# Plant a signal wire 0.30 um beside a trunk with no round of rerouting, which must fail
trunk-space-bad:
	$(TRUNK_SPACE_RUN) RUN_LOG_NAME_STEM=5_2_route_space_bad TRUNK_SPACE_SPOIL=1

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

# Plant a signal wire 0.30 um beside a trunk, inside the rule but outside the kit's spacing, which must fail
.PHONY: clock-report-neighbour-bad
clock-report-neighbour-bad:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_trunks_neighbour_bad \
	    REPORT_FILE=$(FLOW_REPORTS)/clock_trunks_neighbour_bad.rpt CHECK_SPOIL=neighbour

include scripts/gatesim.mk
include scripts/own_checks.mk
include scripts/handoff.mk
include eco/eco.mk
include scripts/worst_paths.mk

# Everything CI runs
ci:
	scripts/ci.sh

# Full sign-off from a clean checkout
# The hand-off views come first, because sign-off compares the committed ones with them.
signoff: handoff
	scripts/signoff.sh
