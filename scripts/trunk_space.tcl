# Trunk spacing stage on the routed database

source flow/util.tcl
source flow/trunk_util.tcl

foreach variable {RESULTS_DIR REPORTS_DIR CLOCK_TRUNK_LAYERS TRUNK_SPACE_ROUNDS TRUNK_SPACE_REACH} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { flow_fail "trunk_space: $variable is not set" }
}
set odb $::env(RESULTS_DIR)/5_2_route.odb
if {![file exists $odb]} { flow_fail "trunk_space: no routed database $odb" }
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(TRUNK_SPACE_SPOIL)]} { set ::env(TRUNK_SPACE_ROUNDS) 0 }

# Take the trunk routes as the trunk stage left them
set database [odb::dbDatabase_create]
odb::read_db $database $::env(RESULTS_DIR)/5_1_trunks.odb
set ::flow_trunk_block [[$database getChip] getBlock]
foreach net [flow_trunk_nets $block] {
    set ::flow_trunk_signatures([$net getName]) [flow_trunk_signature [$::flow_trunk_block findNet [$net getName]]]
}
flow_trunk_check "trunk spacing start"

# Take the spacing to other nets from the trunk rule
# The router keeps only the layer's minimum spacing from an obstruction, so the obstruction over a trunk
# shape is widened by the rest of the rule's spacing.
set layer_names $::env(CLOCK_TRUNK_LAYERS)
set rule [$block findNonDefaultRule clock_trunk]
foreach name $layer_names {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { flow_fail "trunk_space: rule clock_trunk has no $name entry" }
    set required($name) [$layer_rule getSpacing]
    if {$required($name) < 2 * [$layer getSpacing]} {
        flow_fail "trunk_space: rule clock_trunk spacing on $name is [flow_um $required($name)] um, below twice the minimum"
    }
    set bloat($name) [expr {$required($name) - [$layer getSpacing]}]
    puts [format "trunk_space: %s trunks keep %.3f um from other nets, obstructions widened by %.3f um" $name \
        [flow_um $required($name)] [flow_um $bloat($name)]]
}
set grid [flow_dbu 5]

# Metal boxes of a via placed at x y on the trunk layers
proc via_boxes {via x y} {
    global layer_names
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layer_names} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Boxes of a net on the trunk layers, each as {layer x1 y1 x2 y2}
# Wires and vias come from the path iterator, supply stripes and their vias from the special wires.
proc space_boxes {net} {
    global layer_names
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lappend boxes {*}[via_boxes $via {*}[$sbox getViaXY]]
            } elseif {[[$sbox getTechLayer] getName] in $layer_names} {
                lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $boxes }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend boxes {*}[via_boxes $via {*}[$shape getViaXY]]
            } elseif {[[$shape getTechLayer] getName] in $layer_names} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [concat $boxes [space_patches $wire]]
}

# Patch rectangles of a wire on the trunk layers, which the path iterator skips
# The router adds them for minimum area at via stacks. Their offsets are read from the wire's encoding in
# order, and the decoder gives the layer and point each one belongs to.
proc space_patches {wire} {
    global layer_names
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) != 14} continue
        lappend offsets [lmap operand {0 1 2 3} {$wire getData [expr {$index + $operand}]}]
    }
    if {![llength $offsets]} { return {} }

    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode {
            0 - 1 - 2 {
                set layer [$decoder getLayer]
                set point {}
            }
            4 { set point [$decoder getPoint] }
            5 { set point [lrange [$decoder getPoint_ext] 0 1] }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            8 {
                set offsets [lassign $offsets offset]
                if {$layer eq "" || ![llength $point] || $offset eq ""} {
                    flow_fail "trunk_space: patch of [flow_name [$wire getNet]] without a layer, a point or its offsets"
                }
                if {[$layer getName] ni $layer_names} continue
                lassign $point x y
                lassign $offset dx1 dy1 dx2 dy2
                lappend boxes [list [$layer getName] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                    [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
            }
            3 { flow_fail "trunk_space: virtual wire in [flow_name [$wire getNet]]" }
        }
    }
    if {[llength $offsets]} { flow_fail "trunk_space: [llength $offsets] patches of [flow_name [$wire getNet]] not placed" }
    return $boxes
}

# Spacing the kit needs between two boxes on one layer, by the wider box and their parallel run
proc kit_spacing {layer a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {max(min($ax2 - $ax1, $ay2 - $ay1), min($bx2 - $bx1, $by2 - $by1))}]
    set run [expr {max(0, min($ax2, $bx2) - max($ax1, $bx1), min($ay2, $by2) - max($ay1, $by1))}]
    return [$layer getSpacing $width $run]
}

proc box_distance {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
    set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

proc widened {box amount} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

# Measure every trunk box against the other nets' boxes on its layer
# Each pair is kept when the other box comes within the reach of the widened obstruction that the trunk
# box can get, as {net trunk layer distance x y trunk_box other_box miss}. A miss is closer than the rule.
proc space_pairs {} {
    global block tech grid required bloat trunk_boxes
    set index [dict create]
    set trunk_boxes {}
    foreach net [flow_trunk_nets $block] {
        foreach box [space_boxes $net] {
            set box [lassign $box layer]
            lappend trunk_boxes [list $layer $box]
            lassign [widened $box $bloat($layer)] ox1 oy1 ox2 oy2
            set reach [expr {max($required($layer), $bloat($layer) + \
                [[$tech findLayer $layer] getSpacing [expr {min($ox2 - $ox1, $oy2 - $oy1)}] 1000000000])}]
            lassign [widened $box $reach] x1 y1 x2 y2
            for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
                for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                    dict lappend index [list $layer $gx $gy] [list $net $box $reach]
                }
            }
        }
    }

    set pairs {}
    set checked 0
    set trunk_misses {}
    foreach net [$block getNets] {
        set trunk [info exists ::flow_trunk_signatures([$net getName])]
        foreach box [space_boxes $net] {
            set box [lassign $box layer]
            lassign $box x1 y1 x2 y2
            set tech_layer [$tech findLayer $layer]
            incr checked
            set seen {}
            for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
                for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                    if {![dict exists $index [list $layer $gx $gy]]} continue
                    foreach entry [dict get $index [list $layer $gx $gy]] {
                        if {$entry in $seen} continue
                        lappend seen $entry
                        lassign $entry trunk_net trunk_box reach
                        if {$trunk_net eq $net} continue
                        set distance [box_distance $box $trunk_box]
                        if {$distance >= $reach} continue
                        set miss [expr {$distance < max($required($layer), [kit_spacing $tech_layer $box $trunk_box])}]
                        lassign $trunk_box tx1 ty1 tx2 ty2
                        set place [list [expr {(max($x1, $tx1) + min($x2, $tx2)) / 2}] [expr {(max($y1, $ty1) + min($y2, $ty2)) / 2}]]

                        # Count trunk pairs once, from either side
                        if {$trunk} {
                            if {$miss && [string compare [$net getName] [$trunk_net getName]] < 0} {
                                lappend trunk_misses [list [flow_name $net] [flow_name $trunk_net] $layer $distance {*}$place]
                            }
                            continue
                        }
                        lappend pairs [list $net $trunk_net $layer $distance {*}$place $trunk_box $box $miss]
                    }
                }
            }
        }
    }
    puts "trunk_space: [llength $trunk_boxes] trunk boxes against $checked boxes of every net on [join [lsort [array names required]] { }]"

    # Stop on two trunks too close, which no reroute here can mend
    if {[llength $trunk_misses]} {
        foreach miss [lrange $trunk_misses 0 19] {
            puts [format "trunk_space:   trunks %s and %s on %s, %.3f um apart at (%.2f, %.2f) um" {*}[lrange $miss 0 2] \
                [flow_um [lindex $miss 3]] [flow_um [lindex $miss 4]] [flow_um [lindex $miss 5]]]
        }
        flow_fail "trunk_space: [llength $trunk_misses] pairs of trunk boxes closer than the rule"
    }
    return $pairs
}

# Plant a signal wire beside a trunk, past the kit's spacing but inside the rule, to see the measure fail
if {[info exists ::env(TRUNK_SPACE_SPOIL)]} {
    set trunk [lindex [flow_trunk_nets $block] 0]
    foreach box [space_boxes $trunk] {
        lassign $box layer x1 y1 x2 y2
        if {$y2 - $y1 >= [flow_dbu 4]} break
    }
    set net ""
    foreach candidate [$block getNets] {
        if {[$candidate getSigType] eq "SIGNAL" && ![$candidate isSpecial] && [$candidate getNonDefaultRule] eq "NULL"} {
            set net $candidate
            break
        }
    }
    if {$net eq ""} { flow_fail "trunk_space: no signal net to plant a wire on" }
    set tech_layer [$tech findLayer $layer]
    set x [expr {$x2 + [flow_dbu 0.3] + [$tech_layer getWidth] / 2}]
    set encoder [odb::dbWireEncoder]
    if {[$net getWire] eq "NULL"} { $encoder begin [odb::dbWire_create $net] } else { $encoder append [$net getWire] }
    $encoder newPath $tech_layer ROUTED
    $encoder addPoint $x [expr {$y1 + [flow_dbu 1]}]
    $encoder addPoint $x [expr {$y1 + [flow_dbu 3]}]
    $encoder end
    puts "trunk_space: planted a $layer wire of [flow_name $net] 0.30 um beside [flow_name $trunk]"
}

set changed 0
set rerouted {}
for {set round 0} {1} {incr round} {
    set pairs [space_pairs]

    # Give the misses and the closest other net on each layer
    set misses [lmap pair $pairs {expr {[lindex $pair end] ? $pair : [continue]}}]
    set shapes [dict create]
    foreach miss $misses {
        dict set shapes [list [[lindex $miss 0] getName] [lindex $miss 2] [lindex $miss 7]] 1
    }
    set nets [lsort -unique [lmap miss $misses {lindex $miss 0}]]
    puts "trunk_space: round $round, [dict size $shapes] shapes of [llength $nets] nets closer than the rule\
        ([llength $misses] pairs with trunk boxes)"
    array unset closest
    foreach pair $pairs {
        lassign $pair net trunk layer distance
        if {![info exists closest($layer)] || $distance < [lindex $closest($layer) 0]} {
            set closest($layer) [list $distance $net $trunk]
        }
    }
    foreach layer $layer_names {
        if {![info exists closest($layer)]} {
            puts [format "trunk_space:   no other net within %.3f um of a trunk on %s" [flow_um $required($layer)] $layer]
            continue
        }
        lassign $closest($layer) distance net trunk
        puts [format "trunk_space:   closest on %s %.3f um, %s beside %s" $layer [flow_um $distance] [flow_name $net] \
            [flow_name $trunk]]
    }
    foreach miss [lrange [lsort -real -index 3 $misses] 0 19] {
        lassign $miss net trunk layer distance x y
        puts [format "trunk_space:   %s and %s on %s, %.3f um apart at (%.2f, %.2f) um" [flow_name $net] \
            [flow_name $trunk] $layer [flow_um $distance] [flow_um $x] [flow_um $y]]
    }
    if {![llength $misses]} break
    if {$round >= $::env(TRUNK_SPACE_ROUNDS)} {
        flow_fail "trunk_space: [dict size $shapes] shapes of [llength $nets] nets closer than the rule after $round rounds"
    }

    # Block the trunk shapes near the misses on every trunk layer
    # Each obstruction is the trunk box widened by the rest of the rule and cut to the reach around the
    # misses on it, so that only the nets beside that stretch of trunk are routed again.
    set reach [flow_dbu $::env(TRUNK_SPACE_REACH)]
    set place_index [dict create]
    foreach miss $misses {
        lassign $miss net trunk layer distance x y
        dict lappend place_index [list [expr {$x / $grid}] [expr {$y / $grid}]] [list $x $y]
    }
    set blocked [dict create]
    foreach entry $trunk_boxes {
        lassign $entry layer box
        lassign [widened $box $reach] x1 y1 x2 y2
        set window {}
        for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
            for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                if {![dict exists $place_index [list $gx $gy]]} continue
                foreach place [dict get $place_index [list $gx $gy]] {
                    lassign $place x y
                    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
                    lassign [widened [list $x $y $x $y] $reach] wx1 wy1 wx2 wy2
                    if {![llength $window]} { set window [list $wx1 $wy1 $wx2 $wy2] }
                    lassign $window vx1 vy1 vx2 vy2
                    set window [list [expr {min($vx1, $wx1)}] [expr {min($vy1, $wy1)}] [expr {max($vx2, $wx2)}] [expr {max($vy2, $wy2)}]]
                }
            }
        }
        if {![llength $window]} continue
        lassign [widened $box $bloat($layer)] ox1 oy1 ox2 oy2
        lassign $window vx1 vy1 vx2 vy2
        set obstruction [list [expr {max($ox1, $vx1)}] [expr {max($oy1, $vy1)}] [expr {min($ox2, $vx2)}] [expr {min($oy2, $vy2)}]]
        lassign $obstruction ox1 oy1 ox2 oy2
        if {$ox2 <= $ox1 || $oy2 <= $oy1} continue
        dict set blocked [list $layer $box] $obstruction
    }
    set obstructions {}
    dict for {key obstruction} $blocked {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer [lindex $key 0]] {*}$obstruction]
    }

    # Drop every signal net that misses the rule or comes within the kit's spacing of an obstruction
    set dropped [dict create]
    foreach pair $pairs {
        lassign $pair net trunk layer distance x y trunk_box box miss
        set crowd 0
        if {[dict exists $blocked [list $layer $trunk_box]]} {
            set obstruction [dict get $blocked [list $layer $trunk_box]]
            set crowd [expr {[box_distance $box $obstruction] < [kit_spacing [$tech findLayer $layer] $box $obstruction]}]
        }
        if {!$miss && !$crowd} continue
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            if {$miss} { flow_fail "trunk_space: supply net [flow_name $net] beside trunk [flow_name $trunk]" }
            continue
        }
        dict set dropped $net 1
    }
    foreach net [dict keys $dropped] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[flow_name $net] ni $rerouted} { lappend rerouted [flow_name $net] }
    }
    puts "trunk_space: wires of [dict size $dropped] nets dropped, [llength $obstructions] trunk shapes blocked"

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_space_drc_$round.rpt -verbose 1]
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    puts "trunk_space: router ended with $violations violations"
    if {$violations > 0} { flow_fail "trunk_space: the router left $violations violations, see [lindex $route_args 1]" }

    # Remove the obstructions without a further check by the router
    # Its checker crashed on the block once the obstructions were gone, so the next round measures again
    # and sign-off's routing check covers the rest.
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    flow_trunk_check "trunk spacing round $round"
    set changed 1
}
puts "trunk_space: [llength $rerouted] nets routed again in $round rounds"

if {$changed} {
    if {![design_is_routed]} { flow_fail "trunk_space: unrouted nets left" }
    write_db $odb
    puts "trunk_space: wrote $odb"
} else {
    puts "trunk_space: nothing to change, $odb kept"
}
