# acc flow targets

FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/acc/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(FLOW_WORK) NUM_CORES=8 OPENROAD_EXE=$(shell command -v openroad) \
    YOSYS_EXE=$(shell command -v yosys)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
CHECK_FLOORPLAN = $(FLOW_MAKE) run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_ODB=$(PLACED_ODB)

.PHONY: flow-inputs grade grade-check grade-bad synth sdc-check floorplan place ci-flow placed-odb place-report picture \
    check-floorplan check-floorplan-bad cts trunks route final cts-report

# Derive the grade from the kit
grade:
	tclsh scripts/grade_setup.tcl -output constraints/grade.tcl

grade-check:
	tclsh scripts/grade_setup.tcl -output constraints/grade.tcl -check 1

# Ask for an early derate looser than the floor, which must fail
grade-bad:
	mkdir -p $(FLOW_WORK)
	tclsh scripts/grade_setup.tcl -output $(FLOW_WORK)/grade_bad.tcl -early_derate 0.97

# Match the build to the content of the flow's inputs
# Make judges by dates, which a new checkout resets. On a change of content the build starts afresh,
# and with the same content its results and logs are dated after the checkout, in their old order.
FLOW_INPUTS = $(sort $(wildcard rtl/*.v flow/*.tcl flow/*.mk constraints/*.sdc constraints/*.tcl))
flow-inputs: grade
	@mkdir -p $(FLOW_WORK)
	@sum=$$(cat $(FLOW_INPUTS) | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(FLOW_WORK)/inputs.sha1 2>/dev/null)" != "$$sum" ]; then \
	    echo "flow: inputs changed, the build starts afresh"; \
	    rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects; \
	    echo $$sum >$(FLOW_WORK)/inputs.sha1; \
	elif [ -d $(FLOW_RESULTS) ]; then \
	    echo "flow: inputs unchanged, results kept"; \
	    find $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects -type f -printf '%T@ %p\n' | \
	        sort -n | cut -d' ' -f2- | while read -r file; do touch "$$file"; done; \
	fi

synth: flow-inputs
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

cts: place
	$(FLOW_MAKE) cts

# Route the clock trunks alone between global and detailed routing
# The stage has its own database, 5_1_trunks.odb, from which the route step takes the trunks. It runs
# again when global routing is newer, and the route step runs again when the trunks are newer.
TRUNK_ODB := $(FLOW_RESULTS)/5_1_trunks.odb
trunks: cts
	$(FLOW_MAKE) grt
	if [ ! $(TRUNK_ODB) -nt $(FLOW_RESULTS)/5_1_grt.odb ]; then \
	    rm -f $(TRUNK_ODB) && \
	    $(FLOW_MAKE) run RUN_SCRIPT=flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunks && \
	    test -f $(TRUNK_ODB) && rm -f $(FLOW_RESULTS)/5_2_route.odb; \
	fi

route: trunks
	$(FLOW_MAKE) route

# Fill, final reports, netlist, parasitics and GDS
final: route
	$(FLOW_MAKE) finish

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

# Report timing after the clock tree at both corners
cts-report:
	$(FLOW_MAKE) run RUN_SCRIPT=scripts/report_stage_timing.tcl CHECK_ODB=4_cts.odb CHECK_SDC=4_cts.sdc \
	    RUN_LOG_NAME_STEM=cts_timing

# Draw the placed or the routed layout to a small picture
PICTURE_STAGE ?= 3_place
picture:
	mkdir -p build/picture
	echo "read_db $(FLOW_RESULTS)/$(PICTURE_STAGE).odb" > build/picture/write_def.tcl
	echo "write_def build/picture/$(PICTURE_STAGE).def" >> build/picture/write_def.tcl
	openroad -exit -no_splash build/picture/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd design=build/picture/$(PICTURE_STAGE).def \
	    -rd out=build/picture/$(PICTURE_STAGE).png \
	    -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(foreach master,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)"
