# Clock hub

source [file join [file dirname [info script]] util.tcl]

# Find the row at the centre of the hub
set block [ord::get_db_block]
lassign [flow_hub_box] x0 y0 x1 y1
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
set hub_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
        set hub_row $row
    }
}
if {$hub_row eq ""} {
    flow_fail "no row crosses the whole clock hub"
}

# Fix the root clock gates side by side in that row
# The placer diverges on a fence that holds only these few cells, so they are fixed here and the
# hub is kept free by a blockage until global placement ends.
set gates [flow_hub_gates]
set site [[$hub_row getSite] getWidth]
set width 0
foreach gate $gates { incr width [expr {[[$gate getMaster] getWidth] + $site}] }
lassign [$hub_row getOrigin] row_x row_y
set x [expr {$row_x + (($centre_x - $width / 2 - $row_x) / $site) * $site}]
foreach gate $gates {
    flow_run "placing [flow_name $gate]" {
        $gate setOrient [$hub_row getOrient]
        $gate setLocation $x $row_y
        $gate setPlacementStatus FIRM
    }
    puts "Clock hub: [flow_name $gate] at ([flow_um $x], [flow_um $row_y])"
    set x [expr {$x + [[$gate getMaster] getWidth] + $site}]
}
if {$x > $x1} {
    flow_fail "the root clock gates do not fit in the $::env(CLOCK_HUB_SIZE) um hub"
}
flow_run "clock hub blockage" { odb::dbBlockage_create $block $x0 $y0 $x1 $y1 }
puts "Clock hub: [llength $gates] root gates, [flow_um [expr {$x1 - $x0}]] um square at ([flow_um $centre_x], [flow_um $centre_y])"
