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

# Constrain each side
flow_run "west pins" { set_io_pin_constraint -pin_names [dict get $sides west] -region left:* }
flow_run "east pins" { set_io_pin_constraint -pin_names [dict get $sides east] -region right:* }
flow_run "north pins" { set_io_pin_constraint -pin_names [dict get $sides north] -region top:$gap_low-$gap_high }
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclusions]
puts "Pin placement arguments: $::env(PLACE_PINS_ARGS)"
