// ============================================================================
// qar_r3_3_tb.sv
// Directed bench COVER_R3_3: ack of a reject claim
// ============================================================================

module qar_r3_3_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [10:0] SERIES_A = {3'd2, 8'h31};

  qar_case_driver driver ();

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd1, 32'd1));
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd3, 32'd2));
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_ACK, 8'd3, 32'd3));
    driver.step_event(driver.series_fill(SERIES_A, 8'd3, 32'd4, 16'd1, 16'd1003));
    driver.step_leg(SERIES_A, 8'd1);
    driver.step_leg(SERIES_A, 8'd3);
    driver.step_event(driver.series_fill(SERIES_A, 8'd3, 32'd5, 16'd2, 16'd1003));
    driver.show_updates(5);

    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_3 reject v1");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_3 reject v3 remembers v1");

    // An ordinary claim: LIVE claim with deficit 0, PEND and its mask gone
    driver.expect_update(2, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b001_0001, 1'b0, 1'b0, "COVER_R3_3 ack of the reject claim v3");
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_LIVE, 16'd0,
                         7'b001_0001, 1'b0, 1'b0, "COVER_R3_3 fill of the LIVE claim");

    // v1, no longer remembered, takes the empty REPL; v3 settles at 103 - 1
    driver.expect_update(4, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, 16'd100,
                         7'b000_0101, 1'b0, 1'b0, "COVER_R3_3 LIVE v3 settled less the deficit");

    driver.expect_records(expected_records, "COVER_R3_3");
    driver.pass();
  end

endmodule
