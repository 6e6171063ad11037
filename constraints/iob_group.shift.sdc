# iob_group, scan shift

source [file join [file dirname [info script]] common.tcl]

# Shift clock
create_clock -name edge_clk -period 50.0 [get_ports edge_clk]
set_clock_uncertainty -setup 0.3 [get_clocks edge_clk]
set_clock_uncertainty -hold 0.05 [get_clocks edge_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode makes the word-clock gate transparent, so every register shifts
# on edge_clk and no word clock is defined.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held for the whole of a shift.
set_case_analysis 1 [get_ports scan_en]

taps_at_zero

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {pad_o* pad_t*}]
set_max_transition 0.75 [current_design]

# Every port, 10 ns outside the group
set edge_outside [at_mean_arrival edge_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$edge_outside -max 10.0 $inputs
set_input_delay {*}$edge_outside -min 0.0 $inputs
set_output_delay {*}$edge_outside -max 10.0 $outputs
set_output_delay {*}$edge_outside -min 0.0 $outputs
