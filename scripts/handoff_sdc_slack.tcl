# Slack facts of a timing session, and their comparison, for the hand-off constraints
# Sourced by scripts/handoff_sdc.tcl (OpenROAD, the project's constraints) and scripts/handoff_sdc_check.tcl
# (OpenSTA with the sign-off tool hidden, the hand-off constraints). Lines are tab-separated:
#   port  NAME DIRECTION SETUP HOLD    the worst slack of the paths from an input or to an output
#   slack SIDE ROLE PORT SLACK PIN START  each endpoint's worst path, as sign-off's sta.tsv writes it
# Slacks are in ns with six decimals, as sign-off's sta.tsv gives them.

proc handoff_ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

proc handoff_name {object} { if {$object ni {NULL {}}} { sta::get_full_name $object } }

# The signal ports of the design; an OpenROAD session also lists the supply ports
proc handoff_signal_ports {} {
    set found {}
    foreach port [get_ports *] {
        if {[get_property $port direction] in {input output bidirect tristate}} { lappend found $port }
    }
    return $found
}

# The worst slack of the paths that start at an input or end at an output, as the timer's report_checks -from
# or -to the port gives it; "clock" at a clock port, "case" at a port that case analysis holds
proc handoff_port_slack {port side} {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} { return clock }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { return case }
    set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [sta::find_timing_paths $key $port -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
    }
    if {$worst eq ""} { return INF }
    return [handoff_ns $worst]
}

# Write the session's facts to a file; returns the number of lines
proc handoff_slack_facts {file} {
    set out [open $file w]
    set lines 0
    foreach port [handoff_signal_ports] {
        puts $out [join [list port [get_full_name $port] [get_property $port direction] \
            [handoff_port_slack $port max] [handoff_port_slack $port min]] \t]
        incr lines
    }
    # Sign-off's own search: every endpoint's worst path in each group
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
            puts $out [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] [handoff_ns [$end slack]] \
                [handoff_name [$end pin]] [handoff_name [get_property $end startpoint]]] \t]
            incr lines
        }
    }
    close $out
    return $lines
}

# {ports {NAME {DIRECTION SETUP HOLD}} ends {SIDE|ROLE|PIN {SLACK ...}} paths {SIDE|ROLE|PIN {{SLACK START} ...}}
#  starts {SIDE|PORT SLACK} outputs {SIDE|PORT SLACK}}
# where starts and outputs hold the worst endpoint slack of the paths that start at an input port or end at
# an output port: the port slack that sign-off's sta.tsv gives.
proc handoff_slack_read {file} {
    # Build each part in a variable of its own: a part edited inside the whole dict is copied on every line
    set ports [dict create]
    set ends [dict create]
    set paths [dict create]
    set worst [dict create starts {} outputs {}]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            port {
                lassign $fields - name direction setup hold
                dict set ports $name [list $direction $setup $hold]
            }
            slack {
                lassign $fields - side role is_port slack pin start
                dict lappend ends $side|$role|$pin $slack
                dict lappend paths $side|$role|$pin [list $slack $start]
                foreach {kind name} [list outputs [expr {$is_port ? $pin : ""}] starts $start] {
                    if {$name eq "" || [string first / $name] >= 0} continue
                    set key $side|$name
                    if {![dict exists $worst $kind $key] || $slack < [dict get $worst $kind $key]} {
                        dict set worst $kind $key $slack
                    }
                }
            }
        }
    }
    close $channel
    set sorted [dict create]
    dict for {key slacks} $ends { dict set sorted $key [lsort -real $slacks] }
    return [dict create ports $ports ends $sorted paths $paths starts [dict get $worst starts] \
        outputs [dict get $worst outputs]]
}

# Endpoints whose worst slack here differs from another session's, where this session times that session's
# worst path (the same start and end) to exactly its slack. The timer's search can keep another path as an
# endpoint's worst when two arrive within femtoseconds (run release-14: six endpoints, 35 fs), which is a
# difference of the search and not of the constraints. Returns {KEY {MINE THEIRS}} for each such endpoint.
proc handoff_same_paths {mine theirs} {
    set same [dict create]

    # A query from given start points takes a search of its own, so the endpoints go in one query and
    # a larger difference is left to fail unexamined
    set differing {}
    dict for {key slacks} [dict get $mine ends] {
        if {[dict exists $theirs ends $key] && [dict get $theirs ends $key] ne $slacks} { lappend differing $key }
    }
    if {[llength $differing] > 20} {
        puts "handoff_sdc: [llength $differing] endpoint slacks differ, more than the 20 whose paths are examined"
        return $same
    }

    foreach side {max min} {
        set ends {}
        set starts {}
        foreach key $differing {
            lassign [split $key |] key_side role pin
            if {$key_side ne $side || [llength [dict get $mine ends $key]] != 1} continue
            if {![dict exists $theirs paths $key] || [llength [dict get $theirs paths $key]] != 1} continue
            set start [lindex [dict get $theirs paths $key] 0 1]
            set end [sta::find_pin $pin]
            if {$end in {NULL {}}} continue
            # Take a register start from its clock pins, through the instance
            if {[string first / $start] >= 0} {
                set from [sta::find_pin $start]
                if {$from in {NULL {}}} continue
                set from [$from instance]
            } else {
                set from [get_ports -quiet $start]
                if {[llength $from] != 1} continue
            }
            lappend ends $end
            lappend starts $from
        }
        if {![llength $ends]} continue
        set found [sta::find_timing_paths -from [lsort -unique $starts] -to $ends -path_delay $side \
            -group_path_count [llength $ends] -endpoint_path_count 1]
        foreach path $found {
            set key $side|[$path check_role]|[handoff_name [$path pin]]
            if {![dict exists $theirs paths $key] || ![dict exists $mine ends $key] || [dict exists $same $key]} continue
            lassign [lindex [dict get $theirs paths $key] 0] slack start
            if {[handoff_name [get_property $path startpoint]] eq $start && [handoff_ns [$path slack]] eq $slack} {
                dict set same $key [list [dict get $mine ends $key] $slack]
            }
        }
    }
    return $same
}

# Differences between two sets of facts in the parts named, each as a line of text
proc handoff_slack_compare {a b parts label_a label_b} {
    set differences {}
    foreach part $parts {
        set left [dict get $a $part]
        set right [dict get $b $part]
        foreach key [lsort -unique [concat [dict keys $left] [dict keys $right]]] {
            set x [expr {[dict exists $left $key] ? [dict get $left $key] : "missing"}]
            set y [expr {[dict exists $right $key] ? [dict get $right $key] : "missing"}]
            if {$x ne $y} { lappend differences "$part $key: $label_a $x, $label_b $y" }
        }
    }
    return $differences
}

# Problems of a hand-off SDC text: it must be plain SDC, so it is read in a safe interpreter that knows only
# the SDC commands below and the object queries, has no variables and can source nothing.
set ::handoff_sdc_commands {current_design set_units create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_load set_driving_cell set_input_transition
    set_case_analysis set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_disable_timing
    set_operating_conditions}
proc handoff_sdc_lint {text} {
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] { $reader hide $command }
    set problems {}
    set ::handoff_sdc_seen {}
    foreach command $::handoff_sdc_commands {
        $reader alias $command apply {{name args} { dict incr ::handoff_sdc_seen $name; return "" }} $command
    }
    foreach query {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins all_inputs all_outputs
                   all_clocks all_registers} {
        $reader alias $query apply {{args} { return object }}
    }
    if {[catch { $reader eval $text } message]} { lappend problems "not plain SDC: $message" }
    interp delete $reader
    # Beside the comments, no word may source a file or name the sign-off tool's folder
    set code [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
    foreach word {source include read_sdc} {
        if {[regexp -line "(^|\\\[|;)\\s*$word\\M" $code]} { lappend problems "calls $word" }
    }
    if {[string first /opt/signoff $code] >= 0} { lappend problems "names /opt/signoff" }
    return $problems
}
