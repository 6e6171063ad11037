# iob_group: pins, taps and delay lines

set block [ord::get_db_block]
set pins [llength [get_ports pad_i*]]
lassign $die_area die_x0 die_y0 die_x1 die_y1

# Pin centres lie on the pin layer's vertical tracks
set track_layer [[ord::get_db_tech] findLayer $signal_pin_layer]
set track_xs [[$block findTrackGrid $track_layer] getGridX]
set track_pitch [ord::dbu_to_microns [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]]

proc on_track {x} {
  global track_xs
  set dbu [ord::microns_to_dbu $x]
  set best [lindex $track_xs 0]
  foreach track $track_xs {
    if {abs($track - $dbu) < abs($best - $dbu)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

proc slice_centre {pin} {
  global slice_width
  return [expr {($pin + 0.5) * $slice_width}]
}

proc south_pin {name x} {
  global signal_pin_layer die_y0
  place_pin -pin_name $name -layer $signal_pin_layer \
    -location [list [on_track $x] $die_y0] -pin_size {0.28 1.0} \
    -force_to_die_boundary
}

# Pad pins under their slice, three tracks apart
set pad_pitch [expr {3 * $track_pitch}]
for {set pin 0} {$pin < $pins} {incr pin} {
  set centre [slice_centre $pin]
  south_pin "pad_i\[$pin\]" [expr {$centre - $pad_pitch}]
  south_pin "pad_o\[$pin\]" $centre
  south_pin "pad_t\[$pin\]" [expr {$centre + $pad_pitch}]
}

# Clock, phase and reset at the middle of the south edge, between the pad
# pins of slices 7 and 8
set middle [expr {($die_x0 + $die_x1) / 2.0}]
south_pin edge_clk $middle
south_pin word_phase [expr {$middle - 4 * $track_pitch}]
south_pin core_rst_n [expr {$middle + 4 * $track_pitch}]

# Fabric pins above the west part of their slice
proc port_bits {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set fabric_width 30.0
for {set pin 0} {$pin < $pins} {incr pin} {
  set fabric [concat \
    [port_bits fab_rx_data [expr {10 * $pin}] 10] \
    [port_bits fab_tx_data [expr {10 * $pin}] 10] \
    [port_bits fab_tx_t [expr {4 * $pin}] 4]]
  foreach name {fab_rx_tap_step fab_rx_tap_up fab_tx_tap_step fab_tx_tap_up fab_rx_slip} {
    lappend fabric "$name\[$pin\]"
  }
  set x0 [expr {$pin * $slice_width + 0.5}]
  set x1 [expr {$x0 + $fabric_width}]
  set_io_pin_constraint -pin_names $fabric -region top:$x0-$x1
}

# Configuration and status in the east parts of the middle eight slices,
# under the register block of the bank's north tier
set config [get_ports {cfg_* stat_*}]
set first_slice 4
set config_slices 8
set per_slice [expr {int(ceil([llength $config] / double($config_slices)))}]
for {set slice 0} {$slice < $config_slices} {incr slice} {
  set share [lrange $config [expr {$slice * $per_slice}] [expr {($slice + 1) * $per_slice - 1}]]
  set x0 [expr {($first_slice + $slice) * $slice_width + $fabric_width + 1.0}]
  set x1 [expr {($first_slice + $slice + 1) * $slice_width - 0.5}]
  set_io_pin_constraint -pin_names $share -region top:$x0-$x1
}

# Calibration to the west of the south edge, towards the sequencer's corridor
set_io_pin_constraint -pin_names [get_ports cal_*] \
  -region bottom:[expr {$die_x0 + 4}]-[expr {2.5 * $slice_width}]

# Test and scan to the east of the south edge
set_io_pin_constraint -pin_names [get_ports {test_mode scan_*}] \
  -region bottom:[expr {13.5 * $slice_width}]-[expr {$die_x1 - 4}]

place_pins -hor_layers met3 -ver_layers $signal_pin_layer \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 4

# Taps
set ::env(TAP_CELL_NAME) $tap_cell
source $platform_dir/tapcell.tcl

# Delay lines and pad registers
# Each pin's three lines stand in its slice, receive, transmit and tristate
# from west to east like their pad pins. Tap k of a line is its forward and
# return stage side by side in row k above the pad rows, so every tap sees
# the same wires. Tap 0, where a line starts and ends, is nearest the pads.
# The registers that launch into a line or capture from it take the pad rows
# under its tap 0, because the pad budget leaves no room for long wires.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stage_width [[[ord::get_db] findMaster $delay_cell] getWidth]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [lindex [$row getOrigin] 1] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set core [$block getCoreArea]

# Sites already taken in each row, as {x0 x1} in DBU
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A cell stays within half a slice of where it is wanted
set search_sites [expr {int([ord::microns_to_dbu [expr {$slice_width / 2}]] / $site_width)}]

proc place_near {inst row_index x} {
  global taken site_width core rows_by_y row_ys search_sites
  set y [lindex $row_ys $row_index]
  set row [dict get $rows_by_y $y]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
  set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  for {set step 0} {$step < $search_sites} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      set clear [expr {$candidate >= [$core xMin] && $candidate + $width <= [$core xMax]}]
      foreach span $blocked {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $candidate [expr {$candidate + $width}]]
        return 1
      }
    }
  }
  return 0
}

proc net_insts {iterm direction} {
  set insts {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other getIoType] eq $direction && [$other getInst] ne [$iterm getInst]} {
      lappend insts [$other getInst]
    }
  }
  return $insts
}

proc is_flop {inst} {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

set line_names {rx_line tx_line t_line}
set stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_pin\\?\[(\d+)\\?\]\.u_pin\.u_(\w+)\.g_tap\\?\[(\d+)\\?\]\.u_(forward|return)\.} \
      [$inst getName] -> pin line tap stage]} {
    dict set stages $pin $line $tap $stage $inst
  }
}

# Tap 0's stages take their own sizes (delay_tap0_cells in the settings)
set resized_stages 0
dict for {pin lines} $stages {
  dict for {line taps} $lines {
    dict for {stage master_name} $delay_tap0_cells {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name for tap 0"
      }
      if {![[dict get $taps 0 $stage] swapMaster $master]} {
        error "tap 0 $stage stage of $line in slice $pin does not take $master_name"
      }
      incr resized_stages
    }
  }
}
puts "Tap-0 stages resized: $resized_stages"

# At these sizes a slice's three tap-0 pairs take about 40 um of its 52 um
# row, so they do not fit round their column centres between the row's
# taps. They are packed instead, slice by slice from the west: each pair in
# line order, forward then return, each at the first free sites from the
# slice's west edge. Where the row's taps leave too little room for that
# within the slice, the slice starts where the one before it ended.
set tap0_y [lindex $row_ys $pad_rows]
set tap0_row [dict get $rows_by_y $tap0_y]

# Sites from x for the pin's six tap-0 stages, as {inst x ...}, or {} if the
# last would end beyond the slice's east edge
proc pack_tap0 {pin x} {
  global stages line_names taken tap0_y site_width core slice_width
  set right [expr {min([$core xMax], [ord::microns_to_dbu [expr {($pin + 1) * $slice_width}]])}]
  set blocked [expr {[dict exists $taken $tap0_y] ? [dict get $taken $tap0_y] : {}}]
  set sites {}
  foreach line $line_names {
    foreach stage {forward return} {
      set inst [dict get $stages $pin $line 0 $stage]
      set width [[$inst getMaster] getWidth]
      set x [expr {[$core xMin] + ($x - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
      for {set moved 1} {$moved} {} {
        set moved 0
        foreach span $blocked {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set x [expr {[$core xMin] + ([lindex $span 1] - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
            set moved 1
          }
        }
      }
      lappend sites $inst $x
      set x [expr {$x + $width}]
    }
  }
  return [expr {$x <= $right ? $sites : {}}]
}

set placed_stages 0
set previous_end [$core xMin]
foreach pin [lsort -integer [dict keys $stages]] {
  set slice_left [expr {max([$core xMin], [ord::microns_to_dbu [expr {$pin * $slice_width}]])}]
  set sites [pack_tap0 $pin [expr {max($previous_end, $slice_left)}]]
  if {![llength $sites]} {
    set sites [pack_tap0 $pin $previous_end]
  }
  if {![llength $sites]} {
    error "no room for the tap-0 stages of slice $pin"
  }
  foreach {inst x} $sites {
    $inst setOrient [$tap0_row getOrient]
    $inst setLocation $x $tap0_y
    $inst setPlacementStatus FIRM
    set previous_end [expr {$x + [[$inst getMaster] getWidth]}]
    dict lappend taken $tap0_y [list $x $previous_end]
    incr placed_stages
  }
}

set pad_registers 0
dict for {pin lines} $stages {
  dict for {line taps} $lines {
    # The outer slices lose the core margin, so their columns are narrower.
    set left [expr {max([$core xMin], [ord::microns_to_dbu [expr {$pin * $slice_width}]])}]
    set right [expr {min([$core xMax], [ord::microns_to_dbu [expr {($pin + 1) * $slice_width}]])}]
    set column [lsearch -exact $line_names $line]
    set centre [expr {$left + ($column * 2 + 1) * ($right - $left) / 6}]

    dict for {tap pair} $taps {
      if {$tap == 0} {
        continue
      }
      foreach stage {forward return} offset [list [expr {-$stage_width / 2}] [expr {$stage_width / 2}]] {
        if {![place_near [dict get $pair $stage] [expr {$pad_rows + $tap}] [expr {$centre + $offset}]]} {
          error "no room for tap $tap of $line in slice $pin"
        }
      }
      incr placed_stages 2
    }

    # Receive registers load the line's output. Transmit registers drive the
    # gate that feeds the line's input.
    set first [dict get $taps 0]
    if {$line eq "rx_line"} {
      set registers [net_insts [[dict get $first return] findITerm Y] INPUT]
    } else {
      set registers {}
      foreach gate [net_insts [[dict get $first forward] findITerm A0] OUTPUT] {
        foreach term [$gate getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend registers {*}[net_insts $term OUTPUT]
          }
        }
      }
    }
    # The first row has taps at twice the spacing, so it is left to the port
    # buffers and gates. The registers go in order of instance name, so that
    # every run places them alike (object handles differ between runs).
    set by_name [dict create]
    foreach register $registers {
      dict set by_name [$register getName] $register
    }
    foreach name [lsort [dict keys $by_name]] {
      set register [dict get $by_name $name]
      if {![is_flop $register]} {
        continue
      }
      set row_index 1
      while {![place_near $register $row_index $centre]} {
        if {[incr row_index] == $pad_rows} {
          error "no room in the pad rows for [$register getName]"
        }
      }
      incr pad_registers
    }
  }
}
puts "Delay stages placed: $placed_stages, pad registers placed: $pad_registers"
