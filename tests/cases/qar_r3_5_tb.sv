// ============================================================================
// qar_r3_5_tb.sv
// Directed bench COVER_R3_5: reject claim counts as a slot
// ============================================================================

module qar_r3_5_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [10:0] SERIES_A = {3'd2, 8'h31};
  localparam logic [10:0] SERIES_B = {3'd2, 8'h32};

  qar_case_driver driver ();

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();

    // A: registrations see the claim v3, so v1 is forgotten and v2 takes REPL
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd1, 32'd1));
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd3, 32'd2));
    driver.step_leg(SERIES_A, 8'd1);
    driver.step_leg(SERIES_A, 8'd2);
    driver.step_leg(SERIES_A, 8'd3);
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_ACK, 8'd2, 32'd3));
    driver.step_event(driver.series_fill(SERIES_A, 8'd2, 32'd4, 16'd2, 16'd1002));

    // B: a reject below the claim is remembered, not made a new claim
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd3, 32'd5));
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd2, 32'd6));
    driver.step_leg(SERIES_B, 8'd2);
    driver.step_leg(SERIES_B, 8'd3);
    driver.step_leg(SERIES_B, 8'd4);
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_ACK, 8'd4, 32'd7));
    driver.show_updates(7);

    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_5 A reject v1");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_5 A reject v3");
    driver.expect_update(2, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_REPL, 16'd102,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_5 A ack v2 swaps REPL in");
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, 16'd100,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_5 A fill of v2 with PEND clear");
    driver.expect_update(4, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_5 B reject v3");
    driver.expect_update(5, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_5 B reject v2 remembered");
    driver.expect_update(6, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd104,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_5 B ack v4 with REPL empty");

    driver.expect_records(expected_records, "COVER_R3_5");
    driver.pass();
  end

endmodule
