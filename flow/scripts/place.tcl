# Placement: global, electrical repair, legalisation, setup repair, reports

source flow/scripts/open.tcl
read_db $out_dir/3_pdn.odb

# Constraints
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
source $rc_tcl
set_dont_use $dont_use

# Global placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Output port buffers on their pins
# Left to global placement, a port buffer settles beside its driving logic,
# up to 365 um from its pin in the group, and the net from the buffer to the
# pin then carries that wire up through met4. At the level above, a top wire
# on the pin shares it while met3 is etched, with no driver joined yet. Each
# output buffer starts on its pin and is held through global placement, so
# the long wire becomes the partition's own net, which its antenna repair
# sees, and the pin's net stays short.
if {[info exists place_output_buffers_at_pins] && $place_output_buffers_at_pins} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set held 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set buffer [lindex $drivers 0]
    if {[$buffer getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set master [$buffer getMaster]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    incr held
  }
  puts "Output port buffers held on their pins: $held"
}

# Input port diodes
# A partition's inputs end on its port buffers, so a long top wire into one
# is left to the level above's antenna repair, which sees only the abstract.
# A diode on each input net inside the partition protects the gate whatever
# the top routes, and the abstract then gives its area.
if {[info exists port_diode_cell]} {
  set diode_master [[ord::get_db] findMaster $port_diode_cell]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set diodes 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set diode [odb::dbInst_create [ord::get_db_block] $diode_master port_diode$diodes]
    [$diode findITerm DIODE] connect [$bterm getNet]
    incr diodes
  }
  puts "Input port diodes: $diodes"
}
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement

# Cells placed by the floorplan stay where they are through global placement.
# All but the delay stages are then released, so that a resized one can be
# legalised.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![string match sky130_fd_sc_hd__mux2i_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Electrical repair and legalisation
# The resizer leaves a net held by case analysis unbuffered. Ports that the
# settings name, with their values, are freed for repair and held again.
if {[info exists repair_held_ports]} {
  foreach {port value} $repair_held_ports {
    unset_case_analysis [get_ports $port]
  }
}
repair_design -max_utilization $max_utilization
if {[info exists repair_held_ports]} {
  foreach {port value} $repair_held_ports {
    set_case_analysis $value [get_ports $port]
  }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $setup_margin_ns \
  -max_utilization $max_utilization -repair_tns 100
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out_dir/4_place.odb

# Reports
set reports $report_dir/4_place
tee -file $reports.area.txt report_design_area
report_checks -path_delay max -scenes slow -group_path_count 50 \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} \
  -digits 3 > $reports.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 50 \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} \
  -digits 3 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports.electrical.txt

set summary [open $reports.summary.txt w]
foreach {check scene min_max} {setup slow max hold fast min hold slow min} {
  puts $summary [format "%-6s %-5s WNS %8.3f ns  TNS %9.3f ns" $check $scene \
    [sta::worst_slack -scene $scene -$min_max] \
    [sta::total_negative_slack -scene $scene -$min_max]]
}
puts $summary "cells [llength [get_cells *]]"
close $summary
tee -file $reports.summary.txt -append report_design_area

# Congestion estimate from a global route that is not kept
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
tee -file $reports.congestion.txt -quiet [list global_route -allow_congestion \
  -verbose -congestion_report_file $reports.congestion.rpt]

# Picture of the placed cells, delay lines highlighted. The GUI takes the
# log from here on, so this comes last.
set picture $reports.png
gui::show "source flow/scripts/picture.tcl" false
