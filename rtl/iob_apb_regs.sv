// APB4 slave of the bank. ID, SCRATCH and STATUS answer from this side with
// no wait state, and every other register is reached through the config
// bridge. The response is registered in the setup phase, so there is no
// path from the bus inputs to PREADY, PRDATA or PSLVERR. A transfer whose
// setup phase came while the reset synchronizer was still releasing is taken
// in its access phase instead, with wait states.
module iob_apb_regs (
  input  logic                        pclk,
  input  logic                        rst_n,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        apb_psel,
  // Not needed, because a transfer is taken on its first selected cycle
  // and PREADY is high for exactly one access-phase cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        apb_pwrite,
  input  logic [31:0]                 apb_pwdata,
  input  logic [3:0]                  apb_pstrb,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // Config bridge
  output logic                        core_request,
  output logic                        core_write,
  output logic [9:0]                  core_addr,
  output logic [31:0]                 core_wdata,
  input  logic                        core_complete,
  input  logic                        core_error,
  input  logic [31:0]                 core_rdata,
  input  logic                        core_in_reset,

  // Calibration state, word clock
  input  logic [iob_pkg::GROUPS-1:0]  cal_busy,
  input  logic [iob_pkg::GROUPS-1:0]  cal_done
);

  import iob_pkg::*;

  logic              accepted;
  logic              start;
  logic [9:0]        addr;
  logic              hit_id;
  logic              hit_scratch;
  logic              hit_status;
  logic              hit_core_rw;
  logic              hit_core_ro;
  logic              hit_local;
  logic              read_only;
  logic              refused;
  logic [31:0]       local_data;
  logic [31:0]       scratch;
  logic [GROUPS-1:0] busy_seen;
  logic [GROUPS-1:0] done_seen;

  // Calibration state synchronizers. They have no reset, because presetn
  // leaves calibration running and STATUS must show it in the first cycle
  // after presetn.
  for (genvar k = 0; k < GROUPS; k++) begin : g_status_sync
    iob_sync #(
      .RESET_VALUE(1'b0)
    ) u_busy_sync (
      .clk(pclk),
      .rst_n(1'b1),
      .d(cal_busy[k]),
      .q(busy_seen[k])
    );

    iob_sync #(
      .RESET_VALUE(1'b0)
    ) u_done_sync (
      .clk(pclk),
      .rst_n(1'b1),
      .d(cal_done[k]),
      .q(done_seen[k])
    );
  end

  // Address decode
  assign start = apb_psel && !accepted;
  assign addr = apb_paddr[11:2];
  assign hit_id = addr == ADDR_ID[11:2];
  assign hit_scratch = addr == ADDR_SCRATCH[11:2];
  assign hit_status = addr == ADDR_STATUS[11:2];
  assign hit_local = hit_id || hit_scratch || hit_status;
  assign hit_core_ro = addr == ADDR_CAL_STATUS[11:2] || addr == ADDR_EYE_DATA[11:2];
  assign hit_core_rw = addr == ADDR_MODE[11:2]
                    || addr == ADDR_CAL_CTRL[11:2]
                    || addr == ADDR_SETTLE[11:2]
                    || addr == ADDR_EYE_ADDR[11:2]
                    || addr[9:6] == ADDR_RX_TAP[11:8]
                    || addr[9:6] == ADDR_TX_TAP[11:8]
                    || addr[9:6] == ADDR_PIN_STATUS[11:8];
  assign read_only = hit_id || hit_status || hit_core_ro;
  assign refused = (apb_pwrite && apb_pstrb != 4'b1111)
                || (apb_pwrite && read_only)
                || !(hit_local || hit_core_rw || hit_core_ro);

  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = {ID_PART, ID_REVISION, 8'(TAPS)};
    end
    if (hit_scratch) begin
      local_data = scratch;
    end
    if (hit_status) begin
      local_data[11:8] = done_seen;
      local_data[7:4] = busy_seen;
      local_data[0] = core_in_reset;
    end
  end

  // The bus holds address and data stable until PREADY.
  assign core_write = apb_pwrite;
  assign core_addr = addr;
  assign core_wdata = apb_pwdata;

  // Responses
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      scratch <= '0;
      core_request <= 1'b0;
      accepted <= 1'b0;
    end else begin
      if (apb_pready) begin
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
        accepted <= 1'b0;
      end

      if (start) begin
        accepted <= 1'b1;
        if (refused) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (hit_local) begin
          apb_pready <= 1'b1;
          if (apb_pwrite) begin
            if (hit_scratch) begin
              scratch <= apb_pwdata;
            end
          end else begin
            apb_prdata <= local_data;
          end
        end else begin
          core_request <= 1'b1;
        end
      end

      if (core_request && core_complete) begin
        core_request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= core_error;
        if (!core_error && !apb_pwrite) begin
          apb_prdata <= core_rdata;
        end
      end
    end
  end

endmodule
