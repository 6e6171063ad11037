# Deliberately incomplete constraints for the placed-design gate's own test:
# no port delays, so endpoints are unconstrained, and one query matches nothing.
create_clock -name edge_clk -period 11.111 [get_ports edge_clk]
set_false_path -from [get_ports no_such_port]
