# Clock branch insertion delay

source flow/util.tcl

foreach variable {CHECK_ODB CHECK_SPEF CHECK_SDC SLOW_LIB_FILES REPORT_FILE CLOCK_PORTS CLOCK_GATE_CELL SRAM_CLOCK_PINS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { flow_fail "clock_branches: $variable is not set" }
}
set failures 0
set problems {}
proc problem {message} {
    puts "clock_branches: FAIL: $message"
    lappend ::problems $message
    incr ::failures
}

# Find the inputs
set odb $::env(CHECK_ODB)
if {![file exists $odb]} { set odb [file join $::env(RESULTS_DIR) $odb] }
if {![file exists $odb]} { flow_fail "clock_branches: no database $::env(CHECK_ODB)" }
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} { flow_fail "clock_branches: no slow-corner parasitics $spef; run make handoff-spef first" }
set sdc $::env(CHECK_SDC)
if {![file exists $sdc]} { flow_fail "clock_branches: no constraints $sdc" }

# Load the slow corner only
foreach lib $::env(SLOW_LIB_FILES) {
    puts "clock_branches: reading $lib"
    flow_run "read_liberty $lib" { read_liberty $lib }
}
puts "clock_branches: reading $odb"
flow_run "read_db" { read_db $odb }
puts "clock_branches: reading $spef"
flow_run "read_spef" { read_spef $spef }
puts "clock_branches: reading $sdc"
flow_run "read_sdc" { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Collect the flop and SRAM clock pins
# A spare flop takes no clock: its clock pin must be on a spare tie cell, and it is counted apart
set sinks {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { flow_fail "clock_branches: no database pin for [get_full_name $pin]" }
    if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {[string match spare_* [[$iterm getInst] getName]] && $driver ne "NULL" &&
            [string match spare_* [[$driver getInst] getName]] &&
            [[[$driver getInst] getMaster] getName] eq $::env(SPARE_TIE_CELL)} {
        incr spare_flops
        continue
    }
    lappend sinks [list $pin $iterm]
}
puts "clock_branches: [llength $sinks] clock pins, and $spare_flops spare flops with their clock tied low"

# Disconnect one flop's clock pin in memory to show that the report catches a sink without a branch
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)} {
    foreach sink $sinks {
        lassign $sink pin iterm
        if {![[[$iterm getInst] getMaster] isBlock]} break
    }
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    puts "clock_branches: spoiled, [get_full_name $pin] disconnected"
}

# Check that every SRAM clock pin is a sink
set sink_names [dict create]
foreach sink $sinks { dict set sink_names [get_full_name [lindex $sink 0]] 1 }
foreach macro [flow_macros] {
    foreach name $::env(SRAM_CLOCK_PINS) {
        if {[$macro findITerm $name] eq "NULL"} continue
        if {![dict exists $sink_names "[flow_name $macro]/$name"]} {
            problem "[flow_name $macro]/$name is not a register clock pin in the timing libraries"
        }
    }
}

# Name the branch roots
set roots [dict create]
foreach gate [flow_hub_gates] { dict set roots [flow_name $gate] gate }
foreach port $::env(CLOCK_PORTS) {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} { flow_fail "clock_branches: no clock port $port" }
    dict set roots $port port
}

# Find the buffers and inverters a clock may pass
set passing [dict create]
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set passing [get_name $lib_cell] 1
    }
}
if {![dict size $passing]} { flow_fail "clock_branches: the libraries give no buffer or inverter functions" }

# Trace a clock pin back through buffers, inverters and leaf clock gates to a root clock gate or a clock port
proc branch_of {iterm} {
    global roots passing
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return [list "" "its clock pin is not connected"] }
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            if {[dict exists $roots $port]} { return [list $port ""] }
            return [list "" "its clock comes from port $port, which is not a clock port"]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list "" "clock net [$net getName] has no driver"] }
        set inst [$driver getInst]
        set name [flow_name $inst]
        if {[dict exists $roots $name]} { return [list $name ""] }
        set master [[$inst getMaster] getName]
        set input NULL
        if {$master eq $::env(CLOCK_GATE_CELL)} {
            set input [$inst findITerm CLK]
        } elseif {[dict exists $passing $master]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { set input $candidate }
            }
        }
        if {$input eq "NULL"} { return [list "" "its clock is driven by $name ($master)"] }
        set net [$input getNet]
    }
    return [list "" "no root within 100 cells"]
}

# Find the late arrival of the rising clock edge at a pin, in ns from the clock's source
# Paths at the pin other than propagated clocks and unclocked ones are problems, among them ideal clocks.
proc late_rise_arrival {pin} {
    set found [dict create]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp {^\S+ \S+ \S+ unclocked } $tag]} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} $tag -> clock mark mode] || $mode ne "prop"} {
            $paths finish
            return [list "" "" "an unexpected path at the pin ($tag)"]
        }
        if {$mark ne "^"} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
    if {[dict size $found] == 0} { return [list "" "" "no arrival of a rising clock edge"] }
    if {[dict size $found] > 1} { return [list "" "" "reached by clocks [join [dict keys $found] { and }]"] }
    return [list {*}[lindex $found] ""]
}

# Update timing so the path search has arrivals
sta::worst_slack_cmd max

# Sort every sink by branch with its arrival
puts "clock_branches: tracing [llength $sinks] clock pins"
set branches [dict create]
foreach sink $sinks {
    lassign $sink pin iterm
    set name [get_full_name $pin]
    lassign [branch_of $iterm] branch message
    if {$branch eq ""} { problem "$name has no branch: $message" }
    lassign [late_rise_arrival $pin] clock arrival message
    if {$clock eq ""} { problem "$name has $message" }
    if {$branch eq "" || $clock eq ""} continue
    set period [get_property [get_clocks $clock] period]
    if {$arrival < 0 || $arrival >= $period} {
        problem "$name has an arrival of [format %.3f $arrival] ns, outside 0 to the $period ns period of $clock"
        continue
    }
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macros" : "flops"}]
    dict lappend branches $branch [list $kind $clock $arrival $name]
}

# Arrival at the first cells after each clock port
# The port itself has no delay, and the driving cell that the constraints set on it adds its delay to the port's wire.
set port_arrivals {}
foreach port $::env(CLOCK_PORTS) {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} { flow_fail "clock_branches: clock port $port has no net" }
    set first ""
    foreach load [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        lassign [late_rise_arrival $load] clock arrival message
        if {$clock eq ""} {
            problem "[get_full_name $load] after port $port has $message"
        } elseif {$first eq "" || $arrival > $first} {
            set first $arrival
        }
    }
    if {$first eq ""} {
        problem "port $port has no load with an arrival"
        continue
    }
    lappend port_arrivals [format "%s %.3f ns" $port $first]
}

# Tabulate each branch
set header [format "%-32s  %-8s  %5s  %6s  %6s  %6s  %10s  %9s  %9s" \
    branch clock flops min max mean "macro pins" "macro min" "macro max"]
set lines [list \
    "Clock branch insertion delay" \
    "" \
    "Database:    $odb" \
    "Parasitics:  $spef" \
    "Constraints: $sdc, clocks propagated" \
    "Libraries:   [join [lmap lib $::env(SLOW_LIB_FILES) {file tail $lib}] {, }]" \
    "" \
    "Late arrival of the rising clock edge at each flop and SRAM clock pin, in ns from the clock port," \
    "with the derates of the constraints. It includes the delay of the driving cell that the constraints set" \
    "on the clock port, which gives these arrivals at the first cell: [join $port_arrivals {, }]." \
    "" \
    $header \
    [string repeat - [string length $header]]]
set latest {}
set total 0
foreach branch [dict keys $roots] {
    if {![dict exists $branches $branch]} {
        problem "branch $branch has no flop or SRAM clock pin"
        continue
    }
    set items [dict get $branches $branch]
    set clocks [lsort -unique [lmap item $items {lindex $item 1}]]
    if {[llength $clocks] > 1} { problem "branch $branch mixes clocks [join $clocks { and }]" }
    set flops [lmap item $items {expr {[lindex $item 0] eq "flops" ? [lindex $item 2] : [continue]}}]
    set macros [lmap item $items {expr {[lindex $item 0] eq "macros" ? [lindex $item 2] : [continue]}}]
    set label [expr {[dict get $roots $branch] eq "port" ? "port $branch" : $branch}]
    set row [format "%-32s  %-8s  %5d" $label [join $clocks ,] [llength $flops]]
    if {[llength $flops]} {
        append row [format "  %6.3f  %6.3f  %6.3f" [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
            [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
    } else {
        append row [format "  %6s  %6s  %6s" - - -]
    }
    append row [format "  %10d" [llength $macros]]
    if {[llength $macros]} {
        append row [format "  %9.3f  %9.3f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    } else {
        append row [format "  %9s  %9s" - -]
    }
    lappend lines $row
    set last [lindex [lsort -real -index 2 $items] end]
    lappend latest [format "  %-32s  %.3f  %s" $label [lindex $last 2] [lindex $last 3]]
    incr total [llength $items]
}
lappend lines "" "Latest clock pin of each branch:" {*}$latest ""
foreach message $problems { lappend lines "FAIL: $message" }
if {$failures} {
    lappend lines "clock_branches: FAIL ($failures [expr {$failures == 1 ? "problem" : "problems"}])"
} else {
    lappend lines "clock_branches: PASS ($total clock pins on [dict size $roots] branches)"
}

# Print the table and keep it as a report
puts [join [lrange $lines 0 end-[expr {$failures + 1}]] \n]
file mkdir [file dirname $::env(REPORT_FILE)]
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "clock_branches: report in $::env(REPORT_FILE)"
puts [lindex $lines end]
if {$failures} { exit 1 }
