# Pad-register trees of the group: registers, arrivals and roots

source flow/scripts/clock_procs.tcl

proc register_clocks {pins} {
  set clocks [dict create]
  foreach pin $pins {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} {
        dict set clocks [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $clocks]
}
proc by_edge {pins edge} {
  set name [expr {$edge eq "fall" ? "CLK_N" : "CLK"}]
  return [lmap pin $pins {expr {[get_property $pin lib_pin_name] eq $name ? $pin : [continue]}}]
}
# Edge registers, the word gate's sinks left out
proc edge_registers {} {
  set word_gate [get_cells u_word_gate.*]
  set word_sinks [dict create]
  foreach pin [tree_sinks [get_nets -of_objects [get_pins -of_objects $word_gate -filter "direction == output"]]] {
    dict set word_sinks [get_full_name $pin] 1
  }
  set registers {}
  foreach pin [tree_sinks [port_net edge_clk]] {
    if {![dict exists $word_sinks [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  return $registers
}

# Arrival of the clock edge that a register acts on, midway between early
# and late and counted from that edge at the source
set half_period [expr {[get_property [get_clocks edge_clk] period] / 2}]
proc edge_arrival {pins edge} {
  global half_period
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2}]
  }
  return [expr {$sum / [llength $pins] - ($edge eq "fall" ? $half_period : 0.0)}]
}
proc pad_aim {kind edge} {
  global edge_registers
  set other [expr {$edge eq "rise" ? "fall" : "rise"}]
  set offset [expr {$kind eq "launch" ? -0.07 : 0.0}]
  return [expr {[edge_arrival $edge_registers $other] + $offset}]
}


proc feeding_net {net} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -quiet -of_objects $driver]
  if {$cell eq "" || ![regexp {__clkbuf_\d+$} [get_property $cell ref_name]]} {
    return ""
  }
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}
# Each root takes the feed, up to two buffers higher on the tree, and the
# cell that land its registers on their own edge nearest their aim. Each
# feed takes one parasitics update, and the cells are then timed on it.
# The single-drive cells fill the gaps between the others' delays: with the
# double-drive cells alone the falling-edge launch root ended 0.057 ns
# off its aim (run r10).
set root_masters {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s15_2
  clkdlybuf4s18_1 clkdlybuf4s18_2 clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s50_1 clkdlybuf4s50_2}
proc place_root {root kind edge pins update} {
  global root_masters
  set inst [[ord::get_db_block] findInst $root]
  set input [$inst findITerm A]
  set feeds [list [get_nets -of_objects [get_pins $root/A]]]
  for {set level 0} {$level < 2} {incr level} {
    set higher [feeding_net [lindex $feeds end]]
    if {$higher eq ""} {
      break
    }
    lappend feeds $higher
  }
  set start [list [lindex $feeds 0] [[$inst getMaster] getName]]
  set best {}
  foreach feed $feeds {
    $input disconnect
    $input connect [sta::sta_to_db_net $feed]
    {*}$update
    foreach master $root_masters {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
      set error [expr {abs([pad_aim $kind $edge] - [edge_arrival $pins $edge])}]
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $feed $master $error]
      }
    }
  }
  lassign $best feed master
  $input disconnect
  $input connect [sta::sta_to_db_net $feed]
  # A routed root that changes its feed leaves the old feed's wire on its
  # pin, so both feeds are routed again.
  if {[get_full_name $feed] ne [get_full_name [lindex $start 0]]} {
    lappend ::reroute_nets [get_full_name [lindex $start 0]] [get_full_name $feed]
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  {*}$update
  puts [format "%s: %d registers, %s on %s, %s edge at %.3f ns against %.3f ns" $root [llength $pins] \
    $master [get_full_name $feed] $edge [edge_arrival $pins $edge] [pad_aim $kind $edge]]
  return [expr {[list [get_full_name $feed] sky130_fd_sc_hd__$master] ne [list [get_full_name [lindex $start 0]] [lindex $start 1]]}]
}
