// Bridge from the APB side (pclk) to the core registers on the top's word
// clock. Every access is a four-phase request and acknowledge, with address,
// data and direction held in flops that have a load enable and no reset. The
// APB side gives up its request when it sees the core in reset. After presetn
// or a core reset it holds new accesses until the core has echoed a drain
// request, which the core does only once it sees its own request and
// acknowledge low. The core takes no request that was already up when it
// left reset.
module iob_config_sync (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        complete,
  output logic        complete_error,
  output logic [31:0] complete_rdata,
  output logic        core_in_reset,

  // Core side
  input  logic        word_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // APB side
  logic        req;
  logic        drain_req;
  logic        ack_seen;
  logic        drain_ack_seen;
  logic        core_alive;
  logic        core_ready;
  logic        draining;
  logic        launch;

  // Core side
  logic        req_seen;
  logic        req_armed;
  logic        drain_req_seen;
  logic        ack;
  logic        drain_ack;
  logic        pending;
  logic        response_error;
  logic [31:0] response_data;

  // Core reset state on pclk. The core reset clears core_alive at once and
  // holds it low until the first pclk edge after the release, so even a
  // short reset is seen. Only the synchronizer samples it, so every APB-side
  // decision takes the reset at the same pclk edge.
  always_ff @(posedge pclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // Synchronizers of core-side state have no reset, so that presetn does not
  // hide the core's state in the first pclk cycles after it.
  iob_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_ready_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(core_alive),
    .q(core_ready)
  );

  iob_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_seen)
  );

  iob_sync #(
    .RESET_VALUE(1'b0)
  ) u_drain_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(drain_ack),
    .q(drain_ack_seen)
  );

  assign core_in_reset = !core_ready;
  assign draining = drain_req || drain_ack_seen;
  assign launch = request && !req && core_ready && !draining && !ack_seen;

  // An access ends when the core acknowledges it or goes into reset.
  assign complete = request && (!core_ready || (req && ack_seen));
  assign complete_error = !core_ready || response_error;
  assign complete_rdata = response_data;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      drain_req <= 1'b1;
    end else begin
      if (!core_ready) begin
        drain_req <= 1'b1;
      end else if (drain_req && drain_ack_seen) begin
        drain_req <= 1'b0;
      end
      if (launch) begin
        req <= 1'b1;
      end else if (!core_ready || ack_seen) begin
        req <= 1'b0;
      end
    end
  end

  // Held request
  always_ff @(posedge pclk) begin
    if (launch) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Core side. The request synchronizer resets to 1, so a request that was
  // up at the core reset is not taken before it has been seen low.
  iob_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(word_clk),
    .rst_n(core_rst_n),
    .d(req),
    .q(req_seen)
  );

  iob_sync #(
    .RESET_VALUE(1'b0)
  ) u_drain_req_sync (
    .clk(word_clk),
    .rst_n(core_rst_n),
    .d(drain_req),
    .q(drain_req_seen)
  );

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      req_armed <= 1'b0;
      pending <= 1'b0;
      ack <= 1'b0;
      drain_ack <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (!req_seen) begin
        req_armed <= 1'b1;
      end
      if (req_seen && req_armed && !ack && !pending) begin
        access_valid <= 1'b1;
        pending <= 1'b1;
      end
      if (access_done) begin
        pending <= 1'b0;
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
      drain_ack <= drain_req_seen && (drain_ack || (!req_seen && !ack && !pending));
    end
  end

  // Held response
  always_ff @(posedge word_clk) begin
    if (access_done) begin
      response_error <= access_error;
      response_data <= access_rdata;
    end
  end

endmodule
