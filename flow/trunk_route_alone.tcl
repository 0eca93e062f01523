# Clock trunks routed alone

source [file join [file dirname [info script]] util.tcl]

read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { flow_fail "no clock_trunk rule in $::env(TRUNK_ODB)" }

# Drop the guides of every other net
# The router routes only nets that have guides, so this session routes the trunks alone.
set trunks {}
set others 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
        lappend trunks $net
        continue
    }
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { flow_fail "[flow_name $net] has a wire and would be routed with the trunks" }
    if {![llength [$net getGuides]]} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    incr others
}
puts "Clock trunks: [llength $trunks] trunk nets routed alone, guides of $others nets dropped"

# Route the trunks on the trunk layers
# With the lowest routing layer at Metal4 the router reaches a Metal1 pin only by a via stack at one
# access point. The router keeps the layer range of its first run in a session, so this runs in a
# session of its own.
set bottom [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
set top [lindex $::env(CLOCK_TRUNK_LAYERS) end]
set drc_report $::env(TRUNK_DRC_REPORT)
file delete -force $drc_report
flow_run "trunk routing layers" { set_routing_layers -signal $bottom-$top }
flow_run "trunk route" {
    detailed_route -droute_end_iter $::env(CLOCK_TRUNK_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
}

# Stop on an open trunk or a violation
set open 0
foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        puts "Clock trunks: [flow_name $net] is not routed"
        incr open
    }
}
if {![file exists $drc_report]} { flow_fail "the trunk route wrote no $drc_report" }
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Clock trunks: [expr {[llength $trunks] - $open}] of [llength $trunks] trunk nets routed on\
    $::env(CLOCK_TRUNK_LAYERS), $violations violations"
if {$open || $violations} { flow_fail "the trunk route left $open nets open and $violations violations" }

write_db $::env(TRUNK_ROUTED_ODB)
