# Hand-off parasitics of one corner

source flow/util.tcl

set corner $::env(HANDOFF_CORNER)
set rules $::env(HANDOFF_RCX_RULES)
set spef [file join $::env(HANDOFF) acc_$corner.spef]
if {![file exists $rules]} { flow_fail "no extraction rules $rules" }
if {![file exists $::env(CHECK_ODB)]} { flow_fail "no database $::env(CHECK_ODB)" }

# Extract the routed database with the rules of this corner
read_db $::env(CHECK_ODB)
puts "handoff_spef: corner $corner, rules $rules"
flow_run "extraction" {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
}

# Write the corner's SPEF
file delete -force $spef
flow_run "write_spef" { write_spef $spef }
if {![file exists $spef] || [file size $spef] == 0} { flow_fail "no SPEF written to $spef" }
puts "handoff_spef: wrote $spef"
