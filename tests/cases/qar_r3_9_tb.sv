// ============================================================================
// qar_r3_9_tb.sv
// Directed bench COVER_R3_9: repl_by cleared by a reject
// ============================================================================

module qar_r3_9_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [10:0] SERIES_A = {3'd2, 8'h31};
  localparam logic [10:0] SERIES_B = {3'd2, 8'h32};

  qar_case_driver driver ();

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();

    // A: the reject claim's registration empties PEND (section 5.7, row 2)
    driver.step_leg(SERIES_A, 8'd1);
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd2, 32'd1));
    driver.step_leg(SERIES_A, 8'd2);
    driver.step_leg(SERIES_A, 8'd3);
    driver.step_event(driver.series_fill(SERIES_A, 8'd1, 32'd2, 16'd5, 16'd1001));

    // B: a reject of the registered PEND (section 5.6, row 1)
    driver.step_leg(SERIES_B, 8'd1);
    driver.step_leg(SERIES_B, 8'd2);
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd2, 32'd3));
    driver.step_event(driver.series_fill(SERIES_B, 8'd1, 32'd4, 16'd5, 16'd1001));
    driver.show_updates(4);

    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_1110, 1'b0, 1'b0, "COVER_R3_9 A reject claim v2 displaces v1");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_REPL, 16'd96,
                         7'b000_0110, 1'b0, 1'b0, "COVER_R3_9 A fill of v1 with repl_by clear");
    driver.expect_update(2, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd0,
                         7'b000_0100, 1'b0, 1'b0, "COVER_R3_9 B reject of PEND v2 clears repl_by");
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_REPL, 16'd96,
                         7'b000_0100, 1'b0, 1'b0, "COVER_R3_9 B fill of v1");

    driver.expect_records(expected_records, "COVER_R3_9");
    driver.pass();
  end

endmodule
