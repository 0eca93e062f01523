# Hand-off timing model of one corner

source flow/util.tcl

set corner $::env(HANDOFF_CORNER)
set spef [file join $::env(HANDOFF) acc_$corner.spef]
set liberty [file join $::env(HANDOFF) acc_$corner.lib]
if {![file exists $spef]} { flow_fail "no SPEF $spef; run the hand-off extraction first" }

# Load only this corner's cells
# With both corners loaded, write_timing_model gives the fast view the slow corner's delays.
set variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($variable)]} { flow_fail "no $variable for corner $corner" }
foreach lib $::env($variable) { flow_run "read_liberty $lib" { read_liberty $lib } }
read_db $::env(CHECK_ODB)
flow_run "read_spef" { read_spef $spef }

# Read the functional constraints with the scan ports free and no driving cells
set ::acc_view_without_drivers 1
flow_run "read_sdc" { read_sdc $::env(HANDOFF_SDC) }
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the model
file delete -force $liberty
flow_run "write_timing_model" { write_timing_model -library_name acc_$corner -cell_name acc $liberty }
if {![file exists $liberty] || [file size $liberty] == 0} { flow_fail "no timing model written to $liberty" }

# Turn the supply pins into pg_pin groups
# The model writes VDD and VSS as signal inputs, which a chip netlist without supplies would leave open.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} { flow_fail "no nom_voltage in $liberty" }
set supplies 0
foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    set pin "\n    pin\\(\"$name\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n    \\}"
    set group "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    incr supplies [regsub $pin $text $group text]
    regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map ($name, $level);\n" text
}
if {$supplies != 2} { flow_fail "found $supplies of the two supply pins in $liberty" }
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "handoff_liberty: wrote $liberty"
