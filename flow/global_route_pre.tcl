# Before global routing

# Keep trunks on their layers and spread the signal wires
# Metal2 and Metal3 carry the pin access under the strip SRAMs, so they are derated most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [lindex $::env(CLOCK_TRUNK_LAYERS) 0]-[lindex $::env(CLOCK_TRUNK_LAYERS) end]
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
