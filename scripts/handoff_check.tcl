# Hand-off read-back

source flow/util.tcl

set handoff $::env(HANDOFF)
set failures 0
proc miss {message} {
    global failures
    puts "handoff_check: FAIL: $message"
    incr failures
}
foreach file {acc.lef acc_slow.lib acc_fast.lib acc.v acc_pg.v acc_slow.spef acc_fast.spef
              constraints/acc_func_slow.sdc constraints/acc_func_fast.sdc
              constraints/acc_scan_shift_slow.sdc constraints/acc_scan_shift_fast.sdc} {
    if {![file exists [file join $handoff $file]]} { flow_fail "no [file join $handoff $file]" }
}
# The constraints stand alone: nothing else of the project's belongs in the folder
foreach file [glob -nocomplain -directory [file join $handoff constraints] *] {
    if {![string match *.sdc $file]} { miss "[file tail $file] in the hand-off constraints is no SDC" }
}

# Link the netlist on the kit's views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
flow_run "read_verilog" { read_verilog [file join $handoff acc.v] }
flow_run "link_design" { link_design acc }
set ports [get_ports *]
puts "handoff_check: netlist acc.v linked, [llength $ports] ports"

# Read the abstract and both timing models
flow_run "read_lef acc.lef" { read_lef [file join $handoff acc.lef] }
set master [[ord::get_db] findMaster acc]
if {$master eq "NULL"} { flow_fail "acc.lef defines no macro acc" }
foreach corner {slow fast} {
    flow_run "read_liberty acc_$corner.lib" { read_liberty [file join $handoff acc_$corner.lib] }
    if {[get_lib_cells -quiet acc_$corner/acc] eq ""} { flow_fail "acc_$corner.lib has no cell acc" }
}

# Hold every port to its LEF pin and both Liberty pins
array set lef_direction {INPUT input OUTPUT output INOUT bidirect}
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        miss "port $name has no pin in acc.lef"
    } elseif {$lef_direction([$mterm getIoType]) ne $direction} {
        miss "port $name is $direction in the netlist and [$mterm getIoType] in acc.lef"
    }
    foreach corner {slow fast} {
        set pin [get_lib_pins -quiet acc_$corner/acc/$name]
        if {$pin eq ""} {
            miss "port $name has no pin in acc_$corner.lib"
        } elseif {[get_property $pin direction] ne $direction} {
            miss "port $name is $direction in the netlist and [get_property $pin direction] in acc_$corner.lib"
        }
    }
}
set signal_mterms 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_mterms
    if {[get_ports -quiet [$mterm getName]] eq ""} { miss "acc.lef pin [$mterm getName] is no port of the netlist" }
}
puts "handoff_check: $signal_mterms signal pins in acc.lef for [llength $ports] ports"

# Hold the pins to their edges and the supplies to TopMetal1
set width [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {[llength $boxes] == 0} { miss "acc.lef pin $name has no shape"; continue }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} { miss "supply pin $name has a shape off TopMetal1" }
        }
        continue
    }
    set edge ""
    foreach {key variable} {west WEST_PINS east EAST_PINS north NORTH_PINS} {
        foreach pattern $::env($variable) {
            if {[string match $pattern $name]} { set edge $key }
        }
    }
    set box [lindex $boxes 0]
    set touches [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
        north [expr {[$box yMax] == $height}]]
    if {$edge eq "" || ![dict get $touches $edge]} { miss "acc.lef pin $name is not on its $edge edge" }
}

# Compare one output's clock-to-output delay between the corners
set output out_valid
foreach corner {slow fast} {
    set channel [open [file join $handoff acc_$corner.lib]]
    set text [read $channel]
    close $channel
    set delay($corner) ""
    set pattern [string map [list OUTPUT $output] {pin\("OUTPUT"\) \{.*?related_pin : "clk";.*?cell_rise\([^)]*\) \{.*?values\("([^"]+)"\)}]
    if {[regexp $pattern $text -> values]} {
        set delay($corner) [split [string map {" " ""} $values] ,]
    }
    if {[llength $delay($corner)] == 0} { flow_fail "no clk to $output delay in acc_$corner.lib" }
    puts "handoff_check: $corner clk to $output [lindex $delay($corner) 0] to [lindex $delay($corner) end] ns"
}
if {[llength $delay(slow)] != [llength $delay(fast)]} { miss "the corners' $output tables differ in size" }
foreach slow $delay(slow) fast $delay(fast) {
    if {!($fast < $slow)} { miss "clk to $output is $fast ns fast against $slow ns slow"; break }
}

# Annotate the netlist with each corner's parasitics
foreach corner {slow fast} {
    flow_run "read_spef acc_$corner.spef" { read_spef [file join $handoff acc_$corner.spef] }
    set report [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        flow_fail "no annotation count after reading acc_$corner.spef"
    }
    puts "handoff_check: acc_$corner.spef read, $unannotated drivers without parasitics"
}

# The constraints of each mode and corner are read back by scripts/handoff_sdc_check.tcl, in OpenSTA with the
# sign-off tool hidden, and their slacks held to sign-off's (make handoff-sdc-check).

if {$failures} { flow_fail "$failures problems" }
puts "handoff_check: PASS"
