# Timing ECO on the routed database

source [file join [file dirname [info script]] util.tcl]
set ::eco_extract_script [file join [file dirname [info script]] eco_extract.tcl]

# Time every corner on its own extraction
# OpenRCX reorders the wires it extracts, and the detailed router then stops on them (DRT-1010,
# non-orthogonal wire), so the extraction runs in a session of its own on a written copy.
proc eco_extract {label odb} {
    set ::env(ECO_ODB) $odb
    set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/5_2_route_eco_$label
    set log $::env(LOG_DIR)/5_2_route_eco_$label.log
    set command [list [info nameofexecutable] -no_splash -threads $::env(NUM_CORES) -exit $::eco_extract_script]
    if {[catch {exec {*}$command >& $log} message]} {
        flow_fail "ECO extraction failed, see $log: $message"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
    }
}

proc eco_summary {label} {
    foreach corner $::env(CORNERS) {
        puts [format "ECO %s: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

proc eco_worst_hold {} {
    return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) { sta::worst_slack -min -corner $corner }]]
}

# Keep the routed database as the router left it
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Time the routed design on its extraction
# Global-route estimates stay the source for nets that the repair changes, until they are routed.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
eco_extract before $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
eco_summary "before"
set margin $::env(ECO_HOLD_MARGIN)
puts "ECO before: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
if {[eco_worst_hold] >= $margin} {
    puts "ECO: hold meets the $margin ns margin at every corner, nothing to change"
    return
}

# Remember where every cell stands
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold
# Leave slew and capacitance alone, because repair_design congested the incremental global route
# (GRT-0116) and its sg13g2_buf_1 on a front-end net cost 0.5 ns of setup (run dev-1).
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose

# Pad the endpoints that repair_timing leaves under the margin
# It stops short (RSZ-0064) where the launch and capture flops hang on different branches of the tree.
# A delay cell goes right ahead of such an endpoint where its setup slack can take the cell.
set padded {}
foreach end [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    if {$name in $padded} continue
    set setup [get_property $pin slack_max]
    if {$setup < $::env(ECO_PAD_SETUP_SLACK)} {
        puts "ECO: $name left under the margin, setup slack [format %.3f $setup] ns"
        continue
    }
    insert_buffer -buffer_cell $::env(ECO_PAD_CELL) -load_pins [get_pins $name]
    lappend padded $name
}
puts "ECO: [llength $padded] endpoints padded with $::env(ECO_PAD_CELL)"

# Legalize only the new and resized cells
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
global_route -end_incremental -allow_congestion

# Route the changed nets
set eco_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend eco_args -or_seed $::env(OR_SEED) }
detailed_route {*}$eco_args

# Repair the antennas that the new routes break
# Run dev-1 left one net at an antenna ratio of 325 after the routing of this stage.
set rounds 0
while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route {*}$eco_args
    incr rounds
}
puts "ECO: $rounds rounds of antenna repair"

# Time the result on a fresh extraction
set routed $::env(OBJECTS_DIR)/5_2_route_eco.odb
write_db $routed
eco_extract after $routed
file delete $routed
eco_summary "after"
puts "ECO after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
