# Shared hook procedures

proc flow_fail {message} {
    puts "Error: $message"
    exit 1
}

# Run a tool command and stop the flow on its error
proc flow_run {label command} {
    if {[catch {uplevel 1 $command} message]} {
        flow_fail "$label failed: $message"
    }
    return $message
}

proc flow_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc flow_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Match every SRAM to its slot: {inst row side orientation}
proc flow_macro_slots {} {
    set macros [flow_macros]
    set slots {}
    set taken {}
    foreach {row side orientation pattern} $::env(MACRO_SLOTS) {
        set matches {}
        foreach inst $macros {
            if {[string match $pattern [flow_name $inst]]} { lappend matches $inst }
        }
        if {[llength $matches] != 1} {
            flow_fail "macro slot $row $side ($pattern) matches [llength $matches] instances, not one"
        }
        set inst [lindex $matches 0]
        if {$inst in $taken} {
            flow_fail "[flow_name $inst] matches more than one macro slot"
        }
        lappend taken $inst
        lappend slots [list $inst $row $side $orientation]
    }
    foreach inst $macros {
        if {$inst ni $taken} {
            flow_fail "macro [flow_name $inst] ([[$inst getMaster] getName]) has no slot in MACRO_SLOTS"
        }
    }
    return $slots
}

# Lower-left corner of a slot in DBU
proc flow_slot_origin {slots inst row side} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    switch $side {
        west { set x [$core xMin] }
        east { set x [expr {[$core xMax] - [$master getWidth]}] }
        default { flow_fail "unknown side $side" }
    }
    switch $row {
        south { set y [$core yMin] }
        north { set y [expr {[$core yMax] - [$master getHeight]}] }
        middle {
            # Start the middle row on a row boundary above the lane band
            set south_height 0
            foreach slot $slots {
                lassign $slot other other_row
                if {$other_row eq "south"} {
                    set south_height [expr {max($south_height, [[$other getMaster] getHeight])}]
                }
            }
            set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
            set band [expr {$south_height + [flow_dbu $::env(LANE_BAND_HEIGHT)]}]
            set y [expr {[$core yMin] + int(ceil(double($band) / $row_height)) * $row_height}]
        }
        default { flow_fail "unknown row $row" }
    }
    return [list $x $y]
}

# The clock hub's box in DBU, a square at the centre of the die
proc flow_hub_box {} {
    set die [[ord::get_db_block] getDieArea]
    set half [expr {[flow_dbu $::env(CLOCK_HUB_SIZE)] / 2}]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

# The root clock gates, by cell and name pattern
proc flow_hub_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_HUB_CELL)} continue
        foreach pattern $::env(CLOCK_HUB_PATTERNS) {
            if {[string match $pattern [flow_name $inst]]} {
                lappend gates $inst
                break
            }
        }
    }
    if {![llength $gates]} {
        flow_fail "no root clock gate matches $::env(CLOCK_HUB_PATTERNS)"
    }
    return $gates
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc flow_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::env(CLOCK_GATE_CELL)} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops of every drive strength
proc flow_is_scan_flop {master_name} {
    foreach pattern $::env(SCAN_FLOP_CELLS) {
        if {[string match $pattern $master_name]} { return 1 }
    }
    return 0
}

# The same cell at any drive strength
proc flow_same_function {master_name cell} {
    return [string match "[regsub {_[0-9]+$} $cell {}]_*" $master_name]
}
