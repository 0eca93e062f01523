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

# Feed the ungated sinks of the core clock from a buffer in the hub
# Tapped at the port, they would need a chain of delay buffers, running in idle, to match the gated trunks.
set port_net [[$block findBTerm $::env(CLOCK_HUB_PORT)] getNet]
set gates [flow_hub_gates]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $gates} { lappend sinks $iterm }
}
set ungated [odb::dbNet_create $block "$::env(CLOCK_HUB_PORT)_ungated"]
set buffer [odb::dbInst_create $block $master "$::env(CLOCK_HUB_PORT)_ungated_root_buffer"]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $ungated
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $ungated
set box [[lindex $gates 0] getBBox]
$buffer setLocation [$box xMin] [expr {[$box yMin] + 2 * $row_height}]
$buffer setPlacementStatus PLACED
$group addInst $buffer
puts "Clock hub: [flow_name $buffer] drives [llength $sinks] ungated sinks of $::env(CLOCK_HUB_PORT)"
