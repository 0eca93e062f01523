# Pin sides

source [file join [file dirname [info script]] util.tcl]

# Sort the ports by side
set sides {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [flow_name $bterm]
    set side ""
    foreach {key variable} {west WEST_PINS east EAST_PINS north NORTH_PINS} {
        foreach pattern $::env($variable) {
            if {[string match $pattern $name]} { set side $key }
        }
    }
    if {$side eq ""} {
        flow_fail "port $name has no side in WEST_PINS, EAST_PINS or NORTH_PINS"
    }
    dict lappend sides $side $name
}

# Find the edges beside the macros and the gap between the north macros
set halo $::env(MACRO_HALO)
set die_top [flow_um [[[ord::get_db_block] getDieArea] yMax]]
set exclusions {}
set north_west ""
set north_east ""
foreach slot [flow_macro_slots] {
    lassign $slot inst row side
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        flow_fail "[flow_name $inst] is not placed"
    }
    set low [expr {max(0.0, [flow_um [$box yMin]] - $halo)}]
    set high [expr {min($die_top, [flow_um [$box yMax]] + $halo)}]
    lappend exclusions -exclude [format "%s:%.2f-%.2f" [expr {$side eq "west" ? "left" : "right"}] $low $high]
    if {$row eq "north" && $side eq "west"} { set north_west [flow_um [$box xMax]] }
    if {$row eq "north" && $side eq "east"} { set north_east [flow_um [$box xMin]] }
}
if {$north_west eq "" || $north_east eq ""} {
    flow_fail "no north macros to put the ring and scan pins between"
}
set gap_low [expr {$north_west + $::env(PIN_GAP_MARGIN)}]
set gap_high [expr {$north_east - $::env(PIN_GAP_MARGIN)}]
puts "North pins between x = $gap_low and $gap_high um"

# Put the clock ports on the trunk layers
# A clock port on the placer's Metal2 or Metal3 would need a wire on that layer to reach its trunk. Each
# one is placed on the trunk layer whose preferred direction runs into its edge, at the middle of its
# loads and clear of the macro rows.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set clock_ports {}
foreach {name layer_name} $::env(CLOCK_PORT_LAYERS) {
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL"} { flow_fail "no clock port $name" }
    if {$layer eq "NULL"} { flow_fail "no layer $layer_name for clock port $name" }
    set side ""
    dict for {key names} $sides {
        if {$name in $names} { set side $key }
    }
    set direction [expr {$side eq "north" ? "VERTICAL" : "HORIZONTAL"}]
    if {[$layer getDirection] ne $direction} {
        flow_fail "clock port $name is on the $side edge, but $layer_name is not [string tolower $direction]"
    }

    set count 0
    set sum 0
    foreach iterm [[$bterm getNet] getITerms] {
        set box [[$iterm getInst] getBBox]
        incr sum [expr {$side eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} { flow_fail "clock port $name has no loads" }
    set middle [flow_um [expr {$sum / $count}]]

    if {$side eq "north"} {
        set position [expr {min(max($middle, $gap_low), $gap_high)}]
    } else {
        set position $middle
        foreach exclusion [lmap {flag region} $exclusions {set region}] {
            if {![regexp {^(left|right):([0-9.]+)-([0-9.]+)$} $exclusion -> edge low high]} continue
            if {$edge ne [expr {$side eq "west" ? "left" : "right"}]} continue
            if {$position > $low && $position < $high} {
                set position [expr {$position - $low < $high - $position ? $low : $high}]
            }
        }
    }
    set pitch [flow_um [$layer getPitch]]
    set position [expr {round($position / $pitch) * $pitch}]
    set dbu [$block getDbUnitsPerMicron]
    set length [flow_um [expr {round(ceil([$layer getArea] * $dbu * $dbu / [$layer getMinWidth]))}]]
    set width [flow_um [$layer getMinWidth]]
    switch $side {
        west { set location [list [flow_um [$die xMin]] $position]; set size [list $length $width] }
        east { set location [list [flow_um [$die xMax]] $position]; set size [list $length $width] }
        north { set location [list $position [flow_um [$die yMax]]]; set size [list $width $length] }
    }
    flow_run "clock port $name" {
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    }
    puts "Clock port $name on $layer_name at ([join $location {, }]) um"
    lappend clock_ports $name
}

# Constrain each side
foreach {side region} [list west left:* east right:* north top:$gap_low-$gap_high] {
    set names [lmap name [dict get $sides $side] {expr {$name in $clock_ports ? [continue] : $name}}]
    flow_run "$side pins" { set_io_pin_constraint -pin_names $names -region $region }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclusions]
puts "Pin placement arguments: $::env(PLACE_PINS_ARGS)"
