# Timing ECO on the routed database, sourced by the ECO session (eco_session.tcl)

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
    puts [format "ECO %s: %d setup and %d hold endpoints violating" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc eco_worst_hold {} {
    return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) { sta::worst_slack -min -corner $corner }]]
}

# List the pins over their slew or capacitance limit at any corner
proc eco_electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set found {}
    set kind ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
        if {[string first VIOLATED $line] < 0} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
            flow_fail "ECO: unparsed line in the slew and capacitance report: $line"
        }
        lappend found [list $kind $pin]
    }
    return [lsort -unique $found]
}

# List the macro pins within the target of their limits
proc eco_macro_pins_near_limit {} {
    lassign $::env(ECO_MACRO_PIN_TARGET) target_capacitance target_slew
    set found {}
    foreach macro [get_cells -hierarchical -filter "ref_name =~ $::env(ECO_MACRO_PATTERN)"] {
        foreach pin [get_pins -of_objects $macro] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} continue
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                foreach corner $::env(CORNERS) {
                    set capacitance [expr {[$net capacitance [sta::find_scene $corner] max] * 1e12}]
                    if {$capacitance > $target_capacitance} { lappend found [list capacitance [get_full_name $pin]] }
                }
            } elseif {$direction eq "input" && [get_property $pin slew_max] > $target_slew} {
                lappend found [list slew [get_full_name $pin]]
            }
        }
    }
    return [lsort -unique $found]
}

# Give an instance the next stronger cell of its family
proc eco_size_up {inst} {
    if {[$inst isDoNotTouch]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} { return 0 }
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} { return 0 }
    set best ""
    foreach cell [get_lib_cells ${family}_*] {
        set name [get_name $cell]
        if {![regexp {_([0-9]+)$} $name -> size] || $name ne "${family}_$size"} continue
        if {$size > $drive && ($best eq "" || $size < [lindex $best 0])} { set best [list $size $name] }
    }
    if {$best eq ""} { return 0 }
    replace_cell [$inst getName] [lindex $best 1]
    puts "ECO: [$inst getName] $master resized to [lindex $best 1]"
    return 1
}

# Place a cell just outside the macro edge nearest to the macro pin
# insert_buffer -location stops in the legalizer here (DPL pointOffMacro), so the cell is moved by
# hand and legalized with the rest.
proc eco_place_beside {cell iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [[$iterm getInst] getBBox]
    set gap [flow_dbu $::env(ECO_MACRO_PIN_GAP)]
    set height [[$cell getMaster] getHeight]
    set edges [list \
        [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $gap - $height}]] \
        [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $gap}]] \
        [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap - [[$cell getMaster] getWidth]}] $y] \
        [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap}] $y]]
    set best ""
    foreach {distance point} $edges {
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point] }
    }
    $cell setLocation {*}[lindex $best 1]
    $cell setPlacementStatus PLACED
}


# Time the routed design on its extraction
# Global-route estimates stay the source for nets that the repair changes, until they are routed.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
eco_extract before $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
eco_summary "before"
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
puts "ECO before: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
if {[eco_worst_hold] >= $margin && [sta::worst_slack -max] >= $setup_margin && [llength [eco_electrical_violators]] == 0 &&
    [llength [eco_macro_pins_near_limit]] == 0} {
    puts "ECO: timing meets its margins and no pin is over its slew or capacitance limit, nothing to change"
    return
}

# Repair in passes, each timed on a fresh extraction
# The routes of a pass move the worst endpoint by up to 0.14 ns (run trunks-3), so a pass that ends
# under zero is followed by one more on its own extraction.
for {set pass 1} {1} {incr pass} {
    puts "ECO: pass $pass"

    # Remember where every cell stands
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental

    # Set up the legalizer, which insert_buffer calls and which stops with a division by zero while unset
    detailed_placement

    # Repair slew and capacitance at their cause
    # A macro pin gets a buffer beside it, because its limit is tight and the long wire to the distant cell
    # is the cause. Pins near their limit get one too, because the routes that this stage changes move the
    # coupling of their long wires (run eco-3). A standard-cell pin gets a stronger driver. repair_design is
    # not used, because it congested the incremental global route (GRT-0116) and its sg13g2_buf_1 on a
    # front-end net cost 0.5 ns of setup (run dev-1).
    set buffered {}
    for {set round 0} {$round < 3} {incr round} {
        set violators [eco_electrical_violators]
        if {$round == 0} { lappend violators {*}[eco_macro_pins_near_limit] }
        if {[llength $violators] == 0} break
        set sized {}
        foreach item $violators {
            lassign $item kind name
            set pin [get_pins $name]
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            set net [$iterm getNet]
            if {[[$inst getMaster] isBlock]} {
                if {$round > 0 || $name in $buffered} continue
                lappend buffered $name
                set names [list -buffer_name eco_pin_buffer -net_name eco_pin_net]
                if {[$iterm isOutputSignal]} {
                    insert_buffer -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -net [get_nets -of_objects $pin] {*}$names
                } else {
                    insert_buffer -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -load_pins $pin {*}$names
                }
                set buffer ""
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other getInst] ne $inst} { set buffer [$other getInst] }
                }
                if {$buffer eq ""} { flow_fail "ECO: no buffer found on $name after insert_buffer" }
                eco_place_beside $buffer $iterm
                puts "ECO: $kind at $name, [$buffer getName] placed beside the pin"
                continue
            }
            set driver [expr {[$iterm isOutputSignal] ? $inst : ""}]
            if {$driver eq ""} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
            }
            if {$driver ne "" && [$driver getName] in $sized} continue
            if {$driver ne "" && [eco_size_up $driver]} {
                lappend sized [$driver getName]
                continue
            }

            # Buffer the net of a driver that has no stronger cell, such as a hold delay cell
            if {$driver eq "" || [$net isDoNotTouch] || $round > 0} {
                puts "ECO: $kind at $name left, its driver has no stronger cell"
                continue
            }
            insert_buffer -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -net [get_nets -of_objects $pin] \
                -buffer_name eco_slew_buffer -net_name eco_slew_net
            lappend sized [$driver getName]
            puts "ECO: $kind at $name, net of [$driver getName] buffered, since it has no stronger cell"
        }
    }

    # Repair setup by sizing only
    if {[sta::worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -sequence sizeup -verbose
    }

    # Repair hold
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
        if {[$net isDoNotTouch]} { flow_fail "ECO: trunk [flow_name $net] is on a moved or changed cell" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental -allow_congestion

    # Copy back the trunks that the incremental global route dropped, before any net is routed
    # Global routing reroutes nets through the gcells that the new cells crowd, trunks among them, and
    # drops their wires. Copied back only after the detailed route (run release-7), they lay on signal
    # wires that had taken their room; copied back here, the detailed route goes round them.
    flow_trunk_restore "ECO global route"

    # Route the changed nets
    set eco_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} { lappend eco_args -or_seed $::env(OR_SEED) }
    detailed_route {*}$eco_args

    # Repair the antennas that the new routes break
    # Run dev-1 left one net at an antenna ratio of 325 after the routing of this stage.
    flow_repair_antennas "ECO" 5_route_eco_antenna $eco_args
    flow_trunk_restore "ECO"
    flow_route_clean "ECO pass $pass" 5_route_eco_check_$pass $eco_args
    flow_trunk_check "ECO"

    # Time the result on a fresh extraction
    set routed $::env(OBJECTS_DIR)/5_2_route_eco.odb
    write_db $routed
    eco_extract after $routed
    file delete $routed
    eco_summary "after"
    puts "ECO after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

    set met [expr {[sta::worst_slack -max] >= 0 && [eco_worst_hold] >= 0 && [llength [eco_electrical_violators]] == 0}]
    if {$met || $pass >= $::env(ECO_PASSES)} break
}
