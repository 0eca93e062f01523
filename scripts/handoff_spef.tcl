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

# Scale the capacitance to the corner as sign-off does
if {![dict exists $::env(ECO_CAP_SCALE) $corner]} { flow_fail "ECO_CAP_SCALE has no scale for corner $corner" }
set scale [dict get $::env(ECO_CAP_SCALE) $corner]
set file [open $spef]
set text [read $file]
close $file
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} { flow_fail "$spef has no C_UNIT line of 1 PF" }
set file [open $spef w]
puts -nonewline $file $text
close $file
puts "handoff_spef: wrote $spef, capacitance scaled by $scale"
