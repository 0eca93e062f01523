# Root gate buffers

source [file join [file dirname [info script]] util.tcl]

# Put a buffer at each root gate's output, in the row above the gates
# A gate alone reaches the 0.4 ns clock transition at about 62 fF, so the buffer drives the trunk.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set group [$block findGroup clock_hub]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate [flow_hub_gates] {
    set output [$gate findITerm GCLK]
    set trunk [$output getNet]
    set name [string map {. _ [ _ ] _} [flow_name $gate]]
    set feed [odb::dbNet_create $block "${name}_root"]
    set buffer [odb::dbInst_create $block $master "${name}_root_buffer"]
    $output disconnect
    $output connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $trunk
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + $row_height}]
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    puts "Clock hub: [flow_name $buffer] drives [flow_name $trunk]"
}
