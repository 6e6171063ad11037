# iob_bank work in the ECO's clock step
#
# Signal nets whose driver is the largest buffer
# The slow step sizes up a buffer that drives a pin over the slew limit. Where
# the driver is already the largest buffer, the far pins are slow because of
# the wire's resistance. In run r21 two nets from the channel between
# groups 2 and 3 ran down to the strip and 730 um west along it, with
# 0.31 pF of wire: their drivers' outputs slewed in 0.32 ns and their 34 far
# pins in 1.21 ns. Such a net gets a buffer for its slow pins halfway along
# its routed wire to the farthest of them, or a chain of buffers at equal
# spacing where that wire is longer than two eco_split_span_um. In run r31
# one net from the centre channel was routed 5,473 um round the bank's east
# edge, mostly on met1, and after one buffer halfway its far pin still took
# 1.68 ns at ss.
utl::teeStringBegin
report_check_types -max_slew -violators
set violators [utl::teeStringEnd]
set slow_pins [dict create]
set small_clock_buffers [dict create]
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
    continue
  }
  set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver_pin] != 1} {
    continue
  }
  set driver [get_cells -of_objects $driver_pin]
  set master [get_property $driver ref_name]
  if {[regexp {^sky130_fd_sc_hd__(clk)?buf_16$} $master]} {
    dict lappend slow_pins [get_full_name $driver] $pin
  } elseif {[regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master -> drive]} {
    dict set small_clock_buffers [get_full_name $driver] $drive
  }
}

# Clock buffers on signal nets
# Placement's repair also uses clkbuf cells as repeaters, which the slow
# step does not size, and in run r24 a clkbuf_1 left 0.78 ns at its load.
# Such a driver becomes the buf with twice its drive.
dict for {driver_name drive} $small_clock_buffers {
  set larger sky130_fd_sc_hd__buf_[expr {min(2 * $drive, 16)}]
  replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$larger] 0]
  puts "Slew: $driver_name sized from clkbuf_$drive to $larger"
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc in_macro {x y} {
  global macro_boxes
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Node of a routed wire nearest a pin
proc nearest {points pin} {
  lassign [pin_centre $pin] x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set best {}
  foreach point $points {
    lassign $point u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $point $distance]
    }
  }
  return [lindex $best 0]
}

# Points along a routed wire
# The wire comes back from the splice as one path a segment, so the graph
# joins the ends that meet, and an end that lands on another segment.
# Returns the route from the driver to the farthest of the pins as a list
# of points in um, or nothing where the net has no wire.
proc routed_path {net driver pins} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set segments {}
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      lappend segments [list $x $y [$point getX] [$point getY]]
      set x [$point getX]
      set y [$point getY]
    }
  }

  # Nodes and edges
  set nodes [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set nodes "$x0 $y0" {}
    dict set nodes "$x1 $y1" {}
  }
  set points [dict keys $nodes]
  set edges [dict create]
  foreach point $points {
    dict set edges $point {}
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    dict lappend edges "$x0 $y0" [list "$x1 $y1" $length]
    dict lappend edges "$x1 $y1" [list "$x0 $y0" $length]
  }
  foreach point $points {
    lassign $point x y
    foreach other $points {
      lassign $other u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$distance > 0 && $distance <= 1000} {
        dict lappend edges $point [list $other $distance]
      }
    }
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      set on_horizontal [expr {abs($y - $y0) <= 200 && $y0 == $y1 && $x > min($x0, $x1) && $x < max($x0, $x1)}]
      set on_vertical [expr {abs($x - $x0) <= 200 && $x0 == $x1 && $y > min($y0, $y1) && $y < max($y0, $y1)}]
      if {$on_horizontal || $on_vertical} {
        foreach end [list "$x0 $y0" "$x1 $y1"] {
          lassign $end u v
          set distance [expr {abs($u - $x) + abs($v - $y)}]
          dict lappend edges $point [list $end $distance]
          dict lappend edges $end [list $point $distance]
        }
      }
    }
  }

  # Shortest routes from the node nearest the driver
  set start [nearest $points $driver]
  set distance [dict create $start 0]
  set previous [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open]} {
    set here [lindex [lsort -real -index 1 [lmap point $open {list $point [dict get $distance $point]}]] 0 0]
    set open [lsearch -all -inline -exact -not $open $here]
    dict set done $here 1
    foreach edge [dict get $edges $here] {
      lassign $edge next length
      set through [expr {[dict get $distance $here] + $length}]
      if {![dict exists $done $next] && (![dict exists $distance $next] || $through < [dict get $distance $next])} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $here
      }
    }
  }
  set far {}
  foreach pin $pins {
    set end [nearest $points $pin]
    if {[dict exists $distance $end] && ($far eq "" || [dict get $distance $end] > [dict get $distance $far])} {
      set far $end
    }
  }
  if {$far eq ""} {
    return {}
  }
  set route [list $far]
  while {[dict exists $previous [lindex $route 0]]} {
    set route [linsert $route 0 [dict get $previous [lindex $route 0]]]
  }
  return [lmap point $route {lmap value $point {um $value}}]
}

# The point nearest a fraction of the way along a route that lies outside
# the macros, taken every 5 um along it
proc route_point {route fraction} {
  set length 0.0
  foreach point [lrange $route 1 end] previous [lrange $route 0 end-1] {
    set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
  }
  set best {}
  set walked 0.0
  foreach point [lrange $route 1 end] previous [lrange $route 0 end-1] {
    lassign $previous x0 y0
    lassign $point x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along 0.0} {$along < $span} {set along [expr {$along + 5.0}]} {
      set x [expr {$x0 + ($x1 - $x0) * $along / $span}]
      set y [expr {$y0 + ($y1 - $y0) * $along / $span}]
      set miss [expr {abs($walked + $along - $length * $fraction)}]
      if {![in_macro $x $y] && ($best eq "" || $miss < [lindex $best 2])} {
        set best [list $x $y $miss]
      }
    }
    set walked [expr {$walked + $span}]
  }
  return [list [lrange $best 0 1] $length]
}

set split 0
dict for {driver_name pins} $slow_pins {
  set driver [get_pins -of_objects [get_cells $driver_name] -filter "direction == output"]
  set route [routed_path [sta::sta_to_db_net [get_nets -of_objects $driver]] $driver $pins]
  if {[llength $route] < 2} {
    puts "Slew: $driver_name is the largest buffer, but its net has no routed path to its slow pins, left as it is"
    continue
  }
  set length [lindex [route_point $route 0.5] 1]
  set pieces [expr {max(2, int(ceil($length / $eco_split_span_um)))}]
  set loads $pins
  for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
    lassign [lindex [route_point $route [expr {double($piece) / $pieces}]] 0] x y
    set name ${name_prefix}_split[incr split]
    insert_buffer -buffer_cell [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0] \
      -net [get_nets -of_objects $driver] -load_pins $loads -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # insert_buffer takes the name as a stem, so the new buffer is found as
    # the driver of its loads.
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    puts [format "Slew: %s is the largest buffer; its %d pins over the limit, %.0f um of route away, %d of %d along it go to %s at (%.1f, %.1f) um" \
      $driver_name [llength $pins] $length $piece $pieces [get_full_name $buffer] $x $y]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
}

# Trunk inputs over the slew target
# In run r21 the south word root drove both halves of its tier, 1,730 um of
# ruled wire, and the east half's buffer took its input in 0.77 ns at ss
# against the 0.75 ns limit. A trunk buffer whose input is over
# eco_trunk_slew_ns gets a driver of its own beside its driver, on that
# driver's input net, and the driver's net is routed again without it. The
# buffer with the fastest input stays on the driver, which in r21 took the
# west half's input to 0.735 ns.
# The tree builder's leaves are taken too, and the slow leaves of one driver
# share one new driver. In run r24 three leaves in the corridor west of
# SRAM 2, about 600 um of wire from their driver above the SRAM, took their
# input in 0.752 ns at ss.
set slow_trunks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(word_(south|north)_\w+|trunk_(west|east)|repeater_\w+|split_\w+|branch_\d+|clkbuf_leaf_\w+)$} $name]
      || ![string match *clkbuf* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins $name/A]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$slew > $eco_trunk_slew_ns && [llength $driver_pin] == 1} {
    dict lappend slow_trunks [get_full_name [get_cells -of_objects $driver_pin]] [list $name $slew]
  }
}
set twins 0
foreach {driver_name slow} $slow_trunks {
  set driver [get_cells $driver_name]
  set others 0
  foreach load [driven_pins [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]] {
    if {![string match *diode* [get_property [get_cells -of_objects $load] ref_name]]} {
      incr others
    }
  }
  set slow [lsort -real -index 1 $slow]
  if {[llength $slow] == $others} {
    set slow [lrange $slow 1 end]
  }
  set leaves [lsearch -all -inline -regexp -index 0 $slow {^clkbuf_leaf_}]
  set shares [lmap entry [lsearch -all -inline -not -regexp -index 0 $slow {^clkbuf_leaf_}] {list $entry}]
  if {[llength $leaves]} {
    lappend shares $leaves
  }
  foreach share $shares {
    set names [lmap entry $share {lindex $entry 0}]
    set pins [lmap name $names {get_pins $name/A}]
    set old_net [get_nets -of_objects [lindex $pins 0]]
    set feed [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
    set twin ${name_prefix}_[lindex $names 0]_driver
    add_buffer [get_property $driver ref_name] $twin [box_centre [[sta::sta_to_db_inst $driver] getBBox]] $pins
    set twin_input [[$block findInst $twin] findITerm A]
    $twin_input disconnect
    $twin_input connect $feed
    lappend ::reroute_nets [get_full_name $old_net]
    incr twins
    puts [format "Trunk: %s took their input in %s ns, now driven by %s beside %s" [join $names ", "] \
      [join [lmap entry $share {format %.3f [lindex $entry 1]}] ", "] $twin $driver_name]
  }
}

# Group clock pins
# The trunk's branches to the four groups are equal in length, but routed
# and extracted the west side's spans carry more capacitance than the east's
# (0.101 against 0.085 pF on the first span in run r16), so groups 2 and 3
# took the clock 0.05 ns before groups 0 and 1 at ss. Group 3's word
# registers were then the bank's earliest sinks, 0.704 ns before the latest.
# While the groups' registers spread over eco_group_tolerance_ns, one trunk
# buffer a round that serves only early groups is sized down, the one whose
# smaller size brings the four closest together. This comes after the move
# of all four against the top's latest sink below, which sizes both sides
# together and may leave them twice the tolerance apart.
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

# Groups against the bank's latest sink
# The groups' earliest registers sit the view's minimum clock-tree path
# behind the group pin, and the bank's latest sinks are top word registers
# and SRAM clock pins. In run r21 the top's word tree came out 0.17 ns
# later than in r16 (up to 5.220 ns at ss), the groups did not move, and
# the skew between them went over the limit. While the groups' earliest
# register lies more than eco_group_window_ns under the top's latest sink,
# the two sides' trunk buffers at one level are sized down together: the
# pair that brings it closest to that window, keeps the four groups within
# twice their tolerance and leaves the top's sinks the latest.
lassign [clock_tree_path $group_lib] tree_min tree_max
set zero_slew_insertion [register_insertion $group_lib 0.0]
proc group_span {} {
  global group_pins group_lib tree_min tree_max zero_slew_insertion
  set earliest {}
  set latest {}
  foreach pin $group_pins {
    set slew [expr {([get_property $pin slew_max_rise] + [get_property $pin slew_min_rise]) / 2}]
    set base [expr {[arrival $pin] + [register_insertion $group_lib $slew] - $zero_slew_insertion}]
    lappend earliest [expr {$base + $tree_min}]
    lappend latest [expr {$base + $tree_max}]
  }
  return [list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
}
set top_latest [tcl::mathfunc::max {*}[lmap pin $top_sinks {arrival $pin}]]
set group_aim [expr {$top_latest - $eco_group_window_ns}]
lassign [group_span] group_earliest group_latest
puts [format "Groups against the top: earliest group register %.3f ns, latest %.3f ns, top's latest sink %.3f ns, aim %.3f ns" \
  $group_earliest $group_latest $top_latest $group_aim]
if {$group_earliest < $group_aim - 0.01} {
  set allowed [expr {max(2 * $eco_group_tolerance_ns, [spread [group_registers]])}]
  set best [list {} {} [expr {$group_aim - $group_earliest}] $group_earliest]
  foreach pair {{trunk_west trunk_east} {repeater_west repeater_east} {split_west split_east}} {
    set originals [lmap cell $pair {[[$block findInst $cell] getMaster] getName}]
    foreach west_size {16 8 4 2} {
      foreach east_size {16 8 4 2} {
        set masters [list sky130_fd_sc_hd__clkbuf_$west_size sky130_fd_sc_hd__clkbuf_$east_size]
        if {$masters eq $originals} {
          continue
        }
        foreach cell $pair master $masters {
          replace_cell $cell $master
        }
        set slew [tcl::mathfunc::max {*}[lmap cell $pair {get_property [get_pins $cell/X] slew_max_rise}]]
        lassign [group_span] earliest latest
        set miss [expr {abs($group_aim - $earliest)}]
        if {$slew <= $eco_clock_slew_ns && $latest <= $top_latest && [spread [group_registers]] <= $allowed \
            && $miss < [lindex $best 2] - 0.01} {
          set best [list $pair $masters $miss $earliest]
        }
      }
    }
    foreach cell $pair master $originals {
      replace_cell $cell $master
    }
  }
  lassign $best pair masters miss earliest
  if {$pair eq ""} {
    puts "Groups against the top: no pair of trunk buffers brings them closer"
  } else {
    foreach cell $pair master $masters {
      replace_cell $cell $master
    }
    puts [format "Groups against the top: %s sized to %s, earliest group register %.3f ns" \
      [join $pair " and "] [join $masters " and "] $earliest]
  }
}

# Groups among themselves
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

# Top's edge registers against the groups' registers
# The pad budgets count from the mean arrival of the edge registers that the
# bank times. On the groups' views those are the top's own, in flat timing
# nearly all are the groups'. In run r39 the top's edge registers came out
# 0.224 ns after the groups' at ss (4.784 against 4.560 ns), the views timed
# every pad output about 0.33 ns better than flat timing, and pad_o[24]
# passed the bank at +0.311 ns and failed flat at -0.050 ns. Each edge
# root is brought to the groups' registers by itself, since the timing
# takes the register nearest the mean, and two roots balanced only in sum
# would leave that register far from it. While a root's registers lie more
# than eco_edge_tolerance_ns from the groups' registers, one padding cell
# ahead of that root a round takes the delay cell that brings them closest. The padding cells' nets carry the
# trunk's wide rule, and a resized cell's nets are routed again, so only a
# cell between two short nets of its own chain is taken: a long trunk net
# routed again on its rule had to clear its way through up to 156 other nets
# (run b13).
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}
set edge_pad_masters {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_2}
set group_mean [expr {[tcl::mathop::+ {*}[dict values [group_registers]]] / [llength $group_pins]}]
foreach root {top_edge_root top_edge_north} {
  if {[$block findInst $root] eq "NULL"} {
    continue
  }
  set sinks [tree_sinks [get_nets ${root}_clk]]
  set tier_mean [mean_arrival $sinks]
  puts [format "Top edge registers on %s: %d, mean %.3f ns, groups' registers %.3f ns" \
    $root [llength $sinks] $tier_mean $group_mean]
  if {abs($tier_mean - $group_mean) <= $eco_edge_tolerance_ns} {
    continue
  }
  set best [list {} {} [expr {abs($tier_mean - $group_mean)}] $tier_mean]
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![regexp "^${root}_pad\\d+\$" $cell]} {
      continue
    }
    set long 0
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] || [net_span $net] > $eco_edge_pad_span_um} {
        set long 1
      }
    }
    if {$long} {
      continue
    }
    set original [[$inst getMaster] getName]
    foreach name $edge_pad_masters {
      set master sky130_fd_sc_hd__$name
      if {$master eq $original} {
        continue
      }
      replace_cell $cell $master
      set trial [mean_arrival $sinks]
      set slew [get_property [get_pins $cell/X] slew_max_rise]
      if {$slew <= $eco_clock_slew_ns && abs($trial - $group_mean) < [lindex $best 2] - 0.01} {
        set best [list $cell $master [expr {abs($trial - $group_mean)}] $trial]
      }
    }
    replace_cell $cell $original
  }
  lassign $best cell master miss trial
  if {$cell eq ""} {
    puts "Top edge registers on $root: no padding cell brings them closer"
  } else {
    replace_cell $cell $master
    puts [format "Top edge registers on %s: %s now %s, mean %.3f ns" $root $cell $master $trial]
  }
}

# Forwarded word clock
# Flat timing in shift mode counts the output hold of word_clk_out from the
# mean of every edge register of the bank, most of them the groups'. In run
# r5 the edge left 0.032 ns after that mean at ff and the hold missed by
# 0.018 ns. The leaf pads lift the top's registers towards the groups', but
# not the port. While the port's edge lies more than half a step under its
# aim on this extraction, a buffer goes between the port's buffer and the
# port, one a round, as long as the edge stays inside the forwarded-clock
# window after the fabric port registers' mean.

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

# Port at the top of its window
# In run r21 and trial e21 the port's edge came 0.301 ns after the fabric
# port registers' mean, 1 ps past the window, since the tree stage hangs the
# port's buffer on placement estimates and the step below can only delay
# it. Within 10 ps of the ceiling, the cell that drives the port takes its
# input one level up the tree, from the input net of the buffer that fed it,
# and the step below then pads it towards its aim, no closer than 10 ps to
# the ceiling. Both nets are routed again.
if {$port_edge > $ceiling - 0.01} {
  set port_cell [get_cells -of_objects $port_driver]
  set head [get_pins -of_objects $port_cell -filter "direction == input"]
  set old_net [get_nets -of_objects $head]
  set parent [get_cells -of_objects [get_pins -of_objects $old_net -filter "direction == output"]]
  if {![regexp {__(clkbuf|clkdlybuf4s\d+)_\d+$} [get_property $parent ref_name]]} {
    error "forwarded clock: [get_full_name $port_cell] is fed by [get_full_name $parent], which is no clock buffer"
  }
  set parent_net [get_nets -of_objects [get_pins -of_objects $parent -filter "direction == input"]]
  set iterm [sta::sta_to_db_pin $head]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $parent_net]
  lappend ::reroute_nets [get_full_name $old_net] [get_full_name $parent_net]
  set port_edge [arrival $port_driver]
  puts [format "Forwarded clock: %s moved from %s to %s, word_clk_out %.3f ns" \
    [get_full_name $port_cell] [get_full_name $old_net] [get_full_name $parent_net] $port_edge]
}

# One buffer a round
# The buffer's size sets the step. In trial e22 the port came 0.054 ns under
# its aim after the move up, less than half of a clkbuf_2's 0.18 ns, and its
# shift-mode output hold at ff missed by 0.008 ns. Each size is tried on
# this extraction, and the one that lands closest to the aim, no closer than
# 10 ps to the ceiling, is kept if it brings the edge closer.
if {$aim - $port_edge <= 0.02} {
  puts "Forwarded clock: within 0.02 ns of its aim, left as it is"
} else {
  set port_buffer [$block findInst [get_full_name [get_cells -of_objects $port_driver]]]
  set name ${name_prefix}_forward
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $name]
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

  set best {}
  foreach size {1 2 4 8 16} {
    replace_cell $name sky130_fd_sc_hd__clkbuf_$size
    set edge [arrival [get_pins $name/X]]
    if {$edge <= $ceiling - 0.01 && ($best eq "" || abs($edge - $aim) < abs([lindex $best 1] - $aim))} {
      set best [list $size $edge]
    }
  }
  if {$best eq "" || abs([lindex $best 1] - $aim) >= abs($port_edge - $aim)} {
    odb::dbInst_destroy $inst
    $driver_iterm disconnect
    $driver_iterm connect [sta::sta_to_db_net $port_net]
    odb::dbNet_destroy $feed
    puts "Forwarded clock: no buffer size brings it closer to its aim under the ceiling, left as it is"
  } else {
    lassign $best size edge
    replace_cell $name sky130_fd_sc_hd__clkbuf_$size
    puts [format "Forwarded clock: %s (clkbuf_%d) added ahead of the port, word_clk_out %.3f ns" $name $size $edge]
  }
}

# Delay cells on the reset into the groups
# The tree stage's hold repair can put a delay cell on a reset
# synchronizer's output for the scan path to the next flop of its chain, and
# hang the reset's own loads behind it. In run r36 hold10667 (dlygate4sd3_1,
# 1.24 ns at ss) sat between u_edge_reset_sync.stage[3] and the test-mode mux
# that drives every core_rst_n, and flat timing missed the recovery of group
# 3's word registers by 0.274 ns, while the bank's own timing read +0.294 ns
# at u_group3/core_rst_n. On a path through eco_merge_through_pins under
# eco_merge_through_margin_ns, the pin after a delay cell goes back to the
# cell's input net, and the cell keeps its other loads. A cell with no other
# load is taken out, and the ECO's hold step that follows adds back what hold
# needs. In run r39 hold11606 (dlymetal6s4s_1, 0.39 ns at ss) drove only the
# mux, and the hold paths through it had +0.310 ns at ff, of which it gave
# 0.130 ns. Taking it out moved the flat recovery slack of u_group0's
# falling-edge tristate registers from +0.163 to +0.501 ns at ss (run r39e).
set delay_moves {}
set through [get_pins -quiet $eco_merge_through_pins]
if {[llength $through]} {
  foreach path [find_timing_paths -path_delay max -through $through \
      -group_path_count [llength $through] -endpoint_path_count 1 -slack_max $eco_merge_through_margin_ns] {
    set delay_output ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$delay_output ne ""} {
        lappend delay_moves [list $delay_output [sta::sta_to_db_pin $pin]]
        set delay_output ""
      }
      if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""
          && [regexp {__dlygate|__dlymetal} [get_property $cell ref_name]]} {
        set delay_output [sta::sta_to_db_pin $pin]
      }
    }
  }
}
foreach move [lsort -unique $delay_moves] {
  lassign $move output_iterm load_iterm
  set output_net [$output_iterm getNet]
  if {[$load_iterm getNet] ne $output_net} {
    continue
  }
  set inst [$output_iterm getInst]
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set loads 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set load_name [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]
  if {$input_net eq ""} {
    puts "Delay cell [$inst getName]: no input net, left as it is"
    continue
  }
  if {$loads < 2} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    $load_iterm disconnect
    $load_iterm connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend ::reroute_nets [$input_net getName]
    puts [format "Delay cell %s (%s): %s was its only load, cell taken out and the load put on net %s" \
      $name $master $load_name [$input_net getName]]
    continue
  }
  $load_iterm disconnect
  $load_iterm connect $input_net
  lappend ::reroute_nets [$output_net getName] [$input_net getName]
  puts [format "Delay cell %s (%s): %s taken back to net %s, %d loads left on the cell" \
    [$inst getName] [[$inst getMaster] getName] $load_name [$input_net getName] [expr {$loads - 1}]]
}
