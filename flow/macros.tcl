# Macro placement

source [file join [file dirname [info script]] util.tcl]

# Place each SRAM in its slot
set slots [flow_macro_slots]
foreach slot $slots {
    lassign $slot inst row side orientation
    lassign [flow_slot_origin $slots $inst $row $side] x y
    flow_run "placing [flow_name $inst]" {
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    puts "Placed [flow_name $inst] $orientation at ([flow_um $x], [flow_um $y]), $row $side"
}

# Check that every macro is legal
set core [[ord::get_db_block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [flow_dbu $::env(MACRO_HALO)]
set placed {}
foreach slot $slots {
    lassign $slot inst row side orientation
    set box [$inst getBBox]
    set name [flow_name $inst]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        flow_fail "$name is rotated ([$inst getOrient])"
    }
    if {[$inst getOrient] ne $orientation} {
        flow_fail "$name is [$inst getOrient], not $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        flow_fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        flow_fail "$name is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo &&
            [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
            flow_fail "$name overlaps [flow_name $other] or its halo"
        }
    }
    lappend placed $inst
}
puts "Macro placement: [llength $placed] macros legal"
