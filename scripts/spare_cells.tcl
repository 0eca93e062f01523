# Spare cell check

source flow/util.tcl

foreach variable {CHECK_ODB SPARE_CREATED SPARE_PLACED REPORT_FILE SPARE_TIE_CELL SPARE_CELLS MACRO_HALO} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { flow_fail "spare_cells: $variable is not set" }
}
set problems 0
proc problem {message} {
    puts "spare_cells: FAIL: $message"
    incr ::problems
}

# Read the two listings written by the flow
proc read_listing {file columns} {
    if {![file exists $file]} { flow_fail "spare_cells: no listing $file" }
    set channel [open $file]
    set rows {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || $line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != $columns} { flow_fail "spare_cells: cannot parse '$line' in $file" }
        lappend rows $fields
    }
    close $channel
    return $rows
}
set created {}
foreach row [read_listing $::env(SPARE_CREATED) 3] {
    lassign $row name cluster cell
    dict set created $name [list $cluster $cell]
}
set placed {}
foreach row [read_listing $::env(SPARE_PLACED) 6] {
    lassign $row name cell x y orientation status
    dict set placed $name [list $cell $x $y $orientation]
}
puts "spare_cells: [dict size $created] spares created after global placement, [dict size $placed] listed after detailed placement"
if {![dict size $created]} { flow_fail "spare_cells: the flow created no spare cells" }
foreach name [dict keys $created] {
    if {![dict exists $placed $name]} {
        problem "$name was created but is not in the placed listing"
    } elseif {[lindex [dict get $placed $name] 0] ne [lindex [dict get $created $name] 1]} {
        problem "$name was created as [lindex [dict get $created $name] 1] but placed as [lindex [dict get $placed $name] 0]"
    }
}
foreach name [dict keys $placed] {
    if {![dict exists $created $name]} { problem "$name is in the placed listing but was never created" }
}

# Load the final layout
set odb $::env(CHECK_ODB)
if {![file exists $odb]} { set odb [file join $::env(RESULTS_DIR) $odb] }
if {![file exists $odb]} { flow_fail "spare_cells: no database $::env(CHECK_ODB)" }
puts "spare_cells: reading $odb"
flow_run "read_db" { read_db $odb }
set block [ord::get_db_block]

# Move one spare and give another an open input, which must fail
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)} {
    set names [lsort [dict keys $placed]]
    set moved [$block findInst [lindex $names 0]]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + 480}] $y
    $moved setPlacementStatus FIRM
    set opened [$block findInst [lindex $names 1]]
    $opened setDoNotTouch 0
    foreach iterm [$opened getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
            $opened setDoNotTouch 1
            break
        }
    }
    puts "spare_cells: spoiled, moved [$moved getName] one site and opened an input of [$opened getName]"
}

# Hold every spare to its listing and its ties
set tie_cell $::env(SPARE_TIE_CELL)
set found {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set found [$inst getName] $inst }
}
puts "spare_cells: [dict size $found] spare cells in the final layout"
foreach name [dict keys $found] {
    if {![dict exists $placed $name]} { problem "$name is in the layout but in no listing" }
}
set checked 0
dict for {name entry} $placed {
    lassign $entry cell x y orientation
    if {![dict exists $found $name]} {
        problem "$name ($cell) is missing from the final layout"
        continue
    }
    set inst [dict get $found $name]
    set master [[$inst getMaster] getName]
    if {$master ne $cell} { problem "$name is $master, placed as $cell" }
    lassign [$inst getLocation] final_x final_y
    if {$final_x != $x || $final_y != $y || [$inst getOrient] ne $orientation} {
        problem "$name moved from ($x, $y) $orientation to ($final_x, $final_y) [$inst getOrient]"
    }
    set tie [expr {$master eq $tie_cell}]
    set sequential [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
    if {!$sequential && ![$inst isDoNotTouch]} { problem "$name is not do-not-touch" }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} { problem "$name/[$mterm getName] has no supply" }
            continue
        }
        set net [$iterm getNet]
        set pin "$name/[$mterm getName]"
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                problem "$pin is open"
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_cell ||
                ![string match spare_* [[$driver getInst] getName]]} {
                problem "$pin is on [flow_name $net], which no spare tie cell drives"
            }
        } elseif {$tie} {
            if {$net eq "NULL"} {
                problem "$pin drives nothing"
                continue
            }
            foreach load [$net getITerms] {
                if {![string match spare_* [[$load getInst] getName]]} {
                    problem "$pin drives [flow_name [$load getInst]], which is not a spare"
                }
            }
            if {[llength [$net getBTerms]]} { problem "$pin drives a port" }
        } elseif {$net ne "NULL"} {
            problem "$pin drives [flow_name $net]"
        }
    }
    incr checked
}
puts "spare_cells: $checked spares held to their listing, ties and open outputs"

# Count the spares by cluster and cell
set types {}
foreach {cell count} $::env(SPARE_CELLS) { lappend types $cell }
set counts {}
set positions {}
dict for {name entry} $created {
    lassign $entry cluster cell
    dict incr counts "$cluster $cell"
    dict incr counts "total $cell"
    if {[dict exists $found $name]} {
        set box [[dict get $found $name] getBBox]
        dict lappend positions $cell [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set clusters [lsort -unique [lmap {name entry} $created {lindex $entry 0}]]

# Measure the distance from every row site to the nearest spare of each cell
# Each row is swept twice, forward and back, so every site gets its exact Manhattan distance to the
# nearest spare centre (a one-dimensional distance transform). Sites in an SRAM's halo are left out.
set halo [flow_dbu $::env(MACRO_HALO)]
set blocked {}
foreach inst [flow_macros] {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set rows {}
set sites 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set open {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {[$box xMin] + $index * $site_width + $site_width / 2}]
        set inside 0
        foreach area $blocked {
            lassign $area x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend open $index
            incr sites
        }
    }
    lappend rows [list [$box xMin] $y $site_width $count $open]
}
puts "spare_cells: $sites row sites outside the SRAMs and their halos"
set distances {}
foreach cell $types {
    if {![dict exists $positions $cell]} {
        problem "no $cell spare in the final layout"
        continue
    }
    set points [dict get $positions $cell]
    set worst 0
    set worst_site {}
    foreach row $rows {
        lassign $row x0 y site_width count open
        set far [expr {1 << 40}]
        set distance [lrepeat $count $far]
        foreach point $points {
            lassign $point px py
            set index [expr {min(max(($px - $x0) / $site_width, 0), $count - 1)}]
            set value [expr {abs($y - $py) + abs($px - ($x0 + $index * $site_width + $site_width / 2))}]
            if {$value < [lindex $distance $index]} { lset distance $index $value }
        }
        for {set index 1} {$index < $count} {incr index} {
            set value [expr {[lindex $distance [expr {$index - 1}]] + $site_width}]
            if {$value < [lindex $distance $index]} { lset distance $index $value }
        }
        for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
            set value [expr {[lindex $distance [expr {$index + 1}]] + $site_width}]
            if {$value < [lindex $distance $index]} { lset distance $index $value }
        }
        foreach index $open {
            if {[lindex $distance $index] > $worst} {
                set worst [lindex $distance $index]
                set worst_site [list [expr {$x0 + $index * $site_width + $site_width / 2}] $y]
            }
        }
    }
    dict set distances $cell [list $worst {*}$worst_site]
    puts [format "spare_cells: %-16s largest distance %.1f um, at (%.1f, %.1f)" $cell [flow_um $worst] \
        [flow_um [lindex $worst_site 0]] [flow_um [lindex $worst_site 1]]]
}

# Write the report
set channel [open $::env(REPORT_FILE) w]
puts $channel "Spare cells of the final layout, by cluster and cell"
puts $channel "Database: $odb"
puts $channel ""
set header [format "%-16s" cluster]
foreach cell $types { append header [format " %6s" [string map {sg13g2_ {}} $cell]] }
append header [format " %6s" $tie_cell]
puts $channel [string map {sg13g2_ {}} $header]
foreach cluster [concat $clusters total] {
    set line [format "%-16s" $cluster]
    foreach cell [concat $types $tie_cell] {
        append line [format " %6d" [expr {[dict exists $counts "$cluster $cell"] ? [dict get $counts "$cluster $cell"] : 0}]]
    }
    puts $channel $line
}
puts $channel ""
puts $channel "Largest Manhattan distance from a row site to the nearest spare of each cell, in um"
puts $channel "(every row site outside the SRAMs and their halos, to the centre of the spare cell)"
foreach cell $types {
    if {![dict exists $distances $cell]} continue
    lassign [dict get $distances $cell] worst x y
    puts $channel [format "%-16s %7.1f   at (%.1f, %.1f)" $cell [flow_um $worst] [flow_um $x] [flow_um $y]]
}
puts $channel ""
if {$problems} {
    puts $channel "spare_cells: FAIL, $problems problems"
} else {
    puts $channel "spare_cells: PASS, [dict size $created] spares in [llength $clusters] clusters unchanged since placement"
}
close $channel
puts "spare_cells: report in $::env(REPORT_FILE)"

if {$problems} {
    puts "spare_cells: FAIL, $problems problems"
    exit 1
}
puts "spare_cells: PASS"
