# ECO database from the spliced DEF of an ECO route

source flow/scripts/open.tcl
set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
if {[info exists macro_lefs]} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
}
read_def $out_dir/$stage.def

# A DEF keeps no supply rules, and the new cells need them, fill later too.
source $out_dir/$stage.connect.tcl
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/$stage.antennas.txt
write_db $out_dir/$stage.odb
tee -file $report_dir/$stage.area.txt report_design_area
