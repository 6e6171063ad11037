# Pad wire check self-test: a heavy load on one pad output
set_load 0.4 [get_ports {pad_o[24]}]
