# After the floorplan

source [file join [file dirname [info script]] util.tcl]

# Swap flops for their scan twins ahead of the power grid
# scan_replace crashes on IHP once the grid is built, and chains are stitched later.
proc count_flops {} {
    set count [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential]} { dict incr count [$master getName] }
    }
    return $count
}
puts "Flops before scan_replace: [count_flops]"
flow_run "scan_replace" { scan_replace }
set flops [count_flops]
puts "Flops after scan_replace: $flops"

# Check that only scan flops, latches and clock gates are left
set plain 0
dict for {master count} $flops {
    if {[flow_is_scan_flop $master] || $master eq $::env(CLOCK_GATE_CELL)} continue
    if {[string match sg13g2_df* $master]} { incr plain $count }
}
if {$plain} {
    flow_fail "$plain flops have no scan twin"
}
