# iob_bank forwarded word clock in the ECO's clock step
#
# Flat timing in shift mode counts the output hold of word_clk_out from the
# mean of every edge register of the bank, most of them the groups'. In run
# r5 the edge left 0.032 ns after that mean at ff and the hold missed by
# 0.018 ns. The leaf pads lift the top's registers towards the groups', but
# not the port. While the port's edge lies more than half a step under its
# aim on this extraction, a buffer goes between the port's buffer and the
# port, one a round, as long as the edge stays inside the forwarded-clock
# window after the fabric port registers' mean.

# Group clock pins
# The trunk's branches to the four groups are equal in length, but routed
# and extracted the west side's spans carry more capacitance than the east's
# (0.101 against 0.085 pF on the first span in run r16), so groups 2 and 3
# took the clock 0.05 ns before groups 0 and 1 at ss. Group 3's word
# registers were then the bank's earliest sinks, 0.704 ns before the latest.
# While the groups' registers spread over eco_group_tolerance_ns, one trunk
# buffer a round that serves only early groups is sized down, the one whose
# smaller size brings the four closest together.
set group_lib [lindex $macro_libs($corner) end]
proc group_registers {} {
  global group_pins group_lib
  set values [dict create]
  foreach pin $group_pins {
    set slew [expr {([get_property $pin slew_max_rise] + [get_property $pin slew_min_rise]) / 2}]
    dict set values [get_full_name $pin] [expr {[arrival $pin] + [register_insertion $group_lib $slew]}]
  }
  return $values
}
proc spread {values} {
  set values [dict values $values]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc trunk_groups {cell} {
  set found {}
  foreach pin [driven_pins [get_nets -of_objects [get_pins $cell/X]]] {
    set load [get_cells -of_objects $pin]
    if {[get_property $load ref_name] eq "iob_group"} {
      lappend found [get_full_name $pin]
    } elseif {[regexp {__(clkbuf|clkdlybuf4s\d+)_\d+$} [get_property $load ref_name]]} {
      lappend found {*}[trunk_groups [get_full_name $load]]
    }
  }
  return $found
}

set registers [group_registers]
puts [format "Group registers: %s, spread %.3f ns" \
  [join [lmap {pin value} $registers {format "%s %.3f ns" $pin $value}] ", "] [spread $registers]]
if {[spread $registers] > $eco_group_tolerance_ns} {
  set latest [tcl::mathfunc::max {*}[dict values $registers]]
  set best [list {} {} [spread $registers]]
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![regexp {^(trunk|repeater|split)_(west|east)$|^branch_\d+$} $cell]} {
      continue
    }
    set served [trunk_groups $cell]
    set early [llength $served]
    foreach pin $served {
      if {[dict get $registers $pin] > $latest - $eco_group_tolerance_ns / 2} {
        set early 0
      }
    }
    if {!$early} {
      continue
    }
    set original [[$inst getMaster] getName]
    regexp {_(\d+)$} $original -> drive
    foreach size {8 4 2} {
      if {$size >= $drive} {
        continue
      }
      replace_cell $cell sky130_fd_sc_hd__clkbuf_$size
      set slew [get_property [get_pins $cell/X] slew_max_rise]
      set trial [spread [group_registers]]
      if {$slew <= $eco_clock_slew_ns && $trial < [lindex $best 2] - 0.005} {
        set best [list $cell sky130_fd_sc_hd__clkbuf_$size $trial]
      }
    }
    replace_cell $cell $original
  }
  lassign $best cell master trial
  if {$cell eq ""} {
    puts "Group registers: no smaller trunk buffer brings them closer"
  } else {
    replace_cell $cell $master
    puts [format "Group registers: %s sized to %s, spread %.3f ns" $cell $master $trial]
  }
}

# Port and its buffer
set port_net [port_net word_clk_out]
set port_driver [get_pins -of_objects $port_net -filter "direction == output"]
set port_edge [arrival $port_driver]

# Fabric port registers
set fabric_registers {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" fab_*] -endpoints_only -flat] {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin is_register_clock]} {
      lappend fabric_registers $clock_pin
    }
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" fab_*] -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    lappend fabric_registers $pin
  }
}
set fabric_mean [mean_arrival $fabric_registers]

# Every edge register of the bank
# The groups' registers are counted by their view: the group pin's arrival
# plus the mean register insertion at its clock transition, once for each
# register that the view's table counts.
set top_registers [tree_sinks [port_net edge_clk]]
set group_lib [lindex $macro_libs($corner) end]
set channel [open [file rootname $group_lib].insertion r]
set group_registers 0
while {[gets $channel line] >= 0} {
  if {[regexp {^[0-9.]+ [0-9.]+ (\d+)$} $line -> group_registers]} {
    break
  }
}
close $channel
if {!$group_registers || ![llength $top_registers] || ![llength $fabric_registers]} {
  error "forwarded clock: [llength $top_registers] top registers, $group_registers a group, [llength $fabric_registers] fabric port registers"
}
set sum [expr {[mean_arrival $top_registers] * [llength $top_registers]}]
foreach pin $group_pins {
  set slew [expr {([get_property $pin slew_max_rise] + [get_property $pin slew_min_rise]) / 2}]
  set sum [expr {$sum + $group_registers * ([arrival $pin] + [register_insertion $group_lib $slew])}]
}
set bank_mean [expr {$sum / ([llength $top_registers] + $group_registers * [llength $group_pins])}]

set aim [expr {max($fabric_mean, $bank_mean) + $eco_forward_lag_ns}]
set ceiling [expr {$fabric_mean + $eco_forward_window_ns}]
puts [format "Forwarded clock: word_clk_out %.3f ns, fabric port registers' mean %.3f ns (%d), edge registers' mean %.3f ns (%d top, %d a group), aim %.3f ns, ceiling %.3f ns" \
  $port_edge $fabric_mean [llength $fabric_registers] $bank_mean [llength $top_registers] $group_registers $aim $ceiling]

# One buffer a round
set forward_cell sky130_fd_sc_hd__clkbuf_2
set forward_step_ns 0.18
if {$aim - $port_edge <= $forward_step_ns / 2} {
  puts "Forwarded clock: within half a step of its aim, left as it is"
} elseif {$port_edge + $forward_step_ns > $ceiling} {
  puts "Forwarded clock: a step would take it over the ceiling, left as it is"
} else {
  set port_buffer [$block findInst [get_full_name [get_cells -of_objects $port_driver]]]
  set name ${name_prefix}_forward
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $forward_cell] $name]
  set place [box_centre [$port_buffer getBBox]]
  snap_to_row $inst [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
  $inst setPlacementStatus PLACED

  # The port keeps its net, so that the netlist's port name stays.
  set driver_iterm [sta::sta_to_db_pin $port_driver]
  set feed [odb::dbNet_create $block ${name}_feed]
  $feed setSigType CLOCK
  $driver_iterm disconnect
  $driver_iterm connect $feed
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect [sta::sta_to_db_net $port_net]
  puts "Forwarded clock: $name added ahead of the port"
}
