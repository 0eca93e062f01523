# Before detailed routing

source [file join [file dirname [info script]] util.tcl]

# Check the settings
foreach variable {CLOCK_TRUNK_LAYERS CLOCK_TRUNK_LOW_WIDTH MIN_ROUTING_LAYER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { flow_fail "$variable is not set" }
}

# Find the trunk rule and layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { flow_fail "no clock_trunk rule on the design" }
set trunk_level [[$tech findLayer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]] getRoutingLevel]
set top_level [[$tech findLayer [lindex $::env(CLOCK_TRUNK_LAYERS) end]] getRoutingLevel]
set lift [expr {$trunk_level - [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]}]

# Widen the trunk rule below the trunk layers
# A wide Metal2 and Metal3 width makes those layers costly for the trunks. Near a pin the router still
# draws the default width. At 10 um it shorted wide wires in the pins' gcells (run trunks-1).
for {set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} {$level < $trunk_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { set layer_rule [odb::dbTechLayerRule_create $rule $layer] }
    $layer_rule setWidth [flow_dbu $::env(CLOCK_TRUNK_LOW_WIDTH)]
    $layer_rule setSpacing [$layer getSpacing]
}

# Lift the trunk guides onto the trunk layers
# Global routing treats a trunk with a flop load as a leaf, so move each lower guide up by a fixed
# number of layers to keep its direction, and keep a full stack of guides in the pin gcells for the vias.
proc flow_guide_key {layer box} {
    return "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set lifted_nets 0
set lifted_guides 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} continue
    set pin_boxes {}
    set pin_level $trunk_level
    foreach guide [$net getGuides] {
        if {![$guide isConnectedToTerm]} continue
        set box [$guide getBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set pin_level [expr {min($pin_level, [[$guide getLayer] getRoutingLevel])}]
    }

    set keep {}
    set add {}
    set lifted 0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set level [$layer getRoutingLevel]
        set box [$guide getBox]
        dict set keep [flow_guide_key $layer $box] 1
        if {$level >= $trunk_level || [$guide isConnectedToTerm]} continue
        set single [expr {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $pin_boxes}]
        if {$single} continue
        set upper [$tech findRoutingLayer [expr {min($level + $lift, $top_level)}]]
        set via [$tech findRoutingLayer [expr {min([[$guide getViaLayer] getRoutingLevel] + $lift, $top_level)}]]
        lappend add [list $upper $via [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        dict unset keep [flow_guide_key $layer $box]
        odb::dbGuide_destroy $guide
        incr lifted
    }

    foreach box $pin_boxes {
        for {set level $pin_level} {$level <= $top_level} {incr level} {
            set layer [$tech findRoutingLayer $level]
            lappend add [list $layer [$tech findRoutingLayer [expr {min($level + 1, $top_level)}]] $box]
        }
    }

    foreach item $add {
        lassign $item layer via box
        set rect [odb::Rect]
        $rect init {*}$box
        if {[dict exists $keep [flow_guide_key $layer $rect]]} continue
        dict set keep [flow_guide_key $layer $rect] 1
        odb::dbGuide_create $net $layer $via $rect 0
    }

    if {$lifted} {
        incr lifted_nets
        incr lifted_guides $lifted
    }
}

puts "Clock trunks: $lifted_guides guides of $lifted_nets nets lifted onto $::env(CLOCK_TRUNK_LAYERS)"
