# iob_bank: macros, taps, tie cells, pins and keep-outs

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $die_area die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_x0 + $die_x1) / 2.0}]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc place_locked {inst x y} {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

# Groups in the middle tier, west to east
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iob_group"} {
    if {![regexp {^u_group(\d+)$} [$inst getName] -> index]} {
      error "unexpected group instance [$inst getName]"
    }
    dict set groups $index $inst
  }
}
if {[dict size $groups] != 4} {
  error "found [dict size $groups] groups, expected 4"
}
set master [[dict get $groups 0] getMaster]
if {abs([um [$master getWidth]] - $group_width) > 0.001 || abs([um [$master getHeight]] - $group_height) > 0.001} {
  error "group master is [um [$master getWidth]] x [um [$master getHeight]] um, settings read $group_width x $group_height"
}
dict for {index inst} $groups {
  place_locked $inst [expr {$group_west + $index * $group_pitch}] $group_bottom
}

# SRAMs in the south tier, each centred under its group
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set srams [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sky130_sram_* $name]} {
    if {$name ne $eye_ram_master} {
      error "[$inst getName] is a $name, and this floorplan holds $eye_ram_master"
    }
    if {![regexp {^u_eye_ram(\d+)\.} [$inst getName] -> index]} {
      error "unexpected SRAM instance [$inst getName]"
    }
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 4} {
  error "found [dict size $srams] SRAMs, expected 4"
}
dict for {index inst} $srams {
  set group_box [box_um [[dict get $groups $index] getBBox]]
  set centre [expr {([lindex $group_box 0] + [lindex $group_box 2]) / 2.0}]
  set x [expr {$site_width * round(($centre - $sram_width / 2.0) / $site_width)}]
  place_locked $inst $x [expr {$sram_top - $sram_height}]
}

# Rows and taps
# Rows are cut around every macro with its halo. The rows of the south tier
# above and below the SRAMs stay over 14 um tall, so they keep their taps.
tapcell -distance 14 -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tie cells
# Synthesis leaves one tie cell for the whole bank, whose nets would reach
# every SRAM. Each tied pin gets a cell of its own, which is put on its pin,
# so the cells are left for the placer to move out of the SRAMs.
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_master] 0] library]]
foreach port {HI LO} {
  repair_tie_fanout $tie_library/$tie_master/$port
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master} {
    $inst setPlacementStatus NONE
  }
}

# Pin centres lie on the pin layer's vertical tracks
set pin_layer [$tech findLayer $signal_pin_layer]
set track_grid [$block findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [um $track_origin]
set track_pitch [um $track_step]

proc on_track {x} {
  global track_origin track_pitch
  return [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
}

proc edge_pin {name x edge} {
  global signal_pin_layer die_y0 die_y1
  set y [expr {$edge eq "south" ? $die_y0 + 0.5 : $die_y1 - 0.5}]
  place_pin -pin_name $name -layer $signal_pin_layer \
    -location [list [on_track $x] $y] -pin_size {0.28 1.0} \
    -force_to_die_boundary
}

proc iterm_x {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0}]
}

# Pad pins
# A slice above a corridor has its pad pins straight below its group pins.
# The pins of slices above an SRAM go to the foot of the nearer corridor,
# three tracks apart and still in pad order, because nothing crosses the
# SRAM from north to south.
set pad_pitch [expr {3 * $track_pitch}]
set group_pins [llength [get_ports {pad_i[*]}]]
set group_pins [expr {$group_pins / [dict size $groups]}]
set clearance [expr {$macro_halo + 2 * $track_pitch}]
set lanes {}
dict for {index group} $groups {
  lassign [box_um [[dict get $srams $index] getBBox]] sram_x0 sram_y0 sram_x1 sram_y1
  set sram_centre [expr {($sram_x0 + $sram_x1) / 2.0}]
  set ports {}
  set pad_x [dict create]
  set west_foot {}
  set east_foot {}
  for {set pin 0} {$pin < $group_pins} {incr pin} {
    set bit [expr {$index * $group_pins + $pin}]
    set slice_x [iterm_x $group "pad_o\[$pin\]"]
    foreach bus {pad_i pad_o pad_t} {
      set port "$bus\[$bit\]"
      lappend ports $port
      if {$slice_x < $sram_x0 - $clearance || $slice_x > $sram_x1 + $clearance} {
        dict set pad_x $port [iterm_x $group "$bus\[$pin\]"]
      } elseif {$slice_x < $sram_centre} {
        lappend west_foot $port
      } else {
        lappend east_foot $port
      }
    }
  }

  set x [expr {$sram_x0 - $clearance - ([llength $west_foot] - 1) * $pad_pitch}]
  set west_lane [list [expr {$x - $pad_lane}] $sram_x0]
  foreach port $west_foot {
    dict set pad_x $port $x
    set x [expr {$x + $pad_pitch}]
  }
  set x [expr {$sram_x1 + $clearance}]
  foreach port $east_foot {
    dict set pad_x $port $x
    set x [expr {$x + $pad_pitch}]
  }
  set east_lane [list $sram_x1 [expr {$x - $pad_pitch + $pad_lane}]]
  lappend lanes $index [list $west_lane $east_lane]

  set previous -1.0
  foreach port $ports {
    set x [on_track [dict get $pad_x $port]]
    if {$x < $previous + $pad_pitch - 0.001} {
      error "$port at $x um is out of pad order or too close to its neighbour"
    }
    set previous $x
    edge_pin $port $x south
  }
}

# Fabric pins straight above the group pins that their port registers feed
# or take from. Bank bit b of a port belongs to group b / w at its bit b % w,
# where w is the group's share of the port.
set fabric_ports {fab_rx_data fab_tx_data fab_tx_t fab_rx_tap_step fab_rx_tap_up
  fab_tx_tap_step fab_tx_tap_up fab_rx_slip}
foreach name $fabric_ports {
  set bits [get_ports "$name\[*\]"]
  set share [expr {[llength $bits] / [dict size $groups]}]
  for {set bit 0} {$bit < [llength $bits]} {incr bit} {
    set group [dict get $groups [expr {$bit / $share}]]
    edge_pin "$name\[$bit\]" [iterm_x $group "$name\[[expr {$bit % $share}]\]"] north
  }
}

# Clock, reset and test enables at the middle of the south edge, where the
# clock root, the divider and the reset synchronizer stand
edge_pin edge_clk $middle south
set_io_pin_constraint -pin_names [get_ports {edge_rst_n test_mode scan_en}] \
  -region bottom:[expr {$middle - 40}]-[expr {$middle + 40}]

# Each group's scan ports east of its east foot, under the group's own
set chains_per_group 0
foreach iterm [[dict get $groups 0] getITerms] {
  if {[string match {scan_in\[*} [[$iterm getMTerm] getName]]} {
    incr chains_per_group
  }
}
dict for {index group} $groups {
  set ports {}
  for {set chain 0} {$chain < $chains_per_group} {incr chain} {
    set bit [expr {$index * $chains_per_group + $chain}]
    lappend ports [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
  }
  set east [lindex [dict get $lanes $index] 1 1]
  lassign [box_um [$group getBBox]] group_x0 group_y0 group_x1 group_y1
  set_io_pin_constraint -pin_names $ports -region bottom:[expr {$east + 2}]-[expr {$group_x1 - 2}]
}

# APB, its clock and reset, the forwarded word clock and the top's own
# chains at the middle of the north edge, over the register block
set top_chains {}
for {set bit [expr {[dict size $groups] * $chains_per_group}]} {$bit < [llength [get_ports {scan_in[*]}]]} {incr bit} {
  lappend top_chains [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
}
set_io_pin_constraint -pin_names [concat [get_ports {apb_* pclk presetn word_clk_out}] $top_chains] \
  -region top:[expr {$middle - 250}]-[expr {$middle + 250}]

place_pins -hor_layers met3 -ver_layers $signal_pin_layer \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 4

# Keep-outs
# The placer would fill the channels and their mouths with logic, and global
# routing then overflows there. Channels and their mouths in the outer tiers
# are kept for wires. Only soft blockages serve here, because the legaliser
# counts any other kind as a hard one.
proc keep_out {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

set group_top [expr {$group_bottom + $group_height}]
for {set index 1} {$index < [dict size $groups]} {incr index} {
  set west [lindex [box_um [[dict get $groups [expr {$index - 1}]] getBBox]] 2]
  set east [lindex [box_um [[dict get $groups $index] getBBox]] 0]
  keep_out $west [expr {$group_bottom - $mouth_depth}] $east [expr {$group_top + $mouth_depth}]
}

# Above each SRAM runs the lane that takes pad wires from the group to the
# corridors, and the group's clock, phase and reset. Beside it run the
# corridors' pad wires.
dict for {index sram} $srams {
  lassign [box_um [$sram getBBox]] sram_x0 sram_y0 sram_x1 sram_y1
  keep_out $sram_x0 $sram_y1 $sram_x1 $group_bottom
  foreach lane [dict get $lanes $index] {
    keep_out [lindex $lane 0] $die_y0 [lindex $lane 1] $group_bottom
  }
}

puts "Groups [dict size $groups] at y $group_bottom um, pitch $group_pitch um, SRAM tops at $sram_top um"
