# Stage timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)

# Propagate the built tree and estimate parasitics from the placement, clock wires as trunks
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
estimate_parasitics -placement

# Summarize both corners
foreach corner {slow fast} {
    puts [format "stage_timing: corner %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# List the worst endpoints and paths
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -digits 3
report_clock_skew

# Report each branch of the tree
source scripts/clock_branches.tcl
