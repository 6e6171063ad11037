# iob_bank settings by stage

set design iob_bank

# Synthesis
set rtl_list flow/iob_bank/rtl.f
set design_json design.json
set black_boxes {iob_group}

# The a222oi has only a _1 size, and its pull-up is three p-devices in
# series. In run r28 one in the APB read path read 0.83 ns at its own
# output at ss with 45 um of wire, and neither a buffer after it (0.92 ns,
# trial e28) nor larger drivers at its inputs (0.82 ns, trial e29) brought
# it under the 0.75 ns limit, so the bank is mapped without it.
lappend dont_use sky130_fd_sc_hd__a222oi_1

# Floorplan
set floorplan_tcl flow/iob_bank/floorplan.tcl
set group_lef $::env(BUILD_DIR)/iob_group/views/iob_group.lef
set eye_ram_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list $sram_lef($eye_ram_master) $group_lef]
set signal_pin_layer met2
set route_layers {met1 met5}
set scan_enable scan_en

# Four rows, so that the rows lie on a 2.72 um grid from the die's origin
set core_margin 10.88
set end_margin 30.0
set channel_width 25.0
set sram_margin 36.0
# The north tier holds the fabric port registers and the register block,
# and carries some 200 wires east to west at its middle. At 80 um global
# routing overflowed there and detoured through the groups.
set north_tier 110.0
set macro_halo 4.0
set pad_lane 12.0
set mouth_depth 20.0

proc lef_size {file} {
  set lef [open $file r]
  set text [read $lef]
  close $lef
  if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "no SIZE in $file"
  }
  return [list $width $height]
}

# The tiers and the die follow the macros' outlines. The group's abstract
# is written from the group's layout, so it exists from that step on.
if {[file exists $group_lef]} {
  lassign [lef_size $group_lef] group_width group_height
  lassign [lef_size $sram_lef($eye_ram_master)] sram_width sram_height

  # Macro edges with many pins stand just above a line of the global
  # router's 6.9 um grid. A gcell that a macro's edge cuts further in keeps
  # no room for the wires to the pins in it. The SRAMs' top edges are 0.8 um
  # above a line. The groups start on the 2.72 um row grid and are raised
  # until their north edges, with some 2,100 pins, are 0.5 to 1.5 um above one.
  set sram_top [expr {6.9 * ceil(($sram_margin + $sram_height - 0.8) / 6.9) + 0.8}]
  set group_bottom [expr {2.72 * ceil(($sram_top + $sram_margin) / 2.72)}]
  while {fmod($group_bottom + $group_height, 6.9) < 0.5 || fmod($group_bottom + $group_height, 6.9) > 1.5} {
    set group_bottom [expr {$group_bottom + 2.72}]
  }

  # Groups start and step on the met4 pitch, which keeps their pins on the
  # top's tracks, so the channels come out a little under 25 um.
  set group_west [expr {0.92 * ceil($end_margin / 0.92)}]
  set group_pitch [expr {0.92 * floor(($group_width + $channel_width) / 0.92)}]
  set die_area [list 0 0 \
    [expr {2 * $group_west + 3 * $group_pitch + $group_width}] \
    [expr {$group_bottom + $group_height + $north_tier}]]
}

# Power grid
set pdn_tcl flow/iob_bank/pdn.tcl
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_width 1.6
set met4_pitch 54.4
set met5_width 3.2
set met5_pitch 54.4

# Placement
set group_views $::env(BUILD_DIR)/iob_group/views
set macro_libs(slow) [list $sram_lib($eye_ram_master) $group_views/iob_group_ss.lib]
set macro_libs(fast) [list $sram_lib($eye_ram_master) $group_views/iob_group_ff.lib]
set macro_libs(typical) [list $sram_lib($eye_ram_master) $group_views/iob_group_tt.lib]
set port_buffer sky130_fd_sc_hd__buf_4
set place_padding 0
set ocv_derate 0.05
set place_density 0.55
# Functional mode holds the test enables, whose nets reach every group and
# some 3,200 flops. They get their buffer trees in electrical repair. Left
# free through global placement, the scan enable's net stopped the resizer's
# rebuffering there (RSZ-2008).
set repair_held_ports {scan_en 0 test_mode 0}
set setup_margin_ns 0.0
set max_utilization 85
set route_adjustment 0.3

# Clock tree
set hold_margin_ns 0.1
# Routed and extracted, the groups' registers came 0.24 ns later than the
# tree stage's placement estimates (4.505 to about 4.745 ns at ss) and the
# top's word sinks 0.16 ns earlier (mean 4.653 to 4.494 ns), run r7. The
# word tree, padded to the estimate, then sat 0.25 ns under the groups'
# registers, which took the flat skew over its limit and left word_clk_out
# no room between the groups' registers and its window (review row S5). The
# tree stage counts both where routing takes them.
set tree_group_route_shift_ns 0.24
set tree_word_route_shift_ns -0.16
# word_clk_out leaves after the fabric port registers' mean arrival at ss by
# this much on the tree stage's estimates. At 0.128 ns (run b9) it was
# 0.036 ns after it at ff, and the shift-mode output hold missed by
# 0.018 ns; aimed at 0.2 ns it came 0.297 ns after it once routed (run r7),
# at the edge of the forwarded-clock window of 0.3 ns.
set word_clk_out_lag_ns 0.15

# ECO
# The timing ECO on the routed database repairs to these margins, setup at
# ss and hold at ff.
set eco_setup_margin_ns 0.03
set eco_hold_margin_ns 0.02
# No electrical repair in the ECO. In run r12 the first slow step's repair
# (48 cells, 102 nets) could not be routed around the held wires: the nets
# to route afresh grew from 102 to 514 over eight attempts, each antenna
# round leaving new violations. Its repeaters on the nets between the tiers
# had also come back over the slew limit once routed (72 to 107 pins a
# round, run r10), so the ECO repairs timing alone. It only sizes up the
# buffers that drive a pin over the slew limit (four in run r14), which
# adds no net.
set eco_electrical_repair drivers
# A buffer driven alone by a buffer on a path under the setup margin is
# taken out (flow/scripts/eco.tcl, buffer pairs).
set eco_merge_buffer_pairs 1
# The group's views time its word-side ports against edge_clk, so the
# bank's own timing reads the reset into the groups' word registers far
# better than flat timing does: +0.306 ns at u_group3/core_rst_n in the
# bank's timing, -0.037 ns flat at u_group3/errors[55] as a recovery check
# against word_clk (run r15), through two buf_4 back to back. Pairs on the
# paths through the groups' reset pins are merged up to 0.45 ns.
set eco_merge_through_pins {u_group*/core_rst_n}
set eco_merge_through_margin_ns 0.45
# The ECO pads the top's early clock leaves, by their extracted arrival, to
# within this window of the bank's latest sink. A leaf less than half a pad
# (0.09 ns) under the window is left, so the skew comes to 0.59 ns at most,
# which keeps 0.1 ns of the 0.7 ns limit. At 0.55 ns the earliest top sink
# stayed 0.636 ns under the latest (run b13).
set eco_clock_window_ns 0.5
# The detailed router moves neighbours and trunks around the nets that it
# routes (runs b10e to b12), so the ECO routes its nets around the fixed
# wires of the ruled trunk nets and of every other net, in a scratch session
# of its own.
set eco_hold_wires 1
# The scratch route's diodes are placed among held wires that the router
# cannot move, so each antenna round repairs 10% under the rule, not 30%. In
# trial e26 the first slow step's round placed 24 diodes for five pins at
# 30% and left a violation in each of four attempts, while at 10% it placed
# four and routed clean. Sign-off's antenna check has no margin.
set eco_antenna_margin 10
# A buffer ahead of a tier's root reroutes the trunk nets on their wide
# rule. With every net held, the nets in their way had to be routed afresh
# again and again (20 to 156 nets in three attempts, run b13), so only
# leaves are padded.
set eco_balance_roots 0
# A clock leaf whose sinks see more than this slew at ss on the flow's
# extraction hands its sinks beyond the reach to a buffer of its own. The
# flow's extraction reads the leaf that failed sign-off's 0.15 ns limit at
# tt (0.33 ns at ss in sign-off) at 0.45 ns, and the next leaves, which pass
# sign-off, at 0.31 ns and under (run b13).
# In run r21 a leaf whose registers read 0.25 ns here and whose SRAM clock
# pin 230 um away read 0.337 ns, under the 0.35 ns used until then, failed
# sign-off at tt (0.156 ns), so the target was 0.3 ns. In run r24 a leaf
# whose registers read 0.240 ns here failed at tt with 0.155 ns, so the
# target is 0.22 ns, which that ratio puts at 0.142 ns at tt.
set eco_clock_slew_ns 0.22
set eco_leaf_reach_um 100
# word_clk_out is aimed this far after the later of the fabric port
# registers' mean and the mean of every edge register, and kept inside the
# forwarded-clock window after the first. At 0.261 ns after the fabric mean
# at ss, 0.032 ns after every register's mean at ff, the shift-mode output
# hold missed by 0.018 ns (run r5).
set eco_clock_tcl flow/iob_bank/eco_clock.tcl
set eco_forward_lag_ns 0.2
set eco_forward_window_ns 0.3
# Longest piece of a slow net's routed wire between the buffers that the
# clock step puts along it. A buffer halfway along 2,996 um took the far pin
# from 1.38 to 0.47 ns at ss (trial e26), so routes up to twice this keep one
# buffer.
set eco_split_span_um 1500
# SRAM outputs whose load the ECO finds over this get a buffer at the pin:
# the Liberty's 27.56 fF on the dout buses less 5%, for the routes that the
# ECO changes afterwards.
set eco_macro_output_load_pf [dict create $eye_ram_master 0.0262]
# The groups' registers are held within this spread of each other at ss,
# by the sizes of the trunk's buffers (flow/iob_bank/eco_clock.tcl). The
# plan allows the I/O registers 0.15 ns about their mean, and in run r21 the
# group's own I/O registers spread 0.30 ns, so group 3, 0.027 ns early,
# took them to 0.151 ns under the mean.
set eco_group_tolerance_ns 0.015
# The top's edge registers are held within this distance of the groups'
# registers' mean at ss, since the pad budgets count from them on the
# groups' views (flow/iob_bank/eco_clock.tcl).
set eco_edge_tolerance_ns 0.05
# A padding cell is resized only where both its nets span less than this
set eco_edge_pad_span_um 30
# The groups' earliest registers are brought within this window of the
# top's latest sink, which keeps 0.05 ns of the 0.7 ns skew limit for the
# routes that the sizing changes.
set eco_group_window_ns 0.65
# A trunk buffer whose input slews over this at ss gets a driver of its
# own (flow/iob_bank/eco_clock.tcl), under the SDC's 0.75 ns limit so
# that the routes which follow keep it.
set eco_trunk_slew_ns 0.7

# Routing
set route_setup_margin_ns 0.1
# Leaves of the top's trees are balanced on the global route to within this
# window of the bank's latest sink, which leaves 0.25 ns of the skew limit
# for detailed routing and extraction.
set clock_balance_tcl flow/iob_bank/clock_balance.tcl
set clock_balance_window_ns 0.45
# Nets between the south tier and the north tier cross in the channels or
# at the die's ends, and some came out over 2 mm long and far over the slew
# limit with one buffer. Long wires get repeaters.
set route_max_wire_length_um 1000
set route_second_repair 1
# Electrical repair holds slews 30% under the limit. At 50%, the repair on
# the global route had not ended after 35 minutes (each repeater routes its
# nets again), so the slew misses that the diode rounds leave (42 pins in run
# b10) go to the ECO, which repairs them on the extraction.
# Each pad port's buffer at the corner of its wire, in the lane straight
# above its pin
set route_pad_paths_tcl flow/iob_bank/pad_paths.tcl
set pad_port_buffer sky130_fd_sc_hd__buf_8
# Hold at ss after balancing, which moves the top's early leaves later
set route_hold_margin_ns 0.05
set clock_route_layers {met3 met5}
# The group's harder cuts on met1 and met2 left global routing with overflow
# after 50 extra iterations here, where the channel mouths and the north
# tier's east-west run carry most wires, and 0.3 on every layer still left
# 25 to 31 units under the second SRAM and at the groups' north edges. At
# 0.15 none is left. The bank has few cells for its area, so the detailed
# router keeps the tracks that the cuts give up.
set layer_adjustments {met1 0.15 met2 0.15 met3 0.15 met4 0.15 met5 0.15}
# Overflow that a global route still leaves goes to the detailed router
# rather than stopping the stage, and is recorded in the congestion reports.
set route_allow_congestion 1
# With the detailed router's pin access computed first, global routing took
# the groups' north-edge pins from inside the macros and left 3,068 units of
# overflow on met2 and met4 in gcells with no capacity.
set route_pin_access 0
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
