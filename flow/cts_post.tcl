# After the clock tree

source [file join [file dirname [info script]] util.tcl]

# Re-read the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(ACC_SDC)
estimate_parasitics -placement

# Clock the SRAMs ahead of their flops
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_attach

# Split the loads of clock buffers over the fanout limit
# The tree builder can leave a buffer under a fine-grained gate driving 32 leaf buffers, against
# Liberty's limit of 8, so each such load set is cut into groups by position, each behind a buffer.
proc flow_split_groups {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set keyed {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend keyed [list $iterm [$box xMin] [$box yMin]]
    }
    set xs [lmap item $keyed {lindex $item 1}]
    set ys [lmap item $keyed {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [flow_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [flow_split_groups [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
set split_nets 0
set split_buffers 0

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $::env(CLOCK_MAX_FANOUT)} continue
    set groups [flow_split_groups $loads $::env(CLOCK_MAX_FANOUT)]
    if {[llength $groups] > $::env(CLOCK_MAX_FANOUT)} {
        flow_fail "[flow_name $net] has [llength $loads] loads, too many for one level of split buffers"
    }
    set index 0
    foreach group $groups {
        set name "[string map {. _ [ _ ] _} [flow_name $net]]_split_$index"
        set buffer [odb::dbInst_create $block $split_master $name]
        set leaf [odb::dbNet_create $block "${name}_net"]
        $leaf setSigType CLOCK
        set x 0
        set y 0
        foreach iterm $group {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            $iterm disconnect
            $iterm connect $leaf
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    incr split_nets
    incr split_buffers $index
}

puts "Clock tree: $split_buffers buffers split the loads of $split_nets clock nets over $::env(CLOCK_MAX_FANOUT)"

# Pad with low-drive buffers
# Swap all but the last buffer of each padding chain to a low-drive buffer and cut the stages it adds,
# because the sg13g2_buf_16 chains draw idle power on the free-running branches.
proc flow_delay_chains {} {
    set next [dict create]
    set has_previous [dict create]
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        lappend delays $inst
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {![string match delaybuf_* [$load getName]]} continue
        dict set next $inst $load
        dict set has_previous $load 1
    }
    set chains {}
    foreach inst $delays {
        if {[dict exists $has_previous $inst]} continue
        set chain [list $inst]
        while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
        if {[llength $chain] >= 3} { lappend chains $chain }
    }
    return $chains
}

proc flow_output_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
}

proc flow_remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
set chains [flow_delay_chains]
estimate_parasitics -placement
set before {}
foreach chain $chains { lappend before [flow_output_arrival [lindex $chain end]] }
set padded 0
foreach chain $chains {
    foreach inst [lrange $chain 0 end-1] {
        $inst swapMaster $pad_master
        incr padded
    }
}
estimate_parasitics -placement
set removed 0
set residuals {}
foreach chain $chains arrival $before {
    set stages [expr {[llength $chain] - 1}]
    set stage [expr {([flow_output_arrival [lindex $chain end-1]] - [get_property [get_pins "[[lindex $chain 0] getName]/A"] arrival_max_rise]) / $stages}]
    set excess [expr {[flow_output_arrival [lindex $chain end]] - $arrival}]
    if {$stage <= 0.01} continue
    set cut [expr {min($stages - 1, max(0, int(round($excess / $stage))))}]
    foreach inst [lrange $chain 1 $cut] {
        flow_remove_buffer $inst
        incr removed
    }
}
estimate_parasitics -placement
foreach chain $chains arrival $before {
    lappend residuals [expr {abs([flow_output_arrival [lindex $chain end]] - $arrival)}]
}
set padded [expr {$padded - $removed}]
puts [format "Clock tree: %d delay chains padded with %d %s, %d stages cut, worst latency change %.3f ns" \
    [llength $chains] $padded $::env(CLOCK_PAD_BUFFER) $removed [tcl::mathfunc::max 0 {*}$residuals]]

if {$split_nets || $padded} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup and hold on the propagated clocks
repair_timing_helper

# Take out chains of single-load rebuffers and repair again
# Setup repair can string dozens of buffers along one side path and then fail on it.
proc flow_rebuffer_chains {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        set chained [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} { set chained 1 }
        }
        if {$chained} { lappend found [$inst getName] }
    }
    return $found
}
set chains [flow_rebuffer_chains]
puts "Clock tree: [llength $chains] chained rebuffers"
if {[llength $chains]} {
    remove_buffers {*}$chains
    repair_timing -setup -sequence $::env(SETUP_REPAIR_AFTER_CHAINS) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# Find the trunk nets: every clock net that drives a buffer, an inverter or a gate
proc flow_clock_nets {} {
    set found {}
    set queue {}
    foreach port $::env(CLOCK_PORTS) {
        lappend queue [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found $net]} continue
        set trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                ($master eq $::env(CLOCK_GATE_CELL) && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK])} {
                set trunk 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        dict set found $net $trunk
    }
    return $found
}

# Route the trunks at twice the minimum width and spacing
# Global routing keeps a clock net on the trunk layers only when no flop is among its loads, so the
# trunk stage routes every trunk alone on the trunk layers before the other nets.
flow_run "trunk rule" {
    create_ndr -name clock_trunk \
        -width [concat {*}[lmap layer $::env(CLOCK_TRUNK_LAYERS) {list $layer *2}]] \
        -spacing [concat {*}[lmap layer $::env(CLOCK_TRUNK_LAYERS) {list $layer *2}]]
}
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunks 0
set leaves 0
dict for {net trunk} [flow_clock_nets] {
    if {$trunk} {
        $net setNonDefaultRule $rule
        incr trunks
    } else {
        incr leaves
    }
}
puts "Clock trunks: $trunks nets on rule clock_trunk, $leaves leaf nets on default rules"
