# Clock trunk report

source flow/util.tcl

set failures 0
proc problem {message} {
    puts "clock_trunk_report: FAIL: $message"
    lappend ::problems $message
    incr ::failures
}
set problems {}

# Load the libraries and the routed design
if {![info exists ::env(LIB_FILES)] || $::env(LIB_FILES) eq ""} {
    flow_fail "clock_trunk_report: LIB_FILES is not set, so cell functions are unknown"
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set odb build/flow/results/ihp-sg13g2/acc/base/6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    set odb $::env(CHECK_ODB)
    if {![file exists $odb] && [info exists ::env(RESULTS_DIR)]} { set odb [file join $::env(RESULTS_DIR) $odb] }
}
if {![file exists $odb]} { flow_fail "clock_trunk_report: no database $odb" }
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_file build/flow/reports/ihp-sg13g2/acc/base/clock_trunks.rpt
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} { set report_file $::env(REPORT_FILE) }
puts "clock_trunk_report: $odb"

# Read the trunk layers and their limits from the technology
set trunk_layers {Metal4 Metal5}
set trunk_levels {}
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { flow_fail "clock_trunk_report: no layer $name in the technology" }
    lappend trunk_levels [$layer getRoutingLevel]
    set min_width($name) [$layer getMinWidth]
    set min_spacing($name) [$layer getSpacing]
    puts "clock_trunk_report: $name minimum width [flow_um $min_width($name)] um, spacing [flow_um $min_spacing($name)] um"
}
set bottom_level [tcl::mathfunc::min {*}$trunk_levels]

# State the pin stack rule
set stack_rule [list \
    "A pin stack is the only wiring allowed below [lindex $trunk_layers 0]. It touches exactly one pin of the net, its vias stand at one" \
    "point and land on [lindex $trunk_layers 0], it has no wire, no patch is longer than the layer's pad limit, and every via" \
    "enclosure and patch lies inside the footprint of the pin's cell (for a port, inside the pin shape)." \
    "Every other piece below [lindex $trunk_layers 0] is a problem."]
foreach line $stack_rule { puts "clock_trunk_report: $line" }

# Size the pad on every routing layer
# A patch up to the shortest legal piece of wire (minimum area over minimum width) is a pad, not a wire.
set routing_layers {}
set dbu [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend routing_layers $layer
    set name [$layer getName]
    set pad_limit($name) [$layer getPitch]
    if {[$layer getArea] > 0} {
        set pad_limit($name) [expr {max($pad_limit($name), int(ceil([$layer getArea] * $dbu * $dbu / [$layer getMinWidth])))}]
    }
}

# Classify library cells: buffers, inverters and clock gates pass the clock on
proc cell_role {master} {
    global cell_roles
    set name [$master getName]
    if {[info exists cell_roles($name)]} { return $cell_roles($name) }
    set role {other {}}
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL"} {
        if {[$cell is_buffer]} {
            set role {buffer {}}
        } elseif {[$cell is_inverter]} {
            set role {inverter {}}
        } else {
            foreach arcs [$cell timing_arc_sets] {
                if {[$arcs role] ne "combinational"} continue
                set from [$arcs from]
                if {[get_property $from is_clock] && ![get_property $from is_register_clock]} {
                    set role [list gate [$from bus_name]]
                    break
                }
            }
        }
    }
    set cell_roles($name) $role
    return $role
}

proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL"} { return 0 }
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port eq "NULL"} { return 0 }
    if {[get_property $port is_register_clock]} { return 1 }
    return [expr {[$master isBlock] && [get_property $port is_clock]}]
}

# The output pin a clock passes to through this pin, if any
proc clock_output {iterm} {
    lassign [cell_role [[$iterm getInst] getMaster]] role clock_pin
    if {$role eq "other"} { return "" }
    if {$role eq "gate" && [[$iterm getMTerm] getName] ne $clock_pin} { return "" }
    foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return $out }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

# Trace each input port through the clock cells
# A port whose trace reaches a flop, latch or macro clock pin is a clock port, so no SDC is needed.
set clock_ports {}
set clock_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set root [$bterm getNet]
    set queue [list $root]
    set traced [dict create $root [list "port [flow_name $bterm]" {}]]
    set reaches_clock 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_clock_sink $iterm]} {
                set reaches_clock 1
                continue
            }
            set out [clock_output $iterm]
            if {$out eq ""} continue
            set child [$out getNet]
            if {[dict exists $traced $child]} continue
            dict set traced $child [list "[flow_name [$out getInst]]/[[$out getMTerm] getName]" {}]
            lappend children $child
            lappend queue $child
        }
        dict set traced $net [list [lindex [dict get $traced $net] 0] $children]
    }
    if {!$reaches_clock} continue
    lappend clock_ports [flow_name $bterm]
    dict for {net info} $traced {
        if {![dict exists $clock_nets $net]} { dict set clock_nets $net $info }
    }
}
puts "clock_trunk_report: clock ports [join $clock_ports {, }]"

# Split the clock nets into trunks and leaves
# A trunk drives a buffer, inverter or gate that itself has loads. A buffer without loads is a CTS dummy load.
set trunks {}
set leaves {}
dict for {net info} $clock_nets {
    lassign $info driver children
    set trunk 0
    foreach child $children {
        if {[load_count $child] > 0} { set trunk 1 }
    }
    if {$trunk} {
        lappend trunks $net
        set driver_of([flow_name $net]) $driver
    } else {
        lappend leaves $net
    }
}
puts "clock_trunk_report: [dict size $clock_nets] clock nets, [llength $trunks] trunks, [llength $leaves] leaves"
if {![llength $trunks]} { problem "no clock trunk nets found" }

# Spoil a routed design in memory to show that the report catches it
set spoil [expr {[info exists ::env(CHECK_SPOIL)] ? $::env(CHECK_SPOIL) : ""}]
if {$spoil ni {"" trunk footprint summary neighbour}} {
    flow_fail "clock_trunk_report: CHECK_SPOIL must be trunk, footprint, summary or neighbour, not $spoil"
}
if {$spoil eq "trunk" && [llength $trunks]} {
    set net [lindex $trunks 0]
    $net setNonDefaultRule NULL
    puts "clock_trunk_report: spoiled [flow_name $net] (rule taken off)"
    set net [lindex $trunks end]
    set decoder [odb::dbWireDecoder]
    set longest {}
    set longest_length 0
    if {[$net getWire] ne "NULL"} {
        $decoder begin [$net getWire]
        set previous {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_PATH} {
                set layer [$decoder getLayer]
                set previous {}
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $previous] && [$layer getName] eq [lindex $trunk_layers 0]} {
                    set segment_length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    if {$segment_length > $longest_length} {
                        set longest [concat $previous $point]
                        set longest_length $segment_length
                    }
                }
                set previous $point
            }
        }
    }
    if {[llength $longest]} {
        set lower [$tech findRoutingLayer [expr {$bottom_level - 1}]]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $lower ROUTED
        $encoder addPoint {*}[lrange $longest 0 1]
        $encoder addPoint {*}[lrange $longest 2 3]
        $encoder end
        puts "clock_trunk_report: spoiled [flow_name $net] (a [lindex $trunk_layers 0] wire copied onto [$lower getName])"
    }
}

# Decode a wire into segments, vias and patches
# Patches (RECT) are read from the raw wire because the decoder does not hand their offsets to Tcl.
proc decode_wire {wire} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }

    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set rule NULL
    set previous {}

    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode {
            0 - 1 - 2 {
                set layer [$decoder getLayer]
                set rule NULL
                set previous {}
            }
            4 - 5 {
                if {$opcode == 4} {
                    set point [$decoder getPoint]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {[llength $previous]} {
                    set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
                    lassign [concat $previous $point] x1 y1 x2 y2
                    set half [expr {$width / 2}]
                    lappend shapes [list segment $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}] $width \
                        [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                }
                set previous $point
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                lassign $previous x y
                lappend shapes [list via $bottom $top $x $y [$via getName] [via_boxes $via $x $y]]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                if {$rule ne "NULL"} {
                    set rule [[$rule getNonDefaultRule] getLayerRule $layer]
                }
            }
            8 {
                set patches [lassign $patches offsets]
                if {![llength $previous]} { return -code error "patch without a point" }
                lassign $previous x y
                lassign $offsets dx1 dy1 dx2 dy2
                set length [expr {max($dx2 - $dx1, $dy2 - $dy1)}]
                lappend shapes [list patch $layer $length [expr {min($dx2 - $dx1, $dy2 - $dy1)}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
            9 - 10 {}
            11 {
                set rule [$decoder getRule]
            }
            default {
                return -code error "wire opcode $opcode is not read by this report"
            }
        }
    }
    return $shapes
}

# Metal boxes of a via placed at x y, as {layer xmin ymin xmax ymax}
proc via_boxes {via x y} {
    global via_metal
    set name [$via getName]
    if {![info exists via_metal($name)]} {
        set via_metal($name) {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend via_metal($name) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lmap box $via_metal($name) {
        lassign $box layer x1 y1 x2 y2
        list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }]
}

# Footprints of a shape on each layer, as {layer xmin ymin xmax ymax}
proc footprints {shape} {
    if {[lindex $shape 0] eq "via"} {
        lassign $shape kind bottom top x y
        return [list [list $bottom $x $y $x $y] [list $top $x $y $x $y]]
    }
    return [list [concat [list [lindex $shape 1]] [lrange $shape 4 7]]]
}

proc touches {first second} {
    foreach a [footprints $first] {
        foreach b [footprints $second] {
            lassign $a layer_a ax1 ay1 ax2 ay2
            lassign $b layer_b bx1 by1 bx2 by2
            if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} { return 1 }
        }
    }
    return 0
}

proc find_root {index} {
    global parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Group shapes off the trunk layers into connected pieces, bucketed on a 5 um grid
proc group_shapes {shapes} {
    global parent
    array unset parent
    set grid [flow_dbu 5.0]
    array set buckets {}
    set index 0
    foreach shape $shapes {
        set parent($index) $index
        foreach print [footprints $shape] {
            lassign $print layer x1 y1 x2 y2
            for {set i [expr {$x1 / $grid}]} {$i <= $x2 / $grid} {incr i} {
                for {set j [expr {$y1 / $grid}]} {$j <= $y2 / $grid} {incr j} {
                    lappend buckets($i,$j) $index
                }
            }
        }
        incr index
    }
    foreach key [array names buckets] {
        set members [lsort -integer -unique $buckets($key)]
        for {set a 0} {$a < [llength $members]} {incr a} {
            for {set b [expr {$a + 1}]} {$b < [llength $members]} {incr b} {
                set first [lindex $members $a]
                set second [lindex $members $b]
                if {[find_root $first] == [find_root $second]} continue
                if {[touches [lindex $shapes $first] [lindex $shapes $second]]} {
                    set parent([find_root $first]) [find_root $second]
                }
            }
        }
    }
    set groups [dict create]
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        dict lappend groups [find_root $i] [lindex $shapes $i]
    }
    return [dict values $groups]
}

# Pins of a net as {label shapes footprint}
# The footprint is the cell's outline, or the pin shape itself for a port.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list pin $layer 0 0 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        set box [[$iterm getInst] getBBox]
        lappend pins [list "[flow_name [$iterm getInst]]/[[$iterm getMTerm] getName]" $shapes \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set shape [list pin [$box getTechLayer] 0 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend pins [list "port [flow_name $bterm]" [list $shape] [lrange $shape 4 7]]
            }
        }
    }
    return $pins
}

# Faults of a group of shapes below the trunk layers, empty for a pin stack
proc stack_faults {group pins} {
    global bottom_level pad_limit

    set touched {}
    foreach pin $pins {
        lassign $pin label pin_shapes footprint
        foreach shape $group {
            if {[llength [lmap print $pin_shapes {expr {[touches $shape $print] ? 1 : [continue]}}]]} {
                lappend touched $pin
                break
            }
        }
    }

    set faults {}
    if {![llength $touched]} {
        lappend faults "reaches no pin"
    } elseif {[llength $touched] > 1} {
        lappend faults "joins [llength $touched] pins ([join [lmap pin $touched {lindex $pin 0}] {, }])"
    }

    set lands 0
    set points {}
    array set wire {}
    set boxes {}
    foreach shape $group {
        switch [lindex $shape 0] {
            via {
                lassign $shape kind bottom top x y name metal
                if {[$top getRoutingLevel] == $bottom_level} { set lands 1 }
                if {"$x $y" ni $points} { lappend points "$x $y" }
                set boxes [concat $boxes $metal]
            }
            segment {
                lassign $shape kind layer length width x1 y1 x2 y2
                if {$length > 0} {
                    set wire([$layer getName]) [expr {[info exists wire([$layer getName])] ? $wire([$layer getName]) + $length : $length}]
                }
                lappend boxes [list $layer $x1 $y1 $x2 $y2]
            }
            patch {
                lassign $shape kind layer length width x1 y1 x2 y2
                if {$length > $pad_limit([$layer getName])} {
                    lappend faults "has a [$layer getName] patch [format %.2f [flow_um $length]] um long"
                }
                lappend boxes [list $layer $x1 $y1 $x2 $y2]
            }
        }
    }

    if {!$lands} { lappend faults "does not land on [[[ord::get_db_tech] findRoutingLayer $bottom_level] getName]" }
    if {[llength $points] > 1} { lappend faults "has vias at [llength $points] points" }
    foreach layer_name [lsort [array names wire]] {
        lappend faults "has [format %.2f [flow_um $wire($layer_name)]] um of $layer_name wire"
    }

    if {[llength $touched] == 1} {
        lassign [lindex $touched 0] label pin_shapes footprint
        lassign $footprint fx1 fy1 fx2 fy2
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            if {$x1 < $fx1 || $y1 < $fy1 || $x2 > $fx2 || $y2 > $fy2} {
                lappend faults "leaves the footprint of $label on [$layer getName]"
                break
            }
        }
    }
    return $faults
}

# Run a Metal3 wire from a good pin stack to just past its cell, which must fail
if {$spoil eq "footprint"} {
    set spoiled 0
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} continue
        set pins [net_pins $net]
        set low {}
        foreach shape [decode_wire [$net getWire]] {
            if {[[lindex $shape 1] getRoutingLevel] < $bottom_level} { lappend low $shape }
        }
        foreach group [group_shapes $low] {
            if {[llength [stack_faults $group $pins]]} continue
            foreach shape $group {
                if {[lindex $shape 0] eq "via" && [[lindex $shape 2] getRoutingLevel] == $bottom_level} {
                    lassign $shape kind layer top x y
                }
            }
            foreach pin $pins {
                lassign $pin label pin_shapes footprint
                lassign $footprint fx1 fy1 fx2 fy2
                if {$x >= $fx1 && $x <= $fx2 && $y >= $fy1 && $y <= $fy2} break
            }
            set end [expr {$x - $fx1 < $fx2 - $x ? $fx1 - [$layer getPitch] : $fx2 + [$layer getPitch]}]
            set encoder [odb::dbWireEncoder]
            $encoder append [$net getWire]
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addPoint $end $y
            $encoder end
            puts "clock_trunk_report: spoiled [flow_name $net] (a [$layer getName] wire from the stack at $label\
                to one pitch past the cell)"
            set spoiled 1
            break
        }
        if {$spoiled} break
    }
    if {!$spoiled} { flow_fail "clock_trunk_report: no good pin stack found to spoil" }
}

# Check the rule of every trunk
proc check_rule {net} {
    global trunk_layers min_width min_spacing
    set ndr [$net getNonDefaultRule]
    if {$ndr eq "NULL"} {
        problem "[flow_name $net] has no non-default rule"
        return -
    }
    foreach name $trunk_layers {
        set rule [$ndr getLayerRule [[ord::get_db_tech] findLayer $name]]
        if {$rule eq "NULL"} {
            problem "[flow_name $net] rule [$ndr getName] has no $name entry"
            continue
        }
        if {[$rule getWidth] < 2 * $min_width($name)} {
            problem "[flow_name $net] rule [$ndr getName] width on $name is [flow_um [$rule getWidth]] um, below twice the minimum"
        }
        if {[$rule getSpacing] < 2 * $min_spacing($name)} {
            problem "[flow_name $net] rule [$ndr getName] spacing on $name is [flow_um [$rule getSpacing]] um, below twice the minimum"
        }
    }
    return [$ndr getName]
}

# Walk every trunk
set rows {}
set used_layers {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
    set name [flow_name $net]
    set rule [check_rule $net]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    array unset length
    array unset widths
    set stacks 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        problem "$name is not routed"
        lappend rows [list $name $driver_of($name) [load_count $net] $rule - {} {}]
        continue
    }
    if {[catch {decode_wire $wire} shapes]} {
        problem "$name: $shapes"
        lappend rows [list $name $driver_of($name) [load_count $net] $rule - {} {}]
        continue
    }
    if {![llength $shapes]} {
        problem "$name has an empty wire"
    }

    # Check the width of every trunk-layer wire
    set low {}
    set trunk_segments {}
    foreach shape $shapes {
        set kind [lindex $shape 0]
        set layer [lindex $shape 1]
        if {$kind eq "via"} {
            if {[$layer getRoutingLevel] < $bottom_level || [[lindex $shape 2] getName] ni $trunk_layers} { lappend low $shape }
            continue
        }
        set layer_name [$layer getName]
        if {$layer_name ni $trunk_layers} {
            lappend low $shape
            continue
        }
        lassign $shape kind layer wire_length width
        if {$kind eq "segment"} {
            set length($layer_name) [expr {[info exists length($layer_name)] ? $length($layer_name) + $wire_length : $wire_length}]
            lappend widths($layer_name) $width
            if {$width < 2 * $min_width($layer_name)} {
                problem "$name has a $layer_name wire [format %.2f [flow_um $wire_length]] um long at width [flow_um $width] um"
            }
        } elseif {$wire_length > $pad_limit($layer_name) && $width < 2 * $min_width($layer_name)} {
            problem "$name has a $layer_name patch [format %.2f [flow_um $wire_length]] um long at width [flow_um $width] um"
        }
    }

    # Sort the rest into pin stacks and stray pieces
    set pins [net_pins $net]
    foreach group [group_shapes $low] {
        set group_length 0
        foreach shape $group {
            if {[lindex $shape 0] eq "segment"} { set group_length [expr {$group_length + [lindex $shape 2]}] }
        }
        set faults [stack_faults $group $pins]
        if {![llength $faults]} {
            incr stacks
            continue
        }
        foreach shape $group {
            if {[lindex $shape 0] ne "segment"} continue
            set layer_name [[lindex $shape 1] getName]
            set length($layer_name) [expr {[info exists length($layer_name)] ? $length($layer_name) + [lindex $shape 2] : [lindex $shape 2]}]
            lappend widths($layer_name) [lindex $shape 3]
        }
        lassign [lindex [footprints [lindex $group 0]] 0] layer x y
        problem "$name piece below [lindex $trunk_layers 0] near ([format %.2f [flow_um $x]], [format %.2f [flow_um $y]]),\
            [format %.2f [flow_um $group_length]] um of wire: [join $faults {, }]"
    }

    set layer_lengths {}
    set layer_widths {}
    foreach layer $routing_layers {
        set layer_name [$layer getName]
        if {![info exists length($layer_name)]} continue
        if {$layer_name ni $used_layers} { lappend used_layers $layer_name }
        set total_length($layer_name) [expr {[info exists total_length($layer_name)] ? $total_length($layer_name) + $length($layer_name) : $length($layer_name)}]
        incr total_nets($layer_name)
        lappend total_widths($layer_name) {*}$widths($layer_name)
        dict set layer_lengths $layer_name [format %.2f [flow_um $length($layer_name)]]
        dict set layer_widths $layer_name [join [lmap width [lsort -integer -unique $widths($layer_name)] {format %.2f [flow_um $width]}] /]
    }
    lappend rows [list $name $driver_of($name) [load_count $net] $rule "$stacks/$pin_count" $layer_lengths $layer_widths]
}

# Boxes of a net on the trunk layers, each as {layer x1 y1 x2 y2}
# Wires and vias come from the path iterator, patches from the decoded wire and supply shapes from the
# special wires.
proc layer_boxes {net} {
    global trunk_layers
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lappend boxes {*}[via_boxes $via {*}[$sbox getViaXY]]
            } else {
                lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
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
                } else {
                    lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        set has_patch 0
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 31) == 14} {
                set has_patch 1
                break
            }
        }
        if {$has_patch} {
            if {[catch {decode_wire $wire} shapes]} { flow_fail "clock_trunk_report: [flow_name $net]: $shapes" }
            foreach shape $shapes {
                if {[lindex $shape 0] eq "patch"} { lappend boxes [concat [list [lindex $shape 1]] [lrange $shape 4 7]] }
            }
        }
    }
    set found {}
    foreach box $boxes {
        set name [[lindex $box 0] getName]
        if {$name in $trunk_layers} { lappend found [lreplace $box 0 0 $name] }
    }
    return $found
}

proc box_distance {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
    set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# Plant a signal wire 0.30 um beside a trunk's longest wire, which passes the kit's spacing but must fail
if {$spoil eq "neighbour"} {
    set longest {}
    foreach net $trunks {
        foreach box [layer_boxes $net] {
            lassign $box layer x1 y1 x2 y2
            if {$layer ne [lindex $trunk_layers 0]} continue
            if {![llength $longest] || $y2 - $y1 > [lindex $longest 5] - [lindex $longest 3]} { set longest [concat [list $net] $box] }
        }
    }
    set other ""
    foreach candidate [$block getNets] {
        if {[$candidate getSigType] eq "SIGNAL" && ![$candidate isSpecial] && ![dict exists $clock_nets $candidate]} {
            set other $candidate
            break
        }
    }
    if {![llength $longest] || $other eq ""} { flow_fail "clock_trunk_report: no trunk wire or signal net to spoil" }
    lassign $longest net layer x1 y1 x2 y2
    set layer [$tech findLayer $layer]
    set x [expr {$x2 + [flow_dbu 0.3] + [$layer getWidth] / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set encoder [odb::dbWireEncoder]
    if {[$other getWire] eq "NULL"} { $encoder begin [odb::dbWire_create $other] } else { $encoder append [$other getWire] }
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {$y - [flow_dbu 1]}]
    $encoder addPoint $x [expr {$y + [flow_dbu 1]}]
    $encoder end
    puts "clock_trunk_report: spoiled [flow_name $other] (a [$layer getName] wire 0.30 um beside [flow_name $net])"
}

# Measure every trunk against the other nets on the trunk layers
# Other trunks and supply shapes count as other nets. The closest shape within the window is kept for
# each trunk and layer, and any closer than twice the layer's minimum spacing is a problem. Distances
# are rounded down to the database unit, so that a written distance is inside the rule exactly when the
# measured one is.
set window [flow_dbu 2.0]
set grid [flow_dbu 5.0]
foreach name $trunk_layers { set required($name) [expr {2 * $min_spacing($name)}] }
set trunk_index [dict create]
foreach net $trunks {
    foreach box [layer_boxes $net] {
        set box [lassign $box layer]
        lassign $box x1 y1 x2 y2
        for {set gx [expr {($x1 - $window) / $grid}]} {$gx <= ($x2 + $window) / $grid} {incr gx} {
            for {set gy [expr {($y1 - $window) / $grid}]} {$gy <= ($y2 + $window) / $grid} {incr gy} {
                dict lappend trunk_index [list $layer $gx $gy] [list $net $box]
            }
        }
    }
}
set close_shapes [dict create]
set measured 0
foreach net [$block getNets] {
    set net_name [flow_name $net]
    foreach box [layer_boxes $net] {
        set box [lassign $box layer]
        lassign $box x1 y1 x2 y2
        incr measured
        set seen {}
        for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
            for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                if {![dict exists $trunk_index [list $layer $gx $gy]]} continue
                foreach entry [dict get $trunk_index [list $layer $gx $gy]] {
                    if {$entry in $seen} continue
                    lappend seen $entry
                    lassign $entry trunk trunk_box
                    if {$trunk eq $net} continue
                    set distance [expr {int(floor([box_distance $box $trunk_box]))}]
                    if {$distance >= $window} continue
                    set key [list [flow_name $trunk] $layer]
                    if {![info exists closest($key)] || $distance < [lindex $closest($key) 0]} {
                        set closest($key) [list $distance $net_name]
                    }
                    if {$distance < $required($layer)} {
                        set shape_key [list [flow_name $trunk] $layer $net_name $box]
                        if {![dict exists $close_shapes $shape_key] || $distance < [dict get $close_shapes $shape_key]} {
                            dict set close_shapes $shape_key $distance
                        }
                    }
                }
            }
        }
    }
}
puts "clock_trunk_report: $measured boxes of every net on [join $trunk_layers {, }] measured against the trunks"

# Report each trunk's shapes inside the rule, with its closest one
dict for {shape_key distance} $close_shapes {
    lassign $shape_key trunk_name layer net_name
    dict lappend close_by [list $trunk_name $layer] [list $distance $net_name]
    dict set close_nets($layer) $trunk_name 1
    dict set close_boxes($layer) [lrange $shape_key 1 end] 1
}
if {[info exists close_by]} {
    dict for {key found} $close_by {
        lassign $key trunk_name layer
        lassign [lindex [lsort -real -index 0 $found] 0] distance net_name
        problem [format "%s has %d shapes of other nets closer than %.2f um on %s, the closest of %s at %.3f um" \
            $trunk_name [llength $found] [flow_um $required($layer)] $layer $net_name [flow_um $distance]]
    }
}

# Write the table
set ordered {}
foreach layer $routing_layers {
    if {[$layer getName] in $used_layers} { lappend ordered [$layer getName] }
}
set name_width [tcl::mathfunc::max 20 {*}[lmap row $rows {string length [lindex $row 0]}]]
set driver_width [tcl::mathfunc::max 12 {*}[lmap row $rows {string length [lindex $row 1]}]]
set lines {}
lappend lines "Clock trunks of [$block getName] in $odb"
lappend lines "Clock ports: [join $clock_ports {, }]. [llength $trunks] trunk nets, [llength $leaves] leaf nets on default rules."
lappend lines "Trunk layers [join $trunk_layers {, }], at least twice minimum width and spacing:\
    [join [lmap name $trunk_layers {format "%s %.2f/%.2f um" $name [flow_um [expr {2 * $min_width($name)}]] [flow_um [expr {2 * $min_spacing($name)}]]}] {, }]."
set pads [join [lmap layer $routing_layers {expr {[$layer getRoutingLevel] < $bottom_level ? \
    [format "%s %.2f um" [$layer getName] [flow_um $pad_limit([$layer getName])]] : [continue]}}] {, }]
foreach line $stack_rule { lappend lines $line }
lappend lines "Pad limits below [lindex $trunk_layers 0]: $pads."
lappend lines "Patches on the trunk layers up to the minimum-area length are pads and are not width checked."
lappend lines "Lengths are wire centre lines in um outside pin stacks, widths in um. Stacks are given as stacks/pins."
lappend lines ""
set header [format "%-${name_width}s  %-${driver_width}s  %6s  %-14s  %7s" Net Driver Fanout Rule Stacks]
foreach layer_name $ordered { append header [format "  %-18s" "$layer_name um (w)"] }
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach row $rows {
    lassign $row name driver fanout rule stacks layer_lengths layer_widths
    set line [format "%-${name_width}s  %-${driver_width}s  %6d  %-14s  %7s" $name $driver $fanout $rule $stacks]
    foreach layer_name $ordered {
        if {[dict exists $layer_lengths $layer_name]} {
            append line [format "  %-18s" "[dict get $layer_lengths $layer_name] ([dict get $layer_widths $layer_name])"]
        } else {
            append line [format "  %-18s" -]
        }
    }
    lappend lines $line
}
lappend lines ""

# Sum the trunk figures by layer
set rule_counts {}
set low_nets 0
foreach row $rows {
    dict incr rule_counts [lindex $row 3]
    foreach layer_name [dict keys [lindex $row 5]] {
        if {$layer_name ni $trunk_layers} {
            incr low_nets
            break
        }
    }
}
set summary {}
foreach layer_name $ordered {
    lappend summary [list $layer_name $total_nets($layer_name) [format %.2f [flow_um $total_length($layer_name)]] \
        [join [lmap width [lsort -integer -unique $total_widths($layer_name)] {format %.2f [flow_um $width]}] /]]
}

# Give each layer the figures of the layer above, as a misaligned summary would
if {$spoil eq "summary" && [llength $summary]} {
    set shifted {}
    foreach layer_name $ordered entry [lrange $summary 1 end] {
        lappend shifted [expr {[llength $entry] ? [lreplace $entry 0 0 $layer_name] : [list $layer_name 0 0.00 -]}]
    }
    set summary $shifted
    puts "clock_trunk_report: spoiled the layer summary (each layer given the figures of the layer above)"
}

# Write the layer summary
lappend lines "Layer summary of the [llength $rows] trunk nets, rules: [join [lmap {rule count} $rule_counts {list $rule $count}] {, }]"
set summary_header [format "%-8s  %6s  %10s  %s" Layer Nets "Length um" "Widths um"]
lappend lines $summary_header
lappend lines [string repeat - [string length $summary_header]]
foreach entry $summary {
    lappend lines [format "%-8s  %6d  %10s  %s" {*}$entry]
}
lappend lines "$low_nets trunk nets have wire below [lindex $trunk_layers 0] outside pin stacks."
lappend lines ""

# Write the spacing to other nets
lappend lines "Spacing of the trunks to every other net's wires, vias, patches and supply shapes, at least twice the\
    minimum: [join [lmap name $trunk_layers {format "%s %.2f um" $name [flow_um $required($name)]}] {, }]."
set overall ""
foreach name $trunk_layers {
    set best ""
    foreach key [array names closest] {
        if {[lindex $key 1] ne $name} continue
        if {$best eq "" || [lindex $closest($key) 0] < [lindex $best 0]} { set best [concat $closest($key) [list [lindex $key 0]]] }
    }
    set box_count [expr {[info exists close_boxes($name)] ? [dict size $close_boxes($name)] : 0}]
    set net_count [expr {[info exists close_nets($name)] ? [dict size $close_nets($name)] : 0}]
    if {$best eq ""} {
        lappend lines [format "%s: no other net within %.2f um of a trunk, %d shapes closer than %.2f um beside %d trunk nets." \
            $name [flow_um $window] $box_count [flow_um $required($name)] $net_count]
        continue
    }
    lassign $best distance net_name trunk_name
    if {$overall eq "" || $distance < [lindex $overall 0]} { set overall [list $distance $name] }
    lappend lines [format "%s: closest %.3f um (%s beside %s), %d shapes closer than %.2f um beside %d trunk nets." \
        $name [flow_um $distance] $net_name $trunk_name $box_count [flow_um $required($name)] $net_count]
}
lappend lines ""
set neighbour_width [tcl::mathfunc::max 16 {*}[lmap key [array names closest] {string length [lindex $closest($key) 1]}]]
lappend lines [format "Closest other net within %.2f um of each trunk net, distances in um" [flow_um $window]]
set neighbour_header [format "%-${name_width}s" Net]
foreach name $trunk_layers { append neighbour_header [format "  %-${neighbour_width}s  %9s" "$name neighbour" "$name um"] }
lappend lines $neighbour_header
lappend lines [string repeat - [string length $neighbour_header]]
foreach row $rows {
    set trunk_name [lindex $row 0]
    set line [format "%-${name_width}s" $trunk_name]
    foreach name $trunk_layers {
        if {[info exists closest([list $trunk_name $name])]} {
            lassign $closest([list $trunk_name $name]) distance net_name
            append line [format "  %-${neighbour_width}s  %9.3f" $net_name [flow_um $distance]]
        } else {
            append line [format "  %-${neighbour_width}s  %9s" - -]
        }
    }
    lappend lines $line
}
lappend lines ""
foreach message $problems { lappend lines "FAIL: $message" }
if {$failures} {
    lappend lines "clock_trunk_report: FAIL ($failures problems)"
} else {
    set nearest [expr {$overall eq "" ? [format "no other net within %.2f um" [flow_um $window]] : \
        [format "closest other net %.3f um on %s" [flow_um [lindex $overall 0]] [lindex $overall 1]]}]
    lappend lines "clock_trunk_report: PASS ([llength $trunks] trunk nets on [join $trunk_layers {, }] at double width and spacing, $nearest)"
}

# Print the table and keep it as a report
puts [join [lrange $lines 0 end-[expr {$failures + 1}]] \n]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "clock_trunk_report: report in $report_file"
puts [lindex $lines end]

# Read the report back
# The layer summary is checked against the net rows as written, not against the figures in memory.
set channel [open $report_file]
set written [split [read $channel] \n]
close $channel
set field_pattern {\S+(?: \S+)*}

# Parse the net table
set header_index [lsearch -regexp $written {^Net  }]
if {$header_index < 0} { flow_fail "clock_trunk_report: no net table in $report_file" }
set table_layers [lmap field [lrange [regexp -all -inline $field_pattern [lindex $written $header_index]] 5 end] {
    if {![regexp {^(\S+) um \(w\)$} $field -> layer_name]} { flow_fail "clock_trunk_report: unparsed table column '$field'" }
    set layer_name
}]
foreach layer_name $table_layers {
    set row_nets($layer_name) 0
    set row_length($layer_name) 0.0
    set row_widths($layer_name) {}
}
set row_count 0
set row_low 0
set row_rules {}
for {set index [expr {$header_index + 2}]} {[lindex $written $index] ne ""} {incr index} {
    set fields [regexp -all -inline $field_pattern [lindex $written $index]]
    if {[llength $fields] != 5 + [llength $table_layers]} {
        flow_fail "clock_trunk_report: unparsed table row '[lindex $written $index]'"
    }
    incr row_count
    dict incr row_rules [lindex $fields 3]
    set low 0
    foreach layer_name $table_layers cell [lrange $fields 5 end] {
        if {$cell eq "-"} continue
        if {![regexp {^([0-9]+\.[0-9]+) \(([0-9./]+)\)$} $cell -> cell_length cell_widths]} {
            flow_fail "clock_trunk_report: unparsed $layer_name cell '$cell' of [lindex $fields 0]"
        }
        incr row_nets($layer_name)
        set row_length($layer_name) [expr {$row_length($layer_name) + $cell_length}]
        lappend row_widths($layer_name) {*}[split $cell_widths /]
        if {$layer_name ni $trunk_layers} { set low 1 }
    }
    incr row_low $low
}

# Parse the layer summary
set summary_index [lsearch -regexp $written {^Layer summary of }]
if {$summary_index < 0} { flow_fail "clock_trunk_report: no layer summary in $report_file" }
if {![regexp {^Layer summary of the ([0-9]+) trunk nets, rules: (.*)$} [lindex $written $summary_index] -> summary_count summary_rules]} {
    flow_fail "clock_trunk_report: unparsed summary line '[lindex $written $summary_index]'"
}
set summary_layers {}
set low_pattern {^([0-9]+) trunk nets have wire below \S+ outside pin stacks\.$}
for {set index [expr {$summary_index + 3}]} {[lindex $written $index] ne "" && ![regexp $low_pattern [lindex $written $index]]} {incr index} {
    if {![regexp {^(\S+) +([0-9]+) +([0-9]+\.[0-9]+) +(\S+)$} [lindex $written $index] -> layer_name nets length_um widths_um]} {
        flow_fail "clock_trunk_report: unparsed summary row '[lindex $written $index]'"
    }
    lappend summary_layers $layer_name
    set summary_row($layer_name) [list $nets $length_um $widths_um]
}
if {![regexp $low_pattern [lindex $written $index] -> summary_low]} {
    flow_fail "clock_trunk_report: unparsed summary line '[lindex $written $index]'"
}

# Compare the summary with the sums of the rows
# Every row and the summary are rounded to 0.01 um, so a layer's sum may drift by 0.005 um per row and once more.
set differences {}
if {$summary_count != $row_count} { lappend differences "$summary_count trunk nets against $row_count rows" }
set row_rule_text [join [lmap {rule count} $row_rules {list $rule $count}] {, }]
if {$summary_rules ne $row_rule_text} { lappend differences "rules $summary_rules against $row_rule_text" }
if {$summary_layers ne $table_layers} { lappend differences "layers [join $summary_layers /] against columns [join $table_layers /]" }
foreach layer_name $table_layers {
    if {![info exists summary_row($layer_name)]} continue
    lassign $summary_row($layer_name) nets length_um widths_um
    set sum_widths [join [lsort -real -unique $row_widths($layer_name)] /]
    if {$sum_widths eq ""} { set sum_widths - }
    set tolerance [expr {0.005 * ($row_nets($layer_name) + 1)}]
    if {$nets != $row_nets($layer_name)} { lappend differences "$layer_name $nets nets against $row_nets($layer_name) rows" }
    if {abs($length_um - $row_length($layer_name)) > $tolerance} {
        lappend differences [format "%s %.2f um against %.2f um in the rows" $layer_name $length_um $row_length($layer_name)]
    }
    if {$widths_um ne $sum_widths} { lappend differences "$layer_name widths $widths_um against $sum_widths in the rows" }
    puts [format "clock_trunk_report: %s summary %d nets %.2f um (%s), rows %d nets %.2f um (%s)" $layer_name \
        $nets $length_um $widths_um $row_nets($layer_name) $row_length($layer_name) $sum_widths]
}
if {$summary_low != $row_low} { lappend differences "$summary_low nets below [lindex $trunk_layers 0] against $row_low rows" }
if {[llength $differences]} {
    flow_fail "clock_trunk_report: layer summary differs from the net rows: [join $differences {; }]"
}
puts "clock_trunk_report: layer summary matches the $row_count net rows"

# Parse the spacing lines and the neighbour table
set differences {}
foreach name $trunk_layers {
    set line_index [lsearch -regexp $written "^$name: "]
    if {$line_index < 0} { flow_fail "clock_trunk_report: no $name spacing line in $report_file" }
    set line [lindex $written $line_index]
    if {[regexp {^\S+: closest ([0-9.]+) um \(.*\), ([0-9]+) shapes closer than [0-9.]+ um beside ([0-9]+) trunk nets\.$} $line \
            -> line_closest(${name}) line_boxes line_nets]} {
    } elseif {[regexp {^\S+: no other net within [0-9.]+ um of a trunk, ([0-9]+) shapes closer than [0-9.]+ um beside ([0-9]+) trunk nets\.$} \
            $line -> line_boxes line_nets]} {
        set line_closest($name) -
    } else {
        flow_fail "clock_trunk_report: unparsed spacing line '$line'"
    }
    set line_count($name) $line_nets
    if {($line_boxes > 0) != ($line_nets > 0)} { lappend differences "$name $line_boxes shapes beside $line_nets trunk nets" }
}
set table_index [lsearch -regexp $written {^Closest other net within }]
if {$table_index < 0} { flow_fail "clock_trunk_report: no neighbour table in $report_file" }
foreach name $trunk_layers {
    set table_closest($name) -
    set table_count($name) 0
}
set neighbour_rows 0
for {set index [expr {$table_index + 3}]} {[lindex $written $index] ne ""} {incr index} {
    set fields [regexp -all -inline {\S+} [lindex $written $index]]
    if {[llength $fields] != 1 + 2 * [llength $trunk_layers]} {
        flow_fail "clock_trunk_report: unparsed neighbour row '[lindex $written $index]'"
    }
    incr neighbour_rows
    foreach name $trunk_layers {neighbour distance} [lrange $fields 1 end] {
        if {$distance eq "-"} continue
        if {![string is double -strict $distance]} { flow_fail "clock_trunk_report: unparsed distance '$distance' of [lindex $fields 0]" }
        if {$table_closest($name) eq "-" || $distance < $table_closest($name)} { set table_closest($name) $distance }
        if {$distance < [flow_um $required($name)]} { incr table_count($name) }
    }
}
if {$neighbour_rows != $row_count} { lappend differences "$neighbour_rows neighbour rows against $row_count net rows" }
foreach name $trunk_layers {
    if {$line_closest($name) ne $table_closest($name)} {
        lappend differences "$name closest $line_closest($name) um against $table_closest($name) um in the rows"
    }
    if {$line_count($name) != $table_count($name)} {
        lappend differences "$name $line_count($name) trunk nets inside the rule against $table_count($name) rows"
    }
    puts "clock_trunk_report: $name closest other net $line_closest($name) um, $line_count($name) trunk nets inside the rule"
}
if {[llength $differences]} {
    flow_fail "clock_trunk_report: spacing lines differ from the neighbour rows: [join $differences {; }]"
}
puts "clock_trunk_report: spacing lines match the $neighbour_rows neighbour rows"
if {$failures} { exit 1 }
