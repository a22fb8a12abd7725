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

  localparam int     SETTLE      = 30;
  localparam int     GAP_CYCLES  = 3;
  localparam int     WAIT_LIMIT  = 40;
  localparam int     SLICE_COUNT = 8;
  localparam longint WATCHDOG_PS = 2_000_000;

  qar_case_driver driver ();

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int limit;
  int edge_count;

  bit           pending;
  int           taken_edge;
  bit           seen;
  int           seen_latency;
  logic [159:0] seen_update;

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
  // Sampling
  // ==========================================================================

  // An event is counted from the edge that takes ev_valid, and its update
  // at the edge at which a receiver samples pos_valid.
  always @(driver.clk_sample) begin : sampler
    edge_count++;

    if (driver.pos_valid) begin
      if (!pending || seen) begin
        fail($sformatf("update at edge %0d with no event outstanding", edge_count));
      end
      seen = 1'b1;
      seen_latency = edge_count - taken_edge;
      seen_update = driver.pos_data;
    end

    if (driver.ev_valid) begin
      pending = 1'b1;
      seen = 1'b0;
      taken_edge = edge_count;
    end
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================

  task automatic measure(logic [1:0] kind, logic [10:0] series, logic [31:0] seq);
    int waited;

    driver.send_event(driver.event_fields(kind, series, 8'd1, seq, 1'b0, 16'd10, 16'd2001, {15'd0, series}));

    waited = 0;
    while (!seen && waited < WAIT_LIMIT) begin
      driver.idle(1);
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
    driver.idle(GAP_CYCLES);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    logic [10:0] series;
    logic [31:0] seq;

    if (!$value$plusargs("limit=%d", limit)) fail("no +limit given");

    driver.start();

    // A quote on every slice, so that each ack finds its version in PEND
    for (int s = 0; s < SLICE_COUNT; s++) begin
      series = {3'(s), 8'h11};
      driver.register_leg(driver.leg_fields(series, 8'd1, 16'd2000, 16'd100, 16'd2004, 16'd100, 29'd0),
                          $sformatf("registration on slice %0d", s));
    end
    driver.idle(SETTLE);

    seq = 32'd1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      series = {3'(s), 8'h11};
      measure(driver.KIND_ACK, series, seq);
      seq++;
      measure(driver.KIND_FILL, series, seq);
      seq++;
    end
    measure(driver.KIND_CANCEL, 11'h011, seq);
    seq++;
    measure(driver.KIND_REJECT, 11'h711, seq);

    $display("LATENCY PASS: %0d events, %0d to %0d cycles from ev_valid to pos_valid, limit %0d",
             measured, lowest, highest, limit);
    $finish;
  end

endmodule
