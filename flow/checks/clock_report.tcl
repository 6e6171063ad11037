# Clock arrival at the bank's sinks at one corner, in func mode

source flow/checks/flat_timing_open.tcl

set tree_clocks {edge_clk word_clk}
set rows {}

# Arrivals on parasitics that miss a driver are not a result.
annotation_faults $session

# Clock arrival at a pin's active edge, midway between early and late
proc arrival {pin edge} {
  set clock [lindex [get_property $pin clocks] 0]
  if {$clock eq ""} {
    return {}
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  return [list [get_full_name $clock] \
    [expr {($early + $late) / 2 - [sta::time_sta_ui [$clock time $edge]]}]]
}

proc owner {name} {
  return [expr {[regexp {^(u_group\d+)/} $name -> group] ? $group : "top"}]
}

# Registers that a set of ports reaches, or that reach them
proc port_registers {inputs outputs} {
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set cells [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return $cells
}

# Group clock pins
# A hierarchical pin has no arrival of its own, so the earliest of the loads
# right behind it stands for the pin.
foreach instance $group_instances {
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/edge_clk]] {
    set found [arrival $pin rise]
    if {[llength $found] && ($entry eq "" || [lindex $found 1] < [lindex $entry 1])} {
      set entry $found
    }
  }
  if {$entry eq ""} {
    lappend faults "no clock arrives at $instance/edge_clk"
    continue
  }
  lappend rows [list group_pin $instance {*}$entry $instance/edge_clk]
}

# SRAM clock pins
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*" *]
if {![llength $srams]} {
  lappend faults "no SRAM found"
}
foreach sram $srams {
  foreach port {clk0 clk1} {
    set name [get_full_name $sram]/$port
    set found [arrival [get_pins $name] rise]
    if {![llength $found]} {
      lappend faults "no clock arrives at $name"
      continue
    }
    lappend rows [list sram [owner $name] {*}$found $name]
  }
}

# Flops, with the pad and fabric port registers marked
set pad_registers [port_registers [get_ports pad_i*] [get_ports {pad_o* pad_t*}]]
set fabric_registers [port_registers [get_ports -filter "direction == input" fab_*] \
  [get_ports -filter "direction == output" fab_*]]
set several_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match sky130_sram_* [get_property $cell ref_name]]} {
    continue
  }
  if {[llength [get_property $pin clocks]] > 1} {
    lappend several_clocks [get_full_name $pin]
  }
  set edge [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
  set found [arrival $pin $edge]
  if {![llength $found] || [lindex $found 0] ni $tree_clocks} {
    continue
  }
  set name [get_full_name $cell]
  set kind register
  if {[dict exists $pad_registers $name]} {
    set kind pad
  } elseif {[dict exists $fabric_registers $name]} {
    set kind fabric
  }
  lappend rows [list $kind [owner $name] {*}$found [get_full_name $pin]]
}
if {[llength $several_clocks]} {
  lappend faults "[llength $several_clocks] register clock pins see more than one clock ([lrange $several_clocks 0 2])"
}

# Forwarded clock at its port
# On its own source pin word_clk_out shows the source latency that OpenSTA
# derives for it, not the edge that reaches the port (-3.4 ns at ff on the
# placed bank, whose gate output was at 40 ns). The generated clock is
# therefore removed and word_clk itself is measured at the port.
delete_generated_clock [get_clocks word_clk_out]
set found [arrival [sta::find_pin word_clk_out] rise]
if {[llength $found]} {
  lappend rows [list forwarded top {*}$found word_clk_out]
} else {
  lappend faults "no clock arrives at word_clk_out"
}

set channel [open $session.clock w]
puts $channel [list corner $corner rows $rows faults $faults]
close $channel
puts "$corner: [llength $rows] clock sinks measured, [llength $faults] faults"
