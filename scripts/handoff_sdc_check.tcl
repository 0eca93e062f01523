# Read-back of the hand-off constraints in OpenSTA, with the sign-off tool hidden (scripts/hidden_sta.sh)
# HANDOFF_SDC_STEP=hidden reads the project's own constraints/acc_func.sdc, which must fail on the sign-off
# tool's missing helper: so the session cannot reach it. HANDOFF_SDC_STEP=read reads the hand-off netlist,
# the corner's hand-off SPEF and constraints/acc_MODE_CORNER.sdc from the hand-off folder alone, and holds
# every port's setup and hold slack, and every endpoint's, to those of the session that wrote the file with
# the project's constraints (scripts/handoff_sdc.tcl), and to sign-off's own (timing/MODE/CORNER/sta.tsv)
# when sign-off has timed this layout. The slacks must be equal to the six decimals (ns, 1 fs) that sign-off's
# sta.tsv gives.

set here [pwd]
source [file join $here scripts/handoff_sdc_slack.tcl]

proc fail {message} {
    puts "handoff_sdc_check: FAIL: $message"
    exit 1
}

# Facts with the endpoints that handoff_same_paths found given the other session's slack, which is then also
# the worst slack of the paths from or to the endpoint's port
proc handoff_take {facts retimed} {
    dict for {key pair} $retimed {
        lassign $pair - slack
        dict set facts ends $key [list $slack]
        lassign [split $key |] side role pin
        if {[dict exists $facts outputs $side|$pin] && $slack < [dict get $facts outputs $side|$pin]} {
            dict set facts outputs $side|$pin $slack
        }
    }
    return $facts
}

set handoff $::env(HANDOFF)
set work $::env(HANDOFF_SDC_WORK)
set step $::env(HANDOFF_SDC_STEP)
set corner $::env(HANDOFF_CORNER)
set helper /opt/signoff/sdc.tcl
if {[file exists $helper]} { fail "$helper can be read in this session; run it through scripts/hidden_sta.sh" }

set variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($variable)]} { fail "no $variable for corner $corner" }
set libraries $::env($variable)

proc link_handoff {libraries handoff} {
    foreach lib $libraries { read_liberty $lib }
    read_verilog [file join $handoff acc.v]
    link_design acc
}

# The project's own constraints must fail here, and on the helper they source
if {$step eq "hidden"} {
    link_handoff $libraries $handoff
    set original constraints/acc_func.sdc
    if {![catch { read_sdc $original } message]} { fail "$original was read without $helper: nothing is hidden" }
    if {[string first $helper $message] < 0} { fail "$original failed on something other than $helper: $message" }
    puts "handoff_sdc_check: [file join $here $original] fails in this session as it must: $message"
    puts "handoff_sdc_check: hidden PASS"
    exit 0
}

# Read the hand-off alone, from its folder
set mode $::env(HANDOFF_MODE)
set name acc_${mode}_$corner
set sdc constraints/$name.sdc
cd $handoff
foreach file [list acc.v acc_$corner.spef $sdc] {
    if {![file exists $file]} { fail "no [file join $handoff $file]" }
}
set channel [open $sdc]
set text [read $channel]
close $channel
set problems [handoff_sdc_lint $text]
if {[llength $problems]} { fail "$sdc: [join $problems {; }]" }

link_handoff $libraries .
read_spef acc_$corner.spef
set report [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} { fail "no annotation count" }
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set said [sta::redirect_string_end]
if {$failed} { fail "$sdc: $message" }
if {[regexp -line {^(Warning|Error).*$} $said line]} { fail "$sdc: $line" }
if {[llength [all_clocks]] != 2} { fail "$sdc gives [llength [all_clocks]] clocks, not 2" }
foreach setting {sta_recovery_removal_checks_enabled sta_gated_clock_checks_enabled sta_crpr_enabled} {
    if {[set ::$setting] != 1} { fail "$setting is [set ::$setting]; sign-off times with it on" }
}
cd $here
puts "handoff_sdc_check: $mode $corner: read $sdc ([string length $text] bytes, plain SDC) with acc.v and\
    acc_$corner.spef ($unannotated drivers without parasitics), [llength $libraries] libraries of the kit"

# Facts of this session against the writer's
set facts [file join $work handoff_$name.tsv]
handoff_slack_facts $facts
set mine [handoff_slack_read $facts]
set reference [handoff_slack_read [file join $work reference_${mode}_$corner.tsv]]
set ports [dict get $mine ports]
set retimed [handoff_same_paths $mine $reference]
set differences [handoff_slack_compare [handoff_take $mine $retimed] $reference {ports ends} hand-off project]

# ... and against sign-off's, when its timing was of this layout
set timing [lindex [glob -nocomplain -type d [file join $::env(HANDOFF_SDC_SIGNOFF) timing $mode ${corner}_*]] 0]
set signoff_tsv [file join $timing sta.tsv]
set report_json [file join $::env(HANDOFF_SDC_SIGNOFF) report.json]
set signoff ""
if {$timing ne "" && [file exists $signoff_tsv] && [file exists $report_json]} {
    set channel [open $report_json]
    set json [read $channel]
    close $channel
    set odb [string map [list $here/ ""] $::env(CHECK_ODB)]
    set sum [lindex [exec sha256sum $::env(CHECK_ODB)] 0]
    if {[regexp "\"[string map {. \\.} $odb]\": \"$sum\"" $json]} {
        set signoff [handoff_slack_read $signoff_tsv]
        set retimed_signoff [handoff_same_paths $mine $signoff]
        lappend differences {*}[handoff_slack_compare [handoff_take $mine $retimed_signoff] $signoff {ends starts outputs} \
            hand-off sign-off]
        set retimed [dict merge $retimed $retimed_signoff]
    }
}
if {$signoff eq ""} {
    puts "handoff_sdc_check: $mode $corner: sign-off has not timed this layout; compared with the project's constraints only"
}

# Every port's slacks: hand-off SDC, project SDC, and sign-off's. Sign-off's sta.tsv gives each endpoint's
# worst path: at an output that is the port's slack, which must be equal; at an input it is the worst of the
# endpoints whose worst path starts there, which can only be larger, and is equal where the port's worst path
# is also its endpoint's.
set table [open [file join $work ports_$name.txt] w]
puts $table "# Port slack (ns), $mode mode, $corner corner: hand-off SDC read alone in OpenSTA / project SDC in OpenROAD /\
    sign-off's sta.tsv (- where no endpoint's worst path ends or starts at the port)"
puts $table [format "%-14s %-6s  %-34s  %-34s" port dir setup hold]
set worst [dict create]
set agree 0
set listed 0
dict for {port fields} $ports {
    lassign $fields direction setup hold
    set row [format "%-14s %-6s" $port $direction]
    foreach side {max min} value [list $setup $hold] column {1 2} {
        set theirs -
        if {$signoff ne ""} {
            set kind [expr {$direction eq "output" ? "outputs" : "starts"}]
            if {[dict exists $signoff $kind $side|$port]} { set theirs [dict get $signoff $kind $side|$port] }
        }
        if {$theirs ne "-" && [string is double -strict $value]} {
            incr listed
            if {$theirs eq $value} {
                incr agree
            } elseif {$direction eq "output" || $theirs < $value} {
                lappend differences "port $side|$port: hand-off $value, sign-off's sta.tsv $theirs"
            }
        }
        set project -
        if {[dict exists $reference ports $port]} { set project [lindex [dict get $reference ports $port] $column] }
        append row [format "  %-34s" "$value / $project / $theirs"]
        if {[string is double -strict $value] && (![dict exists $worst $side] || $value < [lindex [dict get $worst $side] 0])} {
            dict set worst $side [list $value $port]
        }
    }
    puts $table $row
}
close $table

set compared [expr {$signoff eq "" ? "the project's constraints" : "the project's constraints and sign-off"}]
if {[llength $differences]} {
    foreach line [lrange $differences 0 19] { puts "handoff_sdc_check: differs: $line" }
    fail "$mode $corner: [llength $differences] slacks differ from $compared"
}
set ends [dict size [dict get $mine ends]]
set port_ends [expr {[dict size [dict get $mine outputs]] + [dict size [dict get $mine starts]]}]
puts "handoff_sdc_check: $mode $corner: [dict size $ports] port slacks, setup and hold, equal to $compared's;\
    worst setup [join [dict get $worst max] { ns at }], hold [join [dict get $worst min] { ns at }]"
puts "handoff_sdc_check: $mode $corner: $ends endpoint slacks equal, $port_ends of them on port paths"
dict for {key pair} $retimed {
    lassign $pair slacks slack
    puts "handoff_sdc_check: $mode $corner: $key: worst path here [join $slacks], the other session's worst path timed\
        here $slack, equal to its slack there"
}
if {$signoff ne ""} {
    puts "handoff_sdc_check: $mode $corner: sign-off's sta.tsv names $listed of the port slacks, $agree of them equal (the rest\
        at inputs whose worst path is not their endpoint's worst)"
}
puts "handoff_sdc_check: $mode $corner PASS"
