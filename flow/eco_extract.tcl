# Extraction for the timing ECO

source [file join [file dirname [info script]] util.tcl]

read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
flow_run "extraction" { extract_parasitics -ext_model_file $::env(RCX_RULES) }
set nominal $::env(ECO_SPEF).spef
write_spef $nominal

# Write a copy for each corner with its capacitance scale
set file [open $nominal]
set text [read $file]
close $file
foreach corner $::env(CORNERS) {
    if {![dict exists $::env(ECO_CAP_SCALE) $corner]} { flow_fail "ECO_CAP_SCALE has no scale for corner $corner" }
    set scaled "*C_UNIT [dict get $::env(ECO_CAP_SCALE) $corner] PF"
    if {[regsub {\*C_UNIT 1 PF} $text $scaled copy] != 1} { flow_fail "$nominal has no C_UNIT line of 1 PF" }
    set file [open $::env(ECO_SPEF)_$corner.spef w]
    puts -nonewline $file $copy
    close $file
    puts "ECO extraction: $corner capacitance scaled by [dict get $::env(ECO_CAP_SCALE) $corner]"
}
