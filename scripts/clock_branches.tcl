# Clock branch report

# Trace a clock pin up to its hub gate, counting the delay buffers on the way
proc branch_of {iterm} {
    set delays {}
    set gates 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list unconnected $delays $gates] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] > 0} { return [list "port [[lindex $ports 0] getName]" $delays $gates] }
            return [list undriven $delays $gates]
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match u_gate* $name] || [string match {g_lane?*?.u_gate*} $name]} {
            return [list $name $delays $gates]
        }
        set master [[$inst getMaster] getName]
        if {[string match delaybuf_* $name]} { lappend delays $name }
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            incr gates
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} { return [list "cell $name" $delays $gates] }
    }
}

# Collect every flop and macro clock pin by branch
set block [ord::get_db_block]
set sinks [dict create]
set delay_set [dict create]
set worst [dict create]
set unpadded [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && ![string match *CLK [$mterm getName]]} continue
        if {[string match *BIST* [$mterm getName]] || [$iterm getNet] eq "NULL"} continue
        if {![$iterm isInputSignal]} continue
        set cell [$master getName]
        if {[string match sg13g2_slgcp* $cell] || [string match sg13g2_buf* $cell]} continue
        lassign [branch_of $iterm] branch delays gates
        set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || $arrival < 0} continue
        dict lappend sinks $branch [list $arrival [llength $delays] $gates [$master isBlock]]
        foreach delay $delays { dict set delay_set $branch $delay 1 }
        if {[llength $delays] == 0 && (![dict exists $unpadded $branch] || [lindex [dict get $unpadded $branch] 0] < $arrival)} {
            dict set unpadded $branch [list $arrival [get_full_name $pin]]
        }
        if {![dict exists $worst $branch] || [lindex [dict get $worst $branch] 0] < $arrival} {
            dict set worst $branch [list $arrival [get_full_name $pin]]
        }
    }
}

# Print one line a branch
set area_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
puts [format "clock_branches: %-28s %6s %6s %6s %6s %6s %6s %6s  %s" branch flops macros min max mean delays dly_max macro_arrival]
foreach branch [lsort [dict keys $sinks]] {
    set items [dict get $sinks $branch]
    set arrivals [lmap item $items {expr {[lindex $item 3] ? [continue] : [lindex $item 0]}}]
    set macro_arrivals [lmap item $items {expr {[lindex $item 3] ? [lindex $item 0] : [continue]}}]
    if {![llength $arrivals]} { set arrivals $macro_arrivals }
    set chain [lmap item $items {lindex $item 1}]
    set macros [llength [lsearch -all -index 3 $items 1]]
    set count [expr {[dict exists $delay_set $branch] ? [dict size [dict get $delay_set $branch]] : 0}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set macro_range "-"
    if {[llength $macro_arrivals]} {
        set macro_range [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    puts [format "clock_branches: %-28s %6d %6d %6.3f %6.3f %6.3f %6d %6d  %s" $branch [llength $arrivals] $macros \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $count [tcl::mathfunc::max {*}$chain] $macro_range]
}

# Count the tree's cells
set buffers 0
set delay_buffers 0
set buffer_area 0.0
set delay_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match delaybuf_* $name]} {
        incr delay_buffers
        set delay_area [expr {$delay_area + $area}]
    } elseif {[string match clkbuf_* $name] || [string match *_split_* $name] || [string match *root_buffer* $name]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $area}]
    }
}
foreach branch [lsort [dict keys $worst]] {
    puts "clock_branches: latest sink of $branch: [dict get $worst $branch]"
    if {[dict exists $unpadded $branch]} {
        puts "clock_branches: latest unpadded sink of $branch: [dict get $unpadded $branch]"
    }
}
puts [format "clock_branches: tree buffers %d (%.0f um2), delay buffers %d (%.0f um2)" $buffers $buffer_area $delay_buffers $delay_area]
