// Calibration sequencer of one group. For every tap we load it into all 16
// receive taps, wait the settle time, clear the error counters, dwell, hold
// them, and store the 16 saturated counts as four eye-map words at address
// 4t+q. The map is then read back one quarter q at a time, four run trackers
// keep the widest passing run of pins 4q to 4q+3 (the lowest run wins a tie),
// and each pin is loaded with the centre of its run.
module iob_cal_sequencer (
  input  logic                               clk,
  input  logic                               rst_n,

  // Control and status
  input  logic                               start,
  input  logic [7:0]                         threshold,
  input  logic [15:0]                        dwell,
  input  logic [7:0]                         settle,
  output logic                               busy,
  output logic                               done,
  output logic                               failed,

  // Group
  output logic                               cal_active,
  output logic                               cal_tap_wr,
  output logic                               cal_tap_all,
  output logic [3:0]                         cal_tap_pin,
  output logic [iob_pkg::TAP_BITS-1:0]       cal_tap,
  output logic                               cal_err_clear,
  output logic                               cal_err_hold,
  output logic [1:0]                         cal_err_sel,
  input  logic [31:0]                        cal_err_word,

  // Eye map, port 0
  output logic                               ram_enable,
  output logic                               ram_write,
  output logic [iob_pkg::EYE_ADDR_BITS-1:0]  ram_addr,
  output logic [31:0]                        ram_wdata,
  input  logic [31:0]                        ram_rdata
);

  localparam int TAP_BITS = iob_pkg::TAP_BITS;
  localparam int ADDR_BITS = iob_pkg::EYE_ADDR_BITS;
  localparam logic [TAP_BITS-1:0] LAST_TAP = TAP_BITS'(iob_pkg::TAPS - 1);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DWELL,
    STORE,
    SCAN,
    CENTRE,
    FINISH
  } state_t;

  state_t              state;
  logic [TAP_BITS-1:0] tap;
  logic [2:0]          step;
  logic [1:0]          quarter;
  logic [16:0]         wait_count;
  logic [7:0]          settle_cycles;
  logic [15:0]         dwell_cycles;
  logic [7:0]          pass_limit;
  logic                issue_done;
  logic                tracker_clear;

  // Read-back pipeline
  logic                read_issued;
  logic                read_ready;
  logic [31:0]         read_word;
  logic [TAP_BITS-1:0] scan_tap;
  logic                scan_last;

  // Run trackers, one per pin of the quarter
  logic [3:0][TAP_BITS-1:0] run_start;
  logic [3:0][TAP_BITS:0]   run_length;
  logic [3:0][TAP_BITS-1:0] best_start;
  logic [3:0][TAP_BITS:0]   best_length;
  logic [3:0][TAP_BITS-1:0] centre;
  logic [3:0]               no_run;

  assign cal_active = busy;
  assign ram_wdata = cal_err_word;
  assign scan_last = read_ready && scan_tap == LAST_TAP;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      tap <= '0;
      step <= '0;
      quarter <= '0;
      wait_count <= '0;
      settle_cycles <= '0;
      dwell_cycles <= '0;
      pass_limit <= '0;
      issue_done <= 1'b0;
      tracker_clear <= 1'b0;
      cal_tap_wr <= 1'b0;
      cal_tap_all <= 1'b0;
      cal_tap_pin <= '0;
      cal_tap <= '0;
      cal_err_clear <= 1'b0;
      cal_err_hold <= 1'b0;
      cal_err_sel <= '0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= '0;
    end else begin
      cal_tap_wr <= 1'b0;
      cal_err_clear <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      tracker_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            failed <= 1'b0;
            settle_cycles <= (settle == '0) ? 8'd1 : settle;
            dwell_cycles <= (dwell == '0) ? 16'd1 : dwell;
            pass_limit <= threshold;
            tap <= '0;
            cal_tap_wr <= 1'b1;
            cal_tap_all <= 1'b1;
            cal_tap <= '0;
            wait_count <= (settle == '0) ? 17'd1 : {9'd0, settle};
            state <= SETTLE;
          end
        end

        // Tap loaded at the next edge, clear after settle_cycles
        SETTLE: begin
          if (wait_count == 17'd1) begin
            cal_err_clear <= 1'b1;
            cal_err_hold <= 1'b0;
            wait_count <= {1'b0, dwell_cycles} + 17'd2;
            state <= DWELL;
          end else begin
            wait_count <= wait_count - 17'd1;
          end
        end

        // The checker adds a word to its counter two word edges after the
        // word is complete, so the hold comes dwell + 2 edges after the
        // clear. All four quarters are then read from the same dwell words.
        DWELL: begin
          if (wait_count == 17'd1) begin
            cal_err_hold <= 1'b1;
            cal_err_sel <= '0;
            step <= '0;
            state <= STORE;
          end else begin
            wait_count <= wait_count - 17'd1;
          end
        end

        // The group returns the word for a select one edge after taking it,
        // so each map write trails its select by one cycle.
        STORE: begin
          if (step == 3'd4) begin
            step <= '0;
            if (tap == LAST_TAP) begin
              tap <= '0;
              quarter <= '0;
              issue_done <= 1'b0;
              tracker_clear <= 1'b1;
              cal_err_hold <= 1'b0;
              state <= SCAN;
            end else begin
              tap <= tap + 1'b1;
              cal_tap_wr <= 1'b1;
              cal_tap_all <= 1'b1;
              cal_tap <= tap + 1'b1;
              wait_count <= {9'd0, settle_cycles};
              state <= SETTLE;
            end
          end else begin
            cal_err_sel <= cal_err_sel + 2'd1;
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
            ram_addr <= ADDR_BITS'({tap, step[1:0]});
            step <= step + 3'd1;
          end
        end

        // One read a cycle, the trackers follow three cycles behind
        SCAN: begin
          if (!issue_done) begin
            ram_enable <= 1'b1;
            ram_addr <= ADDR_BITS'({tap, quarter});
            if (tap == LAST_TAP) begin
              issue_done <= 1'b1;
            end else begin
              tap <= tap + 1'b1;
            end
          end
          if (scan_last) begin
            step <= '0;
            state <= CENTRE;
          end
        end

        CENTRE: begin
          cal_tap_wr <= 1'b1;
          cal_tap_all <= 1'b0;
          cal_tap_pin <= {quarter, step[1:0]};
          cal_tap <= centre[step[1:0]];
          if (no_run[step[1:0]]) begin
            failed <= 1'b1;
          end
          if (step == 3'd3) begin
            step <= '0;
            if (quarter == 2'd3) begin
              state <= FINISH;
            end else begin
              quarter <= quarter + 2'd1;
              tap <= '0;
              issue_done <= 1'b0;
              tracker_clear <= 1'b1;
              state <= SCAN;
            end
          end else begin
            step <= step + 3'd1;
          end
        end

        // Last tap taken by the group at this edge
        FINISH: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Map read-back, data registered on the edge after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_ready <= 1'b0;
      read_word <= '0;
      scan_tap <= '0;
    end else begin
      read_issued <= ram_enable && !ram_write;
      read_ready <= read_issued;
      if (read_issued) begin
        read_word <= ram_rdata;
      end
      if (tracker_clear) begin
        scan_tap <= '0;
      end else if (read_ready) begin
        scan_tap <= scan_tap + 1'b1;
      end
    end
  end

  // Run trackers
  for (genvar j = 0; j < 4; j++) begin : g_tracker
    logic                pass;
    logic [TAP_BITS:0]   length_next;
    logic [TAP_BITS-1:0] start_next;

    assign pass = read_word[8*j +: 8] <= pass_limit;
    assign length_next = run_length[j] + 1'b1;
    assign start_next = (run_length[j] == '0) ? scan_tap : run_start[j];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run_start[j] <= '0;
        run_length[j] <= '0;
        best_start[j] <= '0;
        best_length[j] <= '0;
      end else if (tracker_clear) begin
        run_start[j] <= '0;
        run_length[j] <= '0;
        best_start[j] <= '0;
        best_length[j] <= '0;
      end else if (read_ready) begin
        if (pass) begin
          run_start[j] <= start_next;
          run_length[j] <= length_next;
          if (length_next > best_length[j]) begin
            best_start[j] <= start_next;
            best_length[j] <= length_next;
          end
        end else begin
          run_length[j] <= '0;
        end
      end
    end

    // A pin with no passing tap gets tap 0
    assign no_run[j] = best_length[j] == '0;
    assign centre[j] = no_run[j] ? '0 : best_start[j] + TAP_BITS'((best_length[j] - 1'b1) >> 1);
  end

endmodule
