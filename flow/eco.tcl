# After the main route: trunk check, antenna repair and design-rule check, then the ECO in a session of its own

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] trunk_util.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# Check the trunks after the main route
flow_trunk_check "main route"

# Repair the antennas of the main route
# The flow's own repair after the route is off, because its reroute dropped trunk routes.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
flow_repair_antennas "Route" 5_route_antenna $route_args
if {[flow_trunk_restore "antenna repair"]} { detailed_route {*}$route_args }
flow_trunk_check "antenna repair"

# Check the whole routed block before the ECO reads it
flow_route_clean "Route" 5_route_check $route_args

# Keep the ECO off the trunks
# A trunk's route is fixed wire from the trunk stage, so neither the net nor a tree cell on it may
# change. A flop on a trunk stays free, because hold repair buffers its data pin, and the check after
# legalization stops if it is resized.
set block [ord::get_db_block]
foreach net [flow_trunk_nets $block] {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                [flow_same_function $master $::env(CLOCK_GATE_CELL)]} {
            $inst setDoNotTouch 1
        }
    }
}

# Keep the routed database as the router left it
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Run the ECO in a session of its own on the written database
# In the route's own session the ECO's detailed route changed the fixed routes of five trunks (runs
# release-7 and release-8, identically); the same ECO on the same database loaded afresh changed none
# (runs trunks-3-eco and eco-4). The ECO session ends the route step: it writes 5_2_route.odb with the
# checks that the flow's route script makes after this hook, and this session then stops.
set eco_log $::env(LOG_DIR)/5_2_route_eco_session.log
set eco_command [list [info nameofexecutable] -no_splash -threads $::env(NUM_CORES) -exit \
    [file join [file dirname [info script]] eco_session.tcl]]
puts "ECO: in a session of its own, log $eco_log"
file delete $::env(RESULTS_DIR)/5_2_route.odb
set eco_failed [catch {exec {*}$eco_command >& $eco_log} eco_message]
set channel [open $eco_log]
foreach line [split [read $channel] \n] {
    if {[regexp {^(ECO|Clock trunks|Route|Error|\[ERROR)} $line]} { puts $line }
}
close $channel
if {$eco_failed} { flow_fail "the ECO session failed, see $eco_log: $eco_message" }
if {![file exists $::env(RESULTS_DIR)/5_2_route.odb]} { flow_fail "the ECO session wrote no 5_2_route.odb, see $eco_log" }
puts "ECO: session ended, 5_2_route.odb written by it"
exit 0
