# Scan chains, stitched by location on the placed design

source flow/scripts/open.tcl
read_db $out_dir/4_place.odb

foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
source $rc_tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set chains [llength [get_ports scan_in*]]

# Scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$master findMTerm CLK_N] ne "NULL"}]]
}
puts "Scan flops: [llength $flops] in $chains chains"

# Serpentine through one part of a column, in bands of rows
proc serpentine {flops direction} {
  set band_height [ord::microns_to_dbu 20.0]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set order {}
  set west_to_east 1
  foreach band [lsort -integer -$direction [dict keys $bands]] {
    lappend order {*}[lsort -integer -[expr {$west_to_east ? "increasing" : "decreasing"}] \
      -index 1 [dict get $bands $band]]
    set west_to_east [expr {!$west_to_east}]
  }
  return $order
}

# Each chain takes one column of the core, cut at equal flop counts. It starts
# at the south edge with the column's falling-edge flops, so that no lockup
# latch is needed. It climbs the column's west half and comes down the east
# half, so that both ends lie near the scan pins on the south edge.
set by_x [lsort -integer -index 1 $flops]
set chain_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $chains - 1}]
  set column [lrange $by_x $first $last]

  set falling {}
  set rising {}
  foreach flop $column {
    if {[lindex $flop 3]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set middle [lindex $rising [expr {[llength $rising] / 2}] 1]
  set west {}
  set east {}
  foreach flop $rising {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order [concat [lsort -integer -decreasing -index 1 $falling] \
    [serpentine $west increasing] [serpentine $east decreasing]]

  # The last flop drives scan_out, so it must be no synchronizer's first stage.
  set tail [[lindex $order end 0] getName]
  if {[regexp {u_\w*sync\w*\.meta} $tail]} {
    error "chain $chain ends on the synchronizer stage $tail"
  }
  lappend chain_orders $order
}

# Stitching
# Each scan input takes the previous flop's output in place of its own. The
# scan ports get a buffer each beside their pin, like the other ports.
set buffer_master [[ord::get_db] findMaster $port_buffer]

proc port_buffer {name pin_name} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set box [[$block findBTerm $pin_name] getBBox]
  $inst setLocation [$box xMin] [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_orders $chain]

  set input_buffer [port_buffer scan_in${chain}_buffer "scan_in\[$chain\]"]
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_net [odb::dbNet_create $block scan_in${chain}_buffered]
  [$input_buffer findITerm X] connect $previous_net

  set length 0
  set previous_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set names {}
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set box [$inst getBBox]
    incr length [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
    set previous_box $box
    lappend names [$inst getName]
  }

  # scan_out was tied low until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $port connect $port_net
  set output_buffer [port_buffer scan_out${chain}_buffer "scan_out\[$chain\]"]
  [$output_buffer findITerm A] connect $previous_net
  [$output_buffer findITerm X] connect $port_net
  set box [$port getBBox]
  incr length [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]

  set falling [llength [lsearch -all -index 3 $order 1]]
  puts $report [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %d falling-edge at the head, %.0f um end to end" \
    $chain $chain $chain [llength $order] $falling [ord::dbu_to_microns $length]]
  foreach name $names {
    puts $report "  $name"
  }
  puts [format "Chain %d: %d flops, %d falling-edge, %.0f um" $chain [llength $order] $falling \
    [ord::dbu_to_microns $length]]
}
close $report

# Electrical repair and legalisation
# scan_en is held by case analysis in both modes, so it is freed here to get
# a buffer tree. Unbuffered, its 2,000 loads would take far longer than a
# shift cycle to switch.
global_connect
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $out_dir/4_scan.odb

set reports $report_dir/4_scan
tee -file $reports.area.txt report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports.electrical.txt
