// ============================================================================
// qar_r3_7_tb.sv
// Directed bench COVER_R3_7: mask index across the wrap
// ============================================================================

module qar_r3_7_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [10:0] SERIES_A = {3'd2, 8'h31};
  localparam logic [10:0] SERIES_B = {3'd2, 8'h32};
  localparam logic [10:0] SERIES_C = {3'd2, 8'h33};

  qar_case_driver driver ();

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();

    // A: claim v254 moved up by 2 to v0, then ack v255 late
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd254, 32'd1));
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_REJECT, 8'd0, 32'd3));
    driver.step_leg(SERIES_A, 8'd254);
    driver.step_leg(SERIES_A, 8'd255);
    driver.step_leg(SERIES_A, 8'd0);
    driver.step_event(driver.series_event(SERIES_A, driver.KIND_ACK, 8'd255, 32'd2));
    driver.step_event(driver.series_fill(SERIES_A, 8'd255, 32'd4, 16'd5, 16'd1255));

    // B: v230 moved to bit 63 by v38, then past it by v39
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd230, 32'd5));
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd38, 32'd6));
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_REJECT, 8'd39, 32'd7));
    driver.step_leg(SERIES_B, 8'd230);
    driver.step_leg(SERIES_B, 8'd38);
    driver.step_leg(SERIES_B, 8'd39);
    driver.step_leg(SERIES_B, 8'd40);
    driver.step_event(driver.series_event(SERIES_B, driver.KIND_ACK, 8'd40, 32'd8));

    // C: reject v250, 8 below the claim v2, remembered at bit 7
    driver.step_event(driver.series_event(SERIES_C, driver.KIND_REJECT, 8'd2, 32'd9));
    driver.step_event(driver.series_event(SERIES_C, driver.KIND_REJECT, 8'd250, 32'd10));
    driver.step_leg(SERIES_C, 8'd250);
    driver.step_leg(SERIES_C, 8'd2);
    driver.step_leg(SERIES_C, 8'd3);
    driver.step_event(driver.series_event(SERIES_C, driver.KIND_ACK, 8'd3, 32'd11));
    driver.show_updates(11);

    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_7 A reject v254");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_7 A reject v0 keeps v254 at bit 1");
    driver.expect_update(2, driver.CLASS_LATE, driver.RESULT_APPLIED, driver.SLOT_REPL, 16'd355,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_7 A late ack v255");
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, 16'd350,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_7 A LIVE v255 settled");
    driver.expect_update(4, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_7 B reject v230");
    driver.expect_update(5, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_7 B reject v38, move by 64");
    driver.expect_update(6, driver.CLASS_FRESH, driver.RESULT_LOST, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_7 B reject v39 drops v230");
    driver.expect_update(7, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd140,
                         7'b000_0101, 1'b0, 1'b0, "COVER_R3_7 B ack v40 with the lost v230 in REPL");
    driver.expect_update(8, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b1, "COVER_R3_7 C reject v2");
    driver.expect_update(9, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0010, 1'b0, 1'b0, "COVER_R3_7 C reject v250 remembered");
    driver.expect_update(10, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd103,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_7 C ack v3 with REPL empty");

    expected_records.push_back(driver.gap_record(32'd2, 28'd1));
    expected_records.push_back(driver.lost_record(6));
    driver.expect_records(expected_records, "COVER_R3_7");
    driver.pass();
  end

endmodule
