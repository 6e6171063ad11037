// Word-clock divider. We count edge-clock cycles and mark one cycle in N
// with a phase pulse, which is registered as word_phase for the groups and
// once more as the enable of the top's own gate. None of these flops has an
// asynchronous reset, because they feed clock-gate enables. A copy of the
// core reset taken on edge_clk stops and restarts them, and a change of rate
// or ratio restarts the count.
module iob_word_divider (
  input  logic       edge_clk,
  input  logic       core_rst_n,
  input  logic       cfg_ddr,
  input  logic [3:0] cfg_ratio,
  output logic       word_phase,
  output logic       gate_enable
);

  logic       run;
  logic       mode_ddr;
  logic [3:0] mode_ratio;
  logic       mode_change;
  logic [3:0] period;
  logic [3:0] count;
  logic       phase;

  // Core reset, synchronous in both directions
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge edge_clk) begin
    run <= core_rst_n;
  end
  /* verilator lint_on SYNCASYNCNET */

  // Mode copy and change detect
  always_ff @(posedge edge_clk) begin
    mode_ddr <= cfg_ddr;
    mode_ratio <= cfg_ratio;
  end

  assign mode_change = (cfg_ddr != mode_ddr) || (cfg_ratio != mode_ratio);
  assign period = mode_ddr ? {1'b0, mode_ratio[3:1]} : mode_ratio;

  // Cycle count, restarted by a mode change
  always_ff @(posedge edge_clk) begin
    if (!run || mode_change) begin
      count <= '0;
      phase <= 1'b0;
    end else begin
      phase <= count == '0;
      if (count >= period - 4'd1) begin
        count <= '0;
      end else begin
        count <= count + 4'd1;
      end
    end
  end

  // Phase to the groups
  always_ff @(posedge edge_clk) begin
    word_phase <= phase && run;
  end

  // Top stage, level with the groups' own phase registers
  always_ff @(posedge edge_clk) begin
    gate_enable <= word_phase;
  end

endmodule
