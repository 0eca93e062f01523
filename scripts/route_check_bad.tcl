# Plant a short on the routed database, which the route step's design-rule check must stop on
#
# Two signal nets get overlapping Metal2 wires at the core's centre, and flow_route_clean runs with no
# round of rerouting, so it must fail on the short between them.

source flow/util.tcl
source flow/trunk_util.tcl
source flow/route_check.tcl

set odb $::env(CHECK_ODB)
if {![file exists $odb]} { set odb [file join $::env(RESULTS_DIR) $odb] }
if {![file exists $odb]} { flow_fail "route_check_bad: no database $::env(CHECK_ODB)" }
read_db $odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal2]

# Two routed signal nets, away from the trunks
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    if {[$net getWire] eq "NULL"} continue
    lappend nets $net
    if {[llength $nets] == 2} break
}
if {[llength $nets] != 2} { flow_fail "route_check_bad: no two routed signal nets" }

# Overlapping vertical Metal2 wires, 0.1 um apart, at the core's centre
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach net $nets dx [list 0 [flow_dbu 0.1]] {
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {$x + $dx}] $y
    $encoder addPoint [expr {$x + $dx}] [expr {$y + [flow_dbu 10]}]
    $encoder end
}
puts "route_check_bad: Metal2 wires of [flow_name [lindex $nets 0]] and [flow_name [lindex $nets 1]] overlap at\
    ([flow_um $x], [flow_um $y]) um"

set ::env(ROUTE_CLEAN_ROUNDS) 0
flow_route_clean "route_check_bad" route_check_bad {}
puts "route_check_bad: the check passed on a planted short"
