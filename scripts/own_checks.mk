# Own checks of the final layout

FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_SPEF ?= $(FLOW_RESULTS)/6_final.spef
POWER_OPTIONS = -netlist $(POWER_NETLIST) -spef $(POWER_SPEF) -threads 4
OWN_CHECK = $(FLOW_MAKE) NUM_CORES=4 run CHECK_ODB=$(FINAL_ODB)

.PHONY: idle-power idle-power-bad gated-share gated-share-bad utilization utilization-bad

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
