# Timing ECO on the routed database

source [file join [file dirname [info script]] util.tcl]

proc eco_summary {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# Keep the routed database as the router left it
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Time the routed design on its global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
eco_summary "before"
set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$hold >= 0} {
    puts "ECO: no hold violation, nothing to change"
    return
}

# Remember where every cell stands
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold, then legalize only the new and resized cells
# Setup is left to the extracted figures, since global-route estimates read it about 0.3 ns worse
# here. A repair_design pass here touched 704 nets, and their incremental global route ended in
# congestion (GRT-0116), so slew and capacitance get their margins before routing instead.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Drop the wires of every net on a new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
# A repaired hold margin can resize hundreds of cells, whose nets then cross the routed wires.
global_route -end_incremental -allow_congestion

# Route the changed nets
set eco_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend eco_args -or_seed $::env(OR_SEED) }
detailed_route {*}$eco_args
estimate_parasitics -global_routing
eco_summary "after"
