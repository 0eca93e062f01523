# Utilization check

source flow/util.tcl

foreach variable {CHECK_ODB UTILIZATION_TARGET UTILIZATION_TOLERANCE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { flow_fail "$variable is not set" }
}

# Load the design
set odb $::env(CHECK_ODB)
if {![file exists $odb]} { set odb [file join $::env(RESULTS_DIR) $odb] }
if {![file exists $odb]} { flow_fail "no database $::env(CHECK_ODB)" }
read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "utilization: $odb"
if {[$core dx] <= 0 || [$core dy] <= 0} { flow_fail "the database has no core area" }

# Upsize every cell by one drive strength in memory to show that the check catches a grown netlist
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)} {
    set db [ord::get_db]
    set upsized 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_1$} $name {_2} larger]} continue
        set master [$db findMaster $larger]
        if {$master ne "NULL" && [$inst swapMaster $master]} { incr upsized }
    }
    puts "utilization: spoiled, $upsized cells upsized from _1 to _2"
}

# Sum cells without fill or decap, and macros, over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0} { flow_fail "no standard cells counted" }
set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: core %.1f x %.1f um, %d cells %.0f um2, macros %.0f um2" \
    [flow_um [$core dx]] [flow_um [$core dy]] $cells $cell_area $macro_area]
puts [format "utilization: %.2f%%, target %s%% within %s points" \
    $utilization $::env(UTILIZATION_TARGET) $::env(UTILIZATION_TOLERANCE)]

# Compare with the target
if {abs($utilization - $::env(UTILIZATION_TARGET)) > $::env(UTILIZATION_TOLERANCE)} {
    puts [format "utilization: FAIL (%.2f%% is more than %s points from %s%%)" \
        $utilization $::env(UTILIZATION_TOLERANCE) $::env(UTILIZATION_TARGET)]
    exit 1
}
puts [format "utilization: PASS (%.2f%%)" $utilization]
