#!/usr/bin/env tclsh
# Scan chain flush simulation

source [file join [file dirname [info script]] gatesim.tcl]
set gatesim::tool scan_flush

array set option [gatesim::parse_options {
    -netlist build/flow/results/ihp-sg13g2/acc/base/6_final.v
    -chains build/flow/reports/ihp-sg13g2/acc/base/scan_chains.csv
    -work build/gatesim/scan_flush
    -spoil 0
    -seconds 280
} $argv]
file mkdir $option(-work)
set work [file normalize $option(-work)]
set chain_count 8
set problems 0

proc problem {message} {
    gatesim::say "FAIL: $message"
    incr ::problems
}

proc plain {name} {
    return [string trim [string map {\\ {}} $name]]
}

# Read the chain report
gatesim::say "reading $option(-chains)"
set lines [split [string trim [gatesim::read_file $option(-chains)]] "\n"]
if {[string trim [lindex $lines 0]] ne "chain,clock,length,first,last"} {
    gatesim::fail "unexpected header '[lindex $lines 0]' in $option(-chains)"
}
array set chain {}
foreach line [lrange $lines 1 end] {
    set fields [split [string trim $line] ","]
    if {[llength $fields] != 5} {
        gatesim::fail "cannot parse chain line '$line'"
    }
    lassign $fields index clock length first last
    if {![string is integer -strict $index] || ![string is integer -strict $length] || $length < 1} {
        gatesim::fail "cannot parse chain line '$line'"
    }
    if {[info exists chain($index)]} {
        gatesim::fail "chain $index listed twice"
    }
    set chain($index) [list $clock $length [plain $first] [plain $last]]
}
if {[array size chain] != $chain_count} {
    problem "[array size chain] chains in the report, $chain_count expected"
}
for {set index 0} {$index < $chain_count} {incr index} {
    if {![info exists chain($index)]} {
        gatesim::fail "chain $index missing from the report"
    }
}

# Check each chain's clock
for {set index 0} {$index < $chain_count} {incr index} {
    set expected [expr {$index == $chain_count - 1 ? "ring_clk" : "clk"}]
    if {[lindex $chain($index) 0] ne $expected} {
        problem "chain $index is on [lindex $chain($index) 0], $expected expected"
    }
}

# Prepare models and netlist
set models [gatesim::write_models [file join $work models]]
set netlist [gatesim::netlist $option(-netlist) $work]
gatesim::say "netlist $netlist"
set statements [gatesim::statements [gatesim::read_file $netlist]]
set drivers [gatesim::drivers $statements]

# List the scan flops
set flops {}
set position 0
foreach statement $statements {
    set parsed [gatesim::instance $statement]
    if {[string match sg13g2_sdf* [lindex $parsed 0]]} {
        dict set flops [plain [lindex $parsed 1]] $position
    }
    incr position
}

# Compare the lengths with the netlist
set total 0
foreach name [array names chain] {
    incr total [lindex $chain($name) 1]
}
gatesim::say "[dict size $flops] scan flops in the netlist, $total in the chain report"
if {$total != [dict size $flops]} {
    problem "the chain lengths add up to $total, but the netlist has [dict size $flops] scan flops"
}
foreach name [dict keys $flops] {
    set pins [lindex [gatesim::instance [lindex $statements [dict get $flops $name]]] 2]
    foreach pin {SCD SCE} {
        if {![dict exists $pins $pin] || [dict get $pins $pin] eq ""} {
            lappend open($pin) $name
        }
    }
}
foreach pin {SCD SCE} {
    if {[info exists open($pin)]} {
        problem "[llength $open($pin)] scan flops with $pin open, such as [join [lrange $open($pin) 0 2] {, }]"
    }
}

# Check the ends of every chain
for {set number 0} {$number < $chain_count} {incr number} {
    lassign $chain($number) clock length first last
    foreach name [list $first $last] {
        if {![dict exists $flops $name]} {
            problem "chain $number: $name is not a scan flop in the netlist"
        }
    }
    if {![dict exists $flops $first] || ![dict exists $flops $last]} continue

    set pins [lindex [gatesim::instance [lindex $statements [dict get $flops $first]]] 2]
    set source open
    if {[dict exists $pins SCD] && [dict get $pins SCD] ne ""} {
        set source [lindex [gatesim::source_of $statements $drivers [dict get $pins SCD]] 0]
    }
    if {$source ne "scan_in\[$number\]"} {
        problem "chain $number: SCD of $first comes from $source, not scan_in\[$number\]"
    }

    lassign [gatesim::source_of $statements $drivers "scan_out\[$number\]"] - gate
    lassign [gatesim::instance [lindex $statements $gate]] gate_cell - gate_pins
    set inputs {}
    foreach pin {A B} {
        if {[dict exists $gate_pins $pin]} {
            lappend inputs [lindex [gatesim::source_of $statements $drivers [dict get $gate_pins $pin]] 0]
        }
    }
    set q [dict get [lindex [gatesim::instance [lindex $statements [dict get $flops $last]]] 2] Q]
    if {$gate < 0 || ![string match sg13g2_and2_* $gate_cell] || [lsort $inputs] ne [lsort [list $q scan_mode]]} {
        problem "chain $number: scan_out\[$number\] is not Q of $last gated with scan_mode"
    }
}

# Swap the scan inputs of two flops
if {$option(-spoil)} {
    set names {}
    foreach name [lsort [dict keys $flops]] {
        set pins [lindex [gatesim::instance [lindex $statements [dict get $flops $name]]] 2]
        if {[dict exists $pins SCD] && [dict get $pins SCD] ne ""} {
            lappend names $name
        }
    }
    if {[llength $names] < 2} {
        gatesim::fail "fewer than two scan flops have SCD connected"
    }
    set one [lindex $names [expr {[llength $names] / 3}]]
    set other [lindex $names [expr {2 * [llength $names] / 3}]]
    set one_position [dict get $flops $one]
    set other_position [dict get $flops $other]
    set one_net [dict get [lindex [gatesim::instance [lindex $statements $one_position]] 2] SCD]
    set other_net [dict get [lindex [gatesim::instance [lindex $statements $other_position]] 2] SCD]
    if {$one_net eq $other_net} {
        gatesim::fail "$one and $other share the SCD net $one_net, so a swap changes nothing"
    }
    gatesim::say "swapping SCD of $one ($one_net) and $other ($other_net)"
    lset statements $one_position [gatesim::connect [lindex $statements $one_position] SCD $other_net]
    lset statements $other_position [gatesim::connect [lindex $statements $other_position] SCD $one_net]
    set netlist [file join $work spoiled_[file tail $netlist]]
    gatesim::write_file $netlist [join $statements ";"]
}

# Flush every chain at once
set plusargs {}
for {set number 0} {$number < $chain_count} {incr number} {
    lappend plusargs +length$number=[lindex $chain($number) 1]
}
set bench [file join $gatesim::root sim scan_flush_tb.v]
set output [gatesim::simulate $work scan_flush_tb [list $bench $netlist {*}$models] $plusargs $option(-seconds)]

# Judge the run
set results [regexp -all -inline -line {^scan_flush: chain (\d+) length \d+: .*: (PASS|FAIL)$} $output]
if {[llength $results] != 3 * $chain_count} {
    problem "[expr {[llength $results] / 3}] chain results in the simulation log, $chain_count expected"
}
foreach {- number verdict} $results {
    if {$verdict ne "PASS"} {
        problem "chain $number did not flush"
    }
}
if {![regexp -line {^scan_flush: RESULT (PASS|FAIL)} $output -> verdict]} {
    problem "no result line in the simulation log"
} elseif {$verdict ne "PASS"} {
    problem "the flush simulation failed"
}
if {$problems} {
    gatesim::fail "$problems problems with the scan chains of $netlist"
}
gatesim::say "PASS"
