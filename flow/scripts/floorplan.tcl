# Floorplan: die, rows, tracks, pins, taps and scan flops

source flow/scripts/open.tcl

read_lef $tech_lef
read_lef $cell_lef
if {[info exists macro_lefs]} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
}
read_verilog $out_dir/1_synth.v
link_design $design

# Die and rows
lassign $die_area die_x0 die_y0 die_x1 die_y1
initialize_floorplan -site $site -die_area $die_area -core_area [list \
  [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
source $tracks_tcl

# Scan flops
# Every flop becomes its mux-D twin here, so that placement times the scan
# muxes and the enable's tree. Until the chains are stitched after placement,
# each scan input takes the flop's own output, which loads it like the short
# hop of a chain.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp $flop_pattern $name]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $scan_prefix[regsub {^sky130_fd_sc_hd__} $name {}]]
  set inst_name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  if {[dict exists $connections Q]} {
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
  }
  incr scan_flops
}
puts "Scan flops: $scan_flops"

# Delay lines
# Nets from one stage to the next are fixed at synthesis, because every tap
# must add the same delay. A line's input and output nets stay free for
# buffering, since they are common to all taps. The stages themselves are
# held by dont_use on their cell, as a dont_touch would also keep them off
# global_connect.
set delay_stages [get_cells -filter "ref_name == $delay_cell" *]
set inner_nets {}
foreach net [get_nets -of_objects \
    [get_pins -of_objects $delay_stages -filter "direction == output"]] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outside 0
  foreach load $loads {
    if {[get_property [get_cells -of_objects $load] ref_name] ne $delay_cell} {
      set outside 1
      break
    }
  }
  if {!$outside && [llength [get_ports -quiet -of_objects $net]] == 0} {
    lappend inner_nets $net
  }
}
set_dont_touch $inner_nets
puts "Delay stages: [llength $delay_stages], nets between stages: [llength $inner_nets]"

source $floorplan_tcl

tee -file $report_dir/floorplan.txt {report_design_area}
write_db $out_dir/2_floorplan.odb
