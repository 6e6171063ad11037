# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run as: LEVEL=iob_group ODB=build/iob_group/4_place.odb openroad -no_init -exit flow/checks/floorplan.tcl
# It prints one line per rule and ends with FLOORPLAN PASS, or FLOORPLAN FAIL and exit 1.

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set failures 0

proc rule {name ok detail} {
  global failures
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Targets
set targets [dict create \
  iob_group {utilization {42 58} top_layer met4 pin_layers {met2 met3 met4} macro_orient R0} \
  iob_bank {utilization {0 100} top_layer met5 pin_layers {met2 met3 met4 met5} macro_orient R0 channel 25.0}]
set target [dict get $targets $::env(LEVEL)]

# Die
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
lassign $die_area x0 y0 x1 y1
rule die_outline [expr {abs($die_w - ($x1 - $x0)) < 0.01 && abs($die_h - ($y1 - $y0)) < 0.01}] \
  "[format %.2f $die_w] x [format %.2f $die_h] um, settings $die_area"

# Utilization of the standard cells over the core, macros and their halos aside
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign [dict get $target utilization] low high
rule placed [expr {$unplaced == 0}] "$unplaced instances not placed"
rule utilization [expr {$utilization >= $low && $utilization <= $high}] \
  "[format %.1f $utilization]% of the free core, target $low to $high%"

# Routing layers of the settings
set top [lindex $route_layers end]
rule routing_layers [string equal $top [dict get $target top_layer]] \
  "settings route $route_layers, target top layer [dict get $target top_layer]"

# Pin sides, layers and pad order
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc side_of {box} {
  global die
  lassign $box layer bx0 by0 bx1 by1
  if {$by0 <= [$die yMin]} { return south }
  if {$by1 >= [$die yMax]} { return north }
  if {$bx0 <= [$die xMin]} { return west }
  if {$bx1 >= [$die xMax]} { return east }
  return inside
}

set side_rules {
  {^pad_} south
  {^(edge_clk|core_rst_n|word_phase)$} south
  {^cal_} south
  {^(fab_|cfg_|stat_|apb_|word_clk_out$)} north
}
set wrong_side {}
set wrong_layer {}
set pad_x [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong_side "$name:unplaced"
    continue
  }
  set layer [[lindex $box 0] getName]
  if {$layer ni [dict get $target pin_layers]} {
    lappend wrong_layer "$name:$layer"
  }
  set side [side_of $box]
  foreach {pattern want} $side_rules {
    if {[regexp $pattern $name] && $side ne $want} {
      lappend wrong_side "$name:$side"
    }
  }
  if {[regexp {^(pad_[iot])\[(\d+)\]$} $name -> bus bit]} {
    dict set pad_x $bus $bit [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  }
}
rule pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 5]"
rule pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins on other layers [lrange $wrong_layer 0 5]"

set out_of_order {}
dict for {bus bits} $pad_x {
  set previous -1
  foreach bit [lsort -integer [dict keys $bits]] {
    set x [dict get $bits $bit]
    if {$x <= $previous} {
      lappend out_of_order "$bus\[$bit\]"
    }
    set previous $x
  }
}
rule pad_order [expr {[dict size $pad_x] == 3 && [llength $out_of_order] == 0}] \
  "[dict size $pad_x] pad buses, [llength $out_of_order] bits out of order [lrange $out_of_order 0 5]"

# Clock pin at the middle of the south edge
set clock_box [pin_box [$block findBTerm edge_clk]]
set clock_um [expr {[um [lindex $clock_box 1]] + [um [expr {[lindex $clock_box 3] - [lindex $clock_box 1]}]] / 2.0}]
set middle_um [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
rule clock_pin [expr {abs($clock_um - $middle_um) <= 50.0}] \
  "edge_clk at [format %.1f $clock_um] um, middle [format %.1f $middle_um] um"

# Macros: orientation, inside the core, and the channels between groups
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set badly_turned {}
foreach inst $macros {
  if {[$inst getOrient] ne [dict get $target macro_orient]} {
    lappend badly_turned "[$inst getName]:[$inst getOrient]"
  }
}
rule macro_orientation [expr {[llength $badly_turned] == 0}] \
  "[llength $macros] macros, [llength $badly_turned] turned [lrange $badly_turned 0 3]"

if {[dict exists $target channel]} {
  set groups {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "iob_group"} {
      lappend groups [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
  }
  set groups [lsort -integer -index 0 $groups]
  set widest 0.0
  for {set i 1} {$i < [llength $groups]} {incr i} {
    set gap [um [expr {[lindex $groups $i 0] - [lindex $groups [expr {$i - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
  }
  rule channels [expr {[llength $groups] == 4 && $widest <= [dict get $target channel]}] \
    "[llength $groups] groups, widest channel [format %.2f $widest] um, limit [dict get $target channel] um"
}

# Scan: every flip-flop is a mux-D scan flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s(df|edf)} $master]} {
    incr scan
  } elseif {[regexp {__(df|edf)} $master]} {
    lappend plain [$inst getName]
  }
}
rule scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan scan flops, [llength $plain] plain [lrange $plain 0 3]"

if {$failures} {
  puts "FLOORPLAN FAIL: $failures rules"
  exit 1
}
puts "FLOORPLAN PASS"
