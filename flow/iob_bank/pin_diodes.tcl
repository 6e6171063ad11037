# Diodes beside the group input pins that carry no diffusion in the abstract
#
# The group's abstract gives a pin diffusion only where a driver or diode
# joins it on the pin's layer or below (flow/scripts/abstract.tcl), and 101
# of its input pins have none. While the pin's layer is etched, the top's
# wire on such a pin then meets the group's own metal and gates with no
# junction, and the top's antenna check sees only the top's metal: in run
# r43 the GDS check found u_group0/fab_tx_data[148] at 414 against 400 on
# met2, of which the top's wire gave 205, while sign-off's check passed.
# Each such pin's top net gets a diode in the row just outside the group,
# across from the pin, so that the net has a junction on the lowest layers
# whatever either level routes. An output pin without diffusion has its
# port buffer a few microns inside, so the top's gates on it are all the
# gates there are, and the top's check sees them.
#
# The diodes go in before global placement and are held through it. Added
# in the route stage instead (trial r45), 684 of them for every pin without
# diffusion pushed the cells beside the groups up to 14 um, the ECO's first
# clock step changed 187 cells, and its routing met a pin without access
# (DRT-1231).
#
# Sourced by place.tcl before global placement. Sets ::pin_diode_count.

set block [ord::get_db_block]

# Input signal pins of the abstract without ANTENNADIFFAREA
set lef_file $group_views/iob_group.lef
if {![file readable $lef_file]} {
  error "pin_diodes: no group abstract $lef_file"
}
set channel [open $lef_file]
set bare {}
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set signal 1
    set input 0
    set diffusion 0
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND|CLOCK)} $line]} {
    set signal 0
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT} $line]} {
    set input 1
  } elseif {$pin ne "" && [regexp {ANTENNADIFFAREA} $line]} {
    set diffusion 1
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    if {$signal && $input && !$diffusion} {
      lappend bare $pin
    }
    set pin ""
  }
}
close $channel
if {![llength $bare]} {
  error "pin_diodes: every input pin of $lef_file has diffusion, or none was read"
}

set diode_master [[ord::get_db] findMaster $pin_diode_cell]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::pin_diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iob_group"} {
    continue
  }
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] ni $bare} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "pin_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    if {$y > $middle_y} {
      set y [expr {[$box yMax] + $row_height}]
    } else {
      set y [expr {[$box yMin] - 2 * $row_height}]
    }
    set diode [odb::dbInst_create $block $diode_master pin_diode$::pin_diode_count]
    [$diode findITerm DIODE] connect $net
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
    $diode setPlacementStatus FIRM
    incr ::pin_diode_count
  }
}
puts "Group pin diodes: $::pin_diode_count, on the [llength $bare] input pins of the abstract without diffusion"
