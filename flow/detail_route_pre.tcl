# Before detailed routing

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] trunk_util.tcl]

foreach variable {CLOCK_TRUNK_LAYERS RESULTS_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { flow_fail "$variable is not set" }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunks [flow_trunk_nets $block]
set trunk_level [[$tech findLayer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]] getRoutingLevel]

# Read the trunk stage's database
set trunk_odb $::env(RESULTS_DIR)/5_1_trunks.odb
if {![file exists $trunk_odb]} { flow_fail "no trunk stage database $trunk_odb" }
set database [odb::dbDatabase_create]
odb::read_db $database $trunk_odb
set routed [[$database getChip] getBlock]

# Check that the trunk stage started from this placement
foreach inst [$block getInsts] {
    set other [$routed findInst [$inst getName]]
    if {$other eq "NULL"} { flow_fail "[flow_name $inst] is missing from $trunk_odb" }
    if {[$other getLocation] ne [$inst getLocation] || [[$other getMaster] getName] ne [[$inst getMaster] getName]} {
        flow_fail "[flow_name $inst] differs in $trunk_odb, which is older than this placement"
    }
}

# Add the trunk diodes
set added 0
foreach other [$routed getInsts] {
    if {[$block findInst [$other getName]] ne "NULL"} continue
    set master [[ord::get_db] findMaster [[$other getMaster] getName]]
    set inst [odb::dbInst_create $block $master [$other getName]]
    $inst setOrient [$other getOrient]
    $inst setLocation {*}[$other getLocation]
    $inst setPlacementStatus [$other getPlacementStatus]
    foreach other_iterm [$other getITerms] {
        set net [$other_iterm getNet]
        if {$net eq "NULL"} continue
        set own [$block findNet [$net getName]]
        if {$own eq "NULL"} { flow_fail "no net [flow_name $net] for [flow_name $inst]" }
        [$inst findITerm [[$other_iterm getMTerm] getName]] connect $own
    }
    incr added
}

# Copy the trunk routes as fixed wire
# The main route then routes around them, and a trunk keeps its pin stacks and its layers.
foreach net $trunks {
    set source [$routed findNet [$net getName]]
    if {$source eq "NULL"} { flow_fail "[flow_name $net] is missing from $trunk_odb" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    flow_trunk_copy $source $net $trunk_level 0
    set signature [flow_trunk_signature $net]
    if {$signature ne [flow_trunk_signature $source]} { flow_fail "the copy of [flow_name $net] differs from $trunk_odb" }
    set ::flow_trunk_signatures([$net getName]) $signature
}
# Keep the trunk stage's database open for the checks after each later route
set ::flow_trunk_block $routed
puts "Clock trunks: $added cells and [llength $trunks] trunk routes taken from $trunk_odb"
