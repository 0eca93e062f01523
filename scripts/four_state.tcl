#!/usr/bin/env tclsh
# Four-state reset simulation

source [file join [file dirname [info script]] gatesim.tcl]
set gatesim::tool four_state

array set option [gatesim::parse_options {
    -netlist build/flow/results/ihp-sg13g2/acc/base/6_final.v
    -work build/gatesim/four_state
    -cycles 400
    -samples 0
    -spoil 0
    -spoil_port out_upper
    -seconds 280
} $argv]
file mkdir $option(-work)
set work [file normalize $option(-work)]

# Prepare models and netlist
set models [gatesim::write_models [file join $work models]]
set netlist [gatesim::netlist $option(-netlist) $work]
gatesim::say "netlist $netlist"

# Cut the reset of the register behind one control output
# The reset pin is tied inactive, so that register starts unknown and only a load can clear it.
set statements [gatesim::statements [gatesim::read_file $netlist]]
if {$option(-spoil)} {
    set position [gatesim::driving_flop $statements [gatesim::drivers $statements] $option(-spoil_port)]
    lassign [gatesim::instance [lindex $statements $position]] cell name
    gatesim::say "tying RESET_B of $cell $name (drives $option(-spoil_port)) to 1"
    lset statements $position [gatesim::connect [lindex $statements $position] RESET_B "1'b1"]
    set netlist [file join $work spoiled_[file tail $netlist]]
    gatesim::write_file $netlist [join $statements ";"]
}

# List the flops and latches for a count of unknown state at the end
set count 0
set lines {}
foreach statement $statements {
    lassign [gatesim::instance $statement] cell name pins
    if {![regexp {^sg13g2_(s?dfrbp|sdfbbp|dl[hl])} $cell] || ![dict exists $pins Q]} continue
    set plain [string map {\\ {}} $name]
    lappend lines "        if (^dut.$name .Q === 1'bx) begin unknown = unknown + 1; if (unknown <= 5) \$display(\"four_state: unknown at the end: $plain\"); end"
    incr count
}
gatesim::say "$count flops and latches in the netlist"
gatesim::write_file [file join $work flops.vh] "    task count_unknown_flops;
        integer unknown;
        begin
            unknown = 0;
[join $lines "\n"]
            \$display(\"four_state: %0d of $count flops and latches unknown at the end\", unknown);
        end
    endtask
"

# Simulate
set bench [file join $gatesim::root sim four_state_tb.v]
set plusargs [list +cycles=$option(-cycles) +samples=$option(-samples)]
set output [gatesim::simulate $work four_state_tb [list $bench $netlist {*}$models] $plusargs $option(-seconds) \
    [list -DGATESIM_FLOP_LIST -I$work]]

# Judge the run
if {![regexp -line {^four_state: RESULT (PASS|FAIL)} $output -> verdict]} {
    gatesim::fail "no result line in the simulation log"
}
if {![regexp -line {^four_state: data outputs: (\d+) of} $output -> unknown_data]} {
    gatesim::fail "no data output line in the simulation log"
}
if {$unknown_data > 0} {
    gatesim::say "out_i and out_q were unknown at $unknown_data edges after reset, though the outputs go to 0 on rst_n"
} else {
    gatesim::say "out_i and out_q are known after reset"
}
if {$verdict ne "PASS"} {
    gatesim::fail "unknown outputs after reset in $netlist"
}
gatesim::say "PASS"
