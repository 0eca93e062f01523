# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 3_place.sdc
estimate_parasitics -placement

# Summarize both corners
foreach corner {slow fast} {
    puts [format "placed_timing: corner %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts [format "placed_timing: %d setup and %d hold endpoints violating" [sta::endpoint_violation_count max] \
    [sta::endpoint_violation_count min]]

# List the worst setup endpoints and paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
