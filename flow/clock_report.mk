# Routed clock targets

FLOW_WORK ?= build/flow
FLOW_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/acc/base
FLOW_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/acc/base
FLOW_MAKE ?= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(FLOW_WORK) NUM_CORES=8 OPENROAD_EXE=$(shell command -v openroad) \
    YOSYS_EXE=$(shell command -v yosys)
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT = $(FLOW_MAKE) run RUN_SCRIPT=scripts/clock_trunk_report.tcl CHECK_ODB=$(FINAL_ODB)

.PHONY: clock-report clock-report-bad clock-report-footprint-bad clock-report-summary-bad

# Report every clock trunk's layers and widths
clock-report:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_trunks REPORT_FILE=$(FLOW_REPORTS)/clock_trunks.rpt

# Take the rule off one trunk and copy a trunk wire onto Metal3, which must fail
clock-report-bad:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_trunks_bad REPORT_FILE=$(FLOW_REPORTS)/clock_trunks_bad.rpt \
	    CHECK_SPOIL=trunk

# Run a Metal3 wire from a pin stack to just past its cell, which must fail
clock-report-footprint-bad:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_trunks_footprint_bad \
	    REPORT_FILE=$(FLOW_REPORTS)/clock_trunks_footprint_bad.rpt CHECK_SPOIL=footprint

# Give each layer summary row the figures of the layer above, which must fail
clock-report-summary-bad:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_trunks_summary_bad \
	    REPORT_FILE=$(FLOW_REPORTS)/clock_trunks_summary_bad.rpt CHECK_SPOIL=summary
