#!/usr/bin/env tclsh
# Idle power check

proc fail {message} {
    puts "idle_power: FAIL: $message"
    exit 1
}

# Read options
set results build/flow/results/ihp-sg13g2/acc/base
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
array set option [list \
    -netlist [file join $results 6_final.v] \
    -spef [file join $results 6_final.spef] \
    -idle idle \
    -load workload \
    -work build/power \
    -report build/flow/reports/ihp-sg13g2/acc/base/idle_power.rpt \
    -limit 15.0 \
    -threads 4 \
    -sim_minutes 15]
foreach {name value} $argv {
    if {![info exists option($name)]} {
        fail "unknown option $name (known: [lsort [array names option]])"
    }
    set option($name) $value
}
foreach name {-limit -threads -sim_minutes} {
    if {![string is double -strict $option($name)]} { fail "$name must be a number, not '$option($name)'" }
}

# Power corner, the same for both runs
set corner typ_1p20V_25C
set cell_lib [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
set macro_libs {}
set macro_models {}
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend macro_libs [file join $kit sg13g2_sram lib ${macro}_$corner.lib]
    lappend macro_models [file join $kit sg13g2_sram verilog $macro.v]
}
lappend macro_models [file join $kit sg13g2_sram verilog RM_IHPSG13_1P_core_behavioral_bm_bist.v] \
    [file join $kit sg13g2_sram verilog RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]
foreach file [list $option(-netlist) $cell_lib {*}$macro_libs {*}$macro_models] {
    if {![file exists $file]} { fail "missing $file" }
}
if {$option(-spef) ne "none" && ![file exists $option(-spef)]} { fail "missing $option(-spef)" }
foreach tool {yosys verilator sta} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not on the path" }
}
foreach case [list $option(-idle) $option(-load)] {
    if {![file exists tests/cases/$case.evt] || ![file exists tests/cases/$case.exp]} { fail "no case $case in tests/cases" }
}
file mkdir $option(-work) [file dirname $option(-report)]
set work $option(-work)
puts "idle_power: netlist $option(-netlist), parasitics $option(-spef), corner $corner"

# Run a tool into a log and stop on its failure
proc run {label log args} {
    puts "idle_power: $label"
    set start [clock seconds]
    if {[catch {exec {*}$args >& $log} message]} {
        fail "$label failed, see $log"
    }
    puts "idle_power: $label done in [expr {[clock seconds] - $start}] s"
}

# Write cell models from the Liberty functions
# The clock gate has a state table, which Yosys does not read, so its model comes from the harness.
run "cell models" $work/cell_models.log yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cell_models.v"
set channel [open $work/cell_models.v]
set models [regexp -all -inline -line {^module (\w+)} [read $channel]]
close $channel
set known {sg13g2_slgcp_1 1 sg13g2_lgcp_1 1}
foreach {match name} $models { dict set known $name 1 }
set channel [open $option(-netlist)]
set missing {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s} $line -> cell] && ![dict exists $known $cell]} { dict set missing $cell 1 }
}
close $channel
if {[dict size $missing]} { fail "no model for [dict keys $missing]" }

# Build the harness around the netlist
set obj [file normalize $work/obj]
file delete -force $obj
run "harness build" $work/build.log verilator --cc --main --exe --timing --build -j $option(-threads) \
    --threads $option(-threads) --top-module acc_power --trace-saif --trace-underscore +define+FUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Mdir $obj \
    sim/power/acc_power.sv $option(-netlist) $work/cell_models.v sim/power/acc_clock_gate_cells.v {*}$macro_models

# Simulate one case and keep the activity of its window
# Verilator counts the SAIF duration from time 0, so the duration is set to the window's length.
proc simulate {case} {
    global work obj option
    set raw $work/$case.raw.saif
    set log $work/$case.sim.log
    file delete -force $raw
    set seconds [expr {round($option(-sim_minutes) * 60)}]
    run "$case simulation" $log timeout $seconds $obj/Vacc_power +test=$case +saif=$raw
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^POWER RUN PASS$} $text]} { fail "$case simulation did not pass, see $log" }
    if {![regexp -line {^WINDOW (\d+) (\d+) (\d+)$} $text -> start end edges]} { fail "no window in $log" }
    if {![file exists $raw]} { fail "no activity file from the $case simulation" }

    set saif $work/$case.saif
    set in [open $raw]
    set out [open $saif w]
    set duration ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
            puts $out "(DURATION [expr {$end - $start}])"
            break
        }
        puts $out $line
    }
    if {$duration ne $end} { fail "$raw gives a duration of '$duration', not the run's end $end" }
    fcopy $in $out
    close $in
    close $out
    file delete $raw
    puts [format "idle_power: %s window %.1f to %.1f us, %d clk edges" $case [expr {$start / 1e6}] [expr {$end / 1e6}] $edges]
    return [list $start $end $edges]
}

# Report the power of one case
proc power {case} {
    global work option cell_lib macro_libs
    set log $work/$case.power.log
    set result $work/$case.power
    file delete -force $result
    set ::env(POWER_NETLIST) $option(-netlist)
    set ::env(POWER_SPEF) $option(-spef)
    set ::env(POWER_SAIF) $work/$case.saif
    set ::env(POWER_OUTPUT) $result
    set ::env(POWER_LIBS) [list $cell_lib {*}$macro_libs]
    run "$case power" $log sta -no_splash -threads $option(-threads) -exit sim/power/report_power.tcl
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated] || $unannotated != 0} {
        fail "the $case activity leaves pins unannotated, see $log"
    }
    set parasitic_misses 0
    if {$option(-spef) ne "none" && ![regexp -line {^Found (\d+) unannotated drivers} $text -> parasitic_misses]} {
        fail "no parasitic annotation report in $log"
    }
    if {![file exists $result]} { fail "no power result from $log" }
    set channel [open $result]
    array set figure [regexp -all -inline {\S+} [read $channel]]
    close $channel
    foreach name {cells standard_cell_power macro_power} {
        if {![info exists figure($name)] || ![string is double -strict $figure($name)]} {
            fail "no $name in $result"
        }
    }
    # Allow for tie cells and unloaded outputs, but not for parasitics of another netlist
    if {$parasitic_misses > 0.05 * $figure(cells)} {
        fail "$parasitic_misses drivers have no parasitics, see $log"
    }
    puts "idle_power: $case parasitics missing on $parasitic_misses drivers"
    set ::parasitic_misses $parasitic_misses
    puts [format "idle_power: %s standard cells %.4f mW, macros %.4f mW (left out)" $case \
        [expr {$figure(standard_cell_power) * 1e3}] [expr {$figure(macro_power) * 1e3}]]
    return [list $figure(standard_cell_power) $figure(macro_power) $figure(cells)]
}

# Run both cases
set idle_window [simulate $option(-idle)]
set load_window [simulate $option(-load)]
lassign [power $option(-idle)] idle_power idle_macro cells
lassign [power $option(-load)] load_power load_macro
if {$load_power <= 0} { fail "the $option(-load) run has no standard-cell power" }

# Compare and write the report
set ratio [expr {100.0 * $idle_power / $load_power}]
set verdict [expr {$ratio <= $option(-limit) ? "PASS" : "FAIL"}]
set channel [open $option(-report) w]
puts $channel "Idle power"
puts $channel ""
puts $channel "netlist      $option(-netlist) ($cells standard cells)"
puts $channel "parasitics   $option(-spef) ($parasitic_misses drivers without)"
puts $channel "corner       $corner for both runs"
puts $channel "window       from 128 clk cycles after the synchronized reset release to the end event"
puts $channel ""
puts $channel [format "%-12s %-10s %14s %14s %16s" run case "window (us)" "std cells (mW)" "macros (mW, out)"]
foreach run {idle load} case [list $option(-idle) $option(-load)] window [list $idle_window $load_window] \
        power [list $idle_power $load_power] macro [list $idle_macro $load_macro] {
    lassign $window start end
    puts $channel [format "%-12s %-10s %14.1f %14.4f %16.4f" $run $case [expr {($end - $start) / 1e6}] \
        [expr {$power * 1e3}] [expr {$macro * 1e3}]]
}
puts $channel ""
puts $channel [format "ratio        %.2f%% (limit %.1f%%)" $ratio $option(-limit)]
puts $channel "result       $verdict"
close $channel
puts "idle_power: report in $option(-report)"

if {$verdict ne "PASS"} {
    puts [format "idle_power: FAIL (idle %.2f%% of full load, above %.1f%%)" $ratio $option(-limit)]
    exit 1
}
puts [format "idle_power: PASS (idle %.2f%% of full load, at most %.1f%%)" $ratio $option(-limit)]
