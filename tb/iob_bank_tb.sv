// Self-checking top-level testbench of the I/O bank
`timescale 1ns/1ps

module iob_bank_tb;

  import iob_pkg::*;
  import iob_tb_pkg::*;

  // Bank ports
  logic                         edge_clk = 1'b0;
  logic                         edge_rst_n = 1'b1;
  logic                         pclk = 1'b0;
  logic                         presetn = 1'b1;
  logic [PINS-1:0]              pad_i = '0;
  wire  [PINS-1:0]              pad_o;
  wire  [PINS-1:0]              pad_t;
  wire  [PINS*WORD_BITS-1:0]    fab_rx_data;
  logic [PINS*WORD_BITS-1:0]    fab_tx_data = '0;
  logic [PINS*T_BITS-1:0]       fab_tx_t = '0;
  logic [PINS-1:0]              fab_rx_tap_step = '0;
  logic [PINS-1:0]              fab_rx_tap_up = '0;
  logic [PINS-1:0]              fab_tx_tap_step = '0;
  logic [PINS-1:0]              fab_tx_tap_up = '0;
  logic [PINS-1:0]              fab_rx_slip = '0;
  wire                          word_clk_out;
  logic [11:0]                  apb_paddr = '0;
  logic                         apb_psel = 1'b0;
  logic                         apb_penable = 1'b0;
  logic                         apb_pwrite = 1'b0;
  logic [31:0]                  apb_pwdata = '0;
  logic [3:0]                   apb_pstrb = '0;
  wire  [31:0]                  apb_prdata;
  wire                          apb_pready;
  wire                          apb_pslverr;
  logic                         test_mode = 1'b0;
  logic                         scan_en = 1'b0;
  logic [BANK_CHAINS-1:0]       scan_in = '0;
  wire  [BANK_CHAINS-1:0]       scan_out;

  iob_bank dut (
    .edge_clk(edge_clk),
    .edge_rst_n(edge_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pad_i(pad_i),
    .pad_o(pad_o),
    .pad_t(pad_t),
    .fab_rx_data(fab_rx_data),
    .fab_tx_data(fab_tx_data),
    .fab_tx_t(fab_tx_t),
    .fab_rx_tap_step(fab_rx_tap_step),
    .fab_rx_tap_up(fab_rx_tap_up),
    .fab_tx_tap_step(fab_tx_tap_step),
    .fab_tx_tap_up(fab_tx_tap_up),
    .fab_rx_slip(fab_rx_slip),
    .word_clk_out(word_clk_out),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings and failures

  string test_name = "workload";
  logic [31:0] seed = 32'd1;
  real period_ns = 11.111;
  int workload_words = 2000;
  longint period_ps = 11111;
  longint high_ps = 5556;
  longint first_rise_ps = 5000;
  longint pclk_first_ps = 13700;
  longint quarter_ps = 2778;
  bit clocks_run = 1'b1;
  int failures = 0;
  logic [31:0] random_state = 32'h1;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 25) begin
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    end
  endfunction

  function automatic logic [31:0] random32();
    return next_random(random_state);
  endfunction

  // Time in picoseconds and the edge-clock grid

  // The product is taken from a real variable because Verilator truncates
  // $realtime to whole units inside an expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_until_ps(longint target);
    longint delta;
    delta = target - now_ps();
    if (delta > 0) begin
      #(real'(delta) / 1000.0);
    end
  endtask

  // Edge h is a rising edge for even h and a falling edge for odd h
  function automatic longint edge_ps(longint h);
    return first_rise_ps + (h >>> 1) * period_ps + ((h & 1) != 0 ? high_ps : 0);
  endfunction

  function automatic longint nearest_edge(longint t);
    longint h;
    h = ((t - first_rise_ps) * 2 + period_ps / 2) / period_ps;
    if (h < 0) begin
      h = 0;
    end
    if (edge_ps(h + 1) - t < t - edge_ps(h)) begin
      h++;
    end else if (h > 0 && t - edge_ps(h - 1) < edge_ps(h) - t) begin
      h--;
    end
    return h;
  endfunction

  // First rising edge after time t
  function automatic longint first_rise_after(longint t);
    longint h;
    h = nearest_edge(t);
    while (edge_ps(h) <= t || (h & 1) != 0) begin
      h++;
    end
    while (h >= 2 && edge_ps(h - 2) > t) begin
      h -= 2;
    end
    return h;
  endfunction

  // Point n of a half period, counted in half grid steps
  function automatic longint grid_ps(longint h, int n);
    longint length;
    length = edge_ps(h + 1) - edge_ps(h);
    return edge_ps(h) + (length * n + GRID_STEPS) / (2 * GRID_STEPS);
  endfunction

  // Clocks

  initial begin
    for (longint h = 0; clocks_run; h++) begin
      wait_until_ps(edge_ps(h));
      edge_clk = (h & 1) == 0;
    end
  end

  initial begin
    for (longint k = 0; clocks_run; k++) begin
      wait_until_ps(pclk_first_ps + k * 20000);
      pclk = (k & 1) == 0;
    end
  end

  // Delay grid. Each step moves every delay cell by one stage. Steps fall
  // halfway between the points at which pads change, so no change meets a
  // step. The step and enable signals come from flops, because Verilator
  // would otherwise evaluate every delay cell at every time step.
  bit grid_run = 1'b0;
  longint grid_steps_done = 0;
  logic grid_clock = 1'b0;
  logic grid_request = 1'b0;

  always_ff @(posedge grid_clock or negedge grid_clock) begin
    iob_delay_grid_pkg::step <= !iob_delay_grid_pkg::step;
  end

  always_ff @(posedge edge_clk) begin
    iob_delay_grid_pkg::enable <= grid_request;
  end

  initial begin
    longint h;
    forever begin
      wait (grid_run);
      h = nearest_edge(now_ps()) + 1;
      while (grid_run) begin
        for (int j = 0; j < GRID_STEPS; j++) begin
          wait_until_ps(grid_ps(h, 2 * j + 1));
          grid_clock = !grid_clock;
          grid_steps_done++;
        end
        h++;
      end
    end
  end

  // Line delay at a tap with the grid running, in picoseconds
  function automatic longint line_delay_ps(int tap);
    if (!iob_delay_grid_pkg::enable) begin
      return 0;
    end
    return ((4 * longint'(tap) + 3) * period_ps + 2 * GRID_STEPS) / (4 * GRID_STEPS);
  endfunction

  task automatic delays_on();
    checks_off();
    grid_run = 1'b1;
    wait_half_periods(2 * TAPS / GRID_STEPS * 2 + 4);
    grid_request = 1'b1;
    @(posedge edge_clk);
    #1;
    update_line_delays();
  endtask

  task automatic delays_off();
    checks_off();
    grid_request = 1'b0;
    @(posedge edge_clk);
    #1;
    update_line_delays();
    wait_half_periods(2);
    grid_run = 1'b0;
  endtask

  task automatic wait_half_periods(int count);
    wait_until_ps(edge_ps(nearest_edge(now_ps()) + count) + 10);
  endtask

  task automatic wait_edge_cycles(int count);
    wait_half_periods(2 * count);
  endtask

  // Bench model of the bank state

  int ratio = 10;
  bit ddr = 1'b1;
  bit drive_ddr = 1'b1;
  int rx_tap [PINS];
  int tx_tap [PINS];
  int slip [PINS];
  int slip_next [PINS];
  longint slip_at [PINS];
  bit slip_pending [PINS];
  longint tx_delay [PINS];
  logic [PINS-1:0] align_mask = '1;

  // Tap changes of each line, path 0 receive and 1 transmit. An entry at
  // time 0 is a delay that has held for as long as the checkers look back.
  localparam int RECEIVE = 0;
  localparam int TRANSMIT = 1;
  longint tap_change_ps [2][PINS][TAP_CHANGES];
  longint tap_change_delay [2][PINS][TAP_CHANGES];
  int tap_change_tap [2][PINS][TAP_CHANGES];
  int tap_change_head [2][PINS];
  int tap_change_count [2][PINS];

  // Fabric steps launched after word edge k land at word edge k + 2. The
  // model does not follow a step that an APB write or a calibration
  // overrides, so the runs that make those check their own results.
  logic [PINS-1:0] step_due [2][4];
  logic [PINS-1:0] step_up_due [2][4];

  task automatic reset_model();
    ratio = 10;
    ddr = 1'b1;
    drive_ddr = 1'b1;
    for (int p = 0; p < PINS; p++) begin
      rx_tap[p] = 0;
      tx_tap[p] = 0;
      slip[p] = 0;
      slip_pending[p] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      step_due[RECEIVE][i] = '0;
      step_due[TRANSMIT][i] = '0;
    end
    update_line_delays();
  endtask

  function automatic void restart_tap_history(int path, int p);
    int tap;
    tap = path == TRANSMIT ? tx_tap[p] : rx_tap[p];
    tap_change_head[path][p] = 0;
    tap_change_count[path][p] = 1;
    tap_change_ps[path][p][0] = 0;
    tap_change_tap[path][p][0] = tap;
    tap_change_delay[path][p][0] = line_delay_ps(tap);
  endfunction

  function automatic void update_line_delays();
    for (int p = 0; p < PINS; p++) begin
      tx_delay[p] = line_delay_ps(tx_tap[p]);
      restart_tap_history(RECEIVE, p);
      restart_tap_history(TRANSMIT, p);
    end
  endfunction

  // A tap set through APB, with checks of that pin held off or the grid off
  function automatic void note_tap(bit transmit, int p, int tap);
    if (transmit) begin
      tx_tap[p] = tap;
      tx_delay[p] = line_delay_ps(tap);
      restart_tap_history(TRANSMIT, p);
    end else begin
      rx_tap[p] = tap;
      restart_tap_history(RECEIVE, p);
    end
  endfunction

  // Latest tap change before time t, or also at t when at_t is set
  function automatic int tap_change_index(int path, int p, longint t, bit at_t);
    int index;
    index = tap_change_head[path][p];
    for (int i = 0; i < tap_change_count[path][p]; i++) begin
      if (tap_change_ps[path][p][index] < t || (at_t && tap_change_ps[path][p][index] == t)) begin
        return index;
      end
      index = (index + TAP_CHANGES - 1) % TAP_CHANGES;
    end
    fail($sformatf("tap history of pin %0d too short", p));
    return tap_change_head[path][p];
  endfunction

  // Steps due at this word edge
  function automatic void apply_steps(longint word, longint t);
    int due;
    due = int'(word % 4);
    for (int path = 0; path < 2; path++) begin
      for (int p = 0; p < PINS; p++) begin
        if (step_due[path][due][p]) begin
          int old_tap;
          int new_tap;
          int head;
          old_tap = path == TRANSMIT ? tx_tap[p] : rx_tap[p];
          new_tap = stepped_tap(old_tap, step_up_due[path][due][p]);
          if (new_tap != old_tap) begin
            if (path == TRANSMIT) begin
              tx_tap[p] = new_tap;
              tx_delay[p] = line_delay_ps(new_tap);
            end else begin
              rx_tap[p] = new_tap;
            end
            head = (tap_change_head[path][p] + 1) % TAP_CHANGES;
            tap_change_head[path][p] = head;
            if (tap_change_count[path][p] < TAP_CHANGES) begin
              tap_change_count[path][p]++;
            end
            tap_change_ps[path][p][head] = t;
            tap_change_tap[path][p][head] = new_tap;
            tap_change_delay[path][p][head] = line_delay_ps(new_tap);
          end
        end
      end
      step_due[path][due] = '0;
    end
  endfunction

  // Receive pads

  typedef enum int {
    DRIVE_PRBS,
    DRIVE_LOW,
    DRIVE_HIGH,
    DRIVE_EYE
  } drive_t;

  drive_t rx_drive [PINS];
  logic [6:0] rx_prbs [PINS];
  logic [PINS-1:0] flip_next = '0;
  logic [PINS-1:0] pad_history [HISTORY];
  logic [PINS-1:0] pad_next = '0;
  int pad_strobe = 0;

  // Pads change through a register for the same reason as the delay grid.
  // The strobe counts up, so two drivers in one time step still move it.
  always @(pad_strobe) begin
    pad_i <= pad_next;
  end

  logic [6:0] model_history [PINS];
  int model_errors [PINS];

  // Each slot is driven a quarter period before the edge that samples it, so
  // at tap 0 the bit is centred on that edge.
  initial begin
    for (longint h = 1; clocks_run; h++) begin
      wait_until_ps(edge_ps(h) - quarter_ps);
      drive_slot(h);
    end
  end

  function automatic void drive_slot(longint h);
    logic [PINS-1:0] value;
    value = pad_next;
    if (!drive_ddr && (h & 1) != 0) begin
      pad_history[h % HISTORY] = value;
      return;
    end
    for (int p = 0; p < PINS; p++) begin
      logic bit_value;
      case (rx_drive[p])
        DRIVE_PRBS: bit_value = prbs_next(rx_prbs[p]) ^ flip_next[p];
        DRIVE_LOW: bit_value = 1'b0;
        DRIVE_HIGH: bit_value = 1'b1;
        default: bit_value = value[p];
      endcase
      if (rx_drive[p] != DRIVE_EYE) begin
        value[p] = bit_value;
        if (prbs_error(model_history[p], bit_value)) begin
          model_errors[p]++;
        end
        model_history[p] = {model_history[p][5:0], bit_value};
      end
    end
    flip_next = '0;
    pad_next = value;
    pad_strobe++;
    pad_history[h % HISTORY] = value;
  endfunction

  // Eye stimulus. Pin p carries a transition window of eye_width[p] grid
  // steps that opens eye_start[p] steps after each edge. Inside the window the
  // pad holds one pseudo-random value, outside it the PRBS bit.

  bit eye_run = 1'b0;
  int eye_start [PINS];
  int eye_width [PINS];
  logic [PINS-1:0] eye_open_mask [GRID_STEPS];
  logic [PINS-1:0] eye_close_mask [GRID_STEPS];

  function automatic void build_eye_masks();
    for (int m = 0; m < GRID_STEPS; m++) begin
      eye_open_mask[m] = '0;
      eye_close_mask[m] = '0;
    end
    for (int p = 0; p < PINS; p++) begin
      if (rx_drive[p] == DRIVE_EYE) begin
        eye_open_mask[eye_start[p]][p] = 1'b1;
        if (eye_width[p] < GRID_STEPS) begin
          eye_close_mask[(eye_start[p] + eye_width[p]) % GRID_STEPS][p] = 1'b1;
        end
      end
    end
  endfunction

  initial begin
    longint h;
    logic [PINS-1:0] value;
    forever begin
      wait (eye_run);
      h = nearest_edge(now_ps()) + 1;
      while (eye_run) begin
        for (int m = 0; m < GRID_STEPS; m++) begin
          if ((eye_open_mask[m] | eye_close_mask[m]) != '0) begin
            wait_until_ps(grid_ps(h, 2 * m));
            value = pad_next;
            for (int p = 0; p < PINS; p++) begin
              if (eye_close_mask[m][p]) begin
                value[p] = prbs_next(rx_prbs[p]);
              end
              if (eye_open_mask[m][p]) begin
                value[p] = random32() >= 32'h8000_0000;
              end
            end
            pad_next = value;
            pad_strobe++;
          end
        end
        h++;
      end
    end
  end

  // Word edges

  longint word_count = 0;
  longint word_ps [RING];
  longint word_h [RING];
  int word_ratio [RING];
  bit word_ddr [RING];
  bit clock_check = 1'b0;
  bit core_in_reset = 1'b1;
  longint reset_asserted_ps = 0;
  longint reset_line_ps = 0;
  longint reset_released_ps = 0;
  bit first_word_pending = 1'b0;
  bit first_cycle_pending = 1'b0;
  int leftover_pulses = 0;
  longint first_rx_word = -10;
  bit reset_edge_shown = 1'b0;
  longint tx_idle_from = 0;
  longint tx_idle_until = -1;

  logic [PINS*WORD_BITS-1:0] rx_expected [RING];
  logic [PINS*WORD_BITS-1:0] rx_care [RING];
  logic [PINS*WORD_BITS-1:0] rx_seen [RING];
  logic [PINS*WORD_BITS-1:0] tx_launched [RING];
  logic [PINS*T_BITS-1:0] tx_launched_t [RING];
  logic [PINS*WORD_BITS-1:0] pad_o_seen [RING];
  logic [PINS*WORD_BITS-1:0] pad_t_seen [RING];
  logic [PINS*WORD_BITS-1:0] tx_care [RING];

  typedef enum int {
    CHECK_OFF,
    CHECK_MEASURE,
    CHECK_ON
  } check_t;

  check_t rx_check = CHECK_OFF;
  check_t tx_check = CHECK_OFF;
  longint rx_from = 0;
  longint tx_from = 0;
  int rx_latency = 0;
  int tx_latency = 0;

  // Word edges from a completed receive word to the fabric edge
  localparam int RX_WORD_EDGES = 2;

  int rx_latency_first = -1;
  int tx_latency_first = -1;
  int tx_latency_max = -1;
  logic [PINS-1:0] rx_mask = '1;
  logic [PINS-1:0] tx_mask = '1;
  longint rx_bits_ok = 0;
  longint tx_bits_ok = 0;
  longint rx_words_checked = 0;
  longint tx_words_checked = 0;

  // Receive latency from the last bit captured to the fabric edge
  typedef struct {
    real cycles;
    bit ddr;
    int ratio;
    int slip;
    int pin;
  } rx_point_t;

  longint rx_capture_ps [RING][PINS];
  int rx_capture_slip [RING][PINS];
  logic [PINS-1:0] rx_timed_pins = '0;
  longint rx_timed_word = -1;
  longint rx_timed_entry = 0;
  longint rx_cycles_count = 0;
  longint rx_over_bound = 0;
  rx_point_t rx_fastest;
  rx_point_t rx_slowest;

  // Bit k is sampled at edge h from the pad as it was one line delay
  // earlier. A bit sampled while a tap change is still passing the line is
  // not cared for. Bits sampled at or before reset_edge read 0.
  function automatic logic [WORD_BITS-1:0] expected_rx_word(int p, longint h0, int word_ratio_now, bit word_ddr_now,
                                                             int word_slip, longint reset_edge,
                                                             output logic [WORD_BITS-1:0] care);
    logic [WORD_BITS-1:0] word;
    word = '0;
    care = '0;
    for (int k = 0; k < word_ratio_now; k++) begin
      longint h;
      longint sample;
      longint delay;
      longint slot;
      int index;
      if (word_ddr_now) begin
        h = h0 - word_ratio_now - 2 + k - word_slip;
      end else begin
        h = h0 - 2 * (word_ratio_now + 1 - k) - 2 * word_slip;
      end
      care[k] = 1'b1;
      if (h >= 0 && h > reset_edge) begin
        sample = edge_ps(h);
        index = tap_change_index(RECEIVE, p, sample, 1'b0);
        delay = tap_change_delay[RECEIVE][p][index];
        if (tap_change_ps[RECEIVE][p][index] > 0 && sample < tap_change_ps[RECEIVE][p][index] + delay) begin
          care[k] = 1'b0;
        end else begin
          slot = h;
          while (slot > 0 && edge_ps(slot) - quarter_ps > sample - delay) begin
            slot--;
          end
          word[k] = pad_history[slot % HISTORY][p];
        end
      end
    end
    return word;
  endfunction

  // Capture time of the word's bit that arrives last on the wire, or -1 when
  // a bit is not cared for. The sample edges are those of expected_rx_word.
  // The bit read at each is the last slot driven at or before the edge less
  // the line delay, and slot s is driven a quarter period before edge s (on
  // even edges only in SDR). From the latest such drive we take the first
  // pad-register edge, either edge in DDR and rising in SDR, that samples at
  // or after it through the line delay of that edge.
  function automatic longint rx_last_capture_ps(int p, longint h0, int word_ratio_now, bit word_ddr_now,
                                                int word_slip);
    longint last_drive;
    longint h;
    last_drive = -1;
    for (int k = 0; k < word_ratio_now; k++) begin
      longint sample;
      longint slot;
      int index;
      if (word_ddr_now) begin
        h = h0 - word_ratio_now - 2 + k - word_slip;
      end else begin
        h = h0 - 2 * (word_ratio_now + 1 - k) - 2 * word_slip;
      end
      if (h < 0) begin
        return -1;
      end
      index = tap_change_index(RECEIVE, p, edge_ps(h), 1'b0);
      if (tap_change_ps[RECEIVE][p][index] > 0 &&
          edge_ps(h) < tap_change_ps[RECEIVE][p][index] + tap_change_delay[RECEIVE][p][index]) begin
        return -1;
      end
      sample = edge_ps(h) - tap_change_delay[RECEIVE][p][index];
      slot = h;
      while (slot > 0 && (edge_ps(slot) - quarter_ps > sample || (!word_ddr_now && (slot & 1) != 0))) begin
        slot--;
      end
      if (edge_ps(slot) - quarter_ps > last_drive) begin
        last_drive = edge_ps(slot) - quarter_ps;
      end
    end

    h = nearest_edge(last_drive);
    for (int i = 0; i < 2 * TAPS / GRID_STEPS + 8; i++) begin
      if ((word_ddr_now || (h & 1) == 0) && edge_ps(h) >= last_drive) begin
        int index;
        index = tap_change_index(RECEIVE, p, edge_ps(h), 1'b0);
        if (edge_ps(h) - tap_change_delay[RECEIVE][p][index] >= last_drive) begin
          return edge_ps(h);
        end
      end
      h++;
    end
    fail($sformatf("pin %0d: no capture edge for the bit driven at %0d ps", p, last_drive));
    return -1;
  endfunction

  // In test mode the gates pass every edge-clock cycle, which are not word edges
  always @(posedge word_clk_out iff !test_mode) begin : word_edge
    longint t;
    longint h;
    longint e;
    t = now_ps();
    word_count++;
    e = word_count % RING;
    h = nearest_edge(t);

    // Word edges are rising edge-clock edges, N edge cycles apart
    if (edge_ps(h) != t || (h & 1) != 0) begin
      fail($sformatf("word_clk_out rises at %0d ps, not on a rising edge of edge_clk", t));
    end
    if (core_in_reset && !edge_rst_n && t > reset_asserted_ps + 3 * period_ps) begin
      fail("word_clk_out pulses while edge_rst_n is asserted");
    end
    if (clock_check && word_count > 1 && h - word_h[(word_count - 1) % RING] != 2 * word_steps(ddr, ratio)) begin
      fail($sformatf("word edges %0d edge cycles apart, expected %0d",
                     (h - word_h[(word_count - 1) % RING]) / 2, word_steps(ddr, ratio)));
    end
    if (first_cycle_pending) begin
      first_cycle_pending = 1'b0;
      if (h - word_h[(word_count - 1) % RING] != 2 * word_steps(ddr, ratio)) begin
        fail($sformatf("first word cycle after core reset lasts %0d edge cycles, expected %0d",
                       (h - word_h[(word_count - 1) % RING]) / 2, word_steps(ddr, ratio)));
      end
    end

    // Pulses left in the divider at an assertion come in its first three
    // edge cycles, and a short reset can be released before them. They fall
    // before the core leaves reset and are not word edges of the core.
    if (first_word_pending) begin
      longint core_h;
      longint first_h;
      core_h = first_rise_after(reset_released_ps) + 2 * (CORE_RELEASE_EDGE - 1);
      first_h = core_h + 2 * FIRST_WORD_CYCLES;
      if (h <= core_h && t <= reset_asserted_ps + 3 * period_ps) begin
        leftover_pulses++;
        if (leftover_pulses > 2) begin
          fail("more than two word-clock pulses after the assertion of edge_rst_n");
        end
      end else begin
        first_word_pending = 1'b0;
        first_cycle_pending = 1'b1;
        first_rx_word = word_count;
        tx_idle_from = word_count;
        tx_idle_until = word_count + 1;
        if (h != first_h && h != first_h + 2) begin
          fail($sformatf("first word edge on rising edge %0d of edge_clk after the release of edge_rst_n, expected %0d or %0d",
                         (h - core_h) / 2 + CORE_RELEASE_EDGE, CORE_RELEASE_EDGE + FIRST_WORD_CYCLES,
                         CORE_RELEASE_EDGE + FIRST_WORD_CYCLES + 1));
        end
      end
    end
    word_ps[e] = t;
    word_h[e] = h;
    word_ratio[e] = ratio;
    word_ddr[e] = ddr;
    note_rx_cycles(word_count, t);
    apply_steps(word_count, t);

    // Slips take effect on the word completed two edges after the pulse
    for (int p = 0; p < PINS; p++) begin
      if (slip_pending[p] && word_count >= slip_at[p]) begin
        slip[p] = slip_next[p];
        slip_pending[p] = 1'b0;
      end
    end

    for (int p = 0; p < PINS; p++) begin
      logic [WORD_BITS-1:0] care;
      rx_expected[e][WORD_BITS*p +: WORD_BITS] = expected_rx_word(p, h, ratio, ddr, slip[p], -1, care);
      rx_care[e][WORD_BITS*p +: WORD_BITS] = care;
      rx_capture_ps[e][p] = rx_drive[p] == DRIVE_EYE ? -1 : rx_last_capture_ps(p, h, ratio, ddr, slip[p]);
      rx_capture_slip[e][p] = slip[p];
    end

    if (word_count > 3) begin
      tx_cycle(word_count - 3);
    end
  end

  // The word on fab_rx_data just after a falling edge is the one the fabric
  // takes at the next word edge.
  always @(negedge word_clk_out iff !test_mode) begin : word_fall
    longint n;
    n = word_count + 1;
    if (clock_check && now_ps() - word_ps[word_count % RING] != high_ps) begin
      fail($sformatf("word_clk_out high for %0d ps, expected half an edge-clock period",
                     now_ps() - word_ps[word_count % RING]));
    end
    rx_seen[n % RING] = fab_rx_data;
    rx_compare(n);
    if (n == first_rx_word + 4) begin
      check_first_words(first_rx_word);
    end
  end

  // The first two words after a core reset. Bits sampled while the core was
  // in reset read 0. The core leaves reset on one edge for every pin, so one
  // edge between the release of edge_rst_n and the first word edge must
  // explain every pin's words.
  function automatic void check_first_words(longint f);
    longint last_edge;
    int fewest;
    int fewest_pin;
    longint fewest_edge;
    last_edge = word_h[f % RING];
    fewest = PINS + 1;
    fewest_pin = -1;
    fewest_edge = -1;
    for (longint reset_edge = nearest_edge(reset_released_ps) - 1; reset_edge <= last_edge; reset_edge++) begin
      int wrong;
      int wrong_pin;
      wrong = 0;
      wrong_pin = -1;
      for (int p = 0; p < PINS; p++) begin
        for (longint w = f; w <= f + 1; w++) begin
          longint e;
          e = w % RING;
          if (rx_drive[p] != DRIVE_EYE) begin
            logic [WORD_BITS-1:0] expected;
            logic [WORD_BITS-1:0] care;
            expected = expected_rx_word(p, word_h[e], word_ratio[e], word_ddr[e], 0, reset_edge, care);
            if (((rx_seen[(w + RX_WORD_EDGES) % RING][WORD_BITS*p +: WORD_BITS] ^ expected) & care) != '0 && wrong_pin != p) begin
              wrong++;
              wrong_pin = p;
            end
          end
        end
      end
      if (wrong < fewest) begin
        fewest = wrong;
        fewest_pin = wrong_pin;
        fewest_edge = reset_edge;
      end
      if (wrong == 0) begin
        if (!reset_edge_shown) begin
          $display("bench: the core leaves reset %0d edge-clock half periods before its first word edge",
                   last_edge - reset_edge);
          reset_edge_shown = 1'b1;
        end
        return;
      end
    end
    fail($sformatf("the first two received words after core reset fit no single edge at which the core left reset (at best %0d pins differ, pin %0d with the edge %0d half periods before the first word edge)",
                   fewest, fewest_pin, last_edge - fewest_edge));
  endfunction

  function automatic void rx_compare(longint n);
    if (rx_check == CHECK_MEASURE && n >= rx_from + MAX_LATENCY + MEASURE_WORDS - 1) begin
      int best;
      int best_score;
      string scores;
      best = -1;
      best_score = -1;
      scores = "";
      for (int latency = 1; latency <= MAX_LATENCY; latency++) begin
        int score;
        score = 0;
        for (longint w = n - MEASURE_WORDS + 1; w <= n; w++) begin
          for (int p = 0; p < PINS; p++) begin
            if (rx_mask[p] && ((rx_seen[w % RING][WORD_BITS*p +: WORD_BITS] ^
                                rx_expected[(w - latency) % RING][WORD_BITS*p +: WORD_BITS]) &
                               rx_care[(w - latency) % RING][WORD_BITS*p +: WORD_BITS]) == '0) begin
              score++;
            end
          end
        end
        scores = {scores, $sformatf(" %0d:%0d", latency, score)};
        if (score > best_score) begin
          best = latency;
          best_score = score;
        end
      end
      if (best_score != MEASURE_WORDS * $countones(rx_mask)) begin
        fail($sformatf("no receive latency matches every pin; matches by latency%s of %0d",
                       scores, MEASURE_WORDS * $countones(rx_mask)));
        rx_check = CHECK_OFF;
        return;
      end
      rx_latency = best;
      rx_check = CHECK_ON;
      note_latency(1'b1, best);
      return;
    end
    if (rx_check == CHECK_ON && n - rx_latency >= rx_from) begin
      longint e;
      int good;
      e = (n - rx_latency) % RING;
      good = 0;
      for (int p = 0; p < PINS; p++) begin
        if (rx_mask[p]) begin
          logic [WORD_BITS-1:0] seen;
          logic [WORD_BITS-1:0] expected;
          logic [WORD_BITS-1:0] care;
          seen = rx_seen[n % RING][WORD_BITS*p +: WORD_BITS];
          expected = rx_expected[e][WORD_BITS*p +: WORD_BITS];
          care = rx_care[e][WORD_BITS*p +: WORD_BITS];
          if (((seen ^ expected) & care) == '0) begin
            good += $countones(care);
            rx_timed_pins[p] = rx_capture_ps[e][p] >= 0;
          end else begin
            fail($sformatf("fab_rx_data pin %0d: word complete at edge %0d is %03h, expected %03h in bits %03h (tap %0d)",
                           p, n - rx_latency, seen, expected, care, rx_tap[p]));
          end
        end
      end
      rx_bits_ok += good;
      rx_words_checked++;
      rx_timed_word = n;
      rx_timed_entry = e;
    end
  endfunction

  function automatic void note_latency(bit receive, int latency);
    if (receive) begin
      if (rx_latency_first < 0) begin
        rx_latency_first = latency;
      end
      if (latency != RX_WORD_EDGES) begin
        fail($sformatf("receive word taken %0d word edges after it is complete, the interface states %0d", latency,
                       RX_WORD_EDGES));
      end
    end else begin
      if (tx_latency_first < 0) begin
        tx_latency_first = latency;
      end
      if (latency > tx_latency_max) begin
        tx_latency_max = latency;
      end
      if (latency != 3) begin
        fail($sformatf("transmit latency is %0d word edges, the interface states 3", latency));
      end
    end
  endfunction

  // Receive latency of the words checked at the last falling edge, which the
  // fabric takes at this word edge t. The words are dropped when a core reset
  // or a ratio change comes first, since this edge then takes another word.
  function automatic void note_rx_cycles(longint n, longint t);
    longint e;
    longint word_length;
    longint previous;
    e = rx_timed_entry;
    word_length = word_steps(word_ddr[e], word_ratio[e]) * period_ps;
    previous = word_ps[(n - 1) % RING];
    if (n != rx_timed_word || t - previous != word_length || reset_asserted_ps > previous) begin
      rx_timed_pins = '0;
      return;
    end
    for (int p = 0; p < PINS; p++) begin
      if (rx_timed_pins[p]) begin
        rx_point_t point;
        longint delay;
        delay = t - rx_capture_ps[e][p];
        point.cycles = real'(delay) / real'(word_length);
        point.ddr = word_ddr[e];
        point.ratio = word_ratio[e];
        point.slip = rx_capture_slip[e][p];
        point.pin = p;
        if (rx_cycles_count == 0 || point.cycles < rx_fastest.cycles) begin
          rx_fastest = point;
        end
        if (rx_cycles_count == 0 || point.cycles > rx_slowest.cycles) begin
          rx_slowest = point;
        end
        rx_cycles_count++;
        if (delay > 4 * word_length) begin
          if (rx_over_bound == 0) begin
            fail($sformatf("receive latency %0.2f word cycles at %s, above 4", point.cycles, rx_point_name(point)));
          end
          rx_over_bound++;
        end
      end
    end
    rx_timed_pins = '0;
  endfunction

  function automatic string rx_point_name(rx_point_t point);
    return $sformatf("%s %0d slip %0d pin %0d", point.ddr ? "DDR" : "SDR", point.ratio, point.slip, point.pin);
  endfunction

  // Transmit words, steps and slips, launched just after each word edge

  typedef enum int {
    TX_PRBS,
    TX_ALTERNATE
  } tx_data_t;

  typedef enum int {
    T_DRIVE,
    T_TURNAROUND,
    T_ALTERNATE
  } tx_t_t;

  tx_data_t tx_data_kind [PINS];
  tx_t_t tx_t_kind [PINS];
  logic [6:0] tx_prbs [PINS];
  logic [PINS-1:0] rx_step_request = '0;
  logic [PINS-1:0] rx_up_request = '0;
  logic [PINS-1:0] tx_step_request = '0;
  logic [PINS-1:0] tx_up_request = '0;
  logic [PINS-1:0] slip_request = '0;
  logic [PINS-1:0] tx_release = '0;

  function automatic void launch_words(longint k);
    logic [PINS*WORD_BITS-1:0] data;
    logic [PINS*T_BITS-1:0] t_words;
    for (int p = 0; p < PINS; p++) begin
      logic [WORD_BITS-1:0] word;
      logic [T_BITS-1:0] t_word;
      logic [31:0] junk;
      junk = random32();
      word = junk[WORD_BITS-1:0];
      for (int j = 0; j < ratio; j++) begin
        if (tx_data_kind[p] == TX_ALTERNATE) begin
          word[j] = j[0];
        end else begin
          word[j] = prbs_next(tx_prbs[p]);
        end
      end
      t_word = '0;
      if (tx_t_kind[p] == T_ALTERNATE) begin
        t_word = k[0] ? 4'b0101 : 4'b1010;
      end
      if (tx_t_kind[p] == T_TURNAROUND) begin
        case (junk[31:29])
          3'd0, 3'd1: t_word = 4'b1111;
          3'd2, 3'd3: t_word = 4'b0000;
          3'd4: t_word = 4'b0011;
          3'd5: t_word = 4'b1100;
          default: t_word = junk[15:12];
        endcase
      end
      if (tx_release[p]) begin
        t_word = 4'b1111;
      end
      data[WORD_BITS*p +: WORD_BITS] = word;
      t_words[T_BITS*p +: T_BITS] = t_word;
    end
    fab_tx_data = data;
    fab_tx_t = t_words;
    tx_launched[k % RING] = data;
    tx_launched_t[k % RING] = t_words;
  endfunction

  always @(posedge word_clk_out iff !test_mode) begin : launch
    longint k;
    #1;
    k = word_count;

    // Pulses last one word cycle and are sampled at the next word edge
    fab_rx_tap_step = rx_step_request;
    fab_rx_tap_up = rx_up_request;
    fab_tx_tap_step = tx_step_request;
    fab_tx_tap_up = tx_up_request;
    fab_rx_slip = slip_request;
    step_due[RECEIVE][(k + 2) % 4] = rx_step_request;
    step_up_due[RECEIVE][(k + 2) % 4] = rx_up_request;
    step_due[TRANSMIT][(k + 2) % 4] = tx_step_request;
    step_up_due[TRANSMIT][(k + 2) % 4] = tx_up_request;
    for (int p = 0; p < PINS; p++) begin
      if (slip_request[p]) begin
        slip_next[p] = (slip[p] + 1) % ratio;
        if (slip_pending[p]) begin
          slip_next[p] = (slip_next[p] + 1) % ratio;
        end
        slip_at[p] = k + 3;
        slip_pending[p] = 1'b1;
      end
    end
    rx_step_request = '0;
    tx_step_request = '0;
    slip_request = '0;

    launch_words(k);
  end

  // Each pad change is kept with its time and checked against the edge-clock
  // grid plus the pin's line delay.

  longint change_time [PINS][CHANGES];
  logic [1:0] change_value [PINS][CHANGES];
  int change_head [PINS];
  logic [PINS-1:0] last_pad_o = '0;
  logic [PINS-1:0] last_pad_t = '1;
  bit align_check = 1'b0;
  int probe_pin = -1;
  longint probe_time [$];
  int core_cases = 0;
  int apb_cases = 0;
  int phase_cases = 0;
  int own_response_cases = 0;

  always @(pad_o or pad_t) begin : pad_change
    longint t;
    t = now_ps();
    for (int p = 0; p < PINS; p++) begin
      if (pad_o[p] != last_pad_o[p] || pad_t[p] != last_pad_t[p]) begin
        int head;
        head = (change_head[p] + 1) % CHANGES;
        change_head[p] = head;
        change_time[p][head] = t;
        change_value[p][head] = {pad_t[p], pad_o[p]};
        if (p == probe_pin && pad_o[p] != last_pad_o[p]) begin
          probe_time.push_back(t);
        end
        if (core_in_reset && !edge_rst_n && t > reset_asserted_ps + reset_line_ps) begin
          fail($sformatf("pin %0d: %s changes while edge_rst_n is asserted", p,
                         pad_t[p] != last_pad_t[p] ? "pad_t" : "pad_o"));
        end

        // Changes that leave the line while a tap change passes it are not
        // checked. The last of those comes a grid step before the first bit
        // launched at the new tap.
        if (align_check && align_mask[p] && !core_in_reset) begin
          longint launch;
          longint h;
          int index;
          longint changed;
          longint delay;
          index = tap_change_index(TRANSMIT, p, t, 1'b1);
          changed = tap_change_ps[TRANSMIT][p][index];
          delay = tap_change_delay[TRANSMIT][p][index];
          if (changed == 0 || t > changed + delay - period_ps / (4 * GRID_STEPS)) begin
            launch = t - delay;
            h = nearest_edge(launch);
            if (launch - edge_ps(h) > 6 || edge_ps(h) - launch > 6 || (!ddr && (h & 1) != 0)) begin
              fail($sformatf("pin %0d: %s changes %0d ps after an edge-clock edge at tap %0d, expected %0d ps",
                             p, pad_t[p] != last_pad_t[p] ? "pad_t" : "pad_o", t - edge_ps(nearest_edge(t - delay)),
                             tap_change_tap[TRANSMIT][p][index], delay));
            end
          end
        end
      end
    end
    last_pad_o = pad_o;
    last_pad_t = pad_t;
  end

  // Pins that the fabric releases in every word must never be driven, so
  // pad_t is watched at every change and not only where bits are read.
  logic [PINS-1:0] release_watch = '0;

  always @(pad_t or release_watch) begin : released_pins
    logic [PINS-1:0] driven;
    driven = release_watch & ~pad_t;
    if (driven != '0) begin
      for (int p = 0; p < PINS; p++) begin
        if (driven[p]) begin
          fail($sformatf("pin %0d: pad_t falls to 0 while the fabric releases the pin in every word", p));
          break;
        end
      end
    end
  end

  function automatic logic [1:0] pad_value_at(int p, longint t);
    int index;
    index = change_head[p];
    for (int i = 0; i < CHANGES; i++) begin
      if (change_time[p][index] <= t) begin
        return change_value[p][index];
      end
      index = (index + CHANGES - 1) % CHANGES;
    end
    fail($sformatf("pad history of pin %0d too short", p));
    return 2'b10;
  endfunction

  // Cycle n runs from word edge n to n + 1. Each bit is read in the middle of
  // its slot, after the line delay of the tap it left with. A bit that a tap
  // change meets on its way is not cared for.
  function automatic void tx_cycle(longint n);
    longint e;
    int cycle_ratio;
    bit cycle_ddr;
    e = n % RING;
    cycle_ratio = word_ratio[e];
    cycle_ddr = word_ddr[e];
    for (int p = 0; p < PINS; p++) begin
      logic [WORD_BITS-1:0] o_bits;
      logic [WORD_BITS-1:0] t_bits;
      logic [WORD_BITS-1:0] care;
      o_bits = '0;
      t_bits = '0;
      care = '0;
      for (int j = 0; j < cycle_ratio; j++) begin
        longint h;
        longint start;
        longint length;
        longint read;
        int index;
        logic [1:0] value;
        h = word_h[e] + (cycle_ddr ? j : 2 * j);
        start = edge_ps(h);
        length = cycle_ddr ? edge_ps(h + 1) - start : period_ps;
        index = tap_change_index(TRANSMIT, p, start, 1'b1);
        read = start + length / 2 + tap_change_delay[TRANSMIT][p][index];
        if (tap_change_index(TRANSMIT, p, read, 1'b1) == index) begin
          value = pad_value_at(p, read);
          o_bits[j] = value[0];
          t_bits[j] = value[1];
          care[j] = 1'b1;
        end
      end
      pad_o_seen[e][WORD_BITS*p +: WORD_BITS] = o_bits;
      pad_t_seen[e][WORD_BITS*p +: WORD_BITS] = t_bits;
      tx_care[e][WORD_BITS*p +: WORD_BITS] = care;
    end

    // Nothing leaves before the first word after a core reset
    if (n >= tx_idle_from && n <= tx_idle_until) begin
      int driving;
      int first;
      driving = 0;
      first = -1;
      for (int p = 0; p < PINS; p++) begin
        if (tx_mask[p] && (pad_o_seen[e][WORD_BITS*p +: WORD_BITS] != '0 ||
                           pad_t_seen[e][WORD_BITS*p +: WORD_BITS] != tx_care[e][WORD_BITS*p +: WORD_BITS])) begin
          driving++;
          if (first < 0) begin
            first = p;
          end
        end
      end
      if (driving > 0) begin
        fail($sformatf("%0d pins drive in word cycle %0d after core reset, before the first word (pin %0d: pad_o %03h pad_t %03h)",
                       driving, n - tx_idle_from, first, pad_o_seen[e][WORD_BITS*first +: WORD_BITS],
                       pad_t_seen[e][WORD_BITS*first +: WORD_BITS]));
      end
    end

    if (tx_check == CHECK_MEASURE && n >= tx_from + MAX_LATENCY + MEASURE_WORDS - 1) begin
      int best;
      int best_score;
      string scores;
      best = -1;
      best_score = -1;
      scores = "";
      for (int latency = 1; latency <= MAX_LATENCY; latency++) begin
        int score;
        score = 0;
        for (longint w = n - MEASURE_WORDS + 1; w <= n; w++) begin
          for (int p = 0; p < PINS; p++) begin
            if (tx_mask[p] && tx_matches(w, w - latency, p)) begin
              score++;
            end
          end
        end
        scores = {scores, $sformatf(" %0d:%0d", latency, score)};
        if (score > best_score) begin
          best = latency;
          best_score = score;
        end
      end
      if (best_score != MEASURE_WORDS * $countones(tx_mask)) begin
        fail($sformatf("no transmit latency matches every pin; matches by latency%s of %0d",
                       scores, MEASURE_WORDS * $countones(tx_mask)));
        tx_check = CHECK_OFF;
        return;
      end
      tx_latency = best;
      tx_check = CHECK_ON;
      note_latency(1'b0, best);
      return;
    end

    if (tx_check == CHECK_ON && n - tx_latency >= tx_from) begin
      int good;
      good = 0;
      for (int p = 0; p < PINS; p++) begin
        if (tx_mask[p]) begin
          if (tx_matches(n, n - tx_latency, p)) begin
            good += $countones(tx_care[e][WORD_BITS*p +: WORD_BITS]);
          end else begin
            logic [WORD_BITS-1:0] mask;
            mask = tx_care[e][WORD_BITS*p +: WORD_BITS];
            fail($sformatf("pin %0d word cycle %0d: pad_o %03h pad_t %03h, expected %03h and %03h in bits %03h (tap %0d)",
                           p, n, pad_o_seen[e][WORD_BITS*p +: WORD_BITS], pad_t_seen[e][WORD_BITS*p +: WORD_BITS],
                           tx_launched[(n - tx_latency) % RING][WORD_BITS*p +: WORD_BITS] & mask,
                           expand_tristate(tx_launched_t[(n - tx_latency) % RING][T_BITS*p +: T_BITS], cycle_ratio) & mask,
                           mask, tx_tap[p]));
          end
        end
      end
      tx_bits_ok += good;
      tx_words_checked++;
    end
  endfunction

  function automatic bit tx_matches(longint n, longint source, int p);
    longint e;
    longint s;
    logic [WORD_BITS-1:0] mask;
    e = n % RING;
    s = source % RING;
    mask = tx_care[e][WORD_BITS*p +: WORD_BITS];
    return ((pad_o_seen[e][WORD_BITS*p +: WORD_BITS] ^ tx_launched[s][WORD_BITS*p +: WORD_BITS]) & mask) == '0 &&
           ((pad_t_seen[e][WORD_BITS*p +: WORD_BITS] ^
             expand_tristate(tx_launched_t[s][T_BITS*p +: T_BITS], word_ratio[e])) & mask) == '0;
  endfunction

  // Checker control

  task automatic wait_words(int count);
    repeat (count) @(posedge word_clk_out);
  endtask

  task automatic checks_off();
    rx_check = CHECK_OFF;
    tx_check = CHECK_OFF;
    clock_check = 1'b0;
    align_check = 1'b0;
  endtask

  // Measure both latencies again and keep checking from then on
  task automatic checks_on();
    longint start;
    wait_words(1);
    clock_check = 1'b1;
    align_check = 1'b1;
    rx_from = word_count + 2;
    tx_from = word_count + 1;
    rx_check = rx_mask != '0 ? CHECK_MEASURE : CHECK_OFF;
    tx_check = tx_mask != '0 ? CHECK_MEASURE : CHECK_OFF;
    start = word_count;
    while ((rx_check == CHECK_MEASURE || tx_check == CHECK_MEASURE) && word_count < start + 40) begin
      wait_words(1);
    end
    if ((rx_mask != '0 && rx_check != CHECK_ON) || (tx_mask != '0 && tx_check != CHECK_ON)) begin
      fail("latency measurement did not complete");
    end
  endtask

  // APB master. Signals change 1 ns after a rising edge of pclk and the
  // response is read at the falling edge before the edge that ends the
  // transfer.

  typedef enum int {
    APB_OK,
    APB_ERROR,
    APB_ABORTED
  } apb_result_t;

  int last_wait_cycles = 0;

  // A transfer ends once. PREADY outside an access phase would be a second
  // response. Gate-level runs start from random flop states, so PREADY is
  // judged only once presetn has been asserted.
  int ready_count = 0;
  longint ready_ps = 0;
  bit apb_reset_seen = 1'b0;

  always @(posedge pclk) begin : ready_monitor
    if (!presetn) begin
      apb_reset_seen = 1'b1;
    end
    if (apb_reset_seen && presetn && apb_pready) begin
      ready_count++;
      ready_ps = now_ps();
      if (!(apb_psel && apb_penable)) begin
        fail("apb_pready high outside an access phase");
      end
    end
  end

  // Rising edges of pclk after time a, up to and including time b
  function automatic int pclk_edges_between(longint a, longint b);
    int count;
    count = 0;
    for (longint t = first_pclk_rise_after(a); t <= b; t += 40000) begin
      count++;
    end
    return count;
  endfunction

  function automatic longint first_pclk_rise_after(longint t);
    longint m;
    m = t < pclk_first_ps ? 0 : (t - pclk_first_ps) / 40000 + 1;
    return pclk_first_ps + m * 40000;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output apb_result_t result);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : random32();
    apb_pstrb = write ? strobe : 4'b0000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        result = APB_ABORTED;
        rdata = '0;
        return;
      end
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB access to %03h gets no pready", addr));
        break;
      end
    end
    last_wait_cycles = waits;
    rdata = apb_prdata;
    result = apb_pslverr ? APB_ERROR : APB_OK;
    if (apb_pslverr && apb_prdata != '0) begin
      fail($sformatf("APB access to %03h ends with PSLVERR and data %08h, not 0", addr, apb_prdata));
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output apb_result_t result);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, 4'b1111, unused, result);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output apb_result_t result);
    apb_access(1'b0, addr, '0, 4'b0000, data, result);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    apb_result_t result;
    apb_write(addr, data, result);
    if (result != APB_OK) begin
      fail($sformatf("write of %08h to %03h ends with %s", data, addr, result.name()));
    end
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] data);
    apb_result_t result;
    apb_write(addr, data, result);
    if (result != APB_ERROR) begin
      fail($sformatf("write of %08h to %03h ends with %s, expected PSLVERR", data, addr, result.name()));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    apb_result_t result;
    apb_read(addr, data, result);
    if (result != APB_OK) begin
      fail($sformatf("read of %03h ends with %s", addr, result.name()));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_value(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("read of %03h gives %08h, expected %08h under mask %08h", addr, data, expected, mask));
    end
  endtask

  task automatic read_error(input logic [11:0] addr);
    logic [31:0] data;
    apb_result_t result;
    apb_read(addr, data, result);
    if (result != APB_ERROR) begin
      fail($sformatf("read of %03h ends with %s, expected PSLVERR", addr, result.name()));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_value(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) begin
      fail("STATUS shows the core in reset long after edge_rst_n was released");
    end
  endtask

  // Mode and taps through APB

  task automatic set_mode(bit new_ddr, int new_ratio);
    checks_off();
    write_ok(ADDR_MODE, mode_value(new_ddr, new_ratio));
    ddr = new_ddr;
    ratio = new_ratio;
    drive_ddr = new_ddr;
    for (int p = 0; p < PINS; p++) begin
      slip[p] = 0;
      slip_pending[p] = 1'b0;
    end
    wait_words(3);
    read_expect(ADDR_MODE, mode_value(new_ddr, new_ratio), 32'h0000_00F1);
    checks_on();
  endtask

  task automatic write_tap(bit transmit, int p, int tap);
    write_ok(transmit ? addr_tx_tap(p) : addr_rx_tap(p), 32'(tap));
    note_tap(transmit, p, tap);
  endtask

  // Core reset

  task automatic core_reset_assert();
    checks_off();
    core_in_reset = 1'b1;
    first_rx_word = -10;
    reset_line_ps = 0;
    for (int p = 0; p < PINS; p++) begin
      if (tx_delay[p] > reset_line_ps) begin
        reset_line_ps = tx_delay[p];
      end
    end
    if (iob_delay_grid_pkg::enable) begin
      reset_line_ps += period_ps / (2 * GRID_STEPS);
    end
    reset_asserted_ps = now_ps();
    leftover_pulses = 0;
    first_word_pending = 1'b0;
    first_cycle_pending = 1'b0;
    edge_rst_n = 1'b0;
    reset_model();
  endtask

  task automatic core_reset_release();
    edge_rst_n = 1'b1;
    reset_released_ps = now_ps();
    core_in_reset = 1'b0;
    first_word_pending = 1'b1;
  endtask

  // The reset acts at once, and the pads show it as soon as the bits in
  // flight have left the lines
  always @(negedge edge_rst_n) begin : reset_outputs
    #(real'(reset_line_ps + 100) / 1000.0);
    if (!edge_rst_n && (pad_o != '0 || pad_t != '1)) begin
      fail($sformatf("pad_o or pad_t not at 0 and 1 %0d ps after edge_rst_n is asserted", reset_line_ps + 100));
    end
    if (!edge_rst_n && fab_rx_data != '0) begin
      fail("fab_rx_data not 0 just after edge_rst_n is asserted");
    end
  end

  // Outputs held while the core is in reset
  initial begin
    forever begin
      @(posedge edge_clk);
      if (core_in_reset && !edge_rst_n && now_ps() > reset_asserted_ps + 2 * period_ps) begin
        if (pad_o != '0 || pad_t != '1) begin
          fail("pad_o or pad_t not at 0 and 1 while edge_rst_n is asserted");
        end
        if (fab_rx_data != '0) begin
          fail("fab_rx_data not 0 while edge_rst_n is asserted");
        end
        if (now_ps() > reset_asserted_ps + 4 * period_ps && word_clk_out && !test_mode) begin
          fail("word_clk_out high while edge_rst_n is asserted");
        end
      end
    end
  end

  // Start of every run

  task automatic start_run();
    reset_model();
    for (int p = 0; p < PINS; p++) begin
      rx_drive[p] = DRIVE_PRBS;
      rx_prbs[p] = 7'((p * 37 + 11) % 127 + 1);
      tx_prbs[p] = 7'((p * 53 + 29) % 127 + 1);
      model_history[p] = '0;
      model_errors[p] = 0;
      tx_data_kind[p] = TX_PRBS;
      tx_t_kind[p] = T_DRIVE;
      change_head[p] = 0;
      for (int i = 0; i < CHANGES; i++) begin
        change_time[p][i] = 0;
        change_value[p][i] = 2'b10;
      end
    end
    launch_words(0);

    // Both resets start high and are asserted after a few cycles, because a
    // 2-state simulator sees no falling edge on a reset that starts low and
    // the asynchronous resets would never act.
    edge_rst_n = 1'b1;
    presetn = 1'b1;
    wait_until_ps(edge_ps(8) + 3000);
    core_reset_assert();
    wait_until_ps(pclk_first_ps + 4 * 40000 + 7000);
    presetn = 1'b0;
    wait_until_ps(edge_ps(40) + 3000);
    core_reset_release();
    wait_until_ps(pclk_first_ps + 12 * 40000 + 3000);
    presetn = 1'b1;
    wait_core_ready();
    checks_on();
  endtask

  task automatic finish_run();
    longint span;
    checks_off();
    if (rx_cycles_count > 0) begin
      $display("FIGURE rx_latency_cycles %0.2f", rx_slowest.cycles);
      $display("bench: receive latency %0.2f to %0.2f word cycles over %0d pin words, least at %s, most at %s, %0d above 4",
               rx_fastest.cycles, rx_slowest.cycles, rx_cycles_count, rx_point_name(rx_fastest),
               rx_point_name(rx_slowest), rx_over_bound);
    end
    if (tx_latency_first >= 0) begin
      $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    end
    if (rx_latency_first < 0 || rx_cycles_count == 0 || tx_latency_first < 0) begin
      fail("a latency was never measured");
    end
    $display("bench: %0d receive and %0d transmit word cycles checked, %0d delay-grid steps",
             rx_words_checked, tx_words_checked, grid_steps_done);
    grid_run = 1'b0;
    eye_run = 1'b0;
    wait_until_ps(edge_ps(nearest_edge(now_ps()) + 4) + 1000);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in run %s", failures, test_name);
      $error("%0d mismatches", failures);
    end
    $finish;
  endtask

  // Sustained workload at DDR ratio 10, all pins both ways

  task automatic run_workload();
    longint start_ps;
    longint end_ps;
    longint rx_start_bits;
    longint tx_start_bits;
    real rx_mbps;
    real tx_mbps;

    // Counts are read 2 ns after a word edge, where no checker runs
    wait_words(2);
    #2;
    start_ps = now_ps();
    rx_start_bits = rx_bits_ok;
    tx_start_bits = tx_bits_ok;
    wait_words(workload_words);
    #2;
    end_ps = now_ps();
    rx_mbps = real'(rx_bits_ok - rx_start_bits) * 1.0e6 / real'(end_ps - start_ps);
    tx_mbps = real'(tx_bits_ok - tx_start_bits) * 1.0e6 / real'(end_ps - start_ps);
    $display("FIGURE rx_mbps %0.1f", rx_mbps);
    $display("FIGURE tx_mbps %0.1f", tx_mbps);
    if (rx_mbps < 11500.0 || tx_mbps < 11500.0) begin
      fail($sformatf("throughput %0.1f and %0.1f Mb/s, below 11,500", rx_mbps, tx_mbps));
    end
  endtask

  // Latency at the fastest and the slowest word clock, and at every ratio and
  // slip

  task automatic latency_mode(bit mode_ddr, int mode_ratio, int words);
    set_mode(mode_ddr, mode_ratio);

    // Pin p ends at slip p mod R, and the checker follows every pulse
    for (int i = 0; i < mode_ratio - 1; i++) begin
      for (int p = 0; p < PINS; p++) begin
        slip_request[p] = p % mode_ratio > i;
      end
      wait_words(3);
    end
    wait_words(words);
  endtask

  task automatic run_latency();
    // Tristate words that release and drive
    for (int p = 0; p < PINS; p++) begin
      tx_t_kind[p] = T_TURNAROUND;
    end
    wait_words(40);
    latency_mode(1'b1, 4, 150);
    latency_mode(1'b0, 10, 50);
    latency_mode(1'b0, 4, 50);
    for (int r = 5; r <= 9; r++) begin
      latency_mode(1'b0, r, 30);
      if (r % 2 == 0) begin
        latency_mode(1'b1, r, 30);
      end
    end
    latency_mode(1'b1, 10, 40);
  endtask

  // Bus turnaround with tristate words that release and drive the pin

  task automatic set_all_tx_taps(int first_tap);
    int taps [8];
    taps = '{0, 3, 9, 17, TAPS / 2 + 4, TAPS - 1, 1, 3 * TAPS / 4};
    checks_off();
    for (int p = 0; p < PINS; p++) begin
      int tap;
      tap = (first_tap < 0) ? taps[(p + p / 8) % 8] : first_tap;
      if (tap != tx_tap[p]) begin
        write_ok(addr_tx_tap(p), 32'(tap));
        tx_tap[p] = tap;
      end
    end
    update_line_delays();
  endtask

  task automatic run_turnaround();
    for (int p = 0; p < PINS; p++) begin
      tx_t_kind[p] = T_TURNAROUND;
    end
    set_mode(1'b0, 6);
    wait_words(60);

    // High transmit taps with real line delays
    set_all_tx_taps(-1);
    delays_on();
    checks_on();
    wait_words(24);
    set_mode(1'b1, 10);
    wait_words(24);
    delays_off();
    checks_on();
    wait_words(30);

    // Every pin released through a change from DDR to SDR
    released_mode_change(10, 4);
    released_mode_change(10, 6);
    released_mode_change(10, 7);
    released_mode_change(10, 8);
    released_mode_change(10, 10);
    released_mode_change(8, 9);
    set_mode(1'b1, 10);
    wait_words(10);
  endtask

  // Mixed tristate words at DDR, then every pin released for eight words
  // before the MODE write and through it
  task automatic released_mode_change(int from_ratio, int to_ratio);
    set_mode(1'b1, from_ratio);
    wait_words(12);
    tx_release = '1;
    wait_words(8);
    release_watch = '1;
    set_mode(1'b0, to_ratio);
    wait_words(12);
    release_watch = '0;
    tx_release = '0;
  endtask

  // Slips wrapped through R on every pin

  task automatic run_slip_mode(bit slip_ddr, int slip_ratio);
    int target [PINS];
    int pulses;
    logic [31:0] status;
    set_mode(slip_ddr, slip_ratio);

    // Every pin wraps once, and ends at 0, 1, R/2 or R-1
    for (int p = 0; p < PINS; p++) begin
      case (p % 4)
        0: target[p] = slip_ratio;
        1: target[p] = 2 * slip_ratio - 1;
        2: target[p] = slip_ratio + 1;
        default: target[p] = slip_ratio + slip_ratio / 2;
      endcase
    end

    // The checker follows each pulse in the bench model, so every word on
    // the way is checked too.
    pulses = 2 * slip_ratio - 1;
    for (int i = 0; i < pulses; i++) begin
      for (int p = 0; p < PINS; p++) begin
        slip_request[p] = target[p] > i;
      end
      wait_words(3);
    end
    wait_words(4);
    checks_on();
    wait_words(30);
    for (int p = 0; p < 8; p++) begin
      int pin;
      pin = p * 9;
      read_value(addr_pin_status(pin), status);
      if (int'(status[19:16]) != target[pin] % slip_ratio) begin
        fail($sformatf("PIN_STATUS of pin %0d shows slip %0d, expected %0d", pin, status[19:16],
                       target[pin] % slip_ratio));
      end
    end
  endtask

  task automatic run_slip();
    logic [31:0] status;
    run_slip_mode(1'b1, 4);
    run_slip_mode(1'b1, 10);
    run_slip_mode(1'b0, 10);
    run_slip_mode(1'b0, 9);

    // A MODE write clears every slip
    set_mode(1'b1, 10);
    read_value(addr_pin_status(1), status);
    if (status[19:16] != 4'd0) begin
      fail("slip not cleared by a MODE write");
    end
    wait_words(20);
  endtask

  // Calibration with real line delays, and requests that meet it

  logic [191:0] eye_case [PINS + 1];

  task automatic read_eye_word(int group, int address, output logic [31:0] data, output apb_result_t result);
    write_ok(ADDR_EYE_ADDR, {18'b0, 2'(group), 3'b0, 9'(address)});
    apb_read(ADDR_EYE_DATA, data, result);
  endtask

  task automatic check_eye_word(int group, int address, input logic [31:0] data, input int threshold);
    int tap;
    int quad;
    tap = address / 4;
    quad = address % 4;
    for (int lane = 0; lane < 4; lane++) begin
      int pin;
      int count;
      bit bad;
      pin = 16 * group + 4 * quad + lane;
      count = int'(data[8*lane +: 8]);
      bad = eye_case[pin][tap];
      if (bad && count <= threshold) begin
        fail($sformatf("eye map of pin %0d at tap %0d counts %0d, the sampling point is in the transition window",
                       pin, tap, count));
      end
      if (!bad && count != 0) begin
        fail($sformatf("eye map of pin %0d at tap %0d counts %0d, expected 0 in the open eye", pin, tap, count));
      end
    end
  endtask

  task automatic run_calibration();
    string file_name;
    int threshold;
    int dwell;
    int settle;
    logic [31:0] data;
    logic [31:0] status;
    logic [3:0] failed_expected;
    apb_result_t result;
    int polls;
    int pending_cases;

    file_name = "tests/cases/bench_eyes.hex";
    for (int p = 0; p <= PINS; p++) begin
      eye_case[p] = '0;
    end
    $readmemh(file_name, eye_case);
    if (eye_case[PINS][7:0] != 8'(TAPS) || eye_case[PINS][15:8] != 8'(GRID_STEPS)) begin
      fail($sformatf("%s is not for %0d taps and %0d grid steps, run tests/cases/make_bench_eyes.py", file_name,
                     TAPS, GRID_STEPS));
      return;
    end
    threshold = int'(eye_case[PINS][23:16]);
    dwell = int'(eye_case[PINS][39:24]);
    settle = int'(eye_case[PINS][47:40]);
    set_mode(1'b1, 4);
    write_ok(ADDR_SETTLE, 32'(settle));
    read_expect(ADDR_SETTLE, 32'(settle), 32'h0000_00FF);
    write_ok(ADDR_CAL_CTRL, {16'(dwell), 8'(threshold), 8'h00});
    read_expect(ADDR_CAL_CTRL, {16'(dwell), 8'(threshold), 8'h00}, 32'hFFFF_FF0F);

    // Eye stimulus, with real line delays
    rx_mask = '0;
    failed_expected = '0;
    for (int p = 0; p < PINS; p++) begin
      eye_start[p] = int'(eye_case[p][151:144]);
      eye_width[p] = int'(eye_case[p][159:152]);
      case (eye_case[p][143:140])
        4'd2: rx_drive[p] = DRIVE_LOW;
        default: rx_drive[p] = DRIVE_EYE;
      endcase
      if (eye_case[p][136]) begin
        failed_expected[p / 16] = 1'b1;
      end
    end
    build_eye_masks();
    eye_run = 1'b1;
    delays_on();
    checks_on();

    // Groups 0 to 2 first, so group 3 is idle for a while
    write_ok(ADDR_CAL_CTRL, {16'(dwell), 8'(threshold), 8'h07});
    read_expect(ADDR_CAL_STATUS, 32'h0000_0007, 32'h0000_000F);
    read_expect(ADDR_STATUS, 32'h0000_0070, 32'h0000_00F1);
    read_expect(ADDR_CAL_CTRL, {16'(dwell), 8'(threshold), 8'h00}, 32'hFFFF_FF0F);

    // Group 3 is still idle
    read_eye_word(3, 5, data, result);
    if (result != APB_OK) begin
      fail("EYE_DATA read of an idle group ends with an error while others calibrate");
    end
    write_ok(addr_rx_tap(50), 32'd9);
    read_expect(addr_rx_tap(50), 32'd9, 32'h7F);
    write_ok(ADDR_CAL_CTRL, {16'(dwell), 8'(threshold), 8'h08});

    // Requests that meet a calibration
    write_error(addr_rx_tap(20), 32'd5);
    write_error(addr_rx_tap(50), 32'd3);
    write_ok(ADDR_EYE_ADDR, {18'b0, 2'd0, 3'b0, 9'd5});
    read_error(ADDR_EYE_DATA);
    write_ok(addr_tx_tap(5), 32'd0);
    for (int p = 16; p < 32; p++) begin
      rx_step_request[p] = 1'b1;
      rx_up_request[p] = p[0];
    end
    wait_words(2);
    for (int p = 16; p < 32; p++) begin
      rx_step_request[p] = 1'b1;
    end
    wait_words(2);
    write_ok(ADDR_CAL_CTRL, {16'(dwell), 8'(threshold), 8'h01});
    read_expect(ADDR_CAL_STATUS, 32'h0000_000F, 32'h0000_000F);

    // Wait for the sweeps
    polls = 0;
    do begin
      wait_words(20);
      read_value(ADDR_CAL_STATUS, status);
      polls++;
    end while (status[3:0] != 4'b0 && polls < 500);
    $display("bench: calibration done by %0.0f ns", $realtime);
    eye_run = 1'b0;
    delays_off();
    if (status[3:0] != 4'b0) begin
      fail("calibration still busy");
    end
    if (status[7:4] != 4'b1111 || status[11:8] != failed_expected) begin
      fail($sformatf("CAL_STATUS %08h, expected done 1111 and failed %04b", status, failed_expected));
    end
    read_expect(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0FF1);

    // Centres
    for (int p = 0; p < PINS; p++) begin
      read_value(addr_rx_tap(p), data);
      if (data[6:0] != eye_case[p][134:128]) begin
        fail($sformatf("pin %0d calibrated to tap %0d, expected %0d%s", p, data[6:0], eye_case[p][134:128],
                       eye_case[p][136] ? " (no open tap)" : ""));
      end
    end

    // Eye maps
    for (int group = 0; group < 4; group++) begin
      for (int address = 0; address < 4 * TAPS; address++) begin
        if (group == 0 || address % 4 == group || address / 4 % 8 == 3) begin
          read_eye_word(group, address, data, result);
          if (result != APB_OK) begin
            fail($sformatf("EYE_DATA read of group %0d word %0d ends with an error", group, address));
          end else begin
            check_eye_word(group, address, data, threshold);
          end
        end
      end
    end

    // Core reset against a pending eye-map read. The map survives.
    pending_cases = 0;
    for (int i = 0; i < 4; i++) begin
      bit pending;
      longint offset;
      offset = (i * 37 + 5) * period_ps / 10;
      write_ok(ADDR_EYE_ADDR, {18'b0, 2'd2, 3'b0, 9'(4 * 17 + i)});
      fork
        apb_read(ADDR_EYE_DATA, data, result);
        begin
          @(posedge apb_penable);
          wait_until_ps(now_ps() + offset);
          pending = apb_psel && !apb_pready;
          core_reset_assert();
        end
      join
      if (pending) begin
        pending_cases++;
        if (result != APB_ERROR) begin
          fail($sformatf("eye-map read pending at core reset ends with %s", result.name()));
        end
      end
      wait_edge_cycles(5);
      core_reset_release();
      wait_core_ready();
      read_eye_word(2, 4 * 17 + i, data, result);
      if (result != APB_OK) begin
        fail("EYE_DATA read after core reset ends with an error");
      end else begin
        check_eye_word(2, 4 * 17 + i, data, threshold);
      end
    end
    $display("bench: core reset met a pending eye-map read in %0d of 4 cases", pending_cases);
    if (pending_cases < 2) begin
      fail("core reset met a pending eye-map read too rarely");
    end

    // A core reset aborts a calibration
    checks_on();
    write_ok(ADDR_CAL_CTRL, {16'(dwell), 8'(threshold), 8'h02});
    wait_words(30);
    read_expect(ADDR_CAL_STATUS, 32'h0000_0002, 32'h0000_000F);
    core_reset_assert();
    wait_edge_cycles(4);
    core_reset_release();
    wait_core_ready();
    read_expect(ADDR_CAL_STATUS, 32'h0, 32'h0000_0FFF);
    read_expect(addr_rx_tap(16), 32'h0, 32'h7F);
    read_expect(addr_rx_tap(50), 32'h0, 32'h7F);
    read_eye_word(0, 4 * 20 + 1, data, result);
    check_eye_word(0, 4 * 20 + 1, data, threshold);
    for (int p = 0; p < PINS; p++) begin
      rx_drive[p] = DRIVE_PRBS;
    end
    wait_words(4);
    rx_mask = '1;
    checks_on();
    wait_words(20);
    saturated_calibration();
    held_high_calibration();
  endtask

  // Every pad held high fails every bit, four a word at ratio 4, so each
  // count is four times the dwell and no tap passes. Each group takes its
  // own dwell, and a dwell of 0 counts as 1.
  task automatic held_high_calibration();
    int dwells [4];
    logic [31:0] data;
    logic [31:0] status;
    apb_result_t result;
    int polls;
    dwells = '{1, 2, 3, 0};
    rx_mask = '0;
    for (int p = 0; p < PINS; p++) begin
      rx_drive[p] = DRIVE_HIGH;
    end
    set_mode(1'b1, 4);
    write_ok(ADDR_SETTLE, 32'd8);
    wait_words(4);
    for (int group = 0; group < 4; group++) begin
      write_ok(ADDR_CAL_CTRL, {16'(dwells[group]), 8'd0, 4'b0, 4'(1 << group)});
    end
    polls = 0;
    do begin
      wait_words(40);
      read_value(ADDR_CAL_STATUS, status);
      polls++;
    end while (status[3:0] != 4'b0 && polls < 100);
    if (status[11:0] != 12'hFF0) begin
      fail($sformatf("CAL_STATUS %08h after a calibration with every pad held high, expected done and failed 1111",
                     status));
    end
    for (int p = 0; p < PINS; p++) begin
      read_value(addr_rx_tap(p), data);
      if (data != 32'h0) begin
        fail($sformatf("pin %0d calibrated to tap %0d with its pad held high, expected 0", p, data));
      end
    end

    // The whole map at dwell 1 and the first, middle and last taps at the
    // others, then one word of each through an EYE_ADDR with bit 8 set
    for (int group = 0; group < 4; group++) begin
      logic [31:0] expected;
      int errors;
      expected = {4{8'(4 * (dwells[group] == 0 ? 1 : dwells[group]))}};
      errors = 0;
      for (int address = 0; address < 4 * TAPS; address++) begin
        int tap;
        tap = address / 4;
        if (group != 0 && tap > 1 && tap != TAPS / 2 && tap != TAPS - 1) begin
          continue;
        end
        read_eye_word(group, address, data, result);
        if (result != APB_OK || data != expected) begin
          errors++;
          if (errors <= 4) begin
            fail($sformatf("eye map word %0d of group %0d reads %08h (%s) at dwell %0d with every pad held high, expected %08h",
                           address, group, data, result.name(), dwells[group], expected));
          end
        end
      end
      if (errors > 4) begin
        fail($sformatf("%0d eye map words of group %0d wrong in all", errors, group));
      end
      if (TAPS <= 64) begin
        read_eye_word(group, 256 + 4 * (TAPS - 1) + group, data, result);
        if (result != APB_OK || data != expected) begin
          fail($sformatf("eye map word %0d of group %0d through EYE_ADDR bit 8 reads %08h (%s), expected %08h",
                         4 * (TAPS - 1) + group, group, data, result.name(), expected));
        end
      end
    end
    for (int p = 0; p < PINS; p++) begin
      rx_drive[p] = DRIVE_PRBS;
    end
    wait_words(4);
    rx_mask = '1;
    checks_on();
    wait_words(10);
  endtask

  // Counts above 255 read 0xFF in the eye map. Every pin is held low, so
  // every bit it receives is in error, about 280 a tap with a dwell of 28
  // words at ratio 10.
  task automatic saturated_calibration();
    logic [31:0] data;
    logic [31:0] status;
    apb_result_t result;
    int polls;
    rx_mask = '0;
    for (int p = 0; p < PINS; p++) begin
      rx_drive[p] = DRIVE_LOW;
    end
    write_ok(ADDR_SETTLE, 32'd1);
    write_ok(ADDR_CAL_CTRL, {16'd28, 8'd0, 8'h0F});
    polls = 0;
    do begin
      wait_words(40);
      read_value(ADDR_CAL_STATUS, status);
      polls++;
    end while (status[3:0] != 4'b0 && polls < 100);
    if (status[11:0] != 12'hFF0) begin
      fail($sformatf("CAL_STATUS %08h after a calibration with every pin held low, expected done and failed 1111",
                     status));
    end

    // All four words of one tap in each group
    for (int group = 0; group < 4; group++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        int address;
        address = 4 * ((9 * group + 5) % TAPS) + quarter;
        read_eye_word(group, address, data, result);
        if (result != APB_OK || data != 32'hFFFF_FFFF) begin
          fail($sformatf("eye map word %0d of group %0d reads %08h (%s) with every pin held low, expected FFFFFFFF",
                         address, group, data, result.name()));
        end
      end
    end
    for (int p = 0; p < PINS; p++) begin
      rx_drive[p] = DRIVE_PRBS;
    end
    wait_words(4);
    rx_mask = '1;
    checks_on();
    wait_words(10);
  endtask

  // Each reset alone in mid-traffic

  task automatic core_reset_case(int index, bit eye_read);
    logic [31:0] data;
    apb_result_t result;
    bit pending;
    longint offset;
    int pin;
    pin = 3 + index;
    offset = (index * 53 + 7) * period_ps / 20;

    // Non-reset values to see cleared
    if (index == 0) begin
      set_mode(1'b1, 4);
      write_ok(addr_rx_tap(pin + 20), 32'd13);
    end
    if (eye_read) begin
      write_ok(ADDR_EYE_ADDR, {18'b0, 2'(index % 4), 3'b0, 9'(index * 7)});
    end
    fork
      begin
        if (eye_read) begin
          apb_read(ADDR_EYE_DATA, data, result);
        end else begin
          apb_write(addr_tx_tap(pin), 32'(20 + index), result);
        end
      end
      begin
        @(posedge apb_penable);
        wait_until_ps(now_ps() + offset);
        pending = apb_psel && !apb_pready;
        core_reset_assert();
      end
    join
    if (pending) begin
      void'(check_reset_outcome(eye_read ? "eye-map read" : "tap write", reset_asserted_ps, result, 1'b1));
    end
    if (!pending) begin
      $display("bench: reset offset %0d ps came after the access completed", offset);
    end
    core_cases += pending;

    // APB side works, core side answers PSLVERR
    wait_edge_cycles(3);
    read_expect(ADDR_STATUS, 32'h1, 32'h1);
    write_ok(ADDR_SCRATCH, 32'hC0DE_0000 + 32'(index));
    read_expect(ADDR_SCRATCH, 32'hC0DE_0000 + 32'(index), 32'hFFFF_FFFF);
    read_error(addr_tx_tap(pin));
    write_error(addr_rx_tap(pin), 32'd1);
    wait_edge_cycles(index % 3);
    wait_until_ps(now_ps() + 1234 + index * 977);

    // A core-side access in the first pclk cycle after the release either
    // sees the core still in reset or works
    core_reset_release();
    @(posedge pclk);
    apb_read(addr_tx_tap(pin), data, result);
    if (result == APB_OK && data != 32'h0) begin
      fail($sformatf("TX_TAP %0d reads %0d just after core reset, expected its reset value 0", pin, data));
    end
    wait_core_ready();
    if (eye_read && pending && result == APB_OK) begin
      logic [31:0] again;
      read_eye_word(index % 4, index * 7, again, result);
      if (again != data) begin
        fail($sformatf("eye-map read met by a core reset ends with %08h, the word holds %08h", data, again));
      end
    end
    read_expect(addr_tx_tap(pin), 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_MODE, mode_value(1'b1, 10), 32'hFFFF_FFFF);
    read_expect(addr_rx_tap(pin + 20), 32'h0, 32'hFFFF_FFFF);
    write_ok(addr_tx_tap(pin), 32'd6);
    read_expect(addr_tx_tap(pin), 32'd6, 32'hFFFF_FFFF);
    write_ok(addr_tx_tap(pin), 32'd0);
    checks_on();
    wait_words(10);
  endtask

  task automatic apb_reset_case(int index, bit read_access);
    logic [31:0] data;
    apb_result_t result;
    bit pending;
    longint offset;
    int old_tap;
    int new_tap;
    offset = (index * 4 + 1) * 40000 / 3 + index * 1111;
    old_tap = (3 * index + 5) % TAPS;
    new_tap = (5 * index + 2) % TAPS;

    // Old access to pin 40 or 42, new one to pin 41 or 43
    fork
      begin
        if (read_access) begin
          apb_read(addr_rx_tap(40), data, result);
        end else begin
          apb_write(addr_rx_tap(42), 32'(old_tap), result);
        end
      end
      begin
        @(posedge apb_penable);
        wait_until_ps(now_ps() + offset);
        pending = apb_psel && !apb_pready;
        if (pending) begin
          presetn = 1'b0;
        end
      end
    join
    if (!pending) begin
      $display("bench: presetn offset %0d ps came after the access completed", offset);
      return;
    end
    apb_cases++;
    if (result != APB_ABORTED) begin
      fail("access pending at presetn was not abandoned");
    end
    repeat (2 + index % 2) @(posedge pclk);
    #3;
    presetn = 1'b1;

    // First pclk cycle after the release: a core-side access to another
    // register must return its own value
    if (read_access) begin
      read_expect(addr_rx_tap(41), 32'd22, 32'hFFFF_FFFF);
    end else begin
      write_ok(addr_rx_tap(43), 32'(new_tap));
      read_expect(addr_rx_tap(43), 32'(new_tap), 32'hFFFF_FFFF);
      read_value(addr_rx_tap(42), data);
      if (data != 32'd0 && data != 32'(old_tap)) begin
        fail($sformatf("RX_TAP 42 reads %0d after presetn, expected the old 0 or the abandoned %0d",
                       data, old_tap));
      end
      write_ok(addr_rx_tap(42), 32'd0);
    end
    read_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    read_expect(addr_rx_tap(40), 32'd11, 32'hFFFF_FFFF);
    write_ok(ADDR_SCRATCH, 32'h5A5A_0000 + 32'(index));
  endtask

  task automatic run_resets();
    // Tristate words that release and drive, so a reset meets both
    for (int p = 0; p < PINS; p++) begin
      tx_t_kind[p] = T_TURNAROUND;
    end
    wait_words(10);

    // Core reset alone against pending core-side accesses
    for (int i = 0; i < 6; i++) begin
      core_reset_case(i, 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      core_reset_case(6 + i, 1'b1);
    end
    $display("bench: core reset met a pending access in %0d of 10 cases", core_cases);
    if (core_cases < 6) begin
      fail($sformatf("core reset met a pending access in only %0d cases", core_cases));
    end

    // APB reset alone, at divide by 5 and divide by 10, with traffic checked
    // throughout
    write_ok(addr_rx_tap(40), 32'd11);
    write_ok(addr_rx_tap(41), 32'd22);
    write_ok(ADDR_SCRATCH, 32'h1234_5678);
    for (int i = 0; i < 4; i++) begin
      apb_reset_case(i, i % 2 == 0);
    end
    set_mode(1'b0, 10);
    for (int i = 4; i < 10; i++) begin
      apb_reset_case(i, i % 2 == 0);
    end
    $display("bench: presetn met a pending access in %0d of 10 cases", apb_cases);
    if (apb_cases < 6) begin
      fail($sformatf("presetn met a pending access in only %0d cases", apb_cases));
    end
    read_expect(ADDR_MODE, mode_value(1'b0, 10), 32'hFFFF_FFFF);
    wait_words(10);

    // Short core resets against a write that the core has not yet taken
    for (int i = 0; i < 8; i++) begin
      short_reset_case(i);
    end

    // Core reset at sixteen phases of pclk against a pending access
    for (int i = 0; i < 16; i++) begin
      pending_access_case(i);
    end
    $display("bench: core reset met a pending access in %0d of 16 phases, %0d of them ended with their own response",
             phase_cases, own_response_cases);
    if (phase_cases < 12) begin
      fail($sformatf("core reset met a pending access in only %0d of 16 phases", phase_cases));
    end
    status_in_core_reset();
    apb_reset_in_test_mode();
    checks_on();
    wait_words(10);

    status_after_apb_reset();
    wait_words(10);
  endtask

  // An access that a core reset meets ends once. It ends with PSLVERR, or
  // with its own response if its PREADY rose before the APB side saw the
  // assertion, which it does on the second or third rising edge of pclk.
  // Returns 1 for an access that ended with its own response.
  function automatic bit check_reset_outcome(string what, longint asserted, apb_result_t result, bit own_response);
    int ready_edge;
    if (result == APB_ERROR) begin
      return 1'b0;
    end
    ready_edge = pclk_edges_between(asserted, ready_ps) - 1;
    if (result != APB_OK || ready_edge > 3) begin
      fail($sformatf("%s pending at core reset ends with %s, PREADY rising on pclk edge %0d after the assertion",
                     what, result.name(), ready_edge));
    end else if (!own_response) begin
      fail($sformatf("%s pending at core reset ends without PSLVERR and without its own response", what));
    end
    return 1'b1;
  endfunction

  // A 1 ns core reset just after the request of a TX_TAP write rises, with
  // the next pclk edge 35 ns away or more. The assertion sweeps one word cycle
  // at DDR ratio 4, from just after the rising edge of edge_clk before a word
  // edge. The word edges themselves are checked where they arrive.
  task automatic short_reset_case(int index);
    apb_result_t result;
    logic [31:0] data;
    longint offset;
    longint steps;
    longint last_word_h;
    longint target;
    longint request_edge;
    bit pending;
    set_mode(1'b1, 4);
    offset = 300 + index * 2778;
    steps = 2 * word_steps(ddr, ratio);
    last_word_h = word_h[word_count % RING];

    // Request raised on a pclk edge at most 5 ns before the assertion
    for (longint k = 2; ; k++) begin
      target = edge_ps(last_word_h + k * steps - 2) + offset;
      request_edge = pclk_first_ps + (target - 300 - pclk_first_ps) / 40000 * 40000;
      if (target - request_edge <= 5000 && request_edge - 105000 > now_ps()) begin
        break;
      end
    end
    wait_until_ps(request_edge - 105000);
    fork
      apb_write(addr_tx_tap(47), 32'd7, result);
      begin
        wait_until_ps(target);
        pending = apb_psel && !apb_pready;
        core_reset_assert();
        #1;
        core_reset_release();
      end
    join
    if (!pending) begin
      fail("TX_TAP 47 write not pending at the short core reset");
    end
    if (result != APB_ERROR) begin
      fail($sformatf("TX_TAP 47 write pending at a short core reset %0d ps after the edge before a word edge ends with %s",
                     offset, result.name()));
    end

    // A write that the core still took would land within a few word cycles
    wait_core_ready();
    wait_words(8);
    read_expect(ADDR_MODE, mode_value(1'b1, 10), 32'hFFFF_FFFF);
    read_value(addr_tx_tap(47), data);
    if (data != 32'h0) begin
      fail($sformatf("TX_TAP 47 reads %0d after a short core reset %0d ps after the edge before a word edge, expected 0",
                     data, offset));
    end
    checks_on();
    wait_words(4);
  endtask

  // The assertion lands 260 ns to 523 ns after the setup phase starts, in
  // steps of 17.5 ns, so every 2.5 ns phase of pclk is met once. Reads take
  // three pclk cycles longer and are met three cycles later. The later cases
  // meet the acknowledge on its way to the APB side.
  task automatic pending_access_case(int index);
    bit write;
    int pin;
    logic [31:0] own;
    logic [31:0] data;
    apb_result_t result;
    longint start_edge;
    longint asserted;
    int ready_before;
    bit pending;
    write = index % 2 != 0;
    pin = 48 + index % 8;
    own = 32'(10 + index);

    // Own value to read, and another answer left in the bridge
    if (!write) begin
      write_ok(addr_tx_tap(pin), own);
    end
    write_ok(addr_rx_tap(56), 32'd21);
    read_expect(addr_rx_tap(56), 32'd21, 32'hFFFF_FFFF);

    start_edge = first_pclk_rise_after(now_ps() + 5000);
    asserted = start_edge + 260300 + index * 17500 + (write ? 0 : 120000);
    ready_before = ready_count;
    wait_until_ps(start_edge - 20000);
    fork
      begin
        if (write) begin
          apb_write(addr_tx_tap(pin), own, result);
        end else begin
          apb_read(addr_tx_tap(pin), data, result);
        end
      end
      begin
        wait_until_ps(asserted);
        pending = apb_psel && !apb_pready;
        core_reset_assert();
      end
    join
    if (pending) begin
      phase_cases++;
      own_response_cases += check_reset_outcome(write ? "TX_TAP write" : "TX_TAP read", asserted, result,
                                                write || data == own);
    end else if (result != APB_OK || (!write && data != own)) begin
      fail($sformatf("TX_TAP access that ended before the core reset gives %s and %08h", result.name(), data));
    end

    // Held for six pclk cycles, long enough for a second response to show
    wait_until_ps(asserted + 240000 + index * 1300);
    if (ready_count != ready_before + 1) begin
      fail($sformatf("access met by a core reset at phase %0d ps gets %0d responses", (asserted - pclk_first_ps) % 40000,
                     ready_count - ready_before));
    end

    // An access in the first pclk cycle after the release
    core_reset_release();
    apb_read(addr_tx_tap(pin), data, result);
    if (result == APB_OK && data != 32'h0) begin
      fail($sformatf("TX_TAP %0d reads %0d in the first pclk cycle after core reset, expected 0", pin, data));
    end
    wait_core_ready();
    read_expect(addr_tx_tap(pin), 32'h0, 32'hFFFF_FFFF);
  endtask

  // STATUS read in the first pclk cycle after presetn, 10 to 50 word cycles
  // into a calibration, with presetn held 1 ns to 200 ns
  task automatic status_after_apb_reset();
    longint lengths [8];
    logic [31:0] status;
    logic [31:0] cal_status;
    apb_result_t result;
    lengths = '{1000, 3300, 12000, 27000, 45000, 77000, 130000, 200000};
    set_mode(1'b1, 4);
    write_ok(ADDR_SETTLE, 32'd6);
    for (int group = 0; group < 4; group++) begin
      write_ok(ADDR_CAL_CTRL, {16'd20, 8'd0, 4'b0, 4'(1 << group)});
      for (int i = 2 * group; i < 2 * group + 2; i++) begin
        wait_words(i % 2 == 0 ? 10 : 4);
        read_expect(ADDR_STATUS, 32'(1 << (4 + group)), 32'(1 << (4 + group)));
        wait_until_ps(now_ps() + 4700 * i);
        presetn = 1'b0;
        wait_until_ps(now_ps() + lengths[i]);
        presetn = 1'b1;
        apb_read(ADDR_STATUS, status, result);
        if (result != APB_OK || !status[4 + group]) begin
          fail($sformatf("STATUS reads %08h (%s) in the first pclk cycle after %0d ps of presetn, expected busy for group %0d",
                         status, result.name(), lengths[i], group));
        end
        read_value(ADDR_CAL_STATUS, cal_status);
        if (cal_status[3:0] != status[7:4] || !cal_status[group]) begin
          fail($sformatf("CAL_STATUS busy %04b after presetn, STATUS busy %04b, group %0d started",
                         cal_status[3:0], status[7:4], group));
        end
      end
    end
  endtask

  // presetn pulses of 1 ns to 200 ns while edge_rst_n is held asserted, each
  // followed by STATUS reads in the first and the next pclk cycle
  task automatic status_in_core_reset();
    longint lengths [6];
    logic [31:0] status;
    apb_result_t result;
    lengths = '{1000, 3300, 27000, 77000, 130000, 200000};
    core_reset_assert();
    wait_until_ps(now_ps() + 4 * 40000);
    for (int i = 0; i < 6; i++) begin
      read_expect(ADDR_STATUS, 32'h001, 32'hFFFF_FFFF);
      wait_until_ps(now_ps() + 6100 * i);
      presetn = 1'b0;
      wait_until_ps(now_ps() + lengths[i]);
      presetn = 1'b1;
      for (int read = 0; read < 2; read++) begin
        apb_read(ADDR_STATUS, status, result);
        if (result != APB_OK || status != 32'h001) begin
          fail($sformatf("STATUS read %0d after %0d ps of presetn with edge_rst_n asserted gives %08h (%s), expected 00000001",
                         read + 1, lengths[i], status, result.name()));
        end
      end
    end
    core_reset_release();
    wait_core_ready();
  endtask

  // In test mode both reset synchronizers pass their ports straight through.
  // With edge_rst_n held asserted STATUS must show the core in reset, and a
  // presetn pulse must clear SCRATCH before the first access after it.
  task automatic apb_reset_in_test_mode();
    logic [31:0] data;
    apb_result_t result;
    core_reset_assert();
    @(negedge edge_clk);
    #1;
    test_mode = 1'b1;
    wait_until_ps(now_ps() + 4 * 40000);
    read_expect(ADDR_STATUS, 32'h001, 32'hFFFF_FFFF);
    write_ok(ADDR_SCRATCH, 32'h5A5A_C3C3);
    read_expect(ADDR_SCRATCH, 32'h5A5A_C3C3, 32'hFFFF_FFFF);
    wait_until_ps(now_ps() + 13000);
    presetn = 1'b0;
    wait_until_ps(now_ps() + 20000);
    presetn = 1'b1;
    apb_read(ADDR_SCRATCH, data, result);
    if (result != APB_OK || data != 32'h0) begin
      fail($sformatf("SCRATCH reads %08h (%s) in the first pclk cycle after presetn in test mode, expected 0",
                     data, result.name()));
    end
    read_expect(ADDR_STATUS, 32'h001, 32'hFFFF_FFFF);
    @(negedge edge_clk);
    #1;
    test_mode = 1'b0;
    wait_until_ps(now_ps() + 4 * period_ps);
    core_reset_release();
    wait_core_ready();
  endtask

  // PRBS checker with a pin held low and injected errors

  task automatic run_prbs();
    int pins [8];
    logic [31:0] status;
    pins = '{5, 22, 41, 60, 0, 30, 47, 63};
    wait_words(10);
    for (int p = 0; p < PINS; p++) begin
      write_ok(addr_pin_status(p), 32'h0);
    end
    wait_words(20);
    for (int i = 0; i < 8; i++) begin
      read_expect(addr_pin_status(pins[i]), 32'h0, 32'h000F_FFFF);
    end

    // The bench counts errors on its own pad stream from here
    rx_mask[5] = 1'b0;
    rx_mask[22] = 1'b0;
    rx_mask[41] = 1'b0;
    rx_mask[60] = 1'b0;
    for (int p = 0; p < PINS; p++) begin
      model_errors[p] = 0;
    end
    wait_words(2);

    // Pin 60 held low for 250 bits
    rx_drive[60] = DRIVE_LOW;

    // Isolated errors on pin 5, a pair on pin 22, a close group on pin 41
    for (int i = 0; i < 6; i++) begin
      flip_next[5] = 1'b1;
      wait_edge_cycles(13);
    end
    flip_next[22] = 1'b1;
    wait_half_periods(1);
    flip_next[22] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      flip_next[41] = 1'b1;
      wait_half_periods(3);
    end
    wait_edge_cycles(125 - 13 * 6 - 6);
    read_value(addr_pin_status(60), status);
    if (status[15:0] == 16'h0) begin
      fail("a pin held low counts no errors");
    end
    rx_drive[60] = DRIVE_PRBS;
    wait_words(20);

    // Every pin, so a checker that counts clean bits shows too
    for (int p = 0; p < PINS; p++) begin
      read_expect(addr_pin_status(p), 32'(model_errors[p]), 32'h000F_FFFF);
    end
    $display("bench: error counts %0d %0d %0d %0d", model_errors[5], model_errors[22], model_errors[41],
             model_errors[60]);

    // A write clears the count
    write_ok(addr_pin_status(60), 32'hFFFF_FFFF);
    read_expect(addr_pin_status(60), 32'h0, 32'h000F_FFFF);
    wait_words(4);
    rx_mask = '1;
    checks_on();
    wait_words(20);
  endtask

  // Registers, tap steps and the priority of a tap write over a step

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] unused;
    apb_result_t result;
    logic [11:0] unmapped [7];

    // ID and reset values
    read_expect(ADDR_ID, {16'h10B4, 8'h01, 8'(TAPS)}, 32'hFFFF_FFFF);
    if (last_wait_cycles != 0) begin
      fail("ID read has wait states");
    end
    read_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_MODE, mode_value(1'b1, 10), 32'hFFFF_FFFF);
    read_expect(ADDR_CAL_CTRL, 32'h0040_0000, 32'hFFFF_FFFF);
    read_expect(ADDR_CAL_STATUS, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_SETTLE, 32'd8, 32'hFFFF_FFFF);
    read_expect(ADDR_EYE_ADDR, 32'h0, 32'hFFFF_FFFF);
    read_expect(addr_rx_tap(17), 32'h0, 32'hFFFF_FFFF);
    read_expect(addr_tx_tap(33), 32'h0, 32'hFFFF_FFFF);

    // SCRATCH and the ignored address bits
    write_ok(ADDR_SCRATCH, 32'hA5C3_5A3C);
    if (last_wait_cycles != 0) begin
      fail("SCRATCH write has wait states");
    end
    read_expect(ADDR_SCRATCH, 32'hA5C3_5A3C, 32'hFFFF_FFFF);
    write_ok(ADDR_SCRATCH | 12'h3, 32'h0F0F_1234);
    read_expect(ADDR_SCRATCH | 12'h2, 32'h0F0F_1234, 32'hFFFF_FFFF);
    read_expect(addr_tx_tap(2) | 12'h1, 32'h0, 32'hFFFF_FFFF);

    // Partial strobes change nothing
    apb_access(1'b1, ADDR_SCRATCH, 32'h1111_1111, 4'b0111, unused, result);
    if (result != APB_ERROR) begin
      fail("SCRATCH write with pstrb 0111 does not end with PSLVERR");
    end
    apb_access(1'b1, addr_tx_tap(3), 32'd7, 4'b1110, unused, result);
    if (result != APB_ERROR) begin
      fail("TX_TAP write with pstrb 1110 does not end with PSLVERR");
    end
    apb_access(1'b1, ADDR_MODE, mode_value(1'b0, 6), 4'b0001, unused, result);
    if (result != APB_ERROR) begin
      fail("MODE write with pstrb 0001 does not end with PSLVERR");
    end
    read_expect(ADDR_SCRATCH, 32'h0F0F_1234, 32'hFFFF_FFFF);
    read_expect(addr_tx_tap(3), 32'h0, 32'hFFFF_FFFF);

    // Unlisted addresses
    unmapped = '{12'h00C, 12'h028, 12'h0FC, 12'h400, 12'h7F0, 12'hC00, 12'hFFC};
    for (int i = 0; i < 7; i++) begin
      read_error(unmapped[i]);
      write_error(unmapped[i], 32'hFFFF_FFFF);
    end

    // Read-only registers
    write_error(ADDR_ID, 32'h0);
    write_error(ADDR_STATUS, 32'hFFFF_FFFF);
    write_error(ADDR_CAL_STATUS, 32'hFFFF_FFFF);
    write_error(ADDR_EYE_DATA, 32'hFFFF_FFFF);
    read_expect(ADDR_ID, {16'h10B4, 8'h01, 8'(TAPS)}, 32'hFFFF_FFFF);
    read_expect(ADDR_CAL_STATUS, 32'h0, 32'hFFFF_FFFF);

    // Illegal modes change nothing, and traffic keeps its words
    write_error(ADDR_MODE, mode_value(1'b0, 3));
    write_error(ADDR_MODE, mode_value(1'b0, 11));
    write_error(ADDR_MODE, mode_value(1'b0, 0));
    write_error(ADDR_MODE, mode_value(1'b1, 15));
    write_error(ADDR_MODE, mode_value(1'b1, 5));
    write_error(ADDR_MODE, mode_value(1'b1, 7));
    write_error(ADDR_MODE, mode_value(1'b1, 9));
    read_expect(ADDR_MODE, mode_value(1'b1, 10), 32'hFFFF_FFFF);

    // Taps of TAPS or more
    write_error(addr_rx_tap(7), 32'(TAPS));
    write_error(addr_tx_tap(7), 32'(TAPS));
    write_error(addr_rx_tap(7), 32'd127);
    read_expect(addr_rx_tap(7), 32'h0, 32'hFFFF_FFFF);
    write_tap(1'b0, 7, TAPS - 1);
    read_expect(addr_rx_tap(7), 32'(TAPS - 1), 32'hFFFF_FFFF);

    // Other fields
    write_ok(ADDR_EYE_ADDR, 32'hFFFF_FFFF);
    read_expect(ADDR_EYE_ADDR, 32'h0000_3000 | EYE_WORD_MASK, 32'hFFFF_FFFF);
    eye_address_bits();
    write_ok(ADDR_EYE_ADDR, 32'h0);
    write_ok(ADDR_SETTLE, 32'h0000_01FE);
    read_expect(ADDR_SETTLE, 32'h0000_00FE, 32'hFFFF_FFFF);
    write_ok(ADDR_SETTLE, 32'd8);
    write_ok(ADDR_CAL_CTRL, 32'h1234_AB00);
    read_expect(ADDR_CAL_CTRL, 32'h1234_AB00, 32'hFFFF_FFFF);
    write_ok(ADDR_CAL_CTRL, 32'h0040_0000);

    // Fabric steps saturate at 0 and TAPS - 1
    fabric_steps(9, 1'b0, 1'b1, 3);
    read_expect(addr_rx_tap(9), 32'd3, 32'hFFFF_FFFF);
    fabric_steps(9, 1'b0, 1'b0, 5);
    read_expect(addr_rx_tap(9), 32'd0, 32'hFFFF_FFFF);
    write_tap(1'b0, 9, TAPS - 2);
    fabric_steps(9, 1'b0, 1'b1, 3);
    read_expect(addr_rx_tap(9), 32'(TAPS - 1), 32'hFFFF_FFFF);
    fabric_steps(10, 1'b1, 1'b1, 2);
    read_expect(addr_tx_tap(10), 32'd2, 32'hFFFF_FFFF);
    fabric_steps(10, 1'b1, 1'b0, 4);
    read_expect(addr_tx_tap(10), 32'd0, 32'hFFFF_FFFF);
    write_tap(1'b1, 10, TAPS - 1);
    fabric_steps(10, 1'b1, 1'b1, 2);
    read_expect(addr_tx_tap(10), 32'(TAPS - 1), 32'hFFFF_FFFF);
    write_tap(1'b1, 10, 0);
    write_tap(1'b0, 9, 0);
    write_tap(1'b0, 7, 0);

    tap_priority();
    checks_on();
    wait_words(20);
  endtask

  // EYE_ADDR keeps only the word bits that the map has, and EYE_DATA reads
  // the word that the kept bits select
  task automatic eye_address_bits();
    logic [31:0] high_word;
    logic [31:0] low_word;
    apb_result_t result;
    write_ok(ADDR_EYE_ADDR, 32'h0000_01FF);
    read_expect(ADDR_EYE_ADDR, 32'h0000_01FF & EYE_WORD_MASK, 32'hFFFF_FFFF);
    apb_read(ADDR_EYE_DATA, high_word, result);
    if (result != APB_OK) begin
      fail($sformatf("EYE_DATA read through EYE_ADDR 1FF ends with %s", result.name()));
    end
    write_ok(ADDR_EYE_ADDR, 32'h0000_01FF & EYE_WORD_MASK);
    apb_read(ADDR_EYE_DATA, low_word, result);
    if (high_word != low_word) begin
      fail($sformatf("EYE_DATA through EYE_ADDR 1FF reads %08h, word %03h reads %08h", high_word,
                     32'h1FF & EYE_WORD_MASK, low_word));
    end
  endtask

  task automatic fabric_steps(int p, bit transmit, bit up, int count);
    for (int i = 0; i < count; i++) begin
      if (transmit) begin
        tx_step_request[p] = 1'b1;
        tx_up_request[p] = up;
      end else begin
        rx_step_request[p] = 1'b1;
        rx_up_request[p] = up;
      end
      wait_words(2);
    end
    wait_words(2);
  endtask

  // The transmit tap is seen at the pad as the delay of each pad_o change.
  // Steps go up and down on alternate word cycles while a TX_TAP write of a
  // far value lands. If the write wins, the pad shows exactly that value in
  // the cycle after it lands. A step applied in the same cycle would skip it.
  task automatic tap_priority();
    int q;
    int first_tap;
    int written;
    int seen [$];
    int landed;
    logic [31:0] final_tap;
    q = 12;
    first_tap = 2;
    written = 7;
    set_mode(1'b1, 4);
    tx_mask[q] = 1'b0;
    align_mask[q] = 1'b0;
    tx_data_kind[q] = TX_ALTERNATE;
    write_ok(addr_tx_tap(q), 32'(first_tap));
    delays_on();
    wait_words(4);
    probe_time.delete();
    probe_pin = q;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          tx_step_request[q] = 1'b1;
          tx_up_request[q] = i % 2 == 0;
          wait_words(1);
        end
      end
      begin
        wait_words(3);
        write_ok(addr_tx_tap(q), 32'(written));
      end
    join
    wait_words(3);
    probe_pin = -1;
    read_value(addr_tx_tap(q), final_tap);

    // Tap seen in each word cycle, from changes launched off the word edge
    foreach (probe_time[i]) begin
      longint h;
      longint offset;
      int tap;
      h = (((probe_time[i] - first_rise_ps) * 2) / period_ps);
      offset = probe_time[i] - edge_ps(h);
      tap = int'(((offset * 4 * GRID_STEPS + period_ps / 2) / period_ps - 3 + 2) / 4);
      if (((h - word_h[word_count % RING]) % 4 + 4) % 4 == 0) begin
        continue;
      end
      if (seen.size() == 0 || seen[seen.size() - 1] != tap) begin
        seen.push_back(tap);
      end
    end
    begin
      string trail;
      trail = "";
      foreach (seen[i]) begin
        trail = {trail, $sformatf(" %0d", seen[i])};
      end
      $display("bench: transmit tap of pin %0d seen at the pad:%s", q, trail);
    end
    landed = -1;
    foreach (seen[i]) begin
      if (seen[i] != first_tap && seen[i] != first_tap + 1) begin
        landed = seen[i];
        break;
      end
    end
    if (landed < 0) begin
      fail("the TX_TAP write never showed at the pad");
    end else if (landed != written) begin
      fail($sformatf("TX_TAP write of %0d shows as tap %0d at the pad, so the step in its cycle was not dropped",
                     written, landed));
    end
    if (seen.size() > 0 && final_tap != 32'(seen[seen.size() - 1])) begin
      fail($sformatf("TX_TAP reads %0d, the pad shows tap %0d", final_tap, seen[seen.size() - 1]));
    end
    delays_off();
    write_ok(addr_tx_tap(q), 32'd0);
    tx_data_kind[q] = TX_PRBS;
    tx_mask[q] = 1'b1;
    align_mask[q] = 1'b1;
    tx_tap[q] = 0;
    update_line_delays();
    set_mode(1'b1, 10);
  endtask

  // Every tap of every line, stepped from the fabric with the grid on. The
  // checkers follow each step, so every pad change must land exactly one
  // line delay after its edge, and every received word must come from the
  // pad slot that the line delay selects.

  task automatic read_taps();
    for (int p = 0; p < PINS; p++) begin
      read_expect(addr_rx_tap(p), 32'(rx_tap[p]), 32'hFFFF_FFFF);
      read_expect(addr_tx_tap(p), 32'(tx_tap[p]), 32'hFFFF_FFFF);
    end
  endtask

  task automatic run_taps();
    // Receive taps up, one step every two word cycles, while the transmit
    // taps go up and down, one step a word cycle. The tristate words
    // alternate, so pad_t changes at every boundary of its bits.
    for (int p = 0; p < PINS; p++) begin
      tx_t_kind[p] = T_ALTERNATE;
    end
    delays_on();
    checks_on();
    for (int i = 0; i < 2 * TAPS; i++) begin
      rx_step_request = i % 2 == 0 ? '1 : '0;
      rx_up_request = '1;
      tx_step_request = '1;
      tx_up_request = i < TAPS ? '1 : '0;
      wait_words(1);
    end

    // A different tap on each pin, receive taps down and transmit taps up
    for (int i = 0; i < TAPS; i++) begin
      for (int p = 0; p < PINS; p++) begin
        rx_step_request[p] = i % 2 == 0 && i / 2 < TAPS / 2 - 1 - (7 * p + 3) % (TAPS / 2 - 1);
        rx_up_request[p] = 1'b0;
        tx_step_request[p] = i < (11 * p + 5) % TAPS;
        tx_up_request[p] = 1'b1;
      end
      wait_words(1);
    end
    wait_words(8);
    delays_off();
    set_mode(1'b1, 4);

    // Tap writes to two pins of each group, with values that no other pin of
    // the group holds, then every tap read back. A write that reaches
    // another pin, or misses its own, shows there.
    for (int group = 0; group < 4; group++) begin
      int first;
      int second;
      first = 16 * group + (5 * group + 2) % 16;
      second = 16 * group + (7 * group + 11) % 16;
      write_tap(1'b0, first, unused_tap(1'b0, group));
      write_tap(1'b0, second, unused_tap(1'b0, group));
      write_tap(1'b1, second, unused_tap(1'b1, group));
      write_tap(1'b1, first, unused_tap(1'b1, group));
    end
    read_taps();

    // The pin written last in each group, against a later write to the other
    for (int group = 0; group < 4; group++) begin
      int first;
      int second;
      first = 16 * group + (5 * group + 2) % 16;
      second = 16 * group + (7 * group + 11) % 16;
      write_tap(1'b0, first, unused_tap(1'b0, group));
      write_tap(1'b1, second, unused_tap(1'b1, group));
      read_expect(addr_rx_tap(second), 32'(rx_tap[second]), 32'hFFFF_FFFF);
      read_expect(addr_tx_tap(first), 32'(tx_tap[first]), 32'hFFFF_FFFF);
    end
    checks_on();
    wait_words(10);
  endtask

  // Lowest tap that no pin of the group holds
  function automatic int unused_tap(bit transmit, int group);
    for (int tap = 0; tap < TAPS; tap++) begin
      bit used;
      used = 1'b0;
      for (int p = 16 * group; p < 16 * group + 16; p++) begin
        if ((transmit ? tx_tap[p] : rx_tap[p]) == tap) begin
          used = 1'b1;
        end
      end
      if (!used) begin
        return tap;
      end
    end
    return 0;
  endfunction

  // Watchdog and run selection

  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) begin
      limit_us = 800.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    int seed_value;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed_value)) begin
      seed = 32'(seed_value);
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("words=%d", workload_words)) begin
    end
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    quarter_ps = (period_ps + 2) / 4;

    start_run();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "turnaround": run_turnaround();
      "slip": run_slip();
      "calibration": run_calibration();
      "resets": run_resets();
      "prbs": run_prbs();
      "registers": run_registers();
      "taps": run_taps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
