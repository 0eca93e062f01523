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

.PHONY: handoff handoff-views handoff-spef handoff-liberty handoff-abstract handoff-copy handoff-sdc handoff-check \
    handoff-sdc-check handoff-sdc-bad handoff-bad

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

# Copy the layout, and write the constraints of each mode and corner
handoff-copy:
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/acc.gds
	$(MAKE) --no-print-directory handoff-sdc

# Constraints by mode and corner, as plain SDC with the port budgets resolved on the final layout
# Each session reads the layout, the corner's SPEF and the mode's SDC as sign-off does, writes what the timer
# holds, and keeps its slacks in $(HANDOFF_SDC_WORK) for the read-back. The sessions run on one thread, as
# sign-off's timing does; on two, a few endpoint slacks came out 1 fs apart from sign-off's.
HANDOFF_MODES := func scan_shift
HANDOFF_SDC_WORK := build/handoff_sdc
handoff-sdc:
	rm -rf $(HANDOFF)/constraints $(HANDOFF_SDC_WORK)
	mkdir -p $(HANDOFF)/constraints $(HANDOFF_SDC_WORK)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN) NUM_CORES=1 \
	    RUN_SCRIPT=scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(mode)_$(corner) \
	    HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_SDC_WORK=$(abspath $(HANDOFF_SDC_WORK)) &&)) true

# Read every view back
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK = $(FLOW_MAKE) NUM_CORES=2 run RUN_SCRIPT=scripts/handoff_check.tcl
handoff-check:
	$(HANDOFF_CHECK) RUN_LOG_NAME_STEM=handoff_check HANDOFF=$(abspath $(HANDOFF))
	$(HANDOFF_PYTHON) scripts/handoff_gds_check.py $(HANDOFF)/acc.gds $(HANDOFF)/acc.lef
	$(MAKE) --no-print-directory handoff-sdc-check

# Read the constraints back in OpenSTA with the sign-off tool hidden (scripts/hidden_sta.sh)
# First the project's own SDC must fail there; then each mode and corner is read from the hand-off folder alone
# and its slacks are held to the writer's and, when sign-off has timed this layout, to sign-off's.
HANDOFF_SDC_CHECK = $(FLOW_MAKE) NUM_CORES=1 run RUN_SCRIPT=scripts/handoff_sdc_check.tcl \
    OPENROAD_EXE=$(abspath scripts/hidden_sta.sh) CHECK_ODB=$(abspath $(HANDOFF_ODB)) \
    HANDOFF_SDC_SIGNOFF=$(abspath build/signoff/acc)
handoff-sdc-check:
	$(HANDOFF_SDC_CHECK) RUN_LOG_NAME_STEM=handoff_sdc_hidden HANDOFF=$(abspath $(HANDOFF)) \
	    HANDOFF_SDC_WORK=$(abspath $(HANDOFF_SDC_WORK)) HANDOFF_SDC_STEP=hidden HANDOFF_CORNER=slow
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_CHECK) \
	    RUN_LOG_NAME_STEM=handoff_sdc_check_$(mode)_$(corner) HANDOFF=$(abspath $(HANDOFF)) \
	    HANDOFF_SDC_WORK=$(abspath $(HANDOFF_SDC_WORK)) HANDOFF_SDC_STEP=read HANDOFF_MODE=$(mode) \
	    HANDOFF_CORNER=$(corner) &&)) true

# Move the functional slow corner's in_valid setup budget from 3.0 to 2.9 ns (or, with HANDOFF_SDC_SPOIL=source,
# add a line that sources sign-off's helper), which must fail
HANDOFF_SDC_SPOIL ?= budget
HANDOFF_SDC_BAD := build/handoff_sdc_bad
handoff-sdc-bad:
	rm -rf $(HANDOFF_SDC_BAD)
	mkdir -p $(HANDOFF_SDC_BAD)/work
	cp -r $(HANDOFF)/constraints $(HANDOFF_SDC_BAD)/
	ln -s $(abspath $(HANDOFF))/acc.v $(abspath $(HANDOFF))/acc_slow.spef $(HANDOFF_SDC_BAD)/
	cp $(HANDOFF_SDC_WORK)/reference_func_slow.tsv $(HANDOFF_SDC_BAD)/work/
	if [ "$(HANDOFF_SDC_SPOIL)" = source ]; then \
	    echo 'source /opt/signoff/sdc.tcl' >>$(HANDOFF_SDC_BAD)/constraints/acc_func_slow.sdc; \
	else \
	    sed -i '/get_ports {in_valid}\]$$/s/^set_input_delay 3.000000 /set_input_delay 2.900000 /' \
	        $(HANDOFF_SDC_BAD)/constraints/acc_func_slow.sdc; \
	fi
	$(HANDOFF_SDC_CHECK) RUN_LOG_NAME_STEM=handoff_sdc_check_bad HANDOFF=$(abspath $(HANDOFF_SDC_BAD)) \
	    HANDOFF_SDC_WORK=$(abspath $(HANDOFF_SDC_BAD))/work HANDOFF_SDC_STEP=read HANDOFF_MODE=func HANDOFF_CORNER=slow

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

# Whether the timing models carry the grade's derates: one arc of each kind against the block's own timing with
# and without them (scripts/handoff_derates.tcl). The models were found to carry none (run release-13).
HANDOFF_DERATES_EXPECT ?= without
HANDOFF_DERATES_WORK := build/handoff_derates
HANDOFF_DERATES = $(HANDOFF_RUN) NUM_CORES=1 RUN_SCRIPT=scripts/handoff_derates.tcl HANDOFF_SDC=$(abspath $(HANDOFF_SDC))
.PHONY: handoff-derates handoff-derates-bad
handoff-derates:
	mkdir -p $(HANDOFF_DERATES_WORK)
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DERATES) RUN_LOG_NAME_STEM=handoff_derates_$(corner) \
	    HANDOFF_CORNER=$(corner) HANDOFF_DERATES_EXPECT=$(HANDOFF_DERATES_EXPECT) \
	    HANDOFF_DERATES_REPORT=$(abspath $(HANDOFF_DERATES_WORK))/derates_$(corner).txt &&) true

# Compare the slow model as if it carried the derates, which must fail
handoff-derates-bad:
	mkdir -p $(HANDOFF_DERATES_WORK)
	$(HANDOFF_DERATES) RUN_LOG_NAME_STEM=handoff_derates_bad HANDOFF_CORNER=slow HANDOFF_DERATES_EXPECT=with \
	    HANDOFF_DERATES_REPORT=$(abspath $(HANDOFF_DERATES_WORK))/derates_bad.txt
