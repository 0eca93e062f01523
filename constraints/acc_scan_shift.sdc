# acc scan shift mode

# Clocks
# The tester drives both clock ports in phase, so the two domains are timed together while shifting.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates and transition limits
source constraints/grade.tcl

# Hold the chains in shift
# Shift opens every clock gate and drives the core reset straight from rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core ports
# Chain 7 runs on ring_clk, so its scan ports are budgeted with the ring.
set core_inputs [get_ports {rst_n in_i[*] in_q[*] in_valid scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_i[*] out_q[*] out_valid out_upper out_lower scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ring ports
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_rst_n ring_shift ring_update ring_capture ring_di scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_rst_n ring_shift ring_update ring_capture ring_di scan_in[7]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_do scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_do scan_out[7]}]

# Ring to core and back
# The settings, the status and their handshakes cross through two-stage synchronizers in every mode, and
# while shifting every flop takes its scan input, so the crossings keep a one-period bound and no hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
