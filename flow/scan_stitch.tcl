# Scan chains

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]

proc scan_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { flow_fail "port $port has no net" }
    return [$bterm getNet]
}

# Order cells in a serpentine through bands of rows, top down or bottom up
proc serpentine {cells downward} {
    set band [flow_dbu $::env(SCAN_BAND_HEIGHT)]
    set keyed {}
    foreach cell $cells {
        lassign $cell inst x y
        set index [expr {$y / $band}]
        if {$downward} { set index [expr {-$index}] }
        lappend keyed [list $inst $x $y $index]
    }
    set order {}
    set leftward 0
    set current ""
    set row {}
    foreach cell [lsort -integer -index 3 $keyed] {
        if {[lindex $cell 3] ne $current} {
            if {[llength $row]} {
                lappend order {*}[lsort -integer {*}[expr {$leftward ? "-decreasing" : ""}] -index 1 $row]
                set leftward [expr {!$leftward}]
            }
            set current [lindex $cell 3]
            set row {}
        }
        lappend row $cell
    }
    lappend order {*}[lsort -integer {*}[expr {$leftward ? "-decreasing" : ""}] -index 1 $row]
    set insts {}
    foreach cell $order { lappend insts [lindex $cell 0] }
    return $insts
}

# Order one chain's cells down the west half and back up the east half
proc chain_order {cells} {
    set cells [lsort -integer -index 1 $cells]
    set half [expr {[llength $cells] / 2}]
    return [concat [serpentine [lrange $cells 0 [expr {$half - 1}]] 1] \
                   [serpentine [lrange $cells $half end] 0]]
}

# Sort the scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![flow_is_scan_flop [[$inst getMaster] getName]]} continue
    set port [flow_clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        flow_fail "scan flop [flow_name $inst] is clocked from '$port', not from clk or ring_clk"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_flops [dict get $domains clk]
set ring_flops [dict get $domains ring_clk]
puts "Scan: [llength $core_flops] flops on clk, [llength $ring_flops] on ring_clk"

# Cut the clk flops into strips of equal count, west to east, one chain each
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [list clk [chain_order [lrange $core_flops $first $last]]]
}
lappend chains [list ring_clk [chain_order $ring_flops]]

# Connect one pin to a net, dropping its old connection
proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Free a scan output from its tie-off onto a net of its own
proc free_output {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set tied [$bterm getNet]
    $bterm disconnect
    $tied rename "${port}_tie"
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    return $net
}

# Place a cell at a port, inside the core
proc place_at_port {inst port} {
    set block [ord::get_db_block]
    set pin [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Put a buffer between a scan port and its net
# The chains are stitched after the flow has buffered the ports, so their scan ports get buffers here.
proc port_buffer {port net direction} {
    set block [ord::get_db_block]
    set name [string map {"\[" _ "\]" ""} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "${name}_buffer"]
    set inner [odb::dbNet_create $block "${name}_buffered"]
    if {$direction eq "input"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    place_at_port $buffer $port
    return $inner
}

# Stitch each chain from scan_in through SCD and Q to an AND gate with scan_mode at scan_out
# The AND gate holds scan_out low in functional mode.
set scan_en [scan_net scan_en]
set scan_mode [scan_net scan_mode]
set and_master [[ord::get_db] findMaster $::env(SCAN_OUT_CELL)]
set report [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $report "chain,clock,length,first,last"
set index 0
foreach entry $chains {
    lassign $entry clock insts
    set last [lindex $insts end]
    if {[string match $::env(SYNC_FIRST_STAGE_PATTERN) [flow_name $last]]} {
        set insts [lreplace $insts end-1 end $last [lindex $insts end-1]]
        puts "Scan: chain $index would end on [flow_name $last]; swapped with its neighbour"
    }
    set previous [port_buffer "scan_in\[$index\]" [scan_net "scan_in\[$index\]"] input]
    foreach inst $insts {
        attach [$inst findITerm SCE] $scan_en
        attach [$inst findITerm SCD] $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_[incr ::scan_nets]"]
        }
        set previous [$q getNet]
    }
    set output [port_buffer "scan_out\[$index\]" [free_output "scan_out\[$index\]"] output]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $output
    set box [[lindex $insts end] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    puts $report "$index,$clock,[llength $insts],[flow_name [lindex $insts 0]],[flow_name [lindex $insts end]]"
    puts "Scan: chain $index on $clock, [llength $insts] flops"
    incr index
}
close $report

# Put every clock gate's test enable on scan_en
# Synthesis ties the test enable of the gates it inserts low.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    attach [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)] $scan_en
    incr gates
}
puts "Scan: $gates clock gates enabled by scan_en"

# Drop tie cells left without loads
set unused {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {!$loads} { lappend unused $inst }
}
foreach inst $unused {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        odb::dbNet_destroy [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}
puts "Scan: [llength $unused] tie cells without loads removed"
