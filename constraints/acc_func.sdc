# acc functional mode

# Clocks
create_clock -name clk -period 7.518 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates and transition limits
source constraints/grade.tcl

# Drivers and loads
# The hand-off timing views are written without driving cells, because write_timing_model would add the
# clock port's driver to every arc.
if {![info exists ::acc_view_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Channel decimator side
set_input_delay {*}$core_outside -max 3.0 [get_ports {in_i[*] in_q[*] in_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {in_i[*] in_q[*] in_valid}]

# Demodulator side
set_output_delay {*}$core_outside -max 3.4 [get_ports {out_i[*] out_q[*] out_valid out_upper out_lower}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_i[*] out_q[*] out_valid out_upper out_lower}]

# Scan ports
# Chains 0 to 6 shift on clk and chain 7 on ring_clk, so the scan inputs take those domains' budgets.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 3.0 $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]

# Hold scan off
# The test enable and the reset bypass are static in functional mode. The flow leaves them free and
# gives them and the scan outputs a core budget instead, so that shift paths get hold repair.
if {[info exists ::acc_scan_free]} {
    set_input_delay {*}$core_outside -max 1.0 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]
    set_output_delay {*}$core_outside -max 1.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_rst_n ring_shift ring_update ring_capture ring_di}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_rst_n ring_shift ring_update ring_capture ring_di}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_do]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_do]

# Core reset
# rst_n is asserted at any time and released through the two-stage reset synchronizer, so bound it to one
# core period and leave out hold.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports rst_n]
if {[info exists ::acc_scan_free]} {
    # The flow times removal from rst_n, which in scan shift reaches the flops directly.
    set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
} else {
    set_false_path -hold -from [get_ports rst_n]
}

# Ring to core
# Settings and ring_rst_n reach the core through two-stage synchronizers, and the settings word is held
# until the core acknowledges it, so one core period bounds the transfer and hold does not apply.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ring_rst_n goes straight from its port to the core's synchronizer, and its path starts after the
# 20 ns ring budget, so bound it to that budget plus one core period.
set_max_delay 27.518 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]

# Core to ring
# The status word is held behind a request that the ring samples through a two-stage synchronizer,
# so one core period bounds the transfer and hold does not apply.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
