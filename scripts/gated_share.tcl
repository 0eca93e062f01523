# Gated flop share

source flow/util.tcl

set minimum_share 90.0
set gate_cell $::env(CLOCK_GATE_CELL)

# Load the design and its cells' functions
set odb $::env(CHECK_ODB)
if {![file exists $odb]} { set odb [file join $::env(RESULTS_DIR) $odb] }
if {![file exists $odb]} { flow_fail "no database $::env(CHECK_ODB)" }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $odb
set block [ord::get_db_block]
puts "gated_share: $odb"

# Find the buffers and inverters a clock may pass
set passing {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set passing [get_name $lib_cell] 1
    }
}
if {![dict exists $passing sg13g2_buf_1] || ![dict exists $passing sg13g2_inv_1]} {
    flow_fail "the Liberty files give no buffer or inverter functions"
}

# Bypass the root clock gates in memory to show that the check catches ungated flops
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)} {
    set bypassed 0
    foreach gate [flow_hub_gates] {
        set source [[$gate findITerm CLK] getNet]
        set gated [[$gate findITerm GCLK] getNet]
        foreach iterm [$gated getITerms] {
            if {[$iterm getInst] eq $gate} continue
            $iterm disconnect
            $iterm connect $source
        }
        incr bypassed
    }
    puts "gated_share: spoiled, $bypassed root clock gates bypassed"
}

# Trace a clock net back through buffers and inverters: gated, port, or the cell that drives it
proc clock_source {net} {
    global gate_cell passing
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return "unconnected" }
        if {[llength [$net getBTerms]]} { return "port" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "undriven" }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq $gate_cell} { return "gated" }
        if {![dict exists $passing $master]} { return $master }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
    }
    return "loop"
}

# Sort every flop by where its clock comes from
set flops 0
set gated 0
set sources {}
set ungated_examples {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { flow_fail "no database pin for [get_full_name $pin]" }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $gate_cell || [$master isBlock]} continue
    set source [clock_source [$iterm getNet]]
    incr flops
    if {$source eq "gated"} {
        incr gated
    } else {
        dict incr sources $source
        if {[llength $ungated_examples] < 5} { lappend ungated_examples [get_full_name $pin] }
    }
}
if {$flops == 0} { flow_fail "no flops found" }

# Report the share
set share [expr {100.0 * $gated / $flops}]
puts [format "gated_share: %d of %d flops behind %s, %.1f%%" $gated $flops $gate_cell $share]
dict for {source count} $sources {
    puts "gated_share: $count flops clocked from $source"
}
foreach example $ungated_examples {
    puts "gated_share: ungated example $example"
}
if {$share < $minimum_share} {
    puts [format "gated_share: FAIL (%.1f%% is below %.0f%%)" $share $minimum_share]
    exit 1
}
puts [format "gated_share: PASS (%.1f%%, at least %.0f%%)" $share $minimum_share]
