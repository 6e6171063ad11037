# Timing repair at one corner once the tree is built: hold at fast, setup and hold at slow

source flow/scripts/open_corner.tcl
read_db $out_dir/$::env(SOURCE_STAGE).odb
source $rc_tcl
estimate_parasitics -placement

# Port delays count from the tree's mean arrival from here on.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_dont_use $dont_use
set_placement_padding -masters $tie_master -left 1 -right 1

puts [format "Before repair at %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# The slow session comes last and leaves the fast session's hold buffers in
# place.
if {$corner eq "fast"} {
  repair_timing -hold -hold_margin $hold_margin_ns -max_utilization $max_utilization
} else {
  repair_timing -setup -hold -setup_margin $setup_margin_ns -hold_margin $hold_margin_ns \
    -max_utilization $max_utilization -repair_tns 100 -skip_buffer_removal
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

puts [format "After repair at %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $out_dir/$::env(STAGE).odb
