# Routing: global route, electrical repair, antennas, detailed route

source flow/scripts/open_corner.tcl
read_db $out_dir/$::env(SOURCE_STAGE).odb
source $rc_tcl
estimate_parasitics -placement

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_dont_use $dont_use
set_placement_padding -masters $tie_master -left 1 -right 1

set reports $report_dir/5_route

# Tree builder's wire rules
# With them the global router stopped inside the electrical repair's
# incremental routing on the group's register root (GRT-0183, heap
# underflow on clknet_0_edge_clk_regs, run r7, twice alike), so a level can
# route its tree on the default rule. The bank's own trunk rule stays.
if {[info exists route_clear_tree_rules] && $route_clear_tree_rules} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Tree builder's wire rules taken off $cleared nets"
}

# Planned repeaters on the level's long I/O wires, where the level has them
if {[info exists route_pad_paths_tcl]} {
  source $route_pad_paths_tcl
}

# Global route
# Pin access takes much of met1 and met2, so their capacity is cut harder
# than that of met3 and met4.
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists route_pin_access] || $route_pin_access} {
  pin_access
}
set congestion [expr {[info exists route_allow_congestion] && $route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file $reports.congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing

proc timing_summary {label} {
  global corner
  puts [format "%s at %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
timing_summary "Global route"

# Electrical repair on the global route's parasitics
# Slews are held under the limit by a margin, because the antenna diodes and
# the detailed router's detours still load some nets. Without a margin, 62
# pins ended up to 0.24 ns over the limit at ss; at 30%, the bank kept 42
# pins over it in run b10, on nets that the later diode rounds loaded with up
# to 30 diodes, and those are left to the ECO.
set slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 30}]
set wire_limit [expr {[info exists route_max_wire_length_um] ? "-max_wire_length $route_max_wire_length_um" : ""}]
repair_design -slew_margin $slew_margin -cap_margin 20 -max_utilization $max_utilization {*}$wire_limit

# Setup repair on the same parasitics, and hold where the level asks
# Pad paths lost up to 0.08 ns between the tree's estimate and extraction,
# so they are repaired here with a margin against the detailed router.
set hold_repair [expr {[info exists route_hold_margin_ns] ? "-hold -hold_margin $route_hold_margin_ns" : ""}]
repair_timing -setup -setup_margin $route_setup_margin_ns {*}$hold_repair -max_utilization $max_utilization \
  -repair_tns 100 -skip_buffer_removal

# Legalisation, then global routing again from the start. Incremental
# routing of the changed nets took the bank over 35 minutes without ending,
# both when it followed every repair and when it started after them; a whole
# global route takes 8.
detailed_placement
global_route -congestion_report_file $reports.congestion_repair.rpt {*}$congestion
estimate_parasitics -global_routing
timing_summary "After repair"

# Nets that the new global route detours can break the slew and capacitance
# limits again. They are repaired once more and the design routed again.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "After repair: $electrical slew and capacitance violations"
if {$electrical > 0 && [info exists route_second_repair] && $route_second_repair} {
  repair_design -slew_margin $slew_margin -cap_margin 20 -max_utilization $max_utilization {*}$wire_limit
  detailed_placement
  global_route -congestion_report_file $reports.congestion_repair.rpt {*}$congestion
  estimate_parasitics -global_routing
  timing_summary "After second repair"
}

# Antennas
# Each diode round legalises every placed cell. Where the level asks
# (route_hold_pad_registers), the pad registers are held in place through
# the rounds, since the pad budgets leave no room for a longer wire: in run
# r8 the rounds moved pin 15's falling-edge tristate register 97 um, into
# slice 13, and its pad output path lost 0.1 ns. Resizing is over by then,
# so a held register keeps its size.
proc pad_register_insts {} {
  set insts {}
  foreach pin [concat [get_fanout -from [get_ports -quiet pad_i*] -endpoints_only -flat] \
      [get_fanin -to [get_ports -quiet {pad_o* pad_t*}] -startpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getPlacementStatus] eq "PLACED" && [regexp {__s?e?df} [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}
set held_registers {}
if {[info exists route_hold_pad_registers] && $route_hold_pad_registers} {
  set held_registers [pad_register_insts]
  foreach inst $held_registers {
    $inst setPlacementStatus FIRM
  }
  puts "Pad registers held through the diode rounds: [llength $held_registers]"
}
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports.drc.rpt -verbose 1

# The detailed router's wires differ from the guides, and leave some nets
# over the antenna ratio again. Two rounds cleared them.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas $diode_cell -ratio_margin 30
  detailed_route -output_drc $reports.drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports.antennas.txt
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}
global_connect

write_db $out_dir/5_route.odb
tee -file $reports.area.txt report_design_area
