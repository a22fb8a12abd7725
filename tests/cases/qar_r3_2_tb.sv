// ============================================================================
// qar_r3_2_tb.sv
// Directed bench COVER_R3_2: rejected version takes REPL
// ============================================================================

module qar_r3_2_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [10:0] SERIES_A = {3'd2, 8'h31};
  localparam logic [10:0] SERIES_B = {3'd2, 8'h32};

  qar_case_driver driver ();

  // Case C7 in sequence order on series A, with the ack of v2 ahead of the
  // reject of v1 on series B. Both end with LIVE v2 settled, the rejected
  // v1 in REPL and v0 gone, which section 5.8 accepts as a limit.
  task automatic history(logic [10:0] series, bit ack_first, int seq);
    driver.step_leg(series, 8'd0);
    driver.step_event(driver.series_event(series, driver.KIND_ACK, 8'd0, 32'(seq)));
    if (ack_first) begin
      driver.step_event(driver.series_event(series, driver.KIND_ACK, 8'd2, 32'(seq + 1)));
      driver.step_event(driver.series_event(series, driver.KIND_REJECT, 8'd1, 32'(seq + 2)));
    end else begin
      driver.step_event(driver.series_event(series, driver.KIND_REJECT, 8'd1, 32'(seq + 1)));
      driver.step_event(driver.series_event(series, driver.KIND_ACK, 8'd2, 32'(seq + 2)));
    end
    driver.step_event(driver.series_event(series, driver.KIND_REJECT, 8'd3, 32'(seq + 3)));
    driver.step_leg(series, 8'd1);
    driver.step_event(driver.series_fill(series, 8'd0, 32'(seq + 4), 16'd1, 16'd1000));
    driver.step_leg(series, 8'd2);
    driver.step_leg(series, 8'd3);
    driver.step_event(driver.series_fill(series, 8'd2, 32'(seq + 5), 16'd10, 16'd1002));
    driver.step_event(driver.series_fill(series, 8'd1, 32'(seq + 6), 16'd1, 16'd1001));
  endtask

  initial begin : main
    logic [63:0] expected_records [$];

    driver.start();
    history(SERIES_A, 1'b0, 1);
    history(SERIES_B, 1'b1, 8);
    driver.show_updates(14);

    // Series A: reject v1, ack v2, reject v3 in sequence order
    driver.expect_update(0, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd100,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_2 A ack v0");
    driver.expect_update(1, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b100_0011, 1'b0, 1'b0, "COVER_R3_2 A reject v1");
    driver.expect_update(2, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b001_0101, 1'b0, 1'b0, "COVER_R3_2 A ack v2 drops the reject claim");
    driver.expect_update(3, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b101_0111, 1'b0, 1'b0, "COVER_R3_2 A reject v3");
    driver.expect_update(4, driver.CLASS_FRESH, driver.RESULT_NOMATCH, driver.SLOT_NONE, 16'd0,
                         7'b101_0111, 1'b0, 1'b0, "COVER_R3_2 A fill of v0 after v1 took REPL");
    driver.expect_update(5, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, 16'd92,
                         7'b000_0101, 1'b0, 1'b0, "COVER_R3_2 A LIVE v2 settled");
    driver.expect_update(6, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_REPL, 16'd100,
                         7'b000_0101, 1'b0, 1'b0, "COVER_R3_2 A rejected v1 in REPL");

    // Series B: ack v2 ahead of reject v1, which is then STALE
    driver.expect_update(7, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_PEND, 16'd100,
                         7'b000_0001, 1'b0, 1'b0, "COVER_R3_2 B ack v0");
    driver.expect_update(8, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b001_0101, 1'b0, 1'b0, "COVER_R3_2 B ack v2");
    driver.expect_update(9, driver.CLASS_FRESH, driver.RESULT_STALE, driver.SLOT_NONE, 16'd0,
                         7'b001_0101, 1'b0, 1'b0, "COVER_R3_2 B reject v1 below a LIVE claim");
    driver.expect_update(10, driver.CLASS_FRESH, driver.RESULT_CLAIMED, driver.SLOT_NONE, 16'd0,
                         7'b101_0111, 1'b0, 1'b0, "COVER_R3_2 B reject v3");
    driver.expect_update(11, driver.CLASS_FRESH, driver.RESULT_NOMATCH, driver.SLOT_NONE, 16'd0,
                         7'b101_0111, 1'b0, 1'b0, "COVER_R3_2 B fill of v0 after v1 took REPL");
    driver.expect_update(12, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_LIVE, 16'd92,
                         7'b000_0101, 1'b0, 1'b0, "COVER_R3_2 B LIVE v2 settled");
    driver.expect_update(13, driver.CLASS_FRESH, driver.RESULT_APPLIED, driver.SLOT_REPL, 16'd100,
                         7'b000_0101, 1'b0, 1'b0, "COVER_R3_2 B rejected v1 in REPL");

    driver.expect_records(expected_records, "COVER_R3_2");
    driver.pass();
  end

endmodule
