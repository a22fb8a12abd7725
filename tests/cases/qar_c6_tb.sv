// ============================================================================
// qar_c6_tb.sv
// Directed bench of record case C6 at the ports
// ============================================================================

module qar_c6_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [15:0] V1_BID_PRICE = 16'd1001;
  localparam logic [15:0] V1_BID_SIZE  = 16'd1200;
  localparam logic [15:0] V1_ASK_PRICE = 16'd1002;
  localparam logic [15:0] V1_ASK_SIZE  = 16'd800;

  localparam logic [6:0] STATE_REJECT_OVER_REPL = 7'b100_1110;
  localparam logic [6:0] STATE_LIVE             = 7'b000_0001;

  qar_case_driver driver ();

  // ==========================================================================
  // History of case C6, then probes of the record it leaves
  // ==========================================================================

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();

    // Seq 1 held missing once seq 2 arrives, so the ack of v1 is late
    driver.load_seq_expect(32'd1);
    driver.idle(4);

    // Slice order: reg v1, reject v2, reject v3, reg v2, reg v3, ack v1
    driver.register_leg(driver.leg_word(8'd1, V1_BID_PRICE, V1_BID_SIZE, V1_ASK_PRICE, V1_ASK_SIZE), "registration v1");
    driver.idle(driver.SETTLE);
    driver.send_event(driver.event_word(driver.KIND_REJECT, 8'd2, 32'd2, 26'd2));
    driver.idle(driver.SETTLE);
    driver.send_event(driver.event_word(driver.KIND_REJECT, 8'd3, 32'd3, 26'd3));
    driver.idle(driver.SETTLE);
    driver.register_leg(driver.leg_word(8'd2, 16'd2001, 16'd700, 16'd2002, 16'd900), "registration v2");
    driver.idle(driver.SETTLE);
    driver.register_leg(driver.leg_word(8'd3, 16'd3001, 16'd500, 16'd3002, 16'd600), "registration v3");
    driver.idle(driver.SETTLE);
    driver.send_event(driver.event_word(driver.KIND_ACK, 8'd1, 32'd1, 26'd1));
    driver.idle(driver.SETTLE);

    // Probes: both sides of v1 in LIVE, then v1 acked again
    driver.send_event(driver.fill_word(8'd1, 32'd4, 1'b0, 16'd100, V1_BID_PRICE, 26'd4));
    driver.idle(driver.SETTLE);
    driver.send_event(driver.fill_word(8'd1, 32'd5, 1'b1, 16'd30, 16'd999, 26'd5));
    driver.idle(driver.SETTLE);
    driver.send_event(driver.event_word(driver.KIND_ACK, 8'd1, 32'd6, 26'd6));
    driver.idle(driver.SETTLE);

    driver.show_updates(6);

    // Reject claims: v1 moved to REPL, then v2 remembered under v3
    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         STATE_REJECT_OVER_REPL, 1'b0, 1'b0, "case C6 reject v2");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         STATE_REJECT_OVER_REPL, 1'b0, 1'b0, "case C6 reject v3");

    // Registrations of v2 and v3 dropped, so the late ack swaps v1 into LIVE
    driver.expect_update(2, driver.CLASS_LATE, driver.RESULT_APPLIED, driver.SLOT_REPL, V1_BID_SIZE,
                         STATE_LIVE, 1'b0, 1'b0, "case C6 ack v1");

    // LIVE v1 registered with both sizes, PEND and REPL empty
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, V1_BID_SIZE - 16'd100,
                         STATE_LIVE, 1'b0, 1'b0, "case C6 bid fill of v1");
    driver.expect_update(4, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, V1_ASK_SIZE - 16'd30,
                         STATE_LIVE, 1'b1, 1'b0, "case C6 ask fill of v1 off its price");
    driver.expect_update(5, driver.CLASS_FRESH, driver.RESULT_STALE, driver.SLOT_LIVE, V1_BID_SIZE - 16'd100,
                         STATE_LIVE, 1'b0, 1'b0, "case C6 second ack of v1");

    // The one record is the gap at seq 1
    expected_records.push_back(driver.gap_record(32'd1, 28'd1));
    driver.expect_records(expected_records, "case C6");

    driver.pass();
  end

endmodule
