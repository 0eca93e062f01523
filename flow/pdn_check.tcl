# Power grid check

source [file join [file dirname [info script]] util.tcl]

# Check that every supply pin is on its net
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "Error: [flow_name $inst]/[[$iterm getMTerm] getName] is not on $expected"
            incr open_pins
        }
    }
}
if {$open_pins} {
    flow_fail "$open_pins supply pins are not connected"
}

# Check that both grids reach every pin
foreach net {VDD VSS} {
    flow_run "check_power_grid on $net" { check_power_grid -net $net -floorplanning }
}
puts "Power grid: every supply pin connected"
