# Top's part of every pad path at ss against the pad budgets' top wires

source flow/scripts/open_corner.tcl

proc give_up {reason} {
  puts "FAIL pad_wires $reason"
  puts "PAD WIRES FAIL"
  exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  give_up "no database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}]"
}
read_db $::env(ODB)
if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
  give_up "no SPEF [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : {}}]"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  give_up "read_spef: $message"
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The budgets give the top's wires 0.8 ns before derates, and the sessions
# here carry the late derate.
set budget 0.8
set limit [expr {$budget * (1.0 + $ocv_derate)}]

# From the group pin to the port for an output, from the end of the input
# delay to the group pin for an input, which counts the driving cell's delay
# into the top's wire. Every transition and clock edge that reaches the port
# is taken.
set rows {}
set failures 0
set ports [get_ports -quiet {pad_i* pad_o* pad_t*}]
if {[llength $ports] != 192} {
  give_up "[llength $ports] pad ports, 192 expected"
}
foreach port $ports {
  set name [get_full_name $port]
  set output [expr {[get_property $port direction] eq "output"}]
  if {$output} {
    set path_ends [find_timing_paths -to $port -path_delay max -group_path_count 4 -endpoint_path_count 4]
  } else {
    set path_ends [find_timing_paths -from $port -path_delay max -group_path_count 4 -endpoint_path_count 4]
  }
  set worst ""
  set worst_pin ""
  foreach path_end $path_ends {
    set port_time ""
    set group_time ""
    set group_pin ""
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq $name} {
        set port_time [get_property $point arrival]
      } elseif {[regexp {^u_group\d/pad_[iot]\[\d+\]$} $pin_name]} {
        set group_time [get_property $point arrival]
        set group_pin $pin_name
      }
    }
    if {$port_time eq "" || $group_time eq ""} {
      continue
    }
    set top [expr {$output ? $port_time - $group_time : $group_time - $port_time}]
    if {$worst eq "" || $top > $worst} {
      set worst $top
      set worst_pin $group_pin
    }
  }
  if {$worst eq ""} {
    puts "FAIL pad_wires $name: no timed path between the port and a group pin"
    incr failures
    continue
  }
  if {$worst > $limit} {
    incr failures
  }
  lappend rows [list $name $worst_pin $worst]
}

puts [format "Top's part of the pad paths at ss, %s, %s, limit %.3f ns (%.1f ns and the %.0f%% late derate)" \
  $::env(ODB) $::env(SPEF) $limit $budget [expr {$ocv_derate * 100}]]
puts ""
puts [format "%-11s %-22s %8s" port "group pin" "top ns"]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row name pin top
  puts [format "%-11s %-22s %8.3f%s" $name $pin $top [expr {$top > $limit ? "  over" : ""}]]
}
puts ""
set worst_row [lindex [lsort -real -decreasing -index 2 $rows] 0]
foreach row $rows {
  lassign $row name pin top
  if {$top > $limit} {
    puts [format "FAIL pad_wires %s: %.3f ns from %s, limit %.3f ns" $name $top $pin $limit]
  }
}
if {[llength $worst_row]} {
  lassign $worst_row name pin top
  puts [format "Worst: %s, %.3f ns from %s, of %d ports" $name $top $pin [llength $rows]]
}
puts [expr {$failures ? "PAD WIRES FAIL" : "PAD WIRES PASS"}]
exit [expr {$failures > 0}]
