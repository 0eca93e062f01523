# Spare cells

source [file join [file dirname [info script]] util.tcl]

# Hooks are sourced inside a procedure, so the values that the procedures below share are global
set ::spare_block [ord::get_db_block]
set block $::spare_block
set ::spare_core [$block getCoreArea]
set core $::spare_core
set row_site [[lindex [$block getRows] 0] getSite]
set ::spare_site_width [$row_site getWidth]
set ::spare_row_height [$row_site getHeight]

# Look up the cluster's cells
set ::spare_mix {}
foreach {name count} $::env(SPARE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { flow_fail "spare cell $name is not in the library" }
    lappend ::spare_mix $master $count
}
set ::spare_tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
if {$::spare_tie_master eq "NULL"} { flow_fail "tie cell $::env(SPARE_TIE_CELL) is not in the library" }
set ::spare_tie_output ""
foreach mterm [$::spare_tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} { set ::spare_tie_output [$mterm getName] }
}

# Collect the boxes that spares must keep out of
# A cluster point on a macro, its halo or the clock hub moves to the nearer free side, above or below.
set halo [flow_dbu $::env(MACRO_HALO)]
set ::spare_blocked [list [flow_hub_box]]
foreach inst [flow_macros] {
    set box [$inst getBBox]
    lappend ::spare_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_free_point {x y} {
    upvar #0 spare_blocked blocked spare_core core spare_row_height row_height
    set margin [expr {4 * $row_height}]
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set below [expr {$y0 - $margin}]
            set above [expr {$y1 + $margin}]
            if {$below < [$core yMin] || ($above < [$core yMax] - $margin && $above - $y < $y - $below)} {
                set y $above
            } else {
                set y $below
            }
            set moved 1
        }
        if {!$moved} { return [list $x $y] }
    }
    flow_fail "no free place for a spare cluster near ([flow_um $x], [flow_um $y])"
}

# Place a cluster's cells in two rows around a point, and tie their inputs
# Flops get tie cells of their own, so that the cells on the gates' ties stay do-not-touch.
set ::spare_listing {}
set ::spare_keep {}
proc spare_cluster {cluster x y} {
    upvar #0 spare_block block spare_mix mix spare_tie_master tie_master spare_tie_output tie_output \
        spare_site_width site_width spare_row_height row_height spare_listing listing
    set cells {}
    set width 0
    foreach {master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $master
            incr width [$master getWidth]
        }
    }
    set left [expr {($x - $width / 4) / $site_width * $site_width}]
    set bottom [expr {$y / $row_height * $row_height}]
    set cursor $left
    set number 0
    set gate_inputs {}
    set flop_inputs {}
    set keep {}
    foreach master $cells {
        if {$cursor - $left > $width / 2} {
            set cursor $left
            set bottom [expr {$bottom + $row_height}]
        }
        set name "spare_${cluster}_$number"
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} { flow_fail "could not create $name" }
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        set sequential [expr {[$master findMTerm CLK] ne "NULL"}]
        if {!$sequential} { lappend keep $inst }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {$sequential} { lappend flop_inputs $iterm } else { lappend gate_inputs $iterm }
        }
        lappend listing [list $name $cluster [$master getName]]
        incr cursor [$master getWidth]
        incr number
    }
    set ties 0
    foreach inputs [list $gate_inputs $flop_inputs] {
        for {set first 0} {$first < [llength $inputs]} {incr first $::env(SPARE_TIE_FANOUT)} {
            set name "spare_${cluster}_tie_$ties"
            set tie [odb::dbInst_create $block $tie_master $name]
            $tie setLocation $cursor $bottom
            $tie setPlacementStatus PLACED
            lappend keep $tie
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm $tie_output] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
                $iterm connect $net
            }
            lappend keep $net
            lappend listing [list $name $cluster [$tie_master getName]]
            incr cursor [$tie_master getWidth]
            incr ties
        }
    }
    lappend ::spare_keep {*}$keep
}

# Spread clusters on a regular grid over the core
lassign $::env(SPARE_GRID) columns rows
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set clusters 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $core_height / $rows)}]
        lassign [spare_free_point $x $y] x y
        spare_cluster "grid_${column}_$row" $x $y
        incr clusters
    }
}

# Add clusters beside the control logic, at the centre of each group's cells
foreach {cluster patterns} $::env(SPARE_CONTROL_CLUSTERS) {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        set name [flow_name $inst]
        if {[string match spare_* $name]} continue
        foreach pattern [split $patterns ,] {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                break
            }
        }
    }
    if {!$count} { flow_fail "spare cluster $cluster: no cell matches $patterns" }
    lassign [spare_free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
    spare_cluster $cluster $x $y
    puts "Spare cells: cluster $cluster beside $count cells at ([flow_um $x], [flow_um $y])"
    incr clusters
}

# Connect the supplies, then mark the gates, the ties and their nets do-not-touch
# A do-not-touch cell is skipped by global_connect (ODB-0383), so the supplies must come first.
global_connect
foreach object $::spare_keep { $object setDoNotTouch 1 }

# List the spares for the check on the final layout
set listing_file [file join $::env(RESULTS_DIR) spare_cells.tsv]
set channel [open $listing_file w]
puts $channel "# name\tcluster\tcell"
foreach entry $::spare_listing { puts $channel [join $entry \t] }
close $channel
puts "Spare cells: [llength $::spare_listing] cells in $clusters clusters, listed in $listing_file"
