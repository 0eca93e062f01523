# Before the clock tree

source [file join [file dirname [info script]] util.tcl]

# Estimate clock wires as trunks
# The platform's clock wire values fit single-width lower metal, about eight times the resistance of a
# double-width trunk, so the tree builder would buffer and pad the trunks for wire delay they lack.
set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
puts "Clock tree: clock wires estimated at $::env(CLOCK_WIRE_RC) kohm and pF per um"

# Buffer the outputs of the fine-grained gates
# A gate alone drives the long wire to its subtree's root at about 0.4 ns transition, which costs about
# 0.35 ns of insertion delay on the deepest branches. A buffer beside it takes that wire.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set hub [$block findGroup clock_hub]
set buffered 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    if {[$gate getGroup] ne "NULL"} continue
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$sinks <= $::env(CLOCK_MAX_FANOUT)} continue
    set name [string map {. _ [ _ ] _} [flow_name $gate]]
    set feed [odb::dbNet_create $block "${name}_gclk"]
    $feed setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "${name}_gclk_buffer"]
    $output disconnect
    $output connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "Clock tree: $buffered fine-grained gates buffered with $::env(CLOCK_ROOT_BUFFER)"
global_connect
detailed_placement

# Take the SRAM clock pins off the tree
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_detach
