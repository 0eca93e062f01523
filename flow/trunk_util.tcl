# Clock trunk procedures

# Nets on the trunk rule
proc flow_trunk_nets {block} {
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} { flow_fail "no clock_trunk rule on the design" }
    set trunks {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $rule} { lappend trunks $net }
    }
    if {![llength $trunks]} { flow_fail "no net on rule clock_trunk" }
    return $trunks
}

# Pins and decoded wire of a trunk, to compare two databases
proc flow_trunk_signature {net} {
    set pins [lsort [lmap iterm [$net getITerms] {
        list [flow_name [$iterm getInst]] [[$iterm getMTerm] getName]
    }]]
    set steps {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch $opcode {
                0 - 1 - 2 { lappend steps [list $opcode [[$decoder getLayer] getName] [$decoder getWireType]] }
                4 { lappend steps [$decoder getPoint] }
                5 { lappend steps [$decoder getPoint_ext] }
                6 { lappend steps [[$decoder getVia] getName] }
                7 { lappend steps [[$decoder getTechVia] getName] }
                8 { lappend steps rect }
                9 { lappend steps [flow_name [[$decoder getITerm] getInst]] }
                10 { lappend steps [[$decoder getBTerm] getName] }
                11 { lappend steps [[[$decoder getRule] getLayer] getName] }
                default { flow_fail "[flow_name $net]: wire opcode $opcode is not compared" }
            }
        }
    }
    set patches {}
    if {$wire ne "NULL"} {
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 31) == 14} {
                lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
            }
        }
    }
    return [list $pins $steps $patches]
}

# Turn pad patches back into the pin's cell
# The router lengthens a stack's Metal2 or Metal3 pad to the minimum area on either side of the via. At
# a pin near the cell edge that patch can stick out of the cell, where it is a trunk wire below Metal4
# and can meet a neighbour's pin access, so it is mirrored about its via to lie inside the cell. In a
# narrow cell with another trunk on its other pin (a padding buffer) the mirrored pad can short that
# pin's stack, so a pad that would come within spacing of another pin of the cell stands across its via
# instead, turned through a right angle.
proc flow_trunk_patch {patch x y cells others trunk_level} {
    lassign $patch layer dx1 dy1 dx2 dy2
    if {[$layer getRoutingLevel] >= $trunk_level} { return $patch }
    set inside {}
    foreach box $cells {
        lassign $box x1 y1 x2 y2
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
        if {$x + $dx1 >= $x1 && $x + $dx2 <= $x2 && $y + $dy1 >= $y1 && $y + $dy2 <= $y2} { return $patch }
        set inside $box
    }
    if {![llength $inside]} { return $patch }
    lassign $inside x1 y1 x2 y2

    if {$dx2 - $dx1 > $dy2 - $dy1} {
        set mirrored [list $layer [expr {-$dx2}] $dy1 [expr {-$dx1}] $dy2]
    } else {
        set mirrored [list $layer $dx1 [expr {-$dy2}] $dx2 [expr {-$dy1}]]
    }
    # Make the turned pad meet the layer's minimum area alone, because it overlaps its via's pad more
    set grid [flow_dbu 0.005]
    set width [expr {min($dx2 - $dx1, $dy2 - $dy1)}]
    set length [expr {max($dx2 - $dx1, $dy2 - $dy1)}]
    set area [expr {[$layer getArea] * [flow_dbu 1] * [flow_dbu 1]}]
    set length [expr {max($length, int(ceil($area / $width / $grid)) * $grid)}]
    if {$dx2 - $dx1 > $dy2 - $dy1} {
        set across_x $width
        set across_y $length
    } else {
        set across_x $length
        set across_y $width
    }
    set half_x [expr {($across_x / 2 / $grid) * $grid}]
    set half_y [expr {($across_y / 2 / $grid) * $grid}]
    set turned [list $layer [expr {-$half_x}] [expr {-$half_y}] [expr {$across_x - $half_x}] [expr {$across_y - $half_y}]]
    set clearance [$layer getSpacing]
    foreach candidate [list $mirrored $turned] {
        lassign $candidate layer cx1 cy1 cx2 cy2
        if {$x + $cx1 < $x1 || $x + $cx2 > $x2 || $y + $cy1 < $y1 || $y + $cy2 > $y2} continue
        set clear 1
        foreach other $others {
            lassign $other ox1 oy1 ox2 oy2
            if {$x + $cx2 + $clearance > $ox1 && $x + $cx1 - $clearance < $ox2 &&
                    $y + $cy2 + $clearance > $oy1 && $y + $cy1 - $clearance < $oy2} {
                set clear 0
                break
            }
        }
        if {$clear} { return $candidate }
    }
    incr ::flow_trunk_patches_outside
    return $patch
}

# Copy one trunk route from the routed session into the design
proc flow_trunk_copy {source net trunk_level mirror} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rule [$net getNonDefaultRule]
    set wire [$source getWire]
    if {$wire eq "NULL"} { flow_fail "[flow_name $source] has no trunk route" }
    if {[$net getWire] ne "NULL"} { flow_fail "[flow_name $net] is already routed" }
    set cells [lmap iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set others {}
    foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getNet] eq "NULL" || [$other getNet] eq $net || [[$other getNet] getSigType] in {POWER GROUND}} continue
            set box [$other getBBox]
            lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Read the patches from the raw wire, since the decoder does not give their offsets to Tcl
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }

    # Decode the routed wire into steps on this design's layers, vias and pins
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    set layer NULL
    set point {0 0}
    set mirrored 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode {
            0 - 1 - 2 {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set kind [lindex {path junction short} $opcode]
                set junction [expr {$opcode ? [$decoder getJunctionValue] : ""}]
                lappend steps [list $kind $junction $layer FIXED]
            }
            4 {
                set point [$decoder getPoint]
                lappend steps [list point [$decoder getJunctionId] {*}$point]
            }
            5 {
                set point [lrange [$decoder getPoint_ext] 0 1]
                lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            6 {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} { flow_fail "no via [[$decoder getVia] getName] in the design" }
                lappend steps [list via [$decoder getJunctionId] $via]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            7 {
                set via [$tech findVia [[$decoder getTechVia] getName]]
                lappend steps [list tech_via [$decoder getJunctionId] $via]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            8 {
                set patches [lassign $patches offsets]
                set patch [concat [list $layer] $offsets]
                if {$mirror} { set patch [flow_trunk_patch $patch {*}$point $cells $others $trunk_level] }
                if {[lrange $patch 1 end] ne $offsets} { incr mirrored }
                lappend steps [concat rect [lrange $patch 1 end]]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]]
            }
            10 { lappend steps [list bterm [$block findBTerm [[$decoder getBTerm] getName]]] }
            11 {
                set layer_rule [$rule getLayerRule [$tech findLayer [[[$decoder getRule] getLayer] getName]]]
                if {$layer_rule eq "NULL"} { flow_fail "[flow_name $net]: rule [$rule getName] misses a layer of its route" }
                lappend steps [list rule $layer_rule]
            }
            default { flow_fail "[flow_name $net]: wire opcode $opcode is not copied" }
        }
    }

    # Write the wire, with each new path started once its rule is known
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    set pending {}
    foreach step [concat $steps [list end]] {
        set kind [lindex $step 0]
        if {[llength $pending] && $kind ne "rule"} {
            lassign $pending start layer_rule
            lassign $start start_kind junction layer type
            set extra [expr {$layer_rule eq "" ? {} : [list $layer_rule]}]
            switch $start_kind {
                path { $encoder newPath $layer $type {*}$extra }
                junction { $encoder newPath [dict get $junctions $junction] $type {*}$extra }
                short { $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$extra }
            }
            set pending {}
        }
        switch $kind {
            path - junction - short { set pending [list $step ""] }
            rule {
                if {![llength $pending]} { flow_fail "[flow_name $net]: a rule outside a path start is not copied" }
                lset pending 1 [lindex $step 1]
            }
            point { dict set junctions [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 3]] }
            point_ext { dict set junctions [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 4]] }
            via { dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]] }
            tech_via { dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]] }
            rect { $encoder addRect {*}[lrange $step 1 4] }
            iterm { $encoder addITerm [lindex $step 1] }
            bterm { $encoder addBTerm [lindex $step 1] }
        }
    }
    $encoder end
    return $mirrored
}

# Print where a trunk route differs from the trunk stage
proc flow_trunk_difference {label net steps now_steps patches now_patches} {
    puts "Clock trunks: $label, [flow_name $net] has [llength $now_steps] wire steps and [llength $now_patches]\
        patches, against [llength $steps] and [llength $patches] from the trunk stage"
    for {set index 0} {$index < max([llength $steps], [llength $now_steps])} {incr index} {
        if {[lindex $steps $index] ne [lindex $now_steps $index]} {
            puts "Clock trunks:   first difference at step $index: [lrange $steps $index [expr {$index + 8}]]"
            puts "Clock trunks:   now: [lrange $now_steps $index [expr {$index + 8}]]"
            break
        }
    }
}

# Stop if a trunk lost its route or gained a pin since the trunk stage
proc flow_trunk_check {label} {
    set block [ord::get_db_block]
    if {![array exists ::flow_trunk_signatures]} { flow_fail "$label: the trunk routes were not taken from the trunk stage" }
    set changed {}
    foreach name [array names ::flow_trunk_signatures] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { flow_fail "$label: trunk [string map {\\ {}} $name] is gone" }
        lassign $::flow_trunk_signatures($name) pins steps patches
        lassign [flow_trunk_signature $net] now_pins now_steps now_patches
        if {$now_pins ne $pins} {
            set added [lmap pin $now_pins {expr {$pin in $pins ? [continue] : [join $pin /]}}]
            flow_fail "$label: trunk [flow_name $net] has new pins ([join $added {, }]), which its fixed route cannot reach"
        }
        if {$now_steps ne $steps || $now_patches ne $patches} {
            lappend changed [flow_name $net]
            if {[llength $changed] <= 5} { flow_trunk_difference $label $net $steps $now_steps $patches $now_patches }
        }
    }
    if {[llength $changed]} {
        write_db $::env(RESULTS_DIR)/5_2_route_trunk_check.odb
        flow_fail "$label: [llength $changed] trunk routes changed since the trunk stage: [join [lrange $changed 0 19] {, }]"
    }
    puts "Clock trunks: $label, [array size ::flow_trunk_signatures] trunks as the trunk stage routed them"
}

# Copy a trunk's route back from the trunk stage where a later route changed it
# The router keeps a fixed trunk through the main route, but global routing can drop one in an
# incremental run, where new pins crowd its gcells.
proc flow_trunk_restore {label} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set trunk_level [[$tech findLayer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]] getRoutingLevel]
    set restored {}
    foreach name [array names ::flow_trunk_signatures] {
        set net [$block findNet $name]
        if {[lrange [flow_trunk_signature $net] 1 2] eq [lrange $::flow_trunk_signatures($name) 1 2]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        flow_trunk_copy [$::flow_trunk_block findNet $name] $net $trunk_level 0
        lappend restored [flow_name $net]
    }
    if {[llength $restored]} { puts "Clock trunks: $label, routes of [join $restored {, }] copied back from the trunk stage" }
    return [llength $restored]
}

# Repair antennas with diodes on free sites and route the nets again
# The tool's repair legalizes its diodes and reroutes globally around them, and in run trunks-3 that
# dropped the fixed routes of five trunks. Here no other cell moves and only the repaired nets lose
# their wires.
proc flow_repair_antennas {label report_stem route_args} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set layers {}
    for {set level $low} {$level <= $high} {incr level} { lappend layers [$tech findRoutingLayer $level] }
    if {![info exists ::flow_diode_count]} { set ::flow_diode_count 0 }
    for {set round 0} {1} {incr round} {
        set violations [flow_antenna_violations $::env(REPORTS_DIR)/${report_stem}_$round.rpt]
        if {![llength $violations]} break
        if {$round >= $::env(ECO_ANTENNA_ROUNDS)} {
            puts "$label: [llength $violations] antenna violations left after $round rounds"
            break
        }
        set nets {}
        set pins {}
        foreach violation $violations {
            lassign $violation net_name pin_name layer ratio required
            puts [string map {\\ {}} "$label: antenna $net_name at $pin_name, $layer ratio $ratio against $required"]
            if {$pin_name in $pins} continue
            lappend pins $pin_name
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { flow_fail "$label: no net $net_name" }
            if {[info exists ::flow_trunk_signatures($net_name)]} { flow_fail "$label: antenna violation on trunk [flow_name $net]" }
            # Skip the names of diodes that an earlier session placed
            incr ::flow_diode_count
            while {[$block findInst route_diode_$::flow_diode_count] ne "NULL"} { incr ::flow_diode_count }
            flow_place_diode $net $pin_name route_diode_$::flow_diode_count $layers
            if {$net ni $nets} { lappend nets $net }
        }
        global_connect
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route {*}$route_args
    }
    puts "$label: $round rounds of antenna repair"
}

# Guides of one gcell on each of the given layers, each with its via to the layer above
proc flow_trunk_guide {net box layers} {
    foreach layer $layers next [lrange $layers 1 end] {
        if {$next eq ""} { set next $layer }
        odb::dbGuide_create $net $layer $next $box 0
    }
}

# Find the sinks over the antenna rule
# Each violation is kept with its net, pin, layer and ratio for the record.
proc flow_antenna_violations {report} {
    file delete $report
    flow_run "antenna check" { check_antennas -verbose -report_file $report }
    if {![file exists $report]} { flow_fail "the antenna check wrote no $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set found {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {^\s*(Partial|Cumulative)[a-z ]+ratio:\s+([0-9.]+)} $line -> kind ratio]} continue
        if {[string first VIOLATED $line] < 0} continue
        if {$net eq "" || $pin eq "" || $layer eq ""} { flow_fail "unparsed antenna violation in $report: $line" }
        regexp {Required ratio:\s+([0-9.]+)} $line -> required
        lappend found [list $net $pin $layer $ratio $required]
    }
    return $found
}

# The free row site nearest a point within a reach, as {distance row left bottom}, or empty
proc flow_free_site {block master x y reach} {
    set width [$master getWidth]
    set occupied {}
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < $x - $reach - $width || [$other xMin] > $x + $reach + $width} continue
        if {[$other yMax] < $y - $reach - [$master getHeight] || [$other yMin] > $y + $reach + [$master getHeight]} continue
        lappend occupied [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        lappend occupied [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }

    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] < $y - $reach || [$row_box yMin] > $y + $reach} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set first [expr {max([$row_box xMin], $origin + (($x - $reach - $origin) / $site) * $site)}]
        for {set left $first} {$left + $width <= min([$row_box xMax], $x + $reach + $width)} {incr left $site} {
            set candidate [list $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]]
            set distance [expr {abs($left + $width / 2 - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            set free 1
            foreach other $occupied {
                lassign $other x1 y1 x2 y2
                if {$x1 < [lindex $candidate 2] && $x2 > $left && $y1 < [lindex $candidate 3] && $y2 > [lindex $candidate 1]} {
                    set free 0
                    break
                }
            }
            if {$free} { set best [list $distance $row $left [$row_box yMin]] }
        }
    }
    return $best
}

# Place a diode on a free site near a sink
# No other cell moves, so no pin access and no route of another net changes. The diode's gcell gets
# guides on the given layers so that the next route reaches it.
proc flow_place_diode {net pin_name name layers} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DIODE_CELL)]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { flow_fail "no pin $pin_name for a diode" }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$master getWidth]

    # Widen the search only when no site is free nearer
    set best ""
    foreach reach_um $::env(CLOCK_TRUNK_DIODE_REACH) {
        set best [flow_free_site $block $master $x $y [flow_dbu $reach_um]]
        if {$best ne ""} break
    }
    if {$best eq ""} {
        flow_fail "no free site within [lindex $::env(CLOCK_TRUNK_DIODE_REACH) end] um of $pin_name for a diode"
    }

    lassign $best distance row left bottom
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} { flow_fail "could not create diode $name" }
    $diode setOrient [$row getOrient]
    $diode setLocation $left $bottom
    $diode setPlacementStatus LOCKED
    [$diode findITerm A] connect $net
    set gcell [flow_trunk_gcell $block [expr {$left + $width / 2}] [expr {$bottom + [$master getHeight] / 2}]]
    flow_trunk_guide $net $gcell $layers
    puts [format "Diode %s placed at (%.2f, %.2f) um, %.2f um from %s" $name [flow_um $left] \
        [flow_um $bottom] [flow_um $distance] $pin_name]
    return $diode
}

# The gcell box around a point
proc flow_trunk_gcell {block x y} {
    set grid [$block getGCellGrid]
    set xs [concat [$grid getGridX] [list [[$block getDieArea] xMax]]]
    set ys [concat [$grid getGridY] [list [[$block getDieArea] yMax]]]
    set box {}
    foreach values [list $xs $ys] value [list $x $y] {
        set low [lindex $values 0]
        set high [lindex $values end]
        foreach edge $values {
            if {$edge <= $value} { set low $edge }
            if {$edge > $value} { set high $edge; break }
        }
        lappend box $low $high
    }
    set rect [odb::Rect]
    $rect init [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]
    return $rect
}
