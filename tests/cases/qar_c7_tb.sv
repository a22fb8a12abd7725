// ============================================================================
// qar_c7_tb.sv
// Directed bench of record case C7 at the ports
// ============================================================================

module qar_c7_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [15:0] V2_BID_PRICE = 16'd2001;
  localparam logic [15:0] V2_BID_SIZE  = 16'd700;
  localparam logic [15:0] V2_ASK_PRICE = 16'd2002;
  localparam logic [15:0] V2_ASK_SIZE  = 16'd900;
  localparam logic [15:0] BID_QTY      = 16'd100;
  localparam logic [15:0] ASK_QTY      = 16'd50;

  localparam logic [6:0] STATE_REJECT = 7'b100_0010;
  localparam logic [6:0] STATE_LIVE   = 7'b000_0001;

  qar_case_driver driver ();

  // ==========================================================================
  // History of case C7, then probes of the record it leaves
  // ==========================================================================

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();

    // Seq 2 held missing once seq 3 arrives, so the ack of v2 is late
    driver.load_seq_expect(32'd1);
    driver.idle(4);

    // Slice order: reject v1, reject v3, reg v1, reg v2, reg v3, ack v2
    driver.send_event(driver.event_word(driver.KIND_REJECT, 8'd1, 32'd1, 26'd1));
    driver.idle(driver.SETTLE);
    driver.send_event(driver.event_word(driver.KIND_REJECT, 8'd3, 32'd3, 26'd3));
    driver.idle(driver.SETTLE);
    driver.register_leg(driver.leg_word(8'd1, 16'd1001, 16'd1200, 16'd1002, 16'd800), "registration v1");
    driver.idle(driver.SETTLE);
    driver.register_leg(driver.leg_word(8'd2, V2_BID_PRICE, V2_BID_SIZE, V2_ASK_PRICE, V2_ASK_SIZE), "registration v2");
    driver.idle(driver.SETTLE);
    driver.register_leg(driver.leg_word(8'd3, 16'd3001, 16'd500, 16'd3002, 16'd600), "registration v3");
    driver.idle(driver.SETTLE);
    driver.send_event(driver.event_word(driver.KIND_ACK, 8'd2, 32'd2, 26'd2));
    driver.idle(driver.SETTLE);

    // Probes: both sides of v2 in LIVE, then v2 acked again
    driver.send_event(driver.fill_word(8'd2, 32'd4, 1'b0, BID_QTY, V2_BID_PRICE, 26'd4));
    driver.idle(driver.SETTLE);
    driver.send_event(driver.fill_word(8'd2, 32'd5, 1'b1, ASK_QTY, V2_ASK_PRICE + 16'd1, 26'd5));
    driver.idle(driver.SETTLE);
    driver.send_event(driver.event_word(driver.KIND_ACK, 8'd2, 32'd6, 26'd6));
    driver.idle(driver.SETTLE);

    driver.show_updates(6);

    // Reject claims: v1 remembered under v3
    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         STATE_REJECT, 1'b0, 1'b1, "case C7 reject v1");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         STATE_REJECT, 1'b0, 1'b0, "case C7 reject v3");

    // v1 dropped as remembered, v2 into the free REPL, v3 clears PEND, so
    // the late ack swaps v2 into LIVE with its registered sizes
    driver.expect_update(2, driver.CLASS_LATE, driver.RESULT_APPLIED, driver.SLOT_REPL, V2_BID_SIZE,
                         STATE_LIVE, 1'b0, 1'b0, "case C7 ack v2");

    // LIVE v2 registered with both sizes, PEND and REPL empty
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, V2_BID_SIZE - BID_QTY,
                         STATE_LIVE, 1'b0, 1'b0, "case C7 bid fill of v2");
    driver.expect_update(4, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, V2_ASK_SIZE - ASK_QTY,
                         STATE_LIVE, 1'b1, 1'b0, "case C7 ask fill of v2 off its price");
    driver.expect_update(5, driver.CLASS_FRESH, driver.RESULT_STALE, driver.SLOT_LIVE, V2_BID_SIZE - BID_QTY,
                         STATE_LIVE, 1'b0, 1'b0, "case C7 second ack of v2");

    // The one record is the gap at seq 2
    expected_records.push_back(driver.gap_record(32'd2, 28'd1));
    driver.expect_records(expected_records, "case C7");

    driver.pass();
  end

endmodule
