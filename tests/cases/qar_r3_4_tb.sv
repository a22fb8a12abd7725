// ============================================================================
// qar_r3_4_tb.sv
// Directed bench COVER_R3_4: LOST and REJECT_LOST records
// ============================================================================

module qar_r3_4_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [10:0] SERIES_A = {3'd2, 8'h31};
  localparam logic [10:0] SERIES_B = {3'd2, 8'h32};
  localparam logic [10:0] SERIES_C = {3'd2, 8'h33};

  qar_case_driver driver ();

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();

    // A: the claim moves up by 65 and drops v1, which then takes REPL
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd1, 32'd1));
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd66, 32'd2));
    driver.step_leg(SERIES_A, 8'd1);
    driver.step_leg(SERIES_A, 8'd66);
    driver.step_leg(SERIES_A, 8'd70);
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_ACK, 8'd70, 32'd3));

    // B: a move by 64 keeps v1 at bit 63, and its registration is dropped
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd1, 32'd4));
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd65, 32'd5));
    driver.step_leg(SERIES_B, 8'd1);
    driver.step_leg(SERIES_B, 8'd65);
    driver.step_leg(SERIES_B, 8'd70);
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_ACK, 8'd70, 32'd6));

    // C: a reject 65 below the claim loses its own version
    driver.step_event(driver.series_event(SERIES_C, driver.KIND_REJECT, 8'd70, 32'd7));
    driver.step_event(driver.series_event(SERIES_C, driver.KIND_REJECT, 8'd5, 32'd8));
    driver.show_updates(8);

    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_4 A reject v1");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_LOST, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_4 A reject v66 drops v1");
    driver.expect_update(2, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd170,
                         7'b000_0101, 1'b0, 1'b0, "COVER_R3_4 A ack v70 with the lost v1 in REPL");
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_4 B reject v1");
    driver.expect_update(4, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_4 B reject v65 keeps v1");
    driver.expect_update(5, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd170,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_4 B ack v70 with REPL empty");
    driver.expect_update(6, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_4 C reject v70");
    driver.expect_update(7, driver.CLASS_FRESH, driver.RESULT_LOST, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_4 C reject v5, 65 below");

    // The records name the event's own version
    expected_records.push_back(driver.lost_record(1));
    expected_records.push_back(driver.lost_record(7));
    driver.expect_records(expected_records, "COVER_R3_4");
    driver.pass();
  end

endmodule
