# iob_bank leaf balancing on the global route
#
# The tree builder balances the top's trees on placement estimates. Routed
# and extracted, the word tree's leaves spread 0.8 ns at ss (run b6), more
# than the bank's skew limit allows, and the late leaves were the ones whose
# branches run through the channels between the groups. Here every leaf of
# the top's edge and word trees that is early against the latest sink of the
# bank gets clock buffers ahead of it, one at a time and measured on the
# global route, until its earliest sink is within a window of that sink.

source flow/scripts/clock_procs.tcl
set block [ord::get_db_block]

# Groups' registers
set group_pins [get_pins -of_objects [get_cells -filter "ref_name == iob_group" *] -filter "lib_pin_name == edge_clk"]
lassign [clock_tree_path [lindex $macro_libs($corner) end]] group_min group_max

# Top sinks by leaf buffer
# A leaf is a clock buffer of the tree builder that drives sinks and no
# other buffer of the tree (its dummy loads, clkload, do not count). Each
# sink driven from anywhere else, such as an SRAM clock pin hung on an inner
# net, is padded by itself.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $eye_ram_master" *] \
  -filter "lib_pin_name =~ clk*"]
set top_sinks [concat [tree_sinks [get_nets top_edge_root_clk]] [tree_sinks [get_nets top_word_root_clk]] \
  $sram_clock_pins]
if {[[ord::get_db_block] findNet top_edge_north_clk] ne "NULL"} {
  lappend top_sinks {*}[tree_sinks [get_nets top_edge_north_clk]]
}
set leaves [dict create]
set heads [dict create]
set places [dict create]
set single 0
foreach pin $top_sinks {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set leaf [expr {[regexp {__clkbuf_\d+$} [get_property $cell ref_name]] && [string match clkbuf_* [get_full_name $cell]]}]
  foreach load [driven_pins [get_nets -of_objects $driver]] {
    if {[string match clkbuf_* [get_full_name [get_cells -of_objects $load]]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    set key [get_full_name $cell]
    dict set heads $key [get_pins $key/A]
    dict set places $key [box_centre [[$block findInst $key] getBBox]]
  } else {
    set key sink[incr single]
    dict set heads $key $pin
    dict set places $key [pin_centre $pin]
  }
  dict lappend leaves $key $pin
}

proc leaf_arrivals {pins} {
  set values [lmap pin $pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc bank_latest {} {
  global top_sinks group_pins group_max
  set latest [tcl::mathfunc::max {*}[lmap pin $top_sinks {arrival $pin}]]
  foreach pin $group_pins {
    set latest [expr {max($latest, [arrival $pin] + $group_max)}]
  }
  return $latest
}

set latest [bank_latest]
set floor [expr {$latest - $clock_balance_window_ns}]
set earliest [tcl::mathfunc::min {*}[lmap pin $top_sinks {arrival $pin}]]
puts [format "Balance: %d leaves, top sinks from %.3f ns, latest sink %.3f ns, floor %.3f ns" \
  [dict size $leaves] $earliest $latest $floor]

# Roots to the groups' registers
# The tree stage pads the top's roots to the groups' registers on placement
# estimates, and the global route agreed, but extracted after routing the
# north word tier's sinks came 0.24 ns earlier than on the global route (run
# b10r: 4.520 against 4.756 ns at ss, the groups' registers at 4.70 ns), and
# word_clk_out, which hangs on the north tier, came with them. Flat timing
# in shift mode then missed output hold at word_clk_out by 0.044 ns at ff,
# since that counts from the mean of every edge register, most of them the
# groups'. The top's edge flops are the registers that the bank's pad
# budgets count from, so they are held to the same mean. On the extraction
# (the ECO's clock step), each word tier and each edge root whose sinks'
# mean lies more than half a step under the groups' registers' mean gets
# one buffer ahead of it a round, and the leaves wait for the next
# extraction.
set step_cell sky130_fd_sc_hd__clkbuf_2
set step_ns 0.18
set tier_buffers 0
if {[info exists balance_word_tiers] && $balance_word_tiers} {
  set group_sum 0.0
  foreach pin $group_pins {
    set slew [expr {([get_property $pin slew_max_rise] + [get_property $pin slew_min_rise]) / 2}]
    set group_sum [expr {$group_sum + [arrival $pin] + [register_insertion [lindex $macro_libs($corner) end] $slew]}]
  }
  set group_mean [expr {$group_sum / [llength $group_pins]}]
  foreach root {word_south word_north top_edge_root top_edge_north} {
    if {[$block findInst $root] eq "NULL"} {
      continue
    }
    set tier_mean [mean_arrival [tree_sinks [get_nets ${root}_clk]]]
    puts [format "Root %s: sinks' mean %.3f ns, groups' registers %.3f ns" $root $tier_mean $group_mean]
    if {$group_mean - $tier_mean > $step_ns / 2} {
      set head [get_pins $root/A]
      set name ${balance_prefix}_${root}
      add_buffer $step_cell $name [box_centre [[$block findInst $root] getBBox]] $head
      incr tier_buffers
    }
  }
}

# Padding
# A leaf that misses the floor by more than half a step gets one more
# buffer ahead of its input per round, a delay cell where a whole one fits.
set delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set delay_ns 0.9
set added 0
if {![info exists balance_rounds]} {
  set balance_rounds 6
}
if {![info exists balance_prefix]} {
  set balance_prefix balance
}
if {$tier_buffers} {
  set balance_rounds 0
}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set changed 0
  dict for {leaf pins} $leaves {
    lassign [leaf_arrivals $pins] early late
    set need [expr {$floor - $early}]
    if {$need < $step_ns / 2} {
      continue
    }
    set master [expr {$need >= $delay_ns ? $delay_cell : $step_cell}]
    set name ${balance_prefix}_${leaf}_$round
    dict set heads $leaf [add_buffer $master $name [dict get $places $leaf] [dict get $heads $leaf]]
    incr changed
  }
  if {!$changed} {
    break
  }
  incr added $changed
  if {$round + 1 < $balance_rounds} {
    estimate_parasitics -global_routing
  }
}

set earliest [tcl::mathfunc::min {*}[lmap pin $top_sinks {arrival $pin}]]
puts [format "Balance: %d root and %d leaf buffers in %d rounds, top sinks from %.3f ns, latest sink %.3f ns" \
  $tier_buffers $added $round $earliest [bank_latest]]
