{
  "top": "iob_bank",
  "files": [
    "rtl/iob_pkg.sv",
    "rtl/iob_sync.sv",
    "rtl/iob_clock_gate.sv",
    "rtl/iob_delay_cell.sv",
    "rtl/iob_delay_line.sv",
    "rtl/iob_rx_capture.sv",
    "rtl/iob_deserializer.sv",
    "rtl/iob_prbs_checker.sv",
    "rtl/iob_serializer.sv",
    "rtl/iob_tx_output.sv",
    "rtl/iob_tap_control.sv",
    "rtl/iob_pin.sv",
    "rtl/iob_group.sv",
    "rtl/iob_reset_sync.sv",
    "rtl/iob_word_divider.sv",
    "rtl/iob_config_sync.sv",
    "rtl/iob_apb_regs.sv",
    "rtl/iob_core_regs.sv",
    "rtl/iob_cal_sequencer.sv",
    "rtl/iob_eye_ram.sv",
    "rtl/iob_fabric_port.sv",
    "rtl/iob_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "edge_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "edge_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iob_bank_tb",
    "files": [
      "tb/iob_tb_pkg.sv",
      "tb/iob_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench_eyes.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=turnaround",
      "+test=slip",
      "+test=calibration",
      "+test=resets",
      "+test=prbs",
      "+test=registers",
      "+test=taps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iob_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "iob_group"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iob_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
