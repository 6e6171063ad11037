# Procedures shared by the clock-tree and clock-balance steps

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_centre {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [box_centre [$iterm getBBox]]
}
proc port_net {name} {
  return [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
}
# A cell on the site grid of the nearest row that holds a point, in the
# row's orientation. A point too near a row's east end is taken back until
# the cell fits, which matters in the narrow rows of the channels.
proc snap_to_row {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || [$box xMax] - [$box xMin] < $width} {
      continue
    }
    lassign [$row getOrigin] row_x row_y
    if {$best eq "" || abs($row_y - $y) < abs([lindex [[lindex $best 0] getOrigin] 1] - $y)} {
      set best [list $row]
    }
  }
  set row [lindex $best 0]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set x [expr {min($x, [[$row getBBox] xMax] - $width)}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + $site * int(floor(double($x - $row_x) / $site))}] $row_y
}

# A buffer at a location, driving the given load pins from their net. Its
# output net is named after it with _clk appended. Verilog and SPEF readers
# refuse a net and an instance of one name.
proc add_buffer {master name location loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  snap_to_row $inst [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  set input_net NULL
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    set input_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  return [get_pins $name/A]
}

proc driven_pins {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Clock-tree path of edge_clk in a group's timing view, min and max
proc clock_tree_path {lib} {
  set channel [open $lib r]
  set in_pin 0
  set kind ""
  set found [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set in_pin [expr {$pin eq "edge_clk"}]
    } elseif {$in_pin && [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
    } elseif {$in_pin && $kind ne "" && [regexp {values\s*\(\s*"([0-9.]+)"} $line -> value]} {
      if {![dict exists $found $kind]} {
        dict set found $kind $value
      }
      set kind ""
    }
  }
  close $channel
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "no clock-tree path on edge_clk in $lib"
  }
  return [list [dict get $found min] [dict get $found max]]
}

# Clock arrival at a pin, midway between early and late
# A hardened level's mean register insertion at a clock transition at its
# clock pin, interpolated in the table that its view session writes beside
# the view
proc register_insertion {lib slew} {
  set file [file rootname $lib].insertion
  if {![file readable $file]} {
    error "no register insertion beside $lib"
  }
  set channel [open $file r]
  set points {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^([0-9.]+) ([0-9.]+) \d+$} $line -> table_slew insertion]} {
      lappend points [list $table_slew $insertion]
    }
  }
  close $channel
  if {[llength $points] < 2} {
    error "no table of register insertion in $file"
  }
  set points [lsort -real -index 0 $points]
  set low [lindex $points 0]
  foreach high [lrange $points 1 end] {
    if {$slew <= [lindex $high 0] || $high eq [lindex $points end]} {
      break
    }
    set low $high
  }
  lassign $low s0 i0
  lassign $high s1 i1
  return [expr {$i0 + ($i1 - $i0) * ($slew - $s0) / ($s1 - $s0)}]
}

proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register clock pins below a net, through buffers and the word gate
proc tree_sinks {net} {
  set sinks {}
  foreach pin [driven_pins $net] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|sdlclkp)_\d+$} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend sinks {*}[tree_sinks [get_nets -of_objects $output]]
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}
