# Before detailed placement

# Legalize and fix the clock hub
# Placement improvement ignores the hub's region and once moved a root buffer out of it (DPL-0008).
detailed_placement
set hub [[ord::get_db_block] findGroup clock_hub]
foreach inst [$hub getInsts] {
    $inst setPlacementStatus FIRM
}
puts "Clock hub: [llength [$hub getInsts]] cells fixed in the hub"
