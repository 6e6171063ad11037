# Power grid

source flow/scripts/open.tcl
read_db $out_dir/2_floorplan.odb

source $pdn_tcl
pdngen
global_connect

tee -file $report_dir/pdn.txt [list check_power_grid -net $power_net]
tee -file $report_dir/pdn.txt -append [list check_power_grid -net $ground_net]
write_db $out_dir/3_pdn.odb
