# After detailed placement

# List the spare cells where they stand
set listing [open [file join $::env(RESULTS_DIR) spare_cells_placed.tsv] w]
puts $listing "# name\tcell\tx_dbu\ty_dbu\torientation\tstatus"
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus]] \t]
    incr spares
}
close $listing
puts "Spare cells: $spares cells listed"
