# acc flow targets

FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/acc/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(FLOW_WORK) NUM_CORES=8 OPENROAD_EXE=$(shell command -v openroad) \
    YOSYS_EXE=$(shell command -v yosys)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
CHECK_FLOORPLAN = $(FLOW_MAKE) run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_ODB=$(PLACED_ODB)

.PHONY: grade grade-check grade-bad synth sdc-check floorplan place ci-flow placed-odb place-report \
    check-floorplan check-floorplan-bad

# Derive the grade from the kit
grade:
	tclsh scripts/grade_setup.tcl -output constraints/grade.tcl

grade-check:
	tclsh scripts/grade_setup.tcl -output constraints/grade.tcl -check 1

# Ask for an early derate looser than the floor, which must fail
grade-bad:
	mkdir -p $(FLOW_WORK)
	tclsh scripts/grade_setup.tcl -output $(FLOW_WORK)/grade_bad.tcl -early_derate 0.97

synth: grade
	$(FLOW_MAKE) synth

# Check both modes' constraints on the netlist
sdc-check: synth
	$(FLOW_MAKE) run RUN_SCRIPT=scripts/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_func \
	    CHECK_ODB=1_synth.odb CHECK_SDC=constraints/acc_func.sdc
	$(FLOW_MAKE) run RUN_SCRIPT=scripts/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_scan_shift \
	    CHECK_ODB=1_synth.odb CHECK_SDC=constraints/acc_scan_shift.sdc

floorplan: sdc-check
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place

# Run through placement and hold the result to the floorplan
# Legalization is included because halos and the clock hub are only settled in a legal placement.
ci-flow: place
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan

placed-odb:
	@echo $(PLACED_ODB)

check-floorplan:
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan

# Rotate a macro and push a cell into a halo, which must fail
check-floorplan-bad:
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_SPOIL=1

# Report placed timing at both corners
place-report:
	$(FLOW_MAKE) run RUN_SCRIPT=scripts/report_placed_timing.tcl CHECK_ODB=3_place.odb \
	    RUN_LOG_NAME_STEM=placed_timing
