# Floorplan check

source flow/util.tcl

set failures 0
proc problem {message} {
    puts "check_floorplan: FAIL: $message"
    incr ::failures
}

# Load the placed design
set odb $::env(CHECK_ODB)
if {![file exists $odb]} { set odb [file join $::env(RESULTS_DIR) $odb] }
if {![file exists $odb]} { flow_fail "no database $::env(CHECK_ODB)" }
read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $odb"

# Spoil the placement in memory to show that the check catches it
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)} {
    set macro [lindex [flow_macros] 0]
    $macro setPlacementStatus PLACED
    $macro setOrient R90
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} break
    }
    $inst setLocation [expr {[$box xMax] + 1000}] [$box yMin]
    puts "check_floorplan: spoiled [flow_name $macro] (R90) and [flow_name $inst] (in its halo)"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} break
    }
    [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)] disconnect
    foreach flop [$block getInsts] {
        if {[flow_is_scan_flop [[$flop getMaster] getName]]} break
    }
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect [[$block findBTerm scan_mode] getNet]
    puts "check_floorplan: spoiled the test enable of [flow_name $inst] and the scan input of [flow_name $flop]"
}

# Read the layer limits from the block's limits file
set limits [open signoff/acc.limits.toml]
set text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\S+)"} $text -> top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $text -> top_supply_layer]} {
    flow_fail "signoff/acc.limits.toml gives no top_layer or top_supply_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

# Check the flow's routing layers
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    problem "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] > 2} {
    problem "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) leaves Metal2 unused"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                problem "[$net getName] has a wire on [$layer getName], above $top_supply_layer"
                break
            }
        }
    }
}
puts "check_floorplan: signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supplies up to $top_supply_layer"

# Check utilization: cells without fill or decap, and macros, over the core
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { incr unplaced }
}
set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [flow_um [$core dx]] [flow_um [$core dy]] $cell_area $macro_area $utilization]
if {abs($utilization - $::env(PLACED_UTILIZATION_TARGET)) > $::env(UTILIZATION_TOLERANCE)} {
    problem [format "utilization %.1f%% is more than %s points from %s%%" \
        $utilization $::env(UTILIZATION_TOLERANCE) $::env(PLACED_UTILIZATION_TARGET)]
}
if {$unplaced} { problem "$unplaced instances are not placed" }

# Check each macro's slot and orientation
set slots [flow_macro_slots]
set halo [flow_dbu $::env(MACRO_HALO)]
set keepouts {}
foreach slot $slots {
    lassign $slot inst row side orientation
    set name [flow_name $inst]
    lassign [flow_slot_origin $slots $inst $row $side] x y
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        problem "$name is rotated ([$inst getOrient])"
    } elseif {[$inst getOrient] ne $orientation} {
        problem "$name is [$inst getOrient], not $orientation"
    }
    if {[$box xMin] != $x || [$box yMin] != $y} {
        problem "$name is at ([flow_um [$box xMin]], [flow_um [$box yMin]]), not in its $row $side slot ([flow_um $x], [flow_um $y])"
    }
    if {![$inst isFixed]} { problem "$name is not fixed" }
    lappend keepouts $name [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
puts "check_floorplan: [llength $slots] macros checked against their slots"

# Check that no row, and no cell's centre, lies in a macro's halo
# Rows end at the halo, so a legal cell that reaches into it is centred there too.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name keepout} $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            if {$intruders < 10} { problem "[flow_name $inst] lies in the halo of $name" }
            incr intruders
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {name keepout} $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            problem "row [$row getName] enters the halo of $name"
        }
    }
}
if {$intruders} { problem "$intruders cells lie in macro halos" }
if {[catch {check_placement} message]} {
    problem "the placement is not legal: $message"
}
puts "check_floorplan: halos of $::env(MACRO_HALO) um clear"

# Find the gap between the north macros
foreach slot $slots {
    lassign $slot inst row side
    if {$row eq "north" && $side eq "west"} { set gap_low [[$inst getBBox] xMax] }
    if {$row eq "north" && $side eq "east"} { set gap_high [[$inst getBBox] xMin] }
}

# Check each pin's side and layer
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [flow_name $bterm]
    set side ""
    foreach {key variable} {west WEST_PINS east EAST_PINS north NORTH_PINS} {
        foreach pattern $::env($variable) {
            if {[string match $pattern $name]} { set side $key }
        }
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set placed 1
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_level} { problem "pin $name is on [[$box getTechLayer] getName], above $top_layer" }
            switch $side {
                west { set good [expr {[$box xMin] == [$die xMin]}] }
                east { set good [expr {[$box xMax] == [$die xMax]}] }
                north { set good [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $gap_low && [$box xMax] <= $gap_high}] }
                default { set good 0 }
            }
            if {!$good} {
                problem "pin $name is at ([flow_um [$box xMin]], [flow_um [$box yMin]]), not on its [expr {$side eq "" ? "(no side)" : $side}] side"
            }
        }
    }
    if {!$placed} { problem "pin $name is not placed" }
    incr pins
}
puts "check_floorplan: $pins pins checked"

# Check the root clock gates in the hub
set hub [$block findRegion clock_hub]
if {$hub eq "NULL"} {
    problem "no clock_hub region"
} else {
    set hub_box [lindex [$hub getBoundaries] 0]
    set gates 0
    foreach group [$hub getGroups] {
        foreach inst [$group getInsts] {
            incr gates
            set box [$inst getBBox]
            if {[$box xMin] < [$hub_box xMin] || [$box xMax] > [$hub_box xMax] || [$box yMin] < [$hub_box yMin] || [$box yMax] > [$hub_box yMax]} {
                problem "root clock gate [flow_name $inst] lies outside the clock hub"
            }
        }
    }
    if {!$gates} { problem "the clock hub holds no gate" }
    puts "check_floorplan: $gates root clock gates and buffers in the hub"
}

# Check that scan_en drives every clock gate's test pin
proc driven_by_port {net port} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
if {$::env(CHECK_GATE_TEST_ENABLE)} {
    set gates 0
    set misses 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
        incr gates
        set net [[$inst findITerm $::env(CLOCK_GATE_TEST_PIN)] getNet]
        if {![driven_by_port $net scan_en]} {
            incr misses
            if {$misses <= 10} { problem "[flow_name $inst]/$::env(CLOCK_GATE_TEST_PIN) is not on scan_en" }
        }
    }
    if {$misses} {
        problem "$misses of $gates clock gates have their test pin off scan_en"
    }
    puts "check_floorplan: $gates clock gates checked for scan_en"
}

# Follow a net through buffers to its loads
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$output getNet]] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Find the ports that a net reaches through buffers
proc ports_through_buffers {net} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend found {*}[ports_through_buffers [$output getNet]] }
        }
    }
    return $found
}

# Trace each scan chain from scan_in through SCD and Q to the gate at scan_out
set scan_flops 0
foreach inst [$block getInsts] {
    if {[flow_is_scan_flop [[$inst getMaster] getName]]} { incr scan_flops }
}

set chained 0
set clocks {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set expected [expr {$chain == $::env(SCAN_CHAINS) - 1 ? "ring_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended ""

    # Follow the chain flop by flop
    while {$length <= $scan_flops} {
        set loads {}
        foreach load [loads_through_buffers $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[flow_is_scan_flop $master] && [[$load getMTerm] getName] eq "SCD"} {
                lappend loads $load
            } elseif {[flow_same_function $master $::env(SCAN_OUT_CELL)] && [llength [ports_through_buffers [[$inst findITerm X] getNet]]]} {
                lappend loads $load
            }
        }

        if {[llength $loads] != 1} {
            problem "scan chain $chain: [llength $loads] scan inputs after [expr {$last eq "" ? "scan_in" : [flow_name $last]}]"
            break
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[flow_same_function $master $::env(SCAN_OUT_CELL)]} {
            set ended $inst
            break
        }
        if {![flow_is_scan_flop $master] || [[$load getMTerm] getName] ne "SCD"} {
            problem "scan chain $chain reaches [flow_name $inst]/[[$load getMTerm] getName], not a scan input"
            break
        }
        if {![driven_by_port [[$inst findITerm SCE] getNet] scan_en]} {
            problem "scan chain $chain: [flow_name $inst] is not enabled by scan_en"
        }
        set clock [flow_clock_port [$inst findITerm CLK]]
        if {$clock ne $expected} {
            problem "scan chain $chain: [flow_name $inst] is clocked from '$clock', not $expected"
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }

    # Check the gate at scan_out
    if {$ended eq ""} continue
    set others {}
    foreach iterm [$ended getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { lappend others [$iterm getNet] }
    }
    set output [[$ended findITerm X] getNet]
    if {[llength $others] != 1 || ![driven_by_port [lindex $others 0] scan_mode]} {
        problem "scan chain $chain: the gate at scan_out is not held by scan_mode"
    }
    if {[lsearch -exact [ports_through_buffers $output] "scan_out\[$chain\]"] < 0} {
        problem "scan chain $chain does not end at scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $::env(SYNC_FIRST_STAGE_PATTERN) [flow_name $last]]} {
        problem "scan chain $chain ends on the synchronizer stage [flow_name $last]"
    }
    incr chained $length
    puts "check_floorplan: scan chain $chain on $expected, $length flops"
}

if {$chained != $scan_flops} {
    problem "$chained of $scan_flops scan flops are on the chains"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures problems)"
    exit 1
}
puts "check_floorplan: PASS"
