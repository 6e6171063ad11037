// 64-pin I/O bank: four 16-pin groups with the word-clock divider, the APB
// registers and config bridge, one calibration sequencer and eye-map SRAM
// per group, and the fabric port registers.
module iob_bank (
  // Clocks and resets
  input  logic                                           edge_clk,
  input  logic                                           edge_rst_n,
  input  logic                                           pclk,
  input  logic                                           presetn,

  // Pads
  input  logic [iob_pkg::PINS-1:0]                       pad_i,
  output logic [iob_pkg::PINS-1:0]                       pad_o,
  output logic [iob_pkg::PINS-1:0]                       pad_t,

  // Fabric
  output logic [iob_pkg::PINS*iob_pkg::WORD_BITS-1:0]    fab_rx_data,
  input  logic [iob_pkg::PINS*iob_pkg::WORD_BITS-1:0]    fab_tx_data,
  input  logic [iob_pkg::PINS*iob_pkg::T_BITS-1:0]       fab_tx_t,
  input  logic [iob_pkg::PINS-1:0]                       fab_rx_tap_step,
  input  logic [iob_pkg::PINS-1:0]                       fab_rx_tap_up,
  input  logic [iob_pkg::PINS-1:0]                       fab_tx_tap_step,
  input  logic [iob_pkg::PINS-1:0]                       fab_tx_tap_up,
  input  logic [iob_pkg::PINS-1:0]                       fab_rx_slip,
  output logic                                           word_clk_out,

  // APB
  input  logic [11:0]                                    apb_paddr,
  input  logic                                           apb_psel,
  input  logic                                           apb_penable,
  input  logic                                           apb_pwrite,
  input  logic [31:0]                                    apb_pwdata,
  input  logic [3:0]                                     apb_pstrb,
  output logic [31:0]                                    apb_prdata,
  output logic                                           apb_pready,
  output logic                                           apb_pslverr,

  // Test
  input  logic                                           test_mode,
  input  logic                                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [iob_pkg::BANK_CHAINS-1:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [iob_pkg::BANK_CHAINS-1:0]                scan_out
);

  import iob_pkg::*;

  localparam int GROUP_WORDS = GROUP_PINS * WORD_BITS;
  localparam int GROUP_T = GROUP_PINS * T_BITS;

  // Clocks and resets
  logic core_rst_n;
  logic apb_rst_n;
  logic word_clk;
  logic word_phase;
  logic gate_enable;

  // Mode
  logic       cfg_ddr;
  logic [3:0] cfg_ratio;

  // Fabric port to groups
  logic [PINS*WORD_BITS-1:0] group_rx_data;
  logic [PINS*WORD_BITS-1:0] group_tx_data;
  logic [PINS*T_BITS-1:0]    group_tx_t;
  logic [PINS-1:0]           group_rx_tap_step;
  logic [PINS-1:0]           group_rx_tap_up;
  logic [PINS-1:0]           group_tx_tap_step;
  logic [PINS-1:0]           group_tx_tap_up;
  logic [PINS-1:0]           group_rx_slip;

  // Config bridge
  logic        core_request;
  logic        core_write;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_complete;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        core_in_reset;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  // Calibration
  logic [GROUPS-1:0] cal_start;
  logic [7:0]        cal_threshold;
  logic [15:0]       cal_dwell;
  logic [7:0]        cal_settle;
  logic [GROUPS-1:0] cal_busy;
  logic [GROUPS-1:0] cal_done;
  logic [GROUPS-1:0] cal_failed;

  // Eye maps
  logic [GROUPS-1:0]                    eye_enable;
  logic [EYE_ADDR_BITS-1:0]             eye_addr;
  logic [GROUPS-1:0][31:0]              eye_rdata;

  // Group configuration and status
  logic [GROUPS-1:0]                    cfg_tap_wr;
  logic                                 cfg_tap_tx;
  logic [3:0]                           cfg_tap_pin;
  logic [TAP_BITS-1:0]                  cfg_tap;
  logic [GROUPS-1:0]                    cfg_err_clear;
  logic [3:0]                           cfg_stat_pin;
  logic [GROUPS-1:0][TAP_BITS-1:0]      stat_rx_tap;
  logic [GROUPS-1:0][TAP_BITS-1:0]      stat_tx_tap;
  logic [GROUPS-1:0][3:0]               stat_slip;
  logic [GROUPS-1:0][15:0]              stat_errors;

  // Sequencer to group and SRAM
  logic [GROUPS-1:0]                    cal_active;
  logic [GROUPS-1:0]                    cal_tap_wr;
  logic [GROUPS-1:0]                    cal_tap_all;
  logic [GROUPS-1:0][3:0]               cal_tap_pin;
  logic [GROUPS-1:0][TAP_BITS-1:0]      cal_tap;
  logic [GROUPS-1:0]                    cal_err_clear;
  logic [GROUPS-1:0]                    cal_err_hold;
  logic [GROUPS-1:0][1:0]               cal_err_sel;
  logic [GROUPS-1:0][31:0]              cal_err_word;
  logic [GROUPS-1:0]                    ram_enable;
  logic [GROUPS-1:0]                    ram_write;
  logic [GROUPS-1:0][EYE_ADDR_BITS-1:0] ram_addr;
  logic [GROUPS-1:0][31:0]              ram_wdata;
  logic [GROUPS-1:0][31:0]              ram_rdata;

  // The top's own chains are stitched in the layout.
  assign scan_out[BANK_CHAINS-1:GROUPS*GROUP_CHAINS] = '0;

  // Resets. The core reset is released two edges after its synchronizer,
  // so the word-clock pulses that the divider still holds when edge_rst_n is
  // asserted all come while the core is in reset.
  iob_reset_sync #(
    .STAGES(4)
  ) u_edge_reset_sync (
    .clk(edge_clk),
    .rst_n(edge_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  iob_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .sync_rst_n(apb_rst_n)
  );

  // Word clock
  iob_word_divider u_word_divider (
    .edge_clk(edge_clk),
    .core_rst_n(core_rst_n),
    .cfg_ddr(cfg_ddr),
    .cfg_ratio(cfg_ratio),
    .word_phase(word_phase),
    .gate_enable(gate_enable)
  );

  iob_clock_gate u_word_gate (
    .clk(edge_clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gclk(word_clk)
  );

  assign word_clk_out = word_clk;

  // Fabric port
  iob_fabric_port u_fabric_port (
    .clk(word_clk),
    .rst_n(core_rst_n),
    .fab_rx_data(fab_rx_data),
    .fab_tx_data(fab_tx_data),
    .fab_tx_t(fab_tx_t),
    .fab_rx_tap_step(fab_rx_tap_step),
    .fab_rx_tap_up(fab_rx_tap_up),
    .fab_tx_tap_step(fab_tx_tap_step),
    .fab_tx_tap_up(fab_tx_tap_up),
    .fab_rx_slip(fab_rx_slip),
    .group_rx_data(group_rx_data),
    .group_tx_data(group_tx_data),
    .group_tx_t(group_tx_t),
    .group_rx_tap_step(group_rx_tap_step),
    .group_rx_tap_up(group_rx_tap_up),
    .group_tx_tap_step(group_tx_tap_step),
    .group_tx_tap_up(group_tx_tap_up),
    .group_rx_slip(group_rx_slip)
  );

  // APB registers and the bridge to the core
  iob_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_request(core_request),
    .core_write(core_write),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_complete(core_complete),
    .core_error(core_error),
    .core_rdata(core_rdata),
    .core_in_reset(core_in_reset),
    .cal_busy(cal_busy),
    .cal_done(cal_done)
  );

  iob_config_sync u_config_sync (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .request(core_request),
    .request_write(core_write),
    .request_addr(core_addr),
    .request_wdata(core_wdata),
    .complete(core_complete),
    .complete_error(core_error),
    .complete_rdata(core_rdata),
    .core_in_reset(core_in_reset),
    .word_clk(word_clk),
    .core_rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  iob_core_regs u_core_regs (
    .clk(word_clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .cfg_ddr(cfg_ddr),
    .cfg_ratio(cfg_ratio),
    .cal_start(cal_start),
    .cal_threshold(cal_threshold),
    .cal_dwell(cal_dwell),
    .cal_settle(cal_settle),
    .cal_busy(cal_busy),
    .cal_done(cal_done),
    .cal_failed(cal_failed),
    .eye_enable(eye_enable),
    .eye_addr(eye_addr),
    .eye_rdata(eye_rdata),
    .cfg_tap_wr(cfg_tap_wr),
    .cfg_tap_tx(cfg_tap_tx),
    .cfg_tap_pin(cfg_tap_pin),
    .cfg_tap(cfg_tap),
    .cfg_err_clear(cfg_err_clear),
    .cfg_stat_pin(cfg_stat_pin),
    .stat_rx_tap(stat_rx_tap),
    .stat_tx_tap(stat_tx_tap),
    .stat_slip(stat_slip),
    .stat_errors(stat_errors)
  );

  // Groups, sequencers and eye maps, west to east. The instance names are
  // fixed by the floorplan, so every one is written out.
  iob_group u_group0 (
    .edge_clk(edge_clk),
    .core_rst_n(core_rst_n),
    .word_phase(word_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out(scan_out[0*GROUP_CHAINS +: GROUP_CHAINS]),
    .pad_i(pad_i[0*GROUP_PINS +: GROUP_PINS]),
    .pad_o(pad_o[0*GROUP_PINS +: GROUP_PINS]),
    .pad_t(pad_t[0*GROUP_PINS +: GROUP_PINS]),
    .cal_active(cal_active[0]),
    .cal_tap_wr(cal_tap_wr[0]),
    .cal_tap_all(cal_tap_all[0]),
    .cal_tap_pin(cal_tap_pin[0]),
    .cal_tap(cal_tap[0]),
    .cal_err_clear(cal_err_clear[0]),
    .cal_err_hold(cal_err_hold[0]),
    .cal_err_sel(cal_err_sel[0]),
    .cal_err_word(cal_err_word[0]),
    .fab_rx_data(group_rx_data[0*GROUP_WORDS +: GROUP_WORDS]),
    .fab_tx_data(group_tx_data[0*GROUP_WORDS +: GROUP_WORDS]),
    .fab_tx_t(group_tx_t[0*GROUP_T +: GROUP_T]),
    .fab_rx_tap_step(group_rx_tap_step[0*GROUP_PINS +: GROUP_PINS]),
    .fab_rx_tap_up(group_rx_tap_up[0*GROUP_PINS +: GROUP_PINS]),
    .fab_tx_tap_step(group_tx_tap_step[0*GROUP_PINS +: GROUP_PINS]),
    .fab_tx_tap_up(group_tx_tap_up[0*GROUP_PINS +: GROUP_PINS]),
    .fab_rx_slip(group_rx_slip[0*GROUP_PINS +: GROUP_PINS]),
    .cfg_ddr(cfg_ddr),
    .cfg_ratio(cfg_ratio),
    .cfg_tap_wr(cfg_tap_wr[0]),
    .cfg_tap_tx(cfg_tap_tx),
    .cfg_tap_pin(cfg_tap_pin),
    .cfg_tap(cfg_tap),
    .cfg_err_clear(cfg_err_clear[0]),
    .cfg_stat_pin(cfg_stat_pin),
    .stat_rx_tap(stat_rx_tap[0]),
    .stat_tx_tap(stat_tx_tap[0]),
    .stat_slip(stat_slip[0]),
    .stat_errors(stat_errors[0])
  );

  iob_cal_sequencer u_cal_seq0 (
    .clk(word_clk),
    .rst_n(core_rst_n),
    .start(cal_start[0]),
    .threshold(cal_threshold),
    .dwell(cal_dwell),
    .settle(cal_settle),
    .busy(cal_busy[0]),
    .done(cal_done[0]),
    .failed(cal_failed[0]),
    .cal_active(cal_active[0]),
    .cal_tap_wr(cal_tap_wr[0]),
    .cal_tap_all(cal_tap_all[0]),
    .cal_tap_pin(cal_tap_pin[0]),
    .cal_tap(cal_tap[0]),
    .cal_err_clear(cal_err_clear[0]),
    .cal_err_hold(cal_err_hold[0]),
    .cal_err_sel(cal_err_sel[0]),
    .cal_err_word(cal_err_word[0]),
    .ram_enable(ram_enable[0]),
    .ram_write(ram_write[0]),
    .ram_addr(ram_addr[0]),
    .ram_wdata(ram_wdata[0]),
    .ram_rdata(ram_rdata[0])
  );

  iob_eye_ram u_eye_ram0 (
    .clk(word_clk),
    .port0_enable(ram_enable[0]),
    .port0_write(ram_write[0]),
    .port0_addr(ram_addr[0]),
    .port0_wdata(ram_wdata[0]),
    .port0_rdata(ram_rdata[0]),
    .port1_enable(eye_enable[0]),
    .port1_addr(eye_addr),
    .port1_rdata(eye_rdata[0])
  );

  iob_group u_group1 (
    .edge_clk(edge_clk),
    .core_rst_n(core_rst_n),
    .word_phase(word_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out(scan_out[1*GROUP_CHAINS +: GROUP_CHAINS]),
    .pad_i(pad_i[1*GROUP_PINS +: GROUP_PINS]),
    .pad_o(pad_o[1*GROUP_PINS +: GROUP_PINS]),
    .pad_t(pad_t[1*GROUP_PINS +: GROUP_PINS]),
    .cal_active(cal_active[1]),
    .cal_tap_wr(cal_tap_wr[1]),
    .cal_tap_all(cal_tap_all[1]),
    .cal_tap_pin(cal_tap_pin[1]),
    .cal_tap(cal_tap[1]),
    .cal_err_clear(cal_err_clear[1]),
    .cal_err_hold(cal_err_hold[1]),
    .cal_err_sel(cal_err_sel[1]),
    .cal_err_word(cal_err_word[1]),
    .fab_rx_data(group_rx_data[1*GROUP_WORDS +: GROUP_WORDS]),
    .fab_tx_data(group_tx_data[1*GROUP_WORDS +: GROUP_WORDS]),
    .fab_tx_t(group_tx_t[1*GROUP_T +: GROUP_T]),
    .fab_rx_tap_step(group_rx_tap_step[1*GROUP_PINS +: GROUP_PINS]),
    .fab_rx_tap_up(group_rx_tap_up[1*GROUP_PINS +: GROUP_PINS]),
    .fab_tx_tap_step(group_tx_tap_step[1*GROUP_PINS +: GROUP_PINS]),
    .fab_tx_tap_up(group_tx_tap_up[1*GROUP_PINS +: GROUP_PINS]),
    .fab_rx_slip(group_rx_slip[1*GROUP_PINS +: GROUP_PINS]),
    .cfg_ddr(cfg_ddr),
    .cfg_ratio(cfg_ratio),
    .cfg_tap_wr(cfg_tap_wr[1]),
    .cfg_tap_tx(cfg_tap_tx),
    .cfg_tap_pin(cfg_tap_pin),
    .cfg_tap(cfg_tap),
    .cfg_err_clear(cfg_err_clear[1]),
    .cfg_stat_pin(cfg_stat_pin),
    .stat_rx_tap(stat_rx_tap[1]),
    .stat_tx_tap(stat_tx_tap[1]),
    .stat_slip(stat_slip[1]),
    .stat_errors(stat_errors[1])
  );

  iob_cal_sequencer u_cal_seq1 (
    .clk(word_clk),
    .rst_n(core_rst_n),
    .start(cal_start[1]),
    .threshold(cal_threshold),
    .dwell(cal_dwell),
    .settle(cal_settle),
    .busy(cal_busy[1]),
    .done(cal_done[1]),
    .failed(cal_failed[1]),
    .cal_active(cal_active[1]),
    .cal_tap_wr(cal_tap_wr[1]),
    .cal_tap_all(cal_tap_all[1]),
    .cal_tap_pin(cal_tap_pin[1]),
    .cal_tap(cal_tap[1]),
    .cal_err_clear(cal_err_clear[1]),
    .cal_err_hold(cal_err_hold[1]),
    .cal_err_sel(cal_err_sel[1]),
    .cal_err_word(cal_err_word[1]),
    .ram_enable(ram_enable[1]),
    .ram_write(ram_write[1]),
    .ram_addr(ram_addr[1]),
    .ram_wdata(ram_wdata[1]),
    .ram_rdata(ram_rdata[1])
  );

  iob_eye_ram u_eye_ram1 (
    .clk(word_clk),
    .port0_enable(ram_enable[1]),
    .port0_write(ram_write[1]),
    .port0_addr(ram_addr[1]),
    .port0_wdata(ram_wdata[1]),
    .port0_rdata(ram_rdata[1]),
    .port1_enable(eye_enable[1]),
    .port1_addr(eye_addr),
    .port1_rdata(eye_rdata[1])
  );

  iob_group u_group2 (
    .edge_clk(edge_clk),
    .core_rst_n(core_rst_n),
    .word_phase(word_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out(scan_out[2*GROUP_CHAINS +: GROUP_CHAINS]),
    .pad_i(pad_i[2*GROUP_PINS +: GROUP_PINS]),
    .pad_o(pad_o[2*GROUP_PINS +: GROUP_PINS]),
    .pad_t(pad_t[2*GROUP_PINS +: GROUP_PINS]),
    .cal_active(cal_active[2]),
    .cal_tap_wr(cal_tap_wr[2]),
    .cal_tap_all(cal_tap_all[2]),
    .cal_tap_pin(cal_tap_pin[2]),
    .cal_tap(cal_tap[2]),
    .cal_err_clear(cal_err_clear[2]),
    .cal_err_hold(cal_err_hold[2]),
    .cal_err_sel(cal_err_sel[2]),
    .cal_err_word(cal_err_word[2]),
    .fab_rx_data(group_rx_data[2*GROUP_WORDS +: GROUP_WORDS]),
    .fab_tx_data(group_tx_data[2*GROUP_WORDS +: GROUP_WORDS]),
    .fab_tx_t(group_tx_t[2*GROUP_T +: GROUP_T]),
    .fab_rx_tap_step(group_rx_tap_step[2*GROUP_PINS +: GROUP_PINS]),
    .fab_rx_tap_up(group_rx_tap_up[2*GROUP_PINS +: GROUP_PINS]),
    .fab_tx_tap_step(group_tx_tap_step[2*GROUP_PINS +: GROUP_PINS]),
    .fab_tx_tap_up(group_tx_tap_up[2*GROUP_PINS +: GROUP_PINS]),
    .fab_rx_slip(group_rx_slip[2*GROUP_PINS +: GROUP_PINS]),
    .cfg_ddr(cfg_ddr),
    .cfg_ratio(cfg_ratio),
    .cfg_tap_wr(cfg_tap_wr[2]),
    .cfg_tap_tx(cfg_tap_tx),
    .cfg_tap_pin(cfg_tap_pin),
    .cfg_tap(cfg_tap),
    .cfg_err_clear(cfg_err_clear[2]),
    .cfg_stat_pin(cfg_stat_pin),
    .stat_rx_tap(stat_rx_tap[2]),
    .stat_tx_tap(stat_tx_tap[2]),
    .stat_slip(stat_slip[2]),
    .stat_errors(stat_errors[2])
  );

  iob_cal_sequencer u_cal_seq2 (
    .clk(word_clk),
    .rst_n(core_rst_n),
    .start(cal_start[2]),
    .threshold(cal_threshold),
    .dwell(cal_dwell),
    .settle(cal_settle),
    .busy(cal_busy[2]),
    .done(cal_done[2]),
    .failed(cal_failed[2]),
    .cal_active(cal_active[2]),
    .cal_tap_wr(cal_tap_wr[2]),
    .cal_tap_all(cal_tap_all[2]),
    .cal_tap_pin(cal_tap_pin[2]),
    .cal_tap(cal_tap[2]),
    .cal_err_clear(cal_err_clear[2]),
    .cal_err_hold(cal_err_hold[2]),
    .cal_err_sel(cal_err_sel[2]),
    .cal_err_word(cal_err_word[2]),
    .ram_enable(ram_enable[2]),
    .ram_write(ram_write[2]),
    .ram_addr(ram_addr[2]),
    .ram_wdata(ram_wdata[2]),
    .ram_rdata(ram_rdata[2])
  );

  iob_eye_ram u_eye_ram2 (
    .clk(word_clk),
    .port0_enable(ram_enable[2]),
    .port0_write(ram_write[2]),
    .port0_addr(ram_addr[2]),
    .port0_wdata(ram_wdata[2]),
    .port0_rdata(ram_rdata[2]),
    .port1_enable(eye_enable[2]),
    .port1_addr(eye_addr),
    .port1_rdata(eye_rdata[2])
  );

  iob_group u_group3 (
    .edge_clk(edge_clk),
    .core_rst_n(core_rst_n),
    .word_phase(word_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out(scan_out[3*GROUP_CHAINS +: GROUP_CHAINS]),
    .pad_i(pad_i[3*GROUP_PINS +: GROUP_PINS]),
    .pad_o(pad_o[3*GROUP_PINS +: GROUP_PINS]),
    .pad_t(pad_t[3*GROUP_PINS +: GROUP_PINS]),
    .cal_active(cal_active[3]),
    .cal_tap_wr(cal_tap_wr[3]),
    .cal_tap_all(cal_tap_all[3]),
    .cal_tap_pin(cal_tap_pin[3]),
    .cal_tap(cal_tap[3]),
    .cal_err_clear(cal_err_clear[3]),
    .cal_err_hold(cal_err_hold[3]),
    .cal_err_sel(cal_err_sel[3]),
    .cal_err_word(cal_err_word[3]),
    .fab_rx_data(group_rx_data[3*GROUP_WORDS +: GROUP_WORDS]),
    .fab_tx_data(group_tx_data[3*GROUP_WORDS +: GROUP_WORDS]),
    .fab_tx_t(group_tx_t[3*GROUP_T +: GROUP_T]),
    .fab_rx_tap_step(group_rx_tap_step[3*GROUP_PINS +: GROUP_PINS]),
    .fab_rx_tap_up(group_rx_tap_up[3*GROUP_PINS +: GROUP_PINS]),
    .fab_tx_tap_step(group_tx_tap_step[3*GROUP_PINS +: GROUP_PINS]),
    .fab_tx_tap_up(group_tx_tap_up[3*GROUP_PINS +: GROUP_PINS]),
    .fab_rx_slip(group_rx_slip[3*GROUP_PINS +: GROUP_PINS]),
    .cfg_ddr(cfg_ddr),
    .cfg_ratio(cfg_ratio),
    .cfg_tap_wr(cfg_tap_wr[3]),
    .cfg_tap_tx(cfg_tap_tx),
    .cfg_tap_pin(cfg_tap_pin),
    .cfg_tap(cfg_tap),
    .cfg_err_clear(cfg_err_clear[3]),
    .cfg_stat_pin(cfg_stat_pin),
    .stat_rx_tap(stat_rx_tap[3]),
    .stat_tx_tap(stat_tx_tap[3]),
    .stat_slip(stat_slip[3]),
    .stat_errors(stat_errors[3])
  );

  iob_cal_sequencer u_cal_seq3 (
    .clk(word_clk),
    .rst_n(core_rst_n),
    .start(cal_start[3]),
    .threshold(cal_threshold),
    .dwell(cal_dwell),
    .settle(cal_settle),
    .busy(cal_busy[3]),
    .done(cal_done[3]),
    .failed(cal_failed[3]),
    .cal_active(cal_active[3]),
    .cal_tap_wr(cal_tap_wr[3]),
    .cal_tap_all(cal_tap_all[3]),
    .cal_tap_pin(cal_tap_pin[3]),
    .cal_tap(cal_tap[3]),
    .cal_err_clear(cal_err_clear[3]),
    .cal_err_hold(cal_err_hold[3]),
    .cal_err_sel(cal_err_sel[3]),
    .cal_err_word(cal_err_word[3]),
    .ram_enable(ram_enable[3]),
    .ram_write(ram_write[3]),
    .ram_addr(ram_addr[3]),
    .ram_wdata(ram_wdata[3]),
    .ram_rdata(ram_rdata[3])
  );

  iob_eye_ram u_eye_ram3 (
    .clk(word_clk),
    .port0_enable(ram_enable[3]),
    .port0_write(ram_write[3]),
    .port0_addr(ram_addr[3]),
    .port0_wdata(ram_wdata[3]),
    .port0_rdata(ram_rdata[3]),
    .port1_enable(eye_enable[3]),
    .port1_addr(eye_addr),
    .port1_rdata(eye_rdata[3])
  );

endmodule
