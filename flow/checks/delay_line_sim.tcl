# Delay-line cut-out of the routed group at one corner, with its delays as SDF
# Run as: CORNER=slow|fast ODB=... SPEF=... SDF=... NETLIST=... MAP=... openroad -no_init -exit flow/checks/delay_line_sim.tcl

source flow/platform.tcl
set corner $::env(CORNER)
read_liberty [set ${corner}_lib]
read_db $::env(ODB)
read_spef $::env(SPEF)

# Lines and their stages
set taps 0
set line_order {}
set lines {}
foreach cell [get_cells -hierarchical *_line.g_tap*.u_*.u_cell] {
  set name [get_full_name $cell]
  if {![regexp {^(.*_line)\.g_tap\[(\d+)\]\.u_(forward|return)\.u_cell$} $name -> line tap side]} {
    continue
  }
  if {![dict exists $lines $line]} {
    lappend line_order $line
  }
  dict set lines $line $side $tap $name
  set taps [expr {max($taps, $tap + 1)}]
}
puts "[llength $line_order] lines of $taps taps"
if {[llength $line_order] == 0} {
  puts "no delay-line stages in $::env(ODB)"
  exit 1
}

# Every line is set to its last tap, where no forward stage is stopped
set turn [expr {$taps - 1}]

proc stage {line side tap} {
  global lines
  if {![dict exists $lines $line $side $tap]} {
    puts "$line has no $side stage at tap $tap"
    exit 1
  }
  return [dict get $lines $line $side $tap]
}

proc net_of {name pin} {
  return [get_full_name [get_nets -of_objects [get_pins $name/$pin]]]
}

# The cut-out net on a stage input, which must be the output of the stage
# that the folded line puts there
proc fed_by {line name pin expected} {
  global driven
  set net [net_of $name $pin]
  if {![dict exists $driven $net] || [dict get $driven $net] ne $expected} {
    puts "$line: $name/$pin is on $net, not on the output of $expected"
    exit 1
  }
  return $expected
}

# Icarus splits an SDF instance path at every dot, escaped or not, so the
# cut-out names each stage and net afresh, and a map file gives the names in
# the layout.
set out [open $::env(NETLIST) w]
set map [open $::env(MAP) w]
set count [llength $line_order]
puts $out "module iob_group ("
puts $out "  input wire \[[expr {$count - 1}]:0\] line_in,"
puts $out "  output wire \[[expr {$count - 1}]:0\] line_out"
puts $out ");"
set index 0
foreach line $line_order {
  puts $out "\n  // $line"
  puts $map "line $index $line"

  # Stage outputs, named after the stage
  set driven {}
  for {set tap 0} {$tap < $taps} {incr tap} {
    foreach side {forward return} {
      set name [stage $line $side $tap]
      set local line${index}_${side}${tap}
      dict set driven [net_of $name Y] ${local}_out
      puts $map "stage $local $name"
      puts $out "  wire ${local}_out;"
    }
  }

  # Off-path arcs are disabled, so that each stage's output slew, and with
  # it the next stage's delay, comes from the arc that the signal takes at
  # the last tap rather than the worst arc of the cell.
  for {set tap 0} {$tap < $taps} {incr tap} {
    set select [expr {$tap == $turn ? "1'b1" : "1'b0"}]

    set name [stage $line forward $tap]
    if {$tap == 0} {
      set net [net_of $name A0]
      if {[dict exists $driven $net]} {
        puts "$line: input $net is driven inside the line"
        exit 1
      }
      set previous "line_in\[$index\]"
    } else {
      set previous [fed_by $line $name A0 line${index}_forward[expr {$tap - 1}]_out]
    }
    puts $out "  [get_property [get_cells $name] ref_name] line${index}_forward${tap} (.A0($previous), .A1(1'b0), .S(1'b0),\
      .Y(line${index}_forward${tap}_out));"
    set_disable_timing -from A1 -to Y [get_cells $name]
    set_disable_timing -from S -to Y [get_cells $name]

    set name [stage $line return $tap]
    set across [fed_by $line $name A1 line${index}_forward${tap}_out]
    if {$tap == $taps - 1} {
      set back $select
    } else {
      set back [fed_by $line $name A0 line${index}_return[expr {$tap + 1}]_out]
    }
    puts $out "  [get_property [get_cells $name] ref_name] line${index}_return${tap} (.A0($back), .A1($across), .S($select),\
      .Y(line${index}_return${tap}_out));"
    set_disable_timing -from S -to Y [get_cells $name]
    if {$tap == $turn} {
      set_disable_timing -from A0 -to Y [get_cells $name]
    } else {
      set_disable_timing -from A1 -to Y [get_cells $name]
    }
  }
  puts $out "  assign line_out\[$index\] = line${index}_return0_out;"
  incr index
}
puts $out "\nendmodule"
close $out
close $map

# Picoseconds, the resolution of the cell models
write_sdf -no_timestamp -no_version -digits 3 $::env(SDF)
puts "wrote $::env(NETLIST) and $::env(SDF)"
