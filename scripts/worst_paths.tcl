# Worst paths of one mode and corner

source flow/util.tcl

foreach variable {CHECK_ODB CHECK_SPEF CHECK_SDC WORST_MODE WORST_CORNER WORST_SIGNOFF WORST_TOLERANCE
    SLOW_LIB_FILES FAST_LIB_FILES REPORT_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { flow_fail "worst_paths: $variable is not set" }
}
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set tolerance $::env(WORST_TOLERANCE)
set failures 0
set problems {}
proc problem {message} {
    puts "worst_paths: FAIL: $message"
    lappend ::problems $message
    incr ::failures
}

# Pick the corner's libraries
# The flow keeps only the slow and fast views, so the typical corner takes the slow files at 1.20 V and 25 C.
switch -glob $corner {
    slow_* { set libs $::env(SLOW_LIB_FILES) }
    fast_* { set libs $::env(FAST_LIB_FILES) }
    typ_* {
        set libs [lmap lib $::env(SLOW_LIB_FILES) {
            if {![string match *slow_1p08V_125C* $lib]} { flow_fail "worst_paths: $lib has no typical view" }
            string map {slow_1p08V_125C typ_1p20V_25C} $lib
        }]
    }
    default { flow_fail "worst_paths: no libraries for corner $corner" }
}

# Find the inputs
set odb $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set signoff_table [file join $::env(WORST_SIGNOFF) timing $mode $corner sta.tsv]
foreach file [concat $libs [list $odb $spef $sdc $signoff_table]] {
    if {![file isfile $file] || [file size $file] == 0} { flow_fail "worst_paths: missing $file" }
}
set channel [open $spef]
set capacitance_unit ""
while {[gets $channel line] >= 0 && [incr header_lines] < 40} {
    if {[regexp {^\*C_UNIT\s+(.*)$} $line -> capacitance_unit]} break
}
close $channel
if {$capacitance_unit eq ""} { flow_fail "worst_paths: no C_UNIT line in $spef" }

# Load one corner with its parasitics
foreach lib $libs {
    puts "worst_paths: reading $lib"
    flow_run "read_liberty $lib" { read_liberty $lib }
}
puts "worst_paths: reading $odb"
flow_run "read_db" { read_db $odb }
puts "worst_paths: reading $spef (C_UNIT $capacitance_unit)"
flow_run "read_spef" { read_spef $spef }

# Apply the mode's constraints to the built tree
# The parasitics go in first and the tree counts as built, so that the budgets of the constraints refer to
# the register nearest the mean clock arrival. Without that they start at the clock edge.
set ::clock_tree_built 1
puts "worst_paths: reading $sdc"
flow_run "source $sdc" { source $sdc }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read sign-off's figures for this mode and corner
set channel [open $signoff_table]
set signoff_worst [dict create]
set signoff_slacks [dict create max {} min {}]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        worst { dict set signoff_worst [lindex $fields 1] [lindex $fields 2] }
        slack {
            lassign $fields - side role port slack pin
            if {![string is double -strict $slack]} { flow_fail "worst_paths: unparsed line in $signoff_table: $line" }
            dict set signoff_slacks $side $pin [expr {[dict exists $signoff_slacks $side $pin] ?
                min($slack, [dict get $signoff_slacks $side $pin]) : $slack}]
        }
    }
}
close $channel
foreach side {max min} {
    if {![dict exists $signoff_worst $side] || ![string is double -strict [dict get $signoff_worst $side]]} {
        flow_fail "worst_paths: no worst $side slack in $signoff_table"
    }
    if {![dict size [dict get $signoff_slacks $side]]} { flow_fail "worst_paths: no $side endpoints in $signoff_table" }
}

# Count endpoints at or below a slack
proc count_below {slacks limit} {
    set count 0
    foreach slack $slacks {
        if {$slack <= $limit} { incr count }
    }
    return $count
}

# Read the largest data path stage from a full path report
# The data path starts after the launching clock pin or the input delay, and every line up to the data
# arrival must be a clock label, a net or a pin with its delay, so a changed report format stops the run.
proc dominant_stage {path_end} {
    sta::redirect_string_begin
    sta::report_path_end $path_end
    set text [sta::redirect_string_end]
    set in_data 0
    set previous_instance ""
    set net ""
    set best ""
    foreach line [split $text \n] {
        if {!$in_data} {
            if {[regexp {^\s+Delay\s+Time\s+Description} $line]} { set in_data 1 }
            continue
        }
        if {[regexp {^-+$} $line]} continue
        if {[regexp {^\s+-?[0-9.]+\s+data arrival time$} $line]} { return $best }
        if {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+\s+(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock source latency|input external delay)$} $line]} continue
        if {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+input external delay$} $line]} continue
        if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} continue
        if {![regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+) \((\S+)\)$} $line -> delay pin cell]} {
            error "unparsed line in the path report: $line"
        }
        set instance [expr {$cell in {in out} ? "" : [file dirname $pin]}]
        if {$cell eq "in"} {
            set stage [list $delay "input port $pin"]
        } elseif {$instance ne "" && $instance eq $previous_instance} {
            set stage [list $delay "$cell $instance"]
        } elseif {$previous_instance eq "" && $net eq ""} {
            # The launching clock pin has no stage of its own
            set stage {}
        } else {
            set stage [list $delay "net $net"]
        }
        set previous_instance $instance
        if {[llength $stage] && ($best eq "" || [lindex $stage 0] > [lindex $best 0])} { set best $stage }
    }
    error "no data arrival time in the path report"
}

# Time both sides over every endpoint
sta::set_report_path_format full
sta::set_report_path_fields 1 0 1 0 0 0 0 0
sta::set_report_path_digits 4
sta::set_report_path_no_split 1
set results [dict create]
foreach {side label} {max setup min hold} {
    puts "worst_paths: timing $label over every endpoint"
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000]
    if {![llength $ends]} { flow_fail "worst_paths: no $label endpoints" }

    # Keep the worst path of each endpoint
    set by_pin [dict create]
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $by_pin $pin] || $slack < [lindex [dict get $by_pin $pin] 0]} {
            dict set by_pin $pin [list $slack $end]
        }
    }
    set ranked [lsort -real -index 1 [lmap {pin item} $by_pin { list $pin [lindex $item 0] [lindex $item 1] }]]
    set slacks [lmap item $ranked { lindex $item 1 }]
    if {abs([lindex $slacks 0] - $worst) > 1e-6} {
        problem "$label: the worst endpoint has [lindex $slacks 0] ns and the timer's worst slack is $worst ns"
    }

    # Describe the ten worst paths
    set paths {}
    foreach item [lrange $ranked 0 9] {
        lassign $item pin slack end
        if {[catch { dominant_stage $end } stage]} { flow_fail "worst_paths: $label path to $pin: $stage" }
        if {$stage eq ""} { flow_fail "worst_paths: $label path to $pin has no data path stage" }
        lappend paths [list $slack [$end check_role] [get_full_name [get_property $end startpoint]] $pin {*}$stage]
    }

    # Compare with sign-off
    set signoff [dict get $signoff_worst $side]
    set signoff_pins [dict get $signoff_slacks $side]
    set difference [expr {$worst - $signoff}]
    if {abs($difference) > $tolerance} {
        problem [format "%s: worst slack %.6f ns, sign-off %.6f ns, %+.6f ns apart (tolerance %s ns)" \
            $label $worst $signoff $difference $tolerance]
    }
    set largest 0.0
    dict for {pin item} $by_pin {
        if {![dict exists $signoff_pins $pin]} {
            problem "$label: endpoint $pin is not in sign-off's table"
            continue
        }
        set largest [expr {max($largest, abs([lindex $item 0] - [dict get $signoff_pins $pin]))}]
    }
    if {[dict size $by_pin] != [dict size $signoff_pins]} {
        problem "$label: [dict size $by_pin] endpoints, sign-off [dict size $signoff_pins]"
    }
    if {$largest > $tolerance} {
        problem [format "%s: an endpoint's slack is %.6f ns from sign-off's (tolerance %s ns)" $label $largest $tolerance]
    }
    set counts {}
    foreach limit {0.050 0.100} {
        lappend counts [count_below $slacks $limit] [count_below [dict values $signoff_pins] $limit]
    }
    dict set results $label [list $worst $signoff $difference $largest [dict size $by_pin] $counts $paths]
}

# Tabulate both sides
set lines [list \
    "Worst paths, mode $mode, corner $corner" \
    "" \
    "Database:    $odb" \
    "Parasitics:  $spef (C_UNIT $capacitance_unit)" \
    "Constraints: $sdc, clocks propagated, on-chip variation, recovery and removal checks" \
    "Libraries:   [join [lmap lib $libs {file tail $lib}] {, }]" \
    "Sign-off:    $signoff_table" \
    "" \
    [format "%-5s  %9s  %8s  %11s  %13s  %8s  %10s  %9s  %10s" \
        side endpoints "worst ns" "sign-off ns" "largest diff" "<= 50 ps" "(sign-off)" "<= 100 ps" "(sign-off)"]]
dict for {label result} $results {
    lassign $result worst signoff difference largest endpoints counts
    lappend lines [format "%-5s  %9d  %8.4f  %11.4f  %13.6f  %8d  %10d  %9d  %10d" \
        $label $endpoints $worst $signoff $largest {*}$counts]
}
lappend lines "" \
    "Setup counts every late check (setup, recovery, output), hold every early one. The largest difference is" \
    "the largest one over all endpoints from sign-off's slack, in ns. The stage is the largest delay increment" \
    "of the data path, a cell arc or a net, in ns with the derates of the constraints."
dict for {label result} $results {
    set paths [lindex $result 6]
    set start_width [tcl::mathfunc::max 11 {*}[lmap path $paths { string length [lindex $path 2] }]]
    set end_width [tcl::mathfunc::max 9 {*}[lmap path $paths { string length [lindex $path 3] }]]
    set header [format "%2s  %9s  %-13s  %-*s  %-*s  %8s  %s" \
        # "slack ns" check $start_width "start point" $end_width "end point" "stage ns" stage]
    lappend lines "" "Ten worst $label paths" "" $header [string repeat - [string length $header]]
    set rank 0
    foreach path $paths {
        lassign $path slack role start end delay stage
        lappend lines [format "%2d  %9.4f  %-13s  %-*s  %-*s  %8.4f  %s" \
            [incr rank] $slack $role $start_width $start $end_width $end $delay $stage]
    }
}
lappend lines ""
foreach message $problems { lappend lines "FAIL: $message" }
set figures [format "setup %.6f ns (sign-off %.6f), hold %.6f ns (sign-off %.6f), tolerance %s ns" \
    {*}[lrange [dict get $results setup] 0 1] {*}[lrange [dict get $results hold] 0 1] $tolerance]
if {$failures} {
    lappend lines "worst_paths: FAIL $mode $corner ($failures [expr {$failures == 1 ? "problem" : "problems"}]), $figures"
} else {
    lappend lines "worst_paths: PASS $mode $corner, $figures"
}

# Print the tables and keep them as a report
puts [join $lines \n]
file mkdir [file dirname $::env(REPORT_FILE)]
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "worst_paths: report in $::env(REPORT_FILE)"
if {$failures} { exit 1 }
