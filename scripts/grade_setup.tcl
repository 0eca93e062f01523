#!/usr/bin/env tclsh
# Grade set-up

proc fail {message} {
    puts stderr "grade_setup: FAIL: $message"
    exit 1
}

# Read options
set kit [file join [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref sg13g2_stdcell]
array set option [list \
    -liberty [file join $kit lib sg13g2_stdcell_slow_1p08V_125C.lib] \
    -tech_lef [file join $kit lef sg13g2_tech.lef] \
    -output constraints/grade.tcl \
    -variation 0.05 \
    -ageing 0.08 \
    -early_derate 0.95 \
    -net_late_derate 1.05 \
    -net_early_derate 0.95 \
    -max_transition 1.0 \
    -clock_transition 0.4 \
    -trunk_layers {Metal4 Metal5} \
    -trunk_factor 2 \
    -check 0]
foreach {name value} $argv {
    if {![info exists option($name)]} {
        fail "unknown option $name (known: [lsort [array names option]])"
    }
    set option($name) $value
}
foreach name {-variation -ageing -early_derate -net_late_derate -net_early_derate -max_transition -clock_transition -trunk_factor} {
    if {![string is double -strict $option($name)]} {
        fail "$name must be a number, not '$option($name)'"
    }
}

# Read the Liberty default max transition
puts "grade_setup: reading $option(-liberty)"
if {[catch {open $option(-liberty)} channel]} {
    fail "cannot read the Liberty file: $channel"
}
set kit_transition ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> kit_transition]} break
}
close $channel
if {$kit_transition eq ""} {
    fail "no default_max_transition in $option(-liberty)"
}

# Read minimum width and spacing of the trunk layers
puts "grade_setup: reading $option(-tech_lef)"
if {[catch {open $option(-tech_lef)} channel]} {
    fail "cannot read the technology LEF: $channel"
}
set layer ""
set table ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set table ""
    } elseif {$layer ni $option(-trunk_layers)} {
        continue
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value] && $table eq ""} {
        set kit_width($layer) $value
    } elseif {[regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> value]} {
        lappend kit_spacing($layer) 0 $value
    } elseif {[regexp {^\s*SPACINGTABLE} $line]} {
        set table open
    } elseif {$table ne "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s+([0-9. ]+)} $line -> row_width values]} {
        # Keep the widest spacing of each width row, which holds for long parallel runs
        set widest 0
        foreach value $values { if {$value > $widest} { set widest $value } }
        lappend kit_spacing($layer) $row_width $widest
        if {[string match "*;*" $line]} { set table "" }
    }
}
close $channel

# Size the clock trunks
set trunk_rules {}
foreach layer $option(-trunk_layers) {
    if {![info exists kit_width($layer)] || ![info exists kit_spacing($layer)]} {
        fail "no minimum width or spacing for $layer in $option(-tech_lef)"
    }
    set minimum_spacing [lindex $kit_spacing($layer) 1]
    set width [format %.3f [expr {$option(-trunk_factor) * $kit_width($layer)}]]
    set spacing [format %.3f [expr {$option(-trunk_factor) * $minimum_spacing}]]
    set required 0
    foreach {row_width value} $kit_spacing($layer) {
        if {$width + 1e-9 >= $row_width} { set required $value }
    }
    puts "grade_setup: $layer minimum width $kit_width($layer), spacing $minimum_spacing; trunk $width wide, $spacing apart (kit needs $required at that width)"
    if {$width + 1e-9 < $kit_width($layer)} {
        fail "$layer trunk width $width is below the kit's minimum $kit_width($layer)"
    }
    if {$spacing + 1e-9 < $required} {
        fail "$layer trunk spacing $spacing is below the kit's $required for a $width um wire"
    }
    lappend trunk_rules $layer [list $width $spacing]
}

# Derive the derates
set late_derate [format %.3f [expr {(1.0 + $option(-variation)) * (1.0 + $option(-ageing))}]]
set early_derate [format %.3f $option(-early_derate)]
set net_late_derate [format %.3f $option(-net_late_derate)]
set net_early_derate [format %.3f $option(-net_early_derate)]
puts "grade_setup: cell derates $late_derate late, $early_derate early; net derates $net_late_derate late, $net_early_derate early"

# Hold the derates to the grade's floors
# The kit ships no derates, so the base is 5% each way on cells and nets. One late derate serves every
# cell, clock cells included, so it must meet the hold floor for clock cells and the higher setup floor.
# The lower floor is checked first, so that each one has inputs on which it alone fails.
set hold_floor [format %.3f [expr {1.05 * 1.04}]]
set setup_floor [format %.3f [expr {1.05 * 1.08}]]
if {$late_derate < $hold_floor} {
    fail "late derate $late_derate on clock cells is below $hold_floor, the 4% hold rule for clock cells"
}
if {$late_derate < $setup_floor} {
    fail "late cell derate $late_derate is below $setup_floor, the 8% ageing rule for setup"
}
if {$early_derate > 0.95} { fail "early cell derate $early_derate is above 0.95" }
if {$net_late_derate < 1.05} { fail "late net derate $net_late_derate is below 1.05" }
if {$net_early_derate > 0.95} { fail "early net derate $net_early_derate is above 0.95" }

# Hold the transition limits to the kit
set max_transition [format %.3f $option(-max_transition)]
set clock_transition [format %.3f $option(-clock_transition)]
puts "grade_setup: kit default max transition $kit_transition ns; data $max_transition ns, clocks $clock_transition ns"
if {$max_transition > $kit_transition} {
    fail "max transition $max_transition ns is looser than the kit's $kit_transition ns"
}
if {$clock_transition > $max_transition} {
    fail "clock transition $clock_transition ns is looser than the data limit $max_transition ns"
}

# Write the grade
set text "# Generated by scripts/grade_setup.tcl from the IHP SG13G2 kit's Liberty and technology LEF; do not edit\n\n"
append text "# Derate cells for variation and ageing, nets for extraction\n"
append text "set_timing_derate -late -cell_delay $late_derate\n"
append text "set_timing_derate -early -cell_delay $early_derate\n"
append text "set_timing_derate -late -net_delay $net_late_derate\n"
append text "set_timing_derate -early -net_delay $net_early_derate\n\n"
append text "# Limit transitions on data and clocks\n"
append text "set_max_transition $max_transition \[current_design\]\n"
append text "set_max_transition $clock_transition -clock_path \[all_clocks\]\n\n"
append text "# Set the clock trunk rule (layer, width and spacing in um)\n"
append text "set ::grade_clock_trunk [list $trunk_rules]\n"

if {$option(-check)} {
    if {[catch {open $option(-output)} channel]} {
        fail "cannot read $option(-output): $channel"
    }
    set old [read $channel]
    close $channel
    if {$old ne $text} {
        fail "$option(-output) differs from what the kit gives; run scripts/grade_setup.tcl again"
    }
    puts "grade_setup: $option(-output) is up to date"
    exit 0
}

set channel [open $option(-output) w]
puts -nonewline $channel $text
close $channel
puts "grade_setup: wrote $option(-output)"
