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
rtl/iob_reset_sync.sv
rtl/iob_word_divider.sv
rtl/iob_config_sync.sv
rtl/iob_apb_regs.sv
rtl/iob_core_regs.sv
rtl/iob_cal_sequencer.sv
rtl/iob_eye_ram.sv
rtl/iob_fabric_port.sv
rtl/iob_bank.sv
