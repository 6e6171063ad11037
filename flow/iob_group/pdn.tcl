# iob_group grid: met1 rails, met4 straps that are also the power pins

add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name group -voltage_domains CORE -pins met4

add_pdn_stripe -grid group -layer met1 -width $rail_width -followpins

# One power and one ground strap in every pin slice
add_pdn_stripe -grid group -layer met4 -width $strap_width \
  -pitch $slice_width -offset $strap_offset -spacing [expr {$slice_width / 2 - $strap_width}]

add_pdn_connect -grid group -layers {met1 met4}
