# iob_bank, scan shift

source [file join [file dirname [info script]] common.tcl]

# Shift clocks, both from the tester at 20 MHz
create_clock -name edge_clk -period 50.0 [get_ports edge_clk]
set_clock_uncertainty -setup 0.3 [get_clocks edge_clk]
set_clock_uncertainty -hold 0.05 [get_clocks edge_clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, which is used at every corner, so
# their delays are derated by 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Test mode makes the word-clock gates transparent, so no word clock is
# defined, and passes the reset ports straight to the registers, so a 0
# shifting through a reset synchronizer resets nothing.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held for the whole of a shift, and so are both resets,
# released. With test mode passing the reset ports straight to the registers,
# a reset that moved during a shift would clear the chains' contents.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {edge_rst_n presetn}]

taps_at_zero

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {pad_o* pad_t*}]

# The SRAMs' address and mask pins carry a 0.04 ns limit that no cell can
# drive, so they are held to this design-wide limit instead.
set_max_transition 0.75 [current_design]

# Edge and word side, which the tester drives on its clock
set edge_outside [at_mean_arrival edge_clk]
set edge_inputs [get_ports -filter "direction == input" {pad_* fab_* test_mode scan_en}]
set edge_outputs [get_ports -filter "direction == output" {pad_* fab_* word_clk_out}]
set_input_delay {*}$edge_outside -max 10.0 $edge_inputs
set_input_delay {*}$edge_outside -min 0.0 $edge_inputs
set_output_delay {*}$edge_outside -max 10.0 $edge_outputs
set_output_delay {*}$edge_outside -min 0.0 $edge_outputs

# APB side
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Each scan port is timed against the clock of its own chain, and a port not
# yet stitched to a chain against the edge clock. Timed against both, the
# pclk chain's ports missed hold by 2 ns against the edge clock's later
# arrival, and the edge chains' ports against pclk's earlier one.
foreach port [get_ports {scan_in* scan_out*}] {
  set outside [expr {[scan_port_clock $port] eq "pclk" ? $apb_outside : $edge_outside}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max 10.0 $port
    set_input_delay {*}$outside -min 0.0 $port
  } else {
    set_output_delay {*}$outside -max 10.0 $port
    set_output_delay {*}$outside -min 0.0 $port
  }
}

# APB and core registers share no chain, and with the scan enable held no
# register takes its functional input, so nothing is captured across pclk
# and the edge clock during a shift. The scan flops still carry timing checks
# on D, which are not conditioned on the enable, so the crossings are
# bounded by one shift period, and their hold is not checked.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks pclk] -to [get_clocks edge_clk]
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks edge_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks edge_clk]
set_false_path -hold -from [get_clocks edge_clk] -to [get_clocks pclk]
