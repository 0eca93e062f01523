# Hand-off views

HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_ODB := $(FLOW_RESULTS)/6_final.odb
HANDOFF_RUN = $(FLOW_MAKE) NUM_CORES=2 run CHECK_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF=$(abspath $(HANDOFF))

# Extraction rules of each corner
# The platform's rules hold one process corner, so each corner's file gets the capacitance scale of the
# flow's ECO_CAP_SCALE, as sign-off's extraction has.
HANDOFF_RCX_RULES_slow ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RCX_RULES_fast ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The timing models take the flow's constraints, in which every port is timed
HANDOFF_SDC := constraints/acc_flow.sdc

.PHONY: handoff handoff-views handoff-spef handoff-liberty handoff-abstract handoff-copy handoff-check handoff-bad

# The recipes below work on a finished build, so each one can be run again alone
handoff: final
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views:
	$(MAKE) --no-print-directory handoff-spef
	$(MAKE) --no-print-directory handoff-liberty
	$(MAKE) --no-print-directory handoff-abstract
	$(MAKE) --no-print-directory handoff-copy
	@echo "handoff: views in $(HANDOFF)"

# Extract each corner in a run of its own
handoff-spef:
	mkdir -p $(HANDOFF)
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_spef.tcl \
	    RUN_LOG_NAME_STEM=handoff_spef_$(corner) HANDOFF_CORNER=$(corner) \
	    HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES_$(corner)) &&) true

# Write each timing model in a session with only its corner loaded
handoff-liberty:
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_liberty.tcl \
	    RUN_LOG_NAME_STEM=handoff_liberty_$(corner) HANDOFF_CORNER=$(corner) \
	    HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) &&) true

handoff-abstract:
	$(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract

# Copy the layout and the constraints by mode, which source the grade from constraints/
handoff-copy:
	mkdir -p $(HANDOFF)/constraints
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/acc.gds
	cp constraints/acc_func.sdc constraints/acc_scan_shift.sdc constraints/grade.tcl $(HANDOFF)/constraints/

# Read every view back
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK = $(FLOW_MAKE) NUM_CORES=2 run RUN_SCRIPT=scripts/handoff_check.tcl
handoff-check:
	$(HANDOFF_CHECK) RUN_LOG_NAME_STEM=handoff_check HANDOFF=$(abspath $(HANDOFF))
	$(HANDOFF_PYTHON) scripts/handoff_gds_check.py $(HANDOFF)/acc.gds $(HANDOFF)/acc.lef

# Drop a pin from the abstract (or, with HANDOFF_SPOIL=size, widen it), which must fail
HANDOFF_SPOIL ?= pin
HANDOFF_BAD := build/handoff_bad
handoff-bad:
	rm -rf $(HANDOFF_BAD)
	cp -r $(HANDOFF) $(HANDOFF_BAD)
	if [ "$(HANDOFF_SPOIL)" = size ]; then \
	    sed -i 's/^  SIZE [0-9.]* BY/  SIZE 1900 BY/' $(HANDOFF_BAD)/acc.lef; \
	else \
	    sed -i '/^  PIN ring_do$$/,/^  END ring_do$$/d' $(HANDOFF_BAD)/acc.lef; \
	fi
	$(HANDOFF_CHECK) RUN_LOG_NAME_STEM=handoff_check_bad HANDOFF=$(abspath $(HANDOFF_BAD))
	$(HANDOFF_PYTHON) scripts/handoff_gds_check.py $(HANDOFF_BAD)/acc.gds $(HANDOFF_BAD)/acc.lef
