# Gate-level simulation targets

GATESIM_NETLIST ?= build/flow/results/ihp-sg13g2/acc/base/6_final.v
GATESIM_CHAINS ?= build/flow/reports/ihp-sg13g2/acc/base/scan_chains.csv
GATESIM_SAMPLES ?= 4
GATESIM_WORK := build/gatesim

.PHONY: scan-flush scan-flush-bad four-state four-state-bad

scan-flush:
	tclsh scripts/scan_flush.tcl -netlist $(GATESIM_NETLIST) -chains $(GATESIM_CHAINS) \
	    -work $(GATESIM_WORK)/scan_flush

# Swap the scan inputs of two flops, which must fail
scan-flush-bad:
	tclsh scripts/scan_flush.tcl -netlist $(GATESIM_NETLIST) -chains $(GATESIM_CHAINS) \
	    -work $(GATESIM_WORK)/scan_flush_bad -spoil 1

four-state:
	tclsh scripts/four_state.tcl -netlist $(GATESIM_NETLIST) -samples $(GATESIM_SAMPLES) \
	    -work $(GATESIM_WORK)/four_state

# Tie off the reset of the out_upper register, which must fail
four-state-bad:
	tclsh scripts/four_state.tcl -netlist $(GATESIM_NETLIST) -samples $(GATESIM_SAMPLES) \
	    -work $(GATESIM_WORK)/four_state_bad -spoil 1
