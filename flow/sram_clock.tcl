# SRAM clock advance

# Take the SRAM clock pins off the tree before it is built
# The tree builder would balance them with the flops. They join the tree afterwards at a tap that
# clocks them SRAM_CLOCK_ADVANCE ahead of their branch's flops.
proc sram_clock_detach {} {
    set ::sram_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name ni $::env(SRAM_CLOCK_PINS)} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend ::sram_clock_pins [list $iterm $net]
            $iterm disconnect
        }
    }
    puts "SRAM clock: [llength $::sram_clock_pins] clock pins taken off the tree"
}

# Walk down a clock net, listing the nets reached through buffers alone and the flop clock pins
proc sram_clock_subtree {net} {
    set nets [list $net]
    set flops {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current gated
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set buffer [string match sg13g2_buf_* $master]
            if {$buffer || [string match sg13g2_slgcp* $master]} {
                set next [[$inst findITerm [expr {$buffer ? "X" : "GCLK"}]] getNet]
                if {$next eq "NULL"} continue
                set below [expr {$gated || !$buffer}]
                lappend queue [list $next $below]
                if {!$below} { lappend nets $next }
                continue
            }
            if {![[$inst getMaster] isBlock]} { lappend flops "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    return [list $nets $flops]
}

# Hang each SRAM clock pin on a buffer fed from the tap that gives the advance
proc sram_clock_attach {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    estimate_parasitics -placement
    foreach entry $::sram_clock_pins {
        lassign $entry iterm root
        lassign [sram_clock_subtree $root] nets flops
        set arrivals {}
        foreach pin $flops {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival >= 0} { lappend arrivals $arrival }
        }
        if {![llength $arrivals]} { flow_fail "SRAM clock: no timed flops below [$root getName]" }
        set target [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(SRAM_CLOCK_ADVANCE) - $::env(SRAM_CLOCK_BUFFER_DELAY)}]

        # Pick the buffered net whose driver output arrives nearest the target, with room for one more load
        set best ""
        set best_error 1e9
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match *_CLK_buffer [[$driver getInst] getName]]} continue
            set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
            if {$loads >= $::env(CLOCK_MAX_FANOUT)} continue
            set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
            if {![string is double -strict $arrival]} continue
            set error [expr {abs($arrival - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} { flow_fail "SRAM clock: no tap with room below [$root getName]" }

        # Place the buffer by the SRAM's clock pin
        set inst [$iterm getInst]
        set name "[string map {. _ [ _ ] _} [flow_name $inst]]_[[$iterm getMTerm] getName]"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set leaf [odb::dbNet_create $block "${name}_clock"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $leaf
        $iterm connect $leaf
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "SRAM clock: %s on %s, flops of the branch at %.3f ns, tap at %.3f ns off target" \
            "[$inst getName]/[[$iterm getMTerm] getName]" [$best getName] [expr {$target + $::env(SRAM_CLOCK_ADVANCE) + $::env(SRAM_CLOCK_BUFFER_DELAY)}] $best_error]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
