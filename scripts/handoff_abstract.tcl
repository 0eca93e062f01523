# Hand-off abstract and netlists

source flow/util.tcl
source $::env(SCRIPTS_DIR)/util.tcl

set handoff $::env(HANDOFF)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Write the netlist, and one with supply pins for the chip's LVS
# Only cells without signal pins are left out. The antenna diodes have no function but hold devices, and
# the SPEF lists their pins.
set physical {}
foreach name [find_physical_only_masters] {
    set master [[ord::get_db] findMaster $name]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical $name }
}
flow_run "write_verilog" { write_verilog -remove_cells $physical [file join $handoff acc.v] }
flow_run "write_verilog -include_pwr_gnd" {
    write_verilog -include_pwr_gnd -remove_cells $physical [file join $handoff acc_pg.v]
}
puts "handoff_abstract: wrote acc.v and acc_pg.v"

# Write the tool's abstract
set raw [file join $handoff acc.raw.lef]
flow_run "write_abstract_lef" { write_abstract_lef -bloat_occupied_layers $raw }
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

# Find the supply stripes on TopMetal1
set stripes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $stripes] == 0} { flow_fail "no supply pin on TopMetal1" }

# Cover TopMetal1 outside the stripes, slab by slab
# The tool's abstract covers the stripes too, which would hide the supply pins from the chip's grid.
set xs [list [$die xMin] [$die xMax]]
foreach stripe $stripes { lappend xs [lindex $stripe 0] [lindex $stripe 2] }
set xs [lsort -integer -unique $xs]
set top_obstructions {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set covered {}
    foreach stripe $stripes {
        lassign $stripe x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right} { lappend covered [list $y0 $y1] }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span y0 y1
        if {$y0 > $bottom} { lappend top_obstructions [list $left $bottom $right $y0] }
        set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} { lappend top_obstructions [list $left $bottom $right [$die yMax]] }
}

# Replace the obstructions: the whole outline on Metal1 to Metal5, TopMetal1 beside the stripes
set outline [format "%.3f %.3f %.3f %.3f" [flow_um [$die xMin]] [flow_um [$die yMin]] \
    [flow_um [$die xMax]] [flow_um [$die yMax]]]
set obs "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obs "    LAYER $layer ;\n     RECT  $outline ;\n"
}
append obs "    LAYER TopMetal1 ;\n"
foreach box $top_obstructions {
    append obs [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box { flow_um $value }]]
}
append obs "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs" text]} { flow_fail "no OBS section in the tool's abstract" }
# Allow the mirrored placements that the chip uses for its second block
if {![regsub {\n(  SIZE [^\n]*\n)} $text "\n\\1  SYMMETRY X Y ;\n" text]} { flow_fail "no SIZE in the tool's abstract" }
if {[regexp {LAYER TopMetal2|LAYER TopVia2} $text]} { flow_fail "the abstract uses TopMetal2, which is the chip's" }

set lef [file join $handoff acc.lef]
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "handoff_abstract: wrote $lef, [llength $top_obstructions] TopMetal1 obstructions beside [llength $stripes] stripes"
