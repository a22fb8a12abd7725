// ============================================================================
// qar_latency_tb.sv
// Pin-to-pin latency of single events through qar_top
// ============================================================================

module qar_latency_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int     CLK_LOW_PS   = 556;
  localparam int     CLK_HIGH_PS  = 555;
  localparam int     CFG_HALF_PS  = 5000;
  localparam int     CFG_PHASE_PS = 2300;
  localparam int     RESET_CYCLES = 40;
  localparam int     SETTLE       = 30;
  localparam int     GAP_CYCLES   = 3;
  localparam int     WAIT_LIMIT   = 40;
  localparam int     SLICE_COUNT  = 8;
  localparam longint WATCHDOG_PS  = 2_000_000;

  localparam logic [1:0] KIND_ACK    = 2'd0;
  localparam logic [1:0] KIND_REJECT = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;
  localparam logic [1:0] KIND_CANCEL = 2'd3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         ev_valid;
  logic [111:0] ev_data;
  logic         pos_valid;
  logic [159:0] pos_data;
  logic         leg_valid;
  logic [111:0] leg_data;
  logic         leg_ready;
  logic         exc_valid;
  logic [63:0]  exc_data;
  logic         exc_ready;
  logic         csr_req;
  logic         csr_we;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  qar_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .ev_valid  (ev_valid),
    .ev_data   (ev_data),
    .pos_valid (pos_valid),
    .pos_data  (pos_data),
    .leg_valid (leg_valid),
    .leg_data  (leg_data),
    .leg_ready (leg_ready),
    .exc_valid (exc_valid),
    .exc_data  (exc_data),
    .exc_ready (exc_ready),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int limit;
  int edge_count;

  bit           pending;
  int           taken_edge;
  logic [111:0] pending_event;
  bit           seen;
  int           seen_latency;
  logic [159:0] seen_update;
  bit           leg_taken;

  int measured;
  int lowest;
  int highest;

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void fail(string message);
    $display("LATENCY FAIL: %s", message);
    $fatal(1);
  endfunction

  initial begin : watchdog
    #(WATCHDOG_PS);
    fail($sformatf("time-out at %0t ps", $time));
  end

  // ==========================================================================
  // Field packing
  // ==========================================================================

  function automatic logic [111:0] make_event(
    logic [1:0]  kind,
    logic [10:0] series,
    logic [7:0]  version,
    logic [31:0] seq,
    logic [15:0] qty,
    logic [15:0] price
  );
    logic [111:0] data;
    data = '0;
    data[1:0]    = kind;
    data[12:2]   = series;
    data[20:13]  = version;
    data[52:21]  = seq;
    data[69:54]  = qty;
    data[85:70]  = price;
    data[111:86] = {15'd0, series};
    return data;
  endfunction

  function automatic logic [111:0] make_leg(logic [10:0] series, logic [7:0] version);
    logic [111:0] data;
    data = '0;
    data[10:0]  = series;
    data[18:11] = version;
    data[34:19] = 16'd2000;
    data[50:35] = 16'd100;
    data[66:51] = 16'd2004;
    data[82:67] = 16'd100;
    return data;
  endfunction

  // ==========================================================================
  // Clocks and sampling
  // ==========================================================================

  // The ports are sampled one step before each rising edge, so an event is
  // counted from the edge that takes ev_valid and its update at the edge
  // that a receiver samples pos_valid.
  initial begin : clock_core
    clk = 1'b0;
    edge_count = 0;
    forever begin
      #(CLK_LOW_PS - 1);
      sample();
      #1;
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
    end
  end

  initial begin : clock_cfg
    cfg_clk = 1'b0;
    #(CFG_PHASE_PS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PS);
      cfg_clk = 1'b0;
      #(CFG_HALF_PS);
    end
  end

  task automatic sample();
    edge_count++;
    leg_taken = leg_valid && leg_ready;

    if (pos_valid) begin
      if (!pending || seen) begin
        fail($sformatf("update at edge %0d with no event outstanding", edge_count));
      end
      seen = 1'b1;
      seen_latency = edge_count - taken_edge;
      seen_update = pos_data;
    end

    if (ev_valid) begin
      pending = 1'b1;
      seen = 1'b0;
      taken_edge = edge_count;
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic register(logic [10:0] series, logic [7:0] version);
    @(negedge clk);
    leg_valid = 1'b1;
    leg_data = make_leg(series, version);
    @(posedge clk);
    while (!leg_taken) @(posedge clk);
    @(negedge clk);
    leg_valid = 1'b0;
    leg_data = '0;
  endtask

  task automatic measure(logic [1:0] kind, logic [10:0] series, logic [31:0] seq);
    int waited;
    logic [111:0] data;

    data = make_event(kind, series, 8'd1, seq, 16'd10, 16'd2001);
    @(negedge clk);
    ev_valid = 1'b1;
    ev_data = data;
    pending_event = data;
    @(negedge clk);
    ev_valid = 1'b0;
    ev_data = '0;

    waited = 0;
    while (!seen && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!seen) begin
      fail($sformatf("no position update within %0d cycles of the event taken at edge %0d (kind %0d, series %h)",
                     WAIT_LIMIT, taken_edge, kind, series));
    end
    if (seen_update[20:10] != series || seen_update[60:29] != seq) begin
      fail($sformatf("update for series %h seq %0d, expected series %h seq %0d",
                     seen_update[20:10], seen_update[60:29], series, seq));
    end

    $display("LATENCY event kind %0d series %h seq %0d: taken at edge %0d, sampled at edge %0d, %0d cycles, result %0d",
             kind, series, seq, taken_edge, taken_edge + seen_latency, seen_latency, seen_update[2:0]);
    measured++;
    if (measured == 1 || seen_latency < lowest) lowest = seen_latency;
    if (measured == 1 || seen_latency > highest) highest = seen_latency;
    if (seen_latency > limit) begin
      fail($sformatf("event at edge %0d took %0d cycles, above the limit of %0d",
                     taken_edge, seen_latency, limit));
    end

    pending = 1'b0;
    seen = 1'b0;
    repeat (GAP_CYCLES) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    logic [10:0] series;
    logic [31:0] seq;

    if (!$value$plusargs("limit=%d", limit)) fail("no +limit given");

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ev_valid = 1'b0;
    ev_data = '0;
    leg_valid = 1'b0;
    leg_data = '0;
    exc_ready = 1'b1;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);

    // A quote on every slice, so that each ack finds its version in PEND
    for (int s = 0; s < SLICE_COUNT; s++) begin
      register({3'(s), 8'h11}, 8'd1);
    end
    repeat (SETTLE) @(negedge clk);

    seq = 32'd1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      series = {3'(s), 8'h11};
      measure(KIND_ACK, series, seq);
      seq++;
      measure(KIND_FILL, series, seq);
      seq++;
    end
    measure(KIND_CANCEL, 11'h011, seq);
    seq++;
    measure(KIND_REJECT, 11'h711, seq);

    $display("LATENCY PASS: %0d events, %0d to %0d cycles from ev_valid to pos_valid, limit %0d",
             measured, lowest, highest, limit);
    $finish;
  end

endmodule
