# Clock trunk route

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] trunk_util.tcl]

# Check the settings
foreach variable {CLOCK_TRUNK_LAYERS CLOCK_TRUNK_ROUTE_ITERATIONS CLOCK_TRUNK_ANTENNA_ROUNDS CLOCK_TRUNK_DIODE_CELL
        CLOCK_TRUNK_DIODE_REACH RESULTS_DIR OBJECTS_DIR LOG_DIR REPORTS_DIR NUM_CORES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { flow_fail "$variable is not set" }
}

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunks [flow_trunk_nets $block]
set trunk_layers [lmap name $::env(CLOCK_TRUNK_LAYERS) {$tech findLayer $name}]
set trunk_level [[lindex $trunk_layers 0] getRoutingLevel]
set diode_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_DIODE_CELL)]
if {$diode_master eq "NULL"} { flow_fail "no cell $::env(CLOCK_TRUNK_DIODE_CELL)" }
puts "Clock trunks: [llength $trunks] nets on rule clock_trunk"

# Remember where every cell stands
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Put every trunk guide on the trunk layers
# Each gcell of a trunk keeps its guide, one per trunk layer, so the router has the same corridor as
# global routing gave it.
foreach net $trunks {
    set boxes [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        odb::dbGuide_destroy $guide
    }
    foreach box [dict keys $boxes] {
        set rect [odb::Rect]
        $rect init {*}$box
        flow_trunk_guide $net $rect $trunk_layers
    }
}

# Route the trunks alone in a session of their own and copy the routes in
# The router takes the layer range of its first run for the whole session, and routes every net that
# has guides, so the trunk route runs on a copy that keeps only the trunk guides.
set ::trunk_route_script [file join [file dirname [info script]] trunk_route_alone.tcl]
proc flow_trunk_route {trunks trunk_level round} {
    set ::env(TRUNK_ODB) $::env(OBJECTS_DIR)/5_1_trunks_in.odb
    set ::env(TRUNK_ROUTED_ODB) $::env(OBJECTS_DIR)/5_1_trunks_routed.odb
    set ::env(TRUNK_DRC_REPORT) $::env(REPORTS_DIR)/5_1_trunks_drc_$round.rpt
    write_db $::env(TRUNK_ODB)
    set log $::env(LOG_DIR)/5_1_trunks_route_$round.log
    set command [list [info nameofexecutable] -no_splash -threads $::env(NUM_CORES) -exit $::trunk_route_script]
    puts "Clock trunks: round $round, trunk route in its own session, log $log"
    if {[catch {exec {*}$command >& $log} message]} {
        flow_fail "the trunk route failed, see $log: $message"
    }
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[string match "Clock trunks:*" $line]} { puts $line }
    }
    close $channel

    set database [odb::dbDatabase_create]
    odb::read_db $database $::env(TRUNK_ROUTED_ODB)
    set routed [[$database getChip] getBlock]
    set mirrored 0
    set ::flow_trunk_patches_outside 0
    foreach net $trunks {
        set source [$routed findNet [$net getName]]
        if {$source eq "NULL"} { flow_fail "[flow_name $net] is missing from $::env(TRUNK_ROUTED_ODB)" }
        incr mirrored [flow_trunk_copy $source $net $trunk_level 1]
    }
    odb::dbDatabase_destroy $database
    file delete $::env(TRUNK_ODB) $::env(TRUNK_ROUTED_ODB)
    puts "Clock trunks: [llength $trunks] trunk routes copied, $mirrored pad patches turned into their cells,\
        $::flow_trunk_patches_outside left outside"
}

# Route the trunks until their antenna check is clean
set report [open $::env(REPORTS_DIR)/5_1_trunks.rpt w]
set diodes 0
for {set round 0} {1} {incr round} {
    flow_trunk_route $trunks $trunk_level $round
    set violations [flow_antenna_violations $::env(REPORTS_DIR)/5_1_trunks_antenna_$round.rpt]
    puts "Clock trunks: round $round, [llength $violations] antenna violations on the trunks"
    foreach violation $violations {
        lassign $violation net_name pin_name layer ratio required
        set line "$net_name at $pin_name, $layer ratio $ratio against $required"
        set line [string map {\\ {}} $line]
        puts $report "round $round: $line"
        puts "Clock trunks: $line"
    }
    if {![llength $violations]} break
    if {$round >= $::env(CLOCK_TRUNK_ANTENNA_ROUNDS)} {
        close $report
        flow_fail "trunk antenna violations remain after $round rounds of diodes"
    }

    # Give each violating sink a diode and route every trunk again
    set done {}
    foreach violation $violations {
        lassign $violation net_name pin_name
        if {$pin_name in $done} continue
        lappend done $pin_name
        set net [$block findNet $net_name]
        if {$net eq "NULL" || $net ni $trunks} { flow_fail "antenna violation on $net_name, which is not a trunk" }
        incr diodes
        set diode [flow_place_diode $net $pin_name trunk_diode_$diodes $trunk_layers]
        puts $report "round $round: [$diode getName] on $net_name beside $pin_name"
    }
    foreach net $trunks {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts $report "diodes: $diodes"
close $report

# Connect the diodes to the supplies
global_connect
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} { flow_fail "[flow_name $inst]/[[$iterm getMTerm] getName] is not connected" }
    }
}

# Check that no cell moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        flow_fail "the trunk stage moved or changed [flow_name $inst]"
    }
}

puts "Clock trunks: [llength $trunks] trunks routed on $::env(CLOCK_TRUNK_LAYERS) as fixed wire, $diodes diodes"
write_db $::env(RESULTS_DIR)/5_1_trunks.odb
