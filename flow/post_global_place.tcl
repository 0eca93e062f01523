# After global placement

set flow_dir [file dirname [info script]]

# Fence the root gates in the hub
source [file join $flow_dir hub_region.tcl]

# Buffer each root gate's output
source [file join $flow_dir root_buffers.tcl]

# Stitch the scan chains by location
source [file join $flow_dir scan_stitch.tcl]

# Add the spare cells
source [file join $flow_dir spare_cells.tcl]

# Connect the new cells' supplies
global_connect
