#!/usr/bin/env tclsh
# Setup slack by stage

if {[llength $argv] != 1} {
    puts stderr "usage: stage_timing.tcl BUILD"
    exit 2
}
set build [lindex $argv 0]
set logs $build/flow/logs/ihp-sg13g2/acc/base
set problems 0

proc read_log {file} {
    if {![file exists $file]} {
        puts stderr "stage_timing: no $file"
        incr ::problems
        return ""
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Rows of the repair tables: the first one of the first table and the final one of the last
proc repair_rows {text} {
    set first ""
    set final ""
    foreach line [split $text \n] {
        set fields [lmap field [split $line |] {string trim $field}]
        if {[llength $fields] != 12} continue
        if {$first eq "" && [regexp {^0\*?$} [lindex $fields 0]]} { set first $fields }
        if {[lindex $fields 0] eq "final"} { set final $fields }
    }
    return [list $first $final]
}

set rows {}
proc row {stage source wns count} {
    lappend ::rows [list $stage $source $wns $count]
}

# Placement, from make place-report
set text [read_log $logs/placed_timing.log]
if {[regexp {placed_timing: corner slow setup wns (\S+)} $text -> wns] &&
    [regexp {placed_timing: (\d+) setup and} $text -> count]} {
    row placement "placement estimates" $wns $count
} elseif {$text ne ""} {
    puts stderr "stage_timing: no slow setup figures in placed_timing.log"
    incr problems
}

# Clock tree and global route, from the flow's repair tables
foreach {stage stem source} {tree 4_1_cts "placement estimates, propagated clock" "global route" 5_1_grt "global route estimates"} {
    set text [read_log $logs/$stem.log]
    if {$text eq ""} continue
    lassign [repair_rows $text] first final
    if {$first eq "" || $final eq ""} {
        puts stderr "stage_timing: no repair table in $stem.log"
        incr problems
        continue
    }
    row "$stage, before repair" $source [lindex $first 7] [lindex $first 10]
    row "$stage, after repair" $source [lindex $final 7] [lindex $final 10]
}

# Route ECO, from its session's summaries on its own extraction
set text [read_log $logs/5_2_route_eco_session.log]
if {$text ne ""} {
    set befores [regexp -all -inline {ECO before: slow setup wns (\S+)} $text]
    set afters [regexp -all -inline {ECO after: slow setup wns (\S+)} $text]
    set before_counts [regexp -all -inline {ECO before: (\d+) setup and} $text]
    set after_counts [regexp -all -inline {ECO after: (\d+) setup and} $text]
    if {![llength $befores] || ![llength $afters]} {
        puts stderr "stage_timing: no ECO summaries in 5_2_route_eco_session.log"
        incr problems
    } else {
        set count [expr {[llength $before_counts] ? [lindex $before_counts 1] : "not printed"}]
        row "route, before the ECO" "extraction" [lindex $befores 1] $count
        set count [expr {[llength $after_counts] ? [lindex $after_counts end] : "not printed"}]
        row "route, after the ECO" "extraction" [lindex $afters end] $count
    }
}

# Sign-off
set report $build/signoff/acc/report.json
set text [read_log $report]
if {[regexp {"setup_slack_ns":\s*([-0-9.e]+)} $text -> wns]} {
    row "sign-off" "sign-off extraction" [format %.3f $wns] [expr {$wns < 0 ? "failing" : 0}]
} elseif {$text ne ""} {
    puts stderr "stage_timing: no setup_slack_ns in $report"
    incr problems
}

puts [format "%-26s  %-38s  %9s  %s" stage source "WNS (ns)" "failing endpoints"]
foreach row $rows {
    puts [format "%-26s  %-38s  %9s  %s" {*}$row]
}
exit [expr {$problems ? 1 : 0}]
