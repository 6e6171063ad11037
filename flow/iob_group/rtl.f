rtl/iob_pkg.sv
rtl/iob_sync.sv
rtl/iob_clock_gate.sv
rtl/iob_delay_cell.sv
rtl/iob_delay_line.sv
rtl/iob_rx_capture.sv
rtl/iob_deserializer.sv
rtl/iob_prbs_checker.sv
rtl/iob_serializer.sv
rtl/iob_tx_output.sv
rtl/iob_tap_control.sv
rtl/iob_pin.sv
rtl/iob_group.sv
