# iob_bank grid: met1 rails, met4 straps between the macros, met5 straps over the whole bank

add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name bank -voltage_domains CORE -pins met5

add_pdn_stripe -grid bank -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid bank -layer met4 -width $met4_width -pitch $met4_pitch \
  -offset [expr {$met4_pitch / 4}] -spacing [expr {$met4_pitch / 2 - $met4_width}]
add_pdn_stripe -grid bank -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset [expr {$met5_pitch / 4}] -spacing [expr {$met5_pitch / 2 - $met5_width}]
add_pdn_connect -grid bank -layers {met1 met4}
add_pdn_connect -grid bank -layers {met4 met5}

# Groups and SRAMs join the met5 straps at their met4 power pins and rings
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
