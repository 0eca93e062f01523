# Design-rule check of the routed database, with a reroute of the signal nets at each marker
#
# The detailed router checks only the places it routes. Where the flow copies a trunk route back after a
# route (flow_trunk_restore), a signal net that took the trunk's room meanwhile stays there unchecked
# (run release-7: four shorts and 21 spacing misses at sign-off, after a router count of 0). This check
# runs the router's checker over the whole block, drops the wires of the signal nets at each marker,
# routes them again around the fixed trunks, and stops the flow if a marker is left.

# Markers of the router's checker, each as {type layer {x1 y1 x2 y2} nets sources}, box in database units
# A line the parser does not know stops the flow.
proc flow_drc_markers {report args} {
    file delete $report
    flow_run "design-rule check" { drt::check_drc -output_file $report {*}$args }
    if {![file exists $report]} { flow_fail "the design-rule check wrote no $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers {}
    set type ""
    set nets {}
    set sources {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:\s*(.+)$} $line -> type]} {
            set nets {}
            continue
        }
        if {[regexp {^srcs:\s*(.*)$} $line -> text]} {
            # Split by hand: net names hold backslashes, which a Tcl list would read as escapes
            set sources [lsort -unique [regexp -all -inline {\S+} $text]]
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
            }
            continue
        }
        if {[regexp {^bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer (\S+)$} \
                $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} { flow_fail "marker without a type in $report: $line" }
            lappend markers [list $type $layer [lmap value [list $x1 $y1 $x2 $y2] {flow_dbu $value}] [lsort -unique $nets] \
                $sources]
            set type ""
            set sources {}
            continue
        }
        if {[string match "congestion information:*" $line] || [string match "comment:*" $line]} continue
        flow_fail "unparsed line in $report: $line"
    }
    if {$type ne ""} { flow_fail "marker $type without a box in $report" }
    return $markers
}

# Check the whole block, and route the signal nets at the markers again
# A marker between two nets, or between a net and a cell or supply, is acted on. A marker with no signal
# net to route again (two trunks, a trunk and a cell, a supply) stops the flow at once; one left after
# the last round stops it too. A marker on one net alone is counted and left to sign-off: after the main
# route of run release-8 the checker found 65, each a spacing of 0.04 to 0.2 um within one trunk's own
# Metal4 shapes, and no marker between nets.
proc flow_route_clean {label stem route_args} {
    set block [ord::get_db_block]
    for {set round 0} {1} {incr round} {
        set report $::env(REPORTS_DIR)/${stem}_$round.rpt
        set all [flow_drc_markers $report]
        set markers {}
        set own 0
        foreach marker $all {
            set sources [lindex $marker 4]
            if {[llength $sources] == 1 && [string match net:* [lindex $sources 0]]} {
                incr own
            } else {
                lappend markers $marker
            }
        }
        puts "$label: design-rule check round $round, [llength $markers] markers between nets or with a cell,\
            $own within one net, report $report"
        if {![llength $markers]} return
        foreach marker [lrange $markers 0 19] {
            lassign $marker type layer box nets
            puts [format "%s:   %s on %s at (%.2f, %.2f) um: %s" $label $type $layer [flow_um [lindex $box 0]] \
                [flow_um [lindex $box 1]] [string map {\\ {}} [join $nets {, }]]]
        }
        if {$round >= $::env(ROUTE_CLEAN_ROUNDS)} {
            flow_fail "$label: [llength $markers] design-rule markers left after $round rounds of rerouting, see $report"
        }
        set dropped [dict create]
        foreach marker $markers {
            lassign $marker type layer box nets
            set routable 0
            foreach name $nets {
                set net [$block findNet $name]
                if {$net eq "NULL"} { flow_fail "$label: no net $name of a marker in $report" }
                if {[$net isSpecial] || [info exists ::flow_trunk_signatures($name)]} continue
                if {[$net getSigType] in {POWER GROUND}} continue
                dict set dropped $net 1
                set routable 1
            }
            if {!$routable} {
                flow_fail [format "%s: %s on %s at (%.2f, %.2f) um has no signal net to route again: %s" $label \
                    $type $layer [flow_um [lindex $box 0]] [flow_um [lindex $box 1]] [join $nets {, }]]
            }
        }
        foreach net [dict keys $dropped] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "$label: wires of [dict size $dropped] signal nets dropped: [string map {\\ {}} \
            [join [lmap net [lrange [dict keys $dropped] 0 19] {$net getName}] {, }]]"
        detailed_route {*}$route_args
        if {[array exists ::flow_trunk_signatures]} { flow_trunk_check "$label, reroute $round" }
    }
}
