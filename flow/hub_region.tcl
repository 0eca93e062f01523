# Clock hub region

source [file join [file dirname [info script]] util.tcl]

# Swap the hub's blockage for a fence around the root gates
# The fence keeps other cells out at legalization and takes the gates' output buffers later.
set block [ord::get_db_block]
lassign [flow_hub_box] x0 y0 x1 y1
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
        odb::dbBlockage_destroy $blockage
    }
}
flow_run "clock hub region" {
    set region [odb::dbRegion_create $block clock_hub]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region clock_hub]
    foreach gate [flow_hub_gates] { $group addInst $gate }
}
puts "Clock hub: region holds [llength [$group getInsts]] root gates"
