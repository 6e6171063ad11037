# The scan enable switches only in shift mode, whose 50 ns cycle is some
# four edge-clock cycles. Placement frees it for buffering, and then times
# it over four cycles of the capturing clock, with hold at its usual edge.
set_multicycle_path -setup -end 4 -from [get_ports scan_en]
set_multicycle_path -hold -end 3 -from [get_ports scan_en]
