# Trunk spacing stage on the routed database
#
# The router keeps the fixed trunk routes, but it placed signal wires on Metal5 closer than the
# layer's minimum spacing to the corner of a trunk's line end (run release-11: four places, which
# sign-off's routing check and the kit's deck (M5.b) found, while the router's checker on the flow's
# database reported none). This stage measures the spacing between every trunk shape on the trunk
# layers and every other net's shape on the same layer from the database's own wire geometry, drops
# the wires of the signal nets that come too close, puts routing obstructions over the trunk shapes
# near them so that the router sees the trunk's full outline, routes those nets again, removes the
# obstructions and measures again. It stops on a miss left after the last round, and writes the
# database back only when it changed something.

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

# The trunk routes as the trunk stage left them
set database [odb::dbDatabase_create]
odb::read_db $database $::env(RESULTS_DIR)/5_1_trunks.odb
set ::flow_trunk_block [[$database getChip] getBlock]
foreach net [flow_trunk_nets $block] {
    set ::flow_trunk_signatures([$net getName]) [flow_trunk_signature [$::flow_trunk_block findNet [$net getName]]]
}
flow_trunk_check "trunk spacing start"

set layers [lmap name $::env(CLOCK_TRUNK_LAYERS) {$tech findLayer $name}]
set layer_names $::env(CLOCK_TRUNK_LAYERS)
set grid [flow_dbu 5]

# Boxes of a net's wire on the trunk layers, each as {layer x1 y1 x2 y2}, vias by their metal boxes
proc space_boxes {net} {
    global layer_names
    set boxes {}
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
                lassign [$shape getViaXY] vx vy
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $layer_names} continue
                    lappend boxes [list $layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                        [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
                }
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $layer_names} continue
                lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [concat $boxes [space_patches $wire]]
}

# Patch rectangles of a wire on the trunk layers, which the path iterator skips
# The router adds them for minimum area at via stacks (run spares-2: a Metal4 patch 0.19 um from a trunk's
# line end). They are read from the wire's encoding, where each one is an offset box at the path's last point.
foreach tech_layer [$tech getLayers] { set layer_by_id([$tech_layer getId]) [$tech_layer getName] }
proc space_patches {wire} {
    global layer_names layer_by_id
    set boxes {}
    set layer ""
    set x ""
    set y ""
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 31}]
        set data [$wire getData $index]
        switch -- $opcode {
            0 - 1 - 2 - 13 {
                # Path, short, junction and virtual wire start a new path
                set x ""
                set y ""
                # A patch after a junction with no point of its own stops the stage below
                set layer ""
                if {$opcode == 0 || $opcode == 13} { set layer $layer_by_id($data) }
            }
            4 { set x $data }
            5 { set y $data }
            14 {
                if {$x eq "" || $y eq "" || $layer eq "" || $index + 3 >= $count} {
                    flow_fail "trunk_space: patch of [[$wire getNet] getName] at wire index $index without a layer and point"
                }
                set offsets [list $data]
                for {set operand 1} {$operand <= 3} {incr operand} {
                    if {([$wire getOpcode [expr {$index + $operand}]] & 31) != 11} {
                        flow_fail "trunk_space: patch of [[$wire getNet] getName] at wire index $index is incomplete"
                    }
                    lappend offsets [$wire getData [expr {$index + $operand}]]
                }
                incr index 3
                if {$layer ni $layer_names} continue
                lassign $offsets dx1 dy1 dx2 dy2
                lappend boxes [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                    [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
            }
        }
    }
    return $boxes
}

# Measure: every pair of a trunk box and another net's box on one layer closer than their spacing
proc space_misses {} {
    global block grid
    set index [dict create]
    set trunk_count 0
    foreach net [flow_trunk_nets $block] {
        foreach box [space_boxes $net] {
            lassign $box layer x1 y1 x2 y2
            set reach [[[ord::get_db_tech] findLayer $layer] getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] 1000000]
            for {set gx [expr {($x1 - $reach) / $grid}]} {$gx <= ($x2 + $reach) / $grid} {incr gx} {
                for {set gy [expr {($y1 - $reach) / $grid}]} {$gy <= ($y2 + $reach) / $grid} {incr gy} {
                    dict lappend index [list $layer $gx $gy] [list [$net getName] $x1 $y1 $x2 $y2]
                }
            }
            incr trunk_count
        }
    }
    set misses {}
    set checked 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [info exists ::flow_trunk_signatures([$net getName])]} continue
        foreach box [space_boxes $net] {
            lassign $box layer x1 y1 x2 y2
            incr checked
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            set seen {}
            for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
                for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                    if {![dict exists $index [list $layer $gx $gy]]} continue
                    foreach trunk [dict get $index [list $layer $gx $gy]] {
                        if {$trunk in $seen} continue
                        lappend seen $trunk
                        lassign $trunk trunk_name tx1 ty1 tx2 ty2
                        set dx [expr {max(0, max($x1, $tx1) - min($x2, $tx2))}]
                        set dy [expr {max(0, max($y1, $ty1) - min($y2, $ty2))}]
                        set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]

                        # Take the spacing for the wider box and the parallel run of the two
                        # A trunk 0.40 um wide needs 0.24 um beside a run of 2 um or more, not the layer's
                        # minimum of 0.21 (run spares-2: one signal wire on Metal4 between the two).
                        set width [expr {max(min($x2 - $x1, $y2 - $y1), min($tx2 - $tx1, $ty2 - $ty1))}]
                        set run [expr {max(0, min($x2, $tx2) - max($x1, $tx1), min($y2, $ty2) - max($y1, $ty1))}]
                        set spacing [$tech_layer getSpacing $width $run]
                        if {$distance >= $spacing} continue
                        lappend misses [list [$net getName] $trunk_name $layer [expr {$distance / 1000.0}] \
                            [expr {(max($x1, $tx1) + min($x2, $tx2)) / 2}] [expr {(max($y1, $ty1) + min($y2, $ty2)) / 2}]]
                    }
                }
            }
        }
    }
    puts "trunk_space: $trunk_count trunk boxes against $checked boxes of other nets on $::env(CLOCK_TRUNK_LAYERS)"
    return $misses
}

# Plant a signal wire one pitch short of the spacing at a trunk's corner, to see the measure fail
if {[info exists ::env(TRUNK_SPACE_SPOIL)]} {
    set trunk [lindex [flow_trunk_nets $block] 0]
    lassign [lindex [space_boxes $trunk] 0] layer x1 y1 x2 y2
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL"} break
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $layer] ROUTED
    set x [expr {$x2 + [flow_dbu 0.2]}]
    $encoder addPoint $x [expr {$y2 + [flow_dbu 0.2]}]
    $encoder addPoint [expr {$x + [flow_dbu 2]}] [expr {$y2 + [flow_dbu 0.2]}]
    $encoder end
    puts "trunk_space: planted a $layer wire of [flow_name $net] near the corner of [flow_name $trunk]"
}

set changed 0
for {set round 0} {1} {incr round} {
    set misses [space_misses]
    puts "trunk_space: round $round, [llength $misses] pairs closer than the spacing"
    foreach miss [lrange $misses 0 19] {
        lassign $miss name trunk layer distance x y
        puts [format "trunk_space:   %s and %s on %s, %.3f um apart at (%.2f, %.2f) um" [string map {\\ {}} $name] \
            [string map {\\ {}} $trunk] $layer $distance [flow_um $x] [flow_um $y]]
    }
    if {![llength $misses]} break
    if {$round >= $::env(TRUNK_SPACE_ROUNDS)} {
        flow_fail "trunk_space: [llength $misses] pairs closer than the spacing after $round rounds"
    }

    # Drop the signal nets and block the trunk shapes near them
    set dropped [dict create]
    set places {}
    foreach miss $misses {
        lassign $miss name trunk layer distance x y
        set net [$block findNet $name]
        if {[$net getSigType] in {POWER GROUND}} { flow_fail "trunk_space: supply net $name beside trunk $trunk" }
        dict set dropped $net 1
        lappend places [list $x $y]
    }
    set reach [flow_dbu $::env(TRUNK_SPACE_REACH)]
    set obstructions {}
    foreach net [flow_trunk_nets $block] {
        foreach box [space_boxes $net] {
            lassign $box layer x1 y1 x2 y2
            foreach place $places {
                lassign $place x y
                if {$x < $x1 - $reach || $x > $x2 + $reach || $y < $y1 - $reach || $y > $y2 + $reach} continue
                lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
                break
            }
        }
    }
    foreach net [dict keys $dropped] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "trunk_space: wires of [dict size $dropped] nets dropped, [llength $obstructions] trunk shapes blocked"
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_space_drc_$round.rpt -verbose 1]
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    puts "trunk_space: router ended with $violations violations"
    if {$violations > 0} { flow_fail "trunk_space: the router left $violations violations, see [lindex $route_args 1]" }
    # The router's checker is not run again here: after the obstructions are removed it crashed
    # (run trunk-space-1). The next round measures the spacing again, and sign-off checks the rest.
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    flow_trunk_check "trunk spacing round $round"
    set changed 1
}

if {$changed} {
    if {![design_is_routed]} { flow_fail "trunk_space: unrouted nets left" }
    write_db $odb
    puts "trunk_space: wrote $odb"
} else {
    puts "trunk_space: nothing to change, $odb kept"
}
