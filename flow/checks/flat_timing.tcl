# Flat timing of the bank at one mode and corner

source flow/checks/flat_timing_open.tcl

# Worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $session.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $session.hold.txt

set results [dict create mode $mode corner $corner]
foreach {check min_max} {setup max hold min} {
  dict set results ${check}_wns [sta::worst_slack -$min_max]
  dict set results ${check}_tns [sta::total_negative_slack -$min_max]
}

# Pad ports
# Every pad port must be timed, against the SDC's 2.0 ns outside the bank in
# func mode. A port left unconstrained shows an infinite slack.
set pad_report [open $session.pads.txt w]
puts $pad_report [format "%-12s %10s %10s" port "setup ns" "hold ns"]
set pad_worst [dict create setup 1e30 hold 1e30]
set pad_untimed {}
set pad_ports [get_ports -quiet {pad_i* pad_o* pad_t*}]
if {![llength $pad_ports]} {
  lappend faults "no pad ports"
}
foreach port $pad_ports {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $pad_report [format "%-12s %10s %10s" $name $setup $hold]
  if {![string is double -strict $setup] || ![string is double -strict $hold] ||
      abs($setup) > 1e6 || abs($hold) > 1e6} {
    lappend pad_untimed $name
    continue
  }
  dict set pad_worst setup [expr {min([dict get $pad_worst setup], $setup)}]
  dict set pad_worst hold [expr {min([dict get $pad_worst hold], $hold)}]
}
close $pad_report
dict set results pad_setup [dict get $pad_worst setup]
dict set results pad_hold [dict get $pad_worst hold]
if {[llength $pad_untimed]} {
  lappend faults "[llength $pad_untimed] pad ports untimed ([lrange $pad_untimed 0 4])"
}

# Parasitic annotation
set unannotated [annotation_faults $session]
dict set results unannotated $unannotated

# Unconstrained endpoints and other constraint gaps
check_setup -verbose > $session.check_setup.txt
set findings 0
set channel [open $session.check_setup.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)} $line -> count what]} {
    incr findings $count
    lappend faults "check_setup: $count $what"
  }
}
close $channel
dict set results check_setup $findings

dict set results faults $faults
dict set results complete 1
set channel [open $session.result w]
puts $channel $results
close $channel
puts "$mode $corner: setup [format %.3f [dict get $results setup_wns]] ns,\
  hold [format %.3f [dict get $results hold_wns]] ns, [llength $faults] faults"
