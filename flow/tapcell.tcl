# Rows around macros

# Cut the rows under every macro and its halo
set halo_x $::env(MACRO_HALO)
set halo_y $::env(MACRO_HALO)
if {[catch {cut_rows -halo_width_x $halo_x -halo_width_y $halo_y} message]} {
    puts "Error: cut_rows failed: $message"
    exit 1
}
