# Timing, clock arrival and hold-buffer area of a stage at one corner

source flow/scripts/open_corner.tcl
set stage $::env(STAGE)
read_db $out_dir/$stage.odb

# Parasitics: extracted once routed, else estimated from placement. The
# extraction goes through a SPEF file, because the timer does not see all of
# what extract_parasitics leaves in the session (slews came out at a tenth).
if {[string match {[56]_*} $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules([expr {$corner eq "slow" ? "max" : "min"}])
  write_spef $out_dir/$stage.$corner.spef
  read_spef $out_dir/$stage.$corner.spef
} else {
  source $rc_tcl
  estimate_parasitics -placement
}

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]

set reports $report_dir/$stage.$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

# Clock arrival at each register's active edge, midway between early and late
proc register_latency {pin} {
  set clock [lindex [get_property $pin clocks] 0]
  if {$clock eq ""} {
    return {}
  }
  set edge [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  return [list [get_full_name $clock] \
    [expr {($early + $late) / 2 - [sta::time_sta_ui [$clock time $edge]]}]]
}

# Pad registers launch into the pad outputs or capture from the pad inputs.
set pad_registers {}
foreach pin [get_fanout -from [get_ports pad_i*] -endpoints_only -flat] {
  lappend pad_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports {pad_o* pad_t*}] -startpoints_only -flat] {
  lappend pad_registers [get_full_name [get_cells -of_objects $pin]]
}

set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set found [register_latency $pin]
  if {$found eq ""} {
    continue
  }
  lassign $found clock latency
  dict lappend arrivals $clock $latency
  dict lappend arrivals all $latency
  if {[get_full_name [get_cells -of_objects $pin]] in $pad_registers} {
    dict lappend arrivals pad_registers $latency
  }
}

# Hold buffers against the area of all cells but fill and taps
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_buffers
  }
}

set summary [open $reports.summary.txt w]
puts $summary "$stage at $corner ([expr {[string match {[56]_*} $stage] ? "extracted" : "estimated"}] parasitics)"
foreach {check min_max} {setup max hold min} {
  puts $summary [format "%-6s WNS %8.3f ns  TNS %9.3f ns" $check \
    [sta::worst_slack -$min_max] [sta::total_negative_slack -$min_max]]
}
puts $summary [format "hold buffers %d, %.0f um2 of %.0f um2 cell area (%.2f%%)" \
  $hold_buffers $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $summary ""
puts $summary [format "%-14s %6s %9s %9s %9s %9s" "clock sinks" count "min ns" "mean ns" "max ns" "skew ns"]
dict for {group values} $arrivals {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $summary [format "%-14s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}
close $summary
set channel [open $reports.summary.txt]
puts [read $channel]
close $channel
