# Whether the hand-off timing models carry the grade's derates
# The session is that in which scripts/handoff_liberty.tcl wrote the corner's model: the corner's cells, the
# layout, the hand-off SPEF, the flow's constraints without driving cells, clocks propagated with no source
# latency. One arc of each kind in the model is timed here once with the grade's derates (constraints/grade.tcl)
# and once with them removed (unset_timing_derate), in the terms that write_timing_model uses:
#   setup constraint   data delay from the port - capture clock latency + setup time, worst over the ends
#   hold constraint    capture clock latency - data delay from the port + hold time, worst over the ends
#   clock to output    arrival at the port (from the clock edge, at the constraints' 20 fF), less the port
#                      driver's own delay there, plus that driver's delay into the table's load alone
#   combinational      the same from the input port, at input delay 0
#   clock tree path    latest (max) and earliest (min) rising clock arrival at the clock port's registers
# The port drivers' own delays are the cell's, underated, as write_timing_model takes them from the delay
# calculator; "with" therefore derates all of the arc but the driver's part that the table adds.
# Each model value must equal the STA value of the state named by HANDOFF_DERATES_EXPECT ("without" or "with")
# (see the tolerances below) and differ from the other state's.

source flow/util.tcl

set corner $::env(HANDOFF_CORNER)
set liberty [file join $::env(HANDOFF) acc_$corner.lib]
set spef [file join $::env(HANDOFF) acc_$corner.spef]
set expect $::env(HANDOFF_DERATES_EXPECT)
set output $::env(HANDOFF_DERATES_REPORT)
if {$expect ni {with without}} { flow_fail "HANDOFF_DERATES_EXPECT is $expect, not with or without" }
foreach file [list $liberty $spef] { if {![file exists $file]} { flow_fail "no $file" } }
# Half a unit of the model's fifth decimal, and the timer's float rounding. A delay arc's table comes out a
# constant 0.1 to 0.2 ps above its construction here at every load (the split of the port driver's own delay
# from its net inside write_timing_model, not repeated exactly here), so delay arcs are held to 1 ps; the
# two states lie 14 ps and more apart on every arc (fast corner, scan_mode to scan_out[7]).
set tolerance 0.000006
set delay_tolerance 0.001

# The model's text: {TYPE|RELATED|TABLE {values}} of one pin, and the load index of its tables
set channel [open $liberty]
set text [read $channel]
close $channel
proc model_arcs {text pin} {
    set start [string first "\n    pin(\"$pin\") \{" $text]
    if {$start < 0} { flow_fail "no pin $pin in the model" }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set arcs {}
    foreach group [lrange [split [string map {"timing() \{" \x01} $block] \x01] 1 end] {
        set related ""
        regexp {related_pin : "([^"]+)"} $group -> related
        if {![regexp {timing_type : (\w+)} $group -> type]} continue
        foreach {- table values} [regexp -all -inline {(\w+)\([^)]*\) \{[^\}]*?values\("([^"]+)"\)} $group] {
            dict set arcs $type|$related|$table [split [string map {" " ""} $values] ,]
        }
    }
    return $arcs
}
if {![regexp {lu_table_template\(template_1\) \{[^\}]*index_1\("([^"]+)"\)} $text -> loads]} {
    flow_fail "no load index in the model"
}
set loads [split [string map {" " ""} $loads] ,]

# The session of the model
set variable [string toupper $corner]_LIB_FILES
foreach lib $::env($variable) { flow_run "read_liberty $lib" { read_liberty $lib } }
read_db $::env(CHECK_ODB)
flow_run "read_spef" { read_spef $spef }
set ::acc_view_without_drivers 1
flow_run "read_sdc" { read_sdc $::env(HANDOFF_SDC) }
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The ports under test count from the clock edge itself
set input in_valid
set clocked_output out_valid
set through_input scan_mode
set through_output {scan_out[7]}
set_input_delay 0 -clock clk [get_ports [list $input $through_input]]

proc ns {seconds} { expr {$seconds * 1e9} }

# Worst setup or hold constraint of the input for a rise or fall at the port
proc constraint {port transition side} {
    set worst ""
    foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_gated_clock]} continue
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {$worst eq ""} { flow_fail "no checked path from $port" }
    return [ns $worst]
}

# Latest arrival at an output for a rise or fall there, from the clock edge at 0, or from an input port
proc arrival {from port transition} {
    set worst ""
    set start [expr {$from eq "" ? {} : [list -from [get_ports $from]]}]
    foreach end [find_timing_paths {*}$start -${transition}_to [get_ports $port] -path_delay max \
                     -group_path_count 100] {
        set value [$end data_arrival_time]
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {$worst eq ""} { flow_fail "no path from $from to $port" }
    return [ns $worst]
}

# Arrival at a pin on the latest path from an input port (or the clock edge) to an output, from the path report
proc arrival_at {from port transition pin} {
    set start [expr {$from eq "" ? {} : [list -from [get_ports $from]]}]
    set text [sta::redirect_string_begin
        report_checks {*}$start -${transition}_to [get_ports $port] -path_delay max -fields input_pin -digits 6
        sta::redirect_string_end]
    if {![regexp -line "^\\s*-?\[0-9.\]+\\s+(-?\[0-9.\]+)\\s+\[\\^v\]\\s+[string map {[ \\[ ] \\]} $pin]\\s" $text -> time]} {
        flow_fail "no $pin on the path to $port: $text"
    }
    return $time
}

# The single-input buffer that drives an output port, and its own delay in the session as it stands
proc driver {port} {
    set pins [get_pins -quiet -of_objects [get_nets $port] -filter "direction == output"]
    if {[llength $pins] != 1} { flow_fail "$port has [llength $pins] drivers" }
    set instance [get_cells -of_objects $pins]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[llength $inputs] != 1 || ![get_property [get_lib_cells -of_objects $instance] is_buffer]} {
        flow_fail "$port is driven by [get_full_name $instance], no single-input buffer"
    }
    return [list $inputs $pins]
}
proc own_delay {port transition} {
    lassign [driver $port] input output
    expr {[get_property $output arrival_max_$transition] - [get_property $input arrival_max_$transition]}
}

# Latest and earliest clock arrival at the registers of a clock
proc tree {clock side} {
    set worst ""
    foreach pin [all_registers -clock_pins -clock $clock -rise_clock $clock] {
        foreach transition {rise} {
            set value [get_property $pin arrival_${side}_$transition]
            if {![string is double -strict $value] || abs($value) > 1e6} continue
            if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} { set worst $value }
        }
    }
    return $worst
}

# The model's values under test: {label model_value kind arguments}
set checks {}
set arcs [model_arcs $text $input]
foreach {type side} {setup_rising max hold_rising min} {
    foreach transition {rise fall} {
        lappend checks [list "$input $type ${transition}_constraint" \
            [lindex [dict get $arcs $type|clk|${transition}_constraint] 0] constraint [list $input $transition $side]]
    }
}
set picks [list 0 [expr {[llength $loads] / 2}] [expr {[llength $loads] - 1}]]
foreach {port from type related} [list $clocked_output "" rising_edge clk $through_output $through_input combinational $through_input] {
    set arcs [model_arcs $text $port]
    foreach transition {rise fall} {
        set values [dict get $arcs $type|$related|cell_$transition]
        foreach pick $picks {
            lappend checks [list "$related to $port $type cell_$transition at [lindex $loads $pick] pF" \
                [lindex $values $pick] delay [list $from $port $transition [lindex $loads $pick]]]
        }
    }
}
set arcs [model_arcs $text clk]
foreach {type side} {max_clock_tree_path max min_clock_tree_path min} {
    lappend checks [list "clk $type cell_rise" [lindex [dict get $arcs $type||cell_rise] 0] tree [list clk $side]]
}
set outputs [list $clocked_output $through_output]

# With the hand-off SPEF, at the constraints' load and at each table load, in both states: constraints and
# clock trees (at the constraints' load), the latest arrival at each output port, and the tail of that path
# from the port driver's input to the port (a single-input buffer and its net, so the same on every path)
set results {}
# The flow's constraints load every output with 20 fF, as in the model's session
set sdc_load 0.020
set table_loads [lsort -unique -real [lmap pick $picks { lindex $loads $pick }]]
foreach load [concat $sdc_load $table_loads] {
    set_load $load [get_ports $outputs]
    flow_run "read_spef" { read_spef $spef }
    foreach state {with without} {
        if {$state eq "with"} { flow_run "read the grade" { source constraints/grade.tcl } } else { unset_timing_derate }
        foreach check $checks {
            lassign $check label model kind arguments
            if {$kind eq "delay"} {
                lassign $arguments from port transition
                set value [arrival $from $port $transition]
                if {$load == $sdc_load} {
                    dict set results $label arrival_$state $value
                    dict set results $label tail_$state [expr {$value - [arrival_at $from $port $transition \
                        [get_full_name [lindex [driver $port] 0]]]}]
                }
                if {$load == [lindex $arguments 3]} { dict set results $label port_$state $value }
            } elseif {$load == $sdc_load} {
                dict set results $label $state [$kind {*}$arguments]
            }
        }
    }
}
set_load $sdc_load [get_ports $outputs]

# The drivers' delays into each table load alone: the output nets' parasitics replaced by a wire of no
# capacitance and 1 mOhm, which the timer then reads over the hand-off ones
set stripped [file join [file dirname $output] acc_${corner}_bare_outputs.spef]
set channel [open $spef]
set spef_text [read $channel]
close $channel
foreach port $outputs {
    set found [string first " $port\n" $spef_text]
    set index [string range $spef_text [expr {[string last "\n" $spef_text $found] + 1}] [expr {$found - 1}]]
    if {$found < 0 || ![regexp {^\*\d+$} $index]} { flow_fail "no name of $port in $spef" }
    set start [string first "\n*D_NET $index " $spef_text]
    set end [string first "\n*END\n" $spef_text $start]
    if {$start < 0 || $end < 0} { flow_fail "no D_NET of $port in $spef" }
    set net [string range $spef_text $start $end]
    if {![regexp {\n(\*CONN\n.*?)\n\*CAP} $net -> connections] ||
        ![regexp -line {^\*P (\S+) O} $connections -> port_node] ||
        ![regexp -line {^\*I (\S+) O} $connections -> driver_node]} { flow_fail "cannot read the D_NET of $port" }
    set bare "\n*D_NET $index 0\n$connections\n*RES\n1 $driver_node $port_node 0.001\n*END\n"
    set spef_text [string replace $spef_text $start [expr {$end + 5}] $bare]
}
set channel [open $stripped w]
puts -nonewline $channel $spef_text
close $channel
unset spef_text
unset_timing_derate
flow_run "read_spef with bare outputs" { read_spef $stripped }
file delete $stripped
foreach load [lsort -unique -real [lmap pick $picks { lindex $loads $pick }]] {
    set_load $load [get_ports $outputs]
    foreach port $outputs {
        foreach transition {rise fall} { set alone($port,$transition,$load) [own_delay $port $transition] }
    }
}
foreach check $checks {
    lassign $check label model kind arguments
    if {$kind ne "delay"} continue
    lassign $arguments from port transition load
    foreach state {with without} {
        dict set results $label $state [expr {[dict get $results $label arrival_$state] \
            - [dict get $results $label tail_$state] + $alone($port,$transition,$load)}]
    }
}

# Compare
set other [expr {$expect eq "with" ? "without" : "with"}]
set report {}
set misses 0
lappend report [format "%-52s %9s %10s %10s  %-13s %s" arc model with without "model equals" \
    "block's arrival at the port, with / without"]
foreach check $checks {
    lassign $check label model kind
    set with [dict get $results $label with]
    set without [dict get $results $label without]
    set equals {}
    foreach state {with without} value [list $with $without] {
        if {abs($model - $value) <= ($kind eq "delay" ? $delay_tolerance : $tolerance)} { lappend equals $state }
    }
    if {$equals ne $expect} { incr misses }
    set port ""
    if {$kind eq "delay"} {
        set port [format "%.6f / %.6f" [dict get $results $label port_with] [dict get $results $label port_without]]
    }
    lappend report [format "%-52s %9.5f %10.6f %10.6f  %-13s %s" $label $model $with $without \
        [expr {[llength $equals] ? [join $equals " and "] : "neither"}] $port]
}
set verdict [expr {$misses ? "FAIL: $misses of [llength $checks] arcs do not equal the STA $expect derates alone" : \
    "PASS: every arc equals the STA $expect derates (within $tolerance ns, delay arcs $delay_tolerance ns), and not $other"}]
set grade [lsearch -all -inline [split [exec cat constraints/grade.tcl] \n] set_timing_derate*]
set head [list "# acc_$corner.lib against the block's own timing with and without the grade's derates (ns)" \
    "# Derates: [join $grade {; }]" \
    "# with / without: the arc built as write_timing_model builds it, from the block's timing in each state" \
    "# (for delay arcs: the arrival at the port driver's input plus that driver's own delay into the table load)"]
set channel [open $output w]
puts $channel [join [concat $head $report [list "handoff_derates: $corner: $verdict"]] \n]
close $channel
puts [join [concat $head $report] \n]
if {$misses} { flow_fail "handoff_derates: $corner: $verdict" }
puts "handoff_derates: $corner: $verdict"
