// Core-side registers on the top's word clock. One access at a time arrives
// from the config bridge, is latched and decoded, and completes with a done
// pulse. Register accesses and tap writes complete in the decode cycle. Tap
// and pin status reads wait two cycles for the group's registered status,
// and eye-map reads wait the same two cycles for SRAM port 1.
module iob_core_regs (
  input  logic                                            clk,
  input  logic                                            rst_n,

  // Access from the bridge
  input  logic                                            access_valid,
  input  logic                                            access_write,
  input  logic [9:0]                                      access_addr,
  input  logic [31:0]                                     access_wdata,
  output logic                                            access_done,
  output logic                                            access_error,
  output logic [31:0]                                     access_rdata,

  // Mode to the groups and the divider
  output logic                                            cfg_ddr,
  output logic [3:0]                                      cfg_ratio,

  // Calibration sequencers
  output logic [iob_pkg::GROUPS-1:0]                      cal_start,
  output logic [7:0]                                      cal_threshold,
  output logic [15:0]                                     cal_dwell,
  output logic [7:0]                                      cal_settle,
  input  logic [iob_pkg::GROUPS-1:0]                      cal_busy,
  input  logic [iob_pkg::GROUPS-1:0]                      cal_done,
  input  logic [iob_pkg::GROUPS-1:0]                      cal_failed,

  // Eye maps, port 1
  output logic [iob_pkg::GROUPS-1:0]                      eye_enable,
  output logic [iob_pkg::EYE_ADDR_BITS-1:0]               eye_addr,
  input  logic [iob_pkg::GROUPS-1:0][31:0]                eye_rdata,

  // Group taps and status
  output logic [iob_pkg::GROUPS-1:0]                      cfg_tap_wr,
  output logic                                            cfg_tap_tx,
  output logic [3:0]                                      cfg_tap_pin,
  output logic [iob_pkg::TAP_BITS-1:0]                    cfg_tap,
  output logic [iob_pkg::GROUPS-1:0]                      cfg_err_clear,
  output logic [3:0]                                      cfg_stat_pin,
  input  logic [iob_pkg::GROUPS-1:0][iob_pkg::TAP_BITS-1:0] stat_rx_tap,
  input  logic [iob_pkg::GROUPS-1:0][iob_pkg::TAP_BITS-1:0] stat_tx_tap,
  input  logic [iob_pkg::GROUPS-1:0][3:0]                 stat_slip,
  input  logic [iob_pkg::GROUPS-1:0][15:0]                stat_errors
);

  import iob_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    FETCH
  } state_t;

  state_t              state;
  logic                write;
  logic [9:0]          addr;
  logic [31:0]         wdata;
  logic                eye_read;

  // Register fields
  logic [7:0]          threshold;
  logic [15:0]         dwell;
  logic [7:0]          settle;
  logic [8:0]          eye_word;
  logic [1:0]          eye_group;

  // Decode
  logic                hit_mode;
  logic                hit_cal_ctrl;
  logic                hit_cal_status;
  logic                hit_settle;
  logic                hit_eye_addr;
  logic                hit_eye_data;
  logic                hit_rx_tap;
  logic                hit_tx_tap;
  logic                hit_pin_status;
  logic                hit_pin;
  logic [1:0]          group;
  logic [3:0]          pin;
  logic [GROUPS-1:0]   calibrating;
  logic [3:0]          new_ratio;
  logic                mode_legal;
  logic                tap_legal;
  logic                refused;
  logic [31:0]         register_data;
  logic [31:0]         fetch_data;

  assign hit_mode = addr == ADDR_MODE[11:2];
  assign hit_cal_ctrl = addr == ADDR_CAL_CTRL[11:2];
  assign hit_cal_status = addr == ADDR_CAL_STATUS[11:2];
  assign hit_settle = addr == ADDR_SETTLE[11:2];
  assign hit_eye_addr = addr == ADDR_EYE_ADDR[11:2];
  assign hit_eye_data = addr == ADDR_EYE_DATA[11:2];
  assign hit_rx_tap = addr[9:6] == ADDR_RX_TAP[11:8];
  assign hit_tx_tap = addr[9:6] == ADDR_TX_TAP[11:8];
  assign hit_pin_status = addr[9:6] == ADDR_PIN_STATUS[11:8];
  assign hit_pin = hit_rx_tap || hit_tx_tap || hit_pin_status;
  assign group = addr[5:4];
  assign pin = addr[3:0];

  // A start pulse counts as calibrating, so the next access already sees it
  assign calibrating = cal_busy | cal_start;

  // Legality
  assign new_ratio = wdata[7:4];
  assign mode_legal = new_ratio >= 4'd4 && new_ratio <= 4'd10 && !(wdata[0] && new_ratio[0]);
  assign tap_legal = 32'(wdata[TAP_BITS-1:0]) < TAPS;

  always_comb begin
    refused = 1'b0;
    if (write) begin
      if (hit_mode) begin
        refused = !mode_legal;
      end else if (hit_rx_tap) begin
        refused = !tap_legal || calibrating[group];
      end else if (hit_tx_tap) begin
        refused = !tap_legal;
      end else if (!(hit_cal_ctrl || hit_settle || hit_eye_addr || hit_pin_status)) begin
        refused = 1'b1;
      end
    end else if (hit_eye_data) begin
      refused = calibrating[eye_group];
    end else if (!(hit_mode || hit_cal_ctrl || hit_cal_status || hit_settle || hit_eye_addr || hit_pin)) begin
      refused = 1'b1;
    end
  end

  // Read data of the core registers
  always_comb begin
    register_data = '0;
    if (hit_mode) begin
      register_data[7:4] = cfg_ratio;
      register_data[0] = cfg_ddr;
    end
    if (hit_cal_ctrl) begin
      register_data[31:16] = dwell;
      register_data[15:8] = threshold;
    end
    if (hit_cal_status) begin
      register_data[11:8] = cal_failed;
      register_data[7:4] = cal_done;
      register_data[3:0] = cal_busy;
    end
    if (hit_settle) begin
      register_data[7:0] = settle;
    end
    if (hit_eye_addr) begin
      register_data[13:12] = eye_group;
      register_data[8:0] = eye_word;
    end
  end

  // Read data of the fetch cycle: the eye map or the group's status
  always_comb begin
    fetch_data = '0;
    if (eye_read) begin
      fetch_data = eye_rdata[eye_group];
    end else if (hit_rx_tap) begin
      fetch_data[TAP_BITS-1:0] = stat_rx_tap[group];
    end else if (hit_tx_tap) begin
      fetch_data[TAP_BITS-1:0] = stat_tx_tap[group];
    end else begin
      fetch_data[19:16] = stat_slip[group];
      fetch_data[15:0] = stat_errors[group];
    end
  end

  // Completion
  always_comb begin
    access_done = 1'b0;
    access_error = 1'b0;
    access_rdata = '0;
    if (state == DECODE && (write || refused || !(hit_pin || hit_eye_data))) begin
      access_done = 1'b1;
      access_error = refused;
      if (!write && !refused) begin
        access_rdata = register_data;
      end
    end
    if (state == FETCH) begin
      access_done = 1'b1;
      access_rdata = fetch_data;
    end
  end

  assign cal_threshold = threshold;
  assign cal_dwell = dwell;
  assign cal_settle = settle;
  assign eye_addr = EYE_ADDR_BITS'(eye_word);

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
      eye_read <= 1'b0;
      cfg_ddr <= 1'b1;
      cfg_ratio <= 4'd10;
      threshold <= '0;
      dwell <= 16'd64;
      settle <= 8'd8;
      eye_word <= '0;
      eye_group <= '0;
      cal_start <= '0;
      eye_enable <= '0;
      cfg_tap_wr <= '0;
      cfg_tap_tx <= 1'b0;
      cfg_tap_pin <= '0;
      cfg_tap <= '0;
      cfg_err_clear <= '0;
      cfg_stat_pin <= '0;
    end else begin
      cal_start <= '0;
      eye_enable <= '0;
      cfg_tap_wr <= '0;
      cfg_err_clear <= '0;

      case (state)
        // The bridge holds address and data stable until acknowledged.
        IDLE: begin
          if (access_valid) begin
            write <= access_write;
            addr <= access_addr;
            wdata <= access_wdata;
            state <= DECODE;
          end
        end

        DECODE: begin
          eye_read <= 1'b0;
          state <= IDLE;
          if (hit_pin) begin
            cfg_stat_pin <= pin;
          end
          if (write && !refused) begin
            if (hit_mode) begin
              cfg_ddr <= wdata[0];
              cfg_ratio <= new_ratio;
            end
            if (hit_cal_ctrl) begin
              dwell <= wdata[31:16];
              threshold <= wdata[15:8];
              cal_start <= wdata[GROUPS-1:0] & ~calibrating;
            end
            if (hit_settle) begin
              settle <= wdata[7:0];
            end
            if (hit_eye_addr) begin
              eye_group <= wdata[13:12];
              eye_word <= 9'(wdata[EYE_ADDR_BITS-1:0]);
            end
            if (hit_rx_tap || hit_tx_tap) begin
              cfg_tap_wr[group] <= 1'b1;
              cfg_tap_tx <= hit_tx_tap;
              cfg_tap_pin <= pin;
              cfg_tap <= wdata[TAP_BITS-1:0];
            end
            if (hit_pin_status) begin
              cfg_err_clear[group] <= 1'b1;
            end
          end
          if (!write && !refused && hit_pin) begin
            state <= WAIT;
          end
          if (!write && !refused && hit_eye_data) begin
            eye_enable[eye_group] <= 1'b1;
            eye_read <= 1'b1;
            state <= WAIT;
          end
        end

        // Group status or SRAM sampled at the end of this cycle
        WAIT: begin
          state <= FETCH;
        end

        FETCH: begin
          eye_read <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
