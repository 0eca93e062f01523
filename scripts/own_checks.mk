# Own checks of the final layout

FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_SPEF ?= $(FLOW_RESULTS)/6_final.spef
POWER_OPTIONS = -netlist $(POWER_NETLIST) -spef $(POWER_SPEF) -threads 4
OWN_CHECK = $(FLOW_MAKE) NUM_CORES=4 run CHECK_ODB=$(FINAL_ODB)

.PHONY: idle-power idle-power-bad gated-share gated-share-bad utilization utilization-bad antenna-strict \
    antenna-strict-bad clock-branches clock-branches-bad route-check-bad

# Idle against full-load standard-cell power
idle-power:
	tclsh scripts/idle_power.tcl $(POWER_OPTIONS)

# Take a one-sided case as the idle run, which must fail
idle-power-bad:
	tclsh scripts/idle_power.tcl $(POWER_OPTIONS) -idle one_side -work build/power_bad \
	    -report build/power_bad/idle_power.rpt

# Share of flops behind clock gates
gated-share:
	$(OWN_CHECK) RUN_SCRIPT=scripts/gated_share.tcl RUN_LOG_NAME_STEM=gated_share

# Bypass the root clock gates, which must fail
gated-share-bad:
	$(OWN_CHECK) RUN_SCRIPT=scripts/gated_share.tcl RUN_LOG_NAME_STEM=gated_share_bad CHECK_SPOIL=1

# Utilization of the final layout
utilization:
	$(OWN_CHECK) RUN_SCRIPT=scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization

# Upsize every cell one drive strength, which must fail
utilization-bad:
	$(OWN_CHECK) RUN_SCRIPT=scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization_bad CHECK_SPOIL=1

# Antenna ratios by a strict copy of the kit's deck
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_MAY_STAND ?= 220
ANTENNA_RUN = ANTENNA_PYTHON=$(ANTENNA_PYTHON) ANTENNA_MAY_STAND=$(ANTENNA_MAY_STAND) scripts/antenna_strict.sh

antenna-strict:
	$(ANTENNA_RUN) $(ANTENNA_GDS) acc build/antenna

# Draw a gate whose driver only Metal2 joins, at a Metal1 ratio of 308, which must fail
antenna-strict-bad:
	mkdir -p build/antenna_bad
	$(ANTENNA_PYTHON) scripts/antenna_bad_layout.py build/antenna_bad/antenna_bad.gds antenna_bad
	$(ANTENNA_RUN) build/antenna_bad/antenna_bad.gds antenna_bad build/antenna_bad

# Insertion delay of each clock branch at the slow corner
BRANCH_RUN = $(FLOW_MAKE) NUM_CORES=2 run RUN_SCRIPT=scripts/clock_branches.tcl CHECK_ODB=$(FINAL_ODB) \
    CHECK_SPEF=$(HANDOFF)/acc_slow.spef CHECK_SDC=constraints/acc_func.sdc

clock-branches:
	$(BRANCH_RUN) RUN_LOG_NAME_STEM=clock_branches REPORT_FILE=$(FLOW_REPORTS)/clock_branches.rpt

# Disconnect one flop's clock pin, which must fail
clock-branches-bad:
	$(BRANCH_RUN) RUN_LOG_NAME_STEM=clock_branches_bad REPORT_FILE=$(FLOW_REPORTS)/clock_branches_bad.rpt \
	    CHECK_SPOIL=1

# Plant a short between two signal nets, on which the route step's design-rule check must stop
route-check-bad:
	$(FLOW_MAKE) NUM_CORES=4 run RUN_SCRIPT=scripts/route_check_bad.tcl CHECK_ODB=$(FLOW_RESULTS)/5_2_route.odb \
	    RUN_LOG_NAME_STEM=route_check_bad

# Spare cells against their listings from placement, with their distances
SPARE_RUN = $(FLOW_MAKE) NUM_CORES=2 run RUN_SCRIPT=scripts/spare_cells.tcl CHECK_ODB=$(FINAL_ODB) \
    SPARE_CREATED=$(abspath $(FLOW_RESULTS))/spare_cells.tsv SPARE_PLACED=$(abspath $(FLOW_RESULTS))/spare_cells_placed.tsv
.PHONY: spare-cells spare-cells-bad

spare-cells:
	$(SPARE_RUN) RUN_LOG_NAME_STEM=spare_cells REPORT_FILE=$(abspath $(FLOW_REPORTS))/spare_cells.rpt

# Move one spare and open another's input, which must fail
spare-cells-bad:
	$(SPARE_RUN) RUN_LOG_NAME_STEM=spare_cells_bad REPORT_FILE=$(abspath $(FLOW_REPORTS))/spare_cells_bad.rpt \
	    CHECK_SPOIL=1
