// Shift-mode flush of the group netlist, for flow/checks/scan_flush.py
`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAINS = 8;
  parameter int LENGTH = 300;

  // 0011 until every chain has been filled and emptied once, then a one
  // that walks across scan_in, a cycle later on each chain, so that a chain
  // read on the wrong scan_out comes back at the wrong time.
  localparam int FILL = 2 * LENGTH;
  localparam int WALK = FILL + 8;
  localparam int CYCLES = WALK + CHAINS + LENGTH + 8;

  logic edge_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #25 edge_clk = ~edge_clk;

  // Scan mode, functional inputs low
  iob_group dut (
    .edge_clk(edge_clk),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .word_phase(1'b0),
    .pad_i('0),
    .cal_active(1'b0),
    .cal_tap_wr(1'b0),
    .cal_tap_all(1'b0),
    .cal_tap_pin('0),
    .cal_tap('0),
    .cal_err_clear(1'b0),
    .cal_err_hold(1'b0),
    .cal_err_sel('0),
    .fab_tx_data('0),
    .fab_tx_t('0),
    .fab_rx_tap_step('0),
    .fab_rx_tap_up('0),
    .fab_tx_tap_step('0),
    .fab_tx_tap_up('0),
    .fab_rx_slip('0),
    .cfg_ddr(1'b0),
    .cfg_ratio('0),
    .cfg_tap_wr(1'b0),
    .cfg_tap_tx(1'b0),
    .cfg_tap_pin('0),
    .cfg_tap('0),
    .cfg_err_clear(1'b0),
    .cfg_stat_pin('0),
    .cal_err_word(),
    .fab_rx_data(),
    .pad_o(),
    .pad_t(),
    .stat_rx_tap(),
    .stat_tx_tap(),
    .stat_slip(),
    .stat_errors()
  );

  // Every flop's Q, as flop_q[FLOPS-1:0]
  `include "scan_flops.svh"

  function automatic logic [CHAINS-1:0] pattern(int cycle);
    if (cycle < FILL) begin
      return {CHAINS{cycle[1]}};
    end
    if (cycle >= WALK && cycle < WALK + CHAINS) begin
      return CHAINS'(1) << (cycle - WALK);
    end
    return '0;
  endfunction

  // scan_out is sampled and scan_in driven 10 ns after the falling edge.
  // A chain that starts with falling-edge flops then takes its bit on the
  // next falling edge and the others on the next rising edge, so that
  // every chain returns it after exactly as many cycles as it has flops.
  int unknown;
  bit listed = 1'b0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge edge_clk);
      #10;
      unknown = $countbits(flop_q, 1'bx, 1'bz);
      $display("cycle %0d out %b in %b unknown %0d", cycle, scan_out, pattern(cycle), unknown);
      if (cycle >= LENGTH && unknown > 0 && !listed) begin
        for (int i = 0; i < FLOPS; i++) begin
          if ($isunknown(flop_q[i])) begin
            $display("unknown flop %0d", i);
          end
        end
        listed = 1'b1;
      end
      scan_in = pattern(cycle);
    end
    $finish;
  end

endmodule
