# ECO session: the route step's timing ECO on the database that the route's hook wrote
#
# It loads 5_2_route_pre_eco.odb as the flow's route script loads its input, takes the trunk routes'
# signatures from the trunk stage, runs the ECO, makes the route script's closing checks and writes
# 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] trunk_util.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# The trunk routes as the trunk stage left them
set trunk_odb $::env(RESULTS_DIR)/5_1_trunks.odb
if {![file exists $trunk_odb]} { flow_fail "no trunk stage database $trunk_odb" }
set database [odb::dbDatabase_create]
odb::read_db $database $trunk_odb
set ::flow_trunk_block [[$database getChip] getBlock]
foreach net [flow_trunk_nets [ord::get_db_block]] {
    set source [$::flow_trunk_block findNet [$net getName]]
    if {$source eq "NULL"} { flow_fail "[flow_name $net] is missing from $trunk_odb" }
    set ::flow_trunk_signatures([$net getName]) [flow_trunk_signature $source]
}
flow_trunk_check "ECO session start"
set_propagated_clock [all_clocks]

# The ECO, which returns early when timing needs no change
source [file join [file dirname [info script]] eco_repair.tcl]

# The flow's route script's checks after its hook
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} { flow_fail "the ECO left unrouted nets" }
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
