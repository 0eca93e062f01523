# Metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] trunk_util.tcl]
source [file join [file dirname [info script]] route_check.tcl]

set block [ord::get_db_block]
set changes_file $::env(ECO_CHANGES)
if {![file exists $changes_file]} { flow_fail "metal ECO: no change list $changes_file" }
puts "metal ECO: changes from $changes_file"

# Take the trunk routes from the start database
set database [odb::dbDatabase_create]
odb::read_db $database $::env(RESULTS_DIR)/6_0_start.odb
set ::flow_trunk_block [[$database getChip] getBlock]
foreach net [flow_trunk_nets $block] {
    set ::flow_trunk_signatures([$net getName]) [flow_trunk_signature [$::flow_trunk_block findNet [$net getName]]]
}
flow_trunk_check "metal ECO start"

# Record the base layers: every cell, its master, place, orientation and status
proc metal_eco_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
set cells_before [metal_eco_cells $block]

proc metal_eco_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[flow_name $inst] eq $name} { return $inst }
    }
    flow_fail "metal ECO: no cell $name"
}

# Read the change list
# Each line is 'connect CELL PIN NET'. A NET given as CELL/PIN means the net on that pin before the
# line is applied, and any other NET is created when it does not exist.
set changes {}
set channel [open $changes_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 4 || [lindex $line 0] ne "connect"} { flow_fail "metal ECO: cannot parse '$line'" }
    lappend changes [lrange $line 1 3]
}
close $channel
if {![llength $changes]} { flow_fail "metal ECO: $changes_file holds no change" }

global_route -start_incremental

# Make the connections
set touched [dict create]
foreach change $changes {
    lassign $change cell pin target
    set inst [metal_eco_inst $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "metal ECO: $cell has no pin $pin" }
    if {[string first / $target] >= 0} {
        set source_cell [string range $target 0 [expr {[string last / $target] - 1}]]
        set source_pin [string range $target [expr {[string last / $target] + 1}] end]
        set source [[metal_eco_inst $source_cell] findITerm $source_pin]
        if {$source eq "NULL" || [$source getNet] eq "NULL"} { flow_fail "metal ECO: no net on $target" }
        set net [$source getNet]
    } else {
        set net [$block findNet $target]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $target] }
    }
    if {[$net isSpecial] || [info exists ::flow_trunk_signatures([$net getName])]} {
        flow_fail "metal ECO: $cell/$pin would join [flow_name $net], a supply or trunk net"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[info exists ::flow_trunk_signatures([$old getName])]} { flow_fail "metal ECO: $cell/$pin is on a trunk" }
        dict set touched $old 1
    }
    set keep [$inst isDoNotTouch]
    if {$keep} { $inst setDoNotTouch 0 }
    foreach changed [list $old $net] {
        if {$changed ne "NULL" && [$changed isDoNotTouch]} { $changed setDoNotTouch 0 }
    }
    $iterm disconnect
    $iterm connect $net
    if {$keep} { $inst setDoNotTouch 1 }
    dict set touched $net 1
    puts "metal ECO: $cell/$pin from [expr {$old eq "NULL" ? "no net" : [flow_name $old]}] to [flow_name $net]"
}

# Drop the wires of every net that gained or lost a pin
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
flow_trunk_restore "metal ECO global route"

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
flow_trunk_restore "metal ECO"
flow_route_clean "metal ECO" 6_metal_eco_check $route_args
flow_trunk_check "metal ECO"

# Stop on an antenna violation, since a diode would change the base layers
set violations [flow_antenna_violations $::env(REPORTS_DIR)/6_metal_eco_antenna.rpt]
if {[llength $violations]} {
    foreach violation $violations { puts "metal ECO: antenna [string map {\\ {}} $violation]" }
    flow_fail "metal ECO: [llength $violations] antenna violations, which a metal-only change cannot repair with diodes"
}
if {![design_is_routed]} { flow_fail "metal ECO: unrouted nets are left" }

# Hold the base layers to the start
set cells_after [metal_eco_cells $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
    flow_fail "metal ECO: the cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $entry} {
        flow_fail "metal ECO: cell [string map {\\ {}} $name] changed or moved"
    }
}
puts "metal ECO: [dict size $cells_after] cells unchanged, [llength $changes] connections made"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
