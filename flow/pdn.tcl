# Power grid

# Connect cells and SRAMs to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails and TopMetal1 upright as the block's supply pins
# Metal5 runs only across the SRAMs. Stripes parallel to the rails block the rails' via stacks to TopMetal1,
# and pdngen stops with PDN-0179.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRIPE_WIDTH_TOPMETAL1) \
    -pitch $::env(STRIPE_PITCH_TOPMETAL1) -offset [expr {$::env(STRIPE_PITCH_TOPMETAL1) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTERS) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRIPE_WIDTH) \
    -pitch $::env(SRAM_STRIPE_PITCH) -offset 1.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
