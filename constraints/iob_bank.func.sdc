# iob_bank, functional mode

source [file join [file dirname [info script]] common.tcl]

# Edge clock
create_clock -name edge_clk -period 11.111 [get_ports edge_clk]
set_clock_uncertainty -setup 0.3 [get_clocks edge_clk]
set_clock_uncertainty -hold 0.05 [get_clocks edge_clk]

# The word clock is created on the outputs of the word gates, the top's and
# each group's where the groups are read flat, and timed at divide by 2. The
# gates keep one edge-clock pulse in N, so the high phase is half an
# edge-clock period at every ratio.
create_generated_clock -name word_clk -source [get_ports edge_clk] -edges {1 2 5} [word_gate_pins]
set_clock_uncertainty -setup 0.6 [get_clocks word_clk]
set_clock_uncertainty -hold 0.05 [get_clocks word_clk]

# The forwarded word clock is created once the tree is built. Before that
# its port shares a net with the top gate's output, and the tree builder
# stops on the two clocks (CTS-0114).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set top_gate [get_pins -of_objects [get_cells u_word_gate.*] -filter "direction == output"]
  create_generated_clock -name word_clk_out -source $top_gate -master_clock word_clk -divide_by 1 [get_ports word_clk_out]
  set_clock_uncertainty -setup 0.6 [get_clocks word_clk_out]
  set_clock_uncertainty -hold 0.05 [get_clocks word_clk_out]
}

# APB clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, which is used at every corner, so
# their delays are derated by 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# test_mode is 0 in functional mode, so the word-clock gates follow their
# enables and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 in functional mode. Left free, it would time the scan
# enable into the falling-edge pad flops in half a cycle, which only the
# shift mode uses, at 50 ns.
set_case_analysis 0 [get_ports scan_en]

taps_at_zero

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {pad_o* pad_t*}]

# The SRAMs' address and mask pins carry a 0.04 ns limit that no cell can
# drive, so they are held to this design-wide limit instead.
set_max_transition 0.75 [current_design]

# Pads, both edge-clock edges
set edge_outside [at_mean_arrival edge_clk]
set pad_inputs [get_ports pad_i*]
set pad_outputs [get_ports {pad_o* pad_t*}]
set_input_delay {*}$edge_outside -max 2.0 $pad_inputs
set_input_delay {*}$edge_outside -min 0.0 $pad_inputs
set_input_delay {*}$edge_outside -clock_fall -add_delay -max 2.0 $pad_inputs
set_input_delay {*}$edge_outside -clock_fall -add_delay -min 0.0 $pad_inputs
set_output_delay {*}$edge_outside -max 2.0 $pad_outputs
set_output_delay {*}$edge_outside -min 0.0 $pad_outputs
set_output_delay {*}$edge_outside -clock_fall -add_delay -max 2.0 $pad_outputs
set_output_delay {*}$edge_outside -clock_fall -add_delay -min 0.0 $pad_outputs

# Fabric
set word_outside [at_mean_arrival word_clk]
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$word_outside -max 10.0 $fabric_inputs
set_input_delay {*}$word_outside -min 0.0 $fabric_inputs
set_output_delay {*}$word_outside -max 10.0 $fabric_outputs
set_output_delay {*}$word_outside -min 0.0 $fabric_outputs

# The forwarded clock's port is a clock source, where no data path ends. It
# gets the budget of any other output, so that no output is left without one.
set_output_delay {*}$word_outside -max 2.0 [get_ports word_clk_out]
set_output_delay {*}$word_outside -min 0.0 [get_ports word_clk_out]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 20.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 20.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Resets and test
set edge_inputs [get_ports {edge_rst_n test_mode scan_en}]
set_input_delay {*}$edge_outside -max 2.0 $edge_inputs
set_input_delay {*}$edge_outside -min 0.0 $edge_inputs
set_input_delay {*}$apb_outside -max 2.0 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]

# Scan chains hold the registers of one clock each, edge and word or pclk,
# so every scan port is timed against both.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
foreach outside [list $edge_outside $apb_outside] {
  set_input_delay {*}$outside -add_delay -max 2.0 $scan_inputs
  set_input_delay {*}$outside -add_delay -min 0.0 $scan_inputs
  set_output_delay {*}$outside -add_delay -max 2.0 $scan_outputs
  set_output_delay {*}$outside -add_delay -min 0.0 $scan_outputs
}

# APB to core and back. pclk is asynchronous to the edge and word clocks,
# and every crossing goes through a two-flop synchronizer or is held data
# qualified by one. Each is bounded by one edge-clock period, so held data
# settles before the request or acknowledge that qualifies it has passed
# its synchronizer, and hold is not checked.
set core_clocks [get_clocks {edge_clk word_clk}]
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks pclk] -to $core_clocks
set_max_delay -ignore_clock_latency 11.111 -from $core_clocks -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks pclk]

# The resets are asserted asynchronously and reach only the flops of their
# synchronizers, whose outputs are timed. Their wires are bounded by one
# edge-clock period, and removal is not checked.
set_max_delay -ignore_clock_latency 11.111 -from [get_ports {edge_rst_n presetn}]
set_false_path -hold -from [get_ports {edge_rst_n presetn}]
