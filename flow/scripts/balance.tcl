# Clock balancing on a global route, in a session of its own
#
# The level's balancing script adds clock buffers through the database. In
# the session that then repairs, the estimator still holds those nets as
# changed and refuses every repair (EST-0104), so the balanced design is
# saved here and the route stage starts from it.

source flow/scripts/open_corner.tcl
read_db $out_dir/4_cts.odb
source $rc_tcl

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_placement_padding -masters $tie_master -left 1 -right 1

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [expr {[info exists route_allow_congestion] && $route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file $report_dir/4_balance.congestion.rpt {*}$congestion
estimate_parasitics -global_routing

source $clock_balance_tcl

detailed_placement
check_placement -verbose
global_connect
write_db $out_dir/4_balance.odb
