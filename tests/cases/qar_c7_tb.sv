// ============================================================================
// qar_c7_tb.sv
// Directed bench of record case C7 at the ports
// ============================================================================

module qar_c7_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [15:0] V2_BID_PRICE = 16'd2001;
  localparam logic [15:0] V2_BID_SIZE  = 16'd700;
  localparam logic [15:0] V2_ASK_SIZE  = 16'd900;
  localparam logic [15:0] FILL_QTY     = 16'd100;

  qar_case_driver driver ();

  // ==========================================================================
  // History of case C7
  // ==========================================================================

  initial begin : main
    logic [159:0] ack_update;
    logic [159:0] fill_update;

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
    driver.register_leg(driver.leg_word(8'd2, V2_BID_PRICE, V2_BID_SIZE, 16'd2002, V2_ASK_SIZE), "registration v2");
    driver.idle(driver.SETTLE);
    driver.register_leg(driver.leg_word(8'd3, 16'd3001, 16'd500, 16'd3002, 16'd600), "registration v3");
    driver.idle(driver.SETTLE);
    driver.send_event(driver.event_word(driver.KIND_ACK, 8'd2, 32'd2, 26'd2));
    driver.idle(driver.SETTLE);

    // Fill on the bid side of v2
    driver.send_event(driver.fill_word(8'd2, 32'd4, 1'b0, FILL_QTY, V2_BID_PRICE, 26'd4));
    driver.idle(driver.SETTLE);

    driver.show_updates(4);

    // The history was driven as intended
    driver.expect_identity(0, driver.KIND_REJECT, 8'd1, 32'd1, driver.CLASS_FRESH, "reject v1");
    driver.expect_identity(1, driver.KIND_REJECT, 8'd3, 32'd3, driver.CLASS_FRESH, "reject v3");
    driver.expect_identity(2, driver.KIND_ACK, 8'd2, 32'd2, driver.CLASS_LATE, "ack v2");
    driver.expect_identity(3, driver.KIND_FILL, 8'd2, 32'd4, driver.CLASS_FRESH, "fill v2");
    driver.expect_claimed(0, "reject v1");
    driver.expect_claimed(1, "reject v3");
    if (driver.updates[3][61] != 1'b0)
      driver.fail($sformatf("fill v2 is not on the bid side: %s", driver.update_text(driver.updates[3])));

    // Ack of v2 applied, with v2 registered in LIVE
    ack_update = driver.updates[2];
    if (ack_update[2:0] != driver.RESULT_APPLIED || !ack_update[152] || ack_update[156] ||
        ack_update[125:110] != V2_BID_SIZE)
      driver.fail($sformatf("case C7: ack v2 must be APPLIED with LIVE valid, unclaimed and holding bid size %0d, got %s",
                            V2_BID_SIZE, driver.update_text(ack_update)));

    // Fill drawn from the registered bid size of v2
    fill_update = driver.updates[3];
    if (fill_update[2:0] != driver.RESULT_APPLIED || fill_update[125:110] != V2_BID_SIZE - FILL_QTY)
      driver.fail($sformatf("case C7: fill v2 must be APPLIED with remaining %0d, got %s",
                            V2_BID_SIZE - FILL_QTY, driver.update_text(fill_update)));

    driver.pass();
  end

endmodule
