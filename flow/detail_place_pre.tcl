# Before detailed placement

# Legalize and fix the clock hub
# Placement improvement ignores the hub's region and once moved a root buffer out of it (DPL-0008).
detailed_placement
set hub [[ord::get_db_block] findGroup clock_hub]
foreach inst [$hub getInsts] {
    $inst setPlacementStatus FIRM
}
puts "Clock hub: [llength [$hub getInsts]] cells fixed in the hub"

# Fix the spare cells where they are legalized
# Spare flops cannot be do-not-touch, because the tree builder stops on one, so every spare is held in
# place this way and listed after detailed placement for the check on the final layout.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr spares
}
puts "Spare cells: $spares cells fixed"
