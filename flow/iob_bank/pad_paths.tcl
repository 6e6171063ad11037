# Pad wires: one port buffer at the foot of each corridor
#
# A pad wire runs from its group pin down to the lane between the groups and
# the SRAMs, along the lane to the foot of its corridor where the slice sits
# over an SRAM, and down the corridor to its pin. Each port's buffer is
# placed in the lane straight above its pin, at the corner, so the run along
# the lane and the run down the corridor are separate nets with no way round
# an SRAM, and the top's part of the path is one buffer and two wires.
# The repeaters and delay cells that earlier stages put on the chain between
# the port buffer and the group pin are taken out, and the route stage's
# repair adds what hold still needs. In run r39 placement had left pad_o[24]'s port buffer
# 219 um west of its pin under SRAM 1, behind a corner repeater, and the top
# wire took 1.03 ns at ss against the 0.8 ns of the budgets; pad_i[22] passed
# its port buffer, a repeater beside the corner and the corner repeater,
# 0.88 ns.
#
# Sourced by route.tcl before global routing, with the design's timing
# loaded. Sets ::pad_port_count.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lane height: between the SRAMs' top edge and the groups' bottom edge
set sram_top 0
set group_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *sram* [[$inst getMaster] getName]]} {
    set sram_top [expr {max($sram_top, [$box yMax])}]
  } elseif {$group_bottom eq "" || [$box yMin] < $group_bottom} {
    set group_bottom [$box yMin]
  }
}
if {$sram_top == 0 || $group_bottom eq ""} {
  error "pad_paths: no SRAM or group found"
}
set lane_y [expr {($sram_top + $group_bottom) / 2}]

# The signal loads and drivers on a net other than one instance
proc pad_other_iterms {net inst} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# The buffer's pin on the far side from the port
proc pad_far_net {buffer direction} {
  set pin [expr {$direction eq "INPUT" ? "X" : "A"}]
  set iterm [$buffer findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pad_paths: [$buffer getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Each port's buffer, and the repeaters between it and the group pin
set port_buffers {}
set chains {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match pad_* $port]} {
    continue
  }
  set direction [$bterm getIoType]
  set port_iterms [pad_other_iterms [$bterm getNet] ""]
  if {[llength $port_iterms] != 1} {
    error "pad_paths: $port has [llength $port_iterms] pins on its net, one port buffer expected"
  }
  set buffer [[lindex $port_iterms 0] getInst]
  if {![regexp {__(clk)?buf_\d+$} [[$buffer getMaster] getName]]} {
    error "pad_paths: $port ends on [$buffer getName] ([[$buffer getMaster] getName]), no buffer"
  }
  set current $buffer
  while 1 {
    set far [pad_other_iterms [pad_far_net $current $direction] $current]
    if {[llength $far] != 1} {
      error "pad_paths: $port fans out to [llength $far] pins after [$current getName]"
    }
    set next [[lindex $far 0] getInst]
    if {[[$next getMaster] isBlock]} {
      break
    }
    if {![regexp {__(clkbuf|buf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$next getMaster] getName]]} {
      error "pad_paths: $port passes [$next getName] ([[$next getMaster] getName]) on its way to its group"
    }
    lappend chains [$next getName]
    set current $next
  }
  dict set port_buffers $port [$buffer getName]
}

# Repeaters out, in one call, since the resizer refuses a second one on
# parasitics that the first has made stale
if {[llength $chains]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}$chains
  if {[llength [$block getInsts]] != $before - [llength $chains]} {
    error "pad_paths: [expr {$before - [llength [$block getInsts]]}] cells taken out, [llength $chains] repeaters expected"
  }
  foreach name $chains {
    if {[$block findInst $name] ne "NULL"} {
      error "pad_paths: repeater $name was not taken out"
    }
  }
}

# Port buffers at the corners
set port_master [[ord::get_db] findMaster $pad_port_buffer]
dict for {port name} $port_buffers {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    error "pad_paths: port buffer $name of $port is gone ([expr {$name in $chains ? "listed as a repeater" : "not listed"}])"
  }
  if {[$buffer getMaster] ne $port_master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$pad_port_buffer] 0]
  }
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$port_master getWidth] / 2}]
  set y [expr {$lane_y - [$port_master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set ::pad_port_count [dict size $port_buffers]
detailed_placement
puts "Pad ports: $::pad_port_count buffers at the corridor feet, y [expr {double($lane_y) / $dbu}] um, [llength $chains] repeaters taken out"
