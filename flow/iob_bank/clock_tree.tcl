# iob_bank trunk and trees
#
# A placed trunk carries edge_clk from the root at the middle of the south
# edge to the four group clock pins by equal branches. The top's own edge
# and word sinks hang on trees of their own from the trunk's centre, padded
# so that they arrive with the groups' registers. SRAM clock pins and the
# forwarded word clock join the word tree once it is built.

set block [ord::get_db_block]
source flow/scripts/clock_procs.tcl

# Objects
set edge_net [port_net edge_clk]
set root_x [lindex [box_centre [[$block findBTerm edge_clk] getBBox]] 0]
set groups [lsort [lmap cell [get_cells -filter "ref_name == iob_group" *] {get_full_name $cell}]]
set srams [get_cells -hierarchical -filter "ref_name == $eye_ram_master" *]
if {[llength $groups] != 4 || [llength $srams] != 4} {
  error "expected four groups and four SRAMs, found [llength $groups] and [llength $srams]"
}
set group_pins {}
foreach group $groups {
  lappend group_pins [get_pins $group/edge_clk]
}
set group_pins [lsort -command {apply {{a b} {
  expr {[lindex [pin_centre $a] 0] < [lindex [pin_centre $b] 0] ? -1 : 1}
}}} $group_pins]

set word_gate [get_cells u_word_gate.*]
set word_gate_net [get_nets -of_objects [get_pins -of_objects $word_gate -filter "direction == output"]]
set word_gate_clock [get_pins -of_objects $word_gate -filter "lib_pin_name == CLK"]

# The trunk runs in the strip between the SRAMs' tops and the groups' south
# edges, which holds no macro.
set sram_top 0
foreach sram $srams {
  set sram_top [expr {max($sram_top, [um [[[sta::sta_to_db_inst $sram] getBBox] yMax]])}]
}
set group_bottom [um [[[sta::sta_to_db_inst [get_cells [lindex $groups 0]]] getBBox] yMin]]
set strip_y [expr {($sram_top + $group_bottom) / 2}]
set core_y [um [[$block getCoreArea] yMin]]

# SRAM clock pins and the forwarded clock's buffer leave the word net until
# its tree is built, so that the tree builder balances the flops alone.
set word_clk_out_buffer [get_cells -of_objects \
  [get_pins -of_objects [port_net word_clk_out] -filter "direction == output"]]
set held_pins [get_pins -of_objects $word_clk_out_buffer -filter "direction == input"]
foreach sram $srams {
  lappend held_pins {*}[get_pins -of_objects $sram -filter "lib_pin_name =~ clk*"]
}
foreach pin $held_pins {
  [sta::sta_to_db_pin $pin] disconnect
}

# Trunk
# Root at the port and a centre buffer where the trunk meets the strip. Each
# side then has a start buffer beside the centre, a repeater halfway out, a
# split buffer midway between its two groups, and a branch buffer beside the
# split for each group. Every branch from the centre is about 1,290 um long,
# and no trunk buffer drives more than about 430 um of wire. Global routing
# read the first trunk, whose centre buffer drove both sides, at 0.9 pF and
# 0.76 ns.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set loads [driven_pins $edge_net]
add_buffer $trunk_cell trunk_root [list $root_x [expr {$core_y + 5}]] $loads
add_buffer $trunk_cell trunk_centre [list $root_x $strip_y] $loads

set pin_x [lmap pin $group_pins {lindex [pin_centre $pin] 0}]
foreach side {west east} pair {{0 1} {2 3}} step {-1 1} {
  lassign $pair first second
  set loads [list [lindex $group_pins $first] [lindex $group_pins $second]]
  set split_x [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2}]
  add_buffer $trunk_cell trunk_$side [list [expr {$root_x + 8 * $step}] $strip_y] $loads
  add_buffer $trunk_cell repeater_$side [list [expr {($root_x + $split_x) / 2}] $strip_y] $loads
  add_buffer $trunk_cell split_$side [list $split_x $strip_y] $loads
  foreach index $pair offset {-8 8} {
    add_buffer $trunk_cell branch_$index [list [expr {$split_x + $offset}] $strip_y] [lindex $group_pins $index]
  }
}

# The placer put the word gate beside its enable register, at the west end
# of the strip, 870 um from the trunk's centre, and both word trunks then
# started there. The gate and the cell that drives its enable are moved
# beside the centre, ahead of the edge flops' clustering below: moved after
# it, the enable register kept a leaf 870 um away and its clock slew was
# 425 ps at tt (run b10s).
set gate_inst [sta::sta_to_db_inst $word_gate]
set enable_driver [[[$gate_inst findITerm GATE] getNet] getFirstOutput]
snap_to_row $gate_inst [ord::microns_to_dbu [expr {$root_x + 30}]] [ord::microns_to_dbu [expr {$strip_y + 10}]]
snap_to_row [$enable_driver getInst] [ord::microns_to_dbu [expr {$root_x + 40}]] [ord::microns_to_dbu [expr {$strip_y + 10}]]
set gate_location [box_centre [$gate_inst getBBox]]

# Roots of the top's own trees beside the centre buffer
set edge_loads {}
foreach pin [driven_pins [get_nets trunk_centre_clk]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne $trunk_cell && [get_full_name $pin] ne [get_full_name $word_gate_clock]} {
    lappend edge_loads $pin
  }
}

# Edge flops north of the groups, such as the word divider's, get a root of
# their own in the north tier, reached by a repeater in the middle channel.
# Built from the strip, the tree builder put their buffer beside the root,
# some 600 um from them across a group, and their clock slew was 0.87 ns at
# tt.
set group_top [um [[[sta::sta_to_db_inst [get_cells [lindex $groups 0]]] getBBox] yMax]]
set north_loads {}
set south_loads {}
foreach pin $edge_loads {
  if {[lindex [pin_centre $pin] 1] > $group_top} {
    lappend north_loads $pin
  } else {
    lappend south_loads $pin
  }
}
add_buffer $trunk_cell top_edge_root [list [expr {$root_x - 10}] $strip_y] $south_loads
set edge_roots [list top_edge_root]

# The other edge flops lie far apart along the strip and below it, too few
# for a tree. Each group of them within 150 um gets a buffer of its own
# beside it, so that no leaf wire spans the strip. One leaf of the tree
# builder reached flops 900 um apart, with a clock slew of 0.22 ns at tt.
set clusters {}
foreach pin $south_loads {
  lassign [pin_centre $pin] x y
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] first_x first_y members
    if {abs($first_x - $x) + abs($first_y - $y) < 150} {
      lset clusters $index [list $first_x $first_y [concat $members [list $pin]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list $x $y [list $pin]]
  }
}
foreach cluster $clusters index [lsearch -all $clusters *] {
  lassign $cluster first_x first_y members
  add_buffer sky130_fd_sc_hd__clkbuf_8 top_edge_south$index [list $first_x $first_y] $members
}
puts "Edge flops in the south: [llength $south_loads] in [llength $clusters] groups"
if {[llength $north_loads]} {
  set north_x [expr {[tcl::mathop::+ {*}[lmap pin $north_loads {lindex [pin_centre $pin] 0}]] / [llength $north_loads]}]
  set north_y [expr {$group_top + 10}]
  add_buffer sky130_fd_sc_hd__clkbuf_4 top_edge_north [list $north_x $north_y] $north_loads
  add_buffer $trunk_cell top_edge_channel [list $root_x [expr {($group_bottom + $group_top) / 2}]] \
    [get_pins top_edge_north/A]
  lappend edge_roots top_edge_north
}
add_buffer sky130_fd_sc_hd__clkbuf_8 top_word_root $gate_location $word_gate_clock
puts [format "Trunk: root at x %.1f um, strip at y %.1f um, group pins at x %s um" $root_x $strip_y $pin_x]

# Word trunks
# One word tree from the tree builder over the whole bank spread the top's
# word flops from 3.99 to 4.76 ns at ss once routed (run b9), since sequencer
# flops on either side of an SRAM hung on branches of very different length.
# The gate now feeds a placed trunk along each tier, in the strip for the
# south tier and along the middle of the north tier, which it reaches by a
# repeater up the middle channel. Each trunk splits into halves and quarters
# by equal branches of about 860 and 430 um, and the tree builder builds only
# the quarters' trees. A repeater halfway along each 860 um branch made the
# quarters later, not earlier (3.78 against 3.72 ns on placement estimates).
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set quarter_width [expr {([um [$core xMax]] - $core_x0) / 4}]
set north_y [expr {($group_top + [um [$core yMax]]) / 2}]
set word_tiers [dict create]
foreach pin [driven_pins $word_gate_net] {
  lassign [pin_centre $pin] x y
  set tier [expr {$y > $group_top ? "north" : "south"}]
  set quarter [expr {min(3, max(0, int(($x - $core_x0) / $quarter_width)))}]
  dict lappend word_tiers $tier/$quarter $pin
}
proc quarter_x {quarter} {
  global core_x0 quarter_width
  return [expr {$core_x0 + ($quarter + 0.5) * $quarter_width}]
}
set word_roots {}
set quarter_nets {}
# The south trunk runs a few rows above the edge trunk's buffers.
foreach tier {south north} y [list [expr {$strip_y + 10}] $north_y] {
  set root_loads {}
  foreach half {west east} quarters {{0 1} {2 3}} {
    set half_loads {}
    foreach quarter $quarters {
      if {[dict exists $word_tiers $tier/$quarter]} {
        lappend half_loads [add_buffer $trunk_cell word_${tier}_quarter$quarter [list [quarter_x $quarter] $y] \
          [dict get $word_tiers $tier/$quarter]]
        lappend quarter_nets word_${tier}_quarter${quarter}_clk
      }
    }
    if {![llength $half_loads]} {
      continue
    }
    set half_x [expr {([quarter_x [lindex $quarters 0]] + [quarter_x [lindex $quarters 1]]) / 2}]
    lappend root_loads [add_buffer $trunk_cell word_${tier}_$half [list $half_x $y] $half_loads]
  }
  if {[llength $root_loads]} {
    add_buffer $trunk_cell word_$tier [list [expr {$root_x + 20}] $y] $root_loads
    lappend word_roots word_$tier
  }
}

# The gate is a small cell, so a buffer beside it drives both trunks.
add_buffer $trunk_cell word_gate_buffer $gate_location [driven_pins $word_gate_net]
if {"word_north" in $word_roots} {
  add_buffer $trunk_cell word_channel [list $root_x [expr {($group_bottom + $group_top) / 2 + 20}]] \
    [get_pins word_north/A]
}
puts "Word trunks: [join [lmap key [lsort [dict keys $word_tiers]] {format "%s %d" $key [llength [dict get $word_tiers $key]]}] {, }] sinks"

# Top trees: the top's edge flops, the word trunks' quarters, and pclk
set tree_nets [concat $quarter_nets [list [get_full_name [port_net pclk]]]]
if {[llength $north_loads]} {
  lappend tree_nets top_edge_north_clk
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets

# Leaf buffers to their sinks
# The tree builder places a leaf buffer on its tree's plan, and where that
# falls on a group or an SRAM, legalisation takes it to the nearest row. Word
# leaves ended up to 1,000 um from their flops. Each buffer that drives
# only sinks and stands over 100 um from their centroid is moved to it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
  set sum_x 0.0
  set sum_y 0.0
  set leaf 1
  foreach iterm $loads {
    if {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {!$leaf || ![llength $loads]} {
    continue
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > [ord::microns_to_dbu 100]} {
    snap_to_row $inst $centre_x $centre_y
    incr moved
  }
}
puts "Leaf buffers moved to their sinks: $moved"

# Arrivals
# A group's registers lie its own insertion behind its clock pin. Its timing
# view gives that as the clock-tree path of edge_clk.
lassign [clock_tree_path [lindex $macro_libs($corner) end]] group_min group_max
if {$group_min <= 0.0 || $group_max > 6.0} {
  error "group insertion $group_min to $group_max ns is not a routed tree's"
}
set group_insertion [expr {($group_min + $group_max) / 2}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Padding
# The target T is the latest of three mean arrivals: the groups' registers,
# the top's edge flops and the top's word flops. The groups, the word tree
# and each edge root are then delayed at their roots until they are within
# 0.12 ns of T, in clock delay cells while more than 0.45 ns is missing and
# small buffers after that. The groups are delayed on both sides of the
# trunk alike, ahead of the repeaters.
set edge_sinks {}
foreach root $edge_roots {
  lappend edge_sinks {*}[tree_sinks [get_nets ${root}_clk]]
}
# The groups' registers and the top's word sinks are counted where routing
# will take them (tree_group_route_shift_ns and tree_word_route_shift_ns in
# the settings), since the placement estimates here place the groups early
# and the word tree late against the routed extraction.
set word_sinks [tree_sinks [get_nets top_word_root_clk]]
proc group_arrival {} {
  global group_pins group_insertion tree_group_route_shift_ns
  return [expr {[mean_arrival $group_pins] + $group_insertion + $tree_group_route_shift_ns}]
}
proc word_arrival {pins} {
  global tree_word_route_shift_ns
  return [expr {[mean_arrival $pins] + $tree_word_route_shift_ns}]
}
set target [tcl::mathfunc::max [group_arrival] [mean_arrival $edge_sinks] [word_arrival $word_sinks]]
puts [format "Target arrival T at %s: %.3f ns; groups' registers %.3f ns (pins %.3f ns, insertion %.3f to %.3f ns, route shift %+.3f ns), top edge %.3f ns, top word %.3f ns (route shift %+.3f ns)" \
  $corner $target [group_arrival] [mean_arrival $group_pins] $group_min $group_max $tree_group_route_shift_ns \
  [mean_arrival $edge_sinks] [word_arrival $word_sinks] $tree_word_route_shift_ns]

# A delay cell that overshoots T by more than the tolerance gives way to a
# small buffer.
set pad_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set trim_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set tolerance 0.12
set padded [list {trunk_west trunk_east} group_arrival]
foreach root $word_roots {
  lappend padded $root [list word_arrival [tree_sinks [get_nets ${root}_clk]]]
}
foreach root $edge_roots {
  lappend padded $root [list mean_arrival [tree_sinks [get_nets ${root}_clk]]]
}
foreach {roots measure} $padded {
  set count 0
  while {$target - [{*}$measure] > $tolerance} {
    set pads {}
    foreach root $roots {
      add_buffer [$pad_cell getName] ${root}_pad$count [box_centre [[$block findInst $root] getBBox]] [get_pins $root/A]
      lappend pads [$block findInst ${root}_pad$count]
    }
    estimate_parasitics -placement
    if {[{*}$measure] > $target + $tolerance} {
      foreach pad $pads {
        $pad swapMaster $trim_cell
      }
      estimate_parasitics -placement
    }
    incr count
  }
  puts [format "%s: %d padding stages, mean arrival %.3f ns" $roots $count [{*}$measure]]
}

# Word-tree nets and their drivers, for the pins that join the tree now
proc buffered_nets {net} {
  set nets [list $net]
  foreach pin [driven_pins $net] {
    set cell [get_cells -of_objects $pin]
    set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[regexp {__(clkbuf|clkdlybuf4s\d+)_\d+$} [get_property $cell ref_name]] && $output ni {"" NULL}} {
      lappend nets {*}[buffered_nets $output]
    }
  }
  return $nets
}
set south_nets [buffered_nets [get_nets word_south_clk]]
set north_nets [buffered_nets [get_nets word_north_clk]]
proc driver_distance {net pin} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $pin] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Each held pin goes to the one of its eight nearest word-tree nets in its
# own tier, the SRAMs' in the south and the forwarded clock's in the north,
# that
# brings the arrival at its measure pin closest to the aim: T for an SRAM
# clock pin, and for the forwarded clock's buffer a set lag after the fabric
# port registers' mean arrival at its output.
proc hang {pin measure aim word_nets} {
  set ranked [lsort -real -index 1 [lmap net $word_nets {list $net [driver_distance $net $pin]}]]
  set iterm [sta::sta_to_db_pin $pin]
  set best {}
  foreach candidate [lrange $ranked 0 7] {
    set net [lindex $candidate 0]
    $iterm connect [sta::sta_to_db_net $net]
    estimate_parasitics -placement
    set measured [arrival $measure]
    if {$best eq "" || abs($measured - $aim) < abs([lindex $best 1] - $aim)} {
      set best [list $net $measured]
    }
    $iterm disconnect
  }
  $iterm connect [sta::sta_to_db_net [lindex $best 0]]
  puts [format "%s on %s: %.3f ns against %.3f ns" [get_full_name $pin] [get_full_name [lindex $best 0]] \
    [lindex $best 1] $aim]
}

# The SRAM clock pins hang on the south word tier's nets, so they are aimed
# where that tier's estimates have to stand for T once routed.
foreach pin [lrange $held_pins 1 end] {
  hang $pin $pin [expr {$target - $tree_word_route_shift_ns}] $south_nets
}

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
puts [format "Fabric port registers: %d, mean arrival %.3f ns" [llength $fabric_registers] $fabric_mean]
set buffer_output [get_pins -of_objects $word_clk_out_buffer -filter "direction == output"]
hang [lindex $held_pins 0] $buffer_output [expr {$fabric_mean + $word_clk_out_lag_ns}] $north_nets
estimate_parasitics -placement

# Trunk wires
# Trunk and branch nets get twice the width and spacing, so that their
# detailed routes keep the global route's delays. In run b9 the latest sink
# came 0.2 ns later after detailed routing than on the global route.
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clkbuf_* [[$driver getInst] getName]] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__(s?e?df|dl)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {!$sinks} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Trunk nets on the wide rule: $trunk_nets"
