// ============================================================================
// qar_c6_tb.sv
// Directed bench of record case C6 at the ports
// ============================================================================

module qar_c6_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [15:0] V1_BID_SIZE = 16'd1200;
  localparam logic [15:0] V1_ASK_SIZE = 16'd800;

  qar_case_driver driver ();

  // ==========================================================================
  // History of case C6
  // ==========================================================================

  initial begin : main
    logic [159:0] final_update;

    driver.start();

    // Seq 1 held missing once seq 2 arrives, so the ack of v1 is late
    driver.load_seq_expect(32'd1);
    driver.idle(4);

    // Slice order: reg v1, reject v2, reject v3, reg v2, reg v3, ack v1
    driver.register_leg(driver.leg_word(8'd1, 16'd1001, V1_BID_SIZE, 16'd1002, V1_ASK_SIZE), "registration v1");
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

    driver.show_updates(3);

    // The history was driven as intended
    driver.expect_identity(0, driver.KIND_REJECT, 8'd2, 32'd2, driver.CLASS_FRESH, "reject v2");
    driver.expect_identity(1, driver.KIND_REJECT, 8'd3, 32'd3, driver.CLASS_FRESH, "reject v3");
    driver.expect_identity(2, driver.KIND_ACK, 8'd1, 32'd1, driver.CLASS_LATE, "ack v1");
    driver.expect_claimed(0, "reject v2");
    driver.expect_claimed(1, "reject v3");

    // Ack of v1 applied, with v1 registered in LIVE
    final_update = driver.updates[2];
    if (final_update[2:0] != driver.RESULT_APPLIED || !final_update[152] || final_update[156] ||
        final_update[125:110] != V1_BID_SIZE)
      driver.fail($sformatf("case C6: ack v1 must be APPLIED with LIVE valid, unclaimed and holding bid size %0d, got %s",
                            V1_BID_SIZE, driver.update_text(final_update)));

    driver.pass();
  end

endmodule
