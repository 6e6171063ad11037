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

# This level's own chains are the scan ports that reach no hardened block,
# directly or through their port buffers. A block's chains were stitched
# inside it.
proc reaches_block {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match *__buf_* [$master getName]] \
      && [reaches_block [[[$iterm getInst] findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}
set own_chains {}
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  if {![reaches_block [[$block findBTerm $name] getNet]]} {
    regexp {\[(\d+)\]} $name -> index
    lappend own_chains $index
  }
}
set own_chains [lsort -integer $own_chains]

# Scan flops, their centres and their clock domain. Edge and word flops
# share chains. APB flops get chains of their own, because pclk is
# asynchronous to both.
set apb_clocks {pclk}
set flops [dict create core {} apb {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  set falling [expr {[$master findMTerm CLK_N] ne "NULL"}]
  set clock_pin [get_pins [$inst getName]/[expr {$falling ? "CLK_N" : "CLK"}]]
  set domain core
  foreach clock [get_property $clock_pin clocks] {
    if {[get_full_name $clock] in $apb_clocks} {
      set domain apb
    }
  }
  set box [$inst getBBox]
  dict lappend flops $domain [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $falling]
}

# Chains shared out by flop count, at least one for a domain with flops
set total [expr {[llength [dict get $flops core]] + [llength [dict get $flops apb]]}]
set apb_chains 0
if {[llength [dict get $flops apb]]} {
  set apb_chains [expr {max(1, round(double([llength [dict get $flops apb]]) * [llength $own_chains] / $total))}]
}
set domain_chains [dict create core [expr {[llength $own_chains] - $apb_chains}] apb $apb_chains]
puts "Scan flops: [llength [dict get $flops core]] edge and word, [llength [dict get $flops apb]] APB, in chains $own_chains"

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

# Each chain takes one column of its domain's flops, cut at equal flop
# counts. It starts at the south edge with the column's falling-edge flops,
# so that no lockup latch is needed. It climbs the column's west half and
# comes down the east half, so that both ends lie near the south edge.
set chain_orders {}
dict for {domain count} $domain_chains {
  set by_x [lsort -integer -index 1 [dict get $flops $domain]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $count}]
    set last [expr {($chain + 1) * [llength $by_x] / $count - 1}]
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
    set middle [lindex [lsort -integer -index 1 $rising] [expr {[llength $rising] / 2}] 1]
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

    # The last flop drives scan_out, so it must be no synchronizer's first
    # stage. The last flop that is none moves to the end. Swapping with the
    # one before was not enough where two such stages were neighbours.
    set sync_stage {u_\w*sync\w*\.meta}
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp $sync_stage [[lindex $order $index 0] getName]]} {
        break
      }
    }
    if {$index >= 0 && $index < [llength $order] - 1} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    set tail [[lindex $order end 0] getName]
    if {[regexp $sync_stage $tail]} {
      error "$domain chain $chain ends on the synchronizer stage $tail"
    }
    lappend chain_orders $order
  }
}

# Stitching
# Each scan input takes the previous flop's output in place of its own. The
# scan ports get a buffer each beside their pin, like the other ports.
set buffer_master [[ord::get_db] findMaster $port_buffer]

proc port_buffer {name pin_name} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set box [[$block findBTerm $pin_name] getBBox]
  set core [$block getCoreArea]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMax] - [$buffer_master getHeight]}]
  } else {
    set y [$core yMin]
  }
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $report_dir/scan_chains.txt w]
foreach chain $own_chains order $chain_orders {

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

  # scan_out was tied low until now. A tie cell left without loads goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set loaded 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set loaded 1
      }
    }
    if {[[$tie getMaster] getName] eq $tie_master && !$loaded} {
      odb::dbInst_destroy $tie
    }
  }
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
