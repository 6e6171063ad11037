# Gate on a placed level: every endpoint constrained, every constraint matching
# something, macros legal and every supply pin connected.
# Run as: LEVEL=iob_group ODB=... SDC_FILES="..." openroad -no_init -exit flow/checks/placed.tcl
# Ends with PLACED PASS, or PLACED FAIL and exit 1.

source flow/scripts/open.tcl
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

# Constraints that match nothing. The SDC's object queries are wrapped so that
# an empty match is counted rather than passed over with a warning.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::placed_check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::placed_check_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::placed_check_$command $command
}
rule constraints_match [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] queries matched nothing [lrange $unmatched 0 3]"

# Unconstrained endpoints and unclocked registers
source $rc_tcl
estimate_parasitics -placement
set setup_log [file join $report_dir placed_check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks > $setup_log
set findings 0
set channel [open $setup_log]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: There (is|are) (\d+)} $line -> verb count]} {
    incr findings $count
  }
}
close $channel
rule endpoints_constrained [expr {$findings == 0}] "$findings findings in $setup_log"

# Legal placement and macros inside the core without overlap
set placement_ok [expr {![catch {check_placement} message]}]
rule legal_placement $placement_ok "check_placement [expr {$placement_ok ? "clean" : $message}]"

set core [$block getCoreArea]
set outside {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] a ax0 ay0 ax1 ay1
    lassign [lindex $macros $j] b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend overlapping "$a/$b"
    }
  }
}
rule macros_legal [expr {[llength $outside] == 0 && [llength $overlapping] == 0}] \
  "[llength $macros] macros, outside core: $outside, overlapping: $overlapping"

# Every supply pin on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule supplies_connected [expr {[llength $loose] == 0}] \
  "[llength $loose] supply pins off their net [lrange $loose 0 3]"

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set grid_ok [expr {![catch {check_power_grid -net [$net getName]} message]}]
    rule grid_[$net getName] $grid_ok "check_power_grid [expr {$grid_ok ? "clean" : $message}]"
  }
}

if {$failures} {
  puts "PLACED FAIL: $failures rules"
  exit 1
}
puts "PLACED PASS"
