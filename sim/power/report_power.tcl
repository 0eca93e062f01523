# Power of one activity window

set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set output $::env(POWER_OUTPUT)

# Read the cells of the power corner
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_verilog $netlist
link_design acc
read_sdc constraints/acc_func.sdc
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics
if {$spef ne "none"} {
    read_spef $spef
    report_parasitic_annotation
}

# Annotate the window's activity
read_saif -scope acc_power/dut $saif
report_activity_annotation

# Sum the standard cells and the macros apart
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
    puts "report_power: ERROR: no SRAM macro found in $netlist"
    exit 1
}
set corner [sta::cmd_scene]
set total 0.0
set macro 0.0
set cells 0
foreach cell [get_cells *] {
    set power [lindex [sta::instance_power $cell $corner] 3]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        set macro [expr {$macro + $power}]
    } else {
        set total [expr {$total + $power}]
        incr cells
    }
}
report_power
report_power -instances $macros

set channel [open $output w]
puts $channel "cells $cells"
puts $channel "standard_cell_power $total"
puts $channel "macro_power $macro"
close $channel
puts [format "report_power: %d standard cells %.4f mW, %d macros %.4f mW" $cells [expr {$total * 1e3}] \
    [llength $macros] [expr {$macro * 1e3}]]
