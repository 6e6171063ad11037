# Timing and electrical ECO on the routed database, one corner a session
#
# The fast session repairs hold on the fast corner's extraction and only
# places its buffers. The slow session then repairs slew, capacitance, setup
# and hold at ss, and routes the design again if either session changed a
# cell. A session with nothing to change passes its database on as a copy,
# because a database written after extraction has lost the router's patches
# (run b7: 599 met3 minimum-area errors).

source flow/scripts/open_corner.tcl
set source_stage $::env(SOURCE_STAGE)
set stage $::env(STAGE)
read_db $out_dir/$source_stage.odb
set block [ord::get_db_block]
set reports $report_dir/$stage

# Extracted parasitics, through a SPEF as in the reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules([expr {$corner eq "slow" ? "max" : "min"}])
write_spef $out_dir/$stage.input.spef
read_spef $out_dir/$stage.input.spef

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_dont_use $dont_use
# Wire figures for the nets that the repair makes or changes
source $rc_tcl
set_placement_padding -masters $tie_master -left 1 -right 1

proc timing_summary {label} {
  global corner
  puts [format "%s at %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %d slew and %d capacitance violations" \
    $label $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_summary "Routed"

# Cells as they stand, to find what the repair changes
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [[$inst getMaster] getName]
  }
  return $states
}
set before [cell_states]

# Cells that the fast session added or resized
set earlier_changes {}
if {$corner eq "slow" && [file exists $out_dir/$source_stage.changed]} {
  set channel [open $out_dir/$source_stage.changed]
  set earlier_changes [read -nonewline $channel]
  close $channel
}

# Repair
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
global_route -start_incremental
if {$corner eq "fast"} {
  if {[sta::worst_slack -min] < 0.0} {
    repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization $max_utilization
  }
} else {
  if {$electrical > 0} {
    repair_design -slew_margin 20 -cap_margin 20 -max_utilization $max_utilization
  }
  if {[sta::worst_slack -max] < $eco_setup_margin_ns || [sta::worst_slack -min] < 0.0} {
    repair_timing -setup -hold -setup_margin $eco_setup_margin_ns -hold_margin 0.0 \
      -max_utilization $max_utilization -skip_buffer_removal
  }
}
timing_summary "Repaired"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
puts "ECO at $corner: [llength $changed] cells new or resized: $changed"

# A repair that gains nothing is not worth a new detailed route.
set gained [expr {$electrical > 0 || [sta::worst_slack -max] >= $routed_setup + 0.005 \
  || ($routed_hold < 0.0 && [sta::worst_slack -min] > $routed_hold)}]
if {!$gained} {
  set changed {}
}
if {![llength $changed] && ![llength $earlier_changes]} {
  puts "ECO at $corner: nothing to change, so the database is passed on as it is"
  file copy -force $out_dir/$source_stage.odb $out_dir/$stage.odb
  set channel [open $out_dir/$stage.changed w]
  close $channel
  exit
}

# Only new and resized cells may move in legalisation.
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental

# The fast session only places its cells, and the slow session routes them.
if {$corner eq "fast"} {
  write_db $out_dir/$stage.odb
  set channel [open $out_dir/$stage.changed w]
  puts $channel $changed
  close $channel
  exit
}

# Routing again
# Read back with its wires, the repaired database stopped the detailed
# router with DRT-1010 (non-orthogonal wires) on nets that the repair had
# not touched. So every signal and clock wire is removed and the design is
# routed again on fresh guides, which takes as long as the first detailed
# route.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports.congestion.rpt

# Diodes on the new global route, as in the route stage. Without them the
# bank's ECO route of run b8 left 409 nets over the antenna ratio, and the
# first diode round cost a detailed route with 20,000 violations to mend.
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
detailed_route -output_drc $reports.drc.rpt -verbose 1

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas $diode_cell -ratio_margin 30
  detailed_route -output_drc $reports.drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports.antennas.txt
global_connect

write_db $out_dir/$stage.odb
tee -file $reports.area.txt report_design_area
