// ============================================================================
// qar_r3_6_tb.sv
// Directed bench COVER_R3_6: stale rejects below LIVE
// ============================================================================

module qar_r3_6_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [10:0] SERIES_A = {3'd2, 8'h31};
  localparam logic [10:0] SERIES_B = {3'd2, 8'h32};
  localparam logic [10:0] SERIES_C = {3'd2, 8'h33};

  qar_case_driver driver ();

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();

    // A: settled LIVE v100, claim v170, late reject of v96 (74 below)
    driver.step_leg(SERIES_A, 8'd100);
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_ACK, 8'd100, 32'd1));
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd170, 32'd3));
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd96, 32'd2));

    // B: no LIVE, a reject exactly 128 below the claim
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd170, 32'd4));
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd42, 32'd5));

    // C: LIVE v100 a claim, so the reject of v96 is LOST
    driver.step_event(driver.series_event(SERIES_C, driver.KIND_ACK, 8'd100, 32'd6));
    driver.step_event(driver.series_event(SERIES_C, driver.KIND_REJECT, 8'd170, 32'd7));
    driver.step_event(driver.series_event(SERIES_C, driver.KIND_REJECT, 8'd96, 32'd8));
    driver.show_updates(8);

    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd200,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_6 A ack v100");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0011, 1'b0, 1'b0, "COVER_R3_6 A reject claim v170");
    driver.expect_update(2, driver.CLASS_LATE, driver.RESULT_STALE, driver.SLOT_NONE, 16'd0,
                         7'b100_0011, 1'b0, 1'b0, "COVER_R3_6 A late reject v96 below settled LIVE");
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_6 B reject claim v170");
    driver.expect_update(4, driver.CLASS_FRESH, driver.RESULT_STALE, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_6 B reject v42, 128 away");
    driver.expect_update(5, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b001_0001, 1'b0, 1'b1, "COVER_R3_6 C ack v100 claims LIVE");
    driver.expect_update(6, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b101_0011, 1'b0, 1'b0, "COVER_R3_6 C reject claim v170");
    driver.expect_update(7, driver.CLASS_FRESH, driver.RESULT_LOST, driver.SLOT_NONE, 16'd0,
                         7'b101_0011, 1'b0, 1'b0, "COVER_R3_6 C reject v96 below a LIVE claim");

    // The gap at seq 2, and REJECT_LOST for series C alone
    expected_records.push_back(driver.gap_record(32'd2, 28'd1));
    expected_records.push_back(driver.lost_record(7));
    driver.expect_records(expected_records, "COVER_R3_6");
    driver.pass();
  end

endmodule
